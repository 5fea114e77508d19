# Lemon-IPF placement: taps, scan, global placement, repair and detailed placement

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_db $layout_dir/2_floorplan.odb
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

# Taps and scan flops
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo
swap_scan_flops
global_connect
if {[llength [info procs variant_placement_groups]]} {
    variant_placement_groups
}

# Placement for the chains
global_placement -density $placement_density

# A layout variant may add cells here that the chains must see, such as spare flops
if {[llength [info procs variant_before_stitch]]} {
    variant_before_stitch
}

# Chains
stitch_scan_chains $scan_chains $scan_ring_chains

# Every port meets a buffer of its own, the clocks aside
buffer_ports -inputs -outputs
if {[llength [info procs variant_after_port_buffers]]} {
    variant_after_port_buffers
}

# Timing-driven placement
global_placement -timing_driven -skip_initial_place -density $placement_density

# Macro clock gates beside their macros
# Each gate drives one macro clock pin, and the placer draws it towards the register of
# its enable, which may serve three macros 40 um apart. At the pin its clock output stays
# short and the tree sees the gate where the macro is; legalization finds it a site.
set gates_moved 0
foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^ICG} [[$inst getMaster] getName]]} {
        continue
    }
    set net [[$inst findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        continue
    }
    foreach load [$net getITerms] {
        if {[[[$load getInst] getMaster] isBlock]} {
            set box [$load getBBox]
            $inst setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
            $inst setPlacementStatus PLACED
            incr gates_moved
            break
        }
    }
}
puts "place: $gates_moved macro clock gates moved to their macros' clock pins"
if {[llength [info procs variant_after_placement]]} {
    variant_after_placement
}
estimate_parasitics -placement
puts "place: after global placement, WNS [format %.1f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps"
write_db $layout_dir/3_gpl.odb
write_def $layout_dir/3_gpl.def

# Repair
repair_design
detailed_placement
check_placement -verbose
estimate_parasitics -placement

write_db $layout_dir/3_place.odb
write_def $layout_dir/3_place.def

# Reports at the slow corner
set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set slvt 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        if {[$master getType] eq "CORE"} {
            incr cells
            if {[string match *_SL [$master getName]]} {
                incr slvt
            }
        }
    }
}
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]
puts "place: $cells cells, [format %.1f $cell_area] um2 with taps, macros [format %.1f $macro_area] um2,\
    utilization [format %.1f [expr {100 * ($cell_area + $macro_area) / $core_area}]]%,\
    SLVT [format %.1f [expr {100.0 * $slvt / max($cells, 1)}]]% of cells"
puts "place: after repair and detailed placement, WNS [format %.1f [sta::worst_slack -max]] ps,\
    TNS [format %.1f [sta::total_negative_slack -max]] ps"
report_design_area
report_checks -path_delay max -group_path_count 10 -format end
report_checks -path_delay max -fields {fanout cap slew}

# Worst setup slack by unit
with_output_to_variable ends { report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end }
set worst [dict create]
foreach line [split $ends \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)} $line -> endpoint required arrival slack]} {
        set unit [lindex [split $endpoint ./] 0]
        if {![string match u_* $unit]} {
            set unit top
        }
        if {![dict exists $worst $unit] || $slack < [dict get $worst $unit]} {
            dict set worst $unit $slack
        }
    }
}
dict for {unit slack} $worst {
    puts "place: worst setup slack in $unit [format %.1f $slack] ps"
}

# Scan enable tree
set queue [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set widest 0
while {[llength $queue]} {
    set queue [lassign $queue net]
    set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
    set widest [expr {max($widest, [llength $loads])}]
    foreach iterm $loads {
        set inst [$iterm getInst]
        if {[llength [input_iterms $inst]] == 1} {
            incr buffers
            lappend queue [output_net $inst]
        }
    }
}
puts "place: scan_en tree of $buffers buffers, at most $widest loads on a net"

# Routing overflow, from routes that are not kept
global_route -allow_congestion -congestion_iterations 20 -verbose
