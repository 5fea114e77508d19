# Lemon-IPF floorplan: outline, macros, pins and power grid

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

read_libraries
read_verilog $synth_netlist
link_design $design
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Macro derates
# The constraints derate the typical-only macros by master. A master that their list misses
# would be timed with the cells' derate and no message, so the flow stops on it.
set derated [lmap cell [expr {[info exists typical_only] ? $typical_only : {}}] { get_name $cell }]
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock] && ($master_name ni $macro_masters || $master_name ni $derated)} {
        error "floorplan: macro master $master_name of [$inst getName] is not in the layout's list\
            ($macro_masters) or not derated by $flow_sdc ($derated)"
    }
}

# Core size
# Flops are counted at the size of the scan flop that replaces them after the floorplan.
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    set twin [scan_twin [$master getName]]
    if {$twin ne ""} {
        set scan_master [$db findMaster $twin]
        set twin_area [expr {[$scan_master getWidth] * [$scan_master getHeight] / double($dbu * $dbu)}]
        set scan_area [expr {$scan_area + $twin_area - $area}]
    }
}
set needed [expr {($cell_area + $scan_area + $macro_area) / $target_utilization}]

set row_height 0.27
set site_width 0.054
set footprint_width 16.72
set footprint_row [expr {12 * $footprint_width + 6 * $footprint_channel}]
set ratio $aspect_ratio
set core_width [expr {sqrt($needed * $ratio)}]
# A small netlist leaves the outline too narrow for the macro row: narrow the pin channels
# first, then stretch the outline up to the largest aspect ratio allowed.
while {$core_width < $footprint_row + 2 * $macro_halo && $footprint_channel > $least_footprint_channel} {
    set footprint_channel [expr {$footprint_channel - 0.5}]
    set footprint_row [expr {12 * $footprint_width + 6 * $footprint_channel}]
}
if {$core_width < $footprint_row + 2 * $macro_halo} {
    set ratio [expr {min($max_aspect_ratio, pow($footprint_row + 2 * $macro_halo, 2) / $needed)}]
    set core_width [expr {sqrt($needed * $ratio)}]
}
if {$core_width < $footprint_row + 2 * $macro_halo} {
    error "floorplan: a core of [format %.0f $needed] um2 at $max_aspect_ratio:1 is narrower than the macro row ([format %.2f $footprint_row] um)"
}
# The height is a multiple of eight rows, so the macro row under the north edge has its
# M4 pins on the M4 tracks (0.048 um pitch) and the placer need not move it.
set core_height [expr {8 * $row_height * round($core_width / $ratio / (8 * $row_height))}]
set core_width [expr {$site_width * round($core_width / $site_width)}]

# From RTL freeze on the outline is fixed; the derivation above is still printed
if {[info exists frozen_core]} {
    puts "floorplan: derived core [format %.3f $core_width] x [format %.3f $core_height] um,\
        frozen core [lindex $frozen_core 0] x [lindex $frozen_core 1] um"
    lassign $frozen_core core_width core_height
    set ratio [expr {$core_width / $core_height}]
}
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]

puts "floorplan: cells [format %.1f $cell_area] um2 + scan flops [format %.1f $scan_area] um2\
    + macros [format %.1f $macro_area] um2 = [format %.1f [expr {$cell_area + $scan_area + $macro_area}]] um2"
puts "floorplan: at [expr {round($target_utilization * 100)}]% the core needs [format %.1f $needed] um2;\
    at [format %.2f $ratio]:1 that is [format %.3f $core_width] x [format %.3f $core_height] um\
    ([format %.1f [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]% used)"
puts "floorplan: macro row [format %.2f $footprint_row] um with [format %.1f $footprint_channel] um pin channels"

initialize_floorplan -site $site \
    -die_area [list 0 0 $die_width $die_height] \
    -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/make_tracks.tcl
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$core_margin + $core_width}]
set core_uy [expr {$core_margin + $core_height}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set centre_y [expr {($core_ly + $core_uy) / 2.0}]

# Footprint macros
# One row flush with the north edge, bank 0 to bank 3 from west to east. Each pair is
# mirrored (MY, then R0) so that both macros' pins face the channel between them.
proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [$inst getName]
        }
    }
    return [lsort -dictionary $found]
}

