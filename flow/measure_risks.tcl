# Lemon-IPF known risks, measured on the routed design

source [file join [file dirname [info script]] settings.tcl]

proc give_up {message} {
    puts "measure: $message"
    exit 2
}

# Layout, parasitics and reports beside it
if {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT) eq ""} {
    give_up "no layout given (CHECK_LAYOUT)"
}
set layout $::env(CHECK_LAYOUT)
set spef [file rootname $layout].spef
set report_dir [file dirname $layout]
foreach file [list $layout $spef] {
    if {![file readable $file]} {
        give_up "cannot read $file"
    }
}

read_corner_libraries
read_db $layout
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $spef

set block [ord::get_db_block]
if {$block eq "NULL"} {
    give_up "$layout holds no design"
}
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
    global dbu
    return [expr {$value / double($dbu)}]
}

# Rectangles
# A region is a list of disjoint boxes {x0 y0 x1 y1} in database units.
proc subtract {boxes hole} {
    lassign $hole hx0 hy0 hx1 hy1
    set left {}
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$hx0 >= $x1 || $hx1 <= $x0 || $hy0 >= $y1 || $hy1 <= $y0} {
            lappend left $box
            continue
        }
        if {$hy0 > $y0} {
            lappend left [list $x0 $y0 $x1 $hy0]
        }
        if {$hy1 < $y1} {
            lappend left [list $x0 $hy1 $x1 $y1]
        }
        set low [expr {max($y0, $hy0)}]
        set high [expr {min($y1, $hy1)}]
        if {$hx0 > $x0} {
            lappend left [list $x0 $low $hx0 $high]
        }
        if {$hx1 < $x1} {
            lappend left [list $hx1 $low $x1 $high]
        }
    }
    return $left
}

proc region_area {boxes} {
    set area 0.0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        set area [expr {$area + [um [expr {$x1 - $x0}]] * [um [expr {$y1 - $y0}]]}]
    }
    return $area
}

proc box_of {rect} {
    return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

# Macros
set footprints {}
set regfiles {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match fakeram_* $master]} {
        lappend footprints [box_of [$inst getBBox]]
    } elseif {[string match fakeregfile_* $master]} {
        lappend regfiles [box_of [$inst getBBox]]
    }
}
if {[llength $footprints] == 0} {
    give_up "no footprint macros (fakeram_*) in $layout"
}
if {[llength $regfiles] == 0} {
    give_up "no register-file macros in $layout"
}

