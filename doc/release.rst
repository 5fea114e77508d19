============================
Lemon-IPF release notes
============================

Release 3.0
===========

Release 3.0 adds the low-power derivative, ``lemon_ipf_lp``: release 2.1's
function with each footprint bank on one 256x64 macro (word 0) and one
256x128 macro (words 1 and 2), laid out again in release 2.1's outline, pins
and grid, with spares and locked decap so that it can take metal-only ECOs
of its own. A bank access now clocks two macros instead of three, each
bank's read-data register takes a clock edge only in the cycle after a read,
and the macro clock buffers are the smallest clock buffer. In the power
workload the block draws 44.86 mW against release 2.1's 49.94 mW, below the
goal of 46.0 mW. That is the kit's views' figure, and 0.52 mW of it is macro
leakage that real macros would not save (the integration notes, section
Release 3.0). The block has twelve macros instead of sixteen, a departure
from the requirements made for this power (the specification, section
Low-power derivative).

Nothing changes at the ports or in the registers, so the interface and the
software are release 2.1's. The layout is new, so every mask is made again.

Release 3.0 is built from commit 415700d by ``make release`` (release 3.0's
run, runs record 43). The run builds releases 1.0, 1.1, both release 1.3
layouts, the second base and ECO 3 again and checks each against its
recorded checksums, builds the derivative, signs off the seven
configurations with the release bars in two streams of four threads, runs
the own checks on the seven layouts, writes and reads back the seven sets of
hand-off views, and compares five abstracts with release 1.1's. It ran 154
minutes and gave SIGNOFF PASS for all seven. The derivative's checksums are
in ``runs/release-3.0-lp.sha256``.

Views
-----

``make handoff-lp`` writes ``build/lp/handoff/`` with the same files as
release 2.1, the new macro's LEF named in the platform folder's GDS merge
technology. The abstract has release 1.1's outline and 464 pins.

Results
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_lp`` (runs records 42 and 43)
     - ``lemon_ipf_eco3`` (release 2.1)
   * - setup at SS, hold at FF
     - +54.2 ps, +11.1 ps
     - +72.3 ps, +7.6 ps
   * - power at TT in the workload (goal at most 46.0 mW)
     - 44.86 mW
     - 49.94 mW
   * - of it footprint macros (leakage), clock tree, flops, other logic
     - 8.32 (1.03), 2.42, 4.22, 3.06 mW
     - 12.46 (1.55), 2.74, 4.83, 3.08 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.42%
   * - macros
     - 12: four 256x64, four 256x128, four register files
     - 16
   * - spares, spacing to a spare gate and to a spare flop
     - 542, 23.14 um, 24.30 um
     - 606, 34 of them in use; 21.95 um, 24.89 um
   * - placed cells
     - 51,157
     - 52,834

Open in this release: ring group 3's tied spare reset flop still shows
markers of two DRC rules that no other cell of the derivative breaks (one
LIG.SDT.S.8, two V1.S.4; not judged by the sign-off), and no proof compares
the derivative's registers with release 2.1's (runs record 42).

Release 2.1
===========

Release 2.1 adds ECO 3, ``lemon_ipf_eco3``: station 3's ``CTRL[1]``
``writeback_disable``, which keeps training running but stops its writes
into the footprint table, so that software can profile a program phase or
run a short process between two phases of a long one without changing what
the table holds, clearing the bit only after eight taken branches of the
next phase have retired. It is the first metal-only ECO of the second base.
The patch rewires 34 of the 606 spare cells (three flops and 31 gates) and
routes only the 63 nets whose pins changed. No cell is added, removed, moved
or resized, and only V1 and M2 to M7 with their vias change. The
specification's section ECO 3 describes the patch and the spares that are
left, and runs records 37 and 38 the patch, its spare map, the sign-off, the
paths through the patch and the mask comparison.

The interface gains the bit, the exact clk cycle from which it is in use and
its outcomes against a full buffer, a write-back in flight, a forced grant
and each reset. Software of release 2.0 that writes ones to every ``CTRL``
bit of station 3 now stops write-backs (the interface, section
Incompatibilities of release 2.1). Everything else is release 2.0's.

