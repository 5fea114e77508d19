Release 3.0
===========

``make release THREADS=8`` ran on commit 415700d in a clean clone beside the
lock, with ``build`` linked to an empty cache folder; beside it ran only a
picture of half a minute at 2 threads during the layouts. It built releases 1.0 and 1.1, release 1.3's ECO 2 and 1 GHz
layouts, the second base, ECO 3 on it and the low-power derivative from the
committed files (synthesis and layout pinned at 8 threads), signed off the
seven configurations with the release bars in two streams of 4 threads, ran
the own checks on the seven layouts, wrote and read back the seven sets of
hand-off views and compared five abstracts with release 1.1's. It ran 154.4
minutes (9,264 s, against the 270 allowed) and ended with status 0::

    SIGNOFF PASS lemon_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_1ghz: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_base2: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_eco3: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS lemon_ipf_lp: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every sign-off's record check compared its figures with ``runs/signoff.csv``
and passed (18 of 18 items each).

.. list-table:: Times, from ``build/release/summary`` and the end of each sign-off
   :header-rows: 1

   * - Part
     - Start to end
     - Minutes
   * - every layout, from synthesis to GDS
     - 07:36:47 to 07:43:52
     - 7.1
   * - stream 1: ``lemon_ipf``, ``lemon_ipf_eco1``, ``lemon_ipf_eco2``,
       ``lemon_ipf_1ghz``
     - 07:43:52 to 10:01:26
     - 33.3, 29.7, 37.0, 37.6
   * - stream 2: ``lemon_ipf_base2``, ``lemon_ipf_eco3``, ``lemon_ipf_lp``
     - 07:43:52 to 09:24:55
     - 33.1, 32.8, 35.2
   * - follower behind the last sign-off (own checks, hand-off, read-back of
       the 1 GHz layout), then the five abstracts
     - 10:01:26 to 10:11:10
     - 9.7
   * - whole run
     - 07:36:47 to 10:11:10
     - 154.4

A sign-off at 4 threads with the other stream and the follower beside it took
29.7 to 37.6 minutes, against 33.4 alone (runs record 42). Memory was read
four times during the run, at most 25 GB of the machine's 47 in use; no
continuous peak was taken. One stream at 8 threads would have taken about
182 minutes for the sign-offs alone.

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
     - read back, passed; abstract equal (26 obstruction lines against 22,
       not compared)
   * - ``lemon_ipf_base2`` (release 2.0)
     - 10 of 10, spares 606 with spacing 21.95 and 24.89 um
     - equal ``runs/release-2.0-base2.sha256``
     - read back, passed; abstract equal
   * - ``lemon_ipf_eco3`` (release 2.1)
     - 12 of 12, release 2.0's and 2.1's checksums among them
     - equal ``runs/release-2.1-eco3.sha256``
     - read back, passed; abstract equal
   * - ``lemon_ipf_lp`` (release 3.0)
     - 10 of 10: the spare check (428 gates, 66 ``clk`` and 8 ``ring_clk``
       flops in L, spacing 23.14 and 24.30 um, three faulty copies failing),
       the write-back cycle check, the clear path 365.5 ps
     - recorded from this build in ``runs/release-3.0-lp.sha256``; the DEF is
       byte-equal to the development build's of runs record 42, and the GDS
       without dates too
     - read back, passed; abstract's outline, class, site and 464 pins equal
       release 1.1's (22 obstruction lines against 22, not compared)

The derivative's figures equal those of the development sign-off (runs record
42): setup +54.2 ps at SS, hold +11.1 ps at FF, 44.86 mW against the goal of
46.0, IR drop 1.39% and 1.42%. Its ``frozen`` check, which the development
build could not run, passed here against release 1.1's final DEF: ports,
pins, pin order and outline unchanged (4 of 4 items). The other six layouts
rebuilt byte for byte, so their figures are those of runs records 33, 36 and
39.

This run's DRC report of ECO 3 shows fifteen rules that stock blocks break,
without GATE.S.1, which the derivative adds (runs record 42).
