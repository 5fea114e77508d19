# Lemon-IPF low-power derivative functional mode (ps, fF)

# Scan is off in the functional mode, so the shift paths are not timed here.
set_case_analysis 0 [get_ports scan_en]

source [file join [file dirname [info script]] lemon_ipf.sdc]
