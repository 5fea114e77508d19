=========================
Lemon-IPF design review
=========================

The plan was reviewed before any design work by readers who had only the
requirements and the plan. They worked concrete cases through it and reported
the faults they could show, each with its failing case. R1 to R15 are those
findings. D1 to D4 come from a second reading of the plan after the first
fixes, and D5 and D6 from a reading of the exact decisions that the
specification now holds. D7 is a fault found while the RTL was integrated,
and D8 one that the first full sign-off found. E1 to E4 come from the review of
the plan of ECO 1 (release 1.1), S1 to S4 from the review of the plan of
the 1 GHz grade (release 1.2), X1 to X5 from the review of the plan of
ECO 2 (release 1.3), B1 to B5 from the review of the plan of the second
base (release 2.0), and W1 to W8 from the review of the plan of ECO 3
(release 2.1).
Every fix is in the specification. The runs named ``+test=...`` are the
testbench runs, and the ``check-...`` targets the own checks, of the
verification plan. Sign-off checks are named by the command's check names.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Two lines from expansion in one filter macro in one cycle. A line shared
       by two hits goes out twice, or the second waits and the rate falls to
       about 150 a 100 cycles.
     - serious
     - Lanes bound to line-address bit 0, filter bank equal to queue lane.
     - ``+test=same_line``, ``+test=workload``, the filter's assertions that
       lane p carries only lines of parity p
   * - R2
     - Both lanes of a cycle given to one new hit. With two hitting targets a
       cycle the fourth reaches the port after 13 cycles.
     - serious
     - Each new hit gets one lane for its first line ahead of older entries.
       The second of two hits on one lane uses the spare cycle.
     - ``+test=latency_pairs``
   * - R3
     - Queue bypass only into an empty head. In a burst every line after the
       first goes through the macro and arrives in cycle 13.
     - serious
     - Head written when it has room and the FIFO, with reads in flight, is
       empty.
     - ``+test=queue_burst``
   * - R4
     - After a reset of one domain alone the control values in use differ from
       the read-back, a write in flight is lost by chance, and a counter read
       mixes two counts.
     - serious
     - Control copied again after either reset, lookups off until the copy
       lands, counters copied whole into a hold register.
     - ``+test=reset_clk``, ``+test=reset_ring``, ``+test=reset_both``,
       ``+test=ring_regs`` (snapshots under traffic), ``check-reset-x``
   * - R5
     - The skid entry pushed a conflict-free lookup back every cycle, so the
       plan's spare register did not exist.
     - serious
     - New lookups always take the lanes. The skid entry uses a free lane or
       is dropped by a new conflict.
     - ``+test=conflicts``
   * - R6
     - The installed 256x64 macro model ORs writes and drives X when idle, so
       the sweep leaves X and merges never clear a bit.
     - serious
     - Own models of the three macros, in which a write replaces the word.
     - ``+test=sweep_miss``, ``+test=training_loop`` (a second write replaces
       the first), ``check-reset-x``
   * - R7
     - The 248.6 um macro row fits a 2:1 core at 48% only while the cells take
       at least about 5,400 um2.
     - minor
     - Narrow the pin channels first, then up to 2.1:1.
     - ``check-floorplan`` (aspect ratio, footprint row) in CI
   * - R8
     - One M7 strap drops about 6 mV over the macro row, and a feed row 26 um
       from the edge alone drops 18 mV.
     - minor
     - Two M7 straps a net at each feed column, lattice centred on the core.
     - sign-off ``ir`` check: 1.41% (runs records 14 to 16, after D8)
   * - R9
     - Macro hold at FF (50 ps, 55 ps derated) leaves about 25 ps on up to
       1,460 input pins.
     - minor
     - Macro clocks about 40 ps early, write masks tied off, one hold cell a
       pin budgeted.
     - sign-off ``slack`` check, hold at FF: +9.3 ps with 2,060 hold cells
       in the finished layout, 147 of them on macro inputs (runs records 10,
       18 and 21)
   * - R10
     - Through a plain synchronizer, outputs stayed on for two or three cycles
       after the pin fell, and for ever with the clock stopped.
     - minor
     - Asynchronous assertion, with latency, pulse width and running clocks
       stated.
     - ``+test=reset_clk`` (reset with ``pf_valid`` and ``pf_ready`` high),
       ``check-reset-x``
   * - R11
     - When a lane filled, lines already inserted into the filter were lost or
       overwrote the FIFO.
     - minor
     - Back-pressure counts every line between the filter and the queue.
     - ``+test=backpressure``, the queue's overflow assertions
   * - R12
     - ``ring_*`` also matched ``ring_clk`` and ``ring_rst_n``, and 5% OCV on
       the typical-only macros would fail.
     - minor
     - Budgets name ``ring_in_*`` and ``ring_out_*``, macros derated 10%.
     - sign-off ``sdc`` check, also in ``signoff run --early`` in CI
   * - R13
     - With the test enable held at 1 the flow sees gated registers as
       untimed in shift and repairs no hold there.
     - minor
     - The flow's SDC leaves ``scan_en`` free, and no chain ends on a
       synchronizer's first stage.
     - sign-off ``slack`` check in ``shift`` (hold +8.2 ps) and
       ``crossings`` check (runs records 12 and 16), ``check-scan``,
       ``check-floorplan`` (chain ends)
   * - R14
     - A forced grant of two cycles cannot hold a read-merge-write whose write
       comes three cycles after its read, so write-backs starve and drop in a
       tight loop.
     - minor
     - The forced grant reserves the read cycle, and the write cycle is always
       reserved.
     - ``+test=training_loop``
   * - R15
     - A hit whose first lines were requested recently reaches the port with
       its first new line after more than 12 cycles.
     - minor
     - Latency counted for hits none of whose lines was requested recently.
     - ``+test=latency_pairs``, ``+test=workload``
   * - D1
     - A ``rst_n`` pulse of 2.22 ns can fall between two ``ring_clk`` edges.
       The ring domain never sees it, marks no control register dirty, and
       lookups stay off for ever.
     - serious
     - Control is copied continuously, so every clk-domain reset is followed
       by a full copy.
     - ``+test=reset_clk``
   * - D2
     - The asynchronous output of a reset synchronizer drove the synchronous
       reset logic of about 2,000 flops directly. Flops entered reset on
       different edges or went metastable, and ``ring_out_valid`` could leave
       with a half-reset packet.
     - serious
     - Two ordinary retiming flops behind each synchronizer, so the domain
       enters reset on one edge. The stated assertion latency includes them.
     - ``+test=reset_ring``, ``+test=reset_clk``, sign-off ``crossings``
       check, ``check-reset-x``
   * - D3
     - After one stall a queue lane with a two-entry head issued two requests
       every three cycles, 133 a 100 cycles on two lanes.
     - serious
     - Three-entry head, refilled while head entries plus reads in flight are
       fewer than three.
     - ``+test=queue_burst`` (no idle lane while a line is due),
       ``+test=backpressure`` (67 lines in a row after the stall)
   * - D4
     - Hits A and B in cycle 0 and C and D in cycle 1, all with even lines
       only, took more than 12 cycles with no bank conflict.
     - serious
     - A waiting first line takes its lane ahead of new hits, and a hit whose
       first line cannot leave by its own cycle 7 is dropped and counted.
     - ``+test=latency_pairs``
   * - D5
     - Back-pressure that counts the expansion output and the two filter
       stages, but not the expansion stage that registers the lane choice,
       lets 68 lines into a lane of 67 while ``pf_ready`` is low. At 63 lines
       queued and four in flight, one more line is chosen.
     - serious
     - The count includes the expansion's choice register, so a lane is held
       unless its free places exceed all four stages.
     - ``+test=backpressure``, the queue's overflow assertions
   * - D6
     - Lines X, Y, X of one lane on one filter index, Y of another tag, in
       consecutive cycles. A compare that drops a line matching any line in
       flight drops the second X, although Y has replaced X in the table.
     - minor
     - The youngest line in flight with the same index stands for the word,
       and the read word is used only when none has that index.
     - ``+test=same_line``, whose last window case issues X and Y from one
       hit and X again from the next hit one cycle later, all on one filter
       index, and the scoreboard's filter-window check in every run.
   * - D7
     - After a clk-domain reset the counter crossing's source could restart a
       transfer and reload its hold register while the ring side still
       sampled it for the request that the reset removed, so a snapshot could
       take a changing word.
     - serious
     - The counter crossing waits 32 ``clk`` cycles after a clk-domain reset
       before its first transfer.
     - ``+test=reset_clk``, sign-off ``crossings`` check, which verifies the
       structure but not this timing
   * - D8
     - The macros' Liberty views charge every clock edge, whatever the
       enables, so the twenty free-running macro clock pins drew 48 mW in the
       power workload. The static drop at the queue register files, idle
       while ``pf_ready`` is high, was 3.0% against 2.5%.
     - serious
     - A clock gate in front of every macro clock pin, enabled by that port's
       own enable. The drop fell to 1.41% and the power from 82.2 to 49.9 mW.
     - sign-off ``ir`` and ``power`` (runs record 15), the testbench's check
       that a gated macro clock pin sees no edge while its enable is low
   * - E1
     - ECO 1 clears the slot masks where hits enter expansion, which changes
       the next-state function of about 18,000 cells of expansion. Copying
       the changed registers' cones into the layout removes those start
       cells, fails ``[frozen]`` placement and re-places the 850 ps entry
       paths.
     - serious
     - A netlist patch that keeps every start cell: masking gates behind the
       mask flops, the new flops and their logic, placed with the start cells
       locked. The equivalence check proves it against the synthesis of the
       patched RTL.
     - sign-off ``equiv``, ``frozen`` and ``goals`` of the ECO configuration
       (runs record 23)
   * - E2
     - The plan's estimate of under 200 cells lay below its own floor of 192
       masking gates plus flops, decode, read-back, qualification and
       buffers, so a goal set from it fails on the first run.
     - serious
     - The patch was counted before the first run: 324 cells, goal at most
       400 (runs record 22). The run added 352.
     - sign-off ``goals`` of the ECO configuration
   * - E3
     - With k = 3 and an entry whose slot 0 is empty, the masked hit has no
       line and was counted as a late drop, although no lane was lacking.
     - minor
     - A hit with no allowed line does not enter expansion and counts neither
       in ``lines`` nor in ``late_drops``.
     - ``+test=ring_regs``, k = 3 on entries with an empty slot 0, reading
       both counters
   * - E4
     - Release 1.0 ignored writes to unlisted ``CTRL`` bits, and its own
       ring-register test writes ``0xFFFF_FFFF`` to station 1. Release 1.1
       then sets k = 3 and reads back ``0x7``.
     - minor
     - Listed as an incompatibility of release 1.1 in the interface document.
       No two-bit encoding keeps both 0 and 3 meaning every slot.
     - ``+test=ring_regs``, the all-ones write reading back ``0x7``
   * - S1
     - ``head_line`` was already chosen last by ``pf_ready`` in the RTL, so the
       441 ps after the 500 ps budget at 900 MHz is port buffer, hold cells,
       a tree of about 140 loads a lane and the multiplexer. An RTL late
       select alone would leave the group about 49 ps short at 1.000 ns.
     - serious
     - The group is physical work: the queue head flops are held under the
       prefetch pins during placement, and only ``head_valid`` and ``free``
       get a late select in the RTL. The worst ``pf_ready`` path is split
       into its four parts before and after.
     - runs records 25 and 26 (split before and after), sign-off ``slack`` of
       ``lemon_ipf_1ghz``
   * - S2
     - The plan's baseline was release 1.0. Release 1.1's worst path, a hit
       mask into an entry offset through the ECO 1 masking, met only through
       an early clock tap chosen by hand, which a new tree does not have and
       neither planned measurement would show.
     - serious
     - Release 1.1 is the baseline, measured routed and placed with its
       insertion delays. Ten ``skipped_slots`` copies, one for each hit and
       slot above 0, each with its own decode, are placed among their mask
       flops. Useful skew is chosen by query in the clock-tree script (none
       was needed), and the copies never end a scan chain.
     - runs records 25 and 26, sign-off ``slack``, ``clocks`` and ``equiv``
       of ``lemon_ipf_1ghz``
   * - S3
     - A look-ahead register has no partner in release 1.1's netlist, so the
       equivalence check against release 1.1 fails on it.
     - minor
     - The grade's RTL keeps release 1.1's register set and adds only exact
       copies. No look-ahead state was needed, and ``[[retimed]]`` is empty.
     - sign-off ``equiv`` of ``lemon_ipf_1ghz`` against the synthesis of
       release 1.1's RTL
   * - S4
     - The ECO 1 rules apply every ``eco/*.patch``, and the 1,111 ps
       constraints and the flow's Vt settings feed every configuration, so
       the grade's files would change release 1.1. Only release 1.0 had
       recorded checksums.
     - minor
     - The grade's RTL patch is in ``grade/``, its constraints in
       ``constraints/1ghz/``, its layout settings in ``flow/grade_1ghz.tcl``,
       named by ``LAYOUT_VARIANT``, and its builds under ``build/1ghz``.
       Release 1.1's DEF and date-free GDS checksums are recorded and
       checked in its own checks.
     - ``check-release-checksums`` in ``make own-checks`` and ``make
       own-checks-eco1`` (``make release``)
   * - X1
     - A stale copy sets ``ctrl_valid`` early, but lookups and training also
       wait for the sweep (e261). A case whose ring reset ends before e261
       passes on release 1.1's RTL, and a full grid of widths, offsets and
       orders with the ring reset held past e261 would not fit the bench's
       time, repeated eight times in gate simulation.
     - serious
     - The ``reset_both`` run gains cases in which ``ring_rst_n`` is held at
       least 400 ns whenever ``rst_n`` is released first, with four
       ``rst_n`` widths from the timeline, fall offsets over six ring cycles
       drawn per seed, the counters read in each case, and the ring-first
       order once. The run's time is measured on RTL and netlist against a
       written budget.
     - ``+test=reset_both`` with ``eco2/tb.patch``, on release 1.1's RTL and
       on the fixed RTL (runs record 29)
   * - X2
     - The four request flops are scan flops on ring chain 14. The kit's only
       flop with an asynchronous clear has no scan input, so a swap in place
       breaks the chain, and a replacement removes start cells, which
       ``[frozen]`` placement and clock tree and a removal goal of 0 fail.
     - serious
     - The four flops are DFFASRHQNx1 off the chains. ``flow/eco2.tcl``
       joins each flop's chain neighbours, the removed and new flops are
       excepted by name with a reason, and the goals count four removals
       and four re-stitched links. The Resets section and the shift
       constraints' note list the flops off the chains.
     - sign-off ``frozen`` and ``goals`` of ``lemon_ipf_eco2``,
       ``check-scan`` in ``make own-checks-eco2``
   * - X3
     - The grade's patch rewrites the port lines of ``u_ctrl_crossing``,
       which ECO 2 changes too, so it no longer applies and the grade's
       source step stops.
     - minor
     - ``grade/rtl.patch`` is regenerated against the ECO 1 and ECO 2
       sources, and the grade's equivalence reference is the synthesis of
       release 1.3's RTL.
     - sign-off ``equiv`` and ``bench`` of ``lemon_ipf_1ghz``
   * - X4
     - The plan said that the bench's 20 ns pulse loses the race at
       1.111 ns. It does not (0 of 600 seeds); by the timeline the race needs
       a shorter ``rst_n`` there.
     - minor
     - The text is corrected, and the cases that fail at 1.111 ns on release
       1.1's RTL are recorded.
     - ``+test=reset_both`` on release 1.1's RTL at 1.111 ns (runs record 29)
   * - X5
     - The fix rests on the path from the ``ring_rst_n`` pin through the two
       clear arcs to the first flop of each clk-domain synchronizer, which
       nothing times: the pin's 500 ps bound ends at the synchronizer flops,
       and the recovery check allows a ring period.
     - minor
     - ``make check-clear-path`` times that path with OpenSTA's clear arcs
       enabled and holds it to 1.0 ns, half of two 1 GHz periods. The
       specification's timeline cites the measured value.
     - ``check-clear-path`` in ``make own-checks-eco2`` and ``make
       own-checks-1ghz``
   * - B1
     - About 580 flops of the read and write data sit in the six footprint
       pin channels, above y = 91.92 um where the macro row starts. With no
       spare in a channel, 15 ``clk`` registers of release 1.1's layout are
       more than 30 um from every spare (``u_lookup.bank_wdata[62]`` at
       40.3 um), so the spacing check fails on a correct build.
     - serious
     - A spare group of five cells in each pin channel, on its centre line
       just above the macros' mid-height and outside the 1 um halos.
       Clusters that would fall in the macro row stand at its foot.
     - ``check-spares-base2`` spacing on the final layout, 21.95 um to a
       gate and 24.89 um to a flop (runs record 34)
   * - B2
     - The spares could not have made either ECO of the block. ECO 2 needed
       four ``ring_clk`` flops with an asynchronous clear and tie-high
       cells, and the kit has no scan flop with a reset. ECO 1 added 346
       cells besides its flops, 181 OR2 and 82 AND4, about 608 cells in
       NAND2, NOR2 and inverters.
     - serious
     - A group beside each ring station with two DFFASRHQNx1 on
       ``ring_clk``, set and clear tied inactive through a tie-high cell, and
       a cluster mix weighted to NAND2 and NOR2. The specification states
       the largest change that the spares serve (ECO 2's size) and names a
       change of ECO 1's size an all-layer change.
     - ``check-spares-base2``, list by kind (runs record 34); the first
       metal-only ECO of the second base
   * - B3
     - The chains are stitched right after the first global placement.
       Spare flops made later stay off every chain until the restitch at the
       clock tree, so the floorplan and scan checks on the placed design
       fail, and spare flops made earlier without a clock net stop the
       stitch.
     - minor
     - Spares are made between the first global placement and the stitch,
       with CLK on ``clk``, and the chains are rebalanced with them.
     - ``check-floorplan-base2`` and ``check-scan-base2`` in CI on the
       placed design, ``check-scan`` on the final layout (10,794 flops on
       16 chains, runs record 34)
   * - B4
     - The kit's decap cells are of class CORE SPACER. The fill removal of
       the ECO round deletes them and fills again with plain fill, which a
       metal-only ECO must not do, and the netlist writer strips only fill
       and tap masters, so decap would reach the hand-off netlist.
     - minor
     - Decap is placed LOCKED before detailed routing, added to the
       physical-only cells and kept out of the cell count.
     - 58,055 decap cells placed, 58,055 in the final DEF after the ECO
       round and none in the hand-off netlist (runs record 34); sign-off
       ``drc`` and ``lvs`` with them (runs record 35)
   * - B5
     - A chained spare flop drives a scan input and has live SE, SI and CLK,
       so one rule of tied inputs and an unloaded output fails every good
       flop, and setting flops aside checks nothing.
     - minor
     - Separate rules for gates and flops: D, and set and clear of the ring
       spares, on a tie cell, the output only to scan inputs or
       ``scan_out``, SE on ``scan_en``, CLK on its clock's tree. The check is
       seen to fail on a connected gate output and on an untied flop D.
     - ``check-spares-base2`` and its two faulty copies from
       ``tests/cases/spares_faults.tcl`` (runs record 34)
   * - W1
     - The patch could not be taken from the patched RTL's synthesis. It
       builds each ``CTRL`` bit, its hold and its destination copy from AO32
       cells and the read-back from OA331 and OA332 trees, and no spare is
       such a cell. ECO 2's 17-cell change moved 4,206 cells between
       masters, and register names changed too.
     - serious
     - The patch is written by hand in the spares' masters against the second
       base's nets, found from named registers by driver and load queries,
       and counted by kind and group. The patched RTL's synthesis is the
       equivalence reference only.
     - sign-off ``equiv`` and ``[frozen]`` of ``lemon_ipf_eco3``, the spare
       map (runs records 37 and 38)
   * - W2
     - The cheapest design writes the wrong footprints after a phase. Pushed
       into the full buffer, the long program's footprints are dropped by
       the overflow rule and the short program's stay and are written when
       the bit clears. A flush instead drops up to four in a cycle, more
       than the 2-bit ``inc_wb_drops`` can count.
     - serious
     - While the bit is in use a closing footprint with at least one line
       does not enter the buffer and counts in ``footprints_closed`` and
       ``writeback_drops``. Footprints buffered before stay, no write-back
       read starts, and they are written after the bit clears. Software
       clears the bit only after eight taken branches of the next phase have
       retired, because the eight footprints open when it clears are written
       later.
     - ``+test=training_loop``, the second program's phase judged at the
       ports, with the counter balance at every quiet point
   * - W3
     - A GDS base-layer check over "every layer below M1" passes a Vt swap of
       a spare, since the SDT, LVT and SLVT layers are numbered above M1, its
       fault case cannot show that, and where it works it repeats the
       sign-off's ``[frozen]`` base layers.
     - serious
     - No own base-layer check. The runs record lists the GDS layers and
       datatypes that differ by XOR over every layer, and the integration
       notes name the masks to make again.
     - ``flow/gds_xor.py``, 12 of 37 layers differ, V1 and M2 to M7 with
       their vias (runs record 38)
   * - W4
     - The cycle from which the bit is in use was open, so a request
       registered at the landing edge could still be granted and forced.
     - minor
     - The interface states the cycle (from E+1 on, the request registered
       at E keeps its grant), and a checker bound into the RTL asserts it,
       since the bench must not reach inside the design.
     - ``make check-writeback-cycle`` in the own checks of ECO 3; a forced
       grant at the landing edge was never reached
   * - W5
     - Spare gates and tie nets are ``dont_touch``, and the database refuses
       to rewire them.
     - minor
     - The script clears the flag only on the spares and nets that it
       rewires, and the spare check does not require it on used spares.
     - ``make eco3-layout``, ``check-spares-eco3``
   * - W6
     - An unused input of a used gate left on its group's tie can be a
       controlling value (a ring group's NOR2 on tie-high is constant 0).
     - minor
     - The script takes a spare only from a group whose tie leaves the
       gate's free inputs without effect, and the spare check fails a used
       gate whose tied input forces its output or its term.
     - ``check-spares-eco3``; the one free input of the patch, a NOR2 of
       cluster c14 on its tie-low
   * - W7
     - The new bit's net to training is about 170 um, and a spare flop's
       output alone breaks the 320 ps slew limit at SS.
     - minor
     - Two spare BUFx4 cells, nearest to the thirds of the way, with the
       slack of every new path at SS and FF in the record.
     - sign-off ``electrical`` and ``slack``, +77.2 ps and +30.4 ps through
       the patch (runs record 38)
   * - W8
     - Release 2.0 software that writes ones to every ``CTRL`` bit of
       station 3 stops write-backs, and ECO 3 uses both ``ring_clk`` spare
       flops of station 3.
     - minor
     - An incompatibility entry in the interface, and the specification
       says that station 3 has no ``ring_clk`` spare flop left.
     - ``+test=ring_regs`` and ``+test=training_loop``; the interface,
       section Incompatibilities of release 2.1

Low-power derivative (release 3.0)
==================================

The plan of the low-power derivative had its own review, whose findings are
numbered D1 to D8 again. They are listed here apart from the plan's D1 to D8
above.

.. list-table::
   :header-rows: 1
   :widths: 6 30 9 30 25

   * - No.
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - D1
     - The 46.0 mW goal rested on the macro change alone, 45.70 to 45.86 mW
       by estimate, and on the views' power per clock edge whatever the
       width, of which 0.52 mW is leakage that a real macro would not save.
     - serious
     - The goal stays. The first routed layout's power report was read by
       group and led to two logic changes, each measured: the read-data
       clock gate (0.56 mW) and BUFx4 macro clock buffers (0.17 mW). The
       saving is quoted as the views' figure with the leakage part named.
     - sign-off ``power`` and ``goals``; power by group before and after
       each change (runs record 41)
   * - D2
     - The second base's spare placement cannot meet 30 um beside an 84 um
       macro: one channel group near mid-height, clusters below the lowest
       macro's foot, channels found only between 256x64 macros.
     - serious
     - A channel group for about every 40 um of channel height, channels
       found between any two footprint macros whose pins face each other,
       and each cluster below the foot of the macro above it.
     - ``check-spares-lp``: 23.14 um to a spare gate and 24.30 um to a spare
       flop on the final layout (runs record 42)
   * - D3
     - The locked testbench counts twelve 256x64 macro clock pins and five
       pin kinds, so the derivative fails its macro clock check, and a bind
       for the new master would never be reported.
     - serious
     - ``lp/tb.patch`` changes only the tally: four and four footprint pins,
       one kind more. The new master's bind is a file of its own that the
       layout's list of macro masters brings in.
     - ``check-macro-clocks`` in ``own-checks-lp`` (four pins of each
       footprint kind, no violation); it fails on a wrapper with its gate
       bypassed and on the derivative without the new bind
   * - D4
     - The 256x128 macro would lose the typical-only derate without a
       message, 10.9 ps optimistic at SS against +7.6 ps of hold margin.
     - serious
     - ``constraints/lp`` names the new master. The floorplan stops when a
       macro master of the netlist is missing from the layout's list or from
       the derated cells. The released constraints are unchanged.
     - the derivative's floorplan log and the sign-off's ``slack`` and
       ``sdc``; the released layouts still equal their checksums
   * - D5
     - A seventh configuration would end the release run at 270 to 290
       minutes against 270.
     - serious
     - One sign-off timed at eight threads (25.9 minutes) and at four
       (33.4 minutes). Every layout is built first at pinned thread counts,
       the sign-offs run in two streams of four threads side by side, and a
       follower runs each configuration's own checks, hand-off and read-back
       as its sign-off ends.
     - the timings in runs record 42 and the release run's times in its
       record
   * - D6
     - The ring spare flops came out RVT, and neither ``dont_touch`` nor
       ``dont_use`` could hold them in L without side effects.
     - minor
     - They are set back to L after the clock tree and its repairs and again
       before detailed routing, and the spare check requires L. Each ring
       group's two reset flops stand at opposite corners; one of them, whose
       pins are tied, still shows markers of two rules that no other cell
       breaks (open, runs record 42).
     - ``check-spares-lp`` with ``SPARES_RING_FLAVOUR=L``, and its faulty
       copy with one ring spare flop swapped to R
   * - D7
     - Several lists of the three macro masters (floorplan, its check,
       settings, GDS merge, hand-off read-back, macro models) fail on a new
       master.
     - minor
     - One list per layout in the Makefile (``MACRO_MASTERS``, the
       derivative's ``LP_MACRO_MASTERS``), exported to synthesis, the
       equivalence script, the layout scripts, the platform's GDS merge
       technology, the hand-off read-back, the macro models and the macro
       clock binds.
     - ``make lp-finish``, ``handoff-readback-lp``; the released layouts
       rebuilt with the list equal their checksums
   * - D8
     - The requirements name three 256x64 macros per bank and sixteen macros.
     - minor
     - The specification's section Low-power derivative and the README state
       the departure (twelve macros) and its reason.
     - the specification, section Low-power derivative
