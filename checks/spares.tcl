# Spare cells of a layout by kind and place, their connections, and their reach from the clk registers

source [file join [file dirname [info script]] read_layout.tcl]
source [file join [file dirname [info script]] .. flow scan.tcl]

set limit_um 30.0
# A layout may ask for its ring spare flops in one flavour (L, R or SL)
set ring_flavour [expr {[info exists ::env(SPARES_RING_FLAVOUR)] ? $::env(SPARES_RING_FLAVOUR) : ""}]
set from_def [expr {[file extension $layout] ne ".odb"}]
set placed_states {PLACED LOCKED FIXED}
set violations {}

proc violation {rule inst text} {
    lappend ::violations $rule
    puts "spares: violation of the $rule rule, [$inst getName]: $text"
}

proc map_violation {text} {
    lappend ::violations map
    puts "spares: violation of the map rule, $text"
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

# Logic of a spare gate master, as an expression over its input pins
proc gate_function {master} {
    set functions {
        INV   {!$A}
        BUF   {$A}
        AND2  {$A && $B}
        NAND2 {!($A && $B)}
        NOR2  {!($A || $B)}
        XOR2  {$A ^ $B}
        OA21  {($A1 || $A2) && $B}
        AOI22 {!($A1 && $A2 || $B1 && $B2)}
        OAI22 {!(($A1 || $A2) && ($B1 || $B2))}
    }
    if {[regexp {^([A-Z0-9]+?)x} $master -> base] && [dict exists $functions $base]} {
        return [dict get $functions $base]
    }
    return ""
}

proc gate_output {function values} {
    dict with values {}
    expr $function
}

# Free inputs that can still change the output while the tied inputs hold their values
proc reaching {function tied free} {
    set reached {}
    for {set code 0} {$code < (1 << [llength $free])} {incr code} {
        set values $tied
        set bit 0
        foreach pin $free {
            dict set values $pin [expr {($code >> $bit) & 1}]
            incr bit
        }
        set output [gate_output $function $values]
        foreach pin $free {
            set flipped [dict replace $values $pin [expr {![dict get $values $pin]}]]
            if {$pin ni $reached && [gate_output $function $flipped] != $output} {
                lappend reached $pin
            }
        }
    }
    return $reached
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

# Spare map
# After a metal-only ECO, SPARE_MAP names the ECO's mapping file, with one line per spare
# that it used: name, master, function, x and y, distance. The spares named there are judged
# as used, and the spacing is taken over the spares left.
set mapped [dict create]
set map ""
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set map $::env(SPARE_MAP)
    if {[catch {open $map} channel]} {
        puts "spares: FAIL, cannot read the spare map $map"
        exit 2
    }
    set by_name [dict create]
    foreach inst $spares {
        dict set by_name [$inst getName] $inst
    }
    set decimal {^[0-9]+(\.[0-9]+)?$}
    set number 0
    while {[gets $channel line] >= 0} {
        incr number
        set fields [regexp -all -inline {\S+} $line]
        if {![llength $fields] || [string index [lindex $fields 0] 0] eq "#"} {
            continue
        }
        lassign $fields name master function x y distance
        set actual [expr {[dict exists $by_name $name] ? [[[dict get $by_name $name] getMaster] getName] : ""}]
        if {[llength $fields] != 6 || ![regexp $decimal $x] || ![regexp $decimal $y] || ![regexp $decimal $distance]} {
            map_violation "line $number '[string trim $line]' is not <spare> <master> <function> <x um> <y um> <distance um>"
        } elseif {![dict exists $by_name $name]} {
            map_violation "line $number names $name, which is no spare cell of the layout"
        } elseif {[dict exists $mapped $name]} {
            map_violation "line $number names $name a second time"
        } elseif {$master ne $actual} {
            map_violation "line $number gives $name as $master, but the cell is $actual"
        } elseif {[regexp {^(TIELO|TIEHI)} $master]} {
            map_violation "line $number names the tie cell $name, which is not a spare to use"
        } else {
            dict set mapped $name $function
            puts "spares: used $name $master $function"
        }
    }
    close $channel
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
        set used [dict exists $mapped [$inst getName]]
        if {[regexp {^SDFH} $master]} {
            set clock clk
            set tied {D}
            if {!$used} {
                lappend clk_flops $inst
            }
        } elseif {[regexp {^DFFASRHQN} $master]} {
            set clock ring_clk
            set tied {D SETN RESETN}
            if {!$used} {
                lappend ring_flops $inst
            }
            if {$ring_flavour ne "" && ![string match *_ASAP7_75t_$ring_flavour $master]} {
                violation flop $inst "master $master, not of the $ring_flavour flavour that the layout asks for"
            }
        } else {
            violation flop $inst "no rule for a spare flop of master $master"
            continue
        }

        # Set and clear are active low, so only a tie-high cell holds them inactive.
        foreach pin $tied {
            set iterm [$inst findITerm $pin]
            set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
            set tie [tie_of $net]
            if {$used && $pin eq "D"} {
                if {$net eq "NULL" || $tie ne ""} {
                    violation map $inst "mapped, but D is [expr {$net eq "NULL" ? "open" : "on net [$net getName] of a $tie cell"}],\
                        so the flop is not in use"
                }
            } elseif {$tie eq ""} {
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
        # A used flop may drive functional loads, but a clk flop must stay on its chain.
        if {!$used} {
            foreach other $others {
                violation flop $inst "QN reaches $other, not a scan input or scan_out port"
            }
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
        if {!$used && [$inst isDoNotTouch]} {
            violation flop $inst "dont_touch is set, so the clock tree builder and repair cannot use it"
        }

    } elseif {[dict exists $mapped [$inst getName]]} {
        # The unused inputs of a used gate stay on ties, at values that let every used input
        # reach the output. A tie that holds a term with no used input at its neutral value
        # is therefore accepted, such as B1 on TIELO in an AOI22 that uses A1 and A2.
        set rule gate
        set tied [dict create]
        set free {}
        set open 0
        foreach iterm [signal_inputs $inst] {
            set pin [[$iterm getMTerm] getName]
            set tie [tie_of [$iterm getNet]]
            if {[$iterm getNet] eq "NULL"} {
                violation gate $inst "input $pin open"
                set open 1
            } elseif {$tie eq ""} {
                lappend free $pin
            } else {
                dict set tied $pin [expr {$tie eq "TIEHI"}]
            }
        }
        set loads 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                incr loads [llength [[$iterm getNet] getBTerms]]
                incr loads [llength [net_loads [$iterm getNet]]]
            }
        }

        set function [gate_function $master]
        if {!$loads && ![llength $free]} {
            violation map $inst "mapped, but its inputs are on ties and its output drives nothing, so the gate is not in use"
        } elseif {$function eq ""} {
            violation gate $inst "no logic known for a used gate of master $master"
        } elseif {!$open && ![llength $free]} {
            violation gate $inst "every input on a tie, so the output is constant [gate_output $function $tied]"
        } elseif {!$open} {
            set reached [reaching $function $tied $free]
            set blocked [lmap pin $free { expr {$pin in $reached ? [continue] : $pin} }]
            set controlling {}
            if {[llength $blocked]} {
                dict for {pin value} $tied {
                    set flipped [dict replace $tied $pin [expr {!$value}]]
                    if {[llength [reaching $function $flipped $free]] > [llength $reached]} {
                        lappend controlling $pin
                    }
                }
                if {![llength $controlling]} {
                    violation gate $inst "inputs [join [dict keys $tied] {, }] on ties block [join $blocked {, }]"
                }
            }
            foreach pin $controlling {
                set net [[$inst findITerm $pin] getNet]
                violation gate $inst "input $pin on net [$net getName] of a [tie_of $net] cell, a controlling value\
                    that blocks [join $blocked {, }]"
            }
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
# the nearest clk spare flop that the map leaves unused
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
if {$map ne ""} {
    puts "FIGURE spare_used [dict size $mapped]"
}
if {$gate_spacing ne ""} {
    puts "FIGURE spare_gate_spacing_um [format %.2f $gate_spacing]"
}
if {$flop_spacing ne ""} {
    puts "FIGURE spare_flop_spacing_um [format %.2f $flop_spacing]"
}
puts "FIGURE spare_rule_violations [llength $violations]"

if {$map ne "" && ![dict size $mapped]} {
    lappend failures "no used spare in the map $map"
}
foreach rule {gate flop tie group map} {
    set count [llength [lsearch -all -exact $violations $rule]]
    if {$count} {
        lappend failures "$count [expr {$count == 1 ? "violation" : "violations"}] of the $rule rule"
    }
}
set inputs [expr {$map eq "" ? $layout : "$layout, $map"}]
if {[llength $failures]} {
    puts "spares: FAIL, [join $failures {, }] ($inputs)"
    exit 1
}
if {$map ne ""} {
    puts "spares: PASS, [dict size $mapped] spares used as mapped, [llength $gates] gates, [llength $clk_flops] clk flops and\
        [llength $ring_flops] ring_clk flops left, spacing [format %.2f $gate_spacing] and [format %.2f $flop_spacing] um\
        of at most $limit_um um ($inputs)"
    exit 0
}
puts "spares: PASS, [llength $gates] gates, [llength $clk_flops] clk flops and [llength $ring_flops] ring_clk flops,\
    spacing [format %.2f $gate_spacing] and [format %.2f $flop_spacing] um of at most $limit_um um ($layout)"
