===========================
Lemon-IPF verification plan
===========================

Lemon-IPF is verified at its ports. The self-checking testbench
(``lemon_ipf_tb`` in ``tb/lemon_ipf_tb.sv``) drives the predict, retire and
ring streams and the ready inputs, and a reference model checks everything the
block gives back. The testbench is written from the specification and the
interface document, not from the RTL, and by someone other than the RTL's
author. Sign-off runs it on the RTL and on the netlists, and adds coverage and
mutants.

Testbench and reference model
=============================

The reference model (``model/ipf_ref_model.sv``) is the scoreboard. It sees
every transfer that the block accepts and follows the rules of the
specification: signatures and keys, bank arbitration and the skid buffer,
expansion with its lanes and waiters, the filter table, the queue, training
and the merge, the ring and its registers. From these it gives, for each lane,
the lines that the block must issue and their order, and the value of every
counter. The testbench compares every prefetch transfer and every ring answer
with it, and reads every counter after the traffic has drained (the interface
document, section Registers, gives the rule). Where the interface leaves an
order free, as for a lookup and a write-back on one entry, the scoreboard
accepts either outcome.

Every run also checks these rules at the ports and inside the block:

* ``pf_line_p`` holds while ``pf_valid[p]`` is high and ``pf_ready[p]`` low,
  and lane p carries only lines with bit 0 equal to p.
* No line that passed the filter is lost or issued twice, and no queue lane
  holds more than 67 lines.
* Each filter macro sees at most one read and one insert a cycle, and each
  footprint bank at most one access a cycle.
* No output is unknown once its domain has left reset.

The testbench uses the project's own macro models in ``model/``, so memory
contents start unknown.

Runs
====

Each run is chosen by a plusarg and reports its checks as passed or failed.
A run that cannot run fails.

.. list-table:: Testbench runs
   :header-rows: 1
   :widths: 22 43 35

   * - Run
     - Stimulus
     - Checks
   * - ``+test=workload``
     - Sustained traffic after training: two predicted targets a cycle that hit
       with lines of both parities, retire traffic, ``pf_ready`` high.
     - At least 198 lookups and 198 prefetches a 100 cycles, latency at most
       12. Gives the activity for power.
   * - ``+test=latency_pairs``
     - 100 cycles of two hitting targets a cycle, then pairs of hits on one
       lane (A and B, then C and D, even lines only).
     - Every first line within 12 cycles, ``late_drops`` as in the model.
   * - ``+test=same_line``
     - Two hits in one cycle with the same first line, one line arriving one,
       two and three cycles apart, lines X, Y, X on one filter index, the
       filter switched off.
     - Exactly one request for a shared line, the filter's exact table rule,
       ``filter_drops``.
   * - ``+test=queue_burst``
     - Bursts of three or more lines a lane with ``pf_ready`` high, then with
       ``pf_ready`` toggling, then a drain after one stall.
     - Every line within 12 cycles with ready high, order kept, nothing lost
       or doubled, one request a lane a cycle after the stall.
   * - ``+test=backpressure``
     - ``pf_ready`` low for 1,000 cycles under sustained hits, then high.
     - Every line that passed the filter issued exactly once, no lane over 67
       lines, ``held_cycles`` and ``late_drops`` as in the model.
   * - ``+test=conflicts``
     - One forced bank conflict, then both predict slots valid for 200 cycles,
       then repeated conflicts and training traffic on the same banks.
     - Latency of every later conflict-free lookup, ``bank_conflicts``,
       ``skid_drops``, ``lookups``.
   * - ``+test=reset_clk``
     - ``rst_n`` alone in mid-traffic, with ``pf_valid`` and ``pf_ready`` high,
       landing on each cycle of a control transfer, and as a 2.22 ns pulse
       between two ``ring_clk`` edges.
     - ``pf_valid`` low from edge a3, targets ignored up to e260 and taken at
       e261, control values in use equal to the read-back, lookups restart.
   * - ``+test=reset_ring``
     - ``ring_rst_n`` alone in mid-traffic and during a packet stream.
     - ``ring_out_valid`` low from edge a3, no half-reset packet, ``CTRL``
       back to defaults in both domains, a packet at e5 answered, prefetching
       goes on.
   * - ``+test=reset_both``
     - Both resets together, and with either released first.
     - Lookups and training start only after the sweep and the first copy of
       every station, an access in the first accepted cycle of each port.
   * - ``+test=ring_regs``
     - Every register of every station read and written, back-to-back writes
       to one register, unknown addresses and stations, other opcodes,
       invalid cycles.
     - Answers, ERROR cases, pass-through, IDs, write in use within 16 ring
       cycles, snapshots never mixed, every counter after drain.
   * - ``+test=training_loop``
     - A tight two-branch loop in the retire stream with lookups on the same
       banks, then its predictions.
     - Merge results, ``footprints_closed``, ``writebacks``,
       ``writeback_drops``, ``forced_grants``, later hits with the trained
       lines.
   * - ``+test=sweep_miss``
     - A lookup in the first accepted cycle after the sweep, an entry written
       twice by training and then read.
     - The first lookup misses, the second write replaces the first.

The runs cover the findings of the design review as its table lists them.

Figures
=======

``+test=workload`` prints the figures that the sign-off limits read:

.. list-table:: Figures
   :header-rows: 1
   :widths: 40 20 40

   * - Printed as
     - Goal
     - Meaning
   * - ``FIGURE lookups_per_100_cycles N``
     - at least 198
     - table reads granted to lookups a 100 cycles
   * - ``FIGURE prefetches_per_100_cycles N``
     - at least 198
     - prefetch transfers a 100 cycles
   * - ``FIGURE latency_cycles N``
     - at most 12
     - largest first-line latency, counted as the specification says

Other simulations
=================

Two short simulations have scripts of their own, which follow the testbench.

* A four-state simulation of the netlist and of the RTL through both resets
  checks that no control output (``pf_valid``, ``ring_out_valid``) and no
  state that drives one is unknown after reset.
* A scan shift simulation shifts a pattern through each of the sixteen chains
  in the shift mode and checks it at ``scan_out``.

Sign-off
========

Sign-off runs the testbench on the RTL and on the netlists, measures coverage
and inserts mutants into the RTL. Mutants run from the first landing whose
testbench passes, and every survivor gets a better test. Coverage counts from
RTL freeze on. Equivalence, clock-domain crossings, timing at SS and FF in
both modes, the power grid and IR drop, and DRC and LVS are sign-off checks,
not testbench runs.

Status
======

No run is recorded in this version of the plan. Results, with what failed or
went unchecked, go into ``runs/``.
