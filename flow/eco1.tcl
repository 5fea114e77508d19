# Lemon-IPF ECO 1: the slot limit added as gates to the routed layout of release 1.0
#
# Every start cell stays where it is. The new flops, their load, reset and read-back
# gates, the decode of skipped_slots, the masking gates behind the hit mask registers and
# the empty-hit qualification of hit_valid are added, placed with the start cells held,
# and routed incrementally. New cells and nets are named eco1_*, new flops as synthesis
# names them.

source [file join [file dirname [info script]] settings.tcl]

set eco_dir $build_dir/eco1/layout
file mkdir $eco_dir

read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]
set start_cells [llength [$block getInsts]]

# Fill goes first so that new cells find room. The incremental global route keeps the
# wires of untouched nets.
remove_fillers
global_route -start_incremental

# Netlist edits
# Every net whose pins change is kept, so that its wires can be destroyed and routed anew.
set touched [dict create]
set added {}

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] has no driving cell"
}

# The driving cell of a flop's D pin, which must be of the expected kind
proc data_gate {flop master} {
    set gate [driver [pin_net $flop D]]
    if {![string match $master [[$gate getMaster] getName]]} {
        error "eco1: [$flop getName]/D is driven by [[$gate getMaster] getName], not $master"
    }
    return $gate
}

proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# A new cell at a point (um), its pins given as a list of pin and net, its output on a new
# net of its own name
proc add_cell {master name x y pins {output Y}} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $name of $master"
    }
    lappend added $inst
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        attach $inst $pin $net
    }
    if {$output ne ""} {
        attach $inst $output [odb::dbNet_create $block $name]
    }
    return $inst
}

proc out_net {inst {pin Y}} {
    return [pin_net $inst $pin]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Centre of a list of cells (um)
proc centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# A new scan flop beside its bit-0 twin, on the same clock leaf and scan enable, its
# scan input taken from where the twin's chain link ends
proc add_flop {twin name} {
    global db block added
    set inst [odb::dbInst_create $block [$twin getMaster] $name]
    lappend added $inst
    lassign [location $twin] x y
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    attach $inst CLK [pin_net $twin CLK]
    attach $inst SE [pin_net $twin SE]
    attach $inst QN [odb::dbNet_create $block $name]
    splice_into_chain $twin $inst
    return $inst
}

# The scan pin that the chain reaches from a flop's QN, through hold buffers if any
proc chain_successor {flop} {
    set net [pin_net $flop QN]
    for {set depth 0} {$depth < 16} {incr depth} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
                lappend buffers $inst
            }
        }
        if {[llength $buffers] != 1} {
            break
        }
        set net [pin_net [lindex $buffers 0] Y]
    }
    error "eco1: no chain link found after [$flop getName]"
}

# The new flop takes the link's place in front of the successor
proc splice_into_chain {twin flop} {
    global block
    set successor [chain_successor $twin]
    set link [$successor getNet]
    attach $flop SI $link
    set next_flop [$successor getInst]
    attach $next_flop SI [pin_net $flop QN]
}

# Loads of a net beyond its scan pins
proc function_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI" ? $iterm : [continue]}
    }
}

# What a cell's outputs reach through logic: scan inputs, and the units of the other
# register, macro and clock gate pins
proc reach {inst {limit 2000}} {
    set scan 0
    set units [dict create]
    set seen [dict create]
    set frontier [list $inst]
    while {[llength $frontier] && [dict size $seen] < $limit} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set target [$load getInst]
                    set master [[$target getMaster] getName]
                    if {[$target isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} {
                        if {[[$load getMTerm] getName] eq "SI"} {
                            set scan 1
                        } else {
                            regexp {^(u_[a-z0-9]+)} [$target getName] -> unit
                            dict set units $unit 1
                        }
                    } elseif {![dict exists $seen [$target getName]]} {
                        dict set seen [$target getName] 1
                        lappend next $target
                    }
                }
            }
        }
        set frontier $next
    }
    return [list $scan [lsort [dict keys $units]]]
}

# The loads of a register's output net that lead to expansion. A scan link stays on the
# register: a buffer that serves both the link and expansion hands its scan inputs back to
# the register's net and goes with the expansion loads.
proc expansion_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        lassign [reach $inst] scan units
        if {$units eq {}} {
            continue
        }
        if {$units ne {u_expansion}} {
            error "eco1: [$net getName] reaches $units through [$inst getName], not expansion alone"
        }
        if {$scan} {
            if {![string match BUF* [[$inst getMaster] getName]]} {
                error "eco1: [$inst getName] on [$net getName] serves both a scan link and expansion"
            }
            hand_back_scan [pin_net $inst Y] $net
        }
        lappend loads $iterm
    }
    return $loads
}

