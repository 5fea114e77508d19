# Lemon-IPF clock trees, early macro clocks, setup and hold repair at SS and FF

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_corner_libraries
read_db $layout_dir/3_place.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Macro clock pins off the tree
# A tree builder that sees the macros puts them on a branch of their own and clocks them
# far from their registers. They are hung on the register tree once it stands. Each macro
# clock pin has a clock gate of its own, whose clock input is what is taken off and hung;
# a pin without a gate is taken off itself. The arrival that counts is the macro pin's.
set block [ord::get_db_block]
set macro_clock_pins {}
set macro_measure_pin {}
set macro_gated {}
set macro_gates 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk wclk rclk} || [$iterm getNet] eq "NULL"} {
            continue
        }
        set gate NULL
        foreach driver [[$iterm getNet] getITerms] {
            if {[$driver isOutputSignal] && [regexp {^ICG} [[[$driver getInst] getMaster] getName]]} {
                set gate [$driver getInst]
            }
        }
        if {$gate eq "NULL"} {
            dict lappend macro_clock_pins $inst $iterm
            dict set macro_measure_pin $inst $iterm
            $iterm disconnect
        } elseif {![dict exists $macro_clock_pins $gate]} {
            # The gate, a small cell, drives the macro pin through a buffer beside it
            set driver [odb::dbInst_create $block [[ord::get_db] findMaster $macro_clock_buffer] \
                "macro_clock_driver_[$gate getId]"]
            set box [$iterm getBBox]
            $driver setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $driver setPlacementStatus PLACED
            set gated_net [odb::dbNet_create $block "macro_gated_clock_[$gate getId]"]
            $gated_net setSigType CLOCK
            set gate_output [$gate findITerm GCLK]
            set macro_net [$gate_output getNet]
            $gate_output disconnect
            $gate_output connect $gated_net
            [$driver findITerm A] connect $gated_net
            [$driver findITerm Y] connect $macro_net
            set gate_clock [$gate findITerm CLK]
            dict lappend macro_clock_pins $gate $gate_clock
            dict set macro_measure_pin $gate $iterm
            dict set macro_gated $gate 1
            $gate_clock disconnect
            incr macro_gates
        }
    }
}
puts "cts: [llength [concat {*}[dict values $macro_clock_pins]]] macro clock pins taken off the tree,\
    $macro_gates of them the clock inputs of the macros' clock gates, each gate with a buffer at its macro"

# Trees
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
    {*}$clock_tree_options
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1
report_clock_latency

# Arrival of clk's rising edge at a pin at SS, midway between early and late
proc rise_arrival {pin} {
    with_output_to_variable text { report_arrival -scene SS -digits 3 $pin }
    if {[regexp {\(clk \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> early late]} {
        return [expr {($early + $late) / 2.0}]
    }
    return ""
}

proc output_iterm {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Taps for the macros
# Every input of a buffer or inverter of clk's tree that sees the rising edge upright is
# a tap, timed where it stands.
source /opt/signoff/sdc.tcl
set register_mean [mean_clock_arrival clk SS]
set taps {}
set queue [list [[$block findBTerm clk] getNet]]
while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            continue
        }
        set output [output_iterm $inst]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        lappend queue [$output getNet]
        set arrival [rise_arrival [iterm_name $iterm]]
        if {$arrival ne ""} {
            lassign [$inst getLocation] x y
            lappend taps [list $net $arrival $x $y]
        }
    }
}
puts "cts: [llength $taps] taps on the clk tree, register mean arrival [format %.1f $register_mean] ps at SS"

