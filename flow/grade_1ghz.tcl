# Lemon-IPF 1 GHz grade: the layout settings that differ from release 1.1's
#
# Sourced by settings.tcl when LAYOUT_VARIANT names this file. The grade has its own
# netlist, constraints and layout folder, so nothing that releases 1.0 and 1.1 read
# changes with it.

set layout_dir $build_dir/1ghz/layout
set synth_netlist $build_dir/1ghz/synth/$design.v
set flow_sdc constraints/1ghz/lemon_ipf.sdc
set constraints_dir constraints/1ghz

# Threshold voltages
# SLVT is open to the repairs, which resize only cells on failing paths, so it goes where
# the slack asks for it and never by a blanket swap. Synthesis maps in LVT and RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}

# Queue heads at the prefetch pins
# The head flops are held in a region along the south edge under the prefetch pins during
# global placement, so that the pf_ready tree and the multiplexers behind it stay short.
# Held regions for the seven expansion entries were tried as well and left out: each
# entry's flops in a box of their own cost 130 to 200 ps at placement.
set queue_head_box {100.0 2.16 172.0 20.0}

proc variant_placement_groups {} {
    global queue_head_box
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set region [odb::dbRegion_create $block queue_heads]
    $region setRegionType INCLUSIVE
    lassign $queue_head_box x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
        [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region queue_heads]
    set count 0
    foreach inst [$block getInsts] {
        if {[regexp {^u_queue\.(head_line|head_valid|free)} [$inst getName]]} {
            $group addInst $inst
            incr count
        }
    }
    puts "place: $count queue head flops held in ([join $queue_head_box {, }]) um"
}

# Register copies beside their loads
# Each skipped_slots copy goes to the middle of the 32 mask flops whose lines its decode
# gates, and each copy of the retire line to the middle of the region flops of its two
# open footprints. Legalization then finds them a site. Patterns match the names without
# the database's escapes.
proc matching_insts {pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[regexp $pattern [string map {\\ ""} [$inst getName]]]} {
            lappend found $inst
        }
    }
    if {![llength $found]} {
        error "place: nothing matches $pattern"
    }
    return $found
}

proc centre_of {pattern} {
    set insts [matching_insts $pattern]
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $insts]
    return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}] $count]
}

proc variant_after_placement {} {
    set mask_bits 32
    foreach hit {0 1} {
        foreach slot {1 2 3} {
            set bits {}
            for {set bit [expr {$mask_bits * $slot}]} {$bit < $mask_bits * ($slot + 1)} {incr bit} {
                lappend bits $bit
            }
            lassign [centre_of "^u_lookup\\.hit_masks_$hit\\\[([join $bits |])\\\]"] x y count
            set copies [matching_insts "^u_expansion\\.skipped_slots_copy_hit${hit}_slot$slot\[\[\$\]"]
            foreach inst $copies {
                $inst setLocation $x $y
                $inst setPlacementStatus PLACED
            }
            puts "place: [llength $copies] skipped_slots copies of hit $hit, slot $slot beside their $count mask flops"
        }
    }
    foreach group {0 1 2 3} {
        set first [expr {2 * $group}]
        set second [expr {$first + 1}]
        lassign [centre_of "^u_training\\.g_region\\\[($first|$second)\\\]\\.value"] x y count
        set copies [matching_insts "^u_training\\.pin_line_copy\\\[$group\\\]"]
        foreach inst $copies {
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
        }
        puts "place: [llength $copies] retire line copies of group $group beside the $count region flops of footprints $first and $second"
    }
}

# The skipped_slots copies keep their clocks off the chain ends
set scan_end_excluded {u_expansion.skipped_slots_copy_hit*}

# Useful skew
# After setup repair on the tree, a register that still misses setup gets a later clock
# where every path it launches has room for it. The delay is one clock buffer at its clock
# pin, on the register's own net. Such registers then stay off the scan chain ends, and
# the chains are cut again.
set useful_skew_buffer BUFx4_ASAP7_75t_L
set useful_skew_room 40.0
set useful_skew_limit 64

proc variant_after_setup_repair {} {
    global useful_skew_buffer useful_skew_room useful_skew_limit scan_end_excluded scan_chains scan_ring_chains
    set block [ord::get_db_block]
    set chosen {}
    foreach path [find_timing_paths -path_delay max -group_path_count 10000 -endpoint_path_count 1 -slack_max 0.0] {
        set pin [get_property $path endpoint]
        set inst [get_cells -of_objects $pin]
        if {[get_property $inst is_macro] || ![string match SDF* [get_property $inst ref_name]]} {
            continue
        }
        if {[get_full_name [get_property $path endpoint_clock]] ne "clk"} {
            continue
        }
        set missing [expr {-[get_property $path slack]}]
        set launched [get_property [get_pins [get_full_name $inst]/QN] slack_max]
        if {$launched ne "" && $launched > $missing + $useful_skew_room} {
            lappend chosen [list [get_full_name $inst] $missing $launched]
        }
        if {[llength $chosen] >= $useful_skew_limit} {
            break
        }
    }
    set master [[ord::get_db] findMaster $useful_skew_buffer]
    foreach entry $chosen {
        lassign $entry name missing launched
        set inst [sta::sta_to_db_inst [get_cells $name]]
        set name [$inst getName]
        set clock_pin [$inst findITerm CLK]
        set leaf [$clock_pin getNet]
        set buffer [odb::dbInst_create $block $master "useful_skew_buffer_[$inst getId]"]
        lassign [$inst getLocation] x y
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        set net [odb::dbNet_create $block "useful_skew_clock_[$inst getId]"]
        $net setSigType CLOCK
        $clock_pin disconnect
        $clock_pin connect $net
        [$buffer findITerm A] connect $leaf
        [$buffer findITerm Y] connect $net
        lappend scan_end_excluded [string map {[ \\[ ] \\] * \\* ? \\?} [string map {\\ ""} $name]]
        puts "cts: useful skew for $name, [format %.1f $missing] ps short, [format %.1f $launched] ps to spare on its own paths"
    }
    puts "cts: useful skew chosen for [llength $chosen] registers"
    if {[llength $chosen]} {
        detailed_placement
        restitch_scan_chains_by_leaf $scan_chains $scan_ring_chains
        estimate_parasitics -placement
        repair_timing -setup -setup_margin $::setup_margin
    }
}
