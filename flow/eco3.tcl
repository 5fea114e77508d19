# Lemon-IPF ECO 3: station 3's write-back disable bit, made from the second base's spares
#
# A metal-only change of the second base's routed layout. The patch below is written in the
# spares' masters against the base's own nets, which are found from named registers through
# their drivers and loads. Each gate and flop of the patch takes the nearest unused spare
# of its master, and only the nets whose pins change are routed again. No cell is added,
# removed, moved or resized, and fill and decap stay as they are.

source [file join [file dirname [info script]] settings.tcl]

set start_dir $build_dir/base2/layout
set eco_dir $build_dir/eco3/layout
file mkdir $eco_dir

read_corner_libraries
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
read_spef $start_dir/final.spef
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set start_cells [llength [$block getInsts]]
global_route -start_incremental

# Queries
proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco3: no cell $name in the second base"
    }
    return $inst
}

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "eco3: [$inst getName]/$pin is unconnected"
    }
    return [$iterm getNet]
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco3: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
}

# The driver of a net, which must be of the given master stem
proc expect {net stem} {
    set inst [driver $net]
    if {![string match ${stem}_ASAP7_75t_* [master_of $inst]]} {
        error "eco3: net [$net getName] is driven by [$inst getName] of [master_of $inst], not $stem"
    }
    return $inst
}

proc input_pins {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] ? $iterm : [continue]}
    }
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

# Nets of the second base
# Station 3's control bit 0: D = load ? (packet bit 0 | rst) : bit, from an AO32
set ctrl0 [cell {u_station3.ctrl_reg$_DFFE_PP_}]
set ctrl0_next [expect [pin_net $ctrl0 D] AO32x1]
set ctrl_load [pin_net $ctrl0_next A1]
set ctrl_keep [pin_net $ctrl0_next B2]
if {[pin_net [expect $ctrl_keep INVx1] A] ne $ctrl_load} {
    error "eco3: station 3 CTRL keeps its bit on [$ctrl_keep getName], not the inverted load"
}
set load_gate [expect $ctrl_load AO21x1]
set ring_rst [pin_net $load_gate B]
set ctrl_write [pin_net $load_gate A1]

# The write decode: addressed to station 3, a WRITE, and address 0
set write_gate [expect $ctrl_write NOR2x1]
set read_or_miss [pin_net $write_gate A]
set not_addressed [pin_net $write_gate B]
set addressed [pin_net [expect $not_addressed INVx1] A]
set decode_gate [expect $read_or_miss OR3x1]
set address_high [pin_net $decode_gate A]
set is_read [pin_net $decode_gate B]
set address_low [pin_net $decode_gate C]
expect $is_read AND4x1

# Bit 1 of the packet entering station 3, inverted
set packet1_n [pin_net [cell {u_station2.out_packet[1]$_DFF_P_}] QN]

# Control crossing: hold = start ? bit : hold, and the destination copy
set hold0 [cell {u_station3.u_ctrl_crossing.hold$_DFFE_PP_}]
set hold0_next [expect [pin_net $hold0 D] AO32x1]
set start [pin_net $hold0_next B2]
set start_n [pin_net $hold0_next A1]
if {[pin_net [expect $start_n INVx1] A] ne $start} {
    error "eco3: station 3 hold does not keep its bit on the inverted start"
}
set dst0 [cell {u_station3.u_ctrl_crossing.dst_data$_DFFE_PP_}]
set dst0_next [expect [pin_net $dst0 D] AO32x1]
set dst_load [pin_net $dst0_next A1]
set dst_keep [pin_net $dst0_next B2]
expect $dst_keep NOR2x1

# Answer bit 1 of station 3's output register
set answer1 [cell {u_station3.out_packet[1]$_DFF_P_}]
set answer1_next [pin_net $answer1 D]

