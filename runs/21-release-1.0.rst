Release 1.0
===========

Release 1.0 is the layout, sign-off and hand-off views built from commit
ca59402 in a clean checkout with an empty build folder, by one command::

    make release THREADS=8

It rebuilt the layout from synthesis to GDS, ran the whole sign-off with
``--release`` and the own checks, then built the hand-off views and read them
back. The layout reached GDS in under two minutes, the sign-off and the own
checks ended 30 minutes after the start, and the views and their read-back
took another 10, so the whole command ran 39 minutes with 8 threads.

Verdict
-------

::

    SIGNOFF PASS lemon_ipf: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    7 passed, 0 failed

Some items of the sign-off report::

    ir        drop/VDD pass 1.3851 % (at most 2.5), 9.7 mV at u_filter.u_filter_ram1.u_macro (125.783, 39.12)
    ir        drop/VSS pass 1.4143 % (at most 2.5), 9.9 mV at u_filter.u_filter_ram1.u_macro (125.783, 38.736)
    routing   opens pass 0 of 54399 signal nets open
    clocks    port_skew/func/SS/clk pass 0.02529 ns (at most 0.05555), 0 of 530 port registers over
    clocks    slew/func/TT pass 25.904 ps (at most 60), 0 of 10722 pins over
    goals     die_area_um2 pass 36727 (at most 36727)
    mutants   all pass 100 % (at least 85), 30 of 30 caught (0 others proved equivalent)
    coverage  lines pass 99.79 % (at least 90), 952 of 954 covered; not rtl/ipf_expansion.sv:354, rtl/ipf_expansion.sv:355

The goals check judged all four goals, the die area among them (36,727 um2,
at most 36,727). The record check compared its 18 figures with
``runs/signoff.csv``, which a run with ``--record`` had written for this
layout beforehand, because a release may not write the record. Six checks had
nothing to judge:

.. list-table::
   :header-rows: 1

   * - Check
     - Why it had nothing to judge
   * - lock
     - the clean checkout stood in a folder without the locked limits;
       ``signoff lock`` in the project folder passed on the same files
   * - frozen
     - the configuration freezes nothing, because no ECO has been asked for
   * - antenna
     - the kit has no antenna rules
   * - rebuilt
     - no committed view is listed, since the hand-off views are built, not
       committed
   * - levels
     - the block is flat and has no hardened partition
   * - faults
     - no fault of the project's own is listed

Figures against record 17
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 17 (85b48a0)
     - Release 1.0 (ca59402)
   * - setup at SS
     - +101.0 ps
     - +67.5 ps
   * - hold at FF (SS)
     - +8.2 ps (+24.7 ps)
     - +9.3 ps (+27.0 ps)
   * - port skew at SS, clock slew at TT
     - 25.2 ps, 25.5 ps
     - 25.3 ps, 25.9 ps
   * - IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.39%, 1.41%
   * - power at TT
     - 49.89 mW
     - 49.93 mW
   * - placed cells, hold cells
     - 55,084, 4,018
     - 52,824, 2,060
   * - cell area, wire length
     - 8,344.6 um2, 413,471 um
     - 8,155.8 um2, 429,369 um
   * - router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0
   * - lines, branches
     - 99.79%, 99.61%
     - 99.79%, 99.61%
   * - mutants, main and control draw
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - lookups and prefetches per 100 cycles, latency
     - 200, 200, 11 (12 worst)
     - 200, 200, 11 (12 worst)

The layout differs from record 17 only by the scan chains cut anew by clock
leaf (runs record 18). The own checks passed 7 of 7: SLVT 0.00%, grid 12.05%
of M6 and 7.81% of M7, no shape above M7, no control output unknown after
reset, no macro clock edge with its enable low, 16 of 16 chains shifting
10,718 flops, and every check failing on its faulty input.

Worst paths
-----------

``make worst-paths`` timed the same layout with one corner loaded, on the
hand-off SPEF, which comes from the same extraction as the sign-off's. It
reads setup 5.6 ps and hold 0.1 ps worse than the sign-off, because each
timer picks its own reference register for the port budgets.

.. list-table:: Five worst setup paths at SS
   :header-rows: 1

   * - Slack
     - From
     - To
     - Where the delay lies
   * - +61.9 ps
     - ``pf_ready[0]``
     - ``u_queue.head_line[0][1][32]``
     - 500 ps of input budget, then 441 ps of cells in the head's shift and
       load multiplexers
   * - +70.4 ps
     - ``pf_ready[1]``
     - ``u_queue.head_valid[1][2]``
     - as above, 438 ps of cells
   * - +72.5 ps
     - ``u_expansion.g_entry[1].rest[65]``
     - ``u_expansion.g_entry[1].rest[125]``
     - 850 ps of cells in the entry's remaining-line update, largest step an
       AND3 at 54 ps
   * - +73.9 ps
     - ``pf_ready[0]``
     - ``u_queue.head_line[0][0][25]``
     - as the first, 424 ps of cells
   * - +74.1 ps
     - ``pf_ready[0]``
     - ``u_queue.head_line[0][0][16]``
     - as the first, 429 ps of cells

.. list-table:: Five worst hold paths at FF
   :header-rows: 1

   * - Slack
     - From
     - To
     - Where the delay lies
   * - +9.2 ps
     - ``u_training.g_flight[1].value[189]``
     - ``u_training.g_flight[2].value[184]`` (SI)
     - scan stitch inside one leaf, clock-to-output alone
   * - +12.4 ps
     - ``u_training.g_region[0].value[1]``
     - ``u_training.g_region[6].value[18]`` (SI)
     - scan stitch, clock-to-output alone
   * - +12.7 ps
     - ``u_lookup.g_lane[1].cycle3_tag[16]``
     - ``u_lookup.g_lane[0].cycle3_tag[13]`` (SI)
     - scan stitch, clock-to-output alone
   * - +12.7 ps
     - ``u_training.g_flight[1].value[88]``
     - ``u_training.g_flight[2].value[88]``
     - one inverter of 6.7 ps
   * - +12.8 ps
     - ``u_lookup.g_lane[0].cycle5_region[27]``
     - ``u_lookup.g_lane[1].cycle5_region[36]`` (SI)
     - scan stitch, clock-to-output alone

What limits the speed today is the prefetch port's ready input. Its budget
lets ``pf_ready`` arrive 500 ps after the registers' mean clock, and the
queue heads then choose between holding, shifting and loading each of their
three entries from it in the same cycle, which takes about 440 ps of cells.
Inside the block the expansion entries come next, with about 850 ps of logic
from one remaining-line mask to the next, and the retire line fan-out to the
open footprints after them (+56.9 ps in the flow's timing, runs record 19).
A faster clock would first need ``pf_ready`` registered or a larger share of
the cycle for it, which the interface document fixes. Hold is set by scan
stitches without logic, which keep 9 to 13 ps above the 8 ps uncertainty.

Not run here: the fault check had no project faults to plant, and the
worst-path report is the flow's timer, not the sign-off's.
