# Lemon-IPF hold cells by the paths they fix, on the finished layout

source [file join [file dirname [info script]] settings.tcl]

read_corner_libraries
read_db [expr {[info exists ::env(HOLD_LAYOUT)] ? $::env(HOLD_LAYOUT) : "$layout_dir/final.odb"}]
set ::clock_tree_built 1
read_sdc $flow_sdc
set_propagated_clock [all_clocks]
read_spef [expr {[info exists ::env(HOLD_SPEF)] ? $::env(HOLD_SPEF) : "$layout_dir/final.spef"}]
source $flow_sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getNet]
        }
    }
    return NULL
}

proc signal_inputs {inst} {
    lmap iterm [$inst getITerms] {
        expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND} ? $iterm : [continue]}
    }
}

proc is_hold_cell {inst} {
    string match hold* [$inst getName]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

# The pins that a hold chain ends at, past further hold cells
proc chain_sinks {inst} {
    set sinks {}
    set net [output_net $inst]
    foreach bterm [$net getBTerms] {
        lappend sinks [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set load [$iterm getInst]
        if {[is_hold_cell $load]} {
            lappend sinks {*}[chain_sinks $load]
        } else {
            lappend sinks [list $load [[$iterm getMTerm] getName]]
        }
    }
    return $sinks
}

# Where the data comes from, past hold cells, buffers and inverters
proc chain_source {inst} {
    set net [[lindex [signal_inputs $inst] 0] getNet]
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [list port [[lindex [$net getBTerms] 0] getName]]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list none ""]
        }
        set inputs [signal_inputs $driver]
        set master [[$driver getMaster] getName]
        if {[is_hold_cell $driver] || ([regexp {^(BUF|INV)} $master] && [llength $inputs] == 1)} {
            set net [[lindex $inputs 0] getNet]
            continue
        }
        return [list $driver $master]
    }
    return [list none ""]
}

proc is_register {master} {
    regexp {^(SDFH|DFF|DHL|DLL)} $master
}

# Classes
# A chain belongs to the first class that one of its sinks and its source fit.
set classes [dict create]
set examples [dict create]
set hold_cells 0
foreach inst [$block getInsts] {
    if {![is_hold_cell $inst]} {
        continue
    }
    incr hold_cells
    set previous [driver_of [[lindex [signal_inputs $inst] 0] getNet]]
    if {$previous ne "NULL" && [is_hold_cell $previous]} {
        set head 0
    } else {
        set head 1
    }
    set sinks [chain_sinks $inst]
    lassign [chain_source $inst] source source_master
    set kind "functional, register to register"
    set endpoint ""
    foreach sink $sinks {
        lassign $sink load pin
        if {$load eq "port"} {
            set kind "output port"
            set endpoint $pin
            break
        }
        set master [[$load getMaster] getName]
        set endpoint "[$load getName]/$pin"
        if {$pin eq "SI"} {
            set kind "scan stitch, shift mode"
            break
        }
        if {[[$load getMaster] isBlock]} {
            set kind "macro input"
            break
        }
    }
    if {$kind eq "functional, register to register"} {
        if {$source eq "port"} {
            set kind "input port [regsub {\[.*} $source_master {}]"
        } elseif {$source ne "none" && [[$source getMaster] isBlock]} {
            set kind "macro output"
        } elseif {$source eq "none" || ![is_register $source_master]} {
            set kind "functional, through logic"
        }
    }
    dict incr classes $kind
    if {$head && ![dict exists $examples $kind]} {
        dict set examples $kind $endpoint
    }
}

puts "hold: $hold_cells hold cells"
foreach kind [lsort [dict keys $classes]] {
    puts [format "hold: %5d %5.1f%%  %s" [dict get $classes $kind] \
        [expr {100.0 * [dict get $classes $kind] / max($hold_cells, 1)}] $kind]
}

# One path of each class at FF
dict for {kind endpoint} $examples {
    if {[string match */* $endpoint]} {
        puts "hold: example of $kind"
        report_checks -path_delay min -scene FF -to [get_pins $endpoint] -format full_clock_expanded
    }
}
