=============================
Lemon-IPF integration notes
=============================

Lemon-IPF is one hard block a core, placed beside the fetch unit. It is closed
flat on ASAP7 with M1 to M7 only, and every wide interface faces the fetch
unit on the block's south edge. These notes give what the chip needs to place
it, feed it, clock it and time it. The ports are specified in the interface
document and the design in the specification.

Placing the block
=================

The core is 265.572 x 131.760 um and the die, with a margin of 2.16 um on
every side, 269.892 x 136.080 um (36,727 um2). The outline follows the netlist
at RTL freeze by the rule in the specification, section Floorplan, and was
frozen with it. The LEF abstract gives it exactly.

.. list-table:: Edges
   :header-rows: 1
   :widths: 15 15 70

   * - Edge
     - Layer
     - Pins
   * - south
     - M5
     - predict (4% to 30% of the core width), prefetch (middle 20%), retire
       (70% to 96%)
   * - west
     - M4
     - scan at the bottom, ring input, clocks and resets at mid-height, ring
       output, all south of the macro row
   * - north, east
     -
     - none

The block uses M1 to M7 across its whole area and has nothing above M7. Its
power grid and the bank buses share M6 and M7, so the chip routes no wire
over the block.

Supply
------

``VDD`` and ``VSS`` are M7 straps that run the height of the core. They are
the block's supply pins, and the chip connects to them at its feed points. The
straps stand in feed columns on the chip's 30 um pitch, with two straps of
0.544 um for each net in every column.

The feed lattice is centred on the core. The chip must therefore place the
block so that the centre of its core falls on a point of its 30 um feed
lattice. With a core of width W and height H, the first feed column lies
``(W/2) mod 30`` um east of the west core edge and the first feed row
``(H/2) mod 30`` um north of the south core edge. Here that
is 12.786 um and 5.88 um from the core edges, or 14.946 um and 8.040 um from
the die edges. The block has nine feed columns and five feed rows, which give
90 feed points on each net.

Static IR drop inside the block is held within 2.5% of the typical supply
(17.5 mV on each rail) from the feed points down to the cells. The chip's own
drop down to the feed points comes on top of this and belongs to the chip's
budget. The block's analysis adds these powers to what the macros' Liberty
views charge for their clock edges. Each macro clock pin is gated by its
port's enable, so an idle macro draws only its locked power. In the power
workload at TT the block drew 49.9 mW, 39.3 mW of it in the macros, and the
drop was 1.41% (runs records 17 and 21).

.. list-table:: Powers used for IR drop
   :header-rows: 1
   :widths: 40 15 20 25

   * - Load
     - Count
     - Each
     - Total
   * - ``fakeram_256x64``
     - 12
     - 1.5 mW
     - 18.0 mW
   * - ``fakeregfile_128x64``
     - 2
     - 0.8 mW
     - 1.6 mW
   * - ``fakeregfile_64x64``
     - 2
     - 0.8 mW
     - 1.6 mW
   * - logic, from the workload's activity
     -
     -
     - 15 to 25 mW (estimate)

Clocks and resets
=================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 18 20 62

   * - Clock
     - Function
     - Shift
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns (100 MHz)
   * - ``ring_clk``
     - 8.0 ns (125 MHz), asynchronous to ``clk``
     - 10 ns (100 MHz)

The two clocks are independent, and the block needs no phase relation between
them. Both clocks must run while either reset is asserted. Outside reset
either clock may stop. While ``ring_clk`` stands the clk domain keeps its
control copy, and while ``clk`` stands reads return the last snapshot.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted
and released at any time, each alone or both together. Each pulse must last at
least two periods of its own clock (2.22 ns and 16 ns). Releases 1.0 to 1.2
need one more rule when both are asserted (see the erratum under Release
1.3). The path from a reset
pin to its synchronizer is held within 500 ps. A domain is in reset at most
three periods plus a setup time after its pin falls. After ``rst_n`` rises,
the block ignores the predict and retire streams for about 260 ``clk`` cycles
while it clears its memories (the specification, section Resets, gives the
exact edge). ``pf_valid`` is low during that time, and the ring keeps working.
After ``ring_rst_n`` rises, the ring takes packets from the fifth ``ring_clk``
edge on.

