# Lemon-IPF worst paths of the finished layout at one corner, with the stage that holds most delay

source [file join [file dirname [info script]] settings.tcl]

# One corner and mode in a session of its own, as sign-off times them
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set corners [list $corner]
read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
# The hand-off SPEF comes from the same extraction as the sign-off's
read_spef [expr {[info exists ::env(PATHS_SPEF)] ? $::env(PATHS_SPEF) : "$layout_dir/final.spef"}]
set mode [expr {[info exists ::env(PATHS_MODE)] ? $::env(PATHS_MODE) : "func"}]
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]
puts "paths: $mode mode at $corner, worst [expr {$path_delay eq "max" ? "setup" : "hold"}]\
    [format %.1f [worst_slack -$path_delay]] ps"
set paths [find_timing_paths -path_delay $path_delay -group_path_count 5 -endpoint_path_count 1 -sort_by_slack]
set paths [lrange [lsort -command {apply {{a b} {
    expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 4]

proc unit_of {name} {
    set unit [lindex [split $name .] 0]
    expr {[string match u_* $unit] ? $unit : "port"}
}

# Stages
# The first point is the startpoint, whose arrival holds the launch clock's latency and the
# register's clock-to-output. Each later step is a cell arc (ending at an output pin) or
# a wire (ending at an input pin).
set rank 0
foreach path $paths {
    incr rank
    set points [get_property $path points]
    set start [get_full_name [get_property $path startpoint]]
    set end [get_full_name [get_property $path endpoint]]
    set launch_time [get_property [lindex $points 0] arrival]
    set cell_time 0.0
    set wire_time 0.0
    set largest 0.0
    set largest_stage "none"
    set previous ""
    foreach point $points {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous ne ""} {
            set step [expr {$arrival - $previous}]
            if {[get_property $pin direction] eq "output"} {
                set master [get_property [get_cells -of_objects $pin] ref_name]
                set cell_time [expr {$cell_time + $step}]
                if {$step > $largest} {
                    set largest $step
                    set largest_stage "[get_full_name $pin] ($master)"
                }
            } else {
                set wire_time [expr {$wire_time + $step}]
            }
        }
        set previous $arrival
    }
    puts [format "paths: %s %d slack %.1f ps, data required at %.1f ps, from %s to %s" $corner $rank [get_property $path slack] \
        [expr {[get_property $path slack] * ($path_delay eq "max" ? 1 : -1) + [get_property [lindex $points end] arrival]}] $start $end]
    puts [format "paths: %s %d %s to %s, arrival at start %.1f ps, cells %.1f ps, wires %.1f ps, largest step %.1f ps at %s" \
        $corner $rank [unit_of $start] [unit_of $end] $launch_time $cell_time $wire_time $largest $largest_stage]
}
