# Delay from ring_rst_n through the request clears to the clk-domain synchronizers

source [file join [file dirname [info script]] read_layout.tcl]

# The clk domain must see every request low within two clk edges of the ring pin's fall,
# less a setup time. Half of the 2 ns that two periods of the 1 GHz grade give is the bound.
set limit_ps [expr {[info exists ::env(CLEAR_PATH_LIMIT_PS)] ? $::env(CLEAR_PATH_LIMIT_PS) : 1000.0}]
set spef [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/func.sdc"}]

foreach liberty $liberty_files {
    read_liberty $liberty
}
if {$spef ne ""} {
    if {![file readable $spef]} {
        puts "clear-path: cannot read $spef"
        exit 2
    }
    read_spef $spef
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
    puts "clear-path: no SPEF given, wires estimated from placement"
}
read_sdc $sdc
set_propagated_clock [all_clocks]

# OpenSTA leaves clear and preset arcs out of paths unless asked.
set sta_preset_clear_arcs_enabled 1

set worst 0.0
set found 0
set failed 0
foreach station {0 1 2 3} {
    set clears [get_pins -quiet "u_station$station.u_ctrl_crossing.req*/RESETN"]
    set firsts [get_pins -quiet "u_station$station.u_ctrl_crossing.u_req_sync.stage1*/D"]
    if {![llength $clears] || ![llength $firsts]} {
        puts "clear-path: FAIL, station $station has no cleared request flop or no request synchronizer"
        set failed 1
        continue
    }
    set paths [find_timing_paths -unconstrained -path_delay max -from [get_ports ring_rst_n] \
        -through $clears -to $firsts]
    if {![llength $paths]} {
        puts "clear-path: FAIL, no path from ring_rst_n through the clear of station $station"
        set failed 1
        continue
    }
    set arrival [get_property [lindex $paths 0] arrival]
    puts "clear-path: station $station, [format %.1f $arrival] ps from ring_rst_n to\
        [get_full_name [get_property [lindex $paths 0] endpoint]]"
    incr found
    if {$arrival > $worst} {
        set worst $arrival
    }
    report_checks -unconstrained -path_delay max -from [get_ports ring_rst_n] -through $clears -to $firsts \
        -fields {fanout cap slew} -format full
}

puts "FIGURE clear_path_ps [format %.1f $worst]"
if {$failed || $found != 4} {
    exit 1
}
if {$worst > $limit_ps} {
    puts "clear-path: FAIL, [format %.1f $worst] ps is above $limit_ps ps ($layout)"
    exit 1
}
puts "clear-path: PASS, [format %.1f $worst] ps of at most $limit_ps ps ($layout)"
