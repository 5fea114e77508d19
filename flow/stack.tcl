#!/usr/bin/env tclsh
# Seven-layer set-up (M1 to M7) derived from the installed ASAP7 platform

if {[llength $argv] != 1} {
    puts stderr "usage: tclsh flow/stack.tcl OUT_DIR"
    exit 2
}
set out_dir [lindex $argv 0]
set kit $::env(FLOW_HOME)/platforms/asap7
set top_layer M7

proc read_file {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

proc fail {message} {
    puts stderr "stack: $message"
    exit 1
}

file mkdir $out_dir

# Kit resistances
# The kit's technology LEF states no resistance, so sign-off would fall back to
# the database's values. setRC.tcl holds kohm per um of a minimum-width wire
# and kohm per cut, which we turn into ohms per square and ohms per cut.
set rc_text [read_file $kit/setRC.tcl]
set wire_kohm_per_um [dict create]
set cut_kohm [dict create]
foreach line [split $rc_text \n] {
    if {[regexp {^\s*set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set wire_kohm_per_um $layer $value
    } elseif {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer value]} {
        dict set cut_kohm $layer $value
    }
}

# Split the technology LEF into blocks
set lef_lines [split [read_file $kit/lef/asap7_tech_1x_201209.lef] \n]
set blocks {}
set current {}
set kind ""
set name ""
foreach line $lef_lines {
    if {$kind eq ""} {
        if {[regexp {^\s*(UNITS|PROPERTYDEFINITIONS)\s*$} $line -> word]} {
            lappend blocks [list text $current]
            set current [list $line]
            set kind $word
            set name $word
        } elseif {[regexp {^\s*(LAYER|VIA|VIARULE)\s+(\S+)} $line -> word block_name]} {
            lappend blocks [list text $current]
            set current [list $line]
            set kind $word
            set name $block_name
        } else {
            lappend current $line
        }
    } else {
        lappend current $line
        if {[regexp "^\\s*END\\s+[string map {. \\.} $name]\\s*(#.*)?\$" $line]} {
            lappend blocks [list $kind $current $name]
            set current {}
            set kind ""
        }
    }
}
lappend blocks [list text $current]

# Layers above the top routing layer go
set layer_order {}
set layer_type [dict create]
foreach block $blocks {
    lassign $block kind lines block_name
    if {$kind ne "LAYER"} {
        continue
    }
    lappend layer_order $block_name
    foreach line $lines {
        if {[regexp {^\s*TYPE\s+(\w+)\s*;} $line -> type]} {
            dict set layer_type $block_name $type
            break
        }
    }
}
set top_index [lsearch -exact $layer_order $top_layer]
if {$top_index < 0} {
    fail "no layer $top_layer in the technology LEF"
}
set removed {}
foreach layer [lrange $layer_order [expr {$top_index + 1}] end] {
    if {[dict get $layer_type $layer] in {ROUTING CUT}} {
        lappend removed $layer
    }
}

# Write the reduced LEF with resistances
set kept_lines {}
foreach block $blocks {
    lassign $block kind lines block_name
    switch -- $kind {
        LAYER {
            if {$block_name in $removed} {
                continue
            }
            set type [dict get $layer_type $block_name]
            set width ""
            foreach line $lines {
                if {[regexp {^\s*WIDTH\s+([\d.]+)\s*;} $line -> width]} {
                    break
                }
            }
            set statement ""
            if {$type eq "ROUTING" && [dict exists $wire_kohm_per_um $block_name]} {
                set ohms [expr {[dict get $wire_kohm_per_um $block_name] * 1000.0 * $width}]
                set statement [format "  RESISTANCE RPERSQ %.4f ;" $ohms]
            } elseif {$type eq "CUT" && [dict exists $cut_kohm $block_name]} {
                set ohms [expr {[dict get $cut_kohm $block_name] * 1000.0}]
                set statement [format "  RESISTANCE %.4f ;" $ohms]
            }
            set placed 0
            foreach line $lines {
                lappend kept_lines $line
                if {!$placed && $statement ne "" && [regexp {^\s*TYPE\s+\w+\s*;} $line]} {
                    lappend kept_lines $statement
                    set placed 1
                }
            }
        }
        VIA - VIARULE {
            set uses_removed 0
            foreach line [lrange $lines 1 end] {
                if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && $layer in $removed} {
                    set uses_removed 1
                }
            }
            if {!$uses_removed} {
                lappend kept_lines {*}$lines
            }
        }
        default {
            lappend kept_lines {*}$lines
        }
    }
}
set tech_lef $out_dir/asap7_tech_m1m7.lef
write_file $tech_lef [join $kept_lines \n]

# Routing tracks
set track_lines {}
foreach line [split [read_file $kit/openRoad/make_tracks.tcl] \n] {
    if {[regexp {^\s*make_tracks\s+(\S+)} $line -> layer] && $layer ni [lrange $layer_order 0 $top_index]} {
        continue
    }
    lappend track_lines $line
}
write_file $out_dir/make_tracks.tcl [join $track_lines \n]

# Wire and via RC
set rc_lines {}
foreach line [split $rc_text \n] {
    if {[regexp {^\s*set_layer_rc\s+-(layer|via)\s+(\S+)} $line -> what layer] && $layer in $removed} {
        continue
    }
    lappend rc_lines $line
}
write_file $out_dir/setRC.tcl [join $rc_lines \n]

# KLayout technology for the GDS merge
# Absolute paths, because KLayout reads LEF paths against the DEF's folder.
set cell_lefs {}
foreach flavour {L R SL} {
    lappend cell_lefs $kit/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
set macro_lefs [lmap master $::env(MACRO_MASTERS) { subst $kit/lef/$master.lef }]
set lyt [read_file $kit/KLayout/asap7.lyt]
set lef_entries ""
foreach lef [concat [list [file normalize $tech_lef]] $cell_lefs $macro_lefs] {
    append lef_entries "<lef-files>$lef</lef-files>"
}
regsub {<lef-files>[^<]*</lef-files>} $lyt $lef_entries lyt
regsub {<base-path>[^<]*</base-path>} $lyt "<base-path>$kit/KLayout/</base-path>" lyt
foreach layer $removed {
    regsub -all "'${layer}(\\.\[A-Z\]+)? : \[0-9\]+/\[0-9\]+';?" $lyt "" lyt
    regsub -all "<(connection|symbols)>\[^<\]*\\m${layer}\\M\[^<\]*</\\1>\\s*" $lyt "" lyt
}
regsub -all {;'\)} $lyt "')" lyt
write_file $out_dir/asap7.lyt $lyt

# Self-test
set problems {}
set tech_text [read_file $tech_lef]
foreach layer {M8 M9 V7 V8} {
    if {[regexp "(?n)^\\s*(LAYER|END)\\s+$layer\\s*(;|\$)" $tech_text]} {
        lappend problems "$layer remains in [file tail $tech_lef]"
    }
}
set routing {}
set layer_name ""
foreach line [split $tech_text \n] {
    if {$layer_name eq ""} {
        if {[regexp {^LAYER\s+(\S+)\s*$} $line -> layer_name]} {
            set body ""
        }
        continue
    }
    if {![regexp "^END\\s+$layer_name\\M" $line]} {
        append body $line \n
        continue
    }
    if {[regexp {(?n)^\s*TYPE\s+ROUTING} $body]} {
        lappend routing $layer_name
        if {![regexp {(?n)^\s*RESISTANCE\s+RPERSQ\s+[\d.]+} $body]} {
            lappend problems "$layer_name has no RESISTANCE"
        }
    } elseif {[regexp {(?n)^\s*TYPE\s+CUT} $body] && [dict exists $cut_kohm $layer_name]} {
        if {![regexp {(?n)^\s*RESISTANCE\s+[\d.]+} $body]} {
            lappend problems "$layer_name has no RESISTANCE"
        }
    }
    set layer_name ""
}
if {$routing ne {M1 M2 M3 M4 M5 M6 M7}} {
    lappend problems "routing layers are {$routing}, not M1 to M7"
}
foreach file {make_tracks.tcl setRC.tcl asap7.lyt} {
    set text [read_file $out_dir/$file]
    foreach layer {M8 M9 V7 V8} {
        if {[regexp "\\m$layer\\M" $text]} {
            lappend problems "$layer remains in $file"
        }
    }
}
if {[llength $problems]} {
    fail [join $problems "\nstack: "]
}
puts "stack: removed [join $removed {, }]; routing layers [join $routing {, }]"
