# Lemon-IPF layout pictures, drawn by OpenROAD from a DEF

source [file join [file dirname [info script]] settings.tcl]

set layout [expr {[info exists ::env(PICTURE_DEF)] ? $::env(PICTURE_DEF) : "$layout_dir/3_place.def"}]
set picture [expr {[info exists ::env(PICTURE_PNG)] ? $::env(PICTURE_PNG) : "$layout_dir/lemon_ipf.png"}]
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "floorplan"}]

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
read_def $layout

# Views
# The floorplan view shows the cells, the macros, the M7 feed straps and the pins on M4
# and M5. The routed view shows the signal and clock wires on M4 to M7 over the macros,
# without the fill cells and the grid, which would hide them.
if {$view eq "floorplan"} {
    # OpenROAD draws a pin only where its layer and net type are shown, which would bring
    # in the M5 mesh too. We therefore delete the grid below M7 from this session's copy of
    # the layout, which is never written back.
    foreach net_name {VDD VSS} {
        foreach wire [[[ord::get_db_block] findNet $net_name] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M7"} {
                    odb::dbSBox_destroy $box
                }
            }
        }
    }

    set settings {
        Layers/* false Layers/M4 true Layers/M5 true Layers/M7 true
        {Shape Types/Routing/*} false Blockages/* false
        {Instances/Physical/Fill cell} false Misc/Instances/Names false Misc/Instances/Pins false
    }

    # OpenROAD leaves out cells less than a pixel high, so a pixel must not exceed the row
    # height (0.27 um). The picture is then about 1,000 pixels wide.
    set resolution 0.27
} elseif {$view eq "routed"} {
    set settings {
        Layers/M1 false Layers/M2 false Layers/M3 false
        Layers/V1 false Layers/V2 false Layers/V3 false Layers/V4 false Layers/V5 false Layers/V6 false
        {Instances/Physical/Fill cell} false Nets/Power false Nets/Ground false
    }

    # Drawn coarser, because its wires make a large file
    set resolution 0.5
} else {
    error "picture: unknown view $view, expected floorplan or routed"
}

set options {}
foreach {control visible} $settings {
    lappend options -display_option [list $control $visible]
}
save_image -resolution $resolution {*}$options $picture
puts "picture: $view view of $layout in $picture"
