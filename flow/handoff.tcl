# Lemon-IPF hand-off views, one step a session: abstract, parasitics, model or constraints

source [file join [file dirname [info script]] settings.tcl]

set handoff_dir $::env(HANDOFF_DIR)
set step $::env(HANDOFF_STEP)

# The layout whose views are written, by default the flow's own
if {[info exists ::env(HANDOFF_LAYOUT_DIR)]} {
    set layout_dir $::env(HANDOFF_LAYOUT_DIR)
}

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# Scales the delay tables of the clock-to-output arcs in a Liberty file, in place
proc derate_clock_to_output {path early late} {
    set lines [split [read_file $path] \n]
    set output {}
    set group {}
    set depth 0
    set count 0
    foreach line $lines {
        if {!$depth && ![regexp {^\s*timing\(\) \{} $line]} {
            lappend output $line
            continue
        }
        lappend group $line
        incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
        if {$depth} {
            continue
        }
        set text [join $group \n]
        set group {}
        if {![regexp {timing_type : (rising|falling)_edge;} $text]} {
            lappend output $text
            continue
        }
        set factor [expr {[regexp {sdf_cond :} $text] ? $early : $late}]
        set table 0
        set scaled {}
        foreach part [split $text \n] {
            if {[regexp {^\s*cell_(rise|fall)\(} $part]} {
                set table 1
                incr count
            } elseif {[regexp {^\s*\}\s*$} $part]} {
                set table 0
            } elseif {$table && ![string match {*index_*} $part]} {
                foreach span [lreverse [regexp -all -indices -inline {"[-0-9.,e]+"} $part]] {
                    lassign $span first last
                    set values [lmap value [split [string range $part $first+1 $last-1] ,] {
                        format %.2f [expr {$value * $factor}]
                    }]
                    set part [string replace $part $first $last "\"[join $values ,]\""]
                }
            }
            lappend scaled $part
        }
        lappend output [join $scaled \n]
    }
    set channel [open $path w]
    puts -nonewline $channel [join $output \n]
    close $channel
    return $count
}

# Writes the named nets of a SPEF file, with every resistance set to zero, to a file of
# their own
proc write_nets_without_resistance {source target nets note} {
    set wanted [dict create]
    foreach net $nets {
        dict set wanted $net 1
    }
    set names [dict create]
    set header {}
    set kept {}
    set section header
    set keep 0
    set written {}
    set channel [open $source]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*D_NET\s+(\S+)} $line -> id]} {
            set name [expr {[dict exists $names $id] ? [dict get $names $id] : $id}]
            set keep [dict exists $wanted $name]
            if {$keep} {
                lappend written $name
            }
            set section net
        } elseif {$line eq "*NAME_MAP"} {
            set section map
            continue
        } elseif {$section eq "map" && [regexp {^(\*\d+)\s+(\S+)\s*$} $line -> id name]} {
            dict set names $id $name
            continue
        } elseif {$section eq "header"} {
            lappend header $line
            continue
        } elseif {$line eq "*RES"} {
            set section resistance
        } elseif {[string match {\*END*} $line]} {
            set section net
        } elseif {$section eq "resistance" && [regexp {^\s*\d+\s+\S+\s+\S+\s+\S+\s*$} $line]} {
            regsub {\S+\s*$} $line 0 line
        }
        if {$keep} {
            lappend kept $line
        }
    }
    close $channel

    # Only the names that the kept nets use
    set map {}
    foreach id [lsort -unique [regexp -all -inline {\*\d+} [join $kept \n]]] {
        if {[dict exists $names $id]} {
            lappend map "$id [dict get $names $id]"
        }
    }
    set channel [open $target w]
    puts $channel [join $header \n]
    puts $channel "// $note"
    puts $channel "\n*NAME_MAP\n[join $map \n]\n"
    puts $channel [join $kept \n]
    close $channel
    return $written
}

# Parasitics
# OpenROAD's extractor on the routed DEF, as the sign-off runs it. The layout program's
# own extraction of the same layout differed from the sign-off's by up to 20 ps on a
# port path (scan_out[10] at SS), and the views must time what was signed off. The kit
# has one set of extraction rules, so both corners get the same file.
if {$step eq "parasitics"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout_dir/final.def
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $extraction_rules
    write_spef $handoff_dir/${design}_SS.spef
    file copy -force $handoff_dir/${design}_SS.spef $handoff_dir/${design}_FF.spef
    puts "handoff: parasitics extracted for both corners"
    exit
}

# One corner
# Each corner is written in sessions of its own, because with several corners loaded the
# fast model takes the slow clock-to-output, and write_sdc names the slow library on
# every driving cell.
if {$step in {model constraints}} {
    set corner $::env(HANDOFF_CORNER)
    set corners [list $corner]
    read_corner_libraries
    read_db $layout_dir/final.odb
    set ::clock_tree_built 1
    read_spef $handoff_dir/${design}_$corner.spef
}

