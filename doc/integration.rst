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

In this trial version the core is 265.572 x 131.760 um and the die, with a
margin of 2.16 um on every side, 269.892 x 136.080 um. The outline follows the
netlist by the rule in the specification, section Floorplan, and is fixed at
RTL freeze. The LEF abstract gives it exactly.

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
``(H/2) mod 30`` um north of the south core edge. For the trial outline this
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
drop was 1.41% (runs record 17).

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
them. Both clocks must run while either reset is asserted.

``rst_n`` and ``ring_rst_n`` are asynchronous, active low, and may be asserted
and released at any time, each alone or both together. Each pulse must last at
least two periods of its own clock (2.22 ns and 16 ns). The path from a reset
pin to its synchronizer is held within 500 ps. A domain is in reset at most
three periods plus a setup time after its pin falls. After ``rst_n`` rises,
the block ignores the predict and retire streams for about 260 ``clk`` cycles
while it clears its memories (the specification, section Resets, gives the
exact edge). ``pf_valid`` is low during that time, and the ring keeps working.
After ``ring_rst_n`` rises, the ring takes packets from the fifth ``ring_clk``
edge on.

Port timing
===========

The budgets are the external delays at the pins. They count from the mean
arrival of the block's clock at its registers, so the chip must deliver the
clock with the insertion delay of the Liberty views.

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

Scan
====

The block has sixteen scan chains, stitched after global placement. Chains 0
to 13 shift on ``clk`` (712 or 713 flops each) and chains 14 and 15 on
``ring_clk`` (373 each). The four flops of the two reset synchronizers that
have an asynchronous reset are left off the chains. Every scan flop passes its
data on inverted, so a pattern comes out of a chain inverted once for each
flop. ``scan_en`` must be held at 0 in function. In shift both clocks run at
100 MHz and the test interface launches and strobes the scan data 2 ns from
the shift edge. The netlist of the RTL has ``scan_out`` tied to 0, and the
chains appear only in the netlists from placement on.

Hand-off
========

``make handoff`` leaves the hand-off views in ``build/handoff/``.

.. list-table:: Hand-off views
   :header-rows: 1
   :widths: 35 65

   * - File
     - Contents
   * - ``lemon_ipf.gds``
     - layout with the cells and macros merged, M1 to M7 only
   * - ``lemon_ipf.lef``
     - abstract with pins, supply straps and routing blockages
   * - ``lemon_ipf_SS.lib``, ``lemon_ipf_FF.lib``
     - timing models at SS (0.63 V, 100 C) and FF
   * - ``lemon_ipf.v``
     - routed netlist with the scan chains
   * - ``lemon_ipf_SS.spef``, ``lemon_ipf_FF.spef``
     - extracted parasitics of the routed netlist at each corner
   * - ``sdc/``
     - the constraints of both modes and the flow's own
   * - ``platform/``
     - the derived seven-layer technology LEF, tracks, RC set-up and layer
       map
   * - ``lemon_ipf_pins.csv``
     - pin list with direction, edge, layer and position
   * - ``stack.tcl``
     - the script that derives the seven-layer set-up from the installed kit

Known limits
============

* The macro timing views are typical only, with 50 ps setup and hold at every
  corner. Timing through the macros is derated by 10% and rests on these
  views, so every macro figure is an estimate.
* The IR figures rest on the macro powers above and on logic power from the
  testbench's workload, not on a chip-level activity.
* The outline is frozen with the RTL (die 269.892 x 136.080 um), and the feed
  offsets above hold for it.
* The ring and the predict and retire streams have no back-pressure. Lookups
  and hits that the block cannot serve are dropped and counted, and never
  delay the fetch unit.
* The first-line latency of 11 or 12 cycles holds only for a lookup without a
  bank conflict, whose lines were not requested recently, with ``pf_ready``
  high.
* After a reset of the clk domain, lookups start only once the ring domain has
  copied its control values across, so ``ring_clk`` must run and the ring
  domain must be out of reset.