Release 2.1 is built from commit 75e60e2 by ``make release`` (release 2.1's
run, runs record 39). The run builds releases 1.0, 1.1, both release 1.3
layouts and the second base again and checks each against its recorded
checksums, builds ECO 3 on the second base, signs off the six
configurations with the release bars, runs the own checks on the six
layouts, writes and reads back the six sets of hand-off views, and compares
four abstracts with release 1.1's.

Views
-----

``make handoff-eco3`` writes ``build/eco3/handoff/`` with the same files as
release 2.0. The used spares keep their names in the netlist, and the spare
map of runs record 37 gives each one's function.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_eco3`` (runs record 38)
     - ``lemon_ipf_base2`` (release 2.0)
   * - setup at SS, hold at FF
     - +72.3 ps, +7.6 ps
     - +72.6 ps, +7.8 ps
   * - tightest path through the patch, setup at SS and hold at FF
     - +77.2 ps, +30.4 ps
     - 
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.42%
   * - power at TT in the workload
     - 49.94 mW
     - 49.94 mW
   * - cells added, removed, resized, moved; nets rerouted
     - 0, 0, 0, 0; 63
     -
   * - spares used, spares left
     - 34; 449 gates, 73 ``clk`` and 6 ``ring_clk`` flops
     - none; 480 gates, 74 and 8 flops
   * - farthest clk register from a spare gate and flop
     - 21.95 um and 24.89 um
     - 21.95 um and 24.89 um
   * - masks that change
     - V1, M2 to M7 and their vias (12)
     -

Known limits
------------

Those of release 2.0 hold. Station 3 has no ``ring_clk`` spare flop left, and
station 2's ring group no spare gate, so a later change of a ring register
there borrows from another group or is an all-layer change. The exact cycle
from which the bit is in use is held by a checker bound into the RTL
(``make check-writeback-cycle``), not by the sign-off bench, which must not
reach inside the design, and a forced grant in the landing cycle was never
reached there. The bench's model does not arbitrate training against
lookups, so the full-buffer case keeps lookups away from write-backs.

Release 2.0
===========

Release 2.0 adds the second base, ``lemon_ipf_base2``: release 1.3's
function laid out again at 900 MHz from its own synthesis, in release 1.1's
outline, pins and power grid, with 606 spare cells in 44 groups designed into
the placement and decap in the fill. It is the layout that later metal-only
ECOs start from. The spares serve a change the size of ECO 2 (17 cells, four
of them flops with a clear) in any unit, and a change the size of ECO 1 stays
an all-layer change. The specification's section Second base describes the
spares, their places, the decap and the reset pin buffers, and runs records
34 and 35 the development of the layout and its sign-off.

The function, the interface, the registers and the port budgets are those
of release 1.3, so the erratum of releases 1.0 to 1.2 does not apply. The
abstract equals release 1.1's in outline and pins, and the block replaces
``lemon_ipf_eco2`` without new routing to it. Every other view is new.

