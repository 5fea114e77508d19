# Lemon-IPF layout settings, by stage

# Paths
set build_dir [expr {[info exists ::env(BUILD_DIR)] ? $::env(BUILD_DIR) : "build"}]
set platform_dir [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "$build_dir/platform"}]
set kit_dir $::env(FLOW_HOME)/platforms/asap7
set layout_dir $build_dir/layout
set design lemon_ipf
set synth_netlist $build_dir/synth/$design.v
set flow_sdc constraints/lemon_ipf.sdc
set constraints_dir constraints

# Libraries
# Layout times at the slow corner. SLVT cells stay in the design where synthesis put
# them, but the repairs may not add more.
set corner SS
set flavours {R L SL}
set tech_lef $platform_dir/asap7_tech_m1m7.lef
set cell_lefs [lmap flavour $flavours { subst $kit_dir/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef }]
# The Makefile gives each layout its list of macro masters
set macro_masters $::env(MACRO_MASTERS)
set macro_lefs [lmap master $macro_masters { subst $kit_dir/lef/$master.lef }]
set liberty_files {}
foreach flavour {RVT LVT SLVT} {
    lappend liberty_files \
        $kit_dir/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib \
        $kit_dir/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
        $kit_dir/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz
}
foreach master $macro_masters {
    lappend liberty_files $kit_dir/lib/NLDM/$master.lib
}
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}

proc read_libraries {} {
    global tech_lef cell_lefs macro_lefs liberty_files
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach liberty $liberty_files {
        read_liberty $liberty
    }
}

# Routing
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4

# Floorplan
set site asap7sc7p5t
set target_utilization 0.48
set aspect_ratio 2.0
set max_aspect_ratio 2.1
set core_margin 2.16

# Outline frozen at RTL freeze: the freeze netlist at 48% and 2:1 (die 269.892 x 136.080 um)
set frozen_core {265.572 131.760}
set footprint_channel 8.0
set least_footprint_channel 4.0
set regfile_channel 8.0
set regfile_pair_gap 10.0
set regfile_lift 20.0
# An M3 track lies this far inside the west macro pin column of each register-file pair
set regfile_track_inset 0.010
# and at least this far inside each register file's pin column, from either side; the
# filter pair failed with none inside, and with one 7 nm inside the unmirrored macro
set least_track_inset 0.006
set macro_halo 1.0
set south_pin_layer M5
set west_pin_layer M4

# Power grid
set feed_pitch 30.0
set feed_strap_width 0.544
set feed_strap_spacing 0.096
set mesh_m5_width 0.12
set mesh_m5_pitch 5.376
set mesh_m6_width 0.288
set mesh_m6_pitch 5.376
set macro_m5_pitch 2.688
# The register files draw their power from four M4 rails each; twice the M5 straps over
# them halve the local drop that sign-off found at the queue and filter pair.
set regfile_m5_pitch 1.344

# Placement
set tap_master TAPCELL_ASAP7_75t_R
set tap_distance 25
set placement_density 0.62
set scan_chains 16
set scan_ring_chains {14 15}
# Flops kept off the chain ends (instance name patterns)
set scan_end_excluded {}

# Corners from the clock tree on
# Setup is repaired at SS and hold at FF, with both loaded in one session.
set corners {SS FF}

proc read_corner_libraries {} {
    global tech_lef cell_lefs macro_lefs liberty_files corners
    define_corners {*}$corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    foreach corner $corners {
        foreach liberty $liberty_files {
            read_liberty -corner $corner [string map [list _SS_ _${corner}_] $liberty]
        }
    }
}

# Clock tree
set clock_wire_layer M5
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_max_skew 20
# Register clock pins at 70 ps of slew at SS stay under sign-off's 60 ps at TT.
set clock_sink_slew 70
set macro_clock_lead 40
# Delay of a macro clock gate and the buffer behind it, for the first guess of a tap (ps)
set macro_gate_delay 60.0
set macro_clock_buffer BUFx12f_ASAP7_75t_L
set setup_margin 10
# Each further picosecond of hold margin at FF costs about 300 hold cells.
set hold_margin 10

# Routing and finishing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
# Decap cells placed as fill: none here, a layout variant may name them
set decap_cells {}
set routing_layer_adjustments {}
set extraction_rules $kit_dir/rcx_patterns.rules

# A layout variant, such as a speed grade, changes these settings in a file of its own,
# named by LAYOUT_VARIANT. Without it the settings above hold.
if {[info exists ::env(LAYOUT_VARIANT)] && $::env(LAYOUT_VARIANT) ne ""} {
    source $::env(LAYOUT_VARIANT)
}
file mkdir $layout_dir

# The layout program's own options
# The flow takes every option beyond OpenROAD's from the tools folder. Without it, as in
# OpenROAD itself, they are left out.
if {[info exists ::env(LAYOUT_HOOKS)]} {
    source $::env(LAYOUT_HOOKS)
} else {
    set clock_tree_options {}
    set detailed_route_options {}
    set extraction_options {}
    proc scene_slack {path scene} {
        return [worst_slack -$path]
    }
}