proc hand_back_scan {net register_net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI"} {
            attach $inst SI $register_net
            continue
        }
        lassign [reach $inst] scan units
        if {$scan && $units eq {}} {
            attach $inst [[$iterm getMTerm] getName] $register_net
        } elseif {$scan} {
            error "eco1: [$inst getName] on [$net getName] serves both a scan link and expansion"
        }
    }
}

# Station 1 control bits 2:1
# The ring register, the crossing's hold register (ring_clk) and its destination (clk)
# each grow by two flops. Bit 0's own gates give the enables: load (write or reset) and
# ring reset for the ring register, start for the hold register, and the destination's
# load terms.
set ctrl0 [cell {u_station1.ctrl_reg$_DFFE_PP_}]
set hold0 [cell {u_station1.u_ctrl_crossing.hold$_DFFE_PP_}]
set dest0 [cell {u_station1.u_ctrl_crossing.dst_data$_DFFE_PP_}]

# D = load & (ring_rst | packet[0]) | ~load & ctrl
set ctrl_gate [data_gate $ctrl0 AO332x*]
set ctrl_load [pin_net $ctrl_gate A1]
set ring_reset [pin_net $ctrl_gate A2]
set ctrl_hold [pin_net $ctrl_gate C1]
if {[pin_net $ctrl_gate B1] ne $ctrl_load || [pin_net $ctrl_gate A3] ne $ring_reset} {
    error "eco1: station 1 control register gate is not load & (reset | packet) | ~load & ctrl"
}

# D = ctrl & start | hold & ~start
set hold_gate [data_gate $hold0 AO21x*]
set hold_start [pin_net $hold_gate A2]

# D = ~((~load | ~hold) & (load | reset | ~data))
set dest_gate [data_gate $dest0 OAI22x*]
set dest_skip [pin_net $dest_gate A1]
set dest_keep [pin_net $dest_gate B1]
if {[pin_net $dest_gate A2] ne [pin_net $hold0 QN]} {
    error "eco1: station 1 destination register does not load from the hold register"
}

set packet_in {}
foreach bit {1 2} {
    lappend packet_in [pin_net [cell "u_station0.out_packet\\\[$bit\\\]\$_DFF_P_"] QN]
}

set hold_start_inverse [add_cell INVx1_ASAP7_75t_R eco1_hold_start_n {*}[location $hold0] [list A $hold_start]]

set ctrl_flops {}
set dest_flops {}
foreach bit {1 2} packet_net $packet_in {
    set ctrl [add_flop $ctrl0 "u_station1.ctrl_reg\\\[$bit\\\]\$_DFFE_PP_"]
    set hold [add_flop $hold0 "u_station1.u_ctrl_crossing.hold\\\[$bit\\\]\$_DFFE_PP_"]
    set dest [add_flop $dest0 "u_station1.u_ctrl_crossing.dst_data\\\[$bit\\\]\$_DFFE_PP_"]
    lappend ctrl_flops $ctrl
    lappend dest_flops $dest

    # Ring register: written from the packet, cleared by the ring reset
    set value_n [add_cell OR2x2_ASAP7_75t_R eco1_ctrl_value_n_$bit {*}[location $ctrl0] \
        [list A $packet_net B $ring_reset]]
    set next [add_cell OAI22x1_ASAP7_75t_R eco1_ctrl_next_$bit {*}[location $ctrl0] \
        [list A1 $ctrl_hold A2 [out_net $value_n] B1 $ctrl_load B2 [pin_net $ctrl QN]]]
    attach $ctrl D [out_net $next]

    # Hold register
    set next [add_cell OAI22x1_ASAP7_75t_R eco1_hold_next_$bit {*}[location $hold0] \
        [list A1 [out_net $hold_start_inverse] A2 [pin_net $ctrl QN] B1 $hold_start B2 [pin_net $hold QN]]]
    attach $hold D [out_net $next]

    # Destination register
    set next [add_cell OAI22x1_ASAP7_75t_R eco1_dest_next_$bit {*}[location $dest0] \
        [list A1 $dest_skip A2 [pin_net $hold QN] B1 $dest_keep B2 [pin_net $dest QN]]]
    attach $dest D [out_net $next]
}