# Training: the two closing footprints and their complements
set closed1 [cell {u_training.inc_closed[1]$_DFF_P_}]
set closed1_next [pin_net $closed1 D]
set closed1_gate [expect $closed1_next AND3x1]
set push0 [pin_net $closed1_gate A]
set push1 [pin_net $closed1_gate C]
set push0_inverter [expect $push0 INVx1]
set push1_inverter [expect $push1 INVx1]
set push0_n [pin_net $push0_inverter A]
set push1_n [pin_net $push1_inverter A]

# Their sum bit: an OA21 of both and their NAND, which also feeds the buffer's count through
# other loads, and reaches inc_closed[0] through an inverter pair
set closed0 [cell {u_training.inc_closed[0]$_DFF_P_}]
set closed0_next [pin_net $closed0 D]
set net [pin_net [expect $closed0_next AND2x2] B]
set sum_path {}
while {[string match INVx* [master_of [driver $net]]]} {
    lappend sum_path [driver $net]
    set net [pin_net [driver $net] A]
}
set push_sum $net
set sum_gate [expect $push_sum OA21x2]
if {[llength $sum_path] != 2 || [pin_net $sum_gate A1] ne $push1 || [pin_net $sum_gate A2] ne $push0} {
    error "eco3: inc_closed\[0\] does not take push_0 ^ push_1 through an inverter pair"
}
set push_nand [pin_net $sum_gate B]
set nand_gate [expect $push_nand OR2x2]
if {[pin_net $nand_gate A] ne $push0_n || [pin_net $nand_gate B] ne $push1_n} {
    error "eco3: the push NAND is not an OR2 of both inverted pushes"
}
set sum_to_counter [lindex $sum_path end]

# Request and drop counter. The drop counter's next value is !rst & (grant ? x : y), with
# the reset term shared by both AND2s of its AO32.
set request [cell {u_training.trn_req$_DFF_P_}]
set request_next [pin_net $request D]
set drops0 [cell {u_training.inc_wb_drops[0]$_DFF_P_}]
set drops1 [cell {u_training.inc_wb_drops[1]$_DFF_P_}]
set drops0_next [pin_net $drops0 D]
set drops1_next [pin_net $drops1 D]
set drops0_gate [expect $drops0_next AO32x1]
set first [expect [pin_net $drops0_gate A1] AND2x2]
set second [expect [pin_net $drops0_gate B2] AND2x2]
set shared {}
foreach pin {A B} {
    foreach other {A B} {
        if {[pin_net $first $pin] eq [pin_net $second $other]} {
            lappend shared [pin_net $first $pin]
        }
    }
}
if {[llength $shared] != 1} {
    error "eco3: the drop counter's AND2s share [llength $shared] nets, not the reset term alone"
}
set clk_rst [pin_net [expect [lindex $shared 0] INVx13] A]

# Loads that take the kept footprints: every load of the pushes, their complements, their
# NAND and their sum except those of inc_closed and of the sum and NAND themselves
proc moved_loads {net kept} {
    set moves {}
    foreach iterm [input_pins $net] {
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        if {$name ni $kept} {
            lappend moves [$iterm getInst] [[$iterm getMTerm] getName]
        }
    }
    if {![llength $moves]} {
        error "eco3: no load of [$net getName] to move"
    }
    return $moves
}

proc pin_name {inst pin} {
    return "[$inst getName]/$pin"
}

set keep0_loads [moved_loads $push0 [list [pin_name $sum_gate A2] [pin_name $closed1_gate A]]]
set keep0_n_loads [moved_loads $push0_n [list [pin_name $push0_inverter A] [pin_name $nand_gate A]]]
set keep1_loads [moved_loads $push1 [list [pin_name $sum_gate A1] [pin_name $closed1_gate C]]]
set keep1_n_loads [moved_loads $push1_n [list [pin_name $push1_inverter A] [pin_name $nand_gate B]]]
set keep_nand_loads [moved_loads $push_nand [list [pin_name $sum_gate B]]]
set keep_sum_loads [moved_loads $push_sum [list [pin_name $sum_to_counter A]]]

