Hold cells by the paths they fix
================================

The layout of record 17 carried 4,018 hold cells, not the 2,384 that the
README gave: that figure was the clock-tree stage's alone, and repair on the
global routes added 1,634 more. That is 7% of the block for +8.2 ps of hold at
FF. We classified every hold cell of the finished layout by the pins that its
chain ends at and by where its data comes from, with
``flow/report_hold_cells.tcl`` (``make hold-report``).

.. list-table:: Hold cells by class
   :header-rows: 1

   * - Class
     - Record 17 (85b48a0)
     - Chains by clock leaf (7041b9f)
   * - scan stitch, shift mode
     - 2,465
     - 268
   * - input ports ``retire_*``
     - 819
     - 924
   * - input ports ``pred_target_*``, ``pf_ready``
     - 235
     - 252
   * - input port ``ring_in_packet``
     - 22
     - 22
   * - macro inputs
     - 142
     - 147
   * - functional, register to register
     - 282
     - 377
   * - functional, through logic
     - 53
     - 70
   * - crossings between ``clk`` and ``ring_clk``
     - 0
     - 0
   * - all
     - 4,018
     - 2,060

Crossings have none, because hold between the two clocks is not timed. The
second stages of the synchronizers count with the registers of their domain.

Scan stitches
-------------

Most of the cells sat on scan stitches. The chains were stitched along a
Hilbert curve after global placement, before any clock tree existed, so
neighbours on a chain often hung on different leaf nets. With no logic
between them, each such stitch saw the skew and the derate of the branches
that the two flops do not share, and needed a few hold cells in shift. After
the tree, the chains are now cut anew with the flops grouped by the net that
clocks them (``restitch_scan_chains_by_leaf`` in ``flow/scan.tcl``). The
groups follow a Hilbert curve over their drivers, and within a group the
flops follow one over their own places. Of the 10,702 stitches, 782 now cross between the 787 leaf nets, and
the chains keep their domains, ports and lengths. The scan shift check passed
on the finished layout (16 of 16 chains, 10,718 flops).

.. list-table:: Before and after
   :header-rows: 1

   * - Figure
     - Record 17
     - Chains by clock leaf
   * - hold cells
     - 4,018
     - 2,060
   * - placed cells without taps, fill and macros
     - 55,084
     - 52,824
   * - setup at SS, sign-off
     - +101.0 ps
     - +67.5 ps
   * - hold at FF, sign-off
     - +8.2 ps
     - +9.3 ps
   * - hold at FF, flow
     - +8.7 ps
     - +9.8 ps

The sign-off figures after the change come from ``signoff run --only
slack,electrical,clocks,sdc`` on the rebuilt layout, which passed all four.
Setup lost 33 ps. The worst path is now inside the expansion unit, 868 ps of
cells, and setup repair after the tree added 1,547 cells against 946, because
the 782 stitches between leaf groups are longer.

What is left
------------

Input ports now hold 58% of the cells, about seven for each bit of
``retire_*``. Their budgets count from the registers' mean clock arrival with
a least input delay of 0, and the pin registers at the south edge come late
on the tree. At FF the reference register launches at 164.5 ps on its early
path, while ``u_training.pin_target_0[47]`` is clocked at 206.8 ps on its late
path, so with 8 ps of uncertainty and 5.9 ps of hold time the input needs
44 ps of delay after its input buffer, and 54 ps with the flow's margin of
10 ps.

We tried to take the input port registers off the tree and hang them at the
registers' mean in fifteen groups along the edge, as the macros are hung. The
groups came within 15 ps of the mean and the input-port cells fell from 1,198
to 839, but the long tap wires slowed the tree for everything else: macro
inputs rose to 282 cells, paths through logic to 511, and the total to 2,447.
We kept the tree as it was.

Single paths do carry more than they need. The path above ends at +62 ps at
FF, because the repair on the global routes timed the pin register's clock at
254 ps, 47 ps later than extraction does. We therefore tried a layout with
every hold repair left to the ECO round on extracted wires. It needed 2,270
hold cells, more than the committed flow, with setup at +31.6 ps in the flow.
At the flow's margin of 10 ps the cells are where the budgets and the tree
need them. Each picosecond of that margin costs about 300 cells.

Not checked here: the two experiments went through the flow only, without
sign-off. Their scripts were not committed.
