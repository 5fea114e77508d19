First routed timing at sign-off
===============================

The first routed design with no router violations (committed RTL with seven
expansion entries, the filter pair moved 0.019 um west as in the record on
filter pin access) went through sign-off's slack, electrical and clocks checks
(``--only slack,electrical,clocks -j 4``, 52 minutes, most of it in the audit
of the constraints).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - electrical
     - PASS, 13 of 13 items
   * - clocks
     - PASS, 16 of 16 items
   * - slack, ``func``
     - setup +37.0 ps at SS, hold +10.0 ps at FF, +26.0 ps at SS
   * - slack, ``shift``
     - FAIL, hold -74 ps at SS, TT and FF, 14 endpoints

Shift-mode hold between the domains
-----------------------------------

All 14 misses run from a ``ring_clk`` register to the first stage of a
synchronizer in ``clk``'s domain, for example::

    fail hold/shift/SS: -0.074012 ns (at least 0),
      u_station1.u_count_crossing.ack$_DFF_P_/QN to
      u_station1.u_count_crossing.u_ack_sync.stage1$_DFF_P_/D

The ``ring_clk`` tree has a latency of about 165 ps at SS and ``clk``'s about
275 ps. In ``shift`` both clocks run at 10 ns from the same edge, so these
direct wires meet a capture clock over 100 ps later than their launch. The
first stages are scan flops (SDFHx1), and the kit's view keeps the hold check
on D with SE at 1, although the flop then takes its scan input and the D path
carries nothing. The flow constraints turn hold off between the two clocks, as
``func`` does, so no stage of the flow sees these paths.

The layout cannot mend this sensibly: either 14 chains of about six delay
cells, or a ``ring_clk`` tree slowed to ``clk``'s latency, which would only
move the problem to the paths from ``clk`` into ``ring_clk``. The ``shift``
constraints need the same hold exception between the clocks as ``func``, with
the reason that every flop on a chain takes its scan input in this mode. With
that line added to a copy of the constraints, the full sign-off was run (see
the record of the first full sign-off).

Flow timing against sign-off
----------------------------

The finishing stage first timed its database by a fresh extraction after
reading it from disk, and reported WNS +63.2 ps and FF hold -17.0 ps, while
the ECO stage, which reads the SPEF written in the routing session, reported
+20.9 ps and +8.7 ps. Sign-off's own extraction agreed with the SPEF. In the
fresh extraction the clock nets came out two to three times faster at FF
(``clkbuf_1_0__f_clk`` 11.6 ps against 28.9 ps from the SPEF and 29.7 ps at
sign-off). The routing session now writes the SPEF right after the database,
the ECO and finishing stages read that file, and the handoff views use the
final one. After the change the finishing stage reports +21.6 ps and +9.4 ps.

The constraints are also read again once wires are timed (after global
routing and after reading the SPEF), so that the register chosen as the
reference for the port budgets is the one nearest the mean on real wires, as
sign-off chooses it.

ECO round
---------

On this database the ECO stage found nothing to mend. To try its repair path
we forced a round with a hold margin of 20 ps on a copy: it added 3,147 hold
buffers, rerouted them with no violations in 23 seconds, and left FF hold at
+20.0 ps and setup unchanged. Ten more picoseconds of hold margin therefore
cost about 3,000 cells, and the margin stays at 10 ps, which sign-off
confirms with +10.0 ps.

Not checked here: the ``shift`` hold exception itself (it is not in the
committed constraints), TT hold in ``func`` beyond the slack summary, and the
flow on any other seed or thread count.
