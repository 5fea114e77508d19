Release 1.1: both configurations signed off from one clean checkout
===================================================================

We ran ``make release THREADS=8`` on commit 404838f in a clean clone beside
the locked limits, with an empty build folder. The one command rebuilt
release 1.0 from the RTL, checked it against release 1.0's checksums,
applied ECO 1, signed off both configurations with the release bars, ran the
own checks on both layouts and wrote and read back both sets of hand-off
views.

::

    SIGNOFF PASS lemon_ipf: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks: 9 passed, 0 failed
    SIGNOFF PASS lemon_ipf_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks: 6 passed, 0 failed
    readback: PASS                    (build/handoff)
    readback: PASS                    (build/eco1/handoff)

The lock check passed in both, since the clone stood beside the locked
files, and the record check found every figure of both rows of
``runs/signoff.csv`` equal. The base's own checks include the feed points of
both configurations and the release checksums:

::

    feed-points: PASS, 90 points on VDD and 90 on VSS equal (signoff/lemon_ipf.toml, ...)
    feed-points: PASS, 90 points on VDD and 90 on VSS equal (signoff/lemon_ipf_eco1.toml, ...)
    FIGURE layout_checksum_differences 0

So the DEF of the rebuilt release 1.0 is byte for byte that of release 1.0,
and so is its GDS once the dates of writing are set aside. The ECO's own
checks ran on its layout and the patched RTL: SLVT share, grid share, upper
layers, reset to known values, macro clock gates and the scan shift, which
found 10,724 flops on 16 chains.

.. list-table:: Sign-off figures of the run
   :header-rows: 1

   * - Figure
     - Release 1.0 (``lemon_ipf``)
     - Release 1.1 (``lemon_ipf_eco1``)
   * - setup at SS
     - +67.5 ps
     - +41.1 ps
   * - hold at FF, SS, TT
     - +9.3, +27.0, +16.7 ps
     - +10.1, +28.0, +17.8 ps
   * - shift mode at SS, recovery and setup
     - +479.6 ps, +5,255.3 ps
     - +479.6 ps, +5,255.5 ps
   * - port skew at SS
     - 25.3 ps
     - 25.4 ps
   * - crossings
     - 538
     - 540
   * - IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.39%, 1.41%
   * - power at TT
     - 49.93 mW
     - 49.96 mW
   * - cell area, wire length
     - 8,155.8 um2, 429,369 um
     - 8,193.3 um2, 436,378 um
   * - coverage of lines and branches
     - 99.79%, 99.61%
     - 99.79%, 99.61%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20
   * - cells added, removed, resized, moved
     - -
     - 352, 0, 0, 0
   * - nets rerouted
     - -
     - 935

The rebuild took 99 s from synthesis to the GDS of release 1.0 and 35 s for
the ECO with its GDS. The two sign-offs took most of the run.

Not judged or not run: antenna (the kit has no rules), rebuilt (no committed
view), levels (a flat block) and faults (no project fault) have nothing to
judge in either configuration, and ``[frozen]`` only in the ECO's. The DRC
deck ran on 76 of 378 windows in each, and its markers in 14 rules that stock
blocks also break (38,712 and 39,387) were not judged. LVS traced metal and
vias only, and the macros are black boxes in DRC and LVS. The control mutant
of the training unit that survives in the ECO's run is described in the
verification plan.
