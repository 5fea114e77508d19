# Spare cells of a layout by kind and place, their connections, and their reach from the clk registers

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set limit_um 30.0
set from_def [expr {[file extension $layout] ne ".odb"}]
set placed_states {PLACED LOCKED FIXED}
set violations {}

proc violation {rule inst text} {
    lappend ::violations $rule
    puts "spares: violation of the $rule rule, [$inst getName]: $text"
}

proc is_supply {iterm} {
    expr {[[$iterm getMTerm] getSigType] in {POWER GROUND}}
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm getIoType] eq "INPUT" && ![is_supply $iterm] ? $iterm : [continue]}
    }
}

proc net_loads {net} {
    lmap iterm [$net getITerms] {
        expr {[$iterm getIoType] eq "OUTPUT" || [is_supply $iterm] ? [continue] : $iterm}
    }
}

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# TIELO or TIEHI when a tie cell drives the net
proc tie_of {net} {
    if {$net eq "NULL"} {
        return ""
    }
    set driver [driver_of $net]
    if {$driver ne "NULL" && [regexp {^(TIELO|TIEHI)} [[$driver getMaster] getName] -> tie]} {
        return $tie
    }
    return ""
}

# What drives a net from behind single-input cells: an input port, a cell or nothing, and
# the number of inverters on the way
proc source_of {net} {
    set inversions 0
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list port [$bterm getName] $inversions]
            }
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none "" $inversions]
        }
        set master [[$driver getMaster] getName]
        set inputs [input_iterms $driver]
        if {[llength $inputs] != 1 || [regexp {^(SDF|DFF|TIE)} $master]} {
            return [list cell $driver $inversions]
        }
        if {[regexp {^(INV|CKINV)} $master]} {
            incr inversions
        }
        set net [[lindex $inputs 0] getNet]
    }
    return [list none "" $inversions]
}

# Loads of a flop output, followed forward through single-input cells. Returns the number
# of scan inputs and scan_out ports reached, and every other load.
proc scan_loads {net depth} {
    set reached 0
    set others {}
    if {$depth > 32} {
        return [list 0 [list "a chain of more than 32 cells"]]
    }
    foreach bterm [$net getBTerms] {
        if {[regexp {^scan_out\[[0-9]+\]$} [$bterm getName]]} {
            incr reached
        } else {
            lappend others "port [$bterm getName]"
        }
    }
    foreach iterm [net_loads $net] {
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[is_scan_flop $master] && [[$iterm getMTerm] getName] eq "SI"} {
            incr reached
        } elseif {[llength [input_iterms $inst]] == 1 && ![regexp {^(SDF|DFF|TIE)} $master]} {
            set next [output_net $inst]
            if {$next eq "NULL"} {
                lappend others "[pin_name $iterm], which drives nothing"
                continue
            }
            lassign [scan_loads $next [expr {$depth + 1}]] count more
            incr reached $count
            lappend others {*}$more
        } else {
            lappend others [pin_name $iterm]
        }
    }
    return [list $reached $others]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc um {value} {
    format %.2f [expr {$value / double($::dbu)}]
}

# Spares by name
set spares {}
set groups [dict create]
set kinds [dict create]
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name]} {
        continue
    }
    lappend spares $inst
    if {[regexp {^spare_((?:c|ch|ring)[0-9]+)_([a-z][a-z0-9]*)_[0-9]+$} $name -> group kind]} {
        if {$kind in {tielo tiehi}} {
            set kind tie
        }
        dict lappend groups $group $kind
        dict incr kinds $kind
    } else {
        violation group $inst "name not of the form spare_<group>_<kind>_<n>"
    }
}
set spares [lmap pair [lsort -dictionary -index 0 [lmap inst $spares { list [$inst getName] $inst }]] { lindex $pair 1 }]

