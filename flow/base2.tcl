# Lemon-IPF second base: the layout settings that differ from release 1.0's
#
# Sourced by settings.tcl when LAYOUT_VARIANT names this file. Release 1.3's function is
# laid out again from its own synthesis at 900 MHz, in release 1.0's outline, macro places,
# pins and grid, with spare cells for later metal-only changes and decap in the fill. The
# second base has its own layout folder, so nothing that releases 1.0 to 1.3 read changes
# with it.

set layout_dir $build_dir/base2/layout
# The synthesis of release 1.3's RTL at 900 MHz with the block's constraints, which is also
# the reference of ECO 2's equivalence check
set synth_netlist $build_dir/eco2/synth/$design.v

# Spare cells
# Clusters of clk logic over the rows where the registers are, a small group in the north
# half of each footprint pin channel, and a group with reset flops beside each ring
# station. Gates have their inputs on the group's tie cell and their outputs open, and are
# dont_touch. Flops are left free for the tree builder: the clk spares are scan flops with
# D on the tie cell, SE on scan_en and CLK on clk, and join the chains at the stitch; the
# ring spares are the reset flops that ECO 2 needed, with D, set and clear on a tie-high
# cell, and stay off the chains. Every name starts with spare_, then the group.
set spare_flavour L
# Cells of a group: master stem and count, gates first
set spare_cluster_cells {INVx1 2 NAND2x1 4 NOR2x1 3 AOI22x1 1 OAI22x1 1 XOR2x1 1 BUFx4 1 SDFHx1 2}
set spare_channel_cells {INVx1 1 NAND2x1 1 NOR2x1 1 SDFHx1 1}
set spare_ring_cells {INVx1 1 NAND2x1 1 NOR2x1 1 AND2x2 1 OA21x2 1 DFFASRHQNx1 2}
set spare_cluster_tie TIELOx1
set spare_channel_tie TIELOx1
set spare_ring_tie TIEHIx1
# Clusters stand on a lattice whose Manhattan tiles have this radius (um); a clk register
# farther than the reach from every group gets a cluster of its own. The bar at the final
# layout is 30 um, and legalization and the spread of a group take up the rest.
set spare_tile_radius 22.0
set spare_reach 24.0

# Decap
# The kit's decap cells fill every gap that takes one, before detailed routing, and plain
# fill the rest. They are of class CORE SPACER, so they are LOCKED: the fill removal of an
# ECO round leaves them. They are physical cells only, like fill and taps.
set decap_cells {DECAPx10_ASAP7_75t_R DECAPx6_ASAP7_75t_R DECAPx4_ASAP7_75t_R DECAPx2_ASAP7_75t_R
    DECAPx1_ASAP7_75t_R}

# Spare cell procedures

proc spare_master {stem} {
    global spare_flavour
    set master [[ord::get_db] findMaster ${stem}_ASAP7_75t_$spare_flavour]
    if {$master eq "NULL"} {
        error "spares: no cell ${stem}_ASAP7_75t_$spare_flavour"
    }
    return $master
}

# Clock domain port of a register, through buffers, inverters and clock gates; the scan
# script's own tracer
proc spare_register_domain {inst} {
    if {[$inst findITerm CLK] eq "NULL" || [[$inst findITerm CLK] getNet] eq "NULL"} {
        return ""
    }
    return [clock_port_of $inst]
}

proc spare_registers {port} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]] || [string match spare_* [$inst getName]]} {
            continue
        }
        if {[spare_register_domain $inst] eq $port} {
            lappend found $inst
        }
    }
    return $found
}

proc spare_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Boxes where no cell may stand: the macros with their halos
proc spare_blocked_boxes {} {
    global macro_halo
    set block [ord::get_db_block]
    set halo [expr {round($macro_halo * [$block getDbUnitsPerMicron])}]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set box [$inst getBBox]
            lappend boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        }
    }
    return $boxes
}

proc spare_is_free {x y boxes} {
    set core [[ord::get_db_block] getCoreArea]
    if {$x < [$core xMin] || $x > [$core xMax] || $y < [$core yMin] || $y > [$core yMax]} {
        return 0
    }
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} {
            return 0
        }
    }
    return 1
}

