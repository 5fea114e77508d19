# Lemon-IPF ECO 2: the control crossings' requests cleared at the ring pin, on release 1.1
#
# Each station's request flop of u_ctrl_crossing becomes a flop with an asynchronous clear
# from the ring domain's synchronizer flop, and the start of a transfer is blocked by the
# same net. That flop has no scan input, so the four leave their ring chains, whose
# neighbours are joined. Every other start cell stays where it is. New cells and nets are
# named eco2_*, the new flops as synthesis of the fixed RTL names them.

source [file join [file dirname [info script]] settings.tcl]

set start_dir $build_dir/eco1/layout
set eco_dir $build_dir/eco2/layout
file mkdir $eco_dir

read_corner_libraries
read_db $start_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
read_spef $start_dir/final.spef
source $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]

remove_fillers
global_route -start_incremental
set start_cells [llength [$block getInsts]]

# Netlist edits
set touched [dict create]
set added {}
set removed {}
set links {}

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco2: no cell $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco2: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco2: net [$net getName] has no driving cell"
}

proc master_of {inst} {
    return [[$inst getMaster] getName]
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

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# A new cell at a point (um), its pins given as a list of pin and net, its output on a new
# net named after it
proc add_cell {master name x y pins {output Y}} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco2: cannot create $name of $master"
    }
    lappend added $inst
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        attach $inst $pin $net
    }
    if {$output ne ""} {
        attach $inst $output [odb::dbNet_create $block ${name}_y]
    }
    return $inst
}

# Input pins of a net's loads whose cell matches a master pattern
proc loads_of {net pattern} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match $pattern [master_of [$iterm getInst]]]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc input_nets {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
        }
    }
    return [lsort $nets]
}

# The chain's next stop after a flop: the scan input on its QN net, or the first hold
# buffer of the link
proc chain_load {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SI" || [string match hold* [$inst getName]]} {
            lappend found $iterm
        }
    }
    if {[llength $found] != 1 || [llength [$net getBTerms]]} {
        error "eco2: [$net getName] does not lead to exactly one chain link"
    }
    return [lindex $found 0]
}

# Ring domain clear
# The synchronizer flop's output, inverted for the ring reset pipe, drives the new clears
# through a buffer of its own, so that the pipe's net keeps its load and repair may size
# the new net.
set sync2 [cell {u_ring_reset.sync2$_DFF_PN0_}]
set pipe1 [cell {u_ring_reset.pipe1$_DFF_P_}]
set clear_inverter [driver [pin_net $pipe1 D]]
if {![string match INVx* [master_of $clear_inverter]] || [pin_net $clear_inverter A] ne [pin_net $sync2 QN]} {
    error "eco2: u_ring_reset.pipe1 does not take the inverted synchronizer flop"
}
set ring_clear_n [pin_net $pipe1 D]
set clear_buffer [add_cell BUFx4_ASAP7_75t_R eco2_ring_clear_n {*}[location $clear_inverter] [list A $ring_clear_n]]
set clear_net [pin_net $clear_buffer Y]

