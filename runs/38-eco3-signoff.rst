ECO 3: development sign-off, new paths and masks
================================================

The ECO layout of runs record 37 (run 3) was signed off in the development
build with ``signoff run signoff/lemon_ipf_eco3.toml -j 8 --record``, after
the bench of ECO 3 (``eco3/tb.patch``) was in. It ended::

    SIGNOFF PASS lemon_ipf_eco3: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The record check was not applicable because this run wrote the figures of
``runs/signoff.csv`` (commit 75e60e2). A first run on the same layout, with
the bench of release 2.0, failed ``bench``, ``coverage``, ``mutants`` and
``gatesim`` in one run, ``ring_regs``: release 2.0's bench writes all ones to
station 3's ``CTRL`` and expected ``0x1`` back, and both the patched RTL and
the ECO netlist answer ``0x3``. Every other check of that run passed, the
equivalence and ``[frozen]`` among them. It was stopped before its last
checks once the new bench was in.

.. list-table:: ECO 3 against the second base (runs record 35)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_eco3``
     - ``lemon_ipf_base2``
   * - setup at SS
     - +72.3 ps, ``pf_ready[0]`` to ``u_queue.head_line[0][0][37]``
     - +72.6 ps, the same path
   * - hold at FF
     - +7.6 ps, ``ring_in_packet[15]`` to ``u_station0.out_packet[15]``
     - +7.8 ps, the same path
   * - power at TT in the workload
     - 49.94 mW
     - 49.94 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.42%
   * - cells added, removed, resized, moved (goals)
     - 0, 0, 0, 0 (0 each)
     - 
   * - nets rerouted (goal)
     - 63 (at most 100)
     - 
   * - ``[frozen]`` ports, pins, pin order, outline, base layers, clock tree
     - 0 changes each
     -
   * - equivalence with the patched RTL's synthesis
     - 10,800 register next states and 135 outputs proved
     -
   * - placed cells, clock pins
     - 52,834, unchanged
     - 52,834

The worst paths of the block are those of the second base. Their slack moved
by 0.3 and 0.2 ps, because the extraction of the nets around them changed
with the new routes. The sign-off counts 63 rerouted nets, as many as the
patch touched, so the router left the wires of its neighbours and of the
clock tree as they were.

Paths through the patch
-----------------------

``flow/eco3_paths.tcl`` reads the ECO's final database with the sign-off's
own parasitics (``build/signoff/lemon_ipf_eco3/parasitics``), one corner a
session, and reports the worst path through the output of every rewired
spare. Over the whole block it read +72.0 ps of setup at SS and +7.8 ps of
hold at FF, against the sign-off's +72.3 and +7.6 ps.

.. list-table:: Worst slack through each rewired spare (ps)
   :header-rows: 1
   :widths: 28 30 14 14

   * - Function
     - Spare
     - Setup, SS
     - Hold, FF
   * - ``ctrl1_bit``
     - ``spare_ring3_dffasrhqn_1``
     - 7,676.8
     - 48.8
   * - ``ctrl1_hold``
     - ``spare_ring3_dffasrhqn_0``
     - 869.8
     - 47.7
   * - ``ctrl1_copy``
     - ``spare_c3_sdfh_1``
     - 77.2
     - 30.4
   * - ``ctrl1_write_data``, ``ctrl1_keep_or_load``, ``ctrl1_next``
     - ring2 NOR2, NAND2, OA21
     - 7,382.6, 7,297.5, 7,297.5
     - 47.3, 50.7, 47.3
   * - ``ctrl1_hold_next``
     - ``spare_c3_aoi22_0``
     - 7,500.0
     - 47.7
   * - ``ctrl1_hold_true``
     - ``spare_ring3_inv_0``
     - 869.8
     - no hold check (the crossing)
   * - ``ctrl1_copy_true``, ``_load``, ``_keep``, ``_next``
     - c3 INV and three NAND2
     - 894.8, 869.8, 563.7, 869.8
     - 52.0, 64.0, 52.0, 52.0
   * - ``answer1_*`` (seven gates)
     - ring2, c3, ring3
     - 7,237.1 to 7,584.5
     - 56.3 to 109.8
   * - ``disable_near``, ``disable_far``, ``disable_true``
     - c13 and c14 BUFx4, c5 INV
     - 77.2 each
     - 77.2, 77.2, 89.8
   * - ``request_n``, ``request_next``
     - c5 NAND2, INV
     - 124.5
     - 79.2
   * - ``keep0_n``, ``keep0``, ``keep1_n``, ``keep1``
     - c5 NAND2 and NOR2
     - 191.0, 77.2, 233.4, 96.6
     - 105.0, 109.6, 150.1, 108.1
   * - ``keep_nand``, ``keep_sum``
     - c5 NAND2, XOR2
     - 99.7, 77.2
     - 119.0, 108.1
   * - ``drops0_n``, ``drops0_next``
     - c5 AOI22, NOR2
     - 257.7
     - 63.2
   * - ``drops1_n``, ``drops1_next``
     - c5 OAI22, c14 NOR2
     - 143.4
     - 122.5

