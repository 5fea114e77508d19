# Lemon-IPF layout picture, drawn by OpenROAD itself from a DEF
#   QT_QPA_PLATFORM=offscreen openroad -exit flow/picture.tcl

source [file join [file dirname [info script]] settings.tcl]

set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/3_place.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$layout_dir/lemon_ipf.png"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

# Placed: cells, macros and the M7 straps; the rest of the grid and the signal wires would
# hide the cells. Routed: signal and clock wires on M4 to M7 over the macros; fill cells and
# the grid would hide them.
if {[info exists ::env(PICTURE_ROUTED)]} {
    set hidden {
        Layers/M1 Layers/M2 Layers/M3
        Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6
        {Instances/Physical/Fill cell} Nets/Power Nets/Ground
    }
} else {
    set hidden {
        Layers/M1 Layers/M2 Layers/M3 Layers/M4 Layers/M5 Layers/M6
        Layers/V1 Layers/V2 Layers/V3 Layers/V4 Layers/V5 Layers/V6
        Nets/Signal Nets/Clock
    }
}
set options {}
foreach control $hidden {
    lappend options -display_option [list $control false]
}
# The routed picture is drawn coarser, because its wires make a large file
set resolution [expr {[info exists ::env(PICTURE_ROUTED)] ? 0.5 : 0.25}]
save_image -resolution $resolution {*}$options $picture
puts "picture: $picture"
