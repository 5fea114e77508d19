# Lemon-IPF ECO 1: the slot limit added as gates to the routed layout of release 1.0
#
# Every start cell stays where it is. The new flops, their load, reset and read-back
# gates, the decode of skipped_slots, the masking gates behind the hit mask registers and
# the empty-hit qualification of hit_valid are added, placed with the start cells held,
# and routed incrementally. New cells and nets are named eco1_*, new flops as synthesis
# names them.

source [file join [file dirname [info script]] settings.tcl]
source [file join [file dirname [info script]] scan.tcl]

set eco_dir $build_dir/eco1/layout
file mkdir $eco_dir

read_corner_libraries
read_db $layout_dir/final.odb
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# Release 1.0's parasitics, for the clock arrivals that place the new flops
read_spef $layout_dir/final.spef
source $flow_sdc
set_propagated_clock [all_clocks]
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer

set db [ord::get_db]
set block [ord::get_db_block]

# Fill goes first so that new cells find room. The incremental global route keeps the
# wires of untouched nets.
remove_fillers
global_route -start_incremental
set start_cells [llength [$block getInsts]]

# Netlist edits
# Every net whose pins change is kept, so that its wires can be destroyed and routed anew.
set touched [dict create]
set added {}

proc cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "eco1: no cell $name in the start layout"
    }
    return $inst
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "eco1: [$inst getName]/$pin is unconnected"
    }
    return $net
}

proc driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "eco1: net [$net getName] has no driving cell"
}

# The driving cell of a flop's D pin, which must be of the expected kind
proc data_gate {flop master} {
    set gate [driver [pin_net $flop D]]
    if {![string match $master [[$gate getMaster] getName]]} {
        error "eco1: [$flop getName]/D is driven by [[$gate getMaster] getName], not $master"
    }
    return $gate
}

proc attach {inst pin net} {
    global touched
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        dict set touched [[$iterm getNet] getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched [$net getName] 1
}

# A new cell at a point (um), its pins given as a list of pin and net, its output on a new
# net named after it
proc add_cell {master name x y pins {output Y}} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco1: cannot create $name of $master"
    }
    lappend added $inst
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    foreach {pin net} $pins {
        attach $inst $pin $net
    }
    if {$output ne ""} {
        attach $inst $output [odb::dbNet_create $block ${name}_y]
    }
    return $inst
}

proc out_net {inst {pin Y}} {
    return [pin_net $inst $pin]
}

proc location {inst} {
    lassign [$inst getLocation] x y
    return [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}

# Centre of a list of cells (um)
proc centre {insts} {
    set sx 0.0
    set sy 0.0
    foreach inst $insts {
        lassign [location $inst] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    return [list [expr {$sx / [llength $insts]}] [expr {$sy / [llength $insts]}]]
}

# A new scan flop of the given master at a point (um) on a clock net. It takes the scan
# enable of a neighbour flop and joins the neighbour's chain right after it.
proc add_flop {master name x y clock neighbour} {
    global db block added
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend added $inst
    $inst setLocation [expr {round($x * 1000)}] [expr {round($y * 1000)}]
    $inst setPlacementStatus PLACED
    attach $inst CLK $clock
    attach $inst SE [pin_net $neighbour SE]
    attach $inst QN [odb::dbNet_create $block ${name}_qn]
    splice_into_chain $neighbour $inst
    return $inst
}

# The scan flop nearest to a point (um) in a chain of the clk domain
proc clk_neighbour {x y} {
    global block
    set best ""
    set best_distance 1e9
    foreach inst [$block getInsts] {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        lassign [location $inst] fx fy
        set distance [expr {abs($fx - $x) + abs($fy - $y)}]
        if {$distance < $best_distance && [clock_port_of $inst] eq "clk"} {
            set best $inst
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "eco1: no clk flop found"
    }
    return $best
}

# A net of the clk tree that no clock gate drives
proc free_running {net} {
    for {set depth 0} {$depth < 32} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}]
        }
        set inst [driver $net]
        if {![regexp {^(BUF|CLKBUF|INV)} [[$inst getMaster] getName]] || ![string match clkbuf* [$inst getName]]} {
            return 0
        }
        set net [[lindex [input_iterms $inst] 0] getNet]
    }
    return 0
}

