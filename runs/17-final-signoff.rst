Sign-off of the closing commit
==============================

``make signoff THREADS=8`` on commit 85b48a0 ran the whole sign-off command
on the layout of runs record 16, rebuilt from the committed scripts with the
same DEF and SPEF, and then the own checks. It took 22 minutes. The
testbench now carries the tail rounds of ``+test=queue_burst``, and the flow
takes the layout program's own options from the tools folder.

The verdict was ``SIGNOFF PASS``: 29 checks passed, record among them, and
frozen, antenna, rebuilt, levels and faults had nothing to judge. The own
checks passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 16
     - This run
   * - setup at SS
     - +101.0 ps
     - +101.0 ps
   * - hold at FF
     - +8.2 ps
     - +8.2 ps
   * - power at TT
     - 49.89 mW
     - 49.89 mW
   * - ir drop, VSS
     - 1.41%
     - 1.41%
   * - mutants, main draw
     - 29 of 30
     - 30 of 30
   * - mutants, control draw
     - 20 of 20
     - 20 of 20
   * - lines, branches
     - 99.79%, 99.61%
     - 99.79%, 99.61%

Mutant 25 of the main draw (``rtl/ipf_expansion.sv:80`` stuck at 0 in entry
0's two-or-more tree), which survived record 16, was drawn again and caught
by ``+test=queue_burst``. The record check compared all 16 figures of
``runs/signoff.csv`` and found each equal.

Own checks on the routed design::

    slvt: PASS, 0.00% of at most 35.0% (build/layout/final.odb)
    grid: PASS, at most 12.05% on M6 and M7, limit 30.0% (build/layout/final.odb)
    gds: PASS, no shape on M8, M9, V7, V8 (build/layout/final.gds)
    reset_x: PASS, no control output unknown after reset
    macro-clocks: PASS
    scan: PASS, 10718 flops on 16 chains shift in both domains
    7 passed, 0 failed

The notes of record 16 still hold: the macro views are typical only, one
set of RC rules serves the slow and the fast corner, and the DRC deck ran on
76 of the die's 378 windows.