# A group of spare cells around (x, y) in database units: cells in a block of rows, the
# tie cell in the middle, every gate input and flop data input on the tie net. Targets are
# kept so that the cells return there after the timing-driven placement.
proc spare_group {group x y cells tie_stem columns} {
    global spare_targets spare_groups
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set clk [[$block findBTerm clk] getNet]
    set ring_clk [[$block findBTerm ring_clk] getNet]
    set scan_en [[$block findBTerm scan_en] getNet]

    # The tie cell and its net take different names, because a parasitics file maps
    # instances and nets through one name table
    set tie [odb::dbInst_create $block [spare_master $tie_stem] \
        "spare_${group}_[string tolower [regsub {x[0-9].*$} $tie_stem {}]]_0"]
    set tie_net [odb::dbNet_create $block "spare_${group}_tie"]
    foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
            $iterm connect $tie_net
        }
    }
    $tie setDoNotTouch 1
    set insts [list $tie]

    foreach {stem count} $cells {
        for {set n 0} {$n < $count} {incr n} {
            set master [spare_master $stem]
            set kind [string tolower [regsub {x[0-9].*$} $stem ""]]
            set inst [odb::dbInst_create $block $master "spare_${group}_${kind}_$n"]
            if {[regexp {^(SDF|DFF)} $stem]} {
                foreach iterm [$inst getITerms] {
                    set pin [[$iterm getMTerm] getName]
                    switch -- $pin {
                        CLK { $iterm connect [expr {[string match DFFASR* $stem] ? $ring_clk : $clk}] }
                        SE { $iterm connect $scan_en }
                        D - SETN - RESETN { $iterm connect $tie_net }
                    }
                }
            } else {
                foreach iterm [$inst getITerms] {
                    if {[$iterm isInputSignal]} {
                        $iterm connect $tie_net
                    }
                }
                $inst setDoNotTouch 1
            }
            lappend insts $inst
        }
    }
    $tie_net setDoNotTouch 1

    # Rows of cells, two rows apart, centred on (x, y)
    set rows [expr {int(ceil([llength $insts] / double($columns)))}]
    set pitch_x [expr {round(1.4 * $dbu)}]
    set pitch_y [expr {round(0.54 * $dbu)}]
    set index 0
    foreach inst $insts {
        set column [expr {$index % $columns}]
        set row [expr {$index / $columns}]
        set cx [expr {$x + round(($column - ($columns - 1) / 2.0) * $pitch_x)}]
        set cy [expr {$y + round(($row - ($rows - 1) / 2.0) * $pitch_y)}]
        $inst setLocation $cx $cy
        $inst setPlacementStatus PLACED
        dict set spare_targets [$inst getName] [list $cx $cy]
        incr index
    }
    lappend spare_groups [list $group $x $y [llength $insts]]
    return $insts
}