# The free-running net of the clk tree with the earliest arrival whose driver lies
# within a distance (um) of a point
proc early_clock {x y reach} {
    global block
    set best ""
    set best_arrival 1e9
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" && ![string match clknet_* [$net getName]]} {
            continue
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set source $iterm
            }
        }
        if {$source eq "" || ![string match clkbuf* [[$source getInst] getName]]} {
            continue
        }
        lassign [location [$source getInst]] sx sy
        if {abs($sx - $x) + abs($sy - $y) > $reach || ![free_running $net]} {
            continue
        }
        set arrival [get_property [get_pins "[[$source getInst] getName]/[[$source getMTerm] getName]"] arrival_max_rise]
        if {$arrival < $best_arrival} {
            set best $net
            set best_arrival $arrival
        }
    }
    if {$best eq ""} {
        error "eco1: no free-running clk net near ($x, $y)"
    }
    puts "eco1: skipped_slots flops clocked from [$best getName], [format %.1f $best_arrival] ps at SS"
    return $best
}

# The scan pin that the chain reaches from a flop's QN, through hold buffers if any
proc chain_successor {flop} {
    set net [pin_net $flop QN]
    for {set depth 0} {$depth < 16} {incr depth} {
        set buffers {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[[$iterm getMTerm] getName] eq "SI"} {
                return $iterm
            }
            set inst [$iterm getInst]
            if {[string match BUF* [[$inst getMaster] getName]] || [string match hold* [$inst getName]]} {
                lappend buffers $inst
            }
        }
        if {[llength $buffers] != 1} {
            break
        }
        set net [pin_net [lindex $buffers 0] Y]
    }
    error "eco1: no chain link found after [$flop getName]"
}

# The new flop takes the link's place in front of the successor
proc splice_into_chain {twin flop} {
    global block
    set successor [chain_successor $twin]
    set link [$successor getNet]
    attach $flop SI $link
    set next_flop [$successor getInst]
    attach $next_flop SI [pin_net $flop QN]
}

# What a cell's outputs reach through logic: scan inputs and scan outputs, and the units of
# the other register, macro and clock gate pins, and of other ports
proc reach {inst {limit 2000}} {
    set scan 0
    set units [dict create]
    set seen [dict create]
    set frontier [list $inst]
    while {[llength $frontier] && [dict size $seen] < $limit} {
        set next {}
        foreach cell $frontier {
            foreach iterm [$cell getITerms] {
                if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
                    continue
                }
                foreach port [[$iterm getNet] getBTerms] {
                    if {[string match scan_out* [$port getName]]} {
                        set scan 1
                    } else {
                        dict set units port 1
                    }
                }
                foreach load [[$iterm getNet] getITerms] {
                    if {![$load isInputSignal]} {
                        continue
                    }
                    set target [$load getInst]
                    set master [[$target getMaster] getName]
                    if {[$target isBlock] || [regexp {^(SDF|DFF|ICG)} $master]} {
                        if {[[$load getMTerm] getName] eq "SI"} {
                            set scan 1
                        } else {
                            regexp {^(u_[a-z0-9]+)} [$target getName] -> unit
                            dict set units $unit 1
                        }
                    } elseif {![dict exists $seen [$target getName]]} {
                        dict set seen [$target getName] 1
                        lappend next $target
                    }
                }
            }
        }
        set frontier $next
    }
    return [list $scan [lsort [dict keys $units]]]
}

