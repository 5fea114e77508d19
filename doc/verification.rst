===========================
Lemon-IPF verification plan
===========================

Lemon-IPF is verified at its ports. The self-checking testbench
(``lemon_ipf_tb`` in ``tb/lemon_ipf_tb.sv``, with its runs in
``tb/lemon_ipf_tests.sv``) drives the predict, retire and ring streams and the
ready inputs, and a reference model checks what the block gives back. The
testbench is written from the specification and the interface document, not
from the RTL, and by someone other than the RTL's author. Sign-off runs it on
the RTL and on the netlists, and adds coverage and mutants.

Testbench and reference model
=============================

The reference model (``model/ipf_ref_model.sv``) sees every transfer that the
block accepts. It follows the specification exactly for the signatures and
keys, bank arbitration and the skid buffer, hits, the filter table, training
with its merge, and the ring and its registers. From these it gives the hits
and their lines, and the counts of ``lookups``, ``hits``, ``bank_conflicts``,
``skid_drops``, ``footprints_closed`` and, where expansion dropped nothing,
``lines``. The scoreboard takes every prefetch transfer and checks that its
line belongs to an expected hit, is on the lane of its parity, follows the
hit's order, and is not issued again while the filter still holds it. In
strict phases every line of every hit must be issued unless the filter
explains it. While latency is measured, every hit without a bank conflict and
with no recently requested line must reach the port after 11 or 12 cycles.
Where the interface leaves an order free, as for a lookup and a write-back on
one entry, the scoreboard accepts either outcome.

Every run also checks these rules:

* ``pf_valid`` is never unknown after reset, and ``pf_line_p`` holds while
  ``pf_valid[p]`` is high and ``pf_ready[p]`` low.
* ``pf_valid`` never falls before its line is taken, except at a reset, and
  is low from edge a3 of a clk-domain reset until 11 cycles after the sweep.
* Every ``ring_out`` cycle is compared with the expected packet, and
  ``ring_out_valid`` is low while the ring domain is in reset.
* Whenever the clk domain is quiet, the counters agree with each other and
  with the port: ``prefetches`` and ``stall_cycles`` equal what the testbench
  saw, ``lines`` equals ``prefetches`` plus ``filter_drops``, ``fifo_writes``
  is at most ``prefetches``, ``writebacks`` plus ``writeback_drops`` equals
  ``footprints_closed``, and ``hits`` is at most ``lookups``.
* The RTL's assertions hold: one access a bank a cycle, at most two lookups
  granted, lane p carrying only lines of parity p, no filter pass during the
  sweep, no write into a full queue lane or FIFO, and the training protocol.

The RTL's assertions hold from the first reset on. Runs from a random start
are for netlists only, because some assertions of the filter and training
fire from a random state before reset. The testbench uses the project's own
macro models in ``model/``, so memory contents start unknown.

Runs
====

Each run is chosen by a plusarg and ends with ``BENCH PASS`` or
``BENCH FAIL``. A run that cannot run fails.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 20 42 38

   * - Run
     - Stimulus
     - Checks
   * - ``+test=workload``
     - Four entries a bank trained with lines of both parities, then 1,000
       cycles of two hitting targets a cycle, retire noise far from every open
       footprint, ``pf_ready`` high.
     - Lookup counters as the model, no late drop, filter drop or held cycle,
       latency of every hit. Prints the figures below and gives the activity
       for power.
   * - ``+test=latency_pairs``
     - 100 cycles of two hitting targets a cycle, then hits A and B in one
       cycle and C and D in the next, even lines only.
     - ``late_drops`` equal to the hits left unissued, A at 11 cycles, B and C
       at 12, D dropped and counted once.
   * - ``+test=same_line``
     - Eight pairs of targets, both of a cycle hitting equal footprints or
       footprints that share only their first lines.
     - Exactly one request for each distinct line, ``filter_drops`` equal to
       the repeats, lines as the model.
   * - ``+test=queue_burst``
     - Single hits, four hits in two cycles, then ``pf_ready`` toggling at
       random, then a stall with hits arriving and ready high again. Tail
       rounds then pass hits through every expansion entry that end with
       exactly two lines on a lane, placed so that each node of the entry's
       two-or-more tree is the first to see the pair, on both lanes.
     - Latency, no lane idle while a line is due, the burst issued new hits
       first and then entries oldest first, nothing lost or doubled, FIFO
       used, no held cycle.
   * - ``+test=backpressure``
     - 150 hits with ``pf_ready`` low for 1,000 cycles, then high.
     - Every issued line in its hit's order and not doubled, each lane issues
       at least 67 lines in a row after the stall, ``held_cycles`` counted,
       FIFOs filled.
   * - ``+test=conflicts``
     - Conflicts on each bank, a skid entry beside a new conflict, a skid
       entry displaced, a skid entry waiting for a lane, then one conflict
       followed by 200 cycles of two conflict-free hits.
     - ``lookups``, ``hits``, ``bank_conflicts`` and ``skid_drops`` as the
       model, at least one skid drop, lines exact, latency of every later hit.
   * - ``+test=reset_clk``
     - ``min_confidence`` set to 2, ``rst_n`` alone in mid-traffic with
       ``pf_valid`` and ``pf_ready`` high, ring reads during and just after
       it, then two 2.22 ns pulses, the second between two ``ring_clk``
       edges.
     - First target taken in the cycle ending at e261, counters cleared, the
       programmed ``min_confidence`` still in use, a lookup counted after each
       pulse.
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone during a packet stream and clk traffic, then a
       reset on each of ten ring cycles after a ``CTRL`` write.
     - Every hit of the clk domain issued, no half-reset packet, packets from
       e5 answered, ``CTRL`` back to its default and in use.
   * - ``+test=reset_both``
     - ``min_confidence`` 2 and the filter off, then both resets together,
       the ring released first.
     - ``CTRL`` defaults read back, counters cleared, first target taken in
       the cycle ending at e261, defaults in use (confidence 1 hits, the
       filter drops a repeat).
   * - ``+test=ring_regs``
     - Every register of every station read and written, read-only and
       unknown addresses, stations 4 to 15, other opcodes, a back-to-back
       mixture with gaps, each control bit switched off, counter reads under
       traffic.
     - Every answer, ERROR cases and pass-through, each control bit's effect,
       snapshots even, in order and at most 16 ring cycles old.
   * - ``+test=training_loop``
     - A two-branch loop retiring two taken branches a cycle for 256 cycles
       and a line every 32 cycles, with lookups on the same two banks, then
       its predictions, then one entry written twice with different tags.
     - ``footprints_closed`` as the model, at least one dropped write-back and
       one forced grant, the loop's entries hit, the second write replaces
       the first.
   * - ``+test=sweep_miss``
     - An entry trained and hit, a clk reset, a footprint retired during the
       sweep, the old entry's target in the first accepted cycle, retraining.
     - The swept entry misses, nothing closes from the sweep, the first
       target is taken at e261, training works after the sweep.