Port timing
===========

The budgets are the external delays at the pins.

.. list-table:: Budgets
   :header-rows: 1
   :widths: 40 15 15 30

   * - Ports
     - Clock
     - Delay
     - Kind
   * - ``pred_*``
     - clk
     - 450 ps
     - input, max (min 0 ps)
   * - ``retire_*``
     - clk
     - 550 ps
     - input, max (min 0 ps)
   * - ``pf_valid``, ``pf_line_0``, ``pf_line_1``
     - clk
     - 500 ps
     - output, max (min 0 ps)
   * - ``pf_ready``
     - clk
     - 500 ps
     - input, max (min 0 ps)
   * - ``ring_in_*``
     - ring_clk
     - 4 ns
     - input, max (min 0 ps)
   * - ``ring_out_*``
     - ring_clk
     - 4 ns
     - output, max (min 0 ps)

Every input is characterized with a ``BUFx4_ASAP7_75t_R`` driver and every
output with a 10 fF load. The predict and retire streams go into registers
at the pins. ``pf_ready`` acts on the queue heads directly, and ``ring_in_*``
is decoded by the first ring station before its output register. No path runs
from an input to an output without a register.

Clock arrival
-------------

A budget does not count from the clock pin. It counts from the mean arrival of
the clock at the block's own registers, so the chip must clock the registers at
the other end of each port (the fetch unit's for ``clk``, the ring neighbours'
for ``ring_clk``) that much later than it clocks the block's pin.

The constraints tie each budget to one reference register, the one whose
arrival is nearest the mean, with ``-reference_pin``. OpenSTA counts a
maximum delay from that register's late arrival and a minimum delay from its
early arrival, which is what the sign-off judged.

.. list-table:: Clock arrival behind the block's pin, in ps (release 1.0, runs record 20)
   :header-rows: 1
   :widths: 16 12 24 24 24

   * - Clock
     - Corner
     - Mean at the registers
     - Reference, early
     - Reference, late
   * - ``clk``
     - SS
     - 294.4
     - 271.3
     - 317.2
   * - ``clk``
     - FF
     - 181.1
     - 167.9
     - 194.3
   * - ``ring_clk``
     - SS
     - 148.0
     - 133.6
     - 162.5
   * - ``ring_clk``
     - FF
     - 84.3
     - 77.0
     - 91.6

A chip that clocks a partner register d earlier than the mean gives the
block's inputs d more setup margin and d less hold margin, and its outputs d
less setup margin and d more hold margin. At FF the predict inputs have about
23 ps of hold margin, so the fetch unit's registers must not be clocked more
than that ahead of the mean. The figures move with every new layout, and the
read-back report of the hand-off gives them afresh.

Timing models
-------------

``lemon_ipf_SS.lib`` and ``lemon_ipf_FF.lib`` time every port against the
``clk`` or ``ring_clk`` pin, and they include the clock insertion inside the
block. A setup or hold time already contains the latency to the capturing
register, and a clock-to-output delay the latency to the launching one. The
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the clock pins
give the insertion to the chip's tree builder, which must not add it again.

The models carry the 5% derates of the constraints and were written without
the input drivers, one corner to a session. ``scan_en`` is free in them, so it
has arcs against both clocks. Bits 1 and 0 of the four target buses are never
read (the signature unit drops them), so those eight inputs are unconnected
and have no arcs.

