# Loads the layout named by CHECK_LAYOUT, a database or a DEF

source [file join [file dirname [info script]] .. flow settings.tcl]

if {![info exists ::env(CHECK_LAYOUT)] || $::env(CHECK_LAYOUT) eq ""} {
    puts "check: no layout given (CHECK_LAYOUT)"
    exit 2
}
set layout $::env(CHECK_LAYOUT)
if {![file readable $layout]} {
    puts "check: cannot read $layout"
    exit 2
}

if {[file extension $layout] eq ".odb"} {
    read_db $layout
} else {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $macro_lefs] {
        read_lef $lef
    }
    read_def $layout
}

set block [ord::get_db_block]
if {$block eq "NULL"} {
    puts "check: $layout holds no design"
    exit 2
}
set dbu [$block getDbUnitsPerMicron]
