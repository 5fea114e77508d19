Low-power derivative: power by group and the logic savings
==========================================================

Every figure here is the sign-off's power in the testbench's workload at TT
(``test=workload``, mode func, the final netlist with its parasitics), from
``signoff run signoff/lemon_ipf_lp.toml --only power`` on each layout, split
by ``flow/power_groups.py``. The report's macro power holds the Liberty part
of every macro and the locked macro power of the limits (21.2 mW: four
256x64 at 1.5, four 256x128 at 3.0 and four register files at 0.8 mW); the
script takes the Liberty part of the footprint and register-file macros from
the per-instance table and leaves the rest as the locked part. Clock tree,
flops and other logic are the report's clock, sequential and combinational
power. Release 2.1's column is ECO 3's development sign-off (runs record 38),
whose figures release 2.1's run repeated.

.. list-table:: Power by group (mW)
   :header-rows: 1

   * - Group
     - Release 2.1
     - Bank change
     - Read-data clock gate
     - Macro clock buffers
   * - footprint macros (12, then 8)
     - 12.461
     - 8.314
     - 8.324
     - 8.324
   * - of it leakage
     - 1.547
     - 1.031
     - 1.031
     - 1.031
   * - filter and queue macros
     - 5.631
     - 5.630
     - 5.631
     - 5.631
   * - locked macro power
     - 21.200
     - 21.200
     - 21.200
     - 21.200
   * - clock tree
     - 2.737
     - 2.603
     - 2.474
     - 2.329
   * - flops
     - 4.832
     - 4.813
     - 4.216
     - 4.218
   * - other logic
     - 3.078
     - 2.976
     - 3.136
     - 3.107
   * - total
     - 49.939
     - 45.536
     - 44.980
     - 44.808

Each column adds one change to the one before it, and each was laid out
from floorplan to GDS in the ``rows`` arrangement (runs record 40) before its
power run. The goal is at most 46.0 mW.

The bank change
---------------

With one 256x64 and one 256x128 macro a bank reads its 192 bits with two
clock edges instead of three. The footprint macros fell by 4.15 mW, of which
0.52 mW is leakage. That saving is the kit's views' figure and no more: the
views charge 1.345 pJ for every edge on a macro clock pin and 128.9 uW of
leakage a macro whatever its width, so four fewer macros save four macros'
leakage and a third of the clock edges. A real 256x128 macro would draw more
for each access than a 256x64 and leak about twice as much, so the 0.52 mW of
leakage would not be saved on silicon, and the access energy would shrink by
less than a third. The four fewer macro clock gates and their buffers came
with it: the macro clock path cells (the buffer before each gate, the gate
and the buffer at the macro pin) fell from 0.275 to 0.215 mW. Clock tree and
other logic fell by 0.24 mW together, the layout having 1,482 hold cells
against the second base's 1,677.

The read-data clock gate
------------------------

The report's flops by register showed the four banks' read-data registers
(756 flops after synthesis dropped constant bits) at 0.858 mW, the largest
group of flops that load every cycle. The macros change their output only at
a read and hold it until the next, so a register loaded every cycle takes
a new value only in the cycle after a read. ``lp/rtl.patch`` now gives each
bank's register a clock gate whose enable is a flop of ``ce & !we``, opened by
``scan_en`` in shift. From the first read of a bank on, the register holds the
same value in every cycle as before; before it, both are unknown. Nothing
changes at the ports, and no other register changes. The read-data flops fell
from 0.858 to 0.256 mW, and the total by 0.556 mW: flops -0.597, clock tree
-0.129 (the leaf buffers behind the four gates), other logic +0.160 (the
layout of a new netlist, with 1,752 hold cells against 1,482).

The macro clock buffers
-----------------------

``flow/cts.tcl`` puts a buffer before each macro clock gate and one between
the gate and the macro pin, each driving one pin a few micrometres away, and
the base's setting makes both BUFx12f. In ``flow/lp.tcl`` they are BUFx4, the
smallest clock buffer of the tree. These 32 cells fell from 0.199 to
0.114 mW and the clock tree by 0.145 mW, the rest being the taps' wires into
smaller inputs; the total fell by 0.172 mW. The tree builder then clocked the
macros 13 to 56 ps ahead of the registers' mean instead of 40, and 126 hold
cells went on macro inputs instead of 44; the sign-off timing of this layout
is in runs record 42.

Not taken
---------

- ``u_queue.head_line`` (252 flops, 0.295 mW) loads through a multiplexer
  every cycle. A clock gate would need ``pf_ready`` in its enable, and that
  input arrives 500 ps into the cycle.
- ``u_training.mark_distance`` (128 flops, 0.252 mW) loads every cycle, and
  its next value differs from its value even in cycles where nothing reads it.
  A gate would change the register's values, which the derivative must keep.
- Leakage of the logic is 0.02 mW at TT; a Vt swap by slack would save nothing
  that counts here.

The three changes are the derivative's only power changes. The goal was met
at the first routed layout (45.536 mW), so no attempt is pending.