# List
puts "spares: name, master, centre x and y (um), placement status"
foreach inst $spares {
    lassign [centre $inst] x y
    puts "spares: cell [$inst getName] [[$inst getMaster] getName] [um $x] [um $y] [$inst getPlacementStatus]"
}
foreach kind [lsort [dict keys $kinds]] {
    puts "spares: kind $kind [dict get $kinds $kind]"
}
foreach group [lsort -dictionary [dict keys $groups]] {
    if {"tie" ni [dict get $groups $group]} {
        puts "spares: violation of the group rule, group $group has no tie cell spare_${group}_tielo_0 or spare_${group}_tiehi_0"
        lappend violations group
    }
}

# Rules
set gates {}
set clk_flops {}
set ring_flops {}
foreach inst $spares {
    set master [[$inst getMaster] getName]
    set status [$inst getPlacementStatus]

    if {[regexp {^(TIELO|TIEHI)} $master]} {
        set rule tie
        set net [output_net $inst]
        if {$net ne "NULL"} {
            foreach bterm [$net getBTerms] {
                violation tie $inst "net [$net getName] reaches port [$bterm getName]"
            }
            foreach iterm [net_loads $net] {
                if {![string match spare_* [[$iterm getInst] getName]] || [$iterm getIoType] ne "INPUT"} {
                    violation tie $inst "net [$net getName] loads [pin_name $iterm], not a spare cell's input"
                }
            }
        }

    } elseif {[regexp {^(SDF|DFF)} $master]} {
        set rule flop
        if {[regexp {^SDFH} $master]} {
            set clock clk
            set tied {D}
            lappend clk_flops $inst
        } elseif {[regexp {^DFFASRHQN} $master]} {
            set clock ring_clk
            set tied {D SETN RESETN}
            lappend ring_flops $inst
        } else {
            violation flop $inst "no rule for a spare flop of master $master"
            continue
        }

        # Set and clear are active low, so only a tie-high cell holds them inactive.
        foreach pin $tied {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            set tie [tie_of $net]
            if {$tie eq ""} {
                violation flop $inst "$pin on [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}], not on a tie cell"
            } elseif {$pin in {SETN RESETN} && $tie ne "TIEHI"} {
                violation flop $inst "$pin on net [$net getName] of a $tie cell, which holds it active"
            }
        }

        set net [[$inst findITerm CLK] getNet]
        set port [expr {$net eq "NULL" ? "" : [clock_port_of $inst]}]
        if {$port ne $clock} {
            violation flop $inst "CLK traced to '$port', not to port $clock"
        }

        set net [output_net $inst]
        lassign [expr {$net eq "NULL" ? {0 {}} : [scan_loads $net 0]}] reached others
        foreach other $others {
            violation flop $inst "QN reaches $other, not a scan input or scan_out port"
        }

        if {$clock eq "clk"} {
            if {!$reached} {
                violation flop $inst "QN reaches no scan input or scan_out port, so the flop is on no chain"
            }
            lassign [source_of [[$inst findITerm SE] getNet]] type source inversions
            if {$type eq "port" && $source eq "scan_en" && $inversions % 2} {
                violation flop $inst "SE inverted from port scan_en, through $inversions inverters"
            } elseif {$type ne "port" || $source ne "scan_en"} {
                violation flop $inst "SE traced to [expr {$type eq "cell" ? [$source getName] : $type eq "port" ?
                    "port $source" : "no driver"}], not to port scan_en"
            }
            lassign [source_of [[$inst findITerm SI] getNet]] type source inversions
            if {!($type eq "port" && [string match {scan_in\[*\]} $source])
                && !($type eq "cell" && [is_scan_flop [[$source getMaster] getName]])} {
                violation flop $inst "SI is not driven by a scan flop or a scan_in port"
            }
        }
        if {[$inst isDoNotTouch]} {
            violation flop $inst "dont_touch is set, so the clock tree builder and repair cannot use it"
        }

    } else {
        set rule gate
        lappend gates $inst
        foreach iterm [signal_inputs $inst] {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                violation gate $inst "input [[$iterm getMTerm] getName] open"
            } elseif {[tie_of $net] eq ""} {
                violation gate $inst "input [[$iterm getMTerm] getName] on net [$net getName], not on a tie cell"
            }
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm getIoType] ne "OUTPUT" || [is_supply $iterm] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set net [$iterm getNet]
            set loads [concat [lmap bterm [$net getBTerms] { list "port [$bterm getName]" }] \
                [lmap load [net_loads $net] { pin_name $load }]]
            if {[llength $loads]} {
                violation gate $inst "output [[$iterm getMTerm] getName] drives net [$net getName] with\
                    [llength $loads] loads, such as [lindex $loads 0]"
            }
        }
        if {![$inst isDoNotTouch]} {
            violation gate $inst "dont_touch is not set[expr {$from_def ? ", and a DEF does not carry it" : ""}]"
        }
    }

    if {$status ni $placed_states} {
        violation $rule $inst "placement status $status"
    }
}