The loop of ``+test=training_loop`` retires a line only every 32 cycles on
purpose. With two footprints closing every cycle, a buffered footprint is
displaced before it waits 16 cycles, so a forced grant only happens when
closings are rare. The run printed 58 footprints closed, 11 written, 47
dropped and 8 forced grants.

Figures
=======

Every run that measures latency prints ``FIGURE latency_cycles``, and
``+test=workload`` also prints the throughput over its 1,000-cycle window.
The sign-off limits read them as goals. The values below are those of the
sign-off bench check on the RTL with 7 expansion entries.

.. list-table:: Figures
   :header-rows: 1
   :widths: 38 16 16 30

   * - Printed as
     - Goal
     - Value
     - Meaning
   * - ``FIGURE lookups_per_100_cycles N``
     - at least 198
     - 200
     - table reads granted to lookups a 100 cycles
   * - ``FIGURE prefetches_per_100_cycles N``
     - at least 198
     - 200
     - prefetch transfers a 100 cycles
   * - ``FIGURE latency_cycles N``
     - at most 12
     - 11 (workload), 12 (largest of all runs)
     - largest first-line latency, counted as the specification says

Own checks
==========

Short scripts of our own cover what the sign-off command does not measure.
Each prints a ``FIGURE`` line and a verdict, and fails on a violation or when
it cannot run. ``make own-checks`` runs the first seven, and ``make signoff``
runs them after the sign-off command.

.. list-table:: Own checks
   :header-rows: 1
   :widths: 22 50 28

   * - Target
     - Checks
     - Needs
   * - ``check-slvt``
     - SLVT cells at most 35% of the standard cells, taps and fill aside
     - routed design, else the placed one
   * - ``check-grid``
     - supply shapes on at most 30% of the tracks of each of M6 and M7
     - routed design
   * - ``check-gds``
     - no shape on M8, M9, V7 or V8 (GDS layers 80, 90, 75 and 85)
     - GDS
   * - ``check-reset-x``
     - four-state simulation of the RTL from an unknown start and through
       each reset alone: no control output (``pf_valid``,
       ``ring_out_valid``) unknown after reset
     - RTL
   * - ``check-macro-clocks``
     - the workload run of the testbench with a checker bound to every macro
       clock pin: with ``scan_en`` low, no pin rises while its port's enable
       is low. The checker reaches inside the design, which the sign-off bench
       must not, so it runs here.
     - RTL
   * - ``check-scan``
     - shift simulation of the stitched netlist, one clock domain at a time:
       every one of the 16 chains shifts on its own clock and holds every
       scan flop
     - placed design
   * - ``check-clear-path``
     - the delay from ``ring_rst_n`` through the request clears of ECO 2 to
       the first flop of each clk-domain request synchronizer, timed at SS
       with OpenSTA's clear arcs enabled, at most 1.0 ns. It runs in
       ``make own-checks-eco2``, ``make own-checks-1ghz`` and ``make
       own-checks-base2``, and its faulty input is release 1.0's layout,
       which has no such clear.
     - routed design and its SPEF
   * - ``check-spares-base2``
     - the spare cells of the second base by the rules of section Second
       base below, then the same check on two faulty copies of the layout,
       each of which must fail on its rule
     - routed database (``.odb``)
   * - ``check-selftest``
     - each check above fails on its faulty input in ``tests/cases``
     - nothing else
   * - ``check-floorplan``
     - the placed design and the flow's settings against the floorplan and
       scan targets: stack and routing layers, aspect ratio, utilization,
       taps, macro row and orientation, filter and queue pairs, keep-outs,
       pin sides and order, chains
     - placed design

Sign-off
========

The installed sign-off command judges the block by these groups. CI runs the
design, bench and mutants checks on every landing, the flow through global
placement, equivalence of its last netlist with the RTL, ``signoff run
--early`` on the placed design and ``check-floorplan``. Coverage counts from
RTL freeze on. ``make signoff`` runs the whole command on the finished
layout.

