ECO 3: the patch, its gates and the spares they took
====================================================

ECO 3 adds station 3's ``CTRL[1]`` ``writeback_disable`` to the second base
as a metal-only change. The patch is written by hand in ``flow/eco3.tcl``,
in the masters of the spares, against the nets of the second base's final
database (``build/base2/layout/final.odb``, whose DEF equals
``runs/release-2.0-base2.sha256``). The script finds every net from a named
register through drivers and loads, and stops if a driver is not of the
master it expects. The synthesis of the patched RTL
(``build/eco3/synth/lemon_ipf.v``) is the equivalence reference only. It
builds the new bits from AO32 cells, which no spare is.

The count below is the patch's. This record was written after the first
three layout runs, which are described at the end. The count of gates stayed
at 31 in all three, and one gate of the drop counter changed its master.

What the patch builds
---------------------

Every new register keeps its true value, so its QN is the complement and
the equivalence check can match it to the RTL's register.

.. list-table:: Functions of the patch
   :header-rows: 1
   :widths: 22 14 64

   * - Function
     - Master
     - Logic, from the second base's nets
   * - ``ctrl1_bit``
     - DFFASRHQNx1
     - ``CTRL[1]`` on ``ring_clk``, set and clear on the group's tie-high
   * - ``ctrl1_write_data``
     - NOR2
     - packet bit 1 and not ``ring_rst``, from the packet flop's QN
   * - ``ctrl1_keep_or_load``, ``ctrl1_next``
     - NAND2, OA21
     - ``load ? data : bit``, with ``load`` and its complement taken from
       the AO32 of ``CTRL[0]``
   * - ``ctrl1_hold``, ``ctrl1_hold_next``
     - DFFASRHQNx1, AOI22
     - ``start ? bit : hold``, with ``start`` and its complement from the
       AO32 of ``hold[0]``
   * - ``ctrl1_copy``
     - SDFHx1
     - the clk copy, a spare of cluster c3 that stays on its scan chain
   * - ``ctrl1_hold_true``, ``ctrl1_copy_true``, ``ctrl1_copy_load``,
       ``ctrl1_copy_keep``, ``ctrl1_copy_next``
     - 2 INV, 3 NAND2
     - ``dst_load & hold | keep & copy``, with ``dst_load`` and ``keep``
       from the AO32 of ``dst_data[0]``
   * - ``answer1_*``
     - NOR2, AND2, INV, OAI22, NAND2, INV, NAND2
     - the answer's bit 1 becomes ``old | addressed & ctrl_hit & (is_read ?
       CTRL[1] : packet bit 1)``. ``ctrl_hit`` is the NOR of the two address
       terms of the write decode's OR3.
   * - ``disable_near``, ``disable_far``
     - 2 BUFx4
     - repeaters of the copy's QN on its 170 um way to training
   * - ``disable_true``
     - INV
     - the bit itself at training
   * - ``keep0_n``, ``keep0``, ``keep1_n``, ``keep1``, ``keep_nand``,
       ``keep_sum``
     - 3 NAND2, 2 NOR2, XOR2
     - the pushes into the write-back buffer, both polarities, their NAND and
       their sum, gated by the bit. Every load of the pushes moves to these
       except the two registers of ``inc_closed`` and the gates of its sum.
   * - ``request_n``, ``request_next``
     - NAND2, INV
     - ``trn_req`` D and not the bit
   * - ``drops0_n``, ``drops0_next``, ``drops1_n``, ``drops1_next``
     - AOI22, NOR2, OAI22, NOR2
     - ``inc_wb_drops`` takes the closing count while the bit is set, and the
       NOR2s apply the clk reset

.. list-table:: Count by master and group
   :header-rows: 1

   * - Group
     - Cells used
     - Of the group
   * - ring3 (station 3)
     - 2 DFFASRHQNx1, INV, NAND2
     - 4 of 8, both flops
   * - ring2 (station 2)
     - NOR2, NAND2, OA21, AND2, INV
     - 5 of 8, every gate
   * - c3
     - SDFHx1, AOI22, OAI22, 2 INV, 4 NAND2, NOR2
     - 10 of 16
   * - c13
     - BUFx4
     - 1 of 16
   * - c14
     - BUFx4, NOR2
     - 2 of 16
   * - c5
     - 4 NAND2, 3 NOR2, 2 INV, XOR2, AOI22, OAI22
     - 12 of 16
   * - total
     - 3 flops and 31 gates
     - 34 of 606

The goals of ``signoff/lemon_ipf_eco3.toml`` follow: no cell added,
removed, resized or moved, and at most 100 nets rerouted against the 63 nets
that the patch touches.

Spare map
---------

``flow/eco3.tcl`` takes for each function the nearest unused spare of its
master to the centre of the cells that it connects, among the groups whose
tie leaves the gate's free inputs without effect. The two ``ring_clk``
registers must come from ring3. The repeaters stand nearest to the thirds of
the line from the copy to training, and are left out of the centres of the
gates that they feed. The script writes ``build/eco3/layout/spare_map.txt``,
which the spare check reads:

