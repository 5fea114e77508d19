# Lemon-IPF timing of a layout at the constraints of the layout settings, by group of endpoints
#
# Used to measure a layout against another period than its own, before changing anything.
#   MEASURE_DB                database to time
#   MEASURE_CORNER            SS (setup, the default) or FF (hold), one corner in the session
#   MEASURE_SPEF              extracted wires; without it, wires are estimated from placement
#   MEASURE_WRITE_LATENCIES   write the clock arrival of every register, macro and clock-gate
#                             clock pin of this layout, as built, to this file
#   MEASURE_LATENCIES         time with ideal clocks that reach each pin in this file at its
#                             recorded arrival, and the rest at the registers' mean
#   MEASURE_SDC               constraints to time with; the flow's by default
#   MEASURE_SLACK_MAX         group the endpoints up to this slack (ps), 0 by default
#   MEASURE_LABEL             name printed on every line
# Lines that start with "measure:" are the results.

source [file join [file dirname [info script]] settings.tcl]

set corner [expr {[info exists ::env(MEASURE_CORNER)] ? $::env(MEASURE_CORNER) : "SS"}]
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set check [expr {$path_delay eq "max" ? "setup" : "hold"}]
set label [expr {[info exists ::env(MEASURE_LABEL)] ? $::env(MEASURE_LABEL) : [file tail $::env(MEASURE_DB)]}]
set measure_sdc [expr {[info exists ::env(MEASURE_SDC)] ? $::env(MEASURE_SDC) : $flow_sdc}]
set corners [list $corner]
read_corner_libraries
read_db $::env(MEASURE_DB)
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer

proc clock_pins {} {
    set pins [all_registers -clock_pins]
    foreach inst [get_cells *] {
        set master [get_property $inst ref_name]
        if {[get_property $inst is_macro] || [string match ICG* $master]} {
            foreach name {clk wclk rclk CLK} {
                set pin [get_pins -quiet [get_full_name $inst]/$name]
                if {[llength $pin]} {
                    lappend pins $pin
                }
            }
        }
    }
    return [lsort -unique $pins]
}

# Arrival of clk's or ring_clk's rising edge at a pin, midway between early and late
proc rise_arrival {pin} {
    global corner
    with_output_to_variable text { report_arrival -scene $corner -digits 3 $pin }
    if {[regexp {\((\S+) \^\) r (-?[\d.]+):(-?[\d.]+)} $text -> clock early late]} {
        return [list $clock [expr {($early + $late) / 2.0}]]
    }
    return ""
}

if {[info exists ::env(MEASURE_LATENCIES)]} {
    # Ideal clocks with the recorded insertion delays
    # A register of the same name is clocked when it was in the recorded layout; the
    # clocks' own latency, which the port budgets count from, is the mean of the recorded
    # registers. The early and late halves of the recorded tree's variation are not kept.
    read_sdc $measure_sdc
    set channel [open $::env(MEASURE_LATENCIES) r]
    set recorded [dict create]
    while {[gets $channel line] >= 0} {
        lassign [split $line \t] pin clock latency kind
        dict set recorded $pin [list $clock $latency $kind]
    }
    close $channel
    set sums [dict create]
    dict for {pin entry} $recorded {
        lassign $entry clock latency kind
        if {$kind eq "register"} {
            dict lappend sums $clock $latency
        }
    }
    dict for {clock values} $sums {
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set_clock_latency $mean [get_clocks $clock]
        puts "measure: $label clock $clock mean recorded latency [format %.1f $mean] ps over [llength $values] registers"
    }
    set matched 0
    set unmatched 0
    foreach pin [clock_pins] {
        set name [get_full_name $pin]
        if {[dict exists $recorded $name]} {
            lassign [dict get $recorded $name] clock latency
            set_clock_latency -clock [get_clocks $clock] $latency $pin
            incr matched
        } else {
            incr unmatched
        }
    }
    puts "measure: $label $matched clock pins take their recorded latency, $unmatched the mean"
    if {[info exists ::env(MEASURE_SPEF)]} {
        read_spef $::env(MEASURE_SPEF)
    } else {
        estimate_parasitics -placement
    }
} else {
    # Propagated clocks through the tree as built
    set ::clock_tree_built 1
    read_sdc $measure_sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(MEASURE_SPEF)]} {
        read_spef $::env(MEASURE_SPEF)
    } else {
        estimate_parasitics -placement
    }
    # The port budgets count from the registers' mean arrival on these wires
    source $measure_sdc
    set_propagated_clock [all_clocks]
}

