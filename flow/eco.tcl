# Lemon-IPF ECO round on the routed design: setup, hold, slew and load on extracted wires

source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db $layout_dir/5_route.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Parasitics
# The kit has one set of extraction rules, so one file serves both corners. It comes from
# the routing session, because an extraction of a database read from disk here timed the
# clock nets far faster than sign-off does.
read_spef $layout_dir/5_route.spef
source $flow_sdc
set_propagated_clock [all_clocks]

proc violations {} {
    with_output_to_variable limits { report_check_types -max_slew -max_capacitance -violators }
    set electrical [regexp -all -line {\(VIOLATED\)} $limits]
    return [list [scene_slack max SS] [scene_slack min FF] $electrical]
}

lassign [violations] setup hold electrical
puts "eco: routed design, WNS [format %.1f $setup] ps at SS, hold [format %.1f $hold] ps at FF,\
    $electrical slew or load violations"
if {$setup >= 0 && $hold >= 0 && $electrical == 0} {
    puts "eco: nothing to mend"
    write_db $layout_dir/5_eco.odb
    file copy -force $layout_dir/5_route.spef $layout_dir/5_eco.spef
    exit
}

# Repair
# Fill goes first so that new cells find room. The incremental global route keeps the
# wires of untouched nets and reroutes the nets whose pins changed or moved.
remove_fillers
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
detailed_route -output_drc $layout_dir/5_eco_drc.rpt -verbose 1 {*}$detailed_route_options
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $layout_dir/5_eco.odb

# Reports on extracted wires
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $layout_dir/5_eco.spef
source $flow_sdc
set_propagated_clock [all_clocks]
lassign [violations] setup hold electrical
puts "eco: after the round, WNS [format %.1f $setup] ps at SS, hold [format %.1f $hold] ps at FF,\
    $electrical slew or load violations"
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
