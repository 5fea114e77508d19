First full sign-off
===================

The routed design of the record on first routed timing (filter pair moved
0.019 um west) went through the whole sign-off (``signoff run -j 8``, 44
minutes). It ran in a copy of the repository that also carried the ``shift``
hold exception between the two clocks, because neither change is committed
yet. The verdict was ``SIGNOFF FAIL``: 24 checks passed, and structure,
crossings, ir and record failed.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - PASS, 42 of 42; setup +36.2 ps, hold +9.4 ps
   * - clocks
     - PASS; skew 58 ps, port skew 21.5 ps, clock slew 29.3 ps
   * - routing, drc, lvs
     - PASS; no router violations, DRC on 76 of 378 windows
   * - electrical, parasitics, corners, sdc, constrained, exceptions
     - PASS
   * - placement, grid, macros, power
     - PASS; 82.1 mW
   * - structure
     - FAIL, 8 unread inputs
   * - crossings
     - FAIL, 534 crossings without a ``[[crossing]]`` entry
   * - ir
     - FAIL, 3.14% on VDD and 3.24% on VSS (limit 2.5%)
   * - record
     - ERROR, no row in ``runs/signoff.csv``

None of the four failures lies in the clock-tree, routing, ECO or finishing
stages:

* structure: ``pred_target_0[1:0]``, ``pred_target_1[1:0]`` and the same bits
  of the retire targets are never read. They need an ``[[allow]]`` entry with
  the reason, or the RTL must use them.
* crossings: the request and acknowledge synchronizers and the held data of
  the ring stations are not listed. Sign-off proposes ``synchroniser`` for
  ``u_station*.u_count_crossing.ack``, ``.req`` and ``u_ctrl_crossing.ack``,
  ``.req``, and a scheme for the ``hold`` to ``dst_data`` buses.
* ir: the worst drop is at ``u_queue_ram0`` (144.1, 36.1) um, 22 mV on
  VDD and 22.7 mV on VSS, on the queue macro near the south edge, where the
  power grid has to feed the register files from the M7 lattice.
* record: the run must be repeated with ``--record`` once it is wanted.

Not checked here: this run is not on the committed floorplan or constraints,
and the committed ones give 631 router violations at the filter pins and
fail ``shift`` hold. DRC saw a fifth of the die.
