# Lemon-IPF scan: flop swap after the floorplan, chains stitched by location after placement

# Plain rising-edge flops and their scan twins. ASAP7's SDFH has QN only, like DFFHQN,
# so the function is kept and every chain inverts at each stage.
proc scan_twin {master_name} {
    if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> drive flavour]} {
        return SDFHx${drive}_ASAP7_75t_$flavour
    }
    return ""
}

proc is_scan_flop {master_name} {
    regexp {^SDFHx[1-4]_ASAP7_75t_} $master_name
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc input_iterms {inst} {
    lmap iterm [$inst getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_port_of {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms]} {
            return [[lindex $bterms 0] getName]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match ICG* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[llength [input_iterms $driver]] == 1} {
            set net [[lindex [input_iterms $driver] 0] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# A flop whose data comes straight, or through buffers and inverters, from a flop of the
# other clock domain: the first stage of a synchronizer.
proc is_first_stage {inst domains} {
    set net [[$inst findITerm D] getNet]
    for {set depth 0} {$depth < 8 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 0
        }
        if {[dict exists $domains [$driver getName]]} {
            return [expr {[dict get $domains [$driver getName]] ne [dict get $domains [$inst getName]]}]
        }
        if {[llength [input_iterms $driver]] != 1} {
            return 0
        }
        set net [[lindex [input_iterms $driver] 0] getNet]
    }
    return 0
}

proc swap_scan_flops {} {
    set db [ord::get_db]
    set block [ord::get_db_block]
    set scan_enable [[$block findBTerm scan_en] getNet]
    set swapped 0
    set kept {}
    foreach inst [$block getInsts] {
        set master_name [[$inst getMaster] getName]
        set twin [scan_twin $master_name]
        if {$twin eq ""} {
            if {[regexp {^(DFF|SDF)} $master_name]} {
                lappend kept "[$inst getName] ($master_name)"
            }
            continue
        }
        # The scan flop has more pins than the plain one, so the master cannot simply be
        # swapped: the flop is made anew under its own name with its nets.
        set name [$inst getName]
        set nets [lmap iterm [$inst getITerms] { list [[$iterm getMTerm] getName] [$iterm getNet] }]
        odb::dbInst_destroy $inst
        set inst [odb::dbInst_create $block [$db findMaster $twin] $name]
        foreach pair $nets {
            lassign $pair pin net
            if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
                [$inst findITerm $pin] connect $net
            }
        }
        [$inst findITerm SE] connect $scan_enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for scan flops; [llength $kept] flops kept off the chains"
    foreach line $kept {
        puts "scan:   kept $line"
    }
    return $swapped
}

# Position along a Hilbert curve over a 1024 x 1024 grid of the core
proc hilbert_index {x y} {
    set index 0
    for {set size 512} {$size > 0} {set size [expr {$size / 2}]} {
        set rx [expr {($x & $size) > 0}]
        set ry [expr {($y & $size) > 0}]
        set index [expr {$index + $size * $size * ((3 * $rx) ^ $ry)}]
        if {!$ry} {
            if {$rx} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

# The buffers and tie cells that drove a port before it joined a chain go, as far as
# they now drive nothing.
proc remove_dead_drivers {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        set driver [driver_of $net]
        if {$driver ne "NULL" && [llength [input_iterms $driver]] > 1} {
            return
        }
        odb::dbNet_destroy $net
        if {$driver eq "NULL"} {
            return
        }
        set inputs [input_iterms $driver]
        set net [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
        odb::dbInst_destroy $driver
    }
}

proc port_net {name} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        error "scan: no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# Chains 0 to (count - ring chains - 1) take the clk domain, the listed ring chains the
# ring_clk domain. Each domain's flops are ordered along a Hilbert curve and cut into
# chains of equal length.
proc stitch_scan_chains {count ring_chains} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [expr {double([$core dx])}]
    set height [expr {double([$core dy])}]
    set domains [dict create]
    set members [dict create clk {} ring_clk {}]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [[$inst getMaster] getName]]} {
            continue
        }
        set port [clock_port_of $inst]
        if {$port ni {clk ring_clk}} {
            error "scan: [$inst getName] is clocked from '$port', not from clk or ring_clk"
        }
        dict set domains [$inst getName] $port
        lassign [$inst getLocation] x y
        set key [hilbert_index [expr {int(1023 * ($x - [$core xMin]) / $width)}] \
            [expr {int(1023 * ($y - [$core yMin]) / $height)}]]
        dict lappend members $port [list $key $inst]
    }

    set core_chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        if {$chain ni $ring_chains} {
            lappend core_chains $chain
        }
    }
    set report {}
    foreach {port chains} [list clk $core_chains ring_clk $ring_chains] {
        set ordered [lmap pair [lsort -integer -index 0 [dict get $members $port]] { lindex $pair 1 }]
        set total [llength $ordered]
        if {$total < [llength $chains]} {
            error "scan: $total flops in the $port domain cannot fill [llength $chains] chains"
        }
        set share [llength $chains]
        for {set position 0} {$position < $share} {incr position} {
            set chain [lindex $chains $position]
            set flops [lrange $ordered [expr {$position * $total / $share}] [expr {($position + 1) * $total / $share - 1}]]

            # No chain may end on a synchronizer's first stage, whose output would then
            # reach a port straight from the other domain.
            if {[is_first_stage [lindex $flops end] $domains]} {
                set others [lmap flop $flops { expr {[is_first_stage $flop $domains] ? [continue] : $flop} }]
                if {![llength $others]} {
                    error "scan: chain $chain holds synchronizer first stages only"
                }
                set last [lindex $others end]
                set flops [concat [lsearch -all -inline -not -exact $flops $last] [list $last]]
            }

            set net [port_net "scan_in\[$chain\]"]
            foreach flop $flops {
                set si [$flop findITerm SI]
                if {[$si getNet] ne "NULL"} {
                    $si disconnect
                }
                $si connect $net
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
                    [$flop findITerm QN] connect $net
                }
            }
            set bterm [$block findBTerm "scan_out\[$chain\]"]
            set old [$bterm getNet]
            if {$old ne "NULL"} {
                $bterm disconnect
                remove_dead_drivers $old
            }
            $bterm connect $net
            lappend report [list $chain $port [llength $flops]]
        }
    }
    foreach line $report {
        lassign $line chain port length
        puts "scan: chain $chain on $port, $length flops"
    }
    return $report
}