# Patch
# Each entry: function, master stem, group, input pins and their nets, and the pins (cell
# and pin) that move to its output. A net given as @function is that gate's output or that
# flop's QN. The two ring_clk registers are station 3's spare reset flops, and the
# destination copy is a clk spare scan flop, which stays on its chain. Every flop keeps the
# true value, so its QN gives the complement.
set patch [list \
    ctrl1_bit DFFASRHQNx1 ring3 {} {} \
    ctrl1_hold DFFASRHQNx1 ring3 {} {} \
    ctrl1_copy SDFHx1 * {} {} \
    ctrl1_write_data NOR2x1 * [list A $packet1_n B $ring_rst] {} \
    ctrl1_keep_or_load NAND2x1 * [list A $ctrl_keep B @ctrl1_bit] {} \
    ctrl1_next OA21x2 * [list A1 $ctrl_keep A2 @ctrl1_write_data B @ctrl1_keep_or_load] {@ctrl1_bit D} \
    ctrl1_hold_next AOI22x1 * [list A1 $start A2 @ctrl1_bit B1 $start_n B2 @ctrl1_hold] {@ctrl1_hold D} \
    ctrl1_hold_true INVx1 * [list A @ctrl1_hold] {} \
    ctrl1_copy_true INVx1 * [list A @ctrl1_copy] {} \
    ctrl1_copy_load NAND2x1 * [list A $dst_load B @ctrl1_hold_true] {} \
    ctrl1_copy_keep NAND2x1 * [list A $dst_keep B @ctrl1_copy_true] {} \
    ctrl1_copy_next NAND2x1 * [list A @ctrl1_copy_load B @ctrl1_copy_keep] {@ctrl1_copy D} \
    answer1_ctrl_hit NOR2x1 * [list A $address_high B $address_low] {} \
    answer1_ctrl_access AND2x2 * [list A @answer1_ctrl_hit B $addressed] {} \
    answer1_write_select INVx1 * [list A $is_read] {} \
    answer1_value OAI22x1 * [list A1 $is_read A2 $packet1_n B1 @answer1_write_select B2 @ctrl1_bit] {} \
    answer1_term_n NAND2x1 * [list A @answer1_ctrl_access B @answer1_value] {} \
    answer1_old_n INVx1 * [list A $answer1_next] {} \
    answer1_next NAND2x1 * [list A @answer1_old_n B @answer1_term_n] [list $answer1 D] \
    disable_near BUFx4 * [list A @ctrl1_copy] {} \
    disable_far BUFx4 * [list A @disable_near] {} \
    request_n NAND2x1 * [list A $request_next B @disable_far] {} \
    request_next INVx1 * [list A @request_n] [list $request D] \
    disable_true INVx1 * [list A @disable_far] {} \
    keep0_n NAND2x1 * [list A $push0 B @disable_far] $keep0_n_loads \
    keep0 NOR2x1 * [list A $push0_n B @disable_true] $keep0_loads \
    keep1_n NAND2x1 * [list A $push1 B @disable_far] $keep1_n_loads \
    keep1 NOR2x1 * [list A $push1_n B @disable_true] $keep1_loads \
    keep_nand NAND2x1 * [list A @keep0 B @keep1] $keep_nand_loads \
    keep_sum XOR2x1 * [list A @keep0 B @keep1] $keep_sum_loads \
    drops0_n AOI22x1 * [list A1 @disable_true A2 $push_sum B1 @disable_far B2 $drops0_next] {} \
    drops0_next NOR2x1 * [list A @drops0_n B $clk_rst] [list $drops0 D] \
    drops1_n OAI22x1 * [list A1 @disable_true A2 $drops1_next B1 @disable_far B2 $closed1_next] {} \
    drops1_next NOR2x1 * [list A @drops1_n B $clk_rst] [list $drops1 D] \
    ]

# Spares
set spares [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_([a-z]+[0-9]+)_} [$inst getName] -> group]} {
        dict set spares [$inst getName] $group
    }
}