# Read-back of bits 2:1
# A READ of CTRL returns the register and a WRITE's acknowledge echoes the written bits.
# The release-1.0 gates leave both bits 0 there, so the new term is ORed in ahead of the
# output register. Among addressed packets, opcode bit 0 tells a READ from a WRITE.
set readback_gate [driver [pin_net [cell {u_station1.out_packet\[1\]$_DFF_P_}] D]]
set answer_gate [driver [pin_net $readback_gate A]]
if {![string match INVx* [[$readback_gate getMaster] getName]] || ![string match OA331x* [[$answer_gate getMaster] getName]]} {
    error "eco1: station 1 output register bit 1 is not driven by an inverted OA331"
}
set addressed [pin_net $answer_gate A1]
set address_bits {}
foreach bit {32 33 34 35 36 37 38 39} {
    lappend address_bits [pin_net [cell "u_station0.out_packet\\\[$bit\\\]\$_DFF_P_"] QN]
}
set write_op [pin_net [cell {u_station0.out_packet\[44\]$_DFF_P_}] QN]

set out1 [cell {u_station1.out_packet\[1\]$_DFF_P_}]
lassign [location $out1] x y
set address_low [add_cell AND4x1_ASAP7_75t_R eco1_address_zero_low $x $y \
    [list A [lindex $address_bits 0] B [lindex $address_bits 1] C [lindex $address_bits 2] D [lindex $address_bits 3]]]
set address_high [add_cell AND4x1_ASAP7_75t_R eco1_address_zero_high $x $y \
    [list A [lindex $address_bits 4] B [lindex $address_bits 5] C [lindex $address_bits 6] D [lindex $address_bits 7]]]
set ctrl_access [add_cell AND3x1_ASAP7_75t_R eco1_ctrl_access $x $y \
    [list A $addressed B [out_net $address_low] C [out_net $address_high]]]
set read_op [add_cell INVx1_ASAP7_75t_R eco1_read_op $x $y [list A $write_op]]

foreach bit {1 2} ctrl $ctrl_flops packet_net $packet_in {
    set out [cell "u_station1.out_packet\\\[$bit\\\]\$_DFF_P_"]
    set old_next [pin_net $out D]
    set value [add_cell OAI22x1_ASAP7_75t_R eco1_answer_value_$bit {*}[location $out] \
        [list A1 $write_op A2 [pin_net $ctrl QN] B1 [out_net $read_op] B2 $packet_net]]
    set next [add_cell AO21x1_ASAP7_75t_R eco1_answer_next_$bit {*}[location $out] \
        [list A1 [out_net $ctrl_access] A2 [out_net $value] B $old_next]]
    attach $out D [out_net $next]
}

# Decode of skipped_slots
# clear_3 = k != 0, clear_2 = k[1], clear_1 = k == 3, from the destination flops' QN.
set skipped_0_n [pin_net [lindex $dest_flops 0] QN]
set skipped_1_n [pin_net [lindex $dest_flops 1] QN]
lassign [location $dest0] x y
set clear(3) [add_cell NAND2x1_ASAP7_75t_L eco1_clear_3 $x $y [list A $skipped_0_n B $skipped_1_n]]
set clear(2) [add_cell INVx2_ASAP7_75t_L eco1_clear_2 $x $y [list A $skipped_1_n]]
set clear(1) [add_cell NOR2x1_ASAP7_75t_L eco1_clear_1 $x $y [list A $skipped_0_n B $skipped_1_n]]

# Hit mask registers
# Each flop holds a mask bit and drives its inverse. Its loads in expansion move behind
# an OR with the slot's clear, and its scan link stays on the flop.
proc mask_flop {hit bit} {
    return [cell "u_lookup.hit_masks_$hit\\\[$bit\\\]\$_DFF_P_"]
}

proc slot_flops {hit slot} {
    set flops {}
    for {set index 0} {$index < 32} {incr index} {
        lappend flops [mask_flop $hit [expr {32 * $slot + $index}]]
    }
    return $flops
}

foreach hit {0 1} {
    foreach slot {1 2 3} {
        set flops [slot_flops $hit $slot]
        # Two decode buffers a slot and hit, each for the 16 flops of one half by x
        set by_x [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [location $flop] 0] }]]
        foreach half {0 1} {
            set group [lmap pair [lrange $by_x [expr {16 * $half}] [expr {16 * $half + 15}]] { lindex $pair 0 }]
            set buffer [add_cell BUFx4_ASAP7_75t_L eco1_clear_${slot}_hit${hit}_$half {*}[centre $group] \
                [list A [out_net $clear($slot)]]]
            foreach flop $group {
                set mask_n [pin_net $flop QN]
                set loads [expansion_loads $mask_n]
                regexp {\[([0-9]+)\\\]} [$flop getName] -> bit
                set gate [add_cell OR2x2_ASAP7_75t_R eco1_mask_${hit}_$bit {*}[location $flop] \
                    [list A $mask_n B [out_net $buffer]]]
                foreach load $loads {
                    attach [$load getInst] [[$load getMTerm] getName] [out_net $gate]
                }
            }
        }
    }
}