if {[info exists ::env(MEASURE_WRITE_LATENCIES)]} {
    set channel [open $::env(MEASURE_WRITE_LATENCIES) w]
    set written 0
    foreach pin [clock_pins] {
        set arrival [rise_arrival $pin]
        if {$arrival eq ""} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        set kind [expr {[get_property $inst is_macro] ? "macro" :
            ([string match ICG* [get_property $inst ref_name]] ? "gate" : "register")}]
        puts $channel [join [list [get_full_name $pin] {*}$arrival $kind] \t]
        incr written
    }
    close $channel
    puts "measure: $label clock arrivals of $written pins written to $::env(MEASURE_WRITE_LATENCIES)"
}

# Endpoints by group
# A group is a register name with its indices taken out, or a port name.
proc group_of {endpoint} {
    set name [regsub {/[^/]+$} $endpoint ""]
    set name [regsub {\$_.*$} $name ""]
    return [regsub -all {\[[0-9]+\]} $name {[*]}]
}

set worst [worst_slack -$path_delay]
set total [total_negative_slack -$path_delay]
set slack_max [expr {[info exists ::env(MEASURE_SLACK_MAX)] ? $::env(MEASURE_SLACK_MAX) : 0.0}]
set ends [find_timing_paths -path_delay $path_delay -group_path_count 100000 -endpoint_path_count 1 -slack_max $slack_max]
set groups [dict create]
foreach end $ends {
    set endpoint [get_full_name [get_property $end endpoint]]
    set slack [get_property $end slack]
    set group [group_of $endpoint]
    if {![dict exists $groups $group]} {
        dict set groups $group [list 0 $slack $endpoint [get_full_name [get_property $end startpoint]]]
    }
    lassign [dict get $groups $group] count least at from
    incr count
    if {$slack < $least} {
        set least $slack
        set at $endpoint
        set from [get_full_name [get_property $end startpoint]]
    }
    dict set groups $group [list $count $least $at $from]
}
puts [format "measure: %s %s at %s, worst %.1f ps, total %.1f ps, %d endpoints up to %.1f ps in %d groups" \
    $label $check $corner $worst $total [llength $ends] $slack_max [dict size $groups]]
set rows [lsort -real -index 2 [lmap {group entry} $groups { list $group {*}$entry }]]
foreach row $rows {
    lassign $row group count least at from
    puts [format "measure: %s %s group %-60s %5d endpoints, worst %7.1f ps at %s from %s" $label $check $group $count $least $at $from]
}

# The worst pf_ready path in four parts
# Each step's delay goes with the cell that ends it, and each wire with the cell that
# drives it. Port buffers are the flow's input buffers, hold cells its hold repair, the
# tree every other buffer and inverter, and the multiplexer the logic before the register.
if {$path_delay eq "max"} {
    foreach port [get_ports pf_ready*] {
        set path [lindex [find_timing_paths -path_delay max -from $port -group_path_count 1] 0]
        if {$path eq ""} {
            continue
        }
        set points [get_property $path points]
        set parts [dict create port 0.0 "port buffer" 0.0 "hold cells" 0.0 tree 0.0 multiplexer 0.0]
        set counts [dict create port 0 "port buffer" 0 "hold cells" 0 tree 0 multiplexer 0]
        set previous ""
        set driver port
        set start_arrival [get_property [lindex $points 0] arrival]
        foreach point $points {
            set pin [get_property $point pin]
            set arrival [get_property $point arrival]
            if {$previous ne ""} {
                set step [expr {$arrival - $previous}]
                if {[get_property $pin direction] eq "output"} {
                    set inst [get_cells -of_objects $pin]
                    set name [get_full_name $inst]
                    set master [get_property $inst ref_name]
                    if {[string match input* $name]} {
                        set driver "port buffer"
                    } elseif {[string match hold* $name]} {
                        set driver "hold cells"
                    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
                        set driver tree
                    } else {
                        set driver multiplexer
                    }
                    dict incr counts $driver
                }
                dict set parts $driver [expr {[dict get $parts $driver] + $step}]
            }
            set previous $arrival
        }
        set arrival [get_property $path arrival]
        set required [get_property $path required]
        puts [format "measure: %s pf_ready split %s to %s: input at %.1f ps; port buffer %.1f ps (%d), hold cells %.1f ps (%d),\
            tree %.1f ps (%d), multiplexer %.1f ps (%d); port wire %.1f ps; arrival %.1f, required %.1f, slack %.1f ps" \
            $label [get_full_name $port] [get_full_name [get_property $path endpoint]] $start_arrival \
            [dict get $parts "port buffer"] [dict get $counts "port buffer"] [dict get $parts "hold cells"] [dict get $counts "hold cells"] \
            [dict get $parts tree] [dict get $counts tree] [dict get $parts multiplexer] [dict get $counts multiplexer] \
            [dict get $parts port] $arrival $required [get_property $path slack]]
    }
}
report_checks -path_delay $path_delay -fields {fanout cap slew} -digits 1
if {$path_delay eq "max"} {
    report_checks -path_delay max -through [get_ports pf_ready*] -group_path_count 2 -endpoint_path_count 1 \
        -fields {fanout cap slew input_pins} -digits 1
}
