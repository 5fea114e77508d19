1 GHz grade: release 1.1 measured at 1.000 ns
============================================

Before any change for the 1 GHz grade we timed release 1.1 at a 1.000 ns
``clk`` in two ways, both with the grade's functional constraints
(``constraints/1ghz/func.sdc``, every budget at its absolute value), at commit
a5cfc9b, where ``grade/`` was still empty.

* Routed. Release 1.1's final layout with the sign-off's own extraction
  (``signoff run signoff/lemon_ipf_eco1.toml --only parasitics,slack``), timed
  by ``flow/measure_period.tcl`` one corner a session, propagated clocks.
* Placed. Release 1.1's RTL synthesized at 1.000 ns and placed with release
  1.1's layout settings (no SLVT, ``flow/grade_1ghz_measure.tcl``), with ideal
  clocks that reach each register at the arrival it has in release 1.1's
  routed tree (``MEASURE_LATENCIES``, 10,846 of 10,849 clock pins matched by
  name). The port budgets count from the registers' mean, 294.5 ps for
  ``clk``. The early and late halves of the tree's variation are not kept, so
  this reads a few picoseconds kinder than a propagated tree.

Hold at FF on the routed layout is unchanged by the period: +10.1 ps, no
failing endpoint.

Routed layout at 1.000 ns
-------------------------

Setup at SS: worst -78.1 ps, total -23,955 ps, 888 failing endpoints in 16
groups. A group is a register name with its indices taken out.

.. list-table::
   :header-rows: 1

   * - Group
     - Failing
     - Worst (ps)
     - Start of the worst path
   * - ``u_expansion.g_entry[*].offset[*]``
     - 168
     - -78.1
     - ``u_lookup.hit_masks_0[107]``
   * - ``u_expansion.g_entry[*].rest[*]``
     - 491
     - -74.0
     - ``u_lookup.hit_masks_1[104]``
   * - ``u_expansion.g_entry[*].more[*]``
     - 14
     - -67.0
     - ``u_lookup.hit_masks_1[48]``
   * - ``u_expansion.g_entry[*].pair[*]``
     - 52
     - -66.4
     - ``u_lookup.hit_masks_1[104]``
   * - ``u_queue.head_line[*][*][*]``
     - 115
     - -48.7
     - ``pf_ready[0]``
   * - ``u_queue.head_valid[*][*]``
     - 1
     - -40.2
     - ``pf_ready[1]``
   * - ``u_training.mark_distance[*]``
     - 10
     - -36.8
     - ``u_training.pin_line[17]``
   * - ``u_queue.free[*][*]``
     - 9
     - -36.4
     - ``pf_ready[0]``
   * - ``u_station0/2/3.counter[*].count[*]``
     - 8
     - -34.0
     - the stations' ``inc_reg``
   * - ``u_expansion.g_entry[*].u_static_gate.u_icg`` (gating check)
     - 4
     - -31.9
     - ``u_lookup.hit_masks_1[114]``
   * - ``u_expansion.g_entry[*].next[*]``
     - 10
     - -28.7
     - ``u_lookup.hit_masks_1[104]``
   * - ``u_training.trn_index[*]``
     - 3
     - -6.1
     - ``u_training.trn_bank[0]``
   * - ``u_lookup.bank_wdata[*]``
     - 1
     - -2.3
     - ``u_lookup.u_bank3.rdata[25]``
   * - ``u_expansion.g_entry[*].u_lines_gate.u_icg`` (gating check)
     - 2
     - -2.0
     - ``u_lookup.hit_masks_1[104]``

The expansion entries are three quarters of the failing endpoints. Their worst
path runs from a hit mask flop through its ECO 1 mask gate and 18 more cells,
nearly all RVT, and is captured 48 ps earlier than it is launched. The queue
group is the ``pf_ready`` path of the plan, and the stations' 32-bit counters
are new at this period.

The worst ``pf_ready`` paths in four parts (cells and the wires that they
drive; the input arrives at 818.5 ps, the 500 ps budget after the registers'
mean):

.. list-table::
   :header-rows: 1

   * - Path
     - Port buffer
     - Hold cells
     - Tree
     - Multiplexer
     - Slack
   * - ``pf_ready[0]`` to ``head_line[0][1][32]``
     - 51.1 ps (1)
     - 68.7 ps (2)
     - 102.9 ps (2)
     - 229.4 ps (4)
     - -48.7 ps
   * - ``pf_ready[1]`` to ``head_valid[1][2]``
     - 47.3 ps (1)
     - 99.3 ps (3)
     - 38.2 ps (2)
     - 259.3 ps (5)
     - -40.2 ps

Two of the hold cells sit on the trunk ahead of the port buffer. The
"multiplexer" of ``head_line`` is four cells deep because synthesis built the
load condition of the flop (``OR4``, ``AO32``, inverter) from ``pf_ready``
and chose with it afterwards. ``head_valid`` has no late select in the RTL
and takes ``pf_ready`` through seven gates.

Placed at 1.000 ns
------------------

With the release's insertion delays the placed netlist reads worst -18.1 ps,
one failing endpoint (``u_lookup.bank_wdata[130]`` from the bank 3 read data),
after repair of slew and load only. That is within 5% of the period. The
``pf_ready`` paths read +93.1 ps (``head_line[1][1][13]``) and +88.1 ps
(``free[0][3]``), with no hold cells yet, 61 to 91 ps of tree and 200 to 250
ps of multiplexer. The gap between the two measurements is what the tree's
skew, the hold cells and the extracted wires took in release 1.1, so the work
is in the layout after placement as much as in the RTL.

Synthesis alone estimated -92.2 ps (``u_expansion``, from
``u_station1.u_ctrl_crossing.dst_data[2]``, that is ``skipped_slots``),
-64.5 ps (``u_training``) and -53.6 ps (``u_queue``). Its estimate does not
track the layout, as at 900 MHz.

Not measured here: hold of the placed netlist, which has no tree, and the
shift mode, which does not depend on the functional period.