.. list-table:: Model figures at the budgets, in ps (release 1.0, runs record 20)
   :header-rows: 1
   :widths: 22 8 26 22 22

   * - Ports
     - Corner
     - Setup / hold time, or clock-to-output late / early
     - Setup margin
     - Hold margin
   * - ``pred_valid``
     - SS / FF
     - -90.8 / 195.1, -75.3 / 133.4
     - 407.0, 513.4
     - 64.4, 24.5
   * - ``pred_target_0``, ``pred_target_1``
     - SS / FF
     - -75.5 / 195.6, -71.1 / 134.1
     - 390.0, 508.5
     - 63.9, 23.5
   * - ``pf_ready``
     - SS / FF
     - 205.0 / 151.7, 64.4 / 109.4
     - 62.6, 324.3
     - 106.4, 47.9
   * - ``retire_valid``
     - SS / FF
     - 12.7 / 109.3, -42.7 / 103.3
     - 204.2, 381.1
     - 149.3, 54.2
   * - ``retire_target_0``, ``retire_target_1``
     - SS / FF
     - 38.1 / 126.8, -34.2 / 110.9
     - 179.4, 372.8
     - 132.2, 46.8
   * - ``retire_line_valid``, ``retire_line``
     - SS / FF
     - 30.9 / 112.7, -36.8 / 105.5
     - 186.4, 374.9
     - 147.2, 52.5
   * - ``ring_in_valid``, ``ring_in_packet``
     - SS / FF
     - 567.2 / 75.9, 259.9 / 51.8
     - 3246.1, 3621.4
     - 42.5, 13.8
   * - ``pf_valid``
     - SS / FF
     - 572.9 / 462.3, 324.0 / 271.2
     - 325.3, 451.3
     - 183.0, 95.3
   * - ``pf_line_0``, ``pf_line_1``
     - SS / FF
     - 546.4 / 420.4, 310.5 / 249.3
     - 351.9, 464.8
     - 141.1, 73.4
   * - ``ring_out_valid``, ``ring_out_packet``
     - SS / FF
     - 364.9 / 285.0, 184.9 / 149.1
     - 3767.6, 3876.7
     - 143.4, 64.1
   * - ``scan_in[13:0]``
     - SS / FF
     - 4.9 / 226.1, -28.2 / 140.6
     - 260.2, 416.0
     - 33.5, 17.5
   * - ``scan_out[13:0]``
     - SS / FF
     - 668.5 / 438.3, 379.7 / 238.6
     - 229.7, 395.6
     - 159.0, 62.7

Times and delays are the worst of each group at the characterized driver and
load. A margin is the model's slack with the budget, the 1.111 ns (``clk``)
or 8 ns (``ring_clk``) period and the clock uncertainty, with the partner
registers at the reference arrivals above. The scan row is the functional
mode's 500 ps, chains 0 to 13. The margins agree with the sign-off's port
slacks within a few ps. Only the ring inputs read up to 15 ps more pessimistic
in the model than in the netlist, because each feeds the first station's
decoder as well as its own register.

Constraints
-----------

``sdc/lemon_ipf_func_SS.sdc`` and its three companions (``func`` and
``shift`` at ``SS`` and ``FF``) hold the constraints of each mode with the
budgets resolved. Each reads with no message in a plain OpenSTA session that
loads only the hand-off netlist, the SPEF of its corner and the kit's Liberty
files, and gives the port slacks of the project's constraints there. The
reference registers are cells of the hand-off netlist. A corner has a file of
its own, because the register nearest the mean differs between corners. With
the slow corner's file at FF, the port slacks moved by up to 7.7 ps.

A top that times the block from its model has no inner pin to refer to. It
can give the budgets as plain numbers against the clock at the block's pin:
the budget plus the reference's late arrival for a maximum input delay, the
early arrival for a minimum one, and for outputs the budget less the same
arrivals. At SS a predict input then gets 767.2 ps as its maximum and
271.3 ps as its minimum. The read-back times the models this way.

In shift mode ``scan_en`` is 1, and OpenSTA passes no clock through the kit's
clock gate while its test enable is held high. In a plain session the
registers behind the clock gates then have no clock. The sign-off reads the
gate without that condition, and a chip-level shift analysis must do the
same.

