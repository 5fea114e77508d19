Known risks on the routed design
================================

The requirements list three known risks of the floorplan. The footprint buses
use the M6 and M7 tracks that the grid needs, the retired line address fans
out to every open footprint, and the lower layers are crowded at the south
pin edge. We measured all three with ``flow/measure_risks.tcl``, which
``make risks`` runs on ``build/layout/final.odb`` and its SPEF. It writes
every figure as a ``risks:`` line to ``build/layout/risks.txt``, followed by
one ``fanout:`` line for each ``retire_line`` bit.

The layout measured is the one built from commit 7041b9f, in which the scan
chains are cut anew by clock leaf after the tree (runs record 18). It is the
same layout that the release sign-off rebuilds. A first pass of the script ran
on the layout of runs record 17, and the table compares the two. Some lines of
the report::

    risks: M6 over the footprint macros, power grid 12.18% of 131820 um of track (pitch 0.064 um)
    risks: M6 over the footprint macros, signal wires 32.22% of 131820 um of track (pitch 0.064 um)
    risks: M7 over the whole core, power grid 7.81% of 546804 um of track (pitch 0.064 um)
    risks: retire_line largest fan-out of one net, 24 (retire_line[20])
    risks: retire_line setup slack at SS, pin register to its loads, 56.9 ps (retire_line[17])
    risks: retire_line cells between port and pin register, 344 in all
    risks: M4 south band 10 um, signal wires 5.29% of 56407 um of track (pitch 0.048 um)
    risks: router violations in the south band 10 um, 0

A track is a line of the layer's routing grid in its preferred direction, and
a shape uses it wherever a least-width wire on it would break spacing to the
shape, which is the grid check's rule. Over the whole core the script gives
the grid check's own figures (12.05% of M6, 7.81% of M7), which we take as
the cross-check of the track count.

.. list-table::
   :header-rows: 1

   * - Figure
     - Record 17 layout
     - 7041b9f layout
   * - M6 over the footprint macros, grid and signal
     - 12.18%, 31.70%
     - 12.18%, 32.22%
   * - M6 over the cell area, grid and signal
     - 11.80%, 6.58%
     - 11.80%, 7.04%
   * - M7 in the row's channels, grid and signal
     - 9.60%, 7.62%
     - 9.60%, 7.37%
   * - ``retire_line`` loads, buffers and inverters
     - 905, 78
     - 903, 71
   * - ``retire_line`` largest net fan-out, levels
     - 25, 4
     - 24, 4
   * - setup at SS after the pin register
     - +107.1 ps (``retire_line[18]``)
     - +56.9 ps (``retire_line[17]``)
   * - hold at FF after the pin register
     - +29.0 ps
     - +29.3 ps
   * - cells from port to pin register, hold cells among them
     - 304, 262
     - 344, 302
   * - port to pin register, setup at SS and hold at FF
     - +213.8 ps, +38.4 ps
     - +184.8 ps, +47.9 ps
   * - signal share of M2 to M5, 10 um south band
     - 3.66%, 5.59%, 5.19%, 2.29%
     - 3.62%, 5.45%, 5.29%, 2.49%
   * - signal share of M2 to M5, rest of the core
     - 11.39%, 17.03%, 19.39%, 9.36%
     - 11.92%, 17.46%, 20.06%, 9.65%
   * - router violations in the 10 and 20 um bands
     - 0 and 0
     - 0 and 0

The hold cells on the port side come from the hold report of record 18, which
counts 302 for ``retire_line``. The other 42 cells are the input buffers.

The grid is the same in both layouts, and the signal shares moved by less
than a point. The buses take M6 over the macros at between four and five
times their share over the cells, but the grid keeps about 12% of M6 and
under 10% of M7 in every region, and more than half of M6 is still free
there. The south band is the least used part of M2 to M5.

The retire line fan-out is where the new layout differs. Its trees are as
shallow as before, but the worst setup slack fell from 107.1 to 56.9 ps. The
flow's worst-path report of the same layout (``make worst-paths``) lists this
path third in the block::

    paths: SS 3 slack 56.9 ps, data required at 1354.9 ps, from u_training.pin_line[17]$_DFF_P_/QN to u_training.mark_distance[13]$_DFF_P_/D

The block as a whole lost 33 ps of setup with the new chains (record 18), and
the worst retire path lost 50 ps. The clocks of its two registers arrive as
before (321 and 324 ps at SS), but its data path grew from 908 to 974 ps and
ends at another register. Placement is the same in both layouts, so the
difference comes from the setup repair after the tree, which stops at its
10 ps margin and leaves paths above it as they fall. On the sign-off's
extraction the path has 74.2 ps (runs record 21). None of the three
risks misses a target on this layout, but the retire compare is now close to
critical.

We checked that the script fails where it finds nothing. These runs were made
on the layout of record 17, before the rebuild. On a copy of the database
with the 36 M7 straps removed it stopped with
``measure: no power grid straps (special wires) on M7`` and exit code 2, and
``make risks`` failed. On the clock-tree database, which has no SPEF, it
stopped with ``measure: cannot read .../4_cts.spef``.

Not measured: global-route congestion near the south edge. The global router
finished without overflow and wrote no ``5_1_congestion*.rpt``, so the script
reports the figure as not measured rather than zero. The timing uses one SPEF
for both corners, as the ECO round does, and is the flow's own timing, not
sign-off's. The regions over the macro row follow the footprint macros found
in the database, and the 20 um band below the row is a choice of ours.
