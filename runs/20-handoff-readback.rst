Hand-off views read back
========================

Chip integration takes the block from the hand-off views alone, so every view
is read again in a fresh session with only the hand-off folder and the
installed kit. ``make handoff-readback`` does this after ``make handoff``:
OpenSTA reads the netlist, SPEF and constraints of each mode and corner and
each Liberty model in a one-instance top, and ``checks/handoff_views.py``
reads the abstract, DEF, GDS and pin list. The figures below come from the
release run (runs record 21, commit ca59402), whose ``readback.txt`` ended in
``readback: PASS``.

Defects found and fixed
-----------------------

The first read-back, on the layout of record 17, found three defects in the
views that ``make handoff`` then wrote.

* The models' clock-to-output arcs carried no derate, while their setup and
  hold arcs carried the 5% of the constraints. Both output edges came out
  about 24 ps (SS) and 14 ps (FF) nearer the middle of the cycle than the
  sign-off times them. ``flow/handoff.tcl`` now scales those tables by the
  late and early derates.
* The layout program's own extraction differed from the sign-off's by up to
  20.6 ps on a port path (``scan_out[10]`` at SS, 105 of 859 port arcs off
  by more than 3 ps). The hand-off SPEF now comes from OpenROAD's extractor,
  which gives the sign-off's parasitics.
* The constraints in the hand-off sourced a script of the sign-off
  installation and could not be read without it. They are now written with
  the budgets resolved, one file for each mode and corner, because a single
  file written at SS moved the port slacks at FF by up to 7.7 ps.

Results
-------

::

    readback: liberty SS: PASS, model slacks against the sign-off's port slacks in 302 port arcs: from -0.83 ps (scan_out[8] max) to +0.80 ps (ring_out_valid min)
    readback: liberty FF: PASS, model slacks against the sign-off's port slacks in 303 port arcs: from -0.55 ps (scan_out[6] max) to +0.44 ps (ring_out_packet[38] min)
    readback: sdc SS: PASS, hand-off constraints against the sign-off in 861 port arcs: worst gap 0.17 ps (pred_target_1[41] max), at most 5.0
    readback: func SS: PASS, 0 loaded nets without parasitics (), 0 partly annotated, 220 unloaded drivers left out
    readback: abstract: PASS, 36 M7 supply straps in 9 feed columns from 14.946 um on a 30 um pitch; 0 differ from the DEF's M7 straps
    readback: pin list: PASS, south edge, west to east: in the interface order; predict 4.0% to 30.0%, prefetch 40.0% to 60.0%, retire 70.0% to 96.0%
    readback: PASS

.. list-table:: Model figures against the budgets (ps)
   :header-rows: 1

   * - Ports
     - Budget
     - SS setup / hold margin
     - FF setup / hold margin
   * - ``pred_valid``, ``pred_target_*``
     - 450 in
     - 390.0 / 63.9
     - 508.5 / 23.5
   * - ``retire_valid``, ``retire_target_*``, ``retire_line*``
     - 550 in
     - 179.4 / 132.2
     - 372.8 / 46.8
   * - ``pf_ready``
     - 500 in
     - 62.6 / 106.4
     - 324.3 / 47.9
   * - ``pf_valid``
     - 500 out
     - 325.3 / 183.0
     - 451.3 / 95.3
   * - ``pf_line_0``, ``pf_line_1``
     - 500 out
     - 351.9 / 141.1
     - 464.8 / 73.4
   * - ``ring_in_*``
     - 4,000 in
     - 3,246.1 / 42.5
     - 3,621.4 / 13.8
   * - ``ring_out_*``
     - 4,000 out
     - 3,767.6 / 143.4
     - 3,876.7 / 64.1

A margin is the model's slack against the budget, the period of its clock
(1.111 ns for ``clk``, 8 ns for ``ring_clk``) and the clock uncertainty,
with the partner registers clocked at the reference arrival. Each row gives
the worst port of its group. Clock-to-output of ``pf_valid`` is 572.9 ps
late and 462.3 ps early at SS, and 324.0 and 271.2 ps at FF, the block's
clock insertion included. No port lacks its arc at either corner. The eight
unread target bits (bits 1 and 0 of the four target buses) are unconnected
and have none.

The budgets count from the reference register nearest the registers' mean
clock arrival: for ``clk`` 294.4 ps at SS and 181.1 ps at FF, for
``ring_clk`` 148.0 and 84.3 ps. Against the netlist with the hand-off
constraints, the models read at most 2.1 ps more optimistic and 15.0 ps more
pessimistic, the latter at the ring inputs, which also feed the first
station's decoder.

The abstract measured 269.892 x 136.080 um, equal to the DEF's die and the
GDS's top cell, with all 462 signal pins on their edge and layer, obstructions
on M1 to M7 and nothing above. The GDS has no shape on M8, M9, V7 or V8.

Each part of the read-back was seen to fail once on a faulty copy of the
views (``make handoff-selftest``): a model without the arcs of
``pf_valid[1]``, ``pf_ready[0]`` moved to M6 in the abstract, two pins
swapped in the pin list, a foreign GDS, a GDS with an upper-layer shape, a
constraint file with an unknown reference pin and a SPEF without the net of
``pf_valid[0]``.

Not checked: shift mode in a plain OpenSTA session passes no clock through
the kit's clock gate while its test enable is held at 1, so 7,409 of the
9,974 ``clk`` registers have no arrival there, and the read-back notes this
instead of timing them. The sign-off times shift mode with its own reading of
the gate.