# Constraints of one mode with the port budgets resolved
# The budgets count from the mean clock arrival at the registers, which the constraints
# find through a procedure of the sign-off installation. write_sdc keeps each as a
# -reference_pin on the register clock pin nearest that mean at this corner. The pin is
# in the hand-off netlist, so the file reads on its own.
if {$step eq "constraints"} {
    set mode $::env(HANDOFF_MODE)
    read_sdc [file join $constraints_dir $mode.sdc]
    set_propagated_clock [all_clocks]
    set sdc_file $handoff_dir/sdc/${design}_${mode}_$corner.sdc
    write_sdc $sdc_file
    set references [dict create]
    foreach {match pin} [regexp -all -inline {reference_pin \[get_pins \{([^\}]+)\}\]} [read_file $sdc_file]] {
        dict incr references $pin
    }
    puts "handoff: $mode constraints at $corner"
    dict for {pin count} $references {
        puts "handoff: $count delays from $pin"
    }
    exit
}

# Timing model
# The flow constraints leave scan_en free, so the model has its arcs in both clock
# domains. Every other arc equals that of the functional constraints. set_driving_cell
# is left out, because it would count into every arc.
if {$step eq "model"} {
    set model_sdc [read_file $::env(HANDOFF_MODEL_SDC)]
    read_sdc $::env(HANDOFF_MODEL_SDC)
    set_propagated_clock [all_clocks]
    set worst_setup [worst_slack -max]
    set worst_hold [worst_slack -min]

    # Input wires without resistance for the hold arcs
    # The model writer times each input from an ideal ramp at the pin and adds the whole
    # step response of the port wire to that ramp's slew. A driver in front of the pin,
    # which the model shows as a lumped capacitance, gives the first cell a faster edge
    # than that. The hold arcs of inputs with long port wires then came out optimistic,
    # by 4.95 ps at SS on scan_in[8] of release 1.2's 1 GHz grade (runs record 27), whose
    # wire runs 112 um to its first buffer. The early side is therefore timed with the
    # input port nets at zero resistance, which can only bring the data earlier and
    # sharper to the first cell. The late side keeps the full wires, on which the ramp is
    # pessimistic for setup.
    set early_spef [file dirname $::env(HANDOFF_MODEL_SDC)]/model_early_$corner.spef
    set ports [lmap port [all_inputs -no_clocks] { get_full_name $port }]
    set unresisted [write_nets_without_resistance $handoff_dir/${design}_$corner.spef $early_spef $ports \
        "Input port nets without resistance for the hold arcs of the model, by flow/handoff.tcl"]
    set missing {}
    foreach port $ports {
        set net [get_nets -quiet $port]
        if {$port ni $unresisted && [llength [get_pins -quiet -of_objects $net]]} {
            lappend missing $port
        }
    }
    if {[llength $missing]} {
        error "handoff: no parasitics for the connected input nets [join $missing {, }]"
    }
    read_spef -min $early_spef
    puts "handoff: [llength $unresisted] of [llength $ports] input nets without resistance on the early side"

    set model_file $handoff_dir/${design}_$corner.lib
    write_timing_model -library_name ${design}_$corner $model_file

    # Derated clock-to-output
    # The model writer counts the derates into the setup and hold arcs but leaves the
    # clock-to-output arcs at their nominal delays, which put both edges of every output
    # some 24 ps (SS) too close to the middle. Those tables are scaled by the late
    # derate, and by the early one in the groups with an sdf_cond, which hold the early
    # times. The derate is the same on every cell and wire of an output path, so this is
    # exact.
    regexp {set_timing_derate -early ([0-9.]+)} $model_sdc -> early_derate
    regexp {set_timing_derate -late ([0-9.]+)} $model_sdc -> late_derate
    set scaled [derate_clock_to_output $model_file $early_derate $late_derate]
    puts "handoff: $scaled clock-to-output tables derated by $early_derate and $late_derate"
    puts "handoff: $corner model, WNS [format %.1f $worst_setup] ps, hold [format %.1f $worst_hold] ps"
    exit
}

# Abstract and pin list
if {$step ne "abstract"} {
    error "handoff: unknown step $step"
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_db $layout_dir/final.odb

# Abstract
write_abstract_lef -bloat_occupied_layers $handoff_dir/$design.lef

# Pin list
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set x [expr {([$box xMin] + [$box xMax]) / 2}]
            set y [expr {([$box yMin] + [$box yMax]) / 2}]
            set distances [list \
                west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
            set edge [lindex [lsort -integer -stride 2 -index 1 $distances] 0]
            set along [expr {$edge in {south north} ? $x : $y}]
            lappend rows [list [lsearch {south west north east} $edge] $along [format "%s,%s,%s,%s,%.3f,%.3f" \
                [$bterm getName] [string tolower [$bterm getIoType]] $edge [[$box getTechLayer] getName] \
                [expr {$x / $dbu}] [expr {$y / $dbu}]]]
        }
    }
}

# Edge by edge, west to east and south to north
set pins [open $handoff_dir/${design}_pins.csv w]
puts $pins "name,direction,edge,layer,x,y"
foreach row [lsort -integer -index 0 [lsort -integer -index 1 $rows]] {
    puts $pins [lindex $row 2]
}
close $pins
puts "handoff: [llength [$block getBTerms]] pins listed"