# Macros hung early
# Each macro gets a buffer of its own beside its clock pins. The taps whose arrival, with
# a guess for the buffer and its wire, comes nearest the registers' mean less the lead
# are tried in turn, and the macro keeps the one that times best, long wires counting
# against it. The slew on the tree's nets varies too much for the guess alone.
set dbu [$block getDbUnitsPerMicron]
set target [expr {$register_mean - $macro_clock_lead}]
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set macro_buffers [dict create]
dict for {inst iterms} $macro_clock_pins {
    set box [[lindex $iterms 0] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_[$inst getId]"]
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block "macro_clock_[$inst getId]"]
    $net setSigType CLOCK
    [output_iterm $buffer] connect $net
    foreach iterm $iterms {
        $iterm connect $net
    }
    set ranked {}
    foreach tap $taps {
        lassign $tap tap_net arrival x y
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu)}]
        set guess [expr {$arrival + 30.0 + 0.2 * $distance + ([dict exists $macro_gated $inst] ? $macro_gate_delay : 0.0)}]
        lappend ranked [list [expr {abs($guess - $target)}] $tap_net $distance]
    }
    set candidates {}
    foreach entry [lsort -real -index 0 $ranked] {
        if {[lsearch -exact -index 1 $candidates [lindex $entry 1]] < 0} {
            lappend candidates $entry
        }
    }
    dict set macro_buffers $inst [list $buffer [lrange $candidates 0 7] {}]
}
detailed_placement

for {set round 0} {$round < 8} {incr round} {
    dict for {inst entry} $macro_buffers {
        lassign $entry buffer candidates
        set input [$buffer findITerm A]
        if {[$input getNet] ne "NULL"} {
            $input disconnect
        }
        $input connect [lindex $candidates $round 1]
    }
    estimate_parasitics -placement
    dict for {inst entry} $macro_buffers {
        lassign $entry buffer candidates best
        set arrival [rise_arrival [iterm_name [dict get $macro_measure_pin $inst]]]
        set candidate [lindex $candidates $round]
        set cost [expr {abs($arrival - $target) + 0.1 * [lindex $candidate 2]}]
        if {$best eq "" || $cost < [lindex $best 0]} {
            dict set macro_buffers $inst [list $buffer $candidates [list $cost $arrival {*}[lrange $candidate 1 2]]]
        }
    }
}

dict for {inst entry} $macro_buffers {
    lassign $entry buffer candidates best
    lassign $best cost arrival net distance
    set input [$buffer findITerm A]
    $input disconnect
    $input connect $net
    puts "cts: [iterm_name [dict get $macro_measure_pin $inst]] clocked at [format %.1f $arrival] ps,\
        [format %.1f [expr {$register_mean - $arrival}]] ps ahead of the registers,\
        from [$net getName], [format %.0f $distance] um away"
}

# Chains by clock leaf
restitch_scan_chains_by_leaf $scan_chains $scan_ring_chains

# Port budgets from the tree
# The flow constraints are read again, so that the port delays count from the registers'
# mean arrival.
source $flow_sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement
puts "cts: after the tree, WNS [format %.1f [scene_slack max SS]] ps at SS,\
    hold [format %.1f [scene_slack min FF]] ps at FF"
report_clock_skew

# Repair
proc instance_ids {} {
    set ids [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        dict set ids [$inst getId] 1
    }
    return $ids
}

set before [instance_ids]
repair_timing -setup -setup_margin $setup_margin
if {[llength [info procs variant_after_setup_repair]]} {
    variant_after_setup_repair
}
set after_setup [instance_ids]
repair_timing -hold -hold_margin $hold_margin
set hold_cells [expr {[llength [$block getInsts]] - [dict size $after_setup]}]
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Hold cells at macro inputs
set macro_hold_cells 0
foreach inst [$block getInsts] {
    if {[dict exists $after_setup [$inst getId]]} {
        continue
    }
    set output [output_iterm $inst]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal] && [[[$load getInst] getMaster] isBlock]} {
            incr macro_hold_cells
            break
        }
    }
}

write_db $layout_dir/4_cts.odb
write_def $layout_dir/4_cts.def

# Reports
puts "cts: [expr {[dict size $after_setup] - [dict size $before]}] cells from setup repair, $hold_cells hold cells,\
    $macro_hold_cells of them on macro inputs"
puts "cts: WNS [format %.1f [scene_slack max SS]] ps at SS,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps,\
    hold [format %.1f [scene_slack min FF]] ps at FF, [format %.1f [scene_slack min SS]] ps at SS"
report_clock_latency
report_clock_skew
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
report_checks -path_delay min -scene FF -group_path_count 20 -format end
report_design_area