# The loads of a register's output net that lead to expansion. A scan link stays as it is:
# a buffer that serves both the link (a scan input or a scan output port) and expansion
# stays on the register's net for the link, and its own expansion loads are collected.
proc expansion_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "SI"} {
            continue
        }
        set inst [$iterm getInst]
        lassign [reach $inst] scan units
        if {$units eq {}} {
            continue
        }
        if {$units ne {u_expansion}} {
            error "eco1: [$net getName] reaches $units through [$inst getName], not expansion alone"
        }
        if {!$scan} {
            lappend loads $iterm
        } elseif {[string match BUF* [[$inst getMaster] getName]]} {
            lappend loads {*}[expansion_loads [pin_net $inst Y]]
        } else {
            error "eco1: [$inst getName] on [$net getName] serves both a scan link and expansion"
        }
    }
    return $loads
}

# Station 1 control bits 2:1
# The ring register, the crossing's hold register (ring_clk) and its destination (clk)
# each grow by two flops. Bit 0's own gates give the enables: load (write or reset) and
# ring reset for the ring register, start for the hold register, and the destination's
# load terms.
set ctrl0 [cell {u_station1.ctrl_reg$_DFFE_PP_}]
set hold0 [cell {u_station1.u_ctrl_crossing.hold$_DFFE_PP_}]
set dest0 [cell {u_station1.u_ctrl_crossing.dst_data$_DFFE_PP_}]

# D = load & (ring_rst | packet[0]) | ~load & ctrl
set ctrl_gate [data_gate $ctrl0 AO332x*]
set ctrl_load [pin_net $ctrl_gate A1]
set ring_reset [pin_net $ctrl_gate A2]
set ctrl_hold [pin_net $ctrl_gate C1]
if {[pin_net $ctrl_gate B1] ne $ctrl_load || [pin_net $ctrl_gate A3] ne $ring_reset} {
    error "eco1: station 1 control register gate is not load & (reset | packet) | ~load & ctrl"
}

# D = ctrl & start | hold & ~start
set hold_gate [data_gate $hold0 AO21x*]
set hold_start [pin_net $hold_gate A2]

# D = ~((~load | ~hold) & (load | reset | ~data))
set dest_gate [data_gate $dest0 OAI22x*]
set dest_skip [pin_net $dest_gate A1]
set dest_keep [pin_net $dest_gate B1]
if {[pin_net $dest_gate A2] ne [pin_net $hold0 QN]} {
    error "eco1: station 1 destination register does not load from the hold register"
}

# The destination flops of bits 2:1 (skipped_slots) drive the 192 masking gates, so they
# sit among the hit mask flops. Their paths run through the masks into the expansion
# entries, whose clocks come late behind their clock gates, so the flops take their clock
# from the earliest free-running net of the clk tree nearby (useful skew), through a
# buffer of their own beside that net's driver, which keeps the edge sharp. Their inputs
# come from the crossing, whose paths are bounded by the crossing's maximum delay and have
# time to spare.
set mask_flops {}
foreach hit {0 1} {
    for {set bit 32} {$bit < 128} {incr bit} {
        lappend mask_flops [cell "u_lookup.hit_masks_$hit\\\[$bit\\\]\$_DFF_P_"]
    }
}
set mask_centre [centre $mask_flops]
set mask_neighbour [clk_neighbour {*}$mask_centre]
set early_net [early_clock {*}$mask_centre 30.0]
set clock_buffer [add_cell BUFx4_ASAP7_75t_L eco1_skipped_slots_clock {*}[location [driver $early_net]] \
    [list A $early_net]]
set mask_clock [out_net $clock_buffer]

set packet_in {}
foreach bit {1 2} {
    lappend packet_in [pin_net [cell "u_station0.out_packet\\\[$bit\\\]\$_DFF_P_"] QN]
}

set hold_start_inverse [add_cell INVx1_ASAP7_75t_R eco1_hold_start_n {*}[location $hold0] [list A $hold_start]]

