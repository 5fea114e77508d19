Second base: spare cells and decap
==================================

The second base lays out release 1.3's function from the synthesis that ECO 2
already uses as its reference (``build/eco2/synth``), with release 1.0's
outline, macros, pins and grid. Everything here ran in the development build
with ``make base2-finish THREADS=8``, from floorplan to GDS in about 65
seconds. The settings are in ``flow/base2.tcl``. The shared scripts got three
hooks (before the stitch, after the port buffers, before detailed routing) and
the decap list in the finishing script; releases 1.0, 1.1 and both release 1.3
layouts were rebuilt with them and still equal their recorded checksums.

Spare placement
---------------

Clusters stand on a lattice of Manhattan tiles. In u = x + y and v = x - y a
tile is a square, so the lattice covers the core with no gap, and a cluster at
a tile's centre reaches every register of the tile within the radius. Tiles
are taken by register count, and a tile whose registers are all within reach
of the groups so far gets none. We went through four settings, judged on the
placed design and then on the final layout with ``make check-spares-base2``:

.. list-table::
   :header-rows: 1

   * - Setting
     - Spare cells
     - Gate / flop spacing (um)
     - What we saw
   * - radius 24, reach 26, lattice from the core corner
     - 622 (35 clusters)
     - not measured
     - clusters landed in the pin channels, where about 580 flops already
       sit, and a row of them along the foot of the macro row
   * - the same, lattice row along the foot of the macro row, pin channel
       groups just above mid-height
     - 590
     - not measured
     - still eleven clusters at the foot, made for registers that the first
       global placement had left over the footprint macros
   * - registers over a macro passed over
     - 462 (25 clusters)
     - 25.95 / 29.11
     - passes, but the flop spacing is 0.9 um under the bar
   * - radius 22, reach 24
     - 606 (34 clusters)
     - 21.95 / 24.89
     - kept: 1.15% of 52,834 placed cells

The last setting gives 34 clusters of 16 cells, six pin channel groups of 5 and
four ring station groups of 8::

    spares: 606 cells in 44 groups: 34 clusters, 6 pin channel groups, 4 ring station groups; 1.36% of 44715 cells
    spares: 9914 clk registers, the farthest 23.6 um from a group's target
    spares: PASS, 480 gates, 74 clk flops and 8 ring_clk flops, spacing 21.95 and 24.89 um of at most 30.0 um

The share in the first line is of the cells at the first global placement,
before repair and the clock tree. The eight ring spare flops came out as
DFFASRHQNx1_ASAP7_75t_R, because the repair inside the timing-driven placement
resized them; the dont_touch spares kept their LVT masters.

First sign-off run
------------------

The first full sign-off of the second base (radius 24) failed eleven checks.
Nine had one cause: the tie cell of each group and its net were both named
``spare_c0_tie`` and so on. The netlist reader stopped on it::

    ERROR: Cannot add cell `\spare_c0_tie' because a signal with the same name was already created

and the parasitics file, which maps instances and nets through one name
table, left those 45 nets without parasitics. The tie cells are now
``spare_<group>_tielo_0`` and ``spare_<group>_tiehi_0``. The other failure was
``port_buffers`` on ``ring_rst_n``: the timing-driven placement replaced the
pin's buffer, repair at placement replaced it again, and repair at the clock
tree removed it, so the pin met the reset synchronizer's flops directly. The
buffers behind both reset pins are now dont_touch from the port buffering on.
The last failure was the missing record row.

Decap
-----

Before detailed routing, one fill pass puts the kit's decap cells (x10 down to
x1) wherever they fit and plain fill in the rest. The decap cells are then
LOCKED, which the DEF writes as FIXED::

    route: 58055 decap cells locked, 14092.7 um2, 88.5% of the fill area; plain fill 1830.3 um2

A trial on release 1.0's database showed that ``remove_fillers`` leaves locked
decap in place (59,906 decap cells before it and after it, all plain fill
removed). In the final layout all 58,055 decap cells are in the DEF, and the
hand-off netlist holds none of them (``grep -c DECAP`` gives 0) and all 606
spares. The ECO round of the second base had nothing to mend, so no repair had
to find room between locked decap. The sign-off's DRC and LVS passed with it
(runs record 35).

Not checked here: whether the decap makes any difference to dynamic supply
noise, because the sign-off judges static IR drop only, where decap counts for
nothing.
