# Lemon-IPF hand-off read-back in the open timer: one corner, and one mode or the model

set handoff_dir $::env(HANDOFF_DIR)
set readback_dir $::env(READBACK_DIR)
set corner $::env(READBACK_CORNER)
set part $::env(READBACK_PART)
set design lemon_ipf
set kit_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set failures 0

proc verdict {passed text} {
    global part corner failures
    if {$passed} {
        puts "readback: $part $corner: PASS, $text"
    } else {
        puts "readback: $part $corner: FAIL, $text"
        incr failures
    }
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_rows {path header rows} {
    set channel [open $path w]
    puts $channel [join $header \t]
    foreach row $rows {
        puts $channel [join $row \t]
    }
    close $channel
}

# Runs a script with the timer's messages caught: {failed messages error}
proc quietly {script} {
    sta::redirect_string_begin
    set failed [catch {uplevel 1 $script} error]
    set messages [sta::redirect_string_end]
    return [list $failed $messages $error]
}

proc expect_success {outcome what} {
    lassign $outcome failed messages error
    if {$failed} {
        error "$what: $error"
    }
    return $messages
}

# Early and late arrival of the rising clock at a register clock pin (ps), or nothing
proc clock_arrival {pin} {
    set text [expect_success [quietly { report_arrival $pin }] "report_arrival"]
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return {}
    }
    return [list $early $late]
}

# Kit libraries
# Every threshold voltage of the kit at this corner and the macros' own views, as
# installed. The kit's warnings on its own files are no verdict on the views.
expect_success [quietly {
    foreach flavour {RVT LVT SLVT} {
        foreach {group date} {SEQ 220123 INVBUF 220122 SIMPLE 211120 AO 211120 OA 211120} {
            read_liberty [glob $kit_dir/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_${date}.lib*]
        }
    }
    foreach macro $::env(MACRO_MASTERS) {
        read_liberty $kit_dir/$macro.lib
    }
}] "kit libraries"

