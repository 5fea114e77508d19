# Share of the M6 and M7 routing tracks that the power grid blocks

source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct 30.0
set grid_layers {M6 M7}
set supply_nets {VDD VSS}
set tech [[ord::get_db] getTech]
set core [$block getCoreArea]

# A track counts as blocked wherever a wire of the layer's least width on it would come
# closer to a grid shape than the layer's spacing. Shares are taken over track length
# inside the core, so a strap cut short over a macro blocks only its own length.
proc track_share {layer_name} {
    global block tech core supply_nets dbu
    set layer [$tech findLayer $layer_name]
    if {$layer eq "NULL"} {
        error "no layer $layer_name in the technology"
    }
    set grid [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        error "no track grid on $layer_name"
    }
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]
    if {$horizontal} {
        lassign [list [$core yMin] [$core yMax] [$core xMin] [$core xMax]] across_low across_high along_low along_high
    } else {
        lassign [list [$core xMin] [$core xMax] [$core yMin] [$core yMax]] across_low across_high along_low along_high
    }
    set tracks [lsort -integer [lmap track $tracks { expr {$track >= $across_low && $track <= $across_high ? $track : [continue]} }]]
    if {![llength $tracks]} {
        error "no $layer_name tracks inside the core"
    }
    set reach [expr {[$layer getWidth] / 2 + [$layer getSpacing]}]

    # Blocked intervals along each track, by track index
    set blocked [dict create]
    set shapes 0
    foreach name $supply_nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            error "no supply net $name"
        }
        set boxes {}
        foreach swire [$net getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia]} {
                    foreach shape [$sbox getViaBoxes] {
                        if {[[$shape getTechLayer] getName] eq $layer_name} {
                            lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                        }
                    }
                } elseif {[[$sbox getTechLayer] getName] eq $layer_name} {
                    lappend boxes [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
                }
            }
        }

        # Block pins of the supply, which may stand apart from its wires
        foreach bterm [$net getBTerms] {
            foreach bpin [$bterm getBPins] {
                foreach pin_box [$bpin getBoxes] {
                    set pin_layer [$pin_box getTechLayer]
                    if {$pin_layer ne "NULL" && [$pin_layer getName] eq $layer_name} {
                        lappend boxes [list [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
                    }
                }
            }
        }

        foreach box $boxes {
            lassign $box x0 y0 x1 y1
            incr shapes
            if {$horizontal} {
                lassign [list $y0 $y1 $x0 $x1] low high start end
            } else {
                lassign [list $x0 $x1 $y0 $y1] low high start end
            }
            set start [expr {max($start, $along_low)}]
            set end [expr {min($end, $along_high)}]
            if {$end <= $start} {
                continue
            }
            foreach track [tracks_within $tracks [expr {$low - $reach}] [expr {$high + $reach}]] {
                dict lappend blocked $track [list $start $end]
            }
        }
    }

    # Union of the intervals on each track
    set blocked_length 0
    set whole 0
    set track_length [expr {$along_high - $along_low}]
    dict for {track intervals} $blocked {
        set covered 0
        set reached -1
        foreach interval [lsort -integer -index 0 $intervals] {
            lassign $interval start end
            if {$start > $reached} {
                set covered [expr {$covered + $end - $start}]
                set reached $end
            } elseif {$end > $reached} {
                set covered [expr {$covered + $end - $reached}]
                set reached $end
            }
        }
        set blocked_length [expr {$blocked_length + $covered}]
        if {$covered == $track_length} {
            incr whole
        }
    }
    set share [expr {100.0 * $blocked_length / ($track_length * double([llength $tracks]))}]
    return [list $share [llength $tracks] [dict size $blocked] $whole $shapes]
}

# Tracks strictly inside the interval (low, high), from the sorted list
proc tracks_within {tracks low high} {
    set first [lsearch -sorted -integer -bisect $tracks $low]
    set found {}
    for {set index [expr {max($first, 0)}]} {$index < [llength $tracks]} {incr index} {
        set track [lindex $tracks $index]
        if {$track >= $high} {
            break
        }
        if {$track > $low} {
            lappend found $track
        }
    }
    return $found
}

set worst 0.0
set failed {}
foreach layer_name $grid_layers {
    if {[catch {track_share $layer_name} result]} {
        puts "grid: cannot measure $layer_name: $result"
        exit 2
    }
    lassign $result share tracks touched whole shapes
    if {!$shapes} {
        puts "grid: no VDD or VSS shape on $layer_name"
        exit 2
    }
    puts "grid: $layer_name [format %.2f $share]% of $tracks tracks in the core, $whole blocked end to end, $touched touched, $shapes shapes"
    set worst [expr {max($worst, $share)}]
    if {$share > $limit_pct} {
        lappend failed "$layer_name [format %.2f $share]%"
    }
}

puts "FIGURE grid_track_share_pct [format %.2f $worst]"
if {[llength $failed]} {
    puts "grid: FAIL, [join $failed {, }] above $limit_pct% ($layout)"
    exit 1
}
puts "grid: PASS, at most [format %.2f $worst]% on [join $grid_layers { and }], limit $limit_pct% ($layout)"
