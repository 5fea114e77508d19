Release 1.2: the release run
============================

``make release THREADS=8`` ran once on commit 2a6f9b7, in a clean clone
beside the lock with an empty build folder, for 104 minutes. It built
releases 1.0 and 1.1 and the 1 GHz grade, signed off all three with the
release bars, ran the own checks on each layout and wrote and read back the
three sets of hand-off views.

.. list-table::
   :header-rows: 1
   :widths: 22 34 22 22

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
   * - ``lemon_ipf_1ghz`` (the grade)
     - ``SIGNOFF FAIL``, 26 passed; bench, coverage, mutants and gatesim
       failed
     - 7 of 7
     - failed in the Liberty part

The grade's four failing checks are the rows of ``signoff/pending``, which a
release run does not allow: the ``reset_both`` run at 1.000 ns and the
checks that need every run to pass (runs record 26). Its other figures
equal those of runs record 26, and its final DEF equals the one signed off
there byte for byte: setup +32.1 ps at SS, hold +10.7 ps at FF, power 52.98
mW, IR drop 1.50% on both rails, port skew 32.8 ps, 550 crossings. The
``record`` check passed against ``runs/signoff.csv``.

The grade's read-back passed every part but the Liberty models::

    readback: liberty SS: FAIL, model slacks of 898 port arcs against the
    netlist with the hand-off constraints: 893 within 3.0 ps, most optimistic
    +4.95 ps (scan_in[8] min, at most +3.0)
    readback: liberty FF: FAIL, ... most optimistic +3.95 ps (scan_in[8] min)

The optimistic arcs are scan input hold arcs whose paths to the first flop of
a chain carry about 100 ps of hold slack. In releases 1.0 and 1.1 the same
arcs are the most optimistic too, at +2.10 ps. The cause was not found, and
the bound of the check stays at 3.0 ps.

``make release`` compared the grade's abstract with release 1.1's only after
the read-back, in the same step, so the failing read-back left it out. It was
run by hand on the same build afterwards (``make check-abstract``): 464 pins
against 464, outline, class, site and every pin equal, 26 obstruction lines
against 22. The release target now runs the comparison as a step of its own.
