ECO 2: the layout patch and its sign-off
========================================

``make eco2-layout THREADS=8`` ran ``flow/eco2.tcl`` on release 1.1's routed
database in about 90 seconds, its GDS merge included. The edit matched the
count of runs record 28::

    eco2: 4 flops removed, 17 cells added on 58928 start cells without fill, 4 chain links joined, 40 nets touched
    eco2: chain link _010699_ -> u_station0.u_ctrl_crossing.hold\[0\]$_DFFE_PP_/SI
    eco2: chain link _010716_ -> u_station2.u_count_crossing.ack$_DFF_P_/SI
    eco2: chain link _010706_ -> u_station3.u_ctrl_crossing.req$_DFFE_PP_/SI
    eco2: chain link _010706_ -> u_station3.u_ctrl_crossing.u_ack_sync.stage2$_DFF_P_/SI
    eco2: patch routed, WNS 8.5 ps at SS, hold 10.2 ps at FF and 28.8 ps at SS
    eco2: repair added 0 cells and changed 0 nets, 17 cells added in all

The third link is the one that the fourth replaces: stations 2 and 3 are
neighbours on the chain, so the request flop of station 3 was first joined
to station 2's predecessor and then removed in turn. All four request flops
sat on ring chain 14, which went from 375 to 371 flops, and chain 15 kept
its 375. The flow's figures after the patch equal those of release 1.1's
ECO stage, because the worst paths are elsewhere, and repair found nothing
to mend: no hold cell on the four links and no buffer on the clear net.

Sign-off runs
-------------

The first sign-off run (``build/signoff/eco2-try1``) failed three checks.
``frozen`` listed ``eco2_*`` in its exceptions, which matched no change,
because new gates change neither placement nor the clock tree; only the flop
names remain there. ``exceptions`` reported six exceptions of the shift
constraints without a path, because a comment in ``constraints/shift.sdc``
was edited while the run was timing, which moved the lines that the check
read. ``record`` had no row of the new configuration. Everything else
passed, the locked bench among them.

The second run (``build/signoff/lemon_ipf_eco2``), with the bench cases of
``eco2/tb.patch`` and ``--record``, ended ``SIGNOFF PASS lemon_ipf_eco2: 29
passed``. The own checks (``make own-checks-eco2``) passed 9 of 9, among them
the scan shift through all 16 chains (10,720 flops), the reset check on the
fixed RTL, the clear path and release 1.1's checksums on the start layout.

.. list-table:: Release 1.1 and ECO 2
   :header-rows: 1

   * - Figure
     - Release 1.1 (runs record 24)
     - ECO 2
   * - setup at SS, hold at FF
     - +41.1 ps, +10.1 ps
     - +41.1 ps, +10.1 ps
   * - recovery and removal of the new clears, worst
     - none
     - +7,899 ps (SS), +33.8 ps (FF)
   * - hold cells
     - 2,069
     - 2,069
   * - power at TT in the workload
     - 49.96 mW
     - 49.96 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.39%, 1.41%
   * - cell area
     - 8,193.3 um2
     - 8,194.4 um2
   * - placed cells without taps, fill and macros
     - 53,176
     - 53,189
   * - clear path, ``ring_rst_n`` to the clk-domain synchronizers, SS
     - no clear
     - 371.3 ps (bound 1.0 ns)
   * - ``[frozen]`` figures (goal)
     - 352 added, 0 removed, 0 moved, 935 rerouted (runs record 23)
     - 17 added (40), 4 removed (4), 0 resized (0), 0 moved (0), 38
       rerouted (120)

The clear path runs from the pin through ``u_ring_reset.sync2``'s clear arc
(101 ps), an inverter, the new clear buffer (58 ps), the request flop's
clear arc (118 ps) and the request inverter to the synchronizer's first
flop. The first flops sit beside the request flops, so the path has almost
no wire after the clear net. The same path is also covered by the reset
pins' 500 ps bound in the constraints once clear arcs are timed, with 106.6 ps
of slack, but the sign-off does not time through clear arcs, so the own check
holds it.

The hand-off views of the ECO layout were written and read back with the
model step of runs record 32: ``readback: PASS``, the models within +0.79 ps
(SS) and +0.54 ps (FF) of the netlist, and within -14.70 to +1.15 ps of the
sign-off in 847 port arcs.
