Full sign-off with the macro clock gates
========================================

The layout with the register-file pairs on the M3 track grid and a clock gate
at every macro clock pin (runs record 15) went through the whole sign-off,
``signoff run signoff/lemon_ipf.toml -j 8 --record``, in 21 minutes. The
layout was built with ``make finish THREADS=8`` from the committed scripts,
and the pending list was empty. The verdict was ``SIGNOFF PASS``: 28 checks
passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The run wrote its figures into ``runs/signoff.csv``, against which
later runs are compared.

A run just before it, on the same layout with the old pending rows still in
place, failed only structure, crossings and ir, each with "nothing fails
under the pending row". Those rows and the one for the missing record were
removed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS, 42 of 42. Setup +101.0 ps at SS (``pf_ready[1]`` to
       ``u_queue.free[1][5]``), hold +8.2 ps at FF and +24.7 ps at SS, both on
       a scan path in ``u_training``; shift mode setup +5.26 ns
   * - clocks
     - PASS, 16 of 16. Port skew 25.2 ps at SS (limit 55.6 ps), clock slew
       25.5 ps at TT (limit 60 ps)
   * - electrical
     - PASS, worst slew 212 ps (limit 320 ps)
   * - power, ir
     - PASS, 49.89 mW at TT; drop 1.39% on VDD and 1.41% on VSS, at
       ``u_filter.u_filter_ram1``
   * - routing, drc, lvs
     - PASS. No router marker, open or short on 56,661 signal nets. The DRC
       deck ran 258 rules on 76 of the die's 378 windows; 37,491 markers in
       14 rules that stock blocks break too were not judged.
   * - equiv, rtl, gatesim
     - PASS. 10,742 registers and 1,480 macro inputs proved equal; the
       twelve runs pass on the synthesized and the final netlist from four
       start states
   * - coverage
     - PASS, lines 99.79%, branches 99.61%
   * - mutants
     - PASS, 29 of 30 caught in the main draw and 20 of 20 in the control
       draw (one set aside as a change of idle macro pins, one proved
       equivalent)
   * - structure, crossings
     - PASS, 8 unread inputs listed; 538 crossings, all listed
   * - goals
     - PASS, 200 lookups and 200 prefetches per 100 cycles, latency 11

Notes from the run that bear on the figures:

* The macro timing views are typical only, so every path through a macro is
  an estimate, and the macros' power is what Liberty and the locked powers
  state.
* One set of RC rules serves the slow and the fast corner (the platform has
  no other), so the wire capacitance is the same at both.
* The surviving mutant is ``rtl/ipf_expansion.sv:80`` stuck at 0 in the
  two-or-more tree of entry 0's ``more``. It needs a better test, which is
  listed in the verification plan's status until it lands.
