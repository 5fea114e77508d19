Release 2.0
===========

``make release THREADS=8`` ran on commit 7fd4d5b in a clean clone beside the
lock, with ``build`` linked to an empty cache folder. It built releases 1.0
and 1.1, release 1.3's ECO 2 and 1 GHz layouts and the second base from the
committed files, signed off the five configurations with the release bars,
ran the own checks on the five layouts, wrote and read back the five sets of
hand-off views and compared three abstracts with release 1.1's. It ran
163 minutes and ended with status 0::

    SIGNOFF PASS lemon_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults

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
     - 10 of 10, clear path 371.3 ps
     - equal ``runs/release-1.3-eco2.sha256``, and release 1.1's on the
       start layout
     - read back, passed; abstract's outline and 464 pins equal release 1.1's
   * - ``lemon_ipf_1ghz`` (release 1.3, 1 GHz)
     - 9 of 9, clear path 372.5 ps
     - equal ``runs/release-1.3-1ghz.sha256``
     - read back, passed; abstract's outline and 464 pins equal release 1.1's
   * - ``lemon_ipf_base2`` (release 2.0)
     - 9 of 9, clear path 322.3 ps, spares 606 with spacing 21.95 and
       24.89 um, both faulty copies failing on their rules
     - recorded from this build in ``runs/release-2.0-base2.sha256``; the
       final DEF is byte-equal to the development build's of runs records
       34 and 35
     - read back, passed; abstract's outline and 464 pins equal release 1.1's

The second base's figures equal those of the development sign-off (runs
record 35): setup +72.6 ps at SS, hold +7.8 ps at FF, 49.94 mW, IR drop
1.39% and 1.42%, 52,834 placed cells, 40,163 DRC markers in rules that
stock blocks also break. The release 1.3 layouts rebuilt byte for byte, so
their figures are those of runs record 33.

Not covered by this run: a metal-only ECO on the second base, which would
show that a real change fits the spares. The second base's checksums are recorded here and
checked from the next release on; no target of this release reads them.