.. list-table:: Sign-off groups
   :header-rows: 1
   :widths: 16 84

   * - Group
     - Checks
   * - function
     - design, bench, coverage, mutants, gatesim
   * - logic
     - size, equiv, rtl, structure, crossings, frozen
   * - timing
     - corners, parasitics, slack, clocks, electrical, sdc, constrained,
       exceptions
   * - layout
     - placement, macros, grid, routing, antenna, power, ir
   * - decks
     - drc, lvs
   * - project
     - lock, rebuilt, levels, goals, faults, record

Status
======

The whole sign-off passed with the release bars on the layout of release 1.0
(runs record 21), and the own checks passed on the same layout in the same
command. The hand-off views were read back in the same run (runs record 20).

.. list-table:: Results
   :header-rows: 1
   :widths: 34 14 52

   * - Check
     - Result
     - Figures
   * - sign-off design, bench, coverage and mutants checks on the RTL
     - pass
     - 12 runs, lines 99.79%, branches 99.61%, mutants 30 of 30 and 20 of
       20 caught (record 21)
   * - sign-off gatesim
     - pass
     - the 12 runs on the synthesized and the final netlist, each from four
       start states
   * - ``check-reset-x``
     - pass
     - no unknown control output
   * - ``check-macro-clocks``
     - pass
     - no macro clock edge with its enable low; 15,288 footprint-macro edges
       held back in the workload run
   * - ``check-scan``
     - pass
     - 10,718 flops on 16 chains of the finished layout
   * - ``check-slvt`` on the routed design
     - pass
     - 0.00% SLVT
   * - ``check-grid`` on the routed design
     - pass
     - M6 12.05%, M7 7.81%
   * - ``check-gds``
     - pass
     - no shape above M7
   * - ``check-floorplan``
     - pass
     - 13 checks
   * - ``check-selftest``
     - pass
     - every check fails on its faulty input
   * - ``handoff-readback``
     - pass
     - every view read back, model slacks within 0.9 ps of the sign-off's
       port slacks
   * - ``handoff-selftest``
     - pass
     - every read-back part fails on its faulty view

Known gaps:

* Lines 354 and 355 of the expansion unit and the ``else`` branch at line 351
  are never reached. They drop a new hit that could not be placed and holds
  no line of either parity, which no run provokes, because every footprint
  that the runs train holds at least one line.
* The mutant ``rtl/ipf_expansion.sv:80`` stuck at 0 survived record 16 and
  was caught in record 17. It loses the case of exactly two remaining lines that lie in different
  halves of a node of an entry's two-or-more tree. The tail rounds of
  ``+test=queue_burst`` now fail on it in a copy of the design with the
  mutation by hand, at every node but one, for each entry and lane. The node
  for positions 0 and 1 can never see two lines inside an entry, because
  position 0 always leaves before a hit reaches its entry, so a mutant there
  alone is equivalent.
* The bench cannot see the macro clock gating at the ports, because an idle
  macro ignores its clock, so ``check-macro-clocks`` looks inside the design.
  Sign-off sets aside mutants whose only effect is on a macro's idle pins.
* Every figure that passes through a macro rests on the typical-only macro
  views and is an estimate.

ECO 1
=====

ECO 1 (release 1.1) adds station 1's ``skipped_slots``. The testbench and
reference model of release 1.0 stay as they are, and ``eco/tb.patch`` and
``eco/model.patch`` change the copies that ``make eco1-source`` patches
together with the RTL. The bench keeps its 12 runs, and the new cases join
existing ones.

The patched model keeps bits ``[2:0]`` of a station 1 write, so its expected
read-back and WRITE_ACK follow the new field. At each grant it cuts the hit's
lines of each lane after the last allowed slot, which is simple because a lane
lists slot 0 first. A hit left without lines counts in ``hits`` and stays out
of ``lines`` and the scoreboard. As for the other control bits, the testbench
tells the model the value in use after each write has settled.

A write in mid-traffic needs more, because the bench cannot know the cycle at
which the new value reaches the clk domain. While the change is in flight the
model gives each granted hit the wider of its two line sets and judges it
after its lines have left. The hit must have issued exactly its lines under
the old value or exactly those under the new one, both hits of one cycle must
agree, and once a hit has taken the new value no later hit may take the old
one. The change starts just before the WRITE is sent, or at e5 for a reset of
the ring domain, since the clk domain keeps its copy until then. It ends 16
ring cycles after the WRITE_ACK comes back, or 16 ring cycles after e5. Hits
granted outside that window are checked exactly, like every other hit.

