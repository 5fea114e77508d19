ECO 2: the reset race shown on release 1.1
==========================================

Before the RTL fix was judged, the new cases of ``eco2/tb.patch`` were run on
release 1.1's RTL (the frozen RTL with ``eco/*.patch``, the ECO 2 bench on
top) at 1.111 ns and at 1.000 ns, then on the fixed RTL (``eco2/rtl.patch``
added) at both periods.

The cases
---------

The ``reset_both`` run keeps every case and check it had and adds 13 cases
at its end. In each, both pins overlap and ``rst_n`` is released first while
``ring_rst_n`` stays low 400 ns, far past e261, so that a stale control copy
can show. ``ring_rst_n`` falls within the six ring cycles (48 ns) before
``rst_n`` rises, one draw in each 16 ns third of that span, and each case
starts at a random phase of ``ring_clk``. Every draw is ``$urandom``, which
gate simulation reseeds. The last case releases the ring first, which cannot
race.

.. list-table::
   :header-rows: 1

   * - Cases
     - ``rst_n`` low
     - ``ring_rst_n`` low
   * - 3 a width, ``rst_n`` first
     - two ``clk`` periods, 12 ns, 20 ns, 40 ns
     - 400 ns
   * - 1, ring first
     - 400 ns
     - 16 ns, falling 8 ns before to 40 ns after ``rst_n``

Lookups run one a cycle and miss. Eight retired targets each mark their own
line: four between e261 and the ring release, where only a stale copy lets
training run, and four after the copies have landed. After each case the
bench reads every counter over the ring and expects 4 closed footprints, 4
write-backs and 0 in all the others, the first lookup after the ring release
and within 12 ring cycles plus 3 of it (the bound of the existing clk-first
case), and station 1's ``CTRL`` at its default.

Release 1.1's RTL
-----------------

Simulator runs over seeds 1 to 50 at each period. Every run failed, every
seed in at least one case:

.. list-table:: Failing cases of 50, by third of the fall offset
   :header-rows: 1

   * - ``rst_n`` low
     - 1.111 ns
     - 1.000 ns
   * - two periods
     - 0 / 3 / 43
     - 0 / 0 / 12
   * - 12 ns
     - 0 / 4 / 50
     - 0 / 0 / 24
   * - 20 ns
     - 0 / 4 / 50
     - 0 / 0 / 46
   * - 40 ns
     - 0 / 2 / 49
     - 0 / 2 / 49
   * - ring first
     - 0
     - 0

Every failing case gives the same three errors, for example at 1.111 ns::

    BENCH ERROR reset_both clk first, rst_n low 2.222 ns, ring_rst_n falling 9.229 ns before it: counter footprints_closed reads 8, expected 4
    BENCH ERROR reset_both clk first, rst_n low 2.222 ns, ring_rst_n falling 9.229 ns before it: counter writebacks reads 8, expected 4
    BENCH ERROR reset_both clk first, rst_n low 2.222 ns, ring_rst_n falling 9.229 ns before it: first lookup from cycle 6942, expected after the ring release in cycle 7031 and by cycle 7120

Lookups and training both start at e261 from the stale copy while
``ring_rst_n`` is still low. What decides the race is the time u from the
fall of ``ring_rst_n`` to the rise of ``rst_n``, not the width. At 1.111 ns
every failing case has u under 19 ns, and 149 of the 151 cases with u under
12 ns failed. The limit is the ring's a3 (up to 24 ns after its pin), where
its reset clears the request, less the clk domain's four edges to e4. With
both pins falling together u is the width, which is the "shorter than about
13 to 21 ns" of the specification's timeline. At 1.000 ns the ring period is
exactly eight clk periods, so the bench's clocks keep one phase, fewer phases
are tried, and the short widths fail less often. The existing 20 ns case
also failed on 3 of 50 seeds there, as in runs record 26.

The sign-off's bench on release 1.1's RTL (``signoff run`` with ``-D eco1=``
a copy, ``--only lock,design,bench``) failed ``reset_both`` at 1.111 ns with
12 errors, one case of each width (offsets after ``rst_n``'s fall of +1.5,
+10.7, +6.3 and +38.7 ns), and at 1.000 ns with 13, the existing 20 ns case
among them. Its gate simulation on release 1.1's routed netlist failed
``reset_both`` from every start.

The fixed RTL
-------------

On the fixed RTL all 650 new cases passed at each period over 50 seeds, and
so did the whole run. The sign-off's bench passed all 12 runs at both
periods (16 of 16 items), and its gate simulation passed all 12 runs from
every start on the synthesis of the fixed RTL.

Two mutants of ``ipf_cdc_handshake`` were applied by hand to copies of the
fixed RTL:

.. list-table::
   :header-rows: 1

   * - Mutant
     - 1.111 ns
     - 1.000 ns
     - Sign-off bench, its seed
   * - asynchronous clear of ``req`` taken out
     - caught on 19 of 20 seeds
     - caught on 19 of 20 seeds
     - caught at both periods
   * - ``clear_n`` taken out of ``start``
     - survives on 20 of 20
     - survives on 20 of 20
     - not run

The first is caught mostly by the 40 ns cases, where ``rst_n`` falls first
and a request raised meanwhile stays high until the ring's a3. Seed 16
escapes it at both periods. The second survives, and no zero-delay test can
catch it: while ``clear_n`` is low the clear already holds ``req`` at 0, so
the term changes only the loads of the hold register at the ring's a1 and
a2, when no request is up, and the next transfer after the ring's e4 loads
it again. The term keeps the hold register still while a destination may be
resolving a request that the clear cut short, which the qualified-crossing
rule asks for and which only timing, not a zero-delay simulation, can show.
It stays listed as a weakness of the bench.

Run time
--------

.. list-table::
   :header-rows: 1

   * - Figure
     - Locked bench
     - With the new cases
   * - ``reset_both``, simulated
     - 5.5 us
     - 18 us (16,322 cycles at 1.111 ns, 17,516 at 1.000 ns)
   * - all 12 runs, simulated
     - 85 us
     - 97 us (1.111 ns), 92 us (1.000 ns)
   * - ``reset_both`` on RTL in the sign-off's bench
     - 0.05 s
     - 0.09 to 0.15 s
   * - all 12 runs on RTL in the sign-off's bench
     - 0.96 s
     - 0.70 to 0.85 s
   * - ``reset_both`` in gate simulation, 8 repeats
     - 9.2 s
     - 10.1 s

The machine was shared during these runs, and gate-level speed varied about
fourfold (2.7 to 14.7 us of simulated time a second), so only the simulated
times compare cleanly. The budget of the run is kept in simulated time: at
most 20 us and 20,000 ``clk`` cycles at either period, each new case held to
2,500 cycles by its watchdog (it takes 850 to 1,000). On RTL that is at most
0.3 s of the bench's 40 s. In gate simulation it is at most 35 s for the
eight repeats even at the slowest speed seen.

Not run here: the sign-off's coverage and mutants on the patched bench
(runs record 30 has them), and the second mutant through the sign-off's
bench. The simulator and the sign-off's simulator draw different offsets for
the same seed, and both sets are given above.
