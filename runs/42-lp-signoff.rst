Low-power derivative: development sign-off and its thread counts
================================================================

Two development sign-offs of the derivative ran in the development build,
each alone on the machine (15 cores, 47 GB):

``v3``
   The layout of commit 699b39f (all three power changes of runs record 41),
   ``signoff run signoff/lemon_ipf_lp.toml -j 8 --record``. It ended with
   ``SIGNOFF PASS lemon_ipf_lp: 29 passed`` in 25 minutes 56 seconds, with
   about 23 GB of the machine's memory in use at its peak, and its figures
   went into ``runs/signoff.csv`` (commit 1d28252).

``v4``
   The final layout (commit efc061b, the same DEF at commit 415700d, whose
   checksum without dates begins 4393742c24720821), which moves each ring
   group's second reset flop to the opposite corner of the group. The same
   command at ``-j 4`` ran 33 minutes 23 seconds (2,003 s) with at most
   13.6 GB of memory in use. Its 28 checks passed; ``frozen`` could not start
   because the development build had not built release 1.1's layout, whose
   final DEF is the frozen reference::

       ERROR frozen       0 of 1 items passed, 0 s
               error run: frozen.start: there is no file build/eco1/layout/final.def
       SIGNOFF FAIL lemon_ipf_lp (not signed off): 28 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults, record

   The release run builds release 1.1 first and judges ``frozen`` there
   (runs record 43). This run's figures replaced v3's in ``runs/signoff.csv``
   (commit 65d8338).

The two timings decided the release arrangement: seven sign-offs one after
another at 8 threads take about 182 minutes; two streams at 4 threads (four
and three configurations) take about 134 minutes and need about 28 GB for
both, which leaves room for the follower's own checks and hand-off at
4 threads (commit 415700d).

.. list-table:: The derivative against ECO 3 (runs record 38)
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - ``lemon_ipf_lp`` (v4)
     - ``lemon_ipf_eco3``
   * - setup at SS
     - +54.2 ps, ``u_lookup.hit_masks_1[0]`` to
       ``u_expansion.g_entry[6].offset[6]``
     - +72.3 ps
   * - hold at FF (SS, TT)
     - +11.1 ps (+29.6, +19.9 ps), ``spare_c1_sdfh_1`` to
       ``u_training.marked[4]`` (scan input)
     - +7.6 ps (+28.7, +14.1 ps)
   * - shift mode: setup, hold
     - +490.7 ps, +11.1 ps
     - +494.8 ps, +7.6 ps
   * - mean clock arrival at SS, ``clk`` and ``ring_clk`` registers
     - 300.8 ps, 153.1 ps
     - 297.8 ps, 147.2 ps
   * - port skew at SS, ``clk`` (bar 55.6 ps); clock slew at TT
     - 7.7 ps; 25.6 ps
     - 21.3 ps; 27.1 ps
   * - crossings, all listed
     - 541
     - 541
   * - power at TT in the workload
     - 44.855 mW (goal at most 46.0)
     - 49.939 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.42%
   * - placed cells, synthesis cells, cell area
     - 51,157; 44,302; 8,092.2 um2
     - 52,834; 44,434; 8,241.4 um2
   * - coverage of lines and branches
     - 99.79%, 99.63%
     - 99.79%, 99.63%
   * - mutants caught, all and control
     - 30 of 30, 20 of 20 (one control mutant set aside by the check's rule)
     - 30 of 30, 20 of 20
   * - equivalence with the derivative's synthesis
     - 135 outputs, 10,791 register next states and 1,436 macro inputs
       proved
     -
   * - DRC: judged markers; markers in rules that stock blocks break
     - 0; 39,928 in 16 rules
     - 0; 40,177 in 15 rules

v3 gave setup +42.5 ps, hold +9.2 ps and 44.808 mW. Moving two flops made the
tree builder's clock tree another one: v4's clock tree draws 2.416 mW against
2.329, flops 4.222 against 4.218 and other logic 3.062 against 3.107 mW, and
the total is 0.047 mW higher. The power by group of v4, from the same report
with ``flow/power_groups.py``: footprint macros 8.324 mW (1.031 of it
leakage), register files 5.631, locked macro power 21.200, clock tree 2.416,
flops 4.222, other logic 3.062 mW.

DRC markers on the ring spare flops
-----------------------------------

The deck ran on 76 of the die's 378 windows. In v3, ring group 3's two reset
flops (``DFFASRHQNx1``) stood row on row, and the two rules that no other
cell of the layout breaks showed markers on them only: LIG.SDT.S.8 (2) and
V1.S.4 (4). v4 puts the two flops at opposite corners of the group, and the
same two rules still show markers on one flop only, ``spare_ring3_dffasrhqn_0``
at (20.79, 76.41) in FS: one LIG.SDT.S.8 at x = 21.94 um and two V1.S.4 at
x = 20.96 and 21.70 um, all within the flop's outline. Whether the group's
other flop lies in a sampled window was not determined. The flop's D, SETN
and RESETN pins are on the group's tie net, whose vias onto the flop's pins
stand at y = 76.53 um beside the markers, so the likely cause is the router's
access to that tied flop's pins, not the two flops standing row on row. The
separation halved the markers seen but did not remove them, and the aim that
no ring group adds markers of rules that the rest of the layout does not
break is not met. Since the deck samples windows, other ring flops may carry
the same markers unseen. Both rules are among those that stock blocks break,
so the sign-off does not judge them.

GATE.S.1 (44 markers, on ``OA332x1`` and ``AO332x1`` in R) and
GATE.ACTIVE.S.4 (2, on ``AO211x2``) lie on logic cells, not on spares; both
rules are on the sign-off's list of rules that stock blocks break. GATE.S.1
is the sixteenth rule: ECO 3's layout shows none in release 3.0's run (runs
record 43), where its fifteen rules include GATE.ACTIVE.S.4 (2), LIG.SDT.S.8
(2) and V1.S.4 (4).

Own checks
----------

``make own-checks-lp THREADS=4`` on v4 passed 10 of 10 in 30 seconds: SLVT
0.00%, grid share at most 12.05%, no M8, M9, V7 or V8 shape, no control output
unknown after reset, no macro clock violation, 16 of 16 chains shifting
(10,793 flops), 90 feed points on each rail equal to the configuration's, the
clear path 365.5 ps of 1,000, the spare check (428 gates, 66 ``clk`` flops,
8 ``ring_clk`` flops in L, spacing 23.14 and 24.30 um of 30, and its three
faulty copies each failing on its rule) and the write-back cycle check with
0 failures.