Release 2.0 is built from commit 7fd4d5b by ``make release`` (release
2.0's run, runs record 36). The run builds releases 1.0 and 1.1 again with
their recorded checksums, both release 1.3 layouts, now with recorded
checksums of their own (``runs/release-1.3-eco2.sha256``,
``runs/release-1.3-1ghz.sha256``), and the second base. It signs off the
five configurations with the release bars, runs the own checks on the five
layouts, writes and reads back the five sets of hand-off views, and compares
the abstracts of both release 1.3 layouts and of the second base with
release 1.1's.

Views
-----

``make handoff-base2`` writes ``build/base2/handoff/`` with the same files
as release 1.0. The netlist holds the spare cells and no fill, taps or
decap. The GDS and the DEF hold the decap as fixed cells. The pin list is
release 1.1's.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_base2`` (runs records 34 and 35)
     - ``lemon_ipf_eco2`` (release 1.3)
   * - setup at SS, hold at FF
     - +72.6 ps, +7.8 ps
     - +41.1 ps, +10.1 ps
   * - port skew at SS, clock slew at TT
     - 21.3 ps, 27.1 ps
     - 25.4 ps, 25.9 ps
   * - clear path from ``ring_rst_n``, SS (bound 1.0 ns)
     - 322.3 ps
     - 371.3 ps
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.41%
   * - power at TT in the workload
     - 49.94 mW
     - 49.96 mW
   * - SLVT share of cells
     - 0%
     - 0%
   * - cell area
     - 8,241.4 um2
     - 8,194.4 um2
   * - placed cells without taps, fill, decap and macros
     - 52,834
     - 53,189
   * - spare cells, farthest clk register from a spare gate and flop
     - 606 in 44 groups, 21.95 um and 24.89 um
     - none
   * - decap cells
     - 58,055, 14,092.7 um2 (88.5% of the fill area)
     - none
   * - flops on the scan chains
     - 10,794, 74 spare flops among them
     - 10,720

Known limits
------------

Those of release 1.3's 900 MHz layout hold, except the early clock of the
``skipped_slots`` flops, which the second base, timed on its own tree, does
not need. The figures above are those of the development build, and release
2.0's run (runs record 36) gave the same on a byte-equal layout. The spare check shows that the
spares are unused and within reach of every ``clk`` register, and only the
first metal-only ECO will show that a real change fits them. The DRC deck
finds markers in 15 rules that stock blocks also break (40,163 markers),
one rule more than in release 1.3, and the markers of the two rules that are
new lie on the spare DFFASRHQNx1 of ring station group ``ring2`` (the
verification plan, section Second base).

Release 1.3
===========

Release 1.3 fixes a reset race of the control crossings (ECO 2) and is
signed off in two layouts, ``lemon_ipf_eco2`` at 900 MHz and
``lemon_ipf_1ghz`` at 1 GHz. In releases 1.0 to 1.2, with both resets
overlapping and ``rst_n`` released first, the clk domain could take a
station's control copy that started before the ring reset took hold, and
start lookups and training while ``ring_rst_n`` was still low. Release 1.3
clears each station's control request at the ring pin, through a flop with
an asynchronous clear fed by the ring domain's synchronizer flop, and no
transfer can start until the ring domain leaves reset. The specification's
Resets section gives the timeline, and runs records 28 to 31 the fault on
release 1.1, the patch count and the runs.

``lemon_ipf_eco2`` is release 1.1's routed layout with a netlist patch
(``flow/eco2.tcl``): the four request scan flops are replaced by DFFASRHQNx1,
which leave ring chain 14 (371 flops), and 13 cells are added. Nothing of
release 1.1 moved or was resized, and its timing, power and IR drop are
release 1.1's. ``lemon_ipf_1ghz`` is the 1 GHz grade built again from
synthesis of release 1.3's RTL, with the grade's patch regenerated on the
ECO 1 and ECO 2 sources. Both keep release 1.1's outline, pins, pin order
and abstract but for its obstructions. The interface and the registers are
unchanged.

Release 1.3 also corrects the hand-off Liberty models, whose hold times of
the scan inputs were up to 4.95 ps optimistic (runs record 32). Their input
hold times are now bounds, up to 7.7 ps pessimistic on the scan inputs.

``make release`` builds releases 1.0 and 1.1 again with their recorded
checksums, both release 1.3 layouts, the four sign-offs with the release
bars, the own checks, the four sets of hand-off views with their read-back,
and the comparison of both release 1.3 abstracts with release 1.1's. Runs
record 33 describes the release run.

Views
-----

``make handoff-eco2`` writes ``build/eco2/handoff/`` and ``make
handoff-1ghz`` writes ``build/1ghz/handoff/``, each with the same files as
release 1.0. The grade's constraints carry the 1.000 ns clock.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``lemon_ipf_eco2``
     - ``lemon_ipf_1ghz``
     - Release 1.1
   * - setup at SS, hold at FF
     - +41.1 ps, +10.1 ps
     - +43.6 ps at 1.000 ns, +13.4 ps
     - +41.1 ps, +10.1 ps
   * - clear path from ``ring_rst_n``, SS (bound 1.0 ns)
     - 371.3 ps
     - 372.5 ps
     - no clear
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.56%, 1.57%
     - 1.39%, 1.41%
   * - power at TT in the workload
     - 49.96 mW
     - 52.73 mW
     - 49.96 mW
   * - SLVT share of cells
     - 0%
     - 2.34%
     - 0%
   * - cell area
     - 8,194.4 um2
     - 8,189.1 um2
     - 8,193.3 um2
   * - placed cells without taps, fill and macros
     - 53,189
     - 52,961
     - 53,176
   * - ECO cells added, removed, resized, moved; nets rerouted
     - 17, 4, 0, 0; 38
     - -
     - 352, 0, 0, 0; 935

Known limits
------------

Those of release 1.1 hold for both layouts. The bench cannot show the
``clear_n`` term of ``start`` in a zero-delay simulation (runs record 29).
The input hold times of the models are bounds, as above.

Erratum of releases 1.0, 1.1 and 1.2: when both resets are asserted with
overlapping pulses and ``rst_n`` is released first, ``rst_n`` must rise at
least 32 ns after ``ring_rst_n`` falls (the integration notes, section
Release 1.3).

Release 1.2
===========

Release 1.2 holds release 1.1 unchanged and adds the 1 GHz grade,
``lemon_ipf_1ghz``: release 1.1's function closed at a 1.000 ns ``clk`` as a
new layout from synthesis, in release 1.1's outline and pins. The grade's RTL
patch (``grade/rtl.patch``) adds exact copies of ``skipped_slots`` and of the
retire line's region bits and chooses ``head_valid`` and ``free`` last by
``pf_ready``; no register of release 1.1 is added or removed in function.
The specification's section 1 GHz speed grade describes the changes, and
runs records 25 and 26 the measurement and the runs.

The grade is not signed off. Its sign-off ends in SIGNOFF OPEN with 25
checks passed: the testbench's ``reset_both`` run fails at 1.000 ns, on the
grade's RTL and on release 1.1's alike, and coverage, mutants and the gate
simulations, which need every run, are open with it. The cause is a reset
race in the control crossings that the shorter period exposes. The
integration notes give the reset rule that avoids it. Every other check,
equivalence with release 1.1 and ``[frozen]`` outline and pins among them,
passed, and so did the own checks on its layout. The hand-off read-back of
the grade finds its Liberty models up to 4.95 ps optimistic on scan input
hold arcs against the 3.0 ps allowed, and is listed as a miss.

``make release`` builds all three from one clean checkout and checks the DEF
and date-free GDS of releases 1.0 and 1.1 against their recorded checksums
(``runs/release-1.0.sha256``, ``runs/release-1.1.sha256``). Runs record 27
describes the release run.

Views
-----

``make handoff-1ghz`` writes the grade's views to ``build/1ghz/handoff/``
with the same files as release 1.0. The abstract equals release 1.1's but for
its obstructions (``make check-abstract``); the constraints carry the 1.000 ns
clock.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - 1 GHz grade
     - Release 1.1
   * - setup at SS, hold at FF
     - +32.1 ps, +10.7 ps
     - +41.1 ps, +10.1 ps
   * - port skew at SS, clock slew at TT
     - 32.8 ps, 26.7 ps
     - 25.4 ps, 25.9 ps
   * - static IR drop, VDD and VSS
     - 1.50%, 1.50%
     - 1.39%, 1.41%
   * - power at TT in the workload
     - 52.98 mW
     - 49.96 mW
   * - SLVT share of cells
     - 1.90%
     - 0%
   * - cell area
     - 8,221.7 um2
     - 8,193.3 um2
   * - placed cells without taps, fill and macros
     - 52,929
     - 53,176
   * - lookups and prefetches per 100 cycles, latency
     - 200, 200, 11 cycles (12 worst)
     - 200, 200, 11 cycles (12 worst)

Known limits
------------

Those of release 1.1 hold for the grade too, except the early clock of the
``skipped_slots`` flops, which the grade does not need. In addition, the
reset race and the read-back gap above stand open.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, the slot limit on expansion (station 1
``CTRL[2:1]``, ``skipped_slots``). Its layout is release 1.0's routed layout
with 352 cells added as a netlist patch, and nothing of release 1.0 moved,
resized or removed. Ports, pins, outline, power grid and the clock tree's
cells are those of release 1.0. The interface document describes the new
field and the one incompatibility: a write of ones to the unlisted bits of
station 1's ``CTRL`` (for example ``0xFFFF_FFFF``) now sets k to 3 and reads
back ``0x7``.

``make release`` builds both releases from one clean checkout: it rebuilds
release 1.0, checks its DEF and GDS against the checksums of release 1.0,
applies ECO 1, signs off both configurations with the release bars, runs the
own checks on both layouts, and writes and reads back both sets of hand-off
views. Runs record 23 describes the ECO and runs record 24 the release run.

Views
-----

``make handoff-eco1`` writes the views of release 1.1 to
``build/eco1/handoff/``, with the same files as release 1.0 below. The
abstract and the pin list equal release 1.0's. The timing models, the SPEF,
the netlist, the DEF and the GDS are new.

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Figure
     - Release 1.1
     - Release 1.0
   * - setup at SS, hold at FF
     - +41.1 ps, +10.1 ps
     - +67.5 ps, +9.3 ps
   * - port skew at SS, clock slew at TT
     - 25.4 ps, 25.9 ps
     - 25.3 ps, 25.9 ps
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.39%, 1.41%
   * - power at TT in the workload
     - 50.0 mW
     - 49.9 mW
   * - cell area
     - 8,193.3 um2
     - 8,155.8 um2
   * - placed cells without taps, fill and macros
     - 53,176
     - 52,824
   * - lookups and prefetches per 100 cycles, latency
     - 200, 200, 11 cycles (12 worst)
     - 200, 200, 11 cycles (12 worst)

Known limits
------------

Those of release 1.0 below hold for release 1.1 too. In addition, the
``skipped_slots`` flops take their clock about 89 ps ahead of the clk port
registers from an early net of the clock tree, which a rebuilt tree must
provide again.

Release 1.0
===========

Release 1.0 of Lemon-IPF is the block built from commit ca59402 by ``make
release`` in a clean checkout with an empty build folder. That one command
synthesizes the RTL, lays the block out to GDS, signs it off with the release
bars, runs the project's own checks and builds and reads back the hand-off
views. The sign-off ended in ``SIGNOFF PASS`` with 28 checks passed, the own
checks passed 7 of 7, and every part of the read-back passed. Runs record 21
holds the run and runs record 20 the read-back.

Views
-----

``make handoff`` writes the views to ``build/handoff/``. The integration
notes, section Hand-off, say what each one holds and how to use it.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - File
     - View
   * - ``lemon_ipf.gds``
     - layout, M1 to M7 only, macros as empty cells
   * - ``lemon_ipf.lef``
     - abstract with pins, M7 supply straps and obstructions on M1 to M7
   * - ``lemon_ipf.def``, ``lemon_ipf.v``
     - routed layout and netlist, scan chains included
   * - ``lemon_ipf_SS.lib``, ``lemon_ipf_FF.lib``
     - timing models, each written in a session of its own
   * - ``lemon_ipf_SS.spef``, ``lemon_ipf_FF.spef``
     - parasitics from the same extraction as the sign-off's
   * - ``sdc/lemon_ipf_{func,shift}_{SS,FF}.sdc``
     - constraints of each mode and corner with the port budgets resolved
   * - ``lemon_ipf_pins.csv``
     - pin list by edge, in the fetch unit's order on the south edge
   * - ``platform/``, ``stack.tcl``
     - the seven-layer set-up and the script that derives it from the kit
   * - ``readback.txt``
     - the read-back report

Figures
-------

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Figure
     - Release 1.0
   * - clock
     - 900 MHz (``clk``), 125 MHz (``ring_clk``), 100 MHz in shift
   * - setup at SS, hold at FF
     - +67.5 ps, +9.3 ps
   * - port skew at SS, clock slew at TT
     - 25.3 ps, 25.9 ps
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
   * - power at TT in the workload
     - 49.9 mW, 39.3 mW of it in the macros
   * - die, core
     - 269.892 x 136.080 um, 265.572 x 131.760 um
   * - placed cells without taps, fill and macros
     - 52,824
   * - M6 and M7 tracks taken by the grid
     - 12.05%, 7.81%
   * - lookups and prefetches per 100 cycles, latency
     - 200, 200, 11 cycles (12 worst)

Known limits
------------

* The macros' timing and power views are typical only. Timing through the
  macros is derated by 10% and every figure that passes through a macro is an
  estimate.
* The kit has one set of extraction rules, which serves the slow and the fast
  corner alike.
* The DRC deck ran on 76 of the die's 378 windows.
* Power and IR drop rest on the testbench's workload and on the macro powers
  of the specification, not on a chip-level activity.
* Lines 354 and 355 and the ``else`` branch at line 351 of the expansion unit
  are never reached by the testbench.
* A plain OpenSTA session passes no clock through the kit's clock gate while
  its test enable is held high, so a chip-level shift analysis must read the
  gate as the sign-off does.
* The kit's DRC deck finds markers in 14 rules that stock blocks break too
  (38,712 in release 1.0, 39,387 in release 1.1), and the sign-off does not
  judge them.
* The kit has no LVS deck. The sign-off traced the GDS's metal and vias to the
  cells' pins and extracted no device, so LVS checks connectivity only.
* The macros have no layout. DRC and LVS take them as black boxes with only
  their LEF pins.

Release history
===============

This section keeps a short account of every release with its release run,
and the pictures of the layouts that came before ECO 3.

Releases
--------

Release 2.1 adds ECO 3, ``lemon_ipf_eco3``: station 3's ``CTRL[1]``,
``writeback_disable``, which keeps training running but stops its writes into
the footprint table, so that software can profile a program phase or run a
short process between two phases of a long one, clearing the bit only after
eight taken branches of the next phase have retired (the interface, section
Write-back disable). It is the first metal-only ECO of the second base
(``flow/eco3.tcl``). 34 of the 606 spares are rewired (three flops and 31
gates, each the nearest unused spare of its master), and only the 63 nets
whose pins changed are routed again. No cell is added, removed, resized or
moved, and only V1 and M2 to M7 with their vias change (runs record 38).
Software of release 2.0 that writes ones to every ``CTRL`` bit of station 3
now stops write-backs. Station 3 has no ``ring_clk`` spare flop left.

Release 2.0 adds the second base, ``lemon_ipf_base2``: release 1.3's function
laid out again at 900 MHz from its own synthesis, in release 1.1's outline,
pins and grid, with 606 spare cells (1.15% of the placed cells, runs record
34) and 58,055 decap cells in the fill. Every ``clk`` register is within
21.95 um of a spare gate and 24.89 um of a spare flop, against a bar of 30 um
(``make check-spares-base2``, runs records 35 and 36). The spares serve a
change the size of ECO 2 in any unit, and a change the size of ECO 1 stays an
all-layer change. Later metal-only ECOs start from this layout (the
specification, section Second base). Release 2.0 also records the checksums
of release 1.3's two layouts, which its release run checks like those of
releases 1.0 and 1.1.

Release 1.3 fixes a reset race of the control crossings (ECO 2, runs records
28 to 31). With both resets overlapping and ``rst_n`` released first, the clk
domain could leave reset while a station's control copy from before the ring
reset was still in flight, take it, and start lookups and training while
``ring_rst_n`` was still low. From release 1.3 each station's control request
is cleared at the ring pin, through a flop with an asynchronous clear fed by
the ring domain's synchronizer flop (the specification, section Resets). It
comes in two layouts, both signed off in runs record 33:

* ``lemon_ipf_eco2``, 900 MHz: a netlist patch of release 1.1's routed layout
  (``flow/eco2.tcl``). Four request scan flops are replaced by flops with an
  asynchronous clear, which leave ring chain 14, and 13 cells are added.
  Nothing of release 1.1 moved or was resized.
* ``lemon_ipf_1ghz``, 1 GHz: the grade of release 1.2 built again from
  synthesis of release 1.3's RTL with its own patch (``grade/``), constraints
  (``constraints/1ghz``) and settings (``flow/grade_1ghz.tcl``).

Both keep release 1.1's outline, pins, pin order and abstract (obstructions
aside). The RTL and bench changes are patches in ``eco2/`` that make applies
after ECO 1's to copies under ``build/eco2`` and ``build/1ghz``. Releases 1.0,
1.1 and 1.2 carry the race. Their erratum, in the integration notes (section
Release 1.3), asks that ``rst_n`` rise at least 32 ns after ``ring_rst_n``
falls when both are asserted. Release 1.3 needs no such rule.

