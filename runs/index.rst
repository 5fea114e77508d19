Runs
====

One row per run that decided something. WNS and TNS are setup at SS, hold is
the worst hold slack at FF, overflow is global-routing overflow, and area is
the standard-cell area without macros. A dash means the stage did not measure
that figure.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold (ps)
     - Overflow
     - DRC
     - Cell area (um2)
   * - 01 expansion entries = 7
     - 407e9ce
     - placement
     - +54.4
     - 0
     - -
     - -
     - -
     - 7,471 (with scan flops)
   * - 13 first full sign-off
     - 2f34fa3
     - sign-off
     - +36.2
     - 0
     - +9.4
     - 0
     - 0
     - 8,360
   * - 14 register-file straps, outline frozen
     - dd1260f
     - finish, power and ir
     - +30.7 (flow)
     - 0
     - +10.8 (flow)
     - 0
     - 0 (router)
     - -
   * - 15 macro clock gates, IR drop 1.41%
     - b1b5e48
     - finish, power and ir
     - +77.9 (flow)
     - 0
     - +8.7 (flow)
     - 0
     - 0 (router)
     - -
   * - 16 full sign-off, SIGNOFF PASS
     - 1a5ca2a, empty pending list
     - sign-off
     - +101.0
     - 0
     - +8.2
     - 0
     - 0
     - 8,345
   * - 17 sign-off of the closing commit, SIGNOFF PASS
     - 85b48a0
     - sign-off and own checks
     - +101.0
     - 0
     - +8.2
     - 0
     - 0
     - 8,345
   * - 18 hold cells by class, chains cut by clock leaf
     - 7041b9f
     - sign-off slack, electrical, clocks, sdc
     - +67.5
     - 0
     - +9.3
     - 0
     - 0 (router)
     - 8,156
   * - 19 known risks measured on the routed layout
     - 7041b9f
     - finish (measurement)
     - -
     - -
     - -
     - -
     - 0 (router)
     - -
   * - 20 hand-off views read back
     - ca59402
     - hand-off
     - -
     - -
     - -
     - -
     - -
     - -
   * - 21 release 1.0, SIGNOFF PASS with the release bars
     - ca59402
     - sign-off, own checks, hand-off
     - +67.5
     - 0
     - +9.3
     - 0
     - 0
     - 8,156
   * - 22 ECO 1 cell estimate and goals
     - 161a327
     - netlist edits
     - -
     - -
     - -
     - -
     - -
     - -
   * - 23 ECO 1 patch, sign-off try 3 (record left)
     - cc6bdcb
     - ECO sign-off
     - +41.1
     - 0
     - +10.1
     - 0
     - 0
     - 8,193
   * - 24 releases 1.0 and 1.1, SIGNOFF PASS for both with the release bars
     - 404838f
     - sign-off, own checks, hand-off of both
     - +41.1 (1.0: +67.5)
     - 0
     - +10.1 (1.0: +9.3)
     - 0
     - 0
     - 8,193 (1.0: 8,156)
   * - 25 release 1.1 timed at 1.000 ns, routed and placed
     - a5cfc9b
     - measurement
     - -78.1 (placed: -18.1)
     - -23,955
     - +10.1
     - -
     - -
     - 8,193
   * - 26 1 GHz grade, run 3, SIGNOFF OPEN (reset_both run open)
     - 1972ca8
     - full sign-off
     - +32.1
     - 0
     - +10.7
     - 0
     - 0
     - 8,222
   * - 27 release 1.2: SIGNOFF PASS for 1.0 and 1.1, the grade FAIL at the release bars (reset_both open)
     - 2a6f9b7
     - sign-off, own checks, hand-off of all three
     - +32.1 (1.1: +41.1, 1.0: +67.5)
     - 0
     - +10.7 (1.1: +10.1, 1.0: +9.3)
     - 0
     - 0
     - 8,222 (1.1: 8,193, 1.0: 8,156)
   * - 28 ECO 2 patch count and goals
     - f820fb5
     - netlist edit
     - -
     - -
     - -
     - -
     - -
     - -
   * - 29 ECO 2 bench cases on release 1.1's RTL (fail) and on the fixed RTL (pass)
     - 35090a2
     - bench
     - -
     - -
     - -
     - -
     - -
     - -
   * - 30 ECO 2 on release 1.1's layout, SIGNOFF PASS
     - 35090a2
     - full sign-off
     - +41.1
     - 0
     - +10.1
     - 0
     - 0
     - 8,194
   * - 31 1 GHz grade on release 1.3's RTL, SIGNOFF PASS
     - 35090a2
     - full sign-off
     - +43.6
     - 0
     - +13.4
     - 0
     - 0
     - 8,189
   * - 32 hand-off models, scan input hold arcs
     - 536c9d1
     - hand-off read-back
     - -
     - -
     - -
     - -
     - -
     - -
   * - 33 release 1.3: SIGNOFF PASS for 1.0, 1.1, ECO 2 and the 1 GHz grade with the release bars
     - 7fba28d
     - sign-off, own checks, hand-off of all four
     - +41.1 (1 GHz: +43.6 at 1.000 ns, 1.0: +67.5)
     - 0
     - +10.1 (1 GHz: +13.4, 1.0: +9.3)
     - 0
     - 0
     - 8,194 (1 GHz: 8,189, 1.1: 8,193, 1.0: 8,156)
   * - 34 second base: spare cells on a lattice of Manhattan tiles, decap as locked fill
     - 7fd4d5b
     - layout, spare check
     - -
     - -
     - -
     - -
     - -
     - -
   * - 35 second base: development sign-off against release 1.3, CI
     - 7fd4d5b
     - sign-off, own checks, hand-off
     - +72.6
     - 0
     - +7.8
     - 0
     - 0
     - 8,241
   * - 36 release 2.0: SIGNOFF PASS for 1.0, 1.1, both 1.3 layouts and the second base with the release bars
     - 7fd4d5b
     - sign-off, own checks, hand-off of all five
     - +72.6 (1.3 at 900 MHz: +41.1, 1 GHz: +43.6 at 1.000 ns, 1.0: +67.5)
     - 0
     - +7.8 (1.3 at 900 MHz: +10.1, 1 GHz: +13.4, 1.0: +9.3)
     - 0
     - 0
     - 8,241 (1.3 at 900 MHz: 8,194, 1 GHz: 8,189)
   * - 37 ECO 3: patch in 34 spares, spare map, three layout runs
     - ca38a5e
     - layout
     - +62.1 (flow)
     - 0
     - +8.8 (flow)
     - 0
     - 0
     - -
   * - 38 ECO 3: development sign-off, paths through the patch, masks
     - 75e60e2
     - sign-off, own checks, hand-off, CI
     - +72.3
     - 0
     - +7.6
     - 0
     - 0
     - 8,241
   * - 39 release 2.1: SIGNOFF PASS for 1.0, 1.1, both 1.3 layouts, the second base and ECO 3 with the release bars
     - 75e60e2
     - sign-off, own checks, hand-off of all six
     - +72.3 (second base: +72.6, 1.3 at 900 MHz: +41.1, 1 GHz: +43.6 at 1.000 ns, 1.0: +67.5)
     - 0
     - +7.6 (second base: +7.8, 1.3 at 900 MHz: +10.1, 1 GHz: +13.4, 1.0: +9.3)
     - 0
     - 0
     - 8,241
   * - 40 derivative: macro arrangement, banks against rows, at placement and to GDS
     - 47208b5
     - placement, layout
     - +84.1 at placement (banks: +28.5)
     - 0
     - -
     - 0
     - -
     - -
   * - 41 derivative: power by group, bank change, read-data clock gate, macro clock buffers
     - 699b39f
     - sign-off power
     - -
     - -
     - -
     - -
     - -
     - -
   * - 42 derivative: development sign-off at 8 and 4 threads, ring spare flops apart
     - 415700d
     - sign-off, own checks
     - +54.2
     - 0
     - +11.1
     - 0
     - 0
     - 8,092
   * - 43 release 3.0: SIGNOFF PASS for all seven configurations with the release bars, in 154 minutes
     - 415700d
     - sign-off, own checks, hand-off of all seven
     - +54.2 (ECO 3: +72.3, second base: +72.6, 1.3 at 900 MHz: +41.1, 1 GHz: +43.6 at 1.000 ns, 1.0: +67.5)
     - 0
     - +11.1 (ECO 3: +7.6, second base: +7.8, 1.3 at 900 MHz: +10.1, 1 GHz: +13.4, 1.0: +9.3)
     - 0
     - 0
     - 8,092