# Regions
# The macro row is the bounding box of the footprint macros. Its channels are what the
# macros leave of it, and the band below it holds the read-data registers and the
# channel mouths. The cell area is the rest of the core without the register files.
set core [box_of [$block getCoreArea]]
set die [box_of [$block getDieArea]]
set row [list [tcl::mathfunc::min {*}[lmap box $footprints {lindex $box 0}]] \
    [tcl::mathfunc::min {*}[lmap box $footprints {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $footprints {lindex $box 2}]] \
    [tcl::mathfunc::max {*}[lmap box $footprints {lindex $box 3}]]]
set channels [list $row]
foreach box $footprints {
    set channels [subtract $channels $box]
}
if {![llength $channels]} {
    give_up "the footprint macros leave no channel in their row"
}
set below_depth 20.0
lassign $row row_x0 row_y0 row_x1 row_y1
set below [list [list $row_x0 [expr {$row_y0 - round($below_depth * $dbu)}] $row_x1 $row_y0]]
set cells [subtract [list $core] $row]
set cells [subtract $cells [lindex $below 0]]
foreach box $regfiles {
    set cells [subtract $cells $box]
}

set upper_regions [dict create \
    "over the footprint macros" $footprints \
    "in the row's channels" $channels \
    "below the row, $below_depth um" $below \
    "over the cell area" $cells \
    "over the whole core" [list $core]]

# Bands along the south edge of the die, across the die and between the first and last
# south pin, against the core above them without the macros
lassign $die die_x0 die_y0 die_x1 die_y1
set south_pins {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMin] == $die_y0} {
                lappend south_pins [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
if {![llength $south_pins]} {
    give_up "no pins on the south edge of the die"
}
set pins_x0 [tcl::mathfunc::min {*}$south_pins]
set pins_x1 [tcl::mathfunc::max {*}$south_pins]
puts "risks: pins on the south edge, [llength $south_pins] from x = [format %.3f [um $pins_x0]]\
    to [format %.3f [um $pins_x1]] um"
set lower_regions [dict create]
set bands {10 20}
foreach depth $bands {
    set top [expr {$die_y0 + round($depth * $dbu)}]
    dict set lower_regions "south band $depth um" [list [list $die_x0 $die_y0 $die_x1 $top]]
    dict set lower_regions "south band $depth um under the pins" [list [list $pins_x0 $die_y0 $pins_x1 $top]]
}
set deepest [expr {$die_y0 + round([lindex $bands end] * $dbu)}]
set rest [subtract [list $core] [list $die_x0 $die_y0 $die_x1 $deepest]]
foreach box [concat $footprints $regfiles] {
    set rest [subtract $rest $box]
}
dict set lower_regions "rest of the core" $rest

dict for {name boxes} [dict merge $upper_regions $lower_regions] {
    puts "risks: region $name, [llength $boxes] boxes, [format %.1f [region_area $boxes]] um2"
}

# Tracks
# A track is a line of the layer's routing grid in its preferred direction. A shape uses
# a track over its own length wherever a wire of the layer's least width on that track
# would come closer to it than the layer's spacing, which for an ordinary wire on the
# grid is its own track alone. Uses are merged on each track, per class of wiring.
set layers {M2 M3 M4 M5 M6 M7}
foreach name $layers {
    set layer [$tech findLayer $name]
    if {$layer eq "NULL"} {
        give_up "no layer $name in the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        give_up "no track grid on $name"
    }
    set horizontal($name) [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks($name) [lsort -integer -unique [expr {$horizontal($name) ? [$grid getGridY] : [$grid getGridX]}]]
    if {![llength $tracks($name)]} {
        give_up "no tracks on $name"
    }
    set reach($name) [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]
    set pitch($name) [$layer getPitch]
}

proc add_box {class name x0 y0 x1 y1} {
    global horizontal tracks reach used shapes
    if {![info exists horizontal($name)]} {
        return
    }
    if {$horizontal($name)} {
        lassign [list $y0 $y1 $x0 $x1] low high start end
    } else {
        lassign [list $x0 $x1 $y0 $y1] low high start end
    }
    set list $tracks($name)
    set index [expr {[lsearch -sorted -integer -bisect $list [expr {$low - $reach($name)}]] + 1}]
    set limit [expr {$high + $reach($name)}]
    for {} {$index < [llength $list]} {incr index} {
        set track [lindex $list $index]
        if {$track >= $limit} {
            break
        }
        lappend used($class,$name,$track) [list $start $end]
    }
    dict incr shapes "$class $name"
}

proc add_via {class via x y} {
    foreach box [$via getBoxes] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL"} {
            add_box $class [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]
        }
    }
}

# Special wiring, which is the power grid on the supply nets
set shapes [dict create]
set straps [dict create]
foreach net [$block getNets] {
    set class [expr {[$net getSigType] in {POWER GROUND} ? "grid" : "signal"}]
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia]} {
                foreach shape [$sbox getViaBoxes] {
                    add_box $class [[$shape getTechLayer] getName] {*}[box_of $shape]
                }
            } else {
                set name [[$sbox getTechLayer] getName]
                add_box $class $name {*}[box_of $sbox]
                dict incr straps "$class $name"
            }
        }
    }
}

# Routed wiring of every net
set iterator [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    $iterator begin $wire
    while {[$iterator next $shape]} {
        if {[$shape isVia]} {
            lassign [$shape getViaXY] x y
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            add_via signal $via $x $y
        } else {
            add_box signal [[$shape getTechLayer] getName] {*}[box_of $shape]
        }
    }
}

foreach name {M5 M6 M7} {
    if {![dict exists $straps "grid $name"]} {
        give_up "no power grid straps (special wires) on $name"
    }
}
foreach name $layers {
    if {![dict exists $shapes "signal $name"]} {
        give_up "no signal wires on $name"
    }
}

# Union of the uses on each track
proc merge {intervals} {
    set merged {}
    set reached ""
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval start end
        if {$reached eq "" || $start > $reached} {
            if {$reached ne ""} {
                lappend merged [list $first $reached]
            }
            set first $start
            set reached $end
        } elseif {$end > $reached} {
            set reached $end
        }
    }
    if {$reached ne ""} {
        lappend merged [list $first $reached]
    }
    return $merged
}

foreach key [array names used] {
    set used($key) [merge $used($key)]
}