proc group_tie {group} {
    foreach kind {tielo tiehi} {
        set tie [[ord::get_db_block] findInst spare_${group}_${kind}_0]
        if {$tie ne "NULL"} {
            return [string toupper [string range $kind 3 end]]
        }
    }
    error "eco3: spare group $group has no tie cell"
}

# The tie value that leaves an unused input without effect, by master stem and pin
set free_value [dict create \
    NAND2x1 {A HI B HI} AND2x2 {A HI B HI} NOR2x1 {A LO B LO} OA21x2 {A1 LO A2 LO B HI} \
    AOI22x1 {A1 HI A2 HI B1 HI B2 HI} OAI22x1 {A1 LO A2 LO B1 LO B2 LO}]

proc signal_pins {inst direction} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq $direction && [[$iterm getMTerm] getSigType] ni {POWER GROUND}
            ? [[$iterm getMTerm] getName] : [continue]}
    }
}

# Each function's place: the centre of the cells that it connects, as far as they are
# known, or for the two repeaters of the long net, its thirds. The repeaters themselves
# are left out of the centre, since the long net comes to the gates that it feeds.
set used [dict create]
set mapping {}
set far_end {}
foreach name {u_training.trn_req$_DFF_P_ u_training.inc_wb_drops[0]$_DFF_P_ u_training.inc_wb_drops[1]$_DFF_P_} {
    lappend far_end [centre [cell $name]]
}

proc anchor_points {inputs moves} {
    global used
    set points {}
    foreach {pin net} $inputs {
        if {$net in {@disable_near @disable_far}} {
            continue
        }
        if {[string match @* $net]} {
            if {[dict exists $used [string range $net 1 end]]} {
                lappend points [centre [dict get $used [string range $net 1 end]]]
            }
        } else {
            lappend points [centre [driver $net]]
        }
    }
    foreach {inst pin} $moves {
        if {[string match @* $inst]} {
            if {[dict exists $used [string range $inst 1 end]]} {
                lappend points [centre [dict get $used [string range $inst 1 end]]]
            }
        } else {
            lappend points [centre $inst]
        }
    }
    return $points
}

proc mean_point {points} {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0]}]
        set y [expr {$y + [lindex $point 1]}]
    }
    list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]
}

foreach {function stem group inputs moves} $patch {
    if {$function in {ctrl1_bit ctrl1_hold}} {
        set points [list [centre $ctrl0] [centre $hold0]]
    } elseif {$function eq "ctrl1_copy"} {
        set points [list [centre $dst0]]
    } elseif {$function eq "disable_true"} {
        set points $far_end
    } elseif {$function in {disable_near disable_far}} {
        lassign [centre [dict get $used ctrl1_copy]] x0 y0
        lassign [mean_point $far_end] x1 y1
        set share [expr {$function eq "disable_near" ? 1.0 / 3 : 2.0 / 3}]
        set points [list [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]]
    } else {
        set points [anchor_points $inputs $moves]
    }
    if {![llength $points]} {
        error "eco3: $function has no placed cell to be near"
    }
    lassign [mean_point $points] x y

    set best ""
    dict for {name spare_group} $spares {
        if {[dict exists $used $name] || ![string match $group $spare_group]} {
            continue
        }
        set inst [$block findInst $name]
        if {![string match ${stem}_ASAP7_75t_* [master_of $inst]]} {
            continue
        }
        set unused_ok 1
        if {[dict exists $free_value $stem]} {
            set tie [group_tie $spare_group]
            foreach {pin value} [dict get $free_value $stem] {
                if {$pin ni [dict keys $inputs] && $value ne $tie} {
                    set unused_ok 0
                }
            }
        }
        if {!$unused_ok} {
            continue
        }
        lassign [centre $inst] sx sy
        set distance [expr {abs($sx - $x) + abs($sy - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $inst]
        }
    }
    if {$best eq ""} {
        error "eco3: no unused spare $stem left in group $group for $function"
    }
    lassign $best distance inst
    dict set used $function $inst
    dict set used [$inst getName] $inst
    lassign [centre $inst] sx sy
    lappend mapping [list [$inst getName] [master_of $inst] $function [format %.2f $sx] [format %.2f $sy] \
        [format %.2f $distance]]
}

# Output nets: a gate's new net, or a flop's QN net, which the clk spare has on its chain
set output_net [dict create]
set touched [dict create]
foreach {function stem group inputs moves} $patch {
    set inst [dict get $used $function]
    $inst setDoNotTouch 0
    set pin [lindex [signal_pins $inst OUTPUT] 0]
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] eq "NULL"} {
        set net [odb::dbNet_create $block eco3_$function]
        $iterm connect $net
    } else {
        set net [$iterm getNet]
    }
    dict set output_net $function $net
    dict set touched [$net getName] 1
}