# Restitch by clock leaf
# After the tree is built, neighbours on a chain that hang on different leaf nets see
# their clocks apart by the skew and the derate of the branches they do not share, and
# with no logic between them each such stitch needs hold cells. The chains are cut anew
# with the flops grouped by the net that clocks them, groups in Hilbert order of their
# driver and flops in Hilbert order within a group, so that most stitches stay on one
# leaf. The ports keep their buffers and the chains their domains and lengths.
proc chain_ends {chain} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    for {set depth 0} {$depth < 8} {incr depth} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads] != 1} {
            break
        }
        set inst [[lindex $loads 0] getInst]
        if {[is_scan_flop [[$inst getMaster] getName]] || [llength [input_iterms $inst]] != 1} {
            break
        }
        set net [output_net $inst]
    }
    set bterm [$block findBTerm "scan_out\[$chain\]"]
    set tail $bterm
    set driver [driver_of [$bterm getNet]]
    if {$driver ne "NULL" && ![is_scan_flop [[$driver getMaster] getName]] && [llength [input_iterms $driver]] == 1} {
        set tail [lindex [input_iterms $driver] 0]
    }
    return [list $net $tail]
}

# Flops whose clock may be skewed on purpose stay off both ends of a chain, where the scan
# ports would time them against the clock's mean arrival. Patterns match the names
# without the database's escapes.
proc keep_off_chain_ends {flops domains} {
    global scan_end_excluded
    if {![info exists scan_end_excluded] || ![llength $scan_end_excluded]} {
        return $flops
    }
    set excluded {{flop} {
        upvar scan_end_excluded patterns
        foreach pattern $patterns {
            if {[string match $pattern [string map {\\ ""} [$flop getName]]]} {
                return 1
            }
        }
        return 0
    }}
    set others [lmap flop $flops { expr {[apply $excluded $flop] ? [continue] : $flop} }]
    if {[apply $excluded [lindex $flops 0]]} {
        set first [lindex $others 0]
        set flops [concat [list $first] [lsearch -all -inline -not -exact $flops $first]]
    }
    if {[apply $excluded [lindex $flops end]]} {
        set candidates [lmap flop [lrange $others 1 end] { expr {[is_first_stage $flop $domains] ? [continue] : $flop} }]
        set last [lindex $candidates end]
        set flops [concat [lsearch -all -inline -not -exact $flops $last] [list $last]]
    }
    return $flops
}