# Used and available track length (um) of one class on one layer over a region; the
# class "all" is the union of grid and signal wiring.
proc track_use {class name boxes} {
    global horizontal tracks used
    set available 0
    set taken 0
    foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$horizontal($name)} {
            lassign [list $y0 $y1 $x0 $x1] low high start end
        } else {
            lassign [list $x0 $x1 $y0 $y1] low high start end
        }
        set list $tracks($name)
        set index [lsearch -sorted -integer -bisect $list $low]
        if {$index < 0 || [lindex $list $index] < $low} {
            incr index
        }
        for {} {$index < [llength $list]} {incr index} {
            set track [lindex $list $index]
            if {$track >= $high} {
                break
            }
            incr available [expr {$end - $start}]
            if {$class eq "all"} {
                set intervals {}
                foreach part {grid signal} {
                    if {[info exists used($part,$name,$track)]} {
                        lappend intervals {*}$used($part,$name,$track)
                    }
                }
                set intervals [merge $intervals]
            } elseif {[info exists used($class,$name,$track)]} {
                set intervals $used($class,$name,$track)
            } else {
                continue
            }
            foreach interval $intervals {
                lassign $interval from to
                if {$from >= $end} {
                    break
                }
                set overlap [expr {min($to, $end) - max($from, $start)}]
                if {$overlap > 0} {
                    incr taken $overlap
                }
            }
        }
    }
    return [list [um $taken] [um $available]]
}

proc report_use {name region boxes} {
    global pitch
    foreach class {grid signal all} label {"power grid" "signal wires" "grid and signal"} {
        lassign [track_use $class $name $boxes] taken available
        if {$available <= 0} {
            give_up "no $name track inside the region $region"
        }
        puts "risks: $name $region, $label [format %.2f [expr {100.0 * $taken / $available}]]%\
            of [format %.0f $available] um of track (pitch [format %.3f [um $pitch($name)]] um)"
    }
}

# Risk 1: M5 to M7 over and around the macro row
foreach name {M5 M6 M7} {
    dict for {region boxes} $upper_regions {
        report_use $name $region $boxes
    }
}

# Risk 3: lower layers along the south edge
foreach name {M2 M3 M4 M5} {
    dict for {region boxes} $lower_regions {
        report_use $name $region $boxes
    }
}

# Router violations near the south edge
# The detailed router leaves its markers in the database, under the category DRC.
proc in_band {x0 y0 x1 y1 depth} {
    global die_y0 dbu
    return [expr {$y0 < $die_y0 + $depth * $dbu}]
}

set category [$block findMarkerCategory DRC]
if {$category eq "NULL"} {
    give_up "no router markers (category DRC) in $layout"
}
set markers [$category getAllMarkers]
puts "risks: router violations in the design, [llength $markers]"
foreach depth $bands {
    set count 0
    foreach marker $markers {
        if {[in_band {*}[box_of [$marker getBBox]] $depth]} {
            incr count
        }
    }
    puts "risks: router violations in the south band $depth um, $count"
}

# Global-route congestion near the south edge
# The global router writes a congestion report only while overflow is left. Each entry
# ends with a line "bbox = ( x0, y0 ) - ( x1, y1 ) on Layer NAME" in microns.
set congestion_reports [lsort [glob -nocomplain -directory $report_dir 5_1_congestion*.rpt]]
if {![llength $congestion_reports]} {
    puts "risks: global-route congestion near the south edge, not measured (no 5_1_congestion*.rpt in $report_dir)"
}
foreach report $congestion_reports {
    set channel [open $report]
    set entries 0
    set boxes {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*violation type:} $line]} {
            incr entries
        } elseif {[regexp {bbox\s*=\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*on Layer\s+(\S+)} \
                $line -> x0 y0 x1 y1 name]} {
            lappend boxes [list $name [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
                [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]]
        } elseif {[string match *bbox* $line]} {
            give_up "unreadable line in $report: $line"
        }
    }
    close $channel
    if {$entries != [llength $boxes]} {
        give_up "$report has $entries entries but [llength $boxes] boxes"
    }
    puts "risks: congested gcells in [file tail $report], $entries"
    foreach depth $bands {
        set count 0
        foreach box $boxes {
            if {[in_band {*}[lrange $box 1 end] $depth]} {
                incr count
            }
        }
        puts "risks: congested gcells in [file tail $report], south band $depth um, $count"
    }
}

# Risk 2: retire line fan-out
# Each bit of retire_line passes its input buffer and any hold cells to its pin register,
# whose output is spread by buffers and inverters over the compare and mark logic of the
# open footprints.
proc lib_cell_of {inst} {
    global lib_cells
    set master [[$inst getMaster] getName]
    if {![info exists lib_cells($master)]} {
        set found [get_lib_cells -quiet */$master]
        set lib_cells($master) [expr {[llength $found] ? [lindex $found 0] : ""}]
    }
    return $lib_cells($master)
}