# A layout variant with other footprint macros places them itself.
if {[llength [info procs variant_place_footprints]]} {
    variant_place_footprints
} else {
    set footprints [macros_of fakeram_256x64]
    if {[llength $footprints] != 12} {
        error "floorplan: expected 12 fakeram_256x64 macros, found [llength $footprints]"
    }
    set x [expr {$centre_x - $footprint_row / 2.0}]
    set y [expr {$core_uy - 42.0}]
    foreach {west east} $footprints {
        place_macro -macro_name $west -location [list $x $y] -orientation MY
        set x [expr {$x + $footprint_width + $footprint_channel}]
        place_macro -macro_name $east -location [list $x $y] -orientation R0
        set x [expr {$x + $footprint_width}]
    }
}

# Pin columns on the M3 tracks
# Every macro has its signal pins in a narrow M4 column on one edge, and the router ends
# each access wire on an M3 track. Where no track crosses the column, the wire overshoots
# the pin towards the macro's own supply stripes and breaks M4 spacing. The column of a
# mirrored macro lies on its east edge, that of an unmirrored one on its west edge.
set m3_grid [$block findTrackGrid [[$db getTech] findLayer M3]]
lassign [$m3_grid getGridPatternX 0] m3_origin m3_count m3_step

proc pin_column {master_name orientation} {
    set master [[ord::get_db] findMaster $master_name]
    set lo ""
    set hi ""
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
            continue
        }
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {$lo eq "" || [$box xMin] < $lo} {
                    set lo [$box xMin]
                }
                if {$hi eq "" || [$box xMax] > $hi} {
                    set hi [$box xMax]
                }
            }
        }
    }
    if {$orientation eq "MY"} {
        set width [$master getWidth]
        return [list [expr {$width - $hi}] [expr {$width - $lo}]]
    }
    return [list $lo $hi]
}

# Offset in database units from the west edge of a macro's pin column at x (um) to the
# first M3 track inside it, or -1 if none falls inside
proc track_inside_column {master_name orientation x} {
    global dbu m3_origin m3_step
    lassign [pin_column $master_name $orientation] lo hi
    set west [expr {round($x * $dbu) + $lo}]
    set east [expr {round($x * $dbu) + $hi}]
    set track [expr {$m3_origin + $m3_step * int(ceil(($west - $m3_origin) / double($m3_step)))}]
    if {$track > $east} {
        return -1
    }
    return [expr {$track - $west}]
}

# Filter and queue macros
# Two mirrored pairs side by side at the centre, lifted off the south edge so that the
# port registers and pin routes keep a clear band along it. Each pair moves by less than
# half a track so that an M3 track crosses the west macro's pin column
# $regfile_track_inset from its west edge; the east macro's column lies a whole number of
# tracks and a few nanometres further on.
set regfile_width 8.36
set regfile_pair [expr {2 * $regfile_width + $regfile_channel}]
set x [expr {$centre_x - $regfile_pair - $regfile_pair_gap / 2.0}]
set y [expr {0.048 * round(($core_ly + $regfile_lift) / 0.048)}]
foreach pattern {u_filter?u_filter_ram u_queue?u_queue_ram} master {fakeregfile_128x64 fakeregfile_64x64} {
    set pair [lsearch -all -inline [macros_of $master] $pattern*]
    if {[llength $pair] != 2} {
        error "floorplan: expected two $master macros under $pattern, found {$pair}"
    }
    lassign [pin_column $master MY] column_lo
    set wanted [expr {round($x * $dbu) + $column_lo + round($regfile_track_inset * $dbu)}]
    set miss [expr {($wanted - $m3_origin) % $m3_step}]
    if {$miss > $m3_step / 2} {
        set miss [expr {$miss - $m3_step}]
    }
    set x [expr {(round($x * $dbu) - $miss) / double($dbu)}]
    place_macro -macro_name [lindex $pair 0] -location [list $x $y] -orientation MY
    set x [expr {$x + $regfile_width + $regfile_channel}]
    place_macro -macro_name [lindex $pair 1] -location [list $x $y] -orientation R0
    set x [expr {$x + $regfile_width + $regfile_pair_gap}]
}

