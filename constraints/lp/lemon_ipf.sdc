# Lemon-IPF low-power derivative flow constraints (ps, fF); scan_en is left free
# Release 2.1's constraints with the 256x128 footprint macro among the typical-only macros.

# Clocks
create_clock -name clk -period 1111 [get_ports clk]
create_clock -name ring_clk -period 8000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have a typical view only, so they take twice the derate of the cells, on
# their setup and hold times too.
set typical_only [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeregfile_128x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -early 0.90 $typical_only
set_timing_derate -cell_delay -late 1.10 $typical_only
set_timing_derate -cell_check -early 1.10 $typical_only
set_timing_derate -cell_check -late 1.10 $typical_only

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Predict stream
set_input_delay {*}$core_clock -max 450 [get_ports {pred_valid* pred_target_*}]
set_input_delay {*}$core_clock -min 0 [get_ports {pred_valid* pred_target_*}]

# Prefetch port
set_input_delay {*}$core_clock -max 500 [get_ports pf_ready*]
set_input_delay {*}$core_clock -min 0 [get_ports pf_ready*]
set_output_delay {*}$core_clock -max 500 [get_ports {pf_valid* pf_line_*}]
set_output_delay {*}$core_clock -min 0 [get_ports {pf_valid* pf_line_*}]

# Retire stream
set_input_delay {*}$core_clock -max 550 [get_ports {retire_valid* retire_target_* retire_line_valid retire_line*}]
set_input_delay {*}$core_clock -min 0 [get_ports {retire_valid* retire_target_* retire_line_valid retire_line*}]

# Register ring
set_input_delay {*}$ring_clock -max 4000 [get_ports ring_in_*]
set_input_delay {*}$ring_clock -min 0 [get_ports ring_in_*]
set_output_delay {*}$ring_clock -max 4000 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan chains 0 to 13 shift on clk and chains 14 and 15 on ring_clk. Here they get the
# prefetch port's budget at the functional period, so that shift paths are kept short
# and get hold repair. The enable feeds both domains and is given a budget in each.
set clk_scan_in {}
set clk_scan_out {}
for {set chain 0} {$chain < 14} {incr chain} {
    lappend clk_scan_in "scan_in\[$chain\]"
    lappend clk_scan_out "scan_out\[$chain\]"
}
set ring_scan_in {scan_in[14] scan_in[15]}
set ring_scan_out {scan_out[14] scan_out[15]}
set_input_delay {*}$core_clock -max 500 [get_ports $clk_scan_in]
set_input_delay {*}$core_clock -min 0 [get_ports $clk_scan_in]
set_output_delay {*}$core_clock -max 500 [get_ports $clk_scan_out]
set_output_delay {*}$core_clock -min 0 [get_ports $clk_scan_out]
set_input_delay {*}$ring_clock -max 500 [get_ports $ring_scan_in]
set_input_delay {*}$ring_clock -min 0 [get_ports $ring_scan_in]
set_output_delay {*}$ring_clock -max 500 [get_ports $ring_scan_out]
set_output_delay {*}$ring_clock -min 0 [get_ports $ring_scan_out]
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_input_delay {*}$ring_clock -add_delay -max 500 [get_ports scan_en]
set_input_delay {*}$ring_clock -add_delay -min 0 [get_ports scan_en]

# Resets
# Both resets are asynchronous at the pins and reach only the two flops of their own
# synchronizer. Their delay is bounded instead of timed to a clock. Hold is not checked,
# because the pins have no clock to hold against and the synchronizer absorbs a release
# that lands near an edge.
set_max_delay -ignore_clock_latency 500 -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Clock crossings
# Every path between clk and ring_clk ends at a two-flop synchronizer or at a register
# loaded by a four-phase handshake whose data is held until acknowledged. One clk period
# bounds the skew between the bits of a crossing.
set_max_delay -ignore_clock_latency 1111 -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay -ignore_clock_latency 1111 -from [get_clocks ring_clk] -to [get_clocks clk]
# Hold between the two unrelated clocks is meaningless at a synchronizer or a held bus.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