if {$part eq "model"} {
    set model_file $handoff_dir/${design}_$corner.lib
    lassign [quietly { read_liberty $model_file }] failed messages error
    verdict [expr {!$failed && ![regexp {Warning|Error} $messages]}] \
        "[file tail $model_file] reads [expr {$failed ? "with an error: $error" : [string trim "cleanly $messages"]}]"
    if {$failed} {
        exit 1
    }

    # One-instance top
    # The top has the block's ports and nothing else, so every path runs through the
    # model's arcs. Its ports come from the hand-off netlist.
    set declarations [regexp -all -inline -line {^\s*(input|output)\s+(\[\d+:\d+\])?\s*(\w+);} \
        [string range [read_text $handoff_dir/$design.v] 0 20000]]
    set names {}
    set lines {}
    set connections {}
    foreach {match direction range name} $declarations {
        lappend names $name
        lappend lines "  $direction $range $name;"
        lappend connections ".$name\($name\)"
    }
    set top_file $readback_dir/top_$corner.v
    set channel [open $top_file w]
    puts $channel "// One-instance top for the model read-back, written by flow/handoff_readback.tcl"
    puts $channel "module ${design}_top ([join $names {, }]);"
    puts $channel [join $lines \n]
    puts $channel "  $design block ([join $connections {, }]);"
    puts $channel "endmodule"
    close $channel
    read_verilog $top_file
    link_design ${design}_top

    # Budgets as plain numbers
    # OpenSTA counts a budget with a reference pin from that pin's late clock arrival for
    # max delays and from its early arrival for min delays. The model has no inner pins,
    # so the functional constraints are read with those arrivals added. The derates and
    # the case analysis are left out, because the model already holds the derated arcs
    # and was written with scan_en free.
    set arrivals [dict create]
    foreach line [lrange [split [string trim [read_text $readback_dir/clocks_func_$corner.tsv]] \n] 1 end] {
        lassign [split $line \t] clock pin early late
        if {$pin ne "mean"} {
            dict set arrivals $pin [list $early $late]
        }
    }
    set sdc_text [regsub -all {\\\n\s*} [read_text $handoff_dir/sdc/${design}_func_$corner.sdc] " "]
    set resolved {}
    foreach line [split $sdc_text \n] {
        if {[regexp {^\s*(#|current_design|set_timing_derate|set_case_analysis)} $line]} {
            continue
        }
        if {[regexp {^(set_(input|output)_delay) ([-0-9.]+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\](.*)$} \
                $line -> command kind delay before pin after]} {
            lassign [dict get $arrivals $pin] early late
            set arrival [expr {[string match "* -max *" " $before "] ? $late : $early}]
            set delay [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
            set line "$command [format %.4f $delay] $before$after"
        }
        lappend resolved $line
    }
    set model_sdc $readback_dir/model_func_$corner.sdc
    set channel [open $model_sdc w]
    puts $channel "# Functional constraints for the model read-back, written by flow/handoff_readback.tcl"
    puts $channel [join $resolved \n]
    close $channel
    lassign [quietly { read_sdc $model_sdc }] failed messages error
    verdict [expr {!$failed && ![regexp {Warning|Error} $messages]}] \
        "the model's constraints read [expr {$failed ? "with an error: $error" : [string trim "cleanly $messages"]}]"

    # Arcs, requirements and implied slacks of every port
    # For an input the value is the model's setup or hold time at the pin, for an output
    # its clock-to-output delay. Each capture clock gives a row of its own.
    set rows {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set direction [get_property $port direction]
        if {$name in {clk ring_clk}} {
            continue
        }
        foreach delay {max min} {
            if {$direction eq "input"} {
                set ends [find_timing_paths -from $port -path_delay $delay -group_path_count 1]
            } else {
                set ends [find_timing_paths -to $port -path_delay $delay -group_path_count 1]
            }
            foreach end $ends {
                if {$direction eq "input"} {
                    set clock [get_name [$end target_clk]]
                    set value [expr {[$end margin] * 1e12}]
                } else {
                    set clock [get_name [get_property $end startpoint_clock]]
                    set value [expr {[$end data_arrival_time] * 1e12}]
                }
                lappend rows [list $name $direction $delay $clock \
                    [format %.3f [expr {[$end slack] * 1e12}]] [format %.3f $value]]
            }
        }
    }
    write_rows $readback_dir/model_$corner.tsv {port direction delay clock slack value} $rows
    verdict [expr {[llength $rows] > 0}] "[llength $rows] constrained arcs of the model written to model_$corner.tsv"
    exit [expr {$failures > 0}]
}

# Netlist and parasitics
read_verilog $handoff_dir/$design.v
link_design $design
expect_success [quietly { read_spef $handoff_dir/${design}_$corner.spef }] "read_spef"

# Annotation
# Drivers whose nets have no load (unused macro outputs and carry-outs) have no wire
# and no parasitics. Only a loaded net without them is a defect.
set annotation [expect_success [quietly { report_parasitic_annotation -report_unannotated }] "annotation"]
set unloaded 0
set missing {}
foreach line [split $annotation \n] {
    if {![regexp {^\s+(\S+)$} $line -> name]} {
        continue
    }
    set pins [get_pins -quiet $name]
    set net [expr {[llength $pins] ? [get_nets -quiet -of_objects $pins] : [get_nets -quiet $name]}]
    set loads 0
    if {[llength $net]} {
        set loads [expr {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] \
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]}]
    }
    if {$loads} {
        lappend missing [get_full_name $net]
    } else {
        incr unloaded
    }
}
set partial 0
regexp {Found (\d+) partially unannotated drivers} $annotation -> partial
verdict [expr {[regexp {Found \d+ unannotated drivers} $annotation] && ![llength $missing] && $partial == 0}] \
    "[llength $missing] loaded nets without parasitics ([join [lrange $missing 0 4] {, }]),\
    $partial partly annotated, $unloaded unloaded drivers left out"

# Constraints
# The hand-off file must read in a plain session with no message at all. The reference
# part reads the project's functional constraints instead, with the clock tree built, so
# that the hand-off file's port slacks can be set against theirs.
if {$part eq "reference"} {
    set sdc_file $::env(READBACK_REFERENCE_SDC)
    set ::clock_tree_built 1
    lassign [quietly { read_sdc $sdc_file }] failed messages error
    set_propagated_clock [all_clocks]
    verdict [expr {!$failed}] "the project's [file tail $sdc_file] reads [expr {$failed ? "with an error: $error" : "as a reference"}]"
} else {
    set sdc_file $handoff_dir/sdc/${design}_${part}_$corner.sdc
    lassign [quietly { read_sdc $sdc_file }] failed messages error
    verdict [expr {!$failed && ![regexp {Warning|Error} $messages]}] \
        "[file tail $sdc_file] reads [expr {$failed ? "with an error: $error" : [string trim "cleanly $messages"]}]"
}
if {$failed} {
    exit 1
}

# Port slacks and loads
# An input's worst path ends at a register pin, which is listed so that the slack can be
# set against that endpoint's in other reports. One search from every input serves all.
set worst_ends [dict create]
foreach delay {max min} {
    foreach end [find_timing_paths -from [all_inputs] -path_delay $delay -group_path_count 1000000 \
            -endpoint_path_count 4 -unique_paths_to_endpoint] {
        set start [get_full_name [get_property $end startpoint]]
        set slack [$end slack]
        if {![dict exists $worst_ends $start,$delay] || $slack < [lindex [dict get $worst_ends $start,$delay] 0]} {
            dict set worst_ends $start,$delay [list $slack [get_full_name [$end pin]]]
        }
    }
}
set rows {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] : 0}]
    set endpoints {}
    foreach delay {max min} {
        if {[dict exists $worst_ends $name,$delay]} {
            lassign [dict get $worst_ends $name,$delay] slack endpoint
            lappend endpoints $endpoint [format %.3f [expr {$slack * 1e12}]]
        } else {
            lappend endpoints - -
        }
    }
    lappend rows [list $name [get_property $port direction] \
        [get_property $port slack_max] [get_property $port slack_min] $loads {*}$endpoints]
}
write_rows $readback_dir/ports_${part}_$corner.tsv \
    {port direction slack_max slack_min pins end_max end_slack_max end_min end_slack_min} $rows
