# Lemon-IPF floorplan and scan check on a placed layout; exits 1 on any violation
#   CHECK_LAYOUT=file.def selects another layout than the placed design

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

set layout [expr {[info exists ::env(CHECK_LAYOUT)] ? $::env(CHECK_LAYOUT) : "$layout_dir/3_place.def"}]
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set checks 0

proc judge {name passed detail} {
    global failures checks
    incr checks
    if {$passed} {
        puts "check: pass  $name: $detail"
    } else {
        puts "check: FAIL  $name: $detail"
        incr failures
    }
}

proc um {value} {
    global dbu
    expr {$value / double($dbu)}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]

# Seven-layer stack
set upper [lmap layer {M8 M9 V7 V8} { expr {[$tech findLayer $layer] eq "NULL" ? [continue] : $layer} }]
judge "stack layers" [expr {![llength $upper]}] "layers above M7 in the technology: [expr {[llength $upper] ? $upper : {none}}]"
set routing [lmap layer [$tech getLayers] { expr {[$layer getType] eq "ROUTING" ? [$layer getName] : [continue]} }]
judge "routing layers" [expr {[lindex $routing end] eq "M7" && $max_routing_layer eq "M7"}] \
    "technology $routing; the flow routes signals on $min_routing_layer to $max_routing_layer"

# Outline and utilization
set ratio [expr {$core_width / $core_height}]
judge "aspect ratio" [expr {$ratio >= $aspect_ratio - 0.02 && $ratio <= $max_aspect_ratio + 0.02}] \
    "core [format %.2f $core_width] x [format %.2f $core_height] um, [format %.2f $ratio]:1"
set cell_area 0.0
set macro_area 0.0
set taps 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST} || [$master getName] eq $tap_master} {
        incr taps
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
judge "utilization" [expr {abs($utilization - 100 * $target_utilization) <= 4.0}] \
    "cells and macros take [format %.1f $utilization]% of the core, aim [expr {round(100 * $target_utilization)}]% +-4"
judge "taps" [expr {$taps > 0}] "$taps tap and end cells"

# Macros
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -dictionary -index 0 $found] { lindex $pair 1 }]
}

# A layout variant with other footprint macros checks them itself and gives their list
if {[llength [info procs variant_check_footprints]]} {
    set footprints [variant_check_footprints]
} else {
    set footprints [macros_of fakeram_256x64]
    judge "footprint count" [expr {[llength $footprints] == 12}] "[llength $footprints] fakeram_256x64"
    set by_x [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $footprints]
    judge "bank order" [expr {$by_x eq $footprints}] "name order [expr {$by_x eq $footprints ? {equals} : {differs from}}] west-to-east order"
    set problems {}
    set previous ""
    set index 0
    foreach inst $by_x {
        set box [$inst getBBox]
        set name [$inst getName]
        set want [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $want} {
            lappend problems "$name is [$inst getOrient], not $want"
        }
        if {abs([um [$box yMax]] - $core_uy) > 0.01} {
            lappend problems "$name top edge at [format %.3f [um [$box yMax]]], core edge at [format %.3f $core_uy]"
        }
        if {![regexp "u_bank[expr {$index / 3}]\[./\]" $name]} {
            lappend problems "$name stands in the place of bank [expr {$index / 3}]"
        }
        if {$previous ne ""} {
            set gap [expr {[um [$box xMin]] - [um [[$previous getBBox] xMax]]}]
            if {$index % 2 && ($gap < $least_footprint_channel - 0.01 || $gap > $footprint_channel + 0.5)} {
                lappend problems "pin channel west of $name is [format %.2f $gap] um"
            }
            if {!($index % 2) && ($gap < -0.001 || $gap > 1.0)} {
                lappend problems "pairs west of $name stand [format %.2f $gap] um apart"
            }
        }
        set previous $inst
        incr index
    }
    judge "footprint row" [expr {![llength $problems] && [llength $footprints] == 12}] \
        [expr {[llength $problems] ? [join $problems {; }] : "one row on the north edge, MY and R0 pairs, pins on shared channels"}]
}