.. list-table:: ECO 1 cases
   :header-rows: 1
   :widths: 22 16 62

   * - Case
     - Run
     - Stimulus and checks
   * - every value of k
     - ``ring_regs``
     - For k = 0 to 3, four pairs of hits with lines in all four slots and
       one hit whose slot 0 is empty. Lines exactly as the model, ``lines``
       as the model, no late drop or eviction.
   * - empty hits (design review, E3)
     - ``ring_regs``
     - At k = 3, hits whose slot 0 is empty, alone and as a pair, then beside
       hits with lines on either side, and in the cycle after a pair whose
       second hit waits for lane 0. ``hits`` rises by 3 and then 8,
       ``lines`` by 0 and then by the model's count, ``late_drops`` by 0.
   * - all-ones write (design review, E4) and the WRITE_ACK
     - ``ring_regs``
     - ``0xFFFF_FFFF`` to station 1 reads back ``0x7``. Each value of bits
       ``[2:0]``, written with random upper bits, is answered with a
       WRITE_ACK of those bits alone and reads back the same.
   * - write in mid-traffic
     - ``ring_regs``
     - k from 0 to 3 and then from 3 to 0. Five hits with 16 odd lines in
       every slot hold entries on lane 1, and a pair of even hits every ten
       cycles puts its second hit in the lane 0 waiter. The window rule above,
       exact lines before and after it, and from 0 to 3 some lines of the
       dense hits still held at the deadline.
   * - ring reset alone
     - ``reset_ring``
     - k = 1, then ``ring_rst_n`` alone in the same traffic. Station 1 read
       in the first ring cycle after the reset (e5) gives ``0x1``. Hits
       granted before e5 use k = 1, hits after e5 plus 16 ring cycles use
       k = 0, and the window rule holds between them.
   * - clk reset alone
     - ``reset_clk``
     - k = 2 programmed before the traffic and the reset. Station 1 read in
       the first ring cycle after the reset gives ``0x5``, the first target
       is taken at e261 as before, and after retraining a hit with four used
       slots issues the lines of slots 0 and 1 alone.
   * - both resets
     - ``reset_both``
     - k = 3 programmed before both resets. Station 1 reads back ``0x1``, and
       a hit with four used slots then issues every slot.
   * - throughput at k = 0
     - ``workload``
     - Unchanged run at the reset value.

The runs print what the window rule saw. In the run of the results below,
the write from 0 to 3 found 144 lines of the dense hits still held at the
deadline, and 4 hits of the pairs took the old value and 28 the new. From 3 to
0 the figures were 0, 6 and 26, and through the ring reset 49, 0 and 26.

Results of ECO 1
----------------

The figures come from the release run of runs record 24 (``make release`` on
commit 404838f), whose sign-off of the ECO 1 configuration ran every check on
the patched copy and ended in ``SIGNOFF PASS``. Gatesim ran each of the 12
runs on the synthesis of the patched RTL and on the netlist of the ECO layout,
from three random starts and from all ones, and every one passed. Earlier
runs of the mutants check on the patched copy gave the same survivor.

.. list-table:: Function checks on the patched RTL
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.0 (runs record 21)
     - ECO 1 (runs record 24)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lookups and prefetches per 100 cycles
     - 200, 200
     - 200, 200
   * - latency, workload and largest
     - 11, 12
     - 11, 12
   * - lines covered
     - 99.79% (952 of 954)
     - 99.79% (955 of 957)
   * - branches covered
     - 99.61%
     - 99.61% (258 of 259)
   * - mutants caught, main and control draw
     - 30 of 30, 20 of 20
     - 30 of 30, 19 of 20

The lines and the branch not reached are the same as in release 1.0, the
drop of a new hit 0 that holds no line of either parity. The patch makes it
unreachable by construction, because such a hit no longer enters expansion.

The control draw is the same as that of release 1.0. Its one survivor is
``rtl/ipf_training.sv:386``, the enable of open footprint 7's state clock gate
stuck at 1. The extra edges reload only the offsets of unused slots, and
training writes 0 for the offset of an unused slot and compares the offsets of
used slots alone, so no port can see it. On release 1.0 the sign-off set it
aside with a proof that took 12.3 s. On the patched design the same proof did
not finish within its time limit in any of the three runs, so the mutant
counts as a survivor. No test can catch it, and 19 of 20 is above the bar of
70%.

Known gaps of ECO 1:

* The bench cannot choose the cycle at which a new value reaches the clk
  domain. Entries held across a change are reached in every run, but a hit
  that sits in a waiter in exactly that cycle is reached only by chance, about
  once in ten changes.
* The surviving mutant above, which no port can see.

ECO 2
=====

ECO 2 (release 1.3) clears the control crossings' requests at the ring pin.
``eco2/tb.patch`` adds cases to the ``reset_both`` run and changes nothing
else, so the bench keeps its 12 runs and every check of the locked bench
stands. The model is unchanged, because the ports' behaviour in every case
that the locked bench judges is unchanged.

Each new case overlaps both resets. With ``rst_n`` released first,
``ring_rst_n`` stays low 400 ns, past e261, because a stale copy shows only
once the sweep has ended while the ring domain is still in reset.

.. list-table:: ECO 2 cases, all in ``reset_both``
   :header-rows: 1
   :widths: 26 74

   * - Cases
     - Stimulus and checks
   * - ``rst_n`` first, 12 cases
     - ``rst_n`` low for two ``clk`` periods, 12, 20 and 40 ns. ``ring_rst_n``
       falls within the 48 ns (six ring cycles) before ``rst_n`` rises, one
       ``$urandom`` draw in each 16 ns third, at a random phase of
       ``ring_clk``. Lookups run one a cycle and miss, and eight retired
       targets each mark their own line, four where only a stale copy would
       let training run and four after the copies land. Every counter is
       read: 4 closed footprints and 4 write-backs, 0 in the others. The
       first lookup comes after the ring release and within 12 ring cycles
       plus 3, and station 1's ``CTRL`` reads its default.
   * - ring first, 1 case
     - ``ring_rst_n`` low 16 ns, falling 8 ns before to 40 ns after
       ``rst_n``, which is low 400 ns. The same counters, and the first
       target taken at e261.