set ctrl_flops {}
set dest_flops {}
foreach bit {1 2} packet_net $packet_in {
    set ctrl [add_flop [[$ctrl0 getMaster] getName] "u_station1.ctrl_reg\\\[$bit\\\]\$_DFFE_PP_" \
        {*}[location $ctrl0] [pin_net $ctrl0 CLK] $ctrl0]
    set hold [add_flop [[$hold0 getMaster] getName] "u_station1.u_ctrl_crossing.hold\\\[$bit\\\]\$_DFFE_PP_" \
        {*}[location $hold0] [pin_net $hold0 CLK] $hold0]
    set dest [add_flop SDFHx2_ASAP7_75t_L "u_station1.u_ctrl_crossing.dst_data\\\[$bit\\\]\$_DFFE_PP_" \
        {*}$mask_centre $mask_clock $mask_neighbour]
    lappend ctrl_flops $ctrl
    lappend dest_flops $dest

    # Ring register: written from the packet, cleared by the ring reset
    set value_n [add_cell OR2x2_ASAP7_75t_R eco1_ctrl_value_n_$bit {*}[location $ctrl0] \
        [list A $packet_net B $ring_reset]]
    set next [add_cell OAI22x1_ASAP7_75t_R eco1_ctrl_next_$bit {*}[location $ctrl0] \
        [list A1 $ctrl_hold A2 [out_net $value_n] B1 $ctrl_load B2 [pin_net $ctrl QN]]]
    attach $ctrl D [out_net $next]

    # Hold register
    set next [add_cell OAI22x1_ASAP7_75t_R eco1_hold_next_$bit {*}[location $hold0] \
        [list A1 [out_net $hold_start_inverse] A2 [pin_net $ctrl QN] B1 $hold_start B2 [pin_net $hold QN]]]
    attach $hold D [out_net $next]

    # Destination register
    set next [add_cell OAI22x1_ASAP7_75t_R eco1_dest_next_$bit {*}[location $dest0] \
        [list A1 $dest_skip A2 [pin_net $hold QN] B1 $dest_keep B2 [pin_net $dest QN]]]
    attach $dest D [out_net $next]
}

# Read-back of bits 2:1
# A READ of CTRL returns the register and a WRITE's acknowledge echoes the written bits.
# The release-1.0 gates leave both bits 0 there, so the new term is ORed in ahead of the
# output register. Among addressed packets, opcode bit 0 tells a READ from a WRITE.
set readback_gate [driver [pin_net [cell {u_station1.out_packet\[1\]$_DFF_P_}] D]]
set answer_gate [driver [pin_net $readback_gate A]]
if {![string match INVx* [[$readback_gate getMaster] getName]] || ![string match OA331x* [[$answer_gate getMaster] getName]]} {
    error "eco1: station 1 output register bit 1 is not driven by an inverted OA331"
}
set addressed [pin_net $answer_gate A1]
set address_bits {}
foreach bit {32 33 34 35 36 37 38 39} {
    lappend address_bits [pin_net [cell "u_station0.out_packet\\\[$bit\\\]\$_DFF_P_"] QN]
}
set write_op [pin_net [cell {u_station0.out_packet\[44\]$_DFF_P_}] QN]

set out1 [cell {u_station1.out_packet\[1\]$_DFF_P_}]
lassign [location $out1] x y
set address_low [add_cell AND4x1_ASAP7_75t_R eco1_address_zero_low $x $y \
    [list A [lindex $address_bits 0] B [lindex $address_bits 1] C [lindex $address_bits 2] D [lindex $address_bits 3]]]
set address_high [add_cell AND4x1_ASAP7_75t_R eco1_address_zero_high $x $y \
    [list A [lindex $address_bits 4] B [lindex $address_bits 5] C [lindex $address_bits 6] D [lindex $address_bits 7]]]
set ctrl_access [add_cell AND3x1_ASAP7_75t_R eco1_ctrl_access $x $y \
    [list A $addressed B [out_net $address_low] C [out_net $address_high]]]
set read_op [add_cell INVx1_ASAP7_75t_R eco1_read_op $x $y [list A $write_op]]

foreach bit {1 2} ctrl $ctrl_flops packet_net $packet_in {
    set out [cell "u_station1.out_packet\\\[$bit\\\]\$_DFF_P_"]
    set old_next [pin_net $out D]
    set value [add_cell OAI22x1_ASAP7_75t_R eco1_answer_value_$bit {*}[location $out] \
        [list A1 $write_op A2 [pin_net $ctrl QN] B1 [out_net $read_op] B2 $packet_net]]
    set next [add_cell AO21x1_ASAP7_75t_R eco1_answer_next_$bit {*}[location $out] \
        [list A1 [out_net $ctrl_access] A2 [out_net $value] B $old_next]]
    attach $out D [out_net $next]
}

