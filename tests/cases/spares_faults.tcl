# Faulty copies of a layout for the spare cell check

source [file join [file dirname [info script]] .. .. checks read_layout.tcl]

if {![info exists ::env(SPARES_FAULTS_DIR)] || $::env(SPARES_FAULTS_DIR) eq ""} {
    puts "spares-faults: no output folder given (SPARES_FAULTS_DIR)"
    exit 2
}
set folder $::env(SPARES_FAULTS_DIR)
file mkdir $folder

proc pin_net {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        error "spares-faults: [$inst getName]/$pin has no net"
    }
    return [$iterm getNet]
}

# The database refuses edits of dont_touch cells and nets, so the flags are lifted for the
# edit and set again before the copy is written.
proc touch {objects flag} {
    foreach object $objects {
        $object setDoNotTouch $flag
    }
}

# Gate output in use
# The first NAND2 of the first cluster drives the A input of the second, which leaves its tie.
set driver [$block findInst spare_c0_nand2_0]
set load [$block findInst spare_c0_nand2_1]
if {$driver eq "NULL" || $load eq "NULL"} {
    error "spares-faults: no spare_c0_nand2_0 and spare_c0_nand2_1 in $layout"
}
set tie_net [pin_net $load A]
touch [list $driver $load $tie_net] 0
set net [odb::dbNet_create $block spare_fault_gate_output]
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
touch [list $driver $load $tie_net] 1
write_db $folder/spares_gate_output.odb
puts "spares-faults: [$driver getName]/Y drives [$load getName]/A in $folder/spares_gate_output.odb"

touch [list $driver $load $tie_net] 0
[$load findITerm A] disconnect
[$load findITerm A] connect $tie_net
[$driver findITerm Y] disconnect
odb::dbNet_destroy $net
touch [list $driver $load $tie_net] 1

# Flop data on a functional net
# The first spare flop of the first cluster takes the D net of the nearest functional
# scan flop.
set flop [$block findInst spare_c0_sdfh_0]
if {$flop eq "NULL"} {
    error "spares-faults: no spare_c0_sdfh_0 in $layout"
}
lassign [$flop getLocation] x y
set best ""
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] || ![regexp {^SDFH} [[$inst getMaster] getName]]} {
        continue
    }
    set data [$inst findITerm D]
    if {$data eq "NULL" || [$data getNet] eq "NULL"} {
        continue
    }
    lassign [$inst getLocation] ix iy
    set distance [expr {abs($ix - $x) + abs($iy - $y)}]
    if {$best eq "" || $distance < $best} {
        set best $distance
        set register $inst
    }
}
if {$best eq ""} {
    error "spares-faults: no functional scan flop with a D net in $layout"
}
set net [pin_net $register D]
set tie_net [pin_net $flop D]
touch [list $tie_net] 0
[$flop findITerm D] disconnect
[$flop findITerm D] connect $net
touch [list $tie_net] 1
write_db $folder/spares_flop_data.odb
puts "spares-faults: [$flop getName]/D on net [$net getName] of [$register getName] in $folder/spares_flop_data.odb"
