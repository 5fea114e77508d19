Low-power derivative: choice of the macro arrangement
=====================================================

The derivative puts each footprint bank on one 256x64 macro (word 0) and one
256x128 macro (words 1 and 2). A 256x128 macro is 84 um of the core's
131.76 um, so release 1.0's row of twelve mirrored pairs along the north edge
does not carry over. A tall macro flush with the north edge reaches down to
49.92 um, below the register files' top at 55.78 um, so no tall macro may stand
over the register files (core x of about 103 to 163 um), and one at the west
end would stand beside the west edge's clock, reset and ring pins. Two
arrangements were laid out that keep every macro's pins facing a channel, each from the
same netlist (commit 74c36d3, the bank change alone, no power change yet):

``banks``
   Each bank's two macros mirrored on one 8 um channel, where the bank's whole
   read-data register can sit. Banks 0 and 1 stand west of the register files
   (short, tall, tall, short from x = 26 um), banks 2 and 3 mirror them in the
   east. The north edge above the register files stays free for the lookup
   logic.

``rows``
   The four tall macros in two mirrored pairs at the sides (from x = 44 um,
   mirrored in the east), and the four short macros in a row of two mirrored
   pairs over the register files. A bank's read-data register is split between
   a short and a tall pair's channel, and word 0, which the hit compare reads,
   comes from the centre.

Both were run with ``make lp-finish THREADS=8`` (``footprint_arrangement`` in
``flow/lp.tcl``; the ``banks`` layout at commit 74c36d3, ``rows`` with that
one setting changed), about 75 seconds each from floorplan to GDS. The power
is the sign-off's power group alone (``signoff run signoff/lemon_ipf_lp.toml
--only power``), the track use is ``flow/measure_risks.tcl`` on the final
database.

.. list-table:: The two arrangements on the same netlist
   :header-rows: 1

   * - Figure
     - banks
     - rows
   * - setup WNS at SS after global placement, after repair
     - -41.1 ps, +28.5 ps
     - +91.0 ps, +84.1 ps
   * - global route at placement: demand, overflow left
     - 761,847 (12.47%), none
     - 709,867 (11.62%), none
   * - spare cells, groups, farthest clk register from a target
     - 616, 46 (8 channel groups), 24.0 um
     - 558, 41 (6 channel groups), 23.8 um
   * - clock tree: register mean arrival at SS, hold cells at the tree
     - 301.4 ps, 1,149
     - 280.8 ps, 857
   * - placed cells at the end, hold cells among them
     - 54,112, 2,222
     - 52,646, 1,482
   * - setup and hold at the flow's last stage (SS, FF)
     - +63.6 ps, +8.0 ps
     - +30.8 ps, +10.8 ps
   * - M5, M6, M7 use over the footprint macros
     - 12.01%, 36.80%, 4.79%
     - 12.34%, 34.13%, 13.47%
   * - M6 and M7 use in the channels between them
     - 37.80%, 21.48%
     - 45.35%, 19.08%
   * - M2, M3, M4, M5 use in the south band of 10 um
     - 18.10%, 10.12%, 11.42%, 7.13%
     - 17.81%, 8.73%, 11.50%, 6.85%
   * - router violations left
     - 0
     - 0
   * - power in the workload at TT
     - 45.811 mW
     - 45.536 mW

The pictures are of the placed designs (``flow/picture.tcl`` on
``build/lp/layout/3_place.def``, cut to 32 colours):
``doc/images/lemon_ipf_lp_banks_place.png`` and
``doc/images/lemon_ipf_lp_rows_place.png``. In ``banks`` the logic spreads
into the open north centre and thins out under the west group, and the far
banks' hit data crosses half the core to the compare. In ``rows`` the lookup
logic packs under the short row between the tall pairs.

``rows`` was chosen. It timed 56 ps better at placement, needed a third fewer
hold cells and 7% less global-route demand, and drew 0.28 mW less, mostly in
other logic (2.98 against 3.14 mW) and the clock tree (2.60 against
2.69 mW). The upper layers are used about equally; ``rows`` puts more M7
over the tall pairs and more M6 in their channels, and both stay under half
the tracks. The south band is the same within half a point. The flow's last
stage gave ``banks`` the better setup figure (+63.6 against +30.8 ps), but
the worst path of ``rows`` there runs inside the expansion unit between two
registers of one entry, whose clock arrivals differ by 54 ps, and is no path
of the macros. This is also the arrangement that the plan's review sketched
(tall pairs at core x of about 41 to 101 and 164 to 225 um, short pairs over
the register files).

``flow/check_floorplan.tcl`` checks the chosen arrangement through the
variant: four macros of each master, pairs of one master (one bank in
``banks``) on a shared channel of 4 to 8.5 um, MY west and R0 east, flush
with the north edge, and the tall macros 40 um or more from the west edge and
clear of the register files. It fails on the ``banks`` layout when the
setting says ``rows`` (every pair of two masters), which is the check seen to
fail once on a wrong input.
