# Lemon-IPF routing: global route, repair on its wires, detailed route, fill

source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db $layout_dir/4_cts.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
foreach {layer adjustment} $routing_layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
global_route -congestion_iterations 50 -congestion_report_file $layout_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# Port budgets on the routed tree
# The constraints are read again once wires are timed, so that the register nearest the
# mean arrival is chosen on them, as sign-off chooses it.
source $flow_sdc
set_propagated_clock [all_clocks]
puts "route: after global route, WNS [format %.1f [scene_slack max SS]] ps at SS,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [scene_slack min FF]] ps at FF"
write_db $layout_dir/5_1_grt.odb

# Repair on the global routes
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental -congestion_report_file $layout_dir/5_1_congestion_repair.rpt
estimate_parasitics -global_routing
puts "route: after repair on the global routes, WNS [format %.1f [scene_slack max SS]] ps at SS,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [scene_slack min FF]] ps at FF"
write_db $layout_dir/5_1_grt_repair.odb

# Antennas
# The seven-layer technology has no antenna rules, so this finds nothing unless they are
# added.
if {[check_antennas] > 0} {
    repair_antennas
    check_antennas
}

# A layout variant may place physical cells here that the router must see, such as decap
if {[llength [info procs variant_before_detailed_route]]} {
    variant_before_detailed_route
}

# Detailed route
detailed_route -output_drc $layout_dir/5_2_route_drc.rpt -verbose 1 {*}$detailed_route_options
write_db $layout_dir/5_2_route.odb

# Fill
filler_placement $filler_cells
global_connect
check_placement -verbose
write_db $layout_dir/5_route.odb

# Extracted wires
# The database is written first, because extraction drops the router's patches. The ECO
# round reads this SPEF instead of extracting again.
extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
write_spef $layout_dir/5_route.spef
source $flow_sdc
set_propagated_clock [all_clocks]
puts "route: routed, WNS [format %.1f [scene_slack max SS]] ps at SS,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps, hold [format %.1f [scene_slack min FF]] ps at FF"
report_design_area
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
