ECO 1: slot limit as a patch of the routed layout
=================================================

ECO 1 adds station 1 ``CTRL[2:1]`` (``skipped_slots``) to release 1.0 as a
netlist patch of its routed database, ``flow/eco1.tcl`` (``make
eco1-layout``). The base layout is rebuilt first and must equal release 1.0
(``make check-release-checksums``). The patch was sized in record 22 before
the first run. This record follows the runs that changed the script, and
gives the figures of the sign-off of ``signoff/lemon_ipf_eco1.toml``.

Runs that changed the patch
---------------------------

The first runs placed and routed the patch as the plan drew it: the three new
destination flops beside their bit-0 twin in station 1, and the empty-hit
qualification on ``hit_valid``. Timed on the ECO's own extraction (read back
from its SPEF, as the flow's finishing step does) they failed by 278 ps at SS:

::

    u_station1.u_ctrl_crossing.dst_data[2]$_DFFE_PP_/QN   125.6 ps
    eco1_clear_3/Y (NAND2x1_ASAP7_75t_L)   27.99 fF  364 ps slew  163.6 ps
    eco1_clear_3_hit1_0/Y (BUFx4_ASAP7_75t_L)                     132.3 ps
    ...  u_expansion.g_entry[0].offset[13]$_DFFE_PP_/D          -278.4 ps slack

Station 1 lies at x = 43 um and the hit mask flops at x = 131 to 178 um, so
each decode net crossed the block. We placed the ``skipped_slots`` flops and
their decode among the mask flops instead, and the run then failed by 157 ps
on a new path: 32 mask bits through three AND levels, the slot clears and the
gate on ``hit_valid`` put about 330 ps in front of the 850 ps paths that
``hit_valid`` starts. Once the masks are cleared an empty hit already takes no
lane, entry or waiter, so the only register that still sees it is the
late-drop count. The patch now subtracts empty hits from the count's next
value (10 cells), and the equivalence check proves that against the
synthesis of the patched RTL, whose ``new_valid`` is qualified.

The next run failed by 92 ps on the decode path, with the new flops on a clk
leaf at 323 ps and the expansion entries, behind their clock gates, at 264
ps. The flops now take their clock from the earliest free-running net of the
tree within 30 um of the masks (``clknet_2_2__f_clk``, 171.6 ps at SS)
through a buffer of their own, and the path met by 13 ps on the flow's
extraction. The early clock left a -57 ps hold miss on the scan link after
the flops. The first repair of it, with only the start cells marked
``dont_touch``, added 209 hold cells on paths of release 1.0. With the start
nets marked too, repair added 19 cells, all on new nets.

Sign-off tries
--------------

Try 1 stopped in the netlist reader: each new cell and its output net had
the same name, which Verilog does not allow. Nets are now named ``<cell>_y``
and ``<flop>_qn``.

Try 2 passed equivalence, ``[frozen]`` and the goals, and failed two checks:

::

    FAIL  clocks  port_skew/func/SS/clk: 0.088909 ns (at most 0.05555),
          u_station1.u_ctrl_crossing.dst_data[1]$_DFFE_PP_/CLK at 0.2057, mean 0.2946
    check-scan:   chain 6 does not shift on clk, chain 7 does not shift on clk

Two mask flops end chains 6 and 7 and drive ``scan_out`` through repair
buffers that also feed expansion. The script had moved those buffers behind
the masking gates, so that with k not 0 the chains no longer shifted, and the
new flops reached ``scan_out[7]`` through the gates and counted as its port
registers. A buffer that serves a scan link (a scan input or a scan output
port) and expansion now stays on the flop for the link, and its expansion
loads move behind the gate.

Try 3 passed every check but the record, which needs a first recorded run.

Result
------

.. list-table:: Sign-off figures, release 1.0 (record 21) and ECO 1 (try 3)
   :header-rows: 1

   * - Figure
     - Release 1.0
     - ECO 1
   * - Setup at SS
     - +67.5 ps
     - +41.1 ps (mask flop ``hit_masks_1[104]`` to an entry offset)
   * - Hold at FF, SS, TT
     - +9.3, +27.0, +16.7 ps
     - +10.1, +28.0, +17.8 ps
   * - Port skew at SS
     - 25.3 ps
     - 25.4 ps
   * - Cell area
     - 8,155.8 um2
     - 8,193.3 um2
   * - Power at TT
     - 49.93 mW
     - 49.96 mW
   * - IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.39%, 1.41%
   * - Router markers, opens, shorts
     - 0, 0, 0
     - 0, 0, 0

.. list-table:: ECO goals (record 22)
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Measured
   * - ``cells_added``
     - 324
     - at most 400
     - 352: 333 patch cells and 19 repair cells
   * - ``cells_removed``
     - 0
     - 0
     - 0
   * - ``cells_resized``
     - -
     - -
     - 0
   * - ``cells_moved``
     - 0
     - 0
     - 0
   * - ``nets_rerouted``
     - 616
     - at most 1,850
     - 935

The patch has nine cells more than the estimate: the late-drop correction
(10 cells in place of the 2 gates on ``hit_valid``) and the clock buffer of
the new flops. ``[frozen]`` kept ports, pins, pin order, outline, placement
and the clock tree with no change outside the 352 new cells. The setup loss
of 26 ps comes from the masking gate and its decode on the mask paths, which
had 76 ps on the flow's extraction in release 1.0.

In the release run (record 24) the ECO stage took 26 s, and 35 s with its
GDS, against 99 s for release 1.0 from synthesis to GDS on the same machine
(8 threads). The two detailed routes of the ECO took 3.3 s and 1.2 s.

Unchecked
---------

The useful skew of the ``skipped_slots`` flops rests on the tree as built. A
rebuilt tree needs the tap chosen again, which the script does by query. The
flops are clocked about 89 ps before the mean of the clk port registers, which
the port skew check allows only because no port reaches them.
