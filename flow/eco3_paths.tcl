# Lemon-IPF ECO 3: slack of every path through a rewired spare, at one corner

source [file join [file dirname [info script]] settings.tcl]

# One corner in a session of its own, as sign-off times them
set corner [expr {[info exists ::env(PATHS_CORNER)] ? $::env(PATHS_CORNER) : "SS"}]
set eco_dir $build_dir/eco3/layout
set layout [expr {[info exists ::env(PATHS_LAYOUT)] ? $::env(PATHS_LAYOUT) : "$eco_dir/final"}]
set path_delay [expr {$corner eq "FF" ? "min" : "max"}]
set corners [list $corner]
read_corner_libraries
read_db $layout.odb
set ::clock_tree_built 1
# The sign-off's own extraction of the corner, where given, else the flow's
read_spef [expr {[info exists ::env(PATHS_SPEF_DIR)] ? "$::env(PATHS_SPEF_DIR)/$corner.spef" : "$layout.spef"}]
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
puts "paths: func mode at $corner, worst [expr {$path_delay eq "max" ? "setup" : "hold"}]\
    [format %.1f [worst_slack -$path_delay]] ps"

set block [ord::get_db_block]
set map [open $eco_dir/spare_map.txt]
set worst ""
foreach line [split [read $map] \n] {
    if {$line eq "" || [string match #* $line]} {
        continue
    }
    lassign $line name master function
    set inst [$block findInst $name]
    set output [expr {[regexp {^(SDF|DFF)} $master] ? "QN" : "Y"}]
    set paths [find_timing_paths -through [get_pins $name/$output] -path_delay $path_delay]
    if {![llength $paths]} {
        puts "paths: $function $name/$output unconstrained"
        continue
    }
    set path [lindex $paths 0]
    set slack [get_property $path slack]
    puts [format "paths: %-22s %-26s %8.1f ps  %s -> %s" $function $name $slack \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
        set worst [list $slack $function]
    }
}
close $map
puts "paths: worst through the patch at $corner [format %.1f [lindex $worst 0]] ps ([lindex $worst 1])"
report_check_types -max_slew -max_capacitance -violators