# Each register file must have an M3 track at least $least_track_inset inside its pin
# column. The footprint macros route clean wherever the row puts them (runs record 11),
# and their insets are only reported; -1 stands for no track inside.
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    set orientation [expr {[$inst getOrient] eq "MY" ? "MY" : "R0"}]
    set inset [track_inside_column [$master getName] $orientation [expr {[[$inst getBBox] xMin] / double($dbu)}]]
    lassign [pin_column [$master getName] $orientation] lo hi
    set least [expr {round($least_track_inset * $dbu)}]
    if {[string match fakeregfile* [$master getName]] && ($inset < $least || $hi - $lo - $inset < $least)} {
        error "floorplan: [$inst getName] has no M3 track at least $least_track_inset um inside its pin column (inset $inset of [expr {$hi - $lo}] nm)"
    }
    dict lappend insets [$master getName] $inset
    $inst setPlacementStatus FIRM
}
dict for {name list} $insets {
    puts "floorplan: M3 track insets in the pin columns of $name: [join $list {, }] nm"
}

# Keep-outs
# The macros' own obstructions block M1 to M4 only, so pin nets can leave over them on
# M5 and above. Rows stop a halo short of every macro.
cut_rows -endcap_master $tap_master -halo_width_x $macro_halo -halo_width_y $macro_halo

# Pins
proc place_edge_pins {names layer edge from to} {
    set count [llength $names]
    set step [expr {$count > 1 ? ($to - $from) / double($count - 1) : 0}]
    set position $from
    foreach name $names {
        if {$edge eq "south"} {
            set location [list $position 0]
        } else {
            set location [list 0 $position]
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        set position [expr {$position + $step}]
    }
}

proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# South edge, west to east: predict, prefetch and retire, each over the logic it serves
set predict_pins [concat [bus pred_valid 2] [bus pred_target_0 48] [bus pred_target_1 48]]
set prefetch_pins [concat [bus pf_valid 2] [bus pf_ready 2] [bus pf_line_0 42] [bus pf_line_1 42]]
set retire_pins [concat [bus retire_valid 2] [bus retire_target_0 48] [bus retire_target_1 48] \
    retire_line_valid [bus retire_line 42]]
place_edge_pins $predict_pins $south_pin_layer south \
    [expr {$core_lx + 0.04 * $core_width}] [expr {$core_lx + 0.30 * $core_width}]
place_edge_pins $prefetch_pins $south_pin_layer south \
    [expr {$centre_x - 0.10 * $core_width}] [expr {$centre_x + 0.10 * $core_width}]
place_edge_pins $retire_pins $south_pin_layer south \
    [expr {$core_lx + 0.70 * $core_width}] [expr {$core_lx + 0.96 * $core_width}]

# West edge: clocks and resets at mid-height, the ring around them, scan below. All stay
# south of the macro row.
set row_bottom [expr {$core_uy - 42.0 - $macro_halo}]
set ring_span [expr {$row_bottom - 2.0 - ($centre_y + 3.0)}]
place_edge_pins {rst_n clk ring_clk ring_rst_n} $west_pin_layer west \
    [expr {$centre_y - 1.5}] [expr {$centre_y + 1.5}]
place_edge_pins [concat ring_out_valid [bus ring_out_packet 48]] $west_pin_layer west \
    [expr {$centre_y + 3.0}] [expr {$centre_y + 3.0 + $ring_span}]
place_edge_pins [concat [bus ring_in_packet 48] ring_in_valid] $west_pin_layer west \
    [expr {$centre_y - 3.0 - $ring_span}] [expr {$centre_y - 3.0}]
place_edge_pins [concat [bus scan_in 16] [bus scan_out 16] scan_en] $west_pin_layer west \
    [expr {$core_ly + 4.0}] [expr {$centre_y - 5.0 - $ring_span}]

# Power grid
source [file join [file dirname [info script]] pdn.tcl]

write_db $layout_dir/2_floorplan.odb