Release 1.2 added the 1 GHz grade on release 1.1's RTL. It was not signed
off, because the locked testbench's ``reset_both`` run failed at 1.000 ns
through the race above (runs record 27). Release 1.1 is release 1.0 with
ECO 1, the slot limit on expansion (station 1's ``CTRL[2:1]``,
``skipped_slots``), delivered as a netlist patch of release 1.0's routed
layout (runs records 23 and 24).

The RTL was frozen at commit fa68235 with ``EXPANSION_ENTRIES = 7``, and the
outline with it: core 265.572 x 131.760 um, die 269.892 x 136.080 um
(36,727 um2). One RTL change came after freeze, for a reason from sign-off.
The static IR drop failed at 3.00%, because the macros' Liberty views charge
every clock edge, so each macro clock pin now has a clock gate (runs record
15).

Release runs
------------

``make release`` builds all six layouts from one clean checkout. It rebuilds
release 1.0 and checks its DEF and its GDS (without the dates of writing)
against ``runs/release-1.0.sha256``, applies ECO 1 and checks release 1.1
against ``runs/release-1.1.sha256``, applies ECO 2 to release 1.1 and builds
the grade, checking both against ``runs/release-1.3-eco2.sha256`` and
``runs/release-1.3-1ghz.sha256``, builds the second base and checks it
against ``runs/release-2.0-base2.sha256``, and applies ECO 3 to it. It signs
off the six configurations with the release bars, runs the own checks on the
six layouts, writes and reads back the six sets of hand-off views and
compares the abstracts of both release 1.3 layouts, of the second base and of
ECO 3 with release 1.1's.

