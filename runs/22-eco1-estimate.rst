ECO 1: cell estimate and goals before the first run
===================================================

ECO 1 adds the slot limit (station 1 ``CTRL[2:1]``, ``skipped_slots``) to the
routed layout of release 1.0 as a netlist patch. Before the first ECO run we
counted the cells that ``flow/eco1.tcl`` adds, from its netlist edits alone
(the edit step with ``ECO1_EDIT_ONLY=1`` on the release-1.0 database, commit
of this record), and set the goals of the ECO's sign-off configuration from
that count.

.. list-table:: Cells of the patch, before repair and hold cells
   :header-rows: 1

   * - Part
     - Cells
     - How
   * - new flops
     - 6
     - ``ctrl_reg``, ``hold`` and ``dst_data`` bits 2:1 of station 1, scan flops
   * - load and reset gates
     - 9
     - per bit an OR2 and an OAI22 for the ring register, an OAI22 for the
       hold and the destination register, one shared inverter of ``start``
   * - read-back
     - 8
     - address-zero AND4 pair, AND3 with ``addressed``, READ inverter, and per
       bit an OAI22 select and an AO21 into the output register
   * - decode of k
     - 3
     - NAND2 (k != 0), INV (k[1]), NOR2 (k = 3)
   * - decode buffers
     - 12
     - one BUFx4 for each half of the 32 flops of a slot and hit
   * - masking gates
     - 192
     - one OR2 on the inverted output of each mask flop of slots 1 to 3
   * - empty-hit qualification
     - 94
     - per hit four 32-input AND trees of 11 cells, an OA22, an OA211 and the
       OR2 on ``hit_valid``
   * - total
     - 324
     -

The count is above the design review's floor of about 220, because the
empty-hit qualification needs its own view of each slot: a slot is empty when
all of its 32 mask bits are 0, and a masked slot counts as empty. The edit step
touched 616 nets: the 324 new output nets and 292 existing nets whose pins
change (the mask flop outputs, the ``hit_valid`` outputs, the station 1 nets
that the new gates read, the clock leaves and scan enables of the new flops,
and the scan links that the new flops join).

Goals of ``signoff/lemon_ipf_eco1.toml``, set before the first run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Estimate
     - Goal
     - Margin
   * - ``cells_added``
     - 324
     - at most 400
     - 76 cells (23%) for hold cells on the new scan links and paths and for
       repair buffers
   * - ``cells_removed``
     - 0
     - 0
     - none: repair may add and resize, never remove
   * - ``cells_moved``
     - 0
     - 0
     - none: start cells are locked while the new ones are legalized
   * - ``nets_rerouted``
     - 616
     - at most 1,850
     - three times the touched nets, for neighbours that the detailed router
       rips up and routes again