The cases fail on release 1.1's RTL at 1.111 and 1.000 ns on every seed
tried, and pass on the fixed RTL (runs record 29). Each case is held to
2,500 cycles by its own watchdog. The run's budget is 20 us of simulated time
and 20,000 ``clk`` cycles at either period, against 18 us measured, which
keeps it under 0.3 s of the bench's 40 s on RTL and under about 35 s for the
eight repeats of gate simulation.

Results of ECO 2
----------------

The figures come from the sign-off of ``lemon_ipf_eco2`` (runs record 30),
``SIGNOFF PASS`` with every check run on the fixed RTL, the patched bench and
the ECO layout. Gatesim ran every run on the synthesis of the fixed RTL and on
the netlist of the ECO layout, from three random starts and from all ones.

.. list-table:: Function checks on the fixed RTL
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Release 1.1 (runs record 24)
     - ECO 2 (runs record 30)
   * - bench runs passed
     - 12 of 12
     - 12 of 12
   * - lookups and prefetches per 100 cycles
     - 200, 200
     - 200, 200
   * - latency, workload and largest
     - 11, 12
     - 11, 12
   * - lines covered
     - 99.79%
     - 99.79%
   * - branches covered
     - 99.61%
     - 99.62%
   * - mutants caught, main and control draw
     - 30 of 30, 19 of 20
     - 30 of 30, 20 of 20

The control draw's mutant 100 (open footprint 7's clock-gate enable stuck at
1) was set aside by the mutant check's rule this time and redrawn.

Two mutants of the fix were run by hand (runs record 29). With the request's
asynchronous clear taken out, the new cases fail on 19 of 20 seeds at both
periods and in the sign-off's bench. With ``clear_n`` taken out of
``start`` nothing fails, and no zero-delay test can show it: the clear holds
the request at 0 anyway, and the term only keeps the hold register from
loading at the ring domain's a1 and a2 while no request is up.

Known gaps of ECO 2:

* The ``start`` term above, which only timing could show.
* At 1.000 ns the ring period is exactly eight ``clk`` periods, so the
  bench's two clocks keep one phase relation and the random start phase of
  each case is all that varies it.

1 GHz grade
===========

The 1 GHz grade runs the testbench and model of its RTL unchanged, with
``+period_ns=1.0``: release 1.1's in release 1.2, and from release 1.3 the
locked files with the ECO 1 and ECO 2 patches. Nothing in the bench was
added for the grade. The grade's RTL differs from the RTL below it by exact
register copies and by logic moved within a cycle, so the sign-off's
equivalence check against the synthesis of that RTL covers the change as a
whole, and the bench covers it as function.

.. list-table:: Results on the grade
   :header-rows: 1
   :widths: 34 22 44

   * - Check
     - Release 1.2 (runs record 26)
     - Release 1.3 (runs record 31)
   * - sign-off bench at 1.000 ns
     - 15 of 16 items, ``reset_both`` fails
     - 16 of 16 items, the ECO 2 cases included
   * - coverage, lines and branches
     - open (99.8%, 99.6% with the clock at 1.111 ns in a copy)
     - 99.8%, 99.6%
   * - mutants, main and control draw
     - open (30 of 30, 20 of 20 at 1.111 ns in a copy)
     - 30 of 30, 19 of 20 (the known survivor of open footprint 7)
   * - gate simulation
     - open
     - every run from three random starts and all ones, on both netlists
   * - sign-off equiv and rtl
     - pass, against release 1.1's synthesis
     - pass, against release 1.3's synthesis
   * - own checks on the grade's layout
     - 7 of 7
     - 8 of 8, the clear path at 372.5 ps among them
   * - hand-off read-back
     - fails, Liberty models up to 4.95 ps optimistic on scan input hold
       arcs
     - passes, models within +0.71 ps (SS) and +0.39 ps (FF) of the netlist
       (runs record 33)

The failing run of release 1.2 was the reset race that ECO 2 fixes, not a
fault of the grade's changes: it failed the same way on release 1.1's RTL at
1.000 ns, in 12 of 200 seeds, and in none of 600 at 1.111 ns.

Second base
===========

The second base runs release 1.3's testbench and model unchanged on release
1.3's RTL, so the bench, coverage and mutants checks judge the same design as
ECO 2's. Gate simulation runs every run on that RTL's synthesis and on the
second base's final netlist. What is new is the layout, with its spares, its
decap and its chains that hold the spare flops.

``make own-checks-base2`` runs nine own checks on the final layout:
``check-slvt``, ``check-grid``, ``check-gds``, ``check-reset-x``,
``check-macro-clocks``, ``check-scan``, ``check-feed-points`` (against the
feed points that its own grid script wrote), ``check-clear-path`` and
``check-spares-base2``. The checksum checks have nothing to compare with,
since the second base has no earlier release.

Spare check
-----------

``check-spares-base2`` (``checks/spares.tcl``) reads the final database and
lists every spare with its master, centre and placement status, and the
count of each kind. It fails on a violation of any rule below, and when it
finds no ``clk`` register, no spare gate, no spare ``clk`` flop or no spare
``ring_clk`` flop. It needs the ``.odb``, because a DEF does not carry
``dont_touch``.