proc restitch_scan_chains_by_leaf {count ring_chains} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set width [expr {double([$core dx])}]
    set height [expr {double([$core dy])}]
    set grid_index {{x y} {
        upvar core core width width height height
        hilbert_index [expr {min(1023, max(0, int(1023 * ($x - [$core xMin]) / $width)))}] \
            [expr {min(1023, max(0, int(1023 * ($y - [$core yMin]) / $height)))}]
    }}

    set ends [dict create]
    for {set chain 0} {$chain < $count} {incr chain} {
        dict set ends $chain [chain_ends $chain]
    }

    set domains [dict create]
    set members [dict create clk {} ring_clk {}]
    set leaves [dict create]
    foreach inst [$block getInsts] {
        if {![is_scan_flop [[$inst getMaster] getName]]} {
            continue
        }
        set port [clock_port_of $inst]
        dict set domains [$inst getName] $port
        set leaf [[$inst findITerm CLK] getNet]
        set driver [driver_of $leaf]
        if {$driver eq "NULL"} {
            error "scan: [$inst getName] has no clock driver"
        }
        lassign [$driver getLocation] x y
        set group [apply $grid_index $x $y]
        lassign [$inst getLocation] x y
        set key [expr {$group * 1048576 + [apply $grid_index $x $y]}]
        dict lappend members $port [list $key $inst]
        dict set leaves [$leaf getName] 1
        set si [$inst findITerm SI]
        if {[$si getNet] ne "NULL"} {
            $si disconnect
        }
    }

    set core_chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        if {$chain ni $ring_chains} {
            lappend core_chains $chain
        }
    }
    set report {}
    foreach {port chains} [list clk $core_chains ring_clk $ring_chains] {
        set ordered [lmap pair [lsort -integer -index 0 [dict get $members $port]] { lindex $pair 1 }]
        set total [llength $ordered]
        set share [llength $chains]
        for {set position 0} {$position < $share} {incr position} {
            set chain [lindex $chains $position]
            set flops [lrange $ordered [expr {$position * $total / $share}] [expr {($position + 1) * $total / $share - 1}]]
            if {[is_first_stage [lindex $flops end] $domains]} {
                set others [lmap flop $flops { expr {[is_first_stage $flop $domains] ? [continue] : $flop} }]
                set last [lindex $others end]
                set flops [concat [lsearch -all -inline -not -exact $flops $last] [list $last]]
            }
            set flops [keep_off_chain_ends $flops $domains]

            lassign [dict get $ends $chain] net tail
            set cross 0
            set previous ""
            foreach flop $flops {
                [$flop findITerm SI] connect $net
                set net [[$flop findITerm QN] getNet]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block "scan_q_[$flop getId]"]
                    [$flop findITerm QN] connect $net
                }
                set leaf [[$flop findITerm CLK] getNet]
                if {$previous ne "" && $leaf ne $previous} {
                    incr cross
                }
                set previous $leaf
            }
            $tail disconnect
            $tail connect $net
            lappend report [list $chain $port [llength $flops] $cross]
        }
    }

    # Stitch nets and repair buffers that lost their only load
    set removed 0
    foreach net [$block getNets] {
        if {[string match scan_q_* [$net getName]] && [llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
            incr removed
        }
    }
    set unloaded {}
    foreach inst [$block getInsts] {
        if {[regexp {^BUF} [[$inst getMaster] getName]]} {
            lappend unloaded [$inst getName]
        }
    }
    set buffers 0
    foreach name $unloaded {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        set net [output_net $inst]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {![llength $loads]} {
            remove_dead_drivers $net
            incr buffers
        }
    }

    set crossings 0
    foreach line $report {
        lassign $line chain port length cross
        incr crossings $cross
        puts "scan: chain $chain on $port, $length flops, $cross stitches between leaf nets"
    }
    puts "scan: chains cut anew over [dict size $leaves] leaf nets, $crossings stitches between leaf nets,\
        $removed unused stitch nets and $buffers unloaded buffer chains removed"
    return $report
}