Scan
====

The block has sixteen scan chains, stitched after global placement and cut
anew after the clock tree so that neighbours on a chain share a leaf. Chains 0
to 13 shift on ``clk`` (712 or 713 flops each) and chains 14 and 15 on
``ring_clk`` (373 each). The four flops of the two reset synchronizers that
have an asynchronous reset are left off the chains. From release 1.3 the four
request flops of the control crossings have one too and leave ring chain 14,
which then has 371 flops against chain 15's 375 (release 1.1 added two
flops to each). Every scan flop passes its
data on inverted, so a pattern comes out of a chain inverted once for each
flop. ``scan_en`` must be held at 0 in function. In shift both clocks run at
100 MHz and the test interface launches and strobes the scan data 2 ns from
the shift edge. The netlist of the RTL has ``scan_out`` tied to 0, and the
chains appear only in the netlists from placement on.

Hand-off
========

``make handoff`` leaves the hand-off views in ``build/handoff/``, and ``make
handoff-readback`` reads each of them back and writes ``readback.txt`` there.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``lemon_ipf.gds``
     - layout with the cells and macros merged, M1 to M7 only
   * - ``lemon_ipf.lef``
     - abstract with pins, supply straps and obstructions on M1 to M7
   * - ``lemon_ipf.def``
     - routed layout
   * - ``lemon_ipf_SS.lib``, ``lemon_ipf_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``lemon_ipf.v``
     - routed netlist with the scan chains
   * - ``lemon_ipf_SS.spef``, ``lemon_ipf_FF.spef``
     - parasitics of the routed layout, from the same extraction as the
       sign-off's, equal at both corners because the kit has one set of rules
   * - ``sdc/``
     - constraints of each mode at each corner, as above
   * - ``platform/``
     - the derived seven-layer technology LEF, tracks, RC set-up and layer
       map
   * - ``lemon_ipf_pins.csv``
     - pin list with direction, edge, layer and position, edge by edge from
       west to east and from south to north
   * - ``stack.tcl``
     - the script that derives the seven-layer set-up from the installed kit
   * - ``readback.txt``
     - the read-back report

The read-back uses only the hand-off folder and the installed kit, except for
the two files it compares against: the project's functional constraints and
the last full sign-off's timing. It fails on any of these.

* A model lacks the setup and hold arcs of an input or the clock-to-output
  arc of an output, against the port's own clock.
* A model's slack at a port is more than 3 ps above, or more than 20 ps below,
  that of the netlist with the hand-off constraints.
* A hand-off constraint file reads with a message, or its port slacks differ
  by more than 5 ps from those of the project's constraints or the sign-off.
  Each tool picks its own reference register among those nearest the mean,
  and their late and early arrivals differ by that much.
* A loaded net has no parasitics.
* The abstract's size differs from the DEF's die or the GDS's top cell, a pin
  is missing, on another layer or edge than the interface document gives, the
  supply straps differ from the DEF's M7 straps or leave the feed columns, an
  obstruction layer from M1 to M7 is missing or a layer above M7 appears.
* The GDS has a shape on M8, M9, V7 or V8.
* The pin list is out of the interface document's order or outside its
  spans.

``make handoff-selftest`` shows every part failing once, on copies of the
hand-off folder with one view made faulty by ``tests/cases/handoff_cases.py``.

Release 1.1
===========

Release 1.1 is release 1.0 with ECO 1, the slot limit on expansion, patched
into the routed layout. For the chip, the block's place, pins, abstract, power
grid, feed points and port timing budgets stay as they are, and so does
everything in the sections above. The changes are these.

* Software can write ``skipped_slots`` (station 1 ``CTRL[2:1]``) to limit
  prefetching to fewer footprint slots. Its reset value 0 keeps the behaviour
  of release 1.0, and software that writes ``0x1`` as before sees no change.