.. list-table:: Rules of the spare check
   :header-rows: 1
   :widths: 16 22 62

   * - Rule
     - Cells
     - Fails when
   * - group
     - every cell named ``spare_*``
     - the name is not ``spare_<group>_<kind>_<n>``, or a group has no tie
       cell
   * - tie
     - TIELO and TIEHI spares
     - the tie net reaches a port or anything but a spare cell's input
   * - gate
     - every other spare but the flops
     - an input is open or not on a tie cell's net, the output has a load,
       or ``dont_touch`` is not set
   * - flop
     - SDFH spares
     - D is not on a tie cell, CLK does not trace to ``clk``, SE does not
       trace to ``scan_en`` without inversion, SI comes from neither a scan
       flop nor a ``scan_in`` port, QN reaches no scan input or anything
       but scan inputs and ``scan_out`` ports, or ``dont_touch`` is set
   * - flop
     - DFFASRHQN spares
     - D, SETN or RESETN is not on a tie cell, SETN or RESETN is on a
       tie-low cell, CLK does not trace to ``ring_clk``, QN reaches anything
       but scan inputs and ``scan_out`` ports, or ``dont_touch`` is set
   * - any rule
     - every spare
     - the placement status is not PLACED, LOCKED or FIXED
   * - spacing
     - every ``clk`` register that is not a spare
     - it is farther (Manhattan, between cell centres) from the nearest
       spare gate or the nearest SDFH spare than the bar of the
       specification, section Second base

``tests/cases/spares_faults.tcl`` writes two faulty copies of the final
database, and ``check-spares-base2`` runs the check on each and requires it
to fail on the rule that the fault breaks. In ``spares_gate_output.odb`` the
output of ``spare_c0_nand2_0`` drives input A of ``spare_c0_nand2_1`` in
place of its tie net. In ``spares_flop_data.odb`` the D input of
``spare_c0_sdfh_0`` is on the D net of the nearest functional scan flop. The
copies are removed once both have failed.

CI places the second base after the main flow (``make base2-place``) and
runs three steps on its placed design: ``early-base2`` (``signoff run
--early`` on the placed DEF), ``check-floorplan-base2`` (the floorplan and
scan check with the second base's settings) and ``check-scan-base2`` (the
scan shift through every chain, the spare flops included). Each counts as
failed when the placement stops.

Results of the second base
--------------------------

The sign-off of the development build (runs record 35) ended in
``SIGNOFF PASS`` with 29 checks passed, and the own checks passed 9 of 9 on
the same layout (runs record 34). Release 2.0's run (runs record 36) repeated
both from a clean checkout, with the same figures and ``SIGNOFF PASS`` with
30 checks passed, the record check among them. CI ran the steps above on a clean clone and
passed 18 of 18 (runs record 35).

.. list-table:: Results on the second base
   :header-rows: 1
   :widths: 34 14 52

   * - Check
     - Result
     - Figures
   * - sign-off bench
     - pass
     - 12 of 12 runs, 200 lookups and 200 prefetches per 100 cycles,
       latency 11 (workload) and 12 (largest)
   * - sign-off coverage and mutants
     - pass
     - lines 99.79% (965 of 967), branches 99.62% (265 of 266); 30 of 30
       and 19 of 20, the known survivor of open footprint 7
   * - sign-off gatesim
     - pass
     - the 12 runs on the synthesized and the final netlist, each from three
       random starts and all ones
   * - sign-off equiv
     - pass
     - 135 outputs and 10,797 register next states equal to release 1.3's
       synthesis, with no entry for the spares
   * - sign-off frozen
     - pass
     - ports, pins, pin order and outline as in release 1.1
   * - sign-off drc, lvs
     - pass
     - decap included; no marker judged, 40,163 markers in 15 rules that
       stock blocks also break; 0 opens of 53,926 nets, 0 shorts
   * - ``check-spares-base2``
     - pass
     - 606 cells in 44 groups, 480 gates, 74 ``clk`` flops, 8 ``ring_clk``
       flops, 44 ties, no violation; spacing 21.95 um to a gate and
       24.89 um to a flop
   * - ``check-spares-base2``, faulty copies
     - pass
     - the gate copy fails with 2 violations of the gate rule (the loaded
       output and the untied input), the flop copy with 1 of the flop rule
   * - ``check-scan``
     - pass
     - 10,794 flops on 16 chains, the 74 spare flops among them
   * - ``check-clear-path``
     - pass
     - 322.3 ps of at most 1,000 ps
   * - ``check-slvt``, ``check-grid``, ``check-gds``
     - pass
     - 0.00% SLVT, at most 12.05% of M6 and M7, no shape above M7
   * - ``check-feed-points``
     - pass
     - 90 points on VDD and 90 on VSS equal to the configuration's
   * - ``check-reset-x``, ``check-macro-clocks``
     - pass
     - no unknown control output, no macro clock edge with its enable low
   * - ``check-abstract-base2``
     - pass
     - outline and 464 pins equal release 1.1's, obstructions (22 lines
       against 22) not compared

Known gaps of the second base:

* The spare check proves that the spares are unused and within reach. That
  they are enough for a given change is shown only by the first metal-only
  ECO that uses them.
* The DRC deck found markers in 15 rules that stock blocks also break,
  against 14 in release 1.3's 900 MHz layout, and the sign-off does not judge
  them. The rules that are new there (LIG.SDT.S.8 twice and V1.S.4 four
  times) all lie on the two spare DFFASRHQNx1 of group ``ring2``, which
  stand side by side, and on the cell next to them. The other three groups
  place their flops the same way, and the deck ran on 76 of the die's 378
  windows.
