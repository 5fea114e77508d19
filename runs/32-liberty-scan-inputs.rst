Hand-off models: optimistic hold arcs of the scan inputs
=========================================================

Release 1.2's read-back (runs record 27) failed the 1 GHz grade's Liberty
models with "most optimistic +4.95 ps (scan_in[8] min, at most +3.0)" at SS
and +3.95 ps at FF. Releases 1.0 and 1.1 passed, with the same kind of arc
leading at +2.10 ps (``scan_in[10]`` min). The figures below come from
release 1.2's release build, timed again in a scratch folder.

The path
--------

The hold path of ``scan_in[8]`` is the same in the model and in the netlist:
the pin on the west edge, 112 um of port wire (11.2 fF, 1.60 kOhm) to
``rebuffer4230`` (BUFx4), the port buffer, two inverters, the hold cell
``hold9167`` and the SI pin of ``u_lookup.bank_wdata[30]$_DFF_P_``. In the
netlist with the hand-off constraints (SS)::

    11.550   45.648   24.086  290.434 v scan_in[8] (in)
             51.006    0.000  290.434 v rebuffer4230/A (BUFx4_ASAP7_75t_R)
                                      ...
                              102.375   slack (MET)

The sign-off has 102.4 ps on the same path. The model in the read-back's
one-instance top gives 107.3 ps, from a ``hold_rising`` table that starts at
174.08 ps.

Cause
-----

The model writer characterizes each input from an ideal ramp at the pin and
adds the whole step response of the port wire to that ramp's slew, so 41.7 ps
at the pin becomes 60.7 ps at ``rebuffer4230/A``. At a chip, as in the
read-back, a real driver works into the RC wire, and the first cell sees
51.0 ps. ``rebuffer4230`` drives only 0.53 fF, so its delay follows its input
slew (about 0.35 ps a ps), the model's data comes late, and its hold time is
too small. Scan inputs lead because their first buffers sit far inside the
core: the four scan inputs with the most port capacitance have the four
largest gaps, and every other input has its buffer near the pin. A smaller
part comes from the read-back, whose model side does not derate the driver
in front of the model pin.

.. list-table:: Parts of the gap (ps)
   :header-rows: 1

   * - Layout, corner, port
     - Gap
     - Driver not derated
     - Arrival at first cell
     - Slew at first cell
     - Rest
   * - grade, SS, ``scan_in[8]``
     - +4.95
     - +1.00
     - +0.65
     - +3.36 (60.7 against 51.0)
     - -0.06
   * - grade, FF, ``scan_in[8]``
     - +3.95
     - +0.47
     - +1.16
     - +2.34 (39.3 against 31.7)
     - -0.02
   * - release 1.0, SS, ``scan_in[10]``
     - +2.10
     - +0.56
     - +0.06
     - +1.62 (35.2 against 30.5)
     - -0.14

Not the cause: the mode (the model step leaves ``scan_en`` free, and the
table at zero slews equals the functional path within 0.03 ps), the derates
and clock insertion (at one ramp the table and the netlist agree within
0.04 ps), clock reconvergence pessimism (0 on both sides), the hold cells
(the same on both sides) and the driving cell of the model constraints
(with one or without, the writer gives a byte-identical model).

Fix
---

The cause lies in the model writer, and no constraint changes it. The model
step of ``flow/handoff.tcl`` now gives the writer's early side the input port
nets without resistance: it copies the nets of ``all_inputs -no_clocks`` from
the corner's SPEF with every resistance set to 0 and reads that copy with
``read_spef -min``. The data then reaches the first cell on the early side no
later and no slower than from any driver, so no hold arc can be optimistic on
account of a port wire. The late side keeps the whole wires, and setup,
clock-to-output and capacitance tables are unchanged. The step stops when a
connected input net is missing from the SPEF, which was seen to fail once
with the net of ``scan_in[8]`` taken out of a copy of the SPEF.

.. list-table:: Read-back, model against netlist (ps), release 1.2's layouts
   :header-rows: 1

   * - Layout, corner
     - Before: most optimistic, most pessimistic
     - After
   * - grade, SS
     - FAIL, +4.95, -15.53
     - PASS, +0.69, -15.62
   * - grade, FF
     - FAIL, +3.95, -7.86
     - PASS, +0.45, -7.97
   * - release 1.0, SS
     - +2.10, -14.97
     - +0.79, -15.07
   * - release 1.0, FF
     - +1.23, -8.09
     - +0.53, -8.20
   * - release 1.1, SS and FF
     - as release 1.0
     - +0.79 and +0.54, -15.07 and -8.21

The fix is a bound. The long scan input wires turn from up to 5 ps optimistic
to up to 7.7 ps pessimistic (``scan_in[8]``, -7.24 ps at SS and -7.74 ps at
FF), which can cost the chip a hold buffer on those inputs. The other inputs'
hold arcs move 0.07 to 0.8 ps towards pessimism (the grade's ``pf_ready[1]``,
with 6.3 fF of port wire, 2.2 ps). A first buffer at each scan pin in the
layout would shrink both the old gap and the new one; it was not done.

The read-back's comparison of model slacks with the sign-off's port slacks
took an input only where the endpoint slack, written to three decimals,
equalled the port slack exactly, so it compared almost no inputs (303 arcs,
nearly all of them outputs). It now matches them within the rounding. Runs
record 33 gives the release run's figures with both changes.