* A write of ones to station 1's unlisted ``CTRL`` bits now sets k to 3 and
  reads back ``0x7``. Boot code that writes ``0xFFFF_FFFF`` there must write
  ``0x1`` instead. A WRITE's acknowledge from station 1 now echoes bits 2:0 of
  the written value.
* The views of release 1.1 are in ``build/eco1/handoff/`` (``make
  handoff-eco1``, read back by ``make handoff-readback-eco1``). The abstract
  and pin list equal release 1.0's. The Liberty models, SPEF, netlist, DEF
  and GDS are new, so chip timing and the chip's GDS merge must take the
  release 1.1 files. The ECO added no path to or from a port.
* The routed netlist has six more scan flops: two in each ring_clk chain's
  station 1 section (chains 14 and 15) and two in a clk chain. Chain lengths
  therefore differ from release 1.0, and a chip-level scan pattern set must be
  generated from the release 1.1 netlist.
* Power at TT in the workload rises from 49.9 to 50.0 mW, and the IR drop
  stays at 1.39% on VDD and 1.41% on VSS.

Release 1.2: the 1 GHz grade
============================

Release 1.2 holds release 1.1 unchanged and adds the 1 GHz grade
(``lemon_ipf_1ghz``), the same block closed at a 1.000 ns ``clk``. It is a
drop-in replacement for release 1.1: the abstract has release 1.1's outline,
pins, pin order, supply straps and feed points, and differs only in its
obstructions (``make check-abstract``). Software, the interface, the port
budgets in picoseconds and the reset sequence are those of release 1.1.

To use the grade, chip integration swaps these views for those in
``build/1ghz/handoff/`` (``make handoff-1ghz``, read back by ``make
handoff-readback-1ghz``): GDS, DEF, netlist, Liberty at SS and FF, SPEF, and
the constraints of both modes at both corners. The constraints carry the
1.000 ns clock and a clock-crossing bound of 1,000 ps. The netlist is a new
implementation, so the scan chains differ from release 1.1's in their order
and a chip-level pattern set must be generated from it. The clock tree and
its insertion delay are new as well.

.. list-table:: The grade at the chip
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Grade
     - Release 1.1
   * - ``clk`` period
     - 1.000 ns
     - 1.111 ns
   * - mean clock arrival at the clk registers, SS
     - 291.4 ps
     - 294.5 ps
   * - port skew at SS
     - 32.8 ps (bar 50)
     - 25.4 ps (bar 55.6)
   * - power at TT in the workload
     - 52.98 mW
     - 49.96 mW
   * - static IR drop, VDD and VSS
     - 1.50%, 1.50%
     - 1.39%, 1.41%

Release 1.2's grade has the reset race of releases 1.0 and 1.1 below, and
the same rule applies to it. Release 1.3 replaces it.

Release 1.3
===========

Release 1.3 fixes a reset race of the control crossings (ECO 2) and comes in
two layouts with release 1.1's outline, pins, pin order and supply feeds:

.. list-table::
   :header-rows: 1
   :widths: 25 35 40

   * - Layout
     - Views
     - Built as
   * - ``lemon_ipf_eco2``, 900 MHz
     - ``build/eco2/handoff/`` (``make handoff-eco2``)
     - a netlist patch of release 1.1's routed layout: four flops replaced,
       13 cells added, nothing else moved or resized
   * - ``lemon_ipf_1ghz``, 1 GHz
     - ``build/1ghz/handoff/`` (``make handoff-1ghz``)
     - a new layout from synthesis of release 1.3's RTL with the grade's
       patch

Both abstracts equal release 1.1's but for their obstructions (``make
check-abstract-eco2``, ``make check-abstract``), so either replaces release
1.1 at the chip without new routing to the block. The interface, the
registers and every port budget are those of release 1.1. The scan chains
of ``lemon_ipf_eco2`` are release 1.1's less the four request flops on chain
14, so a chip-level pattern set must be generated again for it. The grade's
netlist is a new implementation, as in release 1.2.