* The lines and the branch of the expansion unit that release 1.0 never
  reached are still not reached (lines 372 and 373 and the ``else`` at line
  369 of the patched copy).

ECO 3
=====

ECO 3 runs the bench and model of release 1.3 with ``eco3/tb.patch`` and
``eco3/model.patch`` on the patched RTL, under ``build/eco3/source``. The
model gets the bit: a footprint that closes while it is set counts as closed
and dropped and leaves the table alone, and station 3's ``CTRL`` reads back
both bits. At every quiet point of every run the bench checks that
``footprints_closed`` equals ``writebacks`` plus ``writeback_drops`` plus the
footprints the model still expects in the buffer, from the counters read
over the ring.

.. list-table:: Cases of ECO 3
   :header-rows: 1
   :widths: 22 78

   * - Run
     - What it checks
   * - ``+test=training_loop``
     - The bit set and cleared while a footprint closes every other cycle,
       every closed key then looked up at the ports. Set while a write-back
       is in flight (it completes) and while the buffer is full (the
       buffered footprints stay, ``writebacks`` and ``forced_grants`` stop,
       and exactly those are written after the clear). A second program's
       phase between two phases of a first, with the first program's open
       footprints closed and the buffer drained before it, the bit set
       during it, and the second program's open footprints closed by eight
       targets without lines before the bit cleared: afterwards the first
       program hits with the same prefetch count and the second misses,
       judged at the ports. A write of all ones to station 3's ``CTRL``
       stops write-backs.
   * - ``+test=reset_clk``
     - Two resets of the clk domain alone in mid-traffic with the bit set:
       the bit is kept and every footprint after the sweep is dropped. A READ
       and a WRITE of station 3's ``CTRL`` in the first ring cycle after each
       reset, in both orders.
   * - ``+test=reset_ring``
     - Two resets of the ring domain alone with the bit set: the bit returns
       to 0 and write-backs resume within 16 ring cycles after e5. The same
       READ and WRITE after each reset.
   * - ``+test=ring_regs``
     - READ and WRITE_ACK of both bits for all four values, bits 31 to 2
       random in the written data and read back as 0. The expected read-back
       of release 2.0's all-ones write to station 3 is now ``0x3``.

Write-back cycle check
----------------------

The interface gives the exact clk cycle from which the bit is in use. The
sign-off bench must not reach inside the design, and its runs also drive the
flat netlists, so the cycle is held by ``checks/writeback_cycle_check.sv``, a
checker bound into the RTL that ``make check-writeback-cycle`` runs with the
four runs above. It fails on a request registered from E+1 on while the bit
is in use, a buffer count that rises then, a footprint buffered or counted
against the rule at E+1, and a counter balance that does not hold at a quiet
cycle, and it must also see, at a set, a closing footprint, a grant, a
write-back in flight and a full buffer, and at a clear a closing footprint.
It runs in ``make own-checks-eco3``.

Four faults are kept as cases in ``tests/cases``, each a patch on ECO 3's
patched RTL with a header line that names what it breaks: ``trn_req`` not
gated (``writeback_cycle_request.patch``), drops not counted
(``writeback_cycle_drops.patch``), the buffer entries not gated
(``writeback_cycle_entries.patch``) and the bit applied one cycle late
(``writeback_cycle_late.patch``). ``make check-selftest``, which CI runs,
applies each case to its own copy of ``build/eco3/source`` and runs the check
on that copy in a single run that shows the fault: ``training_loop`` for the
request and the late bit, ``reset_clk`` for the drops and the entries. A case
counts as caught only when the checker's own summary reports errors or a
reach figure falls short, so a copy that does not build or a run that stops
before its summary fails the self-test. The four cases add about 5 s to it.
The sign-off bench failed on the first three faults and passed the last,
which only the checker sees.

Spare check of the ECO
----------------------

``make check-spares-eco3`` runs ``checks/spares.tcl`` on the ECO's final
database with ``SPARE_MAP`` naming the spare map. Every line of the map must
name a spare of the given master, and every mapped spare must be in use: a
gate with an input off its tie or an output with a load, a flop with D off
its tie. A used gate whose input is still on a tie fails the gate rule when
that value forces its output or its term. A used DFFASRHQNx1 keeps set and
clear on a tie-high cell and its clock on ``ring_clk``, and a used SDFHx1
keeps its clock, scan enable and chain, while its QN may drive new loads.
Every spare that the map does not name is judged by the second base's rules,
and the spacing is taken over those spares. The two faulty copies of
``tests/cases/spares_faults.tcl`` are made on spares that the map does not
name, and the check must fail on the gate rule and on the flop rule with the
map given. It also failed, in trials, on a map with a malformed line, on a
map naming an unused spare and on used gates with a controlling tie.

The own checks of the ECO (``make own-checks-eco3``) are the second base's,
the second base's checksums in place of the spare check of the base, the
spare check above and the write-back cycle check. The base-layer comparison
is the sign-off's ``[frozen]`` check and no own check repeats it. The GDS
layers that change are listed in runs record 38 from ``flow/gds_xor.py``.
CI runs the lock, design, bench, coverage and mutants checks of
``lemon_ipf_eco3`` (``make ci-bench-eco3``).

Results of ECO 3
----------------

