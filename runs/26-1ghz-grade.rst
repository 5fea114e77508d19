1 GHz grade: implementation and sign-off
========================================

The grade was built from synthesis at 1.000 ns in three layout runs, each
signed off in full or in part. Run 3 is the committed layout (commit
1972ca8, sign-off recorded in ``runs/signoff.csv`` at commit 0ccd068).

.. list-table:: Runs
   :header-rows: 1
   :widths: 8 40 13 13 13 13

   * - Run
     - Change
     - Setup SS
     - Hold FF
     - SLVT
     - Cells
   * - 1
     - release 1.1's RTL at 1.000 ns, SLVT open to repair, no placement
       rules, ``scan_en`` budget 500 ps
     - +47.2 ps
     - +12.2 ps
     - 7.64%
     - 54,953
   * - 2
     - grade RTL patch, queue head region, copies beside their loads,
       ``scan_en`` budget 250 ps
     - +46.0 ps
     - +12.4 ps
     - 3.25%
     - 52,388
   * - 3
     - retire line copies counted from bit 0 (RTL naming)
     - +32.1 ps
     - +10.7 ps
     - 1.90%
     - 52,929

Setup and hold are the sign-off's (``--only slack,clocks,electrical,sdc``
for run 1, whole runs for 2 and 3). Cells are placed cells without taps,
fill and macros. Run 1 used 2,619 hold cells and 6,114 repair buffers, run 3
2,161 and 3,813. The first run's worst flow path was ``scan_en`` into the
ring domain, whose tree had taken SLVT buffers against a 500 ps budget that
no signed-off mode times, so the grade's flow constraints give it 250 ps.

Run 2's full sign-off failed the RTL check at 216 registers: the retire line
copies were declared ``[LINE_BITS-1:5]`` in an array, which synthesis names
by bit (``pin_line_copy[0][5]``) and the sign-off's reader by offset from 0,
so 128 copy bits and the ``mark_distance`` registers behind them were paired
five places off. The copies now count from 0, and run 3's RTL check passed.

Placement rules, judged at placement
------------------------------------

Slack after repair and detailed placement, ideal clocks, on run 1's netlist:

.. list-table::
   :header-rows: 1

   * - Rule
     - Worst
     - ``u_queue``
     - ``u_expansion``
   * - none (run 1)
     - +20.9 ps
     - +20.9 ps
     - +35.1 ps
   * - queue heads held under the prefetch pins
     - -25.6 ps (``u_lookup``)
     - +76.1 ps
     - +40.7 ps
   * - and each expansion entry's flops in a box of seven, west of the filter
     - -94.9 ps
     - +103.9 ps
     - -94.9 ps
   * - and the boxes moved up beside the mask flops
     - -160.5 ps
     - +58.4 ps
     - -160.5 ps

The queue region was kept. Routed on its own it gave +21.0 ps in the flow
against -12.1 ps for run 1, and the ``u_lookup`` figure at placement is the
bank read path, which the tree's early macro clocks mend. The entry boxes cut
the entries off the hit masks that all seven read, and both were dropped.

