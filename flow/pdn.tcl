# Lemon-IPF power grid

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# The M7 straps are the block's supply pins. The chip feeds them on a 30 um lattice
# centred on the core, and each feed column carries two straps of each net so that
# the drop along M7 over the macro row stays small.
define_pdn_grid -name core -voltage_domains CORE -pins M7 -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $mesh_m5_width -spacing 0.072 -pitch $mesh_m5_pitch \
    -offset 1.0 -snap_to_grid
add_pdn_stripe -grid core -layer M6 -width $mesh_m6_width -spacing 0.096 -pitch $mesh_m6_pitch \
    -offset 1.0 -snap_to_grid

# Feed columns
# Each column is VDD, VSS, VSS, VDD, so both nets are centred on the lattice line, and
# every strap sits on an M7 track. The two pairs are set 0.16 um apart because pdngen
# drops a strap that comes closer than that to a strap of another add_pdn_stripe.
set track_pitch 0.064
set track_offset 0.016
set pair_step [expr {$feed_strap_width + $feed_strap_spacing}]
set pair_gap 0.16
set outer [expr {$pair_gap / 2.0 + $feed_strap_width / 2.0 + $pair_step}]
set centre_x [expr {($core_lx + $core_ux) / 2.0}]
set centre_y [expr {($core_ly + $core_uy) / 2.0}]
set first_column [expr {$centre_x - $feed_pitch * floor(($centre_x - $core_lx) / $feed_pitch)}]
if {$first_column - $outer - $feed_strap_width < $core_lx} {
    set first_column [expr {$first_column + $feed_pitch}]
}
set columns [expr {int(floor(($core_ux - $outer - $feed_strap_width - $first_column) / $feed_pitch)) + 1}]
set first_strap [expr {$track_offset + $track_pitch * round(($first_column - $outer - $track_offset) / $track_pitch)}]
set second_strap [expr {$first_strap + $pair_step + $feed_strap_width + $pair_gap}]
add_pdn_stripe -grid core -layer M7 -width $feed_strap_width -spacing $feed_strap_spacing \
    -pitch $feed_pitch -offset [expr {$first_strap - $core_lx}] -number_of_straps $columns \
    -starts_with POWER -snap_to_grid
add_pdn_stripe -grid core -layer M7 -width $feed_strap_width -spacing $feed_strap_spacing \
    -pitch $feed_pitch -offset [expr {$second_strap - $core_lx}] -number_of_straps $columns \
    -starts_with GROUND -snap_to_grid

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Stock vias between the M6 and M7 straps put their cuts 34 nm apart, and the rule
# deck wants 45 nm (V6 spacing), so the cut pitch is set by hand.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.08 0.08}

# Macro grid
# M5 straps cross the horizontal M4 supply pins of every macro.
define_pdn_grid -name macros -macro -cells [lsearch -all -inline $macro_masters fakeram_*] \
    -halo $macro_halo -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid macros -layer M5 -width $mesh_m5_width -spacing 0.072 -pitch $macro_m5_pitch \
    -offset 1.0 -snap_to_grid
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

define_pdn_grid -name regfiles -macro -cells [lsearch -all -inline $macro_masters fakeregfile_*] \
    -halo $macro_halo -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid regfiles -layer M5 -width $mesh_m5_width -spacing 0.072 -pitch $regfile_m5_pitch \
    -offset 0.5 -snap_to_grid
add_pdn_connect -grid regfiles -layers {M4 M5}
add_pdn_connect -grid regfiles -layers {M5 M6}

pdngen

# Feed points
# Each strap of a feed column is fed where it crosses a feed row.
set rows {}
set y [expr {$centre_y - $feed_pitch * floor(($centre_y - $core_ly) / $feed_pitch)}]
while {$y <= $core_uy} {
    lappend rows $y
    set y [expr {$y + $feed_pitch}]
}
set sources [dict create VDD {} VSS {}]
foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                continue
            }
            set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
            foreach y $rows {
                if {$y * $dbu >= [$box yMin] && $y * $dbu <= [$box yMax]} {
                    dict lappend sources $net [format {["M7", %.3f, %.3f]} $x $y]
                }
            }
        }
    }
}
set channel [open $layout_dir/power_sources.toml w]
puts $channel "\[power\]"
foreach net {VDD VSS} {
    puts $channel "sources.$net = \[\n    [join [lsort -dictionary [dict get $sources $net]] ",\n    "],\n\]"
}
close $channel
puts "power grid: $columns feed columns from x = [format %.3f $first_column] um every $feed_pitch um,\
    rows at [join [lmap y $rows {format %.3f $y}] {, }] um;\
    [llength [dict get $sources VDD]] VDD and [llength [dict get $sources VSS]] VSS feed points\
    in $layout_dir/power_sources.toml"
