Release 2.1
===========

``make release THREADS=8`` ran on commit 75e60e2 in a clean clone beside the
lock, with ``build`` linked to an empty cache folder. It built releases 1.0
and 1.1, release 1.3's ECO 2 and 1 GHz layouts, the second base and ECO 3 on
it from the committed files, signed off the six configurations with the
release bars, ran the own checks on the six layouts, wrote and read back the
six sets of hand-off views and compared four abstracts with release 1.1's.
It ran 227 minutes and ended with status 0::

    SIGNOFF PASS lemon_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Configuration
     - Own checks
     - Checksums
     - Hand-off
   * - ``lemon_ipf`` (release 1.0)
     - 9 of 9, the self-tests among them
     - DEF and GDS without dates equal ``runs/release-1.0.sha256``
     - written and read back, passed
   * - ``lemon_ipf_eco1`` (release 1.1)
     - 7 of 7
     - equal ``runs/release-1.1.sha256``
     - written and read back, passed
   * - ``lemon_ipf_eco2`` (release 1.3, 900 MHz)
     - 10 of 10
     - equal ``runs/release-1.3-eco2.sha256``, and release 1.1's on the
       start layout
     - read back, passed; abstract equal
   * - ``lemon_ipf_1ghz`` (release 1.3, 1 GHz)
     - 9 of 9
     - equal ``runs/release-1.3-1ghz.sha256``
     - read back, passed; abstract equal
   * - ``lemon_ipf_base2`` (release 2.0)
     - 10 of 10, spares 606 with spacing 21.95 and 24.89 um
     - equal ``runs/release-2.0-base2.sha256``
     - read back, passed; abstract equal
   * - ``lemon_ipf_eco3`` (release 2.1)
     - 11 of 11: the spare check with the map (34 used, both faulty copies
       failing), the write-back cycle check, the clear path 322.6 ps, and
       release 2.0's checksums on the start layout
     - recorded from this build in ``runs/release-2.1-eco3.sha256``; the
       final DEF and the spare map are byte-equal to the development
       build's of runs records 37 and 38
     - read back, passed; abstract's outline, class, site and 464 pins equal
       release 1.1's (22 obstruction lines against 22, not compared)

ECO 3's figures equal those of the development sign-off (runs record 38):
setup +72.3 ps at SS, hold +7.6 ps at FF, 49.94 mW, IR drop 1.39% and
1.42%, 0 cells added, removed, resized or moved and 63 nets rerouted. This
run's record check compared them with ``runs/signoff.csv`` and passed. The
other five layouts rebuilt byte for byte, so their figures are those of runs
records 33 and 36. The second base's own checks now include its checksums.

The run took 64 minutes longer than release 2.0's (runs record 36). It holds
one more sign-off and one more hand-off, and a CI run (7.6 minutes) shared
the machine during its first sign-off.