# Decode of skipped_slots
# clear_3 = k != 0, clear_2 = k[1], clear_1 = k == 3, from the destination flops' QN.
set skipped_0_n [pin_net [lindex $dest_flops 0] QN]
set skipped_1_n [pin_net [lindex $dest_flops 1] QN]
set clear(3) [add_cell NAND2x2_ASAP7_75t_L eco1_clear_3 {*}$mask_centre [list A $skipped_0_n B $skipped_1_n]]
set clear(2) [add_cell INVx3_ASAP7_75t_L eco1_clear_2 {*}$mask_centre [list A $skipped_1_n]]
set clear(1) [add_cell NOR2x2_ASAP7_75t_L eco1_clear_1 {*}$mask_centre [list A $skipped_0_n B $skipped_1_n]]

# Hit mask registers
# Each flop holds a mask bit and drives its inverse. Its loads in expansion move behind
# an OR with the slot's clear, and its scan link stays on the flop.
proc mask_flop {hit bit} {
    return [cell "u_lookup.hit_masks_$hit\\\[$bit\\\]\$_DFF_P_"]
}

proc slot_flops {hit slot} {
    set flops {}
    for {set index 0} {$index < 32} {incr index} {
        lappend flops [mask_flop $hit [expr {32 * $slot + $index}]]
    }
    return $flops
}

foreach hit {0 1} {
    foreach slot {1 2 3} {
        set flops [slot_flops $hit $slot]
        # Two decode buffers a slot and hit, each for the 16 flops of one half by x
        set by_x [lsort -real -index 1 [lmap flop $flops { list $flop [lindex [location $flop] 0] }]]
        foreach half {0 1} {
            set group [lmap pair [lrange $by_x [expr {16 * $half}] [expr {16 * $half + 15}]] { lindex $pair 0 }]
            set buffer [add_cell BUFx6f_ASAP7_75t_L eco1_clear_${slot}_hit${hit}_$half {*}[centre $group] \
                [list A [out_net $clear($slot)]]]
            foreach flop $group {
                set mask_n [pin_net $flop QN]
                set loads [expansion_loads $mask_n]
                regexp {\[([0-9]+)\\\]} [$flop getName] -> bit
                set gate [add_cell OR2x2_ASAP7_75t_L eco1_mask_${hit}_$bit {*}[location $flop] \
                    [list A $mask_n B [out_net $buffer]]]
                foreach load $loads {
                    attach [$load getInst] [[$load getMTerm] getName] [out_net $gate]
                }
            }
        }
    }
}

# Empty hits
# A hit whose allowed slots hold no line must not count as a late drop. With the masks
# cleared, such a hit already takes no lane, entry or waiter, so the late-drop count is
# the only register that still sees it. We subtract these hits from the count's next
# value rather than clearing hit_valid, because the detection takes three gate levels
# over 32 mask bits and hit_valid starts the 850 ps paths into the expansion entries.
# A slot is empty when all of its mask flops hold 0 (their QN all 1).
set late_drops0 [cell {u_expansion.inc_late_drops\[0\]$_DFF_P_}]
set late_drops1 [cell {u_expansion.inc_late_drops\[1\]$_DFF_P_}]
set drops_gate [data_gate $late_drops0 OA211x*]
set not_reset [pin_net $drops_gate C]
set enable_n [pin_net $dest0 QN]
lassign [location $late_drops0] drops_x drops_y