.. list-table:: Results on ECO 3 (runs record 38)
   :header-rows: 1
   :widths: 34 14 52

   * - Check
     - Result
     - Figures
   * - sign-off bench
     - pass
     - 12 of 12 runs, 200 lookups and 200 prefetches per 100 cycles,
       latency 11 (workload) and 12 (largest)
   * - sign-off coverage and mutants
     - pass
     - lines 99.79% (965 of 967), branches 99.63% (267 of 268); 30 of 30,
       and 20 of 20 control mutants with one set aside
   * - sign-off gatesim
     - pass
     - the 12 runs on the patched RTL's synthesis and on the ECO netlist,
       each from three random starts and all ones
   * - sign-off equiv
     - pass
     - 135 outputs and 10,800 register next states equal to the patched
       RTL's synthesis
   * - sign-off frozen
     - pass
     - ports, pins, pin order, outline, base layers and clock tree as in the
       second base; 0 cells added, removed, resized or moved, 63 nets
       rerouted
   * - sign-off drc, lvs
     - pass
     - 40,177 markers in 15 rules that stock blocks also break, none judged;
       0 opens of 53,959 nets, 0 shorts
   * - ``check-spares-eco3``
     - pass
     - 34 used as mapped; 449 gates, 73 ``clk`` and 6 ``ring_clk`` flops
       left; spacing 21.95 and 24.89 um; both faulty copies fail
   * - ``check-writeback-cycle``
     - pass
     - 0 errors in four runs; at a set a closing footprint, a grant, a
       write-back in flight and a full buffer were reached, a forced grant
       never
   * - other own checks
     - pass
     - 9 of 9, the second base's checksums among them
   * - CI
     - pass
     - 19 of 19 in 9.8 minutes on a clean clone of dbc2c78

Release 2.1's run (runs record 39) repeated the sign-off and the own checks
from a clean checkout on a byte-equal layout, with ``SIGNOFF PASS`` and 30
checks passed, the record check among them, and 11 of 11 own checks. CI
passed 19 of 19 in 7.6 minutes on commit faf884e.

The first sign-off of the ECO layout ran release 2.0's bench, which writes
all ones to station 3's ``CTRL`` and expected ``0x1`` back. It failed
``ring_regs`` on the patched RTL and on the ECO netlist alike, and passed
every other check. The bench was then updated as above.

Not covered: a forced grant in the landing cycle, which no run reached; the
exact cycle on the ECO netlist, which the checker does not see, since it is
bound to the RTL's names (the equivalence check proves the netlist equal to
the RTL's synthesis instead); and lookups meeting write-backs in the
full-buffer case, because the model does not arbitrate training against
lookups.

Low-power derivative
====================

The derivative runs release 2.1's bench and model on its RTL under
``build/lp/source`` (``make lp-source``). ``lp/tb.patch`` changes only the
tally of the macro clock pins that the gate checkers watch: four 256x64 and
four 256x128 pins, one kind more. Nothing of the workload, stimulus or
scoreboard changes, so the power workload is release 2.1's. The new macro's
model (``lp/fakeram_256x128.v``) behaves as the 256x64 model does.

The read-data clock gate keeps every register's value from a bank's first
read on, by the macros' behaviour: their output changes only at a read. That
argument, the bench at the ports and the gate-level runs cover it; no proof
compares the derivative's registers with release 2.1's, since the two
netlists have different macros.

.. list-table:: Checks of the derivative
   :header-rows: 1
   :widths: 30 70

   * - Check
     - What it adds for the derivative
   * - ``ci-bench-lp``
     - the sign-off's lock, design, bench, coverage and mutants on the
       derivative's RTL, in CI
   * - ``check-floorplan-lp``
     - four macros of each footprint master in MY and R0 pairs of one master
       on shared channels, flush with the north edge, the tall ones 40 um or
       more from the west edge and clear of the register files; in CI. It
       fails on the arrangement with one channel for each bank (runs record
       40).
   * - ``early-lp``, ``check-scan-lp``
     - the placed design's constraints and taps, and the scan shift through
       every chain, in CI
   * - ``check-macro-clocks``
     - the gate check with the new master's bind, four pins of each
       footprint kind
   * - ``check-spares-lp``
     - the second base's spare rules with the ring spare flops required in
       L, on the final layout and on three faulty copies (a gate output
       connected, a flop D untied, a ring spare flop in R), each failing on
       its rule
   * - ``check-writeback-cycle``
     - ECO 3's exact-cycle checker on the derivative's sources
   * - other own checks
     - SLVT share, grid share, no M8, M9, V7 or V8 shapes, feed points, scan
       shift, reset check and ECO 2's clear path, as for the second base

Results of the derivative
-------------------------

The development sign-off of the final layout (runs record 42) passed the
bench with every test at RTL and on the routed netlist from four start states,
coverage of 99.79% of lines and 99.63% of branches, 30 of 30 mutants and 20 of
20 control mutants caught (one control mutant set aside by the check's rule),
and the equivalence of the routed netlist with the derivative's synthesis
(135 outputs, 10,791 register next states, 1,436 macro inputs). The own checks
of the derivative passed 10 of 10 on that layout, the spare check's three
faulty copies each failing on its rule. CI runs ``ci-bench-lp`` and places
the derivative for its early sign-off, floorplan and scan checks; it passed
on commit d969bea (24 of 24). Release 3.0's run repeated the sign-off and
the own checks from a clean checkout (runs record 43).

These are not covered: a proof that the derivative's registers equal release
2.1's in every cycle (the two netlists have different macros, so the
equivalence check compares the derivative only with its own synthesis), and
the register values before a bank's first read, which are unknown in both.