ECO 3's configuration keeps ports, pins, pin order, outline, base layers and
the clock tree of the second base under ``[frozen]``, with goals of no cell
added, removed, resized or moved and at most 100 nets rerouted. ECO 3's
checksums from release 2.1's run are in ``runs/release-2.1-eco3.sha256`` for
the next release, and no target reads them yet. ECO 2's sign-off
configuration keeps ports, pins, pin order, outline, placement and the clock
tree of release 1.1 under ``[frozen]``, with the four replaced flops excepted
by name, and judges goals on the cells added, removed, resized and moved and
the nets rerouted (runs records 28 and 30).

.. list-table:: Release runs
   :header-rows: 1
   :widths: 18 8 14 20 24 16

   * - Release
     - Commit
     - Run
     - Sign-off
     - Own checks
     - Hand-off read-back
   * - 2.1, ECO 3 (``lemon_ipf_eco3``)
     - 75e60e2
     - ``make release``, runs record 39
     - ``SIGNOFF PASS``, 30 passed, ``[frozen]`` base layers and goals judged
     - 11 of 11 on its layout, the spare check with the ECO's map, the
       write-back cycle check and the second base's checksums among them
     - passed; abstract's outline and pins equal release 1.1's
   * - 2.1, second base rebuilt
     - 75e60e2
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 10 of 10, checksums of 2.0 equal
     - passed; abstract equal
   * - 2.1, release 1.3 at 900 MHz rebuilt
     - 75e60e2
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 10 of 10, checksums of 1.3 and of 1.1 on the start layout equal
     - passed; abstract equal
   * - 2.1, release 1.3 at 1 GHz rebuilt
     - 75e60e2
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 9 of 9, checksums of 1.3 equal
     - passed; abstract equal
   * - 2.1, release 1.1 rebuilt
     - 75e60e2
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 7 of 7, checksums of 1.1 equal
     - passed
   * - 2.1, release 1.0 rebuilt
     - 75e60e2
     - the same run
     - ``SIGNOFF PASS``, 29 passed
     - 9 of 9, checksums of 1.0 equal
     - passed
   * - 2.0, second base (``lemon_ipf_base2``)
     - 7fd4d5b
     - ``make release``, runs record 36
     - ``SIGNOFF PASS``, 30 passed
     - 9 of 9 on its layout, spares' spacing 21.95 and 24.89 um, clear path
       322.3 ps
     - passed; abstract's outline and pins equal release 1.1's
   * - 2.0, release 1.3 at 900 MHz rebuilt
     - 7fd4d5b
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 10 of 10, checksums of 1.3 and of 1.1 on the start layout equal
     - passed; abstract equal
   * - 2.0, release 1.3 at 1 GHz rebuilt
     - 7fd4d5b
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 9 of 9, checksums of 1.3 equal
     - passed; abstract equal
   * - 2.0, release 1.1 rebuilt
     - 7fd4d5b
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 7 of 7, checksums of 1.1 equal
     - passed
   * - 2.0, release 1.0 rebuilt
     - 7fd4d5b
     - the same run
     - ``SIGNOFF PASS``, 29 passed
     - 9 of 9, checksums of 1.0 equal
     - passed
   * - 1.3, 900 MHz (``lemon_ipf_eco2``)
     - 7fba28d
     - ``make release``, runs record 33
     - ``SIGNOFF PASS``, 30 passed, ``[frozen]`` and goals judged
     - 9 of 9 on its layout, clear path 371.3 ps, checksums of 1.1 equal on
       the start layout
     - passed; abstract's outline and pins equal release 1.1's
   * - 1.3, 1 GHz (``lemon_ipf_1ghz``)
     - 7fba28d
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 8 of 8 on its layout, clear path 372.5 ps
     - passed; abstract's outline and pins equal release 1.1's
   * - 1.3, release 1.1 rebuilt
     - 7fba28d
     - the same run
     - ``SIGNOFF PASS``, 30 passed
     - 7 of 7, checksums of 1.1 equal
     - passed
   * - 1.3, release 1.0 rebuilt
     - 7fba28d
     - the same run
     - ``SIGNOFF PASS``, 29 passed
     - 9 of 9, checksums of 1.0 equal
     - passed
   * - 1.2, 1 GHz grade on release 1.1's RTL
     - 2a6f9b7
     - ``make release``, runs record 27
     - not signed off: ``SIGNOFF FAIL`` at the release bars (``reset_both``
       open)
     - 7 of 7
     - failed in the Liberty models
   * - 1.1 (``lemon_ipf_eco1``)
     - 404838f
     - ``make release``, runs record 24
     - ``SIGNOFF PASS``, 30 passed
     - 6 of 6 on its layout
     - passed
   * - 1.0 (``lemon_ipf``)
     - ca59402
     - ``make release``, runs record 21
     - ``SIGNOFF PASS``, 28 passed
     - 7 of 7
     - passed

