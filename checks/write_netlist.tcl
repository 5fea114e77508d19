# Netlist of the layout named by CHECK_LAYOUT, written to CHECK_NETLIST

source [file join [file dirname [info script]] read_layout.tcl]

write_verilog $::env(CHECK_NETLIST)
puts "netlist: $::env(CHECK_NETLIST) from $layout"