set problems {}
set regfiles {}
foreach master {fakeregfile_128x64 fakeregfile_64x64} unit {u_filter u_queue} {
    set pair [macros_of $master]
    if {[llength $pair] != 2} {
        lappend problems "[llength $pair] $master"
        continue
    }
    lassign [lsort -command {apply {{a b} { expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]} }}} $pair] west east
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
        lappend problems "$unit pair is [$west getOrient] [$east getOrient], not MY R0"
    }
    foreach inst $pair {
        if {![string match $unit* [$inst getName]]} {
            lappend problems "[$inst getName] is no $unit macro"
        }
        set lift [expr {[um [[$inst getBBox] yMin]] - $core_ly}]
        if {$lift < $regfile_lift - 5 || $lift > $regfile_lift + 5} {
            lappend problems "[$inst getName] stands [format %.1f $lift] um above the south edge"
        }
        lappend regfiles $inst
    }
}
if {[llength $regfiles] == 4} {
    set west [tcl::mathfunc::min {*}[lmap inst $regfiles { um [[$inst getBBox] xMin] }]]
    set east [tcl::mathfunc::max {*}[lmap inst $regfiles { um [[$inst getBBox] xMax] }]]
    set offset [expr {($west + $east) / 2.0 - ($core_lx + $core_ux) / 2.0}]
    if {abs($offset) > 10.0} {
        lappend problems "filter and queue stand [format %.1f $offset] um off the centre"
    }
}
judge "filter and queue" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "two mirrored pairs at the centre, [format %.1f $regfile_lift] um up"}]

# Keep-outs
set problems {}
foreach inst [concat $footprints $regfiles] {
    foreach obstruction [[$inst getMaster] getObstructions] {
        set layer [$obstruction getTechLayer]
        if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 4} {
            lappend problems "[$inst getName] blocks [$layer getName]"
        }
    }
}
foreach obstruction [$block getObstructions] {
    set layer [[$obstruction getBBox] getTechLayer]
    if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 4} {
        lappend problems "a routing blockage on [$layer getName]"
    }
}
set halo [expr {round(($macro_halo - 0.01) * $dbu)}]
set crowded 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
        continue
    }
    set box [$inst getBBox]
    foreach macro [concat $footprints $regfiles] {
        set keep [$macro getBBox]
        if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo
            && [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
            incr crowded
            if {$crowded <= 3} {
                lappend problems "[$inst getName] within the halo of [$macro getName]"
            }
        }
    }
}
if {$crowded > 3} {
    lappend problems "[expr {$crowded - 3}] more cells within a halo"
}
judge "keep-outs" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems {; }] : "M1 to M4 blocked over macros, no cell within $macro_halo um of one"}]

# Pins
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

proc pin_place {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [expr {([$box xMin] + [$box xMax]) / 2}]] \
                [um [expr {([$box yMin] + [$box yMax]) / 2}]]]
        }
    }
    return {}
}

set die_lx [um [$die xMin]]
set die_ly [um [$die yMin]]
set groups [list \
    predict [concat [bus pred_valid 2] [bus pred_target_0 48] [bus pred_target_1 48]] \
    prefetch [concat [bus pf_valid 2] [bus pf_ready 2] [bus pf_line_0 42] [bus pf_line_1 42]] \
    retire [concat [bus retire_valid 2] [bus retire_target_0 48] [bus retire_target_1 48] retire_line_valid [bus retire_line 42]]]
set problems {}
set east_end -1
foreach {group names} $groups {
    set last -1
    set first ""
    foreach name $names {
        lassign [pin_place $name] layer x y
        if {$layer eq ""} {
            lappend problems "$name is not placed"
            continue
        }
        if {$layer ne $south_pin_layer || abs($y - $die_ly) > 1.0} {
            lappend problems "$name is on $layer at ([format %.2f $x], [format %.2f $y])"
        }
        if {$x <= $last} {
            lappend problems "$name is out of order"
        }
        if {$first eq ""} {
            set first $x
        }
        set last $x
    }
    if {$first ne "" && $first <= $east_end} {
        lappend problems "the $group group overlaps the group west of it"
    }
    set east_end $last
}
judge "south pins" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "predict, prefetch and retire on $south_pin_layer, west to east, bits in order"}]

set problems {}
set west_pins [concat clk rst_n ring_clk ring_rst_n ring_in_valid [bus ring_in_packet 48] ring_out_valid \
    [bus ring_out_packet 48] scan_en [bus scan_in 16] [bus scan_out 16]]
