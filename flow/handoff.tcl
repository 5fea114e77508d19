# Lemon-IPF hand-off views: abstract and pin list, or one corner's Liberty and SPEF

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)

# One corner
# The kit has one set of extraction rules, so both corners' SPEF are the final one.
# Each corner's timing view is written in a session of its own, because with several
# corners loaded the fast view takes the slow clock-to-output. The constraints are the
# functional ones without set_driving_cell, which would otherwise count into every arc.
if {[info exists ::env(HANDOFF_CORNER)]} {
    set corner $::env(HANDOFF_CORNER)
    set corners [list $corner]
    read_corner_libraries
    read_db $layout_dir/final.odb
    set ::clock_tree_built 1
    read_spef $layout_dir/final.spef
    read_sdc $handoff_dir/model_sdc/func.sdc
    set_propagated_clock [all_clocks]
    file copy -force $layout_dir/final.spef $handoff_dir/${design}_$corner.spef
    write_timing_model -library_name ${design}_$corner $handoff_dir/${design}_$corner.lib
    puts "handoff: $corner view, WNS [format %.1f [worst_slack -max]] ps, hold [format %.1f [worst_slack -min]] ps"
    exit
}

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $layout_dir/final.odb

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# Pin list
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pins [open $handoff_dir/${design}_pins.csv w]
puts $pins "name,direction,edge,layer,x,y"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            puts $pins [format "%s,%s,%s,%s,%.3f,%.3f" [$bterm getName] [string tolower [$bterm getIoType]] \
                $edge [[$box getTechLayer] getName] [expr {$x / $dbu}] [expr {$y / $dbu}]]
        }
    }
}
close $pins
puts "handoff: [llength [$block getBTerms]] pins listed"