.. list-table:: Release 1.3 at the chip (runs records 30 and 31)
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``lemon_ipf_eco2``
     - ``lemon_ipf_1ghz``
     - Release 1.1
   * - ``clk`` period
     - 1.111 ns
     - 1.000 ns
     - 1.111 ns
   * - mean clock arrival at the clk registers, SS
     - 294.6 ps
     - 295.2 ps
     - 294.5 ps
   * - port skew at SS
     - 25.4 ps (bar 55.6)
     - 17.3 ps (bar 50)
     - 25.4 ps (bar 55.6)
   * - power at TT in the workload
     - 49.96 mW
     - 52.73 mW
     - 49.96 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.56%, 1.57%
     - 1.39%, 1.41%

Release 1.3 needs no reset rule beyond the least pulse widths: both pins may
be asserted and released in any order and overlap.

From release 1.3 the Liberty models give each input's hold time with the
port wire taken without resistance on the early side, because the model
writer otherwise adds the wire's whole step response to its input ramp and
made the hold times of the long scan input wires up to 4.95 ps optimistic
(runs record 32). The hold times of inputs are therefore bounds: those of
the scan inputs are up to 7.7 ps pessimistic, those of the other inputs
less than 1 ps (``pf_ready[1]`` of the grade 2.2 ps). Setup times and
clock-to-output delays are unchanged.

Erratum of releases 1.0, 1.1 and 1.2
------------------------------------

When both resets are asserted with overlapping pulses and ``rst_n`` is
released first, ``rst_n`` must rise at least 32 ns (four ``ring_clk``
periods) after ``ring_rst_n`` falls. With both pins falling together this is
a ``rst_n`` pulse of at least 32 ns.

With an earlier rise the clk domain can leave reset while a control copy
that started in the ring domain before its reset took hold is still in
flight, take that copy, and start lookups and training after its sweep while
``ring_rst_n`` is still low (runs record 29 shows it on release 1.1's RTL
for every width when ``ring_rst_n`` falls less than 19 ns before ``rst_n``
rises). The rule suffices because the ring domain's reset takes hold at its
a3, at most three ``ring_clk`` periods plus a setup time (24 ns) after its
pin, and clears every control request at that edge. The first copy that
the clk domain can take after its reset, at e5, is what the first flop of
its request synchronizer sampled at e3, more than two ``clk`` periods after
``rst_n`` rises and so more than 32 ns after the ring pin's fall. The cleared
request is there more than 8 ns before that. A ring reset alone and a clk
reset alone need no rule.

Release 2.0
===========

Release 2.0 is the second base (``lemon_ipf_base2``): release 1.3's function
laid out again at 900 MHz from its own synthesis, with spare cells in the
placement and decap in the fill, so that later changes of function can be
metal-only ECOs (the specification, section Second base). It replaces
``lemon_ipf_eco2`` of release 1.3, or release 1.1, at the chip. The RTL is
release 1.3's, so the interface, the registers, the port budgets and the
reset behaviour are those of release 1.3, and the erratum of releases 1.0 to
1.2 above does not apply.

The abstract has release 1.1's outline and its 464 pins, layers and places
(``make check-abstract-base2``), and the supply straps and feed points are
unchanged. Its obstructions (22 lines against 22) are not compared. The
block therefore drops in without new routing to it, but every other view is
new, and the chip must take all of them together from
``build/base2/handoff/`` (``make handoff-base2``, read back by ``make
handoff-readback-base2``).

.. list-table:: Views of release 2.0
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``lemon_ipf.gds``, ``lemon_ipf.def``
     - layout with the spare cells and the decap, M1 to M7 only
   * - ``lemon_ipf.lef``
     - abstract, release 1.1's outline and pins
   * - ``lemon_ipf_SS.lib``, ``lemon_ipf_FF.lib``
     - timing models of the new layout
   * - ``lemon_ipf.v``
     - routed netlist with the scan chains and the 606 spare cells, without
       fill, taps or decap
   * - ``lemon_ipf_SS.spef``, ``lemon_ipf_FF.spef``
     - parasitics of the new layout
   * - ``sdc/``
     - constraints of ``func`` and ``shift`` at SS and FF, with reference
       registers of the new netlist
   * - ``lemon_ipf_pins.csv``
     - pin list, equal to release 1.1's
   * - ``platform/``, ``stack.tcl``
     - the seven-layer set-up and the script that derives it