foreach name $west_pins {
    lassign [pin_place $name] layer x y
    if {$layer eq ""} {
        lappend problems "$name is not placed"
    } elseif {$layer ne $west_pin_layer || abs($x - $die_lx) > 1.0} {
        lappend problems "$name is on $layer at ([format %.2f $x], [format %.2f $y])"
    }
}
foreach name {clk ring_clk} {
    lassign [pin_place $name] layer x y
    if {$layer ne "" && abs($y - ($core_ly + $core_uy) / 2.0) > 0.1 * $core_height} {
        lappend problems "$name is [format %.1f [expr {$y - ($core_ly + $core_uy) / 2.0}]] um from mid-height"
    }
}
judge "west pins" [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "ring, clocks, resets and scan on $west_pin_layer, clocks at mid-height"}]

# Scan chains
# Each chain is followed from its scan_in port, through buffers and inverters, from one
# flop's QN to the next flop's SI, until it reaches its scan_out port.
proc reached {net} {
    set found {}
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[llength [input_iterms $inst]] == 1 && ![is_scan_flop [[$inst getMaster] getName]]} {
                lappend queue [output_net $inst]
            }
        }
    }
    return $found
}

set flops {}
set domains [dict create]
foreach inst [$block getInsts] {
    if {[is_scan_flop [[$inst getMaster] getName]]} {
        lappend flops $inst
        dict set domains [$inst getName] [clock_port_of $inst]
    }
}
set on_chain [dict create]
set problems {}
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set want [expr {$chain in $scan_ring_chains ? "ring_clk" : "clk"}]
    set start [$block findBTerm "scan_in\[$chain\]"]
    if {$start eq "NULL"} {
        lappend problems "no port scan_in\[$chain\]"
        continue
    }
    set net [$start getNet]
    set length 0
    set last ""
    while 1 {
        set next [reached $net]
        if {[llength $next] != 1} {
            lappend problems "chain $chain forks or stops after $length flops ([llength $next] loads)"
            break
        }
        lassign [lindex $next 0] kind item
        if {$kind eq "port"} {
            if {$item ne "scan_out\[$chain\]"} {
                lappend problems "chain $chain ends at $item"
            }
            break
        }
        if {[dict exists $on_chain [$item getName]]} {
            lappend problems "[$item getName] is on two chains"
            break
        }
        dict set on_chain [$item getName] $chain
        if {[dict get $domains [$item getName]] ne $want} {
            lappend problems "chain $chain ($want) holds [$item getName] of [dict get $domains [$item getName]]"
        }
        set last $item
        incr length
        set net [[$item findITerm QN] getNet]
    }
    if {$last ne "" && [is_first_stage $last $domains]} {
        lappend problems "chain $chain ends on the synchronizer stage [$last getName]"
    }
    lappend lengths $length
}
set loose [expr {[llength $flops] - [dict size $on_chain]}]
if {$loose} {
    lappend problems "$loose scan flops on no chain"
}
set scan_port [$block findBTerm scan_en]
set scan_enable [expr {$scan_port eq "NULL" ? "NULL" : [$scan_port getNet]}]
set unenabled 0
foreach inst $flops {
    set source [[$inst findITerm SE] getNet]
    while {$source ne "NULL" && ![llength [$source getBTerms]]} {
        set driver [driver_of $source]
        if {$driver eq "NULL" || [llength [input_iterms $driver]] != 1} {
            break
        }
        set source [[lindex [input_iterms $driver] 0] getNet]
    }
    if {$source ne $scan_enable} {
        incr unenabled
    }
}
if {$unenabled} {
    lappend problems "$unenabled scan flops whose SE does not come from scan_en"
}
if {$scan_enable eq "NULL"} {
    lappend problems "no scan_en net"
}
if {![llength $flops]} {
    lappend problems "no scan flops"
}
judge "scan chains" [expr {![llength $problems] && [llength $lengths] == $scan_chains}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 5] {; }] : "16 chains of [join $lengths { }] flops, ring_clk on chains [join $scan_ring_chains { and }]"}]

puts "check: $checks checks, $failures failed, on $layout"
if {$failures} {
    exit 1
}