proc is_tree_cell {inst} {
    set cell [lib_cell_of $inst]
    return [expr {$cell ne "" && ([$cell is_buffer] || [$cell is_inverter])}]
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Buffers and inverters hung on a net, as a dict of cells, levels, largest fan-out, wire
# length (um), the input pins it ends on, and the scan-in pins and output ports apart.
# A branch that leads to scan alone counts with the scan and not with the tree.
proc spread {net} {
    set result [dict create cells 0 levels 0 fanout 0 wire 0.0 loads {} scan {}]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        dict set result wire [um [$wire getLength]]
    }
    set sinks 0
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT"} {
            incr sinks
            dict lappend result scan $bterm
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        incr sinks
        set inst [$iterm getInst]
        set next [output_net $inst]
        if {[is_tree_cell $inst] && $next ne "NULL"} {
            set below [spread $next]
            if {![llength [dict get $below loads]]} {
                dict lappend result scan {*}[dict get $below scan]
                continue
            }
            dict incr result cells [expr {1 + [dict get $below cells]}]
            dict set result levels [expr {max([dict get $result levels], 1 + [dict get $below levels])}]
            dict set result fanout [expr {max([dict get $result fanout], [dict get $below fanout])}]
            dict set result wire [expr {[dict get $result wire] + [dict get $below wire]}]
            dict lappend result loads {*}[dict get $below loads]
            dict lappend result scan {*}[dict get $below scan]
        } elseif {[[$iterm getMTerm] getName] eq "SI"} {
            dict lappend result scan $iterm
        } else {
            dict lappend result loads $iterm
        }
    }
    dict set result fanout [expr {max([dict get $result fanout], $sinks)}]
    return $result
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc sta_pin {name} {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        give_up "the timer finds no single pin $name"
    }
    return $pin
}

