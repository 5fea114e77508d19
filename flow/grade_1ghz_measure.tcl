# Lemon-IPF 1 GHz grade, measurement before any change: release 1.1's netlist synthesized at
# 1.000 ns and placed with release 1.1's layout settings (no SLVT), in a folder of its own

source [file join [file dirname [info script]] grade_1ghz.tcl]
set layout_dir $build_dir/1ghz/measure/layout
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* *_ASAP7_75t_SL}
