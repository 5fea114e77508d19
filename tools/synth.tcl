# Synthesis of the top at the SS corner; tools.mk sets the environment

set top $::env(SYNTH_TOP)
set out $::env(SYNTH_OUT)
set kit $::env(FLOW_HOME)/platforms/asap7
file mkdir $out/reports

set_thread_count $::env(THREADS)

# Cell libraries at SS, one set for each threshold voltage
# The first library read sets the time unit (ps), so the macros' views in ns go last.
set flavour_tags {LVT L RVT R SLVT SL}
foreach vt $::env(SYNTH_VT) {
    read_liberty \
        $kit/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
        $kit/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib \
        $kit/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
read_liberty {*}[lmap master $::env(MACRO_MASTERS) { subst $kit/lib/NLDM/$master.lib }]

# Wires of the seven-layer stack
read_lef $::env(PLATFORM_DIR)/asap7_tech_m1m7.lef
foreach vt $::env(SYNTH_VT) {
    read_lef $kit/lef/asap7sc7p5t_28_[dict get $flavour_tags $vt]_1x_220121a.lef
}
read_lef {*}[lmap master $::env(MACRO_MASTERS) { subst $kit/lef/$master.lef }]
flow_source $::env(PLATFORM_DIR)/setRC.tcl

# Barred cells
# The platform's narrow (xp, x1p) cells crowd the pins, scan flops are swapped in by
# the flow, and flops without a scan twin (Q output, low edge) could not be swapped.
# Clock gates come only from the RTL's own instances.
set_dont_use {
    *x1p*_ASAP7* *xp*_ASAP7*
    SDF*
    DFFHQx4_* DFFLQ* DFFLQN*
    DHL* DLL*
}

# Registers stay as written
# Signoff's RTL check pairs registers by name, so none is dropped or merged for being
# constant or equal from reset, and none stores its complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Sources
set parameters {}
foreach word $::env(SYNTH_PARAMETERS) {
    lappend parameters -parameter $word
}
read_rtl -top $top {*}$parameters {*}$::env(SYNTH_RTL)
link_design $top

# Clock gates placed in the RTL stay, also where their enable is constant
set gates [get_cells -quiet -hierarchical *u_icg]
if {[llength $gates]} {
    set_dont_touch $gates
}

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# Port budgets count from the mean clock arrival at the registers, so the clocks are
# taken as ideal here. With the estimated tree, inputs would look a tree's depth
# (about 180 ps) earlier than layout times them.
set_clock_latency 0 [get_clocks {clk ring_clk}]

synthesize -stages $out/stages

# Netlist and records
write_netlist $out/$top.v
write_register_record $out/reports/registers.tsv

report_results > $out/reports/results.txt
report_estimate -path_count 4 > $out/reports/estimate.txt
report_checks -path_count 100000 -format end > $out/reports/endpoints.txt
report_checks -path_count 10 > $out/reports/paths.txt
report_cell_usage > $out/reports/cell_usage.txt
report_check_types > $out/reports/electrical.txt
report_self_check > $out/reports/self_check.txt

# Cell counts by threshold voltage
# Fill, decap and tap cells come later in layout, so every cell here counts.
set cells 0
set flops 0
set macros 0
set area 0.0
set by_vt [dict create L 0 R 0 SL 0]
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    incr cells
    set area [expr {$area + [get_property $cell area]}]
    if {[regexp {^(DFF|SDF|ASYNC_DFF)} $master]} {
        incr flops
    }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $master -> tag]} {
        dict incr by_vt $tag
    }
}
set report [open $out/reports/cells.txt w]
puts $report [format "%-24s %8d" "cells (no macros)" $cells]
puts $report [format "%-24s %8d" "flops" $flops]
puts $report [format "%-24s %8d" "macros" $macros]
puts $report [format "%-24s %8.1f" "cell area um2" $area]
foreach {tag count} $by_vt {
    puts $report [format "%-24s %8d %5.1f%%" "cells $tag" $count [expr {$cells ? 100.0 * $count / $cells : 0}]]
}
puts $report [format "%-24s %8.1f" "worst setup slack ps" [worst_slack -max]]
puts $report [format "%-24s %8.1f" "total negative ps" [total_negative_slack -max]]

# Worst endpoint of each unit
set worst [dict create]
set channel [open $out/reports/endpoints.txt r]
while {[gets $channel line] >= 0} {
    if {![regexp {^Endpoint (\S+), slack (\S+), from (\S+)} $line -> endpoint slack start]} {
        continue
    }
    regexp {^[^.\[/]+} $endpoint unit
    if {![dict exists $worst $unit]} {
        dict set worst $unit [list $slack 0 $endpoint $start]
    }
    if {$slack < 0} {
        dict set worst $unit [lreplace [dict get $worst $unit] 1 1 [expr {[lindex [dict get $worst $unit] 1] + 1}]]
    }
}
close $channel
puts $report ""
puts $report [format "%-14s %9s %9s  %s" unit "slack ps" "failing" "worst endpoint, from"]
dict for {unit entry} $worst {
    lassign $entry slack failing endpoint start
    puts $report [format "%-14s %9.1f %9d  %s, from %s" $unit $slack $failing $endpoint $start]
}
close $report