proc worst_path {scene path_delay arguments} {
    set paths [find_timing_paths {*}$arguments -path_delay $path_delay -scene $scene -group_path_count 1]
    if {![llength $paths]} {
        return ""
    }
    return [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set ports [dict create]
foreach bterm [$block getBTerms] {
    if {[regexp {^retire_line\[([0-9]+)\]$} [$bterm getName] -> bit]} {
        dict set ports $bit $bterm
    }
}
if {![dict size $ports]} {
    give_up "no retire_line port in $layout"
}

set worst [dict create]
proc keep_worst {key value bit} {
    global worst
    if {$value eq ""} {
        give_up "no timed path for $key on retire_line\[$bit\]"
    }
    if {![dict exists $worst $key] || $value < [lindex [dict get $worst $key] 0]} {
        dict set worst $key [list $value $bit]
    }
}

set totals [dict create loads 0 scan 0 cells 0 wire 0.0 registers 0 input_cells 0]
set most [dict create loads {0 -} least_loads {} cells {0 -} levels {0 -} fanout {0 -} wire {0 -} registers {0 -} input_cells {0 -}]
proc keep_most {key value bit} {
    global most
    if {$value > [lindex [dict get $most $key] 0]} {
        dict set most $key [list $value $bit]
    }
}

foreach bit [lsort -integer [dict keys $ports]] {
    set port [dict get $ports $bit]
    set port_net [$port getNet]
    if {$port_net eq "NULL"} {
        give_up "retire_line\[$bit\] is not connected"
    }

    # Port to pin register
    set input [spread $port_net]
    set register_pins [dict get $input loads]
    if {[llength $register_pins] != 1} {
        give_up "retire_line\[$bit\] reaches [llength $register_pins] pins past its buffers, not one pin register"
    }
    set register [[lindex $register_pins 0] getInst]
    set register_cell [lib_cell_of $register]
    if {$register_cell eq "" || ![get_property $register_cell is_sequential]} {
        give_up "retire_line\[$bit\] ends on [$register getName], which is no register"
    }
    set register_output [output_net $register]
    if {$register_output eq "NULL"} {
        give_up "pin register [$register getName] drives nothing"
    }

    # Pin register to its loads
    set tree [spread $register_output]
    set functional [dict get $tree loads]
    set scan [llength [dict get $tree scan]]
    if {![llength $functional]} {
        give_up "pin register [$register getName] of retire_line\[$bit\] reaches no logic"
    }

    # Timing at SS and FF
    set port_pin [get_ports -quiet [$port getName]]
    if {[llength $port_pin] != 1} {
        give_up "the timer finds no port [$port getName]"
    }
    set output_pin [sta_pin [pin_name [lindex [lmap iterm [$register getITerms] \
        {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]]]
    set load_pins [lmap iterm $functional {sta_pin [pin_name $iterm]}]
    set input_setup [worst_path SS max [list -from $port_pin]]
    set input_hold [worst_path FF min [list -from $port_pin]]
    set reached [find_timing_paths -from $output_pin -through $load_pins -path_delay max -scene SS \
        -group_path_count 100000 -endpoint_path_count 1]
    if {![llength $reached]} {
        give_up "no timed path from [$register getName] through its loads"
    }
    set setup [sta::time_sta_ui [[lindex $reached 0] slack]]
    set hold [worst_path FF min [list -from $output_pin -through $load_pins]]
    keep_worst input_setup $input_setup $bit
    keep_worst input_hold $input_hold $bit
    keep_worst setup $setup $bit
    keep_worst hold $hold $bit

    set loads [llength $functional]
    set registers [llength $reached]
    puts "fanout: retire_line\[$bit\] register [$register getName], [dict get $input cells] cells before it;\
        $loads loads, $scan scan, $registers registers, [dict get $tree cells] buffers and inverters\
        in [dict get $tree levels] levels, largest fan-out [dict get $tree fanout],\
        wire [format %.1f [dict get $tree wire]] um; setup [format %.1f $setup] ps at SS,\
        hold [format %.1f $hold] ps at FF; from the port setup [format %.1f $input_setup] ps,\
        hold [format %.1f $input_hold] ps"

    dict incr totals loads $loads
    dict incr totals scan $scan
    dict incr totals cells [dict get $tree cells]
    dict incr totals registers $registers
    dict incr totals input_cells [dict get $input cells]
    dict set totals wire [expr {[dict get $totals wire] + [dict get $tree wire]}]
    keep_most loads $loads $bit
    keep_most cells [dict get $tree cells] $bit
    keep_most levels [dict get $tree levels] $bit
    keep_most fanout [dict get $tree fanout] $bit
    keep_most wire [dict get $tree wire] $bit
    keep_most registers $registers $bit
    keep_most input_cells [dict get $input cells] $bit
    if {[dict get $most least_loads] eq "" || $loads < [lindex [dict get $most least_loads] 0]} {
        dict set most least_loads [list $loads $bit]
    }
}

proc bit_of {key} {
    global most
    return "retire_line\[[lindex [dict get $most $key] 1]\]"
}

set bits [dict size $ports]
puts "risks: retire_line bits, $bits"
puts "risks: retire_line loads, [dict get $totals loads] in all"
puts "risks: retire_line loads per bit, at most [lindex [dict get $most loads] 0] ([bit_of loads])"
puts "risks: retire_line loads per bit, at least [lindex [dict get $most least_loads] 0] ([bit_of least_loads])"
puts "risks: retire_line registers reached per bit, at most [lindex [dict get $most registers] 0] ([bit_of registers])"
puts "risks: retire_line registers reached, [dict get $totals registers] in all"
puts "risks: retire_line scan loads (scan-in pins and ports), [dict get $totals scan] in all"
puts "risks: retire_line buffers and inverters after the pin registers, [dict get $totals cells] in all"
puts "risks: retire_line buffers and inverters per bit, at most [lindex [dict get $most cells] 0] ([bit_of cells])"
puts "risks: retire_line levels of buffers and inverters, at most [lindex [dict get $most levels] 0] ([bit_of levels])"
puts "risks: retire_line largest fan-out of one net, [lindex [dict get $most fanout] 0] ([bit_of fanout])"
puts "risks: retire_line wire after the pin registers, [format %.1f [dict get $totals wire]] um in all"
puts "risks: retire_line wire per bit, at most [format %.1f [lindex [dict get $most wire] 0]] um ([bit_of wire])"
puts "risks: retire_line cells between port and pin register, [dict get $totals input_cells] in all"
puts "risks: retire_line cells between port and pin register per bit, at most [lindex [dict get $most input_cells] 0] ([bit_of input_cells])"
foreach key {setup hold input_setup input_hold} label {
    "setup slack at SS, pin register to its loads"
    "hold slack at FF, pin register to its loads"
    "setup slack at SS, port to pin register"
    "hold slack at FF, port to pin register"
} {
    lassign [dict get $worst $key] value bit
    puts "risks: retire_line $label, [format %.1f $value] ps (retire_line\[$bit\])"
}
