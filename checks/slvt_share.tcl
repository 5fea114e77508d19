# Share of SLVT cells among the standard cells of a layout, taps and fill aside

source [file join [file dirname [info script]] read_layout.tcl]

set limit_pct 35.0
set cells 0
set slvt 0
set left_out 0
set unknown {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        incr left_out
        continue
    }
    if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
        lappend unknown [$master getName]
        continue
    }
    incr cells
    if {$flavour eq "SL"} {
        incr slvt
    }
}
if {[llength $unknown]} {
    puts "slvt: no threshold voltage known for [llength $unknown] cells, such as [lindex $unknown 0]"
    exit 2
}
if {!$cells} {
    puts "slvt: no standard cells in $layout"
    exit 2
}

set share [expr {100.0 * $slvt / $cells}]
puts "slvt: $slvt SLVT of $cells standard cells, $left_out macros, taps and fill left out"
puts "FIGURE slvt_share_pct [format %.2f $share]"
if {$share > $limit_pct} {
    puts "slvt: FAIL, [format %.2f $share]% is above $limit_pct% ($layout)"
    exit 1
}
puts "slvt: PASS, [format %.2f $share]% of at most $limit_pct% ($layout)"
