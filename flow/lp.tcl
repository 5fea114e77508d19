# Lemon-IPF low-power derivative: the layout settings that differ from the second base's
#
# Sourced by settings.tcl when LAYOUT_VARIANT names this file. Each footprint bank has one
# 256x64 macro (word 0) and one 256x128 macro (words 1 and 2). The outline, pins, register
# files and grid pitch are release 2.1's, and spares and decap follow the second base, whose
# procedures this file takes over and changes where tall channels need it.

source [file join [file dirname [info script]] base2.tcl]

set layout_dir $build_dir/lp/layout
set synth_netlist $build_dir/lp/synth/$design.v
set flow_sdc constraints/lp/lemon_ipf.sdc
set constraints_dir constraints/lp

# Footprint macros
# The 84 um macros reach down to 49.92 um, below the register files' top (55.78 um), and one
# at the west end would stand beside the west edge's clock, reset and ring pins. So the four
# 256x128 macros stand in two mirrored pairs at the sides, 40 um or more from the west edge,
# and the four 256x64 macros in a row of two mirrored pairs over the register files. Each
# pair's pins face one channel, where the read-data bits of both macros sit. Word 0 (tag,
# confidence and offsets), which the hit compare reads, comes from the centre.
# The arrangement "banks", compared at placement, put each bank's two macros on one channel,
# banks 0 and 1 west of the register files and 2 and 3 east of them.
set footprint_arrangement rows
set footprint_tall_west 44.0
set footprint_group_west 26.0
set footprint_pair_channel 8.0
set footprint_tall_gap 8.0

proc lp_bank_macros {bank} {
    set block [ord::get_db_block]
    set short [$block findInst "u_lookup.u_bank$bank.u_word0.u_macro"]
    set tall [$block findInst "u_lookup.u_bank$bank.u_words12.u_macro"]
    if {$short eq "NULL" || $tall eq "NULL" || [[$short getMaster] getName] ne "fakeram_256x64"
        || [[$tall getMaster] getName] ne "fakeram_256x128"} {
        error "floorplan: bank $bank has no fakeram_256x64 word 0 and fakeram_256x128 words 1 and 2"
    }
    return [list $short $tall]
}