The spare gates appear in the netlist with their inputs on tie cells and
their outputs open. The 74 spare ``clk`` flops are on the chains with D tied
low, so the chains hold 10,794 flops and a spare flop captures a constant.
A chip-level pattern set must be generated from this netlist. The eight
spare ``ring_clk`` flops are off the chains, like the other flops with an
asynchronous reset. The decap cells are in the GDS and the DEF as fixed
cells and, like fill and taps, not in the netlist, so a chip-level LVS that
extracts devices must take them from the DEF.

.. list-table:: Release 2.0 at the chip (runs record 35)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_base2``
     - ``lemon_ipf_eco2``
   * - ``clk`` period
     - 1.111 ns
     - 1.111 ns
   * - mean clock arrival at the clk registers, SS
     - 297.8 ps
     - 294.6 ps
   * - mean clock arrival at the ring_clk registers, SS
     - 147.2 ps
     - 148.1 ps
   * - port skew at SS
     - 21.3 ps (bar 55.6)
     - 25.4 ps (bar 55.6)
   * - power at TT in the workload
     - 49.94 mW
     - 49.96 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.41%
   * - flops on the scan chains
     - 10,794
     - 10,720

The clock arrivals moved by a few ps, so the chip's tree must be balanced to
the new models' insertion delays. A later metal-only ECO of the second base
keeps its cells, their places, its outline and its pins, and changes only the
metal and via layers of the block.

Release 2.1
===========

Release 2.1 is ECO 3 (``lemon_ipf_eco3``): the second base with station 3's
``writeback_disable`` (``CTRL[1]``), made by rewiring 34 of its spare cells
(the specification, section ECO 3). It replaces release 2.0 at the chip.
Every cell, place, pin and the outline are release 2.0's, and the block's
abstract has release 1.1's outline and pins (``make check-abstract-eco3``).
The interface gains the bit and its cases (the interface, sections
Write-back disable and Where requests meet), and one incompatibility: a
write of ones to every ``CTRL`` bit of station 3 now stops write-backs (the
interface, section Incompatibilities of release 2.1).

Only metal and via masks change. The XOR of release 2.0's GDS and release
2.1's differs on 12 layers (runs record 38), so these masks must be made
again, and every other mask of release 2.0 can be kept:

.. list-table:: Masks of release 2.1
   :header-rows: 1
   :widths: 30 70

   * - Masks
     - GDS layers
   * - made again
     - V1 (21/0), M2 (20/0), V2 (25/0), M3 (30/0), V3 (35/0), M4 (40/0),
       V4 (45/0), M5 (50/0), V5 (55/0), M6 (60/0), V6 (65/0), M7 (70/0)
   * - kept from release 2.0
     - every layer below V1, M1 (19/0) and V0 (18/0) among them, the
       implant layers SDT (88/0) and LVT (98/0), and the pin, label,
       boundary and die area layers

The views must still all be taken together from ``build/eco3/handoff/``
(``make handoff-eco3``, read back by ``make handoff-readback-eco3``), since
the netlist, the parasitics and the models change with the new wires. In the
netlist, the used spares keep their names (``spare_ring3_dffasrhqn_1`` holds
``CTRL[1]``, for example), and runs record 37 maps each to its function.
The spare ``clk`` flop that holds the clk copy stays on its scan chain, so the
chains hold 10,794 flops as in release 2.0, and a chip-level pattern set
must be generated from the new netlist, since that flop now captures a
function.