set empty_hit {}
foreach hit {0 1} {
    set empty {}
    foreach slot {0 1 2 3} {
        set flops [slot_flops $hit $slot]
        set nets [lmap flop $flops { pin_net $flop QN }]
        set quads {}
        foreach quad {0 1 2 3 4 5 6 7} {
            set members [lrange $flops [expr {4 * $quad}] [expr {4 * $quad + 3}]]
            lassign [lrange $nets [expr {4 * $quad}] [expr {4 * $quad + 3}]] a b c d
            lappend quads [add_cell AND4x1_ASAP7_75t_L eco1_empty_${hit}_${slot}_q$quad {*}[centre $members] \
                [list A $a B $b C $c D $d]]
        }
        set halves {}
        foreach half {0 1} {
            set members [lrange $quads [expr {4 * $half}] [expr {4 * $half + 3}]]
            lassign [lmap quad $members { out_net $quad }] a b c d
            lappend halves [add_cell AND4x1_ASAP7_75t_L eco1_empty_${hit}_${slot}_h$half {*}[centre $members] \
                [list A $a B $b C $c D $d]]
        }
        lappend empty [add_cell AND2x2_ASAP7_75t_L eco1_empty_${hit}_$slot {*}[centre $halves] \
            [list A [out_net [lindex $halves 0]] B [out_net [lindex $halves 1]]]]
    }

    # No allowed line: slot 0 empty, every other slot empty or cleared
    set middle [add_cell OA22x2_ASAP7_75t_L eco1_no_line_${hit}_middle {*}[centre $empty] \
        [list A1 [out_net [lindex $empty 1]] A2 [out_net $clear(1)] B1 [out_net [lindex $empty 2]] B2 [out_net $clear(2)]]]
    set no_line [add_cell OA211x2_ASAP7_75t_L eco1_no_line_$hit {*}[centre $empty] \
        [list A1 [out_net [lindex $empty 3]] A2 [out_net $clear(3)] B [out_net [lindex $empty 0]] C [out_net $middle]]]

    # Counted as a late drop: valid, expansion enabled, out of reset, no allowed line
    set valid_n [pin_net [cell "u_lookup.hit_valid\\\[$hit\\\]\$_DFF_P_"] QN]
    set live_n [add_cell NAND2x1_ASAP7_75t_L eco1_no_line_live_n_$hit $drops_x $drops_y \
        [list A $not_reset B [out_net $no_line]]]
    lappend empty_hit [add_cell NOR3x1_ASAP7_75t_L eco1_empty_hit_$hit $drops_x $drops_y \
        [list A $valid_n B $enable_n C [out_net $live_n]]]
}

# Late drops less the empty hits, modulo 4
set drops0 [pin_net $late_drops0 D]
set drops1 [pin_net $late_drops1 D]
set empty0 [out_net [lindex $empty_hit 0]]
set empty1 [out_net [lindex $empty_hit 1]]
set one_empty_n [add_cell XNOR2x1_ASAP7_75t_L eco1_one_empty_n $drops_x $drops_y [list A $empty0 B $empty1]]
set two_empty [add_cell AND2x2_ASAP7_75t_L eco1_two_empty $drops_x $drops_y [list A $empty0 B $empty1]]
set next0 [add_cell XNOR2x1_ASAP7_75t_L eco1_late_drops_next_0 $drops_x $drops_y [list A $drops0 B [out_net $one_empty_n]]]
set borrow [add_cell NOR2x1_ASAP7_75t_L eco1_late_drops_borrow $drops_x $drops_y [list A $drops0 B [out_net $one_empty_n]]]
set less [add_cell OR2x2_ASAP7_75t_L eco1_late_drops_less $drops_x $drops_y [list A [out_net $two_empty] B [out_net $borrow]]]
set next1 [add_cell XOR2x1_ASAP7_75t_L eco1_late_drops_next_1 $drops_x $drops_y [list A $drops1 B [out_net $less]]]
attach $late_drops0 D [out_net $next0]
attach $late_drops1 D [out_net $next1]

puts "eco1: patch of [llength $added] cells on $start_cells start cells without fill, [dict size $touched] nets touched"

if {[info exists ::env(ECO1_EDIT_ONLY)]} {
    exit
}

