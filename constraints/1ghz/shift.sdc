# Lemon-IPF 1 GHz grade scan shift mode (ps, fF)

# The shift mode does not depend on the functional period: both clocks shift at 100 MHz,
# the test interface keeps its 2 ns and the functional ports their budgets, as in release
# 1.1. The grade's shift constraints are therefore the block's own.
source [file join [file dirname [info script]] .. shift.sdc]
