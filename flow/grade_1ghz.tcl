# Lemon-IPF 1 GHz grade: the layout settings that differ from release 1.1's
#
# Sourced by settings.tcl when LAYOUT_VARIANT names this file. The grade has its own
# netlist, constraints and layout folder, so nothing that releases 1.0 and 1.1 read
# changes with it.

set layout_dir $build_dir/1ghz/layout
set synth_netlist $build_dir/1ghz/synth/$design.v
set flow_sdc constraints/1ghz/lemon_ipf.sdc

# Threshold voltages
# SLVT is open to the repairs, which resize only cells on failing paths, so it goes where
# the slack asks for it and never by a blanket swap. Synthesis maps in LVT and RVT.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ*}