proc variant_place_footprints {} {
    global footprint_arrangement footprint_tall_west footprint_group_west footprint_pair_channel footprint_tall_gap core_uy
    set die_width [expr {[[[ord::get_db_block] getDieArea] xMax] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set width 16.72
    set places {}
    if {$footprint_arrangement eq "banks"} {
        # West to east: bank 0 short (MY) and tall (R0), bank 1 tall (MY) and short (R0)
        set x $footprint_group_west
        lassign [lp_bank_macros 0] short0 tall0
        lassign [lp_bank_macros 1] short1 tall1
        set west [list $short0 MY $footprint_pair_channel $tall0 R0 $footprint_tall_gap \
            $tall1 MY $footprint_pair_channel $short1 R0]
        foreach {inst orientation gap} [concat $west 0] {
            lappend places $inst $x $orientation
            set x [expr {$x + $width + $gap}]
        }
        # Banks 2 and 3 mirror banks 1 and 0 about the centre
        foreach bank {2 3} mirror {1 0} {
            lassign [lp_bank_macros $bank] short tall
            lassign [lp_bank_macros $mirror] mirror_short mirror_tall
            foreach inst [list $short $tall] mirror_inst [list $mirror_short $mirror_tall] {
                set index [lsearch -exact $places $mirror_inst]
                set mirror_x [lindex $places [expr {$index + 1}]]
                set orientation [expr {[lindex $places [expr {$index + 2}]] eq "MY" ? "R0" : "MY"}]
                lappend places $inst [expr {$die_width - $mirror_x - $width}] $orientation
            }
        }
    } elseif {$footprint_arrangement eq "rows"} {
        set talls [lmap bank {0 1 2 3} { lindex [lp_bank_macros $bank] 1 }]
        set shorts [lmap bank {0 1 2 3} { lindex [lp_bank_macros $bank] 0 }]
        set x $footprint_tall_west
        foreach inst [lrange $talls 0 1] orientation {MY R0} {
            lappend places $inst $x $orientation
            set x [expr {$x + $width + $footprint_pair_channel}]
        }
        set row [expr {4 * $width + 2 * $footprint_pair_channel + $footprint_tall_gap}]
        set x [expr {($die_width - $row) / 2.0}]
        foreach inst $shorts orientation {MY R0 MY R0} gap [list $footprint_pair_channel $footprint_tall_gap $footprint_pair_channel 0] {
            lappend places $inst $x $orientation
            set x [expr {$x + $width + $gap}]
        }
        foreach inst [lrange $talls 2 3] mirror [lrange $talls 0 1] {
            set index [lsearch -exact $places $mirror]
            set mirror_x [lindex $places [expr {$index + 1}]]
            set orientation [expr {[lindex $places [expr {$index + 2}]] eq "MY" ? "R0" : "MY"}]
            lappend places $inst [expr {$die_width - $mirror_x - $width}] $orientation
        }
    } else {
        error "floorplan: unknown footprint arrangement $footprint_arrangement"
    }

    # Flush with the north edge, on the site grid
    foreach {inst x orientation} $places {
        set height [expr {[[$inst getMaster] getHeight] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
        set x [expr {0.054 * round($x / 0.054)}]
        place_macro -macro_name [$inst getName] -location [list $x [expr {$core_uy - $height}]] -orientation $orientation
        puts "floorplan: [$inst getName] [[$inst getMaster] getName] at x [format %.3f $x] um, $orientation"
    }
}

# Macro clock buffers
# Each drives one macro clock pin, or one clock gate's clock input, a few micrometres away,
# so the smallest clock buffer serves where the base has BUFx12f.
set macro_clock_buffer BUFx4_ASAP7_75t_L

# Spares
# Tall pin channels get a group for about every 40 um of their height, and clusters stand
# below the foot of the macro above them, or anywhere where no macro is overhead.
set spare_channel_pitch 40.0

# Foot of the lowest macro over x (database units), or the core's top where none is
proc spare_ceiling {x boxes} {
    set core [[ord::get_db_block] getCoreArea]
    set ceiling [$core yMax]
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y1 >= [$core yMax] - 10} {
            set ceiling [expr {min($ceiling, $y0)}]
        }
    }
    return $ceiling
}

proc variant_before_stitch {} {
    global spare_cluster_cells spare_channel_cells spare_ring_cells spare_cluster_tie spare_channel_tie \
        spare_ring_tie spare_tile_radius spare_reach spare_targets spare_groups spare_channel_pitch
    set spare_targets [dict create]
    set spare_groups {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes [spare_blocked_boxes]
    set radius [expr {round($spare_tile_radius * $dbu)}]
    set reach [expr {round($spare_reach * $dbu)}]
    set foot [expr {round(2.0 * $dbu)}]
    set centres {}

    # Pin channels: between each mirrored footprint macro and the unmirrored one east of it
    set footprints [lsort -integer -index 0 [lmap inst [$block getInsts] {
        expr {[string match fakeram_* [[$inst getMaster] getName]] ? [list [[$inst getBBox] xMin] $inst] : [continue]}
    }]]
    set channel 0
    foreach west $footprints east [lrange $footprints 1 end] {
        if {$east eq ""} {
            break
        }
        set west [lindex $west 1]
        set east [lindex $east 1]
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            continue
        }
        set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
        set top [expr {max([[$west getBBox] yMax], [[$east getBBox] yMax])}]
        set bottom [expr {min([[$west getBBox] yMin], [[$east getBBox] yMin])}]
        set height [expr {($top - $bottom) / double($dbu)}]
        set count [expr {max(1, round($height / $spare_channel_pitch))}]
        for {set part 0} {$part < $count} {incr part} {
            set y [expr {$top - round(($part + 0.5) * ($top - $bottom) / double($count))}]
            spare_group ch$channel $x $y $spare_channel_cells $spare_channel_tie 1
            lappend centres [list $x $y]
            incr channel
        }
    }

    # Ring stations: beside the middle of each station's cells. The two reset flops go to
    # opposite corners of the group, two columns apart, because two of them abutting, side by
    # side or row on row, break rules that no other cells do.
    for {set station 0} {$station < 4} {incr station} {
        set sum_x 0
        set sum_y 0
        set members {}
        foreach inst [$block getInsts] {
            if {[string match "u_station$station.*" [$inst getName]]} {
                lassign [spare_centre $inst] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                lappend members [list $x $y]
            }
        }
        if {![llength $members]} {
            error "spares: no cell of u_station$station"
        }
        set x [expr {$sum_x / [llength $members]}]
        set y [expr {$sum_y / [llength $members]}]
        if {![spare_is_free $x $y $boxes]} {
            set best ""
            foreach member $members {
                lassign $member mx my
                set distance [expr {abs($mx - $x) + abs($my - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set target $member
                }
            }
            lassign $target x y
        }
        spare_group ring$station $x $y $spare_ring_cells $spare_ring_tie 4
        set flop "spare_ring${station}_dffasrhqn_1"
        set other "spare_ring${station}_tiehi_0"
        set flop_target [dict get $spare_targets $flop]
        dict set spare_targets $flop [dict get $spare_targets $other]
        dict set spare_targets $other $flop_target
        foreach name [list $flop $other] {
            [$block findInst $name] setLocation {*}[dict get $spare_targets $name]
        }
    }

    # Clusters on the lattice of Manhattan tiles, as in the second base, with each lattice
    # point kept under the macro above it
    set registers [lmap inst [spare_registers clk] {
        set point [spare_centre $inst]
        expr {[spare_is_free {*}$point $boxes] ? $point : [continue]}
    }]
    set x0 [$core xMin]
    set y0 [$core yMin]
    set tiles [dict create]
    foreach point $registers {
        lassign $point x y
        set u [expr {($x - $x0) + ($y - $y0)}]
        set v [expr {($x - $x0) - ($y - $y0)}]
        set i [expr {int(floor($u / (2.0 * $radius) + 0.5))}]
        set j [expr {int(floor($v / (2.0 * $radius) + 0.5))}]
        dict lappend tiles "$i $j" $point
    }
    set order [lsort -integer -decreasing -index 1 [lmap {key points} $tiles { list $key [llength $points] }]]
    set cluster 0
    foreach entry $order {
        set key [lindex $entry 0]
        set points [dict get $tiles $key]
        set covered 1
        foreach point $points {
            if {[spare_nearest {*}$point $centres] eq "" || [spare_nearest {*}$point $centres] > $reach} {
                set covered 0
                break
            }
        }
        if {$covered} {
            continue
        }
        lassign $key i j
        set x [expr {$x0 + $radius * ($i + $j)}]
        set y [expr {$y0 + $radius * ($i - $j)}]
        if {![spare_is_free $x $y $boxes] || $y >= [spare_ceiling $x $boxes] - $foot} {
            # A lattice point on a macro moves to the nearest register of its tile that
            # stands free, and below the macro over it
            set best ""
            foreach point $points {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set target $point
                }
            }
            lassign $target x y
            set y [expr {min($y, [spare_ceiling $x $boxes] - $foot)}]
        }
        spare_group c$cluster $x $y $spare_cluster_cells $spare_cluster_tie 4
        lappend centres [list $x $y]
        incr cluster
    }

    # Registers still out of reach get a cluster where they stand, under the macro above
    foreach point $registers {
        if {[spare_nearest {*}$point $centres] > $reach} {
            lassign $point x y
            set y [expr {min($y, [spare_ceiling $x $boxes] - $foot)}]
            spare_group c$cluster $x $y $spare_cluster_cells $spare_cluster_tie 4
            lappend centres [list $x $y]
            incr cluster
        }
    }

    global_connect
    set farthest 0
    foreach point $registers {
        set farthest [expr {max($farthest, [spare_nearest {*}$point $centres])}]
    }
    set cells [dict size $spare_targets]
    set placed 0
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
            incr placed
        }
    }
    puts "spares: $cells cells in [llength $spare_groups] groups: $cluster clusters, $channel pin channel groups,\
        4 ring station groups; [format %.2f [expr {100.0 * $cells / $placed}]]% of $placed cells"
    puts "spares: [llength $registers] clk registers, the farthest [format %.1f [expr {$farthest / double($dbu)}]] um\
        from a group's target"
    foreach group $spare_groups {
        lassign $group name x y count
        puts "spares: group $name at ([format %.2f [expr {$x / double($dbu)}]], [format %.2f [expr {$y / double($dbu)}]]) um, $count cells"
    }
}

# Ring spare flops back to L
# The timing-driven placement gives them another flavour, and a dont_touch on a sink would
# stop the tree builder, so they are set back after the clock tree and its repairs, and
# again before detailed routing.
proc lp_ring_spares_to_l {stage} {
    set block [ord::get_db_block]
    set swapped 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set master [[$inst getMaster] getName]
        if {[string match spare_ring*_dffasrhqn_* $name] && ![string match *_L $master]} {
            $inst swapMaster [spare_master [regsub {_ASAP7_75t_.*$} $master ""]]
            incr swapped
        }
    }
    puts "$stage: $swapped ring spare flops set back to L"
}