if {$part eq "reference"} {
    exit [expr {$failures > 0}]
}

# Clock arrivals
# The mean of the rising-edge registers' early and late arrivals, without the macros and
# clock gates, which are no sinks of the register tree, and the reference pins' own. The
# kit's clock gate passes no edge while its test enable is held at 1, so in shift mode
# the registers behind the gates have no arrival here and are counted apart.
set rows {}
foreach clock {clk ring_clk} {
    set total 0.0
    set count 0
    set unclocked 0
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
        set master [get_property [get_cells -of_objects $pin] ref_name]
        if {[string match fake* $master] || [string match ICG* $master]} {
            continue
        }
        set arrival [clock_arrival $pin]
        if {![llength $arrival]} {
            incr unclocked
            continue
        }
        lassign $arrival early late
        set total [expr {$total + ($early + $late) / 2}]
        incr count
    }
    set mean [format %.3f [expr {$count ? $total / $count : 0.0}]]
    lappend rows [list $clock mean $mean $mean $count]
    puts "readback: $part $corner: $clock reaches $count registers, $unclocked more without an arrival"
}
set references [dict create]
foreach {match clock pin} [regexp -all -inline -- {-clock \[get_clocks \{(\w+)\}\][^\n]*-reference_pin \[get_pins \{([^\}]+)\}\]} \
        [read_text $sdc_file]] {
    dict set references $pin $clock
}
dict for {pin clock} $references {
    set arrival [clock_arrival [get_pins $pin]]
    if {![llength $arrival] && $part eq "shift"} {
        puts "readback: $part $corner: note, the reference pin $pin sits behind a clock gate and has no arrival here"
        set arrival {- -}
    } elseif {![llength $arrival]} {
        verdict 0 "no clock arrival at the reference pin $pin"
        set arrival {- -}
    }
    lappend rows [list $clock $pin {*}$arrival 1]
}
write_rows $readback_dir/clocks_${part}_$corner.tsv {clock pin early late registers} $rows
verdict [expr {[dict size $references] == 2}] \
    "[dict size $references] reference pins, both in the netlist: [join [dict keys $references] {, }]"
foreach row $rows {
    puts "readback: $part $corner: [lindex $row 0] [lindex $row 1], early [lindex $row 2] ps, late [lindex $row 3] ps"
}
exit [expr {$failures > 0}]