# Placement
# Start cells are locked, so that legalization moves only the new ones, and get their
# status back after it.
proc legalize_new_cells {} {
    global block start_names
    set status [dict create]
    foreach inst [$block getInsts] {
        if {[dict exists $start_names [$inst getName]]} {
            dict set status [$inst getName] [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $status [$inst getName]]} {
            $inst setPlacementStatus [dict get $status [$inst getName]]
        }
    }
    check_placement -verbose
}

# Nets whose pins changed lose their wires and are routed again; the others keep theirs.
proc reroute {nets drc_report} {
    global block eco_dir detailed_route_options
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    global_route -end_incremental -congestion_report_file $eco_dir/eco1_congestion.rpt
    detailed_route -output_drc $drc_report -verbose 1 {*}$detailed_route_options
}

proc timing_on_extracted_wires {spef stage} {
    global extraction_rules extraction_options flow_sdc
    extract_parasitics -ext_model_file $extraction_rules {*}$extraction_options
    write_spef $spef
    read_spef $spef
    source $flow_sdc
    set_propagated_clock [all_clocks]
    puts "eco1: $stage, WNS [format %.1f [scene_slack max SS]] ps at SS, hold\
        [format %.1f [scene_slack min FF]] ps at FF and [format %.1f [scene_slack min SS]] ps at SS"
}

# Pins of every net, to find the nets that repair changes
proc net_pins {} {
    global block
    set pins [dict create]
    foreach net [$block getNets] {
        dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] {
            string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
        }]]
    }
    return $pins
}

set new_nets [dict create]
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            dict set new_nets [[$iterm getNet] getName] 1
        }
    }
}
set start_names [dict create]
set new_names [dict create]
foreach inst $added {
    dict set new_names [$inst getName] 1
}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]]} {
        dict set start_names [$inst getName] 1
    }
}
legalize_new_cells
reroute [dict keys $touched] $eco_dir/eco1_patch_drc.rpt
write_db $eco_dir/eco1_patch.odb
timing_on_extracted_wires $eco_dir/eco1_patch.spef "patch routed"

# Repair
# Setup, hold, slew and load on the extracted wires. Start cells and nets are marked
# dont_touch, so repair resizes and buffers only what the patch added, and the paths of
# release 1.0 keep their cells and wires. Hold is repaired to a smaller margin than in
# the flow, because these are short scan links of the new flops.
set eco_hold_margin 5
global_route -start_incremental
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
set start_nets {}
foreach net [$block getNets] {
    if {![dict exists $new_nets [$net getName]] && [$net getSigType] ni {POWER GROUND}} {
        $net setDoNotTouch 1
        lappend start_nets $net
    }
}
set pins_before [net_pins]
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_buffer_removal
repair_timing -hold -hold_margin $eco_hold_margin -skip_buffer_removal
foreach net $start_nets {
    $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
    if {[dict exists $start_names [$inst getName]]} {
        $inst setDoNotTouch 0
    } elseif {![string match eco1_* [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
        $inst rename eco1_[$inst getName]
    }
}
set pins_after [net_pins]
set changed {}
dict for {name pins} $pins_after {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
        lappend changed $name
    }
}
set repair_cells 0
foreach inst [$block getInsts] {
    if {![dict exists $start_names [$inst getName]] && ![dict exists $new_names [$inst getName]]} {
        incr repair_cells
    }
}
puts "eco1: repair added $repair_cells cells and changed [llength $changed] nets,\
    [expr {[llength $added] + $repair_cells}] cells added in all"
legalize_new_cells
reroute $changed $eco_dir/eco1_repair_drc.rpt

# Fill and supplies
filler_placement $filler_cells
global_connect
check_placement -verbose

# Final views
# They are written before extraction, which drops the router's patches.
write_db $eco_dir/final.odb
write_def $eco_dir/final.def
write_verilog -remove_cells [concat $filler_cells $tap_master] $eco_dir/final.v
timing_on_extracted_wires $eco_dir/final.spef "repaired and routed"
report_checks -path_delay max -scene SS -fields {fanout cap slew}
report_checks -path_delay min -scene FF -fields {fanout cap slew}
report_check_types -max_slew -max_capacitance -max_fanout -violators
