1 GHz grade on release 1.3's RTL
================================

The grade's patch no longer applied after ECO 2's, because its hunk of
``ipf_ring_station.sv`` rewrote all port lines of ``u_ctrl_crossing``, which
ECO 2 also changes. It was regenerated on the ECO 1 and ECO 2 sources, with
the same content: the ``hold_data`` port of the crossing, the copies of
``skipped_slots`` and of the retire line's region bits, and the late selects
of the queue. ``make 1ghz-source`` now applies ``eco/*.patch``, then
``eco2/*.patch``, then ``grade/*.patch``, and the grade's equivalence
reference is the synthesis of release 1.3's RTL (``build/eco2/synth``).

We built the grade again from synthesis instead of applying the ECO 2 script
to release 1.2's grade. That layout is a synthesis result too, the script
finds its cells by release 1.1's netlist names, and a fresh run lets
placement, the clock tree and hold repair see the four new flops at 1 GHz.
``make eco2-synth 1ghz-finish THREADS=8`` took 97 seconds from the grade's
sources to its GDS, with the grade's settings unchanged::

    cts: WNS 23.3 ps at SS, TNS 0.0 ps, hold 10.1 ps at FF, 25.6 ps at SS
    route: routed, WNS 24.3 ps at SS, TNS 0.0 ps, hold 13.2 ps at FF
    eco: routed design, WNS 29.1 ps at SS, hold 13.7 ps at FF, 0 slew or load violations
    finish: 52961 placed cells without taps, fill and macros: 45441 logic, 974 clock tree, 1664 hold cells, 4430 repair buffers, 452 port buffers

Sign-off runs
-------------

The first sign-off run (``build/signoff/ghz-try1``) ran the locked bench on
the fixed RTL at 1.000 ns. Every run passed, ``reset_both`` included, and
the only failures were the five rows of ``signoff/pending`` under which
nothing failed any more. The rows were removed. The second run
(``build/signoff/lemon_ipf_1ghz``), with the bench cases of ``eco2/tb.patch``
and ``--record``, ended ``SIGNOFF PASS lemon_ipf_1ghz: 29 passed``, with no
pending row. The own checks (``make own-checks-1ghz``) passed 8 of 8, the
clear path at 372.5 ps among them.

.. list-table:: The grade in release 1.2 and release 1.3
   :header-rows: 1

   * - Figure
     - Release 1.2 (runs record 27)
     - Release 1.3
   * - setup at SS (1.000 ns), hold at FF
     - +32.1 ps, +10.7 ps
     - +43.6 ps, +13.4 ps
   * - hold at SS and TT
     - +31.7 ps, +21.0 ps
     - +40.5 ps, +21.5 ps
   * - hold cells
     - 2,161
     - 1,664
   * - power at TT in the workload
     - 52.98 mW
     - 52.73 mW
   * - static IR drop, VDD and VSS
     - 1.50%, 1.50%
     - 1.56%, 1.57%
   * - SLVT share of cells
     - 1.90%
     - 2.34%
   * - cell area
     - 8,221.7 um2
     - 8,189.1 um2
   * - placed cells without taps, fill and macros
     - 52,929
     - 52,961
   * - clear path, ``ring_rst_n`` to the clk-domain synchronizers, SS
     - no clear
     - 372.5 ps (bound 1.0 ns)
   * - bench at 1.000 ns, coverage, mutants
     - ``reset_both`` fails, the rest open
     - 12 of 12 runs, lines 99.8%, branches 99.6%, 30 of 30 and 19 of 20
       (the known survivor, open footprint 7's clock-gate enable)

The better slack and the 497 fewer hold cells come from a new run of the
same flow and settings on a netlist with four more flops and a few gates,
which moves placement as a whole. Where the hold cells went was not
analysed; the sign-off's hold figures above are the ones that count.