.. list-table:: Release 2.1 at the chip (runs record 38)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_eco3``
     - ``lemon_ipf_base2``
   * - setup at SS, hold at FF
     - +72.3 ps, +7.6 ps
     - +72.6 ps, +7.8 ps
   * - mean clock arrival at the clk registers, SS
     - 297.8 ps
     - 297.8 ps
   * - mean clock arrival at the ring_clk registers, SS
     - 147.2 ps
     - 147.2 ps
   * - port skew at SS
     - 21.3 ps (bar 55.6)
     - 21.3 ps (bar 55.6)
   * - power at TT in the workload
     - 49.94 mW
     - 49.94 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.42%

Release 3.0
===========

Release 3.0 is the low-power derivative (``lemon_ipf_lp``): release 2.1's
function with each footprint bank on one 256x64 and one 256x128 macro (the
specification, section Low-power derivative). It replaces release 2.1 at the
chip with the same outline, pins, pin order, feed points and grid pitch, and
its abstract has release 1.1's outline and pins (``make check-abstract-lp``);
only the obstructions over the macros differ. The interface is release
2.1's, without a new row.

It is a new layout, not an ECO, so every mask is made again. Its twelve
macros (four ``fakeram_256x64``, four ``fakeram_256x128`` and the four register
files) are not the sixteen of the requirements: a chip that places the
block's macros from its own list must add the 256x128 macro's views (LEF,
Liberty, model) and drop four 256x64. The views are taken together from
``build/lp/handoff/`` (``make handoff-lp``, read back by ``make
handoff-readback-lp``), whose platform folder's GDS merge technology names
the new macro's LEF. The derivative's spares and locked decap make it a base
for metal-only ECOs of its own.

The power figure is the kit's views' figure. The views charge 1.345 pJ for
every macro clock edge and 128.9 uW of leakage a macro, whatever its width,
so the 0.52 mW of macro leakage that the derivative saves would not be saved
by real macros, and a real 256x128 macro draws more for each access than a
256x64. A chip-level power budget should take the derivative's macro power
from the real macros' data, and the logic part (clock tree, flops, other
logic) from the table below.

.. list-table:: Release 3.0 at the chip (runs record 42)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_lp``
     - ``lemon_ipf_eco3``
   * - setup at SS, hold at FF
     - +54.2 ps, +11.1 ps
     - +72.3 ps, +7.6 ps
   * - mean clock arrival at the clk registers, SS
     - 300.8 ps
     - 297.8 ps
   * - mean clock arrival at the ring_clk registers, SS
     - 153.1 ps
     - 147.2 ps
   * - port skew at SS
     - 7.7 ps (bar 55.6)
     - 21.3 ps (bar 55.6)
   * - power at TT in the workload
     - 44.86 mW (goal at most 46.0)
     - 49.94 mW
   * - of it clock tree, flops, other logic
     - 2.42, 4.22, 3.06 mW
     - 2.74, 4.83, 3.08 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.42%

Known limits
============

* The macro timing views are typical only, with 50 ps setup and hold at every
  corner. Timing through the macros is derated by 10% and rests on these
  views, so every macro figure is an estimate.
* The IR figures rest on the macro powers above and on logic power from the
  testbench's workload, not on a chip-level activity.
* The kit has one set of extraction rules, so the SS and FF parasitics are
  the same file, and the slow and fast wire corners are not separated.
* The DRC deck ran on 76 of the die's 378 windows in the sign-off.
* The outline is frozen with the RTL (die 269.892 x 136.080 um), and the feed
  offsets above hold for it.
* The ring and the predict and retire streams have no back-pressure. Lookups
  and hits that the block cannot serve are dropped and counted, and never
  delay the fetch unit.
* The first-line latency of 11 or 12 cycles holds only for a lookup without a
  bank conflict, whose lines were not requested recently, with ``pf_ready``
  high and at most one line in the hit's lane from its target's cycle on.
* After a reset of the clk domain, lookups start only once the ring domain has
  copied its control values across, so ``ring_clk`` must run and the ring
  domain must be out of reset.