The plan also asked for hold padding on the branches of ``pf_ready`` rather
than on its trunk. With the port nets held out of hold repair (a trial from
run 3's placement), the three hold cells moved from ahead of the port buffer
to behind it and still fed the 37-load tree, setup stayed at +25.0 ps in the
flow, and the trial was not kept. Every branch needs the padding: the head
flops are clocked at the registers' mean at FF (178.8 against 178.5 ps) and
the port's least input delay is 0.

The useful-skew query after setup repair on the tree found no register that
missed setup, in runs 2 and 3, so no clock was skewed.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 at 1.000 ns
     - Grade (run 3)
   * - setup at SS
     - -78.1 ps, 888 endpoints failing
     - +32.1 ps
   * - hold at FF (SS, TT)
     - +10.1 ps
     - +10.7 ps (+31.7, +21.0 ps)
   * - SLVT share
     - 0%
     - 1.90%
   * - hold cells
     - 2,060 in release 1.0's layout
     - 2,161
   * - power at TT in the workload
     - 49.96 mW (at 900 MHz)
     - 52.98 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.41%
     - 1.50%, 1.50%
   * - port skew, clock slew at TT
     - 25.4 ps, 25.9 ps
     - 32.8 ps (bar 50), 26.7 ps
   * - cell area
     - 8,193.3 um2
     - 8,221.7 um2

Power rose less than the plan's 56 to 60 mW, because SLVT stayed under 2%.
The hold cells of run 3 by class (``make hold-report`` on the grade): 1,278
on input ports (most on ``retire_*`` and ``pred_target_*``), 339 register to
register, 193 through logic, 262 on scan stitches, 184 on macro inputs and 10
on ``pf_ready``.

Worst setup slack by group, on the sign-off's extraction
(``flow/measure_period.tcl`` with ``MEASURE_SLACK_MAX=150``), against runs
record 25:

.. list-table::
   :header-rows: 1

   * - Group
     - Release 1.1
     - Grade
   * - ``u_expansion.g_entry[*].offset[*]``
     - -78.1 ps
     - +58.9 ps
   * - ``u_expansion.g_entry[*].rest[*]``
     - -74.0 ps
     - +43.6 ps
   * - ``u_expansion.g_entry[*].more[*]``
     - -67.0 ps
     - +74.0 ps
   * - ``u_expansion.g_entry[*].pair[*]``
     - -66.4 ps
     - +55.1 ps
   * - ``u_queue.head_line[*][*][*]``
     - -48.7 ps
     - +44.1 ps
   * - ``u_queue.head_valid[*][*]``
     - -40.2 ps
     - +38.2 ps
   * - ``u_training.mark_distance[*]``
     - -36.8 ps
     - +56.8 ps
   * - ``u_queue.free[*][*]``
     - -36.4 ps
     - +59.5 ps
   * - station counters
     - -34.0 ps
     - +83.7 ps
   * - ``u_expansion.g_entry[*].u_static_gate.u_icg``
     - -31.9 ps
     - +101.4 ps
   * - ``u_expansion.g_entry[*].next[*]``
     - -28.7 ps
     - +93.6 ps
   * - ``u_training.trn_index[*]``
     - -6.1 ps
     - +58.5 ps
   * - ``u_lookup.bank_wdata[*]``
     - -2.3 ps
     - +83.2 ps
   * - ``u_training.pin_line_copy[*][*]`` (new)
     - -
     - +32.2 ps

The worst ``pf_ready`` paths in four parts, as in runs record 25:

.. list-table::
   :header-rows: 1

   * - Path
     - Port buffer
     - Hold cells
     - Tree
     - Multiplexer
     - Slack
   * - release 1.1, ``pf_ready[0]`` to ``head_line[0][1][32]``
     - 51.1 ps (1)
     - 68.7 ps (2)
     - 102.9 ps (2)
     - 229.4 ps (4)
     - -48.7 ps
   * - release 1.1, ``pf_ready[1]`` to ``head_valid[1][2]``
     - 47.3 ps (1)
     - 99.3 ps (3)
     - 38.2 ps (2)
     - 259.3 ps (5)
     - -40.2 ps
   * - grade, ``pf_ready[1]`` to ``head_valid[1][1]``
     - 28.3 ps (1)
     - 125.8 ps (4)
     - 48.8 ps (1)
     - 148.3 ps (3)
     - +38.2 ps
   * - grade, ``pf_ready[0]`` to ``head_line[0][1][37]``
     - 36.5 ps (1)
     - 58.6 ps (2)
     - 125.5 ps (3)
     - 120.6 ps (3)
     - +44.1 ps

Synthesis does not keep the late select as one multiplexer: ``pf_ready`` is
still three gates deep in front of ``head_valid`` and ``head_line``, against
four to five before.

Sign-off
--------

``signoff run signoff/lemon_ipf_1ghz.toml --record`` on run 3::

    SIGNOFF OPEN lemon_ipf_1ghz (not signed off): 25 passed; open: bench,
    coverage, mutants, gatesim; not applicable: antenna, rebuilt, levels,
    faults, record

Equivalence with the synthesis of release 1.1's RTL, the RTL check,
``[frozen]`` ports, pins, pin order and outline, crossings (550), slack in
both modes at three corners, clocks, IR, DRC and LVS passed. The own checks
on the grade's layout passed 7 of 7 (SLVT 1.90%, grid 12.05%, no upper-layer
shape, reset, macro clock gates, 16 chains shifting, feed points).

The reset race
--------------

The bench's ``reset_both`` run fails at 1.000 ns on the grade's RTL and on
release 1.1's RTL alike::

    BENCH ERROR reset_both clk first: first lookup from cycle 2756, expected
    after the ring release in cycle 3176 and by cycle 3275

A probe in a copy of the run showed ``ctrl_valid`` set one cycle after the
clk domain's reset ended, with ``ring_rst`` still high. Both reset pins fall
together, and ``rst_n`` rises after 20 ns. The ring domain enters reset up to
three ``ring_clk`` periods after its pin and clears its request a period
later, and the clk domain's request synchronizer, which has no reset, still
shows the request when the clk domain leaves reset after about 24 ns. The
destination then loads the held value, as after an ordinary transfer. The
failing seeds are 12 of 200 at 1.000 ns (the sign-off's seed 1 among them),
and none of 600 at 1.05 ns or at 1.111 ns. With ``rst_n`` held for 32 ns in a
copy of the run, none of 200 failed at 1.000 ns.

The testbench is locked, and a fix changes the crossing's reset behaviour
and with it release 1.1's function, which the grade must keep and the
equivalence check holds it to. The run stays failing, and with it coverage
and mutants, which need every run to pass, and gatesim on both netlists. All
five items are rows of ``signoff/pending``. With the clock at 1.111 ns in a
copy of the grade's ``design.json``, the grade's RTL reached 99.8% of lines
and 99.6% of branches and the benches caught 30 of 30 mutants and 20 of 20
in control logic. Those figures are not the sign-off's at 1.000 ns.

Not checked: hold of the placed netlist before the tree, and how often the
race occurs with other pin timings than the bench's.
