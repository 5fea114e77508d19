Second base: sign-off against release 1.3
=========================================

The full sign-off of the development build (``signoff run
signoff/lemon_ipf_base2.toml -j 8 --record``, 24.6 minutes) ended::

    SIGNOFF PASS lemon_ipf_base2: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Equivalence with release 1.3's synthesis, the RTL check and the structure
check needed no entry for the spares. DRC judged nothing and noted 40,163
markers in 15 rules that stock blocks break too; the two rules that release
1.3's layout does not show (LIG.SDT.S.8 twice, V1.S.4 four times) all lie on
the abutting DFFASRHQNx1 spares of group ``ring2`` and the cell beside them.
The run started while the layout was being written again after a comment
change in ``flow/base2.tcl``; the rebuilt layout printed the same stage
figures, and release 2.0's run (runs record 36) signs off a layout built once
from a clean checkout. The own checks passed 9 of 9 (``make own-checks-base2``),
and the hand-off read-back passed (``make handoff-readback-base2``), its
model within +0.71 ps (SS) and +0.48 ps (FF) of the netlist.

.. list-table:: Second base against release 1.3's 900 MHz layout (runs record 30)
   :header-rows: 1

   * - Figure
     - Release 1.3 (ECO 2)
     - Second base
   * - setup at SS, hold at FF
     - +41.1 ps, +10.1 ps
     - +72.6 ps, +7.8 ps
   * - placed cells (no taps, fill, decap)
     - 53,189
     - 52,834, 606 of them spares
   * - hold cells
     - 2,069
     - 1,677
   * - cell area
     - 8,194.4 um2
     - 8,241.4 um2
   * - power at TT in the workload
     - 49.96 mW
     - 49.94 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.39%, 1.42%
   * - clock pins
     - 10,744
     - 10,826
   * - clear path of ECO 2
     - 371.3 ps
     - 322.3 ps

Setup gained 31.5 ps because the slowest paths of release 1.3 ran through the
masking gates that ECO 1 patched into a routed layout. A fresh synthesis
merges that logic, and the worst path is now ``pf_ready[0]`` into the queue
head (``u_queue.head_line[0][0][37]``). Hold at FF is 2.3 ps lower, on the
input path from ``ring_in_packet[15]`` into station 0's output register. The
flow repairs hold to the same 10 ps margin as release 1.0, but its own figure
after the ECO round was already 8.8 ps, and the sign-off reads 1.0 ps less. It
is within the limit, and we left the margin as it was.

The hold cells by the paths they fix (``flow/report_hold_cells.tcl`` with the
second base's settings, against release 1.0's layout):

.. list-table::
   :header-rows: 1

   * - Class
     - Release 1.0
     - Second base
   * - retire port inputs
     - 924
     - 646
   * - register to register
     - 377
     - 245
   * - macro inputs and outputs
     - 147
     - 126
   * - scan stitches in shift mode
     - 268
     - 270
   * - predict port inputs
     - 246
     - 241
   * - through logic, other ports
     - 98
     - 149

The saving is mostly at the retire ports and between registers. Scan stitch
cells are almost unchanged, so the 74 spare flops on the chains cost no hold
cells of note.

The spare flops are clock sinks. In the sign-off's power run they take
84.9 uW in their own cells, 1.04 uW each against 0.44 uW for the average
scan flop, because no clock gate stops their clock. That is 0.17% of the
block's power, and the 82 pins are 0.76% of the tree's sinks. The spare gates
and tie cells take 0.42 uW of leakage. The total power moved by 0.02 mW,
which is within what the different netlist gives.

CI
--

``.ci/run`` on a clean clone of commit 3cb6ae1, with an empty HOME and no lock
beside it, passed 18 of 18 in 6.2 minutes, a full sign-off running alongside.
The four new steps were ``base2-place``, ``early-base2``,
``check-floorplan-base2`` (16 chains of 716 or 717 flops and two of 373) and
``check-scan-base2``.
