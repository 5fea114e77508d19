# Lemon-IPF finishing: final database, DEF and netlist, then timing on extracted wires

source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db $layout_dir/5_eco.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# Final views
# They are written before extraction, which drops the router's patches.
write_db $layout_dir/final.odb
write_def $layout_dir/final.def
set physical_only [concat $filler_cells $decap_cells $tap_master]
write_verilog -remove_cells $physical_only $layout_dir/final.v

# Checks
check_placement -verbose

# Timing on extracted wires
# The ECO stage's SPEF belongs to this database. The constraints are read again on it, so
# that the port budgets count from the register that sign-off would choose.
file copy -force $layout_dir/5_eco.spef $layout_dir/final.spef
read_spef $layout_dir/final.spef
source $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set cells 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE"} {
        incr cells
    }
}

# Placed cells without taps, fill, decap and macros, by what made them
set kinds [dict create logic 0 "clock tree" 0 "hold cells" 0 "repair buffers" 0 "port buffers" 0 spares 0]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical_only} {
        continue
    }
    set name [$inst getName]
    if {[regexp {^(clkbuf|clkload|macro_clock)} $name]} {
        dict incr kinds "clock tree"
    } elseif {[string match hold* $name]} {
        dict incr kinds "hold cells"
    } elseif {[regexp {^(rebuffer|remap|split|wire|max_cap|max_length)[0-9]} $name]} {
        dict incr kinds "repair buffers"
    } elseif {[regexp {^(input|output)[0-9]} $name]} {
        dict incr kinds "port buffers"
    } elseif {[string match spare_* $name]} {
        dict incr kinds spares
    } else {
        dict incr kinds logic
    }
}
puts "finish: [tcl::mathop::+ {*}[dict values $kinds]] placed cells without taps, fill, decap and macros:\
    [join [lmap {kind count} $kinds { string cat $count " " $kind }] {, }]"
puts "finish: $cells cells, WNS [format %.1f [scene_slack max SS]] ps at SS,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [scene_slack min FF]] ps at FF"
report_design_area
report_clock_skew
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