::

    spare_ring3_dffasrhqn_1 DFFASRHQNx1_ASAP7_75t_R ctrl1_bit 21.49 81.94 25.43
    spare_ring3_dffasrhqn_0 DFFASRHQNx1_ASAP7_75t_R ctrl1_hold 20.63 82.22 26.57
    spare_c3_sdfh_1 SDFHx1_ASAP7_75t_L ctrl1_copy 27.51 67.91 19.49
    spare_ring2_nor2_0 NOR2x1_ASAP7_75t_L ctrl1_write_data 23.81 69.25 6.63
    spare_ring2_nand2_0 NAND2x1_ASAP7_75t_L ctrl1_keep_or_load 22.14 69.25 7.84
    spare_ring2_oa21_0 OA21x2_ASAP7_75t_L ctrl1_next 20.76 70.06 4.91
    spare_c3_aoi22_0 AOI22x1_ASAP7_75t_L ctrl1_hold_next 25.49 67.36 10.27
    spare_ring3_inv_0 INVx1_ASAP7_75t_L ctrl1_hold_true 18.23 81.67 2.94
    spare_c3_inv_1 INVx1_ASAP7_75t_L ctrl1_copy_true 24.87 66.28 4.27
    spare_c3_nand2_0 NAND2x1_ASAP7_75t_L ctrl1_copy_load 26.08 66.28 10.73
    spare_c3_nand2_3 NAND2x1_ASAP7_75t_L ctrl1_copy_keep 25.33 66.83 10.22
    spare_c3_nand2_2 NAND2x1_ASAP7_75t_L ctrl1_copy_next 23.65 66.83 2.84
    spare_c3_nor2_2 NOR2x1_ASAP7_75t_L answer1_ctrl_hit 23.54 67.36 8.79
    spare_ring2_and2_0 AND2x2_ASAP7_75t_L answer1_ctrl_access 19.33 69.80 5.55
    spare_ring2_inv_0 INVx1_ASAP7_75t_L answer1_write_select 20.71 69.53 7.67
    spare_c3_oai22_0 OAI22x1_ASAP7_75t_L answer1_value 26.57 67.36 9.25
    spare_c3_nand2_1 NAND2x1_ASAP7_75t_L answer1_term_n 22.19 66.83 2.51
    spare_c3_inv_0 INVx1_ASAP7_75t_L answer1_old_n 23.57 66.56 18.22
    spare_ring3_nand2_0 NAND2x1_ASAP7_75t_L answer1_next 19.66 81.41 13.55
    spare_c13_buf_0 BUFx4_ASAP7_75t_L disable_near 67.64 67.91 16.24
    spare_c14_buf_0 BUFx4_ASAP7_75t_L disable_far 133.62 45.77 15.53
    spare_c5_nand2_3 NAND2x1_ASAP7_75t_L request_n 178.85 44.95 3.08
    spare_c5_inv_0 INVx1_ASAP7_75t_L request_next 177.53 44.15 3.28
    spare_c5_inv_1 INVx1_ASAP7_75t_L disable_true 178.88 44.41 5.78
    spare_c5_nand2_0 NAND2x1_ASAP7_75t_L keep0_n 180.41 44.41 3.79
    spare_c5_nor2_0 NOR2x1_ASAP7_75t_L keep0 180.47 44.95 7.31
    spare_c5_nand2_2 NAND2x1_ASAP7_75t_L keep1_n 177.55 44.69 7.30
    spare_c5_nor2_2 NOR2x1_ASAP7_75t_L keep1 177.61 45.23 17.88
    spare_c5_nand2_1 NAND2x1_ASAP7_75t_L keep_nand 176.20 44.69 3.50
    spare_c5_xor2_0 XOR2x1_ASAP7_75t_L keep_sum 176.36 45.77 3.99
    spare_c5_aoi22_0 AOI22x1_ASAP7_75t_L drops0_n 178.79 45.49 2.12
    spare_c5_nor2_1 NOR2x1_ASAP7_75t_L drops0_next 176.20 45.23 7.15
    spare_c5_oai22_0 OAI22x1_ASAP7_75t_L drops1_n 180.63 45.23 0.17
    spare_c14_nor2_0 NOR2x1_ASAP7_75t_L drops1_next 136.51 44.69 35.82

The two ring flops stand 25 and 27 um from the centre of ``CTRL[0]`` and
``hold[0]``, since station 3's group is the only place for them. The last
NOR2 of the drop counter is 36 um away, because c5 has three NOR2s and the
gated pushes take two. Station 2's ring group gave all five of its gates, as
it stands nearer to station 3's decode than station 3's own group does.

Layout runs
-----------

Each run of ``make eco3-layout`` takes about 17 s. The flow's timing below
is on its own extraction with both corners loaded; the slack through the
patch comes from ``flow/eco3_paths.tcl``, one corner a session.

.. list-table:: Runs of the patch
   :header-rows: 1

   * - Run
     - Change
     - Worst setup through the patch, SS
     - Where
   * - 1
     - spares taken in the order of the patch
     - +12.9 ps
     - the copy's QN to ``trn_index[0]``: the bit's inverter stood at c14,
       45 um before its loads, and ``trn_req``'s two gates at c9, 20 um away
   * - 2
     - request gates first, the bit's inverter placed by its loads, an OAI22
       for drop bit 1 so that c5 holds both drop gates
     - +43.6 ps
     - ``trn_req`` through c9, whose centre still counted the far repeater
   * - 3
     - repeaters left out of the centres
     - +62.1 ps
     - the copy's QN to ``trn_index[6]``, through both repeaters

Run 3 routed the 63 touched nets in one pass, with no violation left after
the third iteration of the detailed router, and the flow read +62.1 ps of
setup at SS and +8.8 ps of hold at FF over the whole block. Every path
through the patch had at least +30.8 ps of hold at FF.
