# Gate at the end of the CI flow, run under --run-record and --no-guess

source flow/settings.tcl
read_libraries
read_db $::env(FLOW_CHECK_DB)

# Under --no-guess a name in the SDC that matches nothing stops the run here
read_sdc $::env(SDC_FILE)

# Macros
# Each macro is fixed, lies inside the die on the manufacturing grid, and overlaps
# no other macro, as sign-off requires.
set block [ord::get_db_block]
set die [$block getDieArea]
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set macros [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {
    list $inst [[$inst getMaster] isBlock]
}] 1]
set faults {}
foreach entry $macros {
    set inst [lindex $entry 0]
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
        lappend faults "$name lies outside the die"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend faults "$name is off the manufacturing grid"
    }
    foreach other $macros {
        set other_inst [lindex $other 0]
        if {[$other_inst getName] <= $name} {
            continue
        }
        set other_box [$other_inst getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend faults "$name overlaps [$other_inst getName]"
        }
    }
}
foreach fault $faults {
    puts "macros: $fault"
}
if {[llength $faults]} {
    check_run -note [list macros fail "[llength $faults] faults among [llength $macros] macros"]
} else {
    check_run -note [list macros pass "[llength $macros] macros fixed inside the die without overlap"]
}

# Legal placement, supply pins on their nets, no unconstrained endpoint or unclocked register
check_run -last {placement power_grid timed clocked}
