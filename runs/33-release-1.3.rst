Release 1.3: the release run
============================

``make release THREADS=8`` ran once on commit 7fba28d, in a clean clone
beside the lock with an empty build folder, for 121 minutes. It built
releases 1.0 and 1.1 again, applied ECO 2 to release 1.1's layout, built the
1 GHz grade from synthesis of release 1.3's RTL, signed off all four with the
release bars, ran the own checks on each layout, wrote and read back the
four sets of hand-off views and compared both release 1.3 abstracts with
release 1.1's. Every part passed, and the run ended with status 0. Commits
after 7fba28d change documents and records only.

.. list-table::
   :header-rows: 1
   :widths: 24 22 30 24

   * - Configuration
     - Sign-off
     - Own checks
     - Hand-off read-back
   * - ``lemon_ipf`` (release 1.0 rebuilt)
     - ``SIGNOFF PASS``, 29 passed
     - 9 of 9, checksums of release 1.0 equal
     - passed
   * - ``lemon_ipf_eco1`` (release 1.1 rebuilt)
     - ``SIGNOFF PASS``, 30 passed
     - 7 of 7, checksums of release 1.1 equal
     - passed
   * - ``lemon_ipf_eco2`` (release 1.3, 900 MHz)
     - ``SIGNOFF PASS``, 30 passed
     - 9 of 9, clear path, checksums of release 1.1 equal on the start layout
     - passed
   * - ``lemon_ipf_1ghz`` (release 1.3, 1 GHz)
     - ``SIGNOFF PASS``, 30 passed
     - 8 of 8, clear path
     - passed

The final DEFs of ECO 2 and of the grade equal those signed off in runs
records 30 and 31 byte for byte, and so do their sign-off figures: setup
+41.1 ps and +43.6 ps at SS, hold +10.1 ps and +13.4 ps at FF, power
49.96 mW and 52.73 mW. The ``record`` check passed against
``runs/signoff.csv`` for all four. ECO 2's ``[frozen]`` and goals passed with
17 cells added, 4 removed, none resized or moved and 38 nets rerouted.

Lines of the read-back::

    eco2 readback: liberty SS: PASS, model slacks of 898 port arcs against the netlist with the hand-off constraints: 845 within 3.0 ps, most optimistic +0.79 ps (ring_out_valid min, at most +3.0), most pessimistic -15.08 ps
    1ghz readback: liberty SS: PASS, model slacks of 898 port arcs against the netlist with the hand-off constraints: 851 within 3.0 ps, most optimistic +0.71 ps (scan_in[8] max, at most +3.0), most pessimistic -14.87 ps
    1ghz readback: liberty FF: PASS, ... most optimistic +0.39 ps (ring_out_packet[46] min, at most +3.0), most pessimistic -8.07 ps
    abstract: 464 pins against 464, 22 obstruction lines against 22 (not compared)      (ECO 2)
    abstract: 464 pins against 464, 26 obstruction lines against 22 (not compared)      (grade)

.. list-table:: Model slacks against the netlist, most optimistic (ps)
   :header-rows: 1

   * - Layout
     - SS
     - FF
     - Model against the sign-off, arcs and range at SS
   * - release 1.0
     - +0.79
     - +0.53
     - 849, -15.08 to +0.89
   * - release 1.1
     - +0.79
     - +0.54
     - 848, -15.53 to +3.15
   * - ECO 2
     - +0.79
     - +0.54
     - 847, -14.70 to +1.15
   * - grade
     - +0.71
     - +0.39
     - 849, -14.87 to +0.85

The comparison with the sign-off now takes the inputs too (runs record 32).
Its widest optimism, +3.15 ps on ``pred_target_1[23]`` max of release 1.1,
lies within the 8.0 ps that this part allows (3.0 ps for the model and 5.0 ps
between the hand-off timer and the sign-off), and the same arc gives +0.89 ps
on release 1.0, whose netlist has the same input path. It was not looked
into further.

Not run in this run: the hand-off read-back's self-test (``make
handoff-selftest``), which ran by hand on ECO 2's views before the run and
failed each part on its faulty view as it should. The DRC deck ran on 76 of
the die's 378 windows in each sign-off, as before.