proc variant_after_setup_repair {} {
    lp_ring_spares_to_l cts
}

rename variant_before_detailed_route base2_before_detailed_route
proc variant_before_detailed_route {} {
    lp_ring_spares_to_l route
    base2_before_detailed_route
}

# Floorplan check of the footprint macros: four of each master, in pairs from west to east
# whose pins face one channel (two macros of one master, or one bank's two macros in the
# arrangement "banks"), flush with the north edge, and the tall ones clear of the register
# files and of the west edge's pins
proc variant_check_footprints {} {
    global core_lx core_uy least_footprint_channel footprint_channel footprint_arrangement
    set shorts [macros_of fakeram_256x64]
    set talls [macros_of fakeram_256x128]
    judge "footprint count" [expr {[llength $shorts] == 4 && [llength $talls] == 4}] \
        "[llength $shorts] fakeram_256x64, [llength $talls] fakeram_256x128"

    set problems {}
    set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} \
        [concat $shorts $talls]]
    foreach {west east} $by_x {
        set label "[$west getName] and [$east getName]"
        if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
            lappend problems "$label are [$west getOrient] [$east getOrient] from west to east, not MY R0"
        }
        if {$footprint_arrangement eq "banks"} {
            regexp {u_bank([0-9])} [$west getName] -> west_bank
            regexp {u_bank([0-9])} [$east getName] -> east_bank
            if {$west_bank ne $east_bank} {
                lappend problems "$label belong to two banks"
            }
        } elseif {[[$west getMaster] getName] ne [[$east getMaster] getName]} {
            lappend problems "$label are of two masters"
        }
        set gap [expr {[um [[$east getBBox] xMin]] - [um [[$west getBBox] xMax]]}]
        if {$gap < $least_footprint_channel - 0.01 || $gap > $footprint_channel + 0.5} {
            lappend problems "the pin channel of $label is [format %.2f $gap] um"
        }
        foreach inst [list $west $east] {
            if {abs([um [[$inst getBBox] yMax]] - $core_uy) > 0.01} {
                lappend problems "[$inst getName] top edge at [format %.3f [um [[$inst getBBox] yMax]]]"
            }
        }
    }
    judge "footprint pairs" [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems {; }] : "MY and R0 pairs on shared pin channels, flush with the north edge ($footprint_arrangement)"}]

    set problems {}
    set regfiles [concat [macros_of fakeregfile_128x64] [macros_of fakeregfile_64x64]]
    foreach tall $talls {
        set box [$tall getBBox]
        if {[um [$box xMin]] - $core_lx < 40.0} {
            lappend problems "[$tall getName] stands [format %.1f [expr {[um [$box xMin]] - $core_lx}]] um from the west edge"
        }
        foreach regfile $regfiles {
            set other [$regfile getBBox]
            if {[$box xMax] > [$other xMin] && [$box xMin] < [$other xMax]} {
                lappend problems "[$tall getName] stands over [$regfile getName]"
            }
        }
    }
    judge "tall footprint macros" [expr {![llength $problems] && [llength $talls] == 4}] \
        [expr {[llength $problems] ? [join $problems {; }] : "clear of the register files and 40 um or more from the west edge"}]
    return [concat $shorts $talls]
}