The tightest new path runs from the clk copy through both repeaters and the
gated pushes into the buffer's address register ``trn_index[6]``, at
+77.2 ps. Every new path meets hold by at least 30.4 ps at FF. The hold
register's inverter feeds only the copy's D across the crossing, where no
hold check applies. No slew, capacitance or fanout limit is broken
(``electrical``, 13 of 13).

Masks
-----

``flow/gds_xor.py`` compared the GDS of the second base with the ECO's,
layer by layer and datatype by datatype, by XOR of the flattened shapes. Of
37 layers and datatypes in either file, 12 differ:

.. list-table:: GDS layers that differ (XOR area in um2)
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Layer
     - GDS
     - Shapes before
     - Shapes after
     - XOR area
   * - V1
     - 21/0
     - 2,873,237
     - 2,873,272
     - 0.05
   * - M2
     - 20/0
     - 793,092
     - 793,242
     - 1.80
   * - V2
     - 25/0
     - 298,765
     - 298,826
     - 0.12
   * - M3
     - 30/0
     - 583,160
     - 583,404
     - 3.68
   * - V3
     - 35/0
     - 118,093
     - 118,196
     - 0.10
   * - M4
     - 40/0
     - 239,842
     - 240,117
     - 7.15
   * - V4
     - 45/0
     - 89,505
     - 89,575
     - 0.06
   * - M5
     - 50/0
     - 127,327
     - 127,511
     - 4.20
   * - V5
     - 55/0
     - 21,844
     - 21,874
     - 0.05
   * - M6
     - 60/0
     - 39,873
     - 39,952
     - 13.02
   * - V6
     - 65/0
     - 26,296
     - 26,317
     - 0.03
   * - M7
     - 70/0
     - 12,594
     - 12,626
     - 1.86

Every other layer is equal: the front end (1/0 to 17/0), V0 (18/0), M1 (19/0),
the implant layers SDT (88/0) and LVT (98/0), the pin and label datatypes,
the boundary (100/0) and the die area (235/0). The router took M6 and M7 for
some of the new wires, so the upper masks change too.

Own checks, hand-off and CI
---------------------------

``make own-checks-eco3`` passed 11 of 11 on the same layout: SLVT 0.00%,
grid 12.05% on M6 and M7, no shape on M8, M9, V7 or V8, reset to known
values, macro clocks, the scan shift of 10,794 flops on 16 chains, 90 feed
points on each rail, the clear path of ECO 2 at 322.6 ps, the second base's
DEF and undated GDS equal to ``runs/release-2.0-base2.sha256``, the spare
check (34 used as mapped, 449 gates, 73 ``clk`` flops and 6 ``ring_clk``
flops left, spacing 21.95 and 24.89 um, both faulty copies failing on their
rules) and the write-back cycle check (0 errors in four runs, every landing
situation reached but a forced grant).

``make handoff-eco3`` wrote the views in 1.9 minutes and ``make
handoff-readback-eco3`` passed. The model is within +0.71 ps of the netlist
at SS, and its port slacks lie within -15.47 to +0.88 ps of the sign-off's
at SS. The abstract comparison needs release 1.1's hand-off, which the
development build did not have. It runs in the release run.

CI (``.ci/run``) on a clean clone of commit dbc2c78 with an empty HOME
passed 19 of 19 in 9.8 minutes, the bench, coverage and mutants of ECO 3
among them.
