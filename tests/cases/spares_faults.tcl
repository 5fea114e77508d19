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
# edit and put back as they were before the copy is written. An ECO layout may have cleared
# them on what it rewired.
proc lift {objects} {
    lmap object $objects {
        set flag [$object isDoNotTouch]
        $object setDoNotTouch 0
        set flag
    }
}

proc restore {objects flags} {
    foreach object $objects flag $flags {
        $object setDoNotTouch $flag
    }
}

# Spares used by an ECO
# On an ECO layout the faults go on the first spares that its map leaves unused.
set used {}
if {[info exists ::env(SPARE_MAP)] && $::env(SPARE_MAP) ne ""} {
    set channel [open $::env(SPARE_MAP)]
    foreach line [split [read $channel] \n] {
        set name [lindex [regexp -all -inline {\S+} $line] 0]
        if {$name ne "" && [string index $name 0] ne "#"} {
            lappend used $name
        }
    }
    close $channel
}

proc unused_spares {pattern} {
    set names [lmap inst [$::block getInsts] {
        set name [$inst getName]
        expr {[regexp $pattern $name] && $name ni $::used ? $name : [continue]}
    }]
    lsort -dictionary $names
}

# Gate output in use
# The first unused NAND2 of a cluster, spare_c0_nand2_0 on the base layout, drives the A
# input of the next one in the same cluster, which leaves its tie.
set driver NULL
foreach name [unused_spares {^spare_c[0-9]+_nand2_[0-9]+$}] {
    regexp {^(spare_c[0-9]+)_} $name -> group
    if {$driver ne "NULL" && [string match ${cluster}_* $name]} {
        set load [$block findInst $name]
        break
    }
    set driver [$block findInst $name]
    set cluster $group
}
if {![info exists load]} {
    error "spares-faults: no cluster with two unused NAND2 spares in $layout"
}
set tie_net [pin_net $load A]
set flags [lift [list $driver $load $tie_net]]
set net [odb::dbNet_create $block spare_fault_gate_output]
[$driver findITerm Y] connect $net
[$load findITerm A] disconnect
[$load findITerm A] connect $net
restore [list $driver $load $tie_net] $flags
write_db $folder/spares_gate_output.odb
puts "spares-faults: [$driver getName]/Y drives [$load getName]/A in $folder/spares_gate_output.odb"

set flags [lift [list $driver $load $tie_net]]
[$load findITerm A] disconnect
[$load findITerm A] connect $tie_net
[$driver findITerm Y] disconnect
odb::dbNet_destroy $net
restore [list $driver $load $tie_net] $flags

# Flop data on a functional net
# The first unused spare flop of the clusters, spare_c0_sdfh_0 on the base layout, takes the
# D net of the nearest functional scan flop.
set name [lindex [unused_spares {^spare_c[0-9]+_sdfh_[0-9]+$}] 0]
if {$name eq ""} {
    error "spares-faults: no unused spare SDFH flop in $layout"
}
set flop [$block findInst $name]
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
set flags [lift [list $tie_net]]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $net
restore [list $tie_net] $flags
write_db $folder/spares_flop_data.odb
puts "spares-faults: [$flop getName]/D on net [$net getName] of [$register getName] in $folder/spares_flop_data.odb"

set flags [lift [list $tie_net]]
[$flop findITerm D] disconnect
[$flop findITerm D] connect $tie_net
restore [list $tie_net] $flags

# Ring spare flop of another flavour
# The first unused ring spare flop takes the R flavour of its master, or L if it is R.
set name [lindex [unused_spares {^spare_ring[0-9]+_dffasrhqn_[0-9]+$}] 0]
if {$name eq ""} {
    error "spares-faults: no unused ring spare flop in $layout"
}
set flop [$block findInst $name]
set master [[$flop getMaster] getName]
set other [expr {[string match *_R $master] ? "L" : "R"}]
$flop swapMaster [[ord::get_db] findMaster [regsub {_[A-Z]+$} $master _$other]]
write_db $folder/spares_ring_flavour.odb
puts "spares-faults: [$flop getName] from $master to [[$flop getMaster] getName] in $folder/spares_ring_flavour.odb"