foreach station {0 1 2 3} {
    set old [cell "u_station$station.u_ctrl_crossing.req\$_DFFE_PP_"]
    set stage1 [cell "u_station$station.u_ctrl_crossing.u_req_sync.stage1\$_DFF_P_"]
    set req_n [pin_net $old QN]
    lassign [location $old] x y

    # D = ~rst & ~ack_sync, the start term being redundant without the clear
    set next_gate [driver [pin_net $old D]]
    if {![string match AND2x* [master_of $next_gate]]} {
        error "eco2: station $station request D is driven by [master_of $next_gate], not an AND2"
    }
    set idle_terms [input_nets $next_gate]

    # start = ~rst & ~ack_sync & ~req
    set start_gates [loads_of $req_n AND3x*]
    if {[llength $start_gates] != 1} {
        error "eco2: station $station has [llength $start_gates] AND3 loads on the request"
    }
    set start_gate [[lindex $start_gates 0] getInst]
    if {[input_nets $start_gate] ne [lsort [concat $idle_terms [$req_n getName]]]} {
        error "eco2: station $station start gate [$start_gate getName] is not ~rst & ~ack_sync & ~req"
    }
    set start [pin_net $start_gate Y]

    # The request's true level goes to the clk domain's synchronizer
    set inverters [loads_of $req_n INVx*]
    if {[llength $inverters] != 1} {
        error "eco2: station $station has [llength $inverters] inverters on the request"
    }
    set req_inverter [[lindex $inverters 0] getInst]
    set req [pin_net $req_inverter Y]
    if {[pin_net $stage1 D] ne $req} {
        error "eco2: station $station request synchronizer does not take the inverted QN"
    }

    # Chain link
    # The flop's predecessor now drives its successor.
    set link_in [pin_net $old SI]
    set successor [chain_load $req_n]
    set successor_inst [$successor getInst]
    set successor_pin [[$successor getMTerm] getName]
    attach $successor_inst $successor_pin $link_in
    lappend links "[$link_in getName] -> [$successor_inst getName]/$successor_pin"

    # Blocked start
    set blocked [add_cell AND2x2_ASAP7_75t_R eco2_start_$station $x $y [list A $start B $clear_net]]
    foreach iterm [$start getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $blocked} {
            attach [$iterm getInst] [[$iterm getMTerm] getName] [pin_net $blocked Y]
        }
    }

    # D = ~rst & ~ack_sync & (req | clear_n)
    set next [add_cell OA21x2_ASAP7_75t_R eco2_request_next_$station $x $y \
        [list A1 $req A2 $clear_net B [pin_net $next_gate Y]]]
    set tie [add_cell TIEHIx1_ASAP7_75t_R eco2_request_set_n_$station $x $y {} H]

    # Replacement flop
    set clock [pin_net $old CLK]
    set name "u_station$station.u_ctrl_crossing.req\$_DFFE_PN0P_"
    foreach iterm [$old getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set touched [[$iterm getNet] getName] 1
            $iterm disconnect
        }
    }
    lappend removed [$old getName]
    odb::dbInst_destroy $old
    set flop [add_cell DFFASRHQNx1_ASAP7_75t_R $name $x $y \
        [list CLK $clock D [pin_net $next Y] RESETN $clear_net SETN [pin_net $tie H]] {}]
    attach $flop QN $req_n
}

puts "eco2: [llength $removed] flops removed, [llength $added] cells added on $start_cells start cells without fill,\
    [llength $links] chain links joined, [dict size $touched] nets touched"
foreach link $links {
    puts "eco2: chain link $link"
}

# Placement
# Start cells are locked, so that legalization moves only the new ones, and get their
# status back after it.
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
set start_names [dict create]
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set start_names [$inst getName] 1
    }
}

proc legalize_new_cells {} {
    global block start_names
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} {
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
    check_placement -verbose
}

# Nets whose pins changed lose their wires and are routed again; the others keep theirs.
proc reroute {nets drc_report} {
    global block eco_dir detailed_route_options
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $eco_dir/eco2_congestion.rpt
    detailed_route -output_drc $drc_report -verbose 1 {*}$detailed_route_options
}

proc timing_on_extracted_wires {spef stage} {
    global extraction_rules extraction_options flow_sdc
    extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
    write_spef $spef
    read_spef $spef
    source $flow_sdc
    set_propagated_clock [all_clocks]
    puts "eco2: $stage, WNS [format %.1f [scene_slack max SS]] ps at SS, hold\
        [format %.1f [scene_slack min FF]] ps at FF and [format %.1f [scene_slack min SS]] ps at SS"
}

proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

# Nets that repair may change: the new ones and the joined chain links
set open_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set open_nets [[$iterm getNet] getName] 1
        }
    }
}
foreach link $links {
    dict set open_nets [lindex $link 0] 1
}

legalize_new_cells
reroute [dict keys $touched] $eco_dir/eco2_patch_drc.rpt
write_db $eco_dir/eco2_patch.odb
timing_on_extracted_wires $eco_dir/eco2_patch.spef "patch routed"

# Repair
# Start cells and nets are dont_touch, so repair sizes and buffers only the new cells, the
# new nets and the joined links. The links are short shift paths, hence the small margin.
set eco_hold_margin 5
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set held_nets {}
foreach net [$block getNets] {
    if {![dict exists $open_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend held_nets $net
    }
}
set pins_before [net_pins]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
foreach net $held_nets {
    $net setDoNotTouch 0
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setDoNotTouch 0
    } elseif {![dict exists $new_names [$inst getName]]} {
        incr repair_cells
        $inst rename eco2_[$inst getName]
        dict set new_names [$inst getName] 1
    }
}
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
puts "eco2: repair added $repair_cells cells and changed [llength $changed] nets,\
    [expr {[llength $added] + $repair_cells}] cells added in all"
legalize_new_cells
reroute $changed $eco_dir/eco2_repair_drc.rpt

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Final views
# They are written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $eco_dir/final.v
timing_on_extracted_wires $eco_dir/final.spef "repaired and routed"
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