# Empty hits
# A slot is empty when all 32 mask flops hold 0, so the AND of their QN is 1. A hit has no
# allowed line when slot 0 is empty and each other slot is empty or cleared; its valid
# then stops before expansion. The hits counter keeps the flop's own valid.
foreach hit {0 1} {
    set empty {}
    foreach slot {0 1 2 3} {
        set flops [slot_flops $hit $slot]
        set nets [lmap flop $flops { pin_net $flop QN }]
        set quads {}
        foreach quad {0 1 2 3 4 5 6 7} {
            set members [lrange $flops [expr {4 * $quad}] [expr {4 * $quad + 3}]]
            lassign [lrange $nets [expr {4 * $quad}] [expr {4 * $quad + 3}]] a b c d
            lappend quads [add_cell AND4x1_ASAP7_75t_R eco1_empty_${hit}_${slot}_q$quad {*}[centre $members] \
                [list A $a B $b C $c D $d]]
        }
        set halves {}
        foreach half {0 1} {
            set members [lrange $quads [expr {4 * $half}] [expr {4 * $half + 3}]]
            lassign [lmap quad $members { out_net $quad }] a b c d
            lappend halves [add_cell AND4x1_ASAP7_75t_R eco1_empty_${hit}_${slot}_h$half {*}[centre $members] \
                [list A $a B $b C $c D $d]]
        }
        lappend empty [add_cell AND2x2_ASAP7_75t_R eco1_empty_${hit}_$slot {*}[centre $halves] \
            [list A [out_net [lindex $halves 0]] B [out_net [lindex $halves 1]]]]
    }

    set valid [cell "u_lookup.hit_valid\\\[$hit\\\]\$_DFF_P_"]
    set valid_n [pin_net $valid QN]
    set expansion_loads {}
    foreach load [function_loads $valid_n] {
        if {[lindex [reach [$load getInst] 20000] 1] eq {u_expansion}} {
            lappend expansion_loads $load
        }
    }
    if {[llength $expansion_loads] != 1} {
        error "eco1: hit_valid\[$hit\] has [llength $expansion_loads] loads that lead to expansion alone"
    }
    lassign [location $valid] x y
    set middle [add_cell OA22x2_ASAP7_75t_R eco1_no_line_${hit}_middle $x $y \
        [list A1 [out_net [lindex $empty 1]] A2 [out_net $clear(1)] B1 [out_net [lindex $empty 2]] B2 [out_net $clear(2)]]]
    set no_line [add_cell OA211x2_ASAP7_75t_R eco1_no_line_$hit $x $y \
        [list A1 [out_net [lindex $empty 3]] A2 [out_net $clear(3)] B [out_net [lindex $empty 0]] C [out_net $middle]]]
    set gate [add_cell OR2x2_ASAP7_75t_R eco1_valid_n_$hit $x $y [list A $valid_n B [out_net $no_line]]]
    set load [lindex $expansion_loads 0]
    attach [$load getInst] [[$load getMTerm] getName] [out_net $gate]
}

puts "eco1: [llength $added] cells added to $start_cells, [dict size $touched] nets touched"

if {[info exists ::env(ECO1_EDIT_ONLY)]} {
    exit
}

# Placement
# Start cells are locked, so that legalization moves only the new ones, and get their
# status back after it.
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set status [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set status [$inst getName] [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach inst [$block getInsts] {
    if {[dict exists $status [$inst getName]]} {
        $inst setPlacementStatus [dict get $status [$inst getName]]
    }
}
set moved 0
foreach inst $added {
    incr moved
}
check_placement -verbose

# Routing
# Every net whose pins changed loses its wires and is routed again. The other nets keep
# theirs.
foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
global_route -end_incremental -congestion_report_file $eco_dir/eco1_congestion.rpt
detailed_route -output_drc $eco_dir/eco1_route_drc.rpt -verbose 1 {*}$detailed_route_options

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $eco_dir/eco1_route.odb

# Extracted wires
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $eco_dir/eco1_route.spef
source $flow_sdc
set_propagated_clock [all_clocks]
puts "eco1: routed, WNS [format %.1f [scene_slack max SS]] ps at SS,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [scene_slack min FF]] ps at FF"
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