# Manhattan distance from (x, y) to the nearest of the points, in database units
proc spare_nearest {x y points} {
    set best ""
    foreach point $points {
        lassign $point px py
        set distance [expr {abs($x - $px) + abs($y - $py)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
        }
    }
    return $best
}

# Spares, made after the first global placement and before the stitch
proc variant_before_stitch {} {
    global spare_cluster_cells spare_channel_cells spare_ring_cells spare_cluster_tie spare_channel_tie \
        spare_ring_tie spare_tile_radius spare_reach spare_targets spare_groups
    set spare_targets [dict create]
    set spare_groups {}
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set core [$block getCoreArea]
    set boxes [spare_blocked_boxes]
    set radius [expr {round($spare_tile_radius * $dbu)}]
    set reach [expr {round($spare_reach * $dbu)}]
    set centres {}

    # Footprint pin channels: between the macros of each mirrored pair, in the north half
    set footprints [lsort -integer -index 0 [lmap inst [$block getInsts] {
        expr {[[$inst getMaster] getName] eq "fakeram_256x64" ? [list [[$inst getBBox] xMin] $inst] : [continue]}
    }]]
    set row_bottom [expr {[tcl::mathfunc::min {*}[lmap entry $footprints { [[lindex $entry 1] getBBox] yMin }]] \
        - round($::macro_halo * $dbu)}]
    set foot [expr {round(2.0 * $dbu)}]
    set channel 0
    foreach {west east} $footprints {
        set west [lindex $west 1]
        set east [lindex $east 1]
        set x [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
        # Just above the middle, so that the group reaches both ends of the channel
        set box [$west getBBox]
        set y [expr {([$box yMax] + [$box yMin]) / 2 + $foot}]
        spare_group ch$channel $x $y $spare_channel_cells $spare_channel_tie 1
        lappend centres [list $x $y]
        incr channel
    }

    # Ring stations: beside the middle of each station's cells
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
    }

    # Clusters on the lattice of Manhattan tiles: in coordinates u = x + y and v = x - y a
    # tile is a square of side twice the radius. Tiles are taken by their register count,
    # and one whose registers are all within reach of the groups so far is passed over.
    # A register that global placement left over a macro is passed over, since
    # legalization moves it out to the macro's edge
    set registers [lmap inst [spare_registers clk] {
        set point [spare_centre $inst]
        expr {[spare_is_free {*}$point $boxes] ? $point : [continue]}
    }]
    # One row of the lattice lies along the foot of the macro row
    set x0 [$core xMin]
    set y0 [expr {$row_bottom - $foot}]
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
        if {![spare_is_free $x $y $boxes] || $y >= $row_bottom} {
            # A lattice point on a macro or in the macro row's pin channels, which are
            # full, moves to the nearest register of its tile below the row, or to the
            # row's foot under the nearest one
            set below [lmap point $points { expr {[lindex $point 1] < $row_bottom ? $point : [continue]} }]
            set best ""
            foreach point [expr {[llength $below] ? $below : $points}] {
                lassign $point px py
                set distance [expr {abs($px - $x) + abs($py - $y)}]
                if {$best eq "" || $distance < $best} {
                    set best $distance
                    set target $point
                }
            }
            lassign $target x y
            set y [expr {min($y, $row_bottom - $foot)}]
        }
        spare_group c$cluster $x $y $spare_cluster_cells $spare_cluster_tie 4
        lappend centres [list $x $y]
        incr cluster
    }

    # Registers still out of reach get a cluster where they stand, or at the foot of the
    # macro row below them
    foreach point $registers {
        if {[spare_nearest {*}$point $centres] > $reach} {
            lassign $point x y
            set y [expr {min($y, $row_bottom - $foot)}]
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

# Reset pin buffers
# In a first run, timing-driven placement and the repairs at the clock tree removed the
# buffer behind ring_rst_n, so that the pin met the reset synchronizer's flops directly.
# The buffers that the reset pins drive are dont_touch from the port buffering on.
proc variant_after_port_buffers {} {
    set block [ord::get_db_block]
    foreach port {rst_n ring_rst_n} {
        set loads [lmap iterm [[[$block findBTerm $port] getNet] getITerms] {
            expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}
        }]
        if {[llength $loads] != 1 || ![regexp {^BUF} [[[lindex $loads 0] getMaster] getName]]} {
            error "place: $port drives [llength $loads] cells, not one buffer"
        }
        [lindex $loads 0] setDoNotTouch 1
    }
}

# The timing-driven placement sees no reason to keep unconnected cells where they were
# put, so they return to their targets before legalization.
proc variant_after_placement {} {
    global spare_targets
    set block [ord::get_db_block]

    dict for {name target} $spare_targets {
        set inst [$block findInst $name]
        $inst setLocation {*}$target
        $inst setPlacementStatus PLACED
    }
    puts "place: [dict size $spare_targets] spare cells returned to their targets"
}

# Decap and fill before detailed routing
proc variant_before_detailed_route {} {
    global decap_cells filler_cells
    filler_placement [concat $decap_cells $filler_cells]
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set decaps 0
    set decap_area 0.0
    set fill_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        if {[$master getName] in $decap_cells} {
            $inst setPlacementStatus LOCKED
            incr decaps
            set decap_area [expr {$decap_area + $area}]
        } elseif {[$master getName] in $filler_cells} {
            set fill_area [expr {$fill_area + $area}]
        }
    }
    global_connect
    puts "route: $decaps decap cells locked, [format %.1f $decap_area] um2, [format %.1f \
        [expr {100.0 * $decap_area / max($decap_area + $fill_area, 1e-9)}]]% of the fill area;\
        plain fill [format %.1f $fill_area] um2"
}