# Spacing
# Every register of the clk domain that is not a spare, against the nearest spare gate and
# the nearest clk spare flop
set gate_points [lmap inst $gates { centre $inst }]
set flop_points [lmap inst $clk_flops { centre $inst }]

proc nearest {x y points} {
    set best -1
    set index -1
    set position 0
    foreach point $points {
        set distance [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$best < 0 || $distance < $best} {
            set best $distance
            set index $position
        }
        incr position
    }
    list $best $index
}

set registers 0
set worst_gate {-1 "" -1}
set worst_flop {-1 "" -1}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![regexp {^(SDF|DFF)} [$master getName]] || [string match spare_* [$inst getName]]} {
        continue
    }
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL" || [clock_port_of $inst] ne "clk"} {
        continue
    }
    incr registers
    lassign [centre $inst] x y
    if {[llength $gate_points]} {
        lassign [nearest $x $y $gate_points] distance index
        if {$distance > [lindex $worst_gate 0]} {
            set worst_gate [list $distance [$inst getName] $index]
        }
    }
    if {[llength $flop_points]} {
        lassign [nearest $x $y $flop_points] distance index
        if {$distance > [lindex $worst_flop 0]} {
            set worst_flop [list $distance [$inst getName] $index]
        }
    }
}

# Figures
set failures {}
set gate_spacing ""
set flop_spacing ""
if {!$registers} {
    lappend failures "no register of the clk domain found"
}
foreach {kind count worst cells figure} [list gate [llength $gates] $worst_gate $gates gate_spacing \
        "clk flop" [llength $clk_flops] $worst_flop $clk_flops flop_spacing] {
    if {!$count} {
        lappend failures "no spare $kind"
        continue
    }
    if {!$registers} {
        continue
    }
    lassign $worst distance register index
    set $figure [expr {$distance / double($dbu)}]
    puts "spares: farthest clk register from a spare $kind: $register, [um $distance] um from\
        [[lindex $cells $index] getName]"
    if {[set $figure] > $limit_um} {
        lappend failures "spare $kind spacing [format %.2f [set $figure]] um above $limit_um um at $register"
    }
}
if {![llength $ring_flops]} {
    lappend failures "no spare ring_clk flop"
}

puts "spares: [llength $spares] spare cells in [dict size $groups] groups, $registers clk registers"
puts "FIGURE spare_cells [llength $spares]"
puts "FIGURE spare_gates [llength $gates]"
puts "FIGURE spare_flops [llength $clk_flops]"
puts "FIGURE spare_ring_flops [llength $ring_flops]"
if {$gate_spacing ne ""} {
    puts "FIGURE spare_gate_spacing_um [format %.2f $gate_spacing]"
}
if {$flop_spacing ne ""} {
    puts "FIGURE spare_flop_spacing_um [format %.2f $flop_spacing]"
}
puts "FIGURE spare_rule_violations [llength $violations]"

foreach rule {gate flop tie group} {
    set count [llength [lsearch -all -exact $violations $rule]]
    if {$count} {
        lappend failures "$count [expr {$count == 1 ? "violation" : "violations"}] of the $rule rule"
    }
}
if {[llength $failures]} {
    puts "spares: FAIL, [join $failures {, }] ($layout)"
    exit 1
}
puts "spares: PASS, [llength $gates] gates, [llength $clk_flops] clk flops and [llength $ring_flops] ring_clk flops,\
    spacing [format %.2f $gate_spacing] and [format %.2f $flop_spacing] um of at most $limit_um um ($layout)"