Pictures of the layouts
-----------------------

Each picture is drawn from the final DEF of its layout. The twelve footprint
SRAMs stand in a row along the north edge in mirrored pairs, and the filter
and queue register files sit at the centre among the standard cells (grey).
The nine M7 feed columns of the power grid run from south to north, and the
pins are marked outside the south edge (predict, prefetch and retire, from
west to east) and the west edge (clocks, resets, ring and scan).

.. figure:: images/lemon_ipf_floorplan.png
   :alt: Floorplan of the finished layout

   The signed-off layout of release 1.0 (``make images``). Release 1.1 adds
   352 small cells to it and moves nothing, which the picture would not show.

.. figure:: images/lemon_ipf_1ghz_floorplan.png
   :alt: Floorplan of the 1 GHz grade

   The 1 GHz layout of release 1.3 (runs record 31, ``make images-1ghz``),
   with the same macros, pins and grid. The shaded box under the prefetch
   pins is the region that holds the queue head flops. Release 1.3's 900 MHz
   layout is release 1.1's with four flops replaced and 13 cells added, which
   the first picture would not show either.

.. figure:: images/lemon_ipf_base2_floorplan.png
   :alt: Floorplan of the second base with its spare groups circled

   The second base of release 2.0 (``make images-base2``), with each spare
   group circled: the 34 clusters of ``clk`` logic in yellow, the six groups
   in the footprint pin channels in cyan and the four groups of reset flops
   beside the ring stations in magenta. The decap cells in the fill are not
   drawn.

.. figure:: images/lemon_ipf_eco3_floorplan.png
   :alt: Floorplan of ECO 3 with the spares that it uses

   ECO 3 of release 2.1 (``make images-eco3``). The 34 spares that it
   rewires are red dots: the ring station groups of stations 2 and 3 and
   cluster c3 beside station 3 at the west, the two repeaters of the bit's
   long net in clusters c13 and c14, and cluster c5 beside the training unit.
   Every cell stands where it stood in the second base.