proc resolve {net} {
    expr {[string match @* $net] ? [dict get $::output_net [string range $net 1 end]] : $net}
}

# The database refuses to rewire a dont_touch cell or net, so the flag is cleared on what
# is rewired here and nowhere else.
proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "eco3: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $old setDoNotTouch 0
        dict set touched [$old getName] 1
        $iterm disconnect
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] 1
}

foreach {function stem group inputs moves} $patch {
    set inst [dict get $used $function]
    foreach {pin net} $inputs {
        attach $inst $pin [resolve $net]
    }
    foreach {load pin} $moves {
        if {[string match @* $load]} {
            set load [dict get $used [string range $load 1 end]]
        }
        attach $load $pin [dict get $output_net $function]
    }
}

# Unused inputs of used gates stay on their group's tie, which must leave them without
# effect; a flop keeps set and clear on its tie-high cell
foreach {function stem group inputs moves} $patch {
    set inst [dict get $used $function]
    foreach pin [signal_pins $inst INPUT] {
        if {$pin in [dict keys $inputs]} {
            continue
        }
        set net [[$inst findITerm $pin] getNet]
        set tie [expr {$net eq "NULL" ? "" : [master_of [driver $net]]}]
        if {[regexp {^SDFH} [master_of $inst]] && $pin in {SI SE D}} {
            continue
        }
        if {$pin eq "CLK"} {
            continue
        }
        if {[regexp {^DFFASRHQN} [master_of $inst]]} {
            if {$pin in {SETN RESETN} && ![string match TIEHI* $tie]} {
                error "eco3: [$inst getName]/$pin is not on a tie-high cell"
            }
            continue
        }
        set value [dict get $free_value $stem $pin]
        if {![string match TIE$value* $tie]} {
            error "eco3: [$inst getName]/$pin is on $tie, not on TIE$value"
        }
    }
}

# Mapping
set map_file [open $eco_dir/spare_map.txt w]
puts $map_file "# Spares used by ECO 3, written by flow/eco3.tcl: name, master, function, centre x and y (um), distance (um)"
puts $map_file "# from the centre of the cells that the function connects"
foreach line $mapping {
    puts $map_file [join $line " "]
    puts "eco3: spare [join $line { }]"
}
close $map_file

set counts [dict create]
foreach line $mapping {
    dict incr counts [lindex $line 1]
}
dict for {master count} $counts {
    puts "eco3: used $count $master"
}
if {[llength [$block getInsts]] != $start_cells} {
    error "eco3: the patch changed the number of cells"
}
puts "eco3: [llength $mapping] spares used, [dict size $touched] nets touched"

# Routing
# Only the touched nets lose their wires and are routed again, over fill and locked decap.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco3_congestion.rpt
detailed_route -output_drc $eco_dir/eco3_drc.rpt -verbose 1 {*}$detailed_route_options
global_connect

# Final views
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_cells $decap_cells $tap_master] $eco_dir/final.v
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $eco_dir/final.spef
read_spef $eco_dir/final.spef
source $flow_sdc
set_propagated_clock [all_clocks]
puts "eco3: routed, WNS [format %.1f [scene_slack max SS]] ps at SS, hold [format %.1f [scene_slack min FF]] ps at FF"
report_check_types -max_slew -max_capacitance -max_fanout -violators
