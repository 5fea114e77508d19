=========================
Lemon-IPF specification
=========================

This is the specification of Lemon-IPF at RTL freeze. The RTL was frozen at
commit fa68235, with ``EXPANSION_ENTRIES`` at 7, and the outline was derived
from that netlist: a core of 265.572 x 131.760 um in a die of
269.892 x 136.080 um (36,727 um2). Every later RTL change names its reason in
its commit. The one made so far puts a clock gate in front of each macro clock
pin, because the static IR drop failed sign-off without it.

The design
==========

Lemon-IPF is the instruction prefetcher that sits beside the fetch unit of
every core of a 96-core server processor. It watches the predicted taken
branches, folds their targets into a signature of recent control flow, and
looks that signature up in a footprint table. An entry of the table remembers
which 64-byte lines the program touched the last time it followed the same
path. Hits are expanded into line addresses, lines that were requested
recently are filtered out, and up to two prefetch requests a cycle go back to
the fetch unit. A training unit follows the retire stream and writes what the
program really touched back into the table. Control registers and event
counters hang on a slow register ring with a clock of its own.

The block is closed flat as one level, ``lemon_ipf``, on ASAP7 with routing on
M1 to M7 only. It holds about 50,000 cells and 16 SRAM macros.

Data flows through the block like this (cycle numbers are those of the lookup
pipeline below):

#. Up to two predicted targets a cycle arrive on the predict stream and are
   registered at the pins (cycle 0).
#. The signature unit folds both targets into the 32-bit predict signature in
   one cycle and forms one lookup key for each valid target (cycle 1).
#. The lookup unit arbitrates the four banks of the footprint table between
   two lookups and training, reads the entry and compares its tag
   (cycles 2 to 5).
#. The expansion unit turns every hit into line addresses and emits at most
   one even line and one odd line a cycle (cycles 6 and 7).
#. The filter drops lines that were requested recently (cycles 8 and 9).
#. The queue holds the lines of each lane and drives the prefetch port over
   valid/ready (cycles 10 and 11).
#. On the retire side, the training unit folds the retired targets into its
   own signature with the same hash, marks retired lines into up to eight open
   footprints, and writes each closed footprint back by read-merge-write into
   the bank its key selects.

Every line has a lane given by its address bit 0. Even lines use lane 0 and
odd lines use lane 1, through expansion, filter and queue, up to the port.

.. list-table:: Units
   :header-rows: 1
   :widths: 18 22 60

   * - Unit
     - Module
     - What it does
   * - signature
     - ``ipf_signature``
     - Pin registers of the predict stream, the predict signature and the
       lookup keys.
   * - lookup
     - ``ipf_lookup``
     - Bank arbitration, skid buffer, macro address registers, read-data
       registers, tag compare, confidence check, the initialization sweep.
   * - footprint table
     - ``ipf_footprint_bank`` (x4)
     - One bank of 256 entries of 192 bits in three 256x64 macros.
   * - expansion
     - ``ipf_expansion``
     - ``EXPANSION_ENTRIES`` entries that each hold one hit and emit its lines.
   * - filter
     - ``ipf_filter``
     - One direct-mapped table of recent lines for each lane, in a 128x64
       register file.
   * - queue
     - ``ipf_queue``
     - One FIFO for each lane, a 64x64 register file behind a three-entry flop
       head that drives the port.
   * - training
     - ``ipf_training``
     - Retire signature, eight open footprints, the write-back buffer and the
       read-merge-write.
   * - ring
     - ``ipf_ring_station`` (x4)
     - Control registers and counter snapshots on ``ring_clk``, with the
       clock-domain crossings.
   * - top
     - ``lemon_ipf``
     - Wiring, reset synchronizers, scan ports.

The ports are listed bit by bit, with their timing budgets and the outcome of
every collision, in the interface document. The groups are these.

.. list-table:: Port groups
   :header-rows: 1
   :widths: 16 44 12 14 14

   * - Interface
     - Ports
     - Clock
     - Budget
     - Edge
   * - predict stream
     - ``pred_valid[1:0]``, ``pred_target_0[47:0]``, ``pred_target_1[47:0]``
     - clk
     - input 450 ps
     - south, west part
   * - prefetch port
     - ``pf_valid[1:0]``, ``pf_line_0[41:0]``, ``pf_line_1[41:0]`` out,
       ``pf_ready[1:0]`` in
     - clk
     - 500 ps out and in
     - south, centre
   * - retire stream
     - ``retire_valid[1:0]``, ``retire_target_0[47:0]``,
       ``retire_target_1[47:0]``, ``retire_line_valid``, ``retire_line[41:0]``
     - clk
     - input 550 ps
     - south, east part
   * - ring
     - ``ring_in_valid``, ``ring_in_packet[47:0]``, ``ring_out_valid``,
       ``ring_out_packet[47:0]``
     - ring_clk
     - 4 ns in and out
     - west
   * - clocks and resets
     - ``clk``, ``rst_n``, ``ring_clk``, ``ring_rst_n``
     -
     -
     - west
   * - scan
     - ``scan_en``, ``scan_in[15:0]``, ``scan_out[15:0]``
     - both, in shift
     -
     - west

The predict and retire streams are registered at the pins before they are
used. ``pf_ready`` acts directly on the queue heads, and ``ring_in_*`` is
decoded by station 0 and registered in that station's output register, which
the 4 ns ring budget leaves ample time for. No path runs from an input port to
an output port without a register.

Addresses, signature and keys
=============================

A target is a 48-bit byte address. Its line address is ``L = t[47:6]``
(42 bits), the 2 KB region of a line is ``L[41:5]`` (37 bits) and the line in
its region is ``L[4:0]``. The trigger region of a target is ``t[47:11]``.
Bits 1 and 0 of a target are never read, by the fold or anywhere else.

One target is folded into 32 bits and shifted into the signature by six bits,
so that about the last six targets count::

   fold(t)     = t[33:2] ^ {4'b0, t[47:20]}
   next(sig,t) = {sig[25:0], 6'b0} ^ fold(t)

The predict signature ``psig`` and the retire signature ``rsig`` are 32-bit
registers that reset to 0 with the clk domain. In a cycle with valid slots,
slot 0 folds first and then slot 1. An invalid slot does not fold. The key of
slot 0 is the signature after slot 0, and the key of slot 1 is the signature
after slot 0 (when valid) and slot 1. The register keeps the value after every
valid slot of the cycle. Both signatures fold every accepted target whatever
the control bits say, so they stay in step while lookups or training are
switched off. Neither folds while the clk domain is in reset or sweeping. A
target is ignored when ``sweeping`` was high in its port cycle.

A 32-bit key K is split into the bank, the index and the tag.

.. list-table:: Key split
   :header-rows: 1
   :widths: 20 20 60

   * - Field
     - Bits
     - Use
   * - bank
     - ``K[1:0]``
     - one of the four banks
   * - index
     - ``K[9:2]``
     - one of 256 entries of the bank
   * - tag
     - ``K[31:10]``
     - 22 bits stored in the entry and compared on lookup

Footprint entry
===============

An entry holds a tag, a two-bit confidence count and four region slots. Slot 0
is the 2 KB region of the trigger target and slots 1 to 3 are the next three
distinct regions that were touched. Each slot has a 32-bit line mask, and
slots 1 to 3 have a 12-bit two's-complement region offset from the trigger
region. The entry is three 64-bit words, one in each macro of the bank, and a
write always writes all three, because the footprint macros have no write
mask.

.. list-table:: Entry format
   :header-rows: 1
   :widths: 15 15 20 50

   * - Word
     - Macro
     - Bits
     - Field
   * - 0
     - head
     - ``[0]``
     - valid
   * - 0
     - head
     - ``[22:1]``
     - tag
   * - 0
     - head
     - ``[24:23]``
     - confidence
   * - 0
     - head
     - ``[36:25]``
     - ``off1``
   * - 0
     - head
     - ``[48:37]``
     - ``off2``
   * - 0
     - head
     - ``[60:49]``
     - ``off3``
   * - 0
     - head
     - ``[63:61]``
     - zero
   * - 1
     - second
     - ``[31:0]``, ``[63:32]``
     - ``mask0``, ``mask1``
   * - 2
     - third
     - ``[31:0]``, ``[63:32]``
     - ``mask2``, ``mask3``

As one 192-bit vector the entry is ``{word2, word1, word0}``. Slot 0 has offset
0 by definition. A slot is present when its mask is not zero, and a slot whose
mask is zero is stored with offset 0.

The lines of a hit with trigger region R are found like this. Slot s covers
the region ``R_s = R + sext(off_s)`` (modulo 2^37), and every set bit b of
``mask_s`` gives the line ``{R_s, b}``. The line's lane is ``b[0]``. For
example, a hit in region ``0x1000`` with ``off1 = -1`` and ``mask1 = 0x0000_0006``
gives the lines ``{0x0FFF, 1}`` on lane 1 and ``{0x0FFF, 2}`` on lane 0.

Lookup pipeline
===============

Cycle 0 is the cycle in which a target is valid at the predict port. Every
cycle boundary below is a register.

.. list-table:: Lookup pipeline
   :header-rows: 1
   :widths: 10 20 70

   * - Cycle
     - Unit
     - Work
   * - 0
     - signature
     - Pin registers capture ``pred_*``.
   * - 1
     - signature
     - Fold, hash to bank, index and tag. Lookup requests registered (valid,
       key, trigger region).
   * - 2
     - lookup
     - Bank arbitration. Macro chip enable, write enable and address registered.
   * - 3
     - footprint table
     - Macros sample the address at the end of the cycle.
   * - 4
     - lookup
     - Read data registered beside the macros.
   * - 5
     - lookup
     - Lane select, tag compare, confidence check. Hit registered.
   * - 6
     - expansion
     - Lane choice. The first line of each new hit may bypass the entries, one
       lane each.
   * - 7
     - expansion
     - Line addresses formed and registered.
   * - 8
     - filter
     - Filter macros sample the read index at the end of the cycle.
   * - 9
     - filter
     - Compare with the read word and with the lines still being inserted. Pass
       registered.
   * - 10
     - queue
     - Line written into the head, or into the macro FIFO.
   * - 11
     - queue
     - ``pf_valid`` high at the port.

A target whose lookup hits without a bank conflict reaches the port with the
first line of its hit in cycle 11, or in cycle 12 when that line had to wait
one cycle for its lane in expansion. The limit is 12 cycles, so the spare cycle
is spent on the second of two hits that want the same lane, and no register may
be added on this path without giving a cycle back elsewhere.

The latency figure is the cycle in which ``pf_valid`` first shows a line of the
hit minus the cycle in which its target was valid. It is counted for hits
whose lookup was not delayed by a bank conflict and none of whose lines was
requested recently, with ``pf_ready`` high on both lanes and at most one
line in the hit's lane from its target's cycle on. Such a lane passes its
line at the edge at which the next one is written, so the bound holds at full
rate. A backlog left by a stall stays while lines keep arriving one a cycle,
and a hit's first line then waits behind it.

Bank arbitration and the skid buffer
====================================

The lookup unit has two lookup lanes, and each bank takes at most one access a
cycle. In cycle 2 the arbiter sees the new lookups N0 (slot 0) and N1 (slot 1),
the skid entry S, the training request T (bank, index and a force flag), and
the write reservation W, which is the bank written by the write-back granted
three cycles earlier. It serves them in this order, each step seeing the banks
and lanes taken by earlier ones:

#. The training write W takes its bank.
#. A forced T takes its bank when the bank is not W's. Training never
   requests a bank that has a write-back in flight, so in practice a forced T
   always gets its bank.
#. N0 takes its bank when it is free, and is rejected otherwise. N1 follows.
#. S goes out when fewer than two new lookups were granted and its bank is
   free.
#. An unforced T takes its bank when it is still free.
#. The youngest rejected new lookup (N1 before N0) enters the skid buffer.
   Every other rejected new lookup, and S when it stayed and is displaced, is
   dropped and counted in ``skid_drops``. Every rejected new lookup counts one
   ``bank_conflicts``.

A conflict-free lookup is therefore never delayed, and the predict stream is
never stalled. Granted lookups take the lookup lanes oldest first (S before N0
before N1), and the hits of a cycle keep that order, so hit 0 is older than
hit 1.

A hit is a lookup whose word 0 is valid, whose tag is equal and whose
confidence is at least ``min_confidence``. Misses produce nothing.

New lookups are gated by ``lookup_on = lookup_enable & ctrl_valid &
!sweeping`` (``ctrl_valid`` of all four stations) in the signature cycle only.
A lookup that got past cycle 1 is arbitrated and completes even when
``lookup_on`` falls behind it. In a cycle 2 in which ``lookup_on`` is low, the
skid entry is not issued and is dropped without being counted, and the
youngest rejected new lookup is dropped without being counted instead of
entering the skid buffer. A second rejected lookup of that cycle still counts
one ``skid_drops``, and every rejected lookup still counts one
``bank_conflicts``.

Training requests do not depend on ``training_on``. The write-back buffer
requests as long as it holds a footprint, so a buffered write-back finishes
after training is switched off. No training grant is given while
``sweeping`` is high.

Expansion
=========

Each expansion entry holds one hit and emits its remaining lines. The unit
emits at most one line a lane a cycle, one even line on lane 0 and one odd line
on lane 1, at any ``EXPANSION_ENTRIES`` from 4 to 12 (7 in this version).
Within a hit the lines of one lane are emitted in slot order 0 to 3 and, within
a slot, in ascending bit order. The first line of a hit is the first line of
the lane that the hit was given.

Every cycle the lanes are chosen in this order:

#. A lane whose back-pressure condition (below) fails is held and takes
   nothing.
#. Waiters go first. There is at most one waiter a lane, a new hit of the
   previous cycle that could not get its lane. The waiter takes its lane and
   emits its first line. A waiter whose lane is held is dropped and counted in
   ``late_drops``.
#. The new hits of the cycle (up to two) are assigned to the lanes still free
   and not held, each only to a lane of a parity it has lines of. The
   assignment places as many hits as possible. Among equal choices hit 0 takes
   lane 0 rather than lane 1, and hit 0 is placed rather than hit 1. A lone
   hit takes lane 0 when it has lines of both parities. A new hit
   that gets no lane becomes the waiter, for the next cycle, of a lane of its
   parity that has no waiter (lane 0 first, hit 0 choosing first). If there is
   none, the hit is dropped and counted in ``late_drops``.
#. The lanes still free and not held go to the entries. On each lane the
   oldest entry (by allocation) with a remaining line of that lane's parity
   emits its next line.

A hit that emitted its first line is given an entry for its remaining lines,
if it has any, and the entry can emit from the next cycle on. When two hits
need an entry in one cycle, they take entries in hit order, a waiter before a
new hit and the older waiter first. A waiter holds its whole hit until it
emits. A new hit that has no line at all is dropped and counted in
``late_drops``. From release 1.1 such a hit does not enter expansion and is
not counted (section ECO 1: slot limit).

An entry is free when it has no remaining line, and an entry that emits its
last line in the cycle of an allocation already counts as free. A hit takes
the lowest-numbered free entry. When every entry is busy, the oldest entry is
replaced and its remaining lines are lost. ``entry_evictions`` counts only
replaced entries that still had lines, which by this rule is every one. In a
sustained burst of hits the older entries can get no lane, and they are
evicted and counted.

The waiter rule bounds latency at 12. For example, with hits A and B in
cycle 0 and C and D in cycle 1 that all have even lines only, A takes lane 0
in its cycle 6 and B waits and goes out in its cycle 7. In the next cycle B
holds lane 0, so C becomes the waiter and goes out in its own cycle 7. D finds
no free waiter place and is dropped and counted. Without the rule C and D
would reach the port after more than 12 cycles with no bank conflict.

While ``expansion_enable`` is 0, new hits are ignored and not counted. From
release 1.1, ``skipped_slots`` (k) clears the lines of slots above 3 - k of
every new hit at this point, before the lanes are chosen.

Back-pressure
-------------

A lane is held unless ``q_free_p > busy_p``, where ``q_free_p`` is the number
of free places in queue lane p and ``busy_p`` is the number of lane-p lines
between the lane choice and the queue. Four registers can hold such a line:
the expansion stage that registers the choice (valid in cycle 7), the
expansion output register (cycle 8), the filter read stage (cycle 9) and the
filter pass register (cycle 10). All values are taken from registers, so the
line chosen now plus at most four in flight always find a place. A lane is
therefore never held while it has five free places. The count must include
the expansion's own choice register. Counting only the output register and the
two filter stages lets 68 lines into the 67 places when ``pf_ready`` stays
low.

Filter
======

Each lane has its own filter macro, which is a direct-mapped table of 128
words. A line L of lane p has the index ``L[7:1]`` and the tag ``L[41:8]``
(34 bits). A word holds the tag in ``[33:0]`` and valid in ``[34]``, and its
other bits are zero.

The filter behaves exactly like this. The lines of a lane are checked in lane
order. A line passes when the word at its index is not valid with its tag.
Every passing line is then written into its word, replacing what was there.
Lines that do not pass are dropped and counted in ``filter_drops``. While
``filter_enable`` is 0 every line passes and is still written.

The read index is sampled at the end of cycle 8 and the word is compared in
cycle 9. The insert is driven from the pass register, so the macro holds a
passing line from the end of its cycle 10. The lines that passed in the two
previous cycles are not yet visible to the read, and the compare takes them
from the pass register and one register behind it. The youngest of these with
the same index stands for the word, and the read word is used only when
neither has the same index. For example, with X and Y on the same index and of
different tags in two cycles, followed by X again one cycle later, the second
X passes, because Y replaced X in the table.

The two lanes never meet in one filter macro, because a line's lane is its
address bit 0. Each filter macro therefore sees at most one read and one
insert a cycle, and the same line can never be on both lanes.

Queue
=====

Each lane has a head of three flop entries, of which entry 0 drives
``pf_valid[p]`` and ``pf_line_p``, and a 64-word FIFO in the lane's macro.
A lane holds 67 lines, and their order is kept exactly.

* A passing line goes into the head when the head holds fewer than three lines
  and the FIFO, counting reads in flight, is empty. Otherwise it is written
  into the FIFO.
* A FIFO read starts when head entries plus reads in flight are fewer than
  three and the FIFO holds a written word. The word lands in the head in the
  next cycle.
* The macro is never read at the edge that writes the same word. Because of
  the back-pressure count this cannot happen, and an assertion checks it.
* ``pf_valid[p]`` is high while the head holds a line, and a transfer takes
  place at a rising edge of ``clk`` with ``pf_valid[p]`` and ``pf_ready[p]``
  both high.
* ``q_free_p = 67 - (head entries + FIFO words + reads in flight)``, from
  registers.

The head has three entries because a FIFO read takes one cycle to land. With
two entries and the refill rule "fewer than two", a lane that had stalled once
issued only two lines every three cycles while it drained the FIFO, which is
133 requests per 100 cycles on two lanes. With three entries a read is always
in flight while one line leaves, so each lane issues one line a cycle, also
after a stall. The capacity of 67 is the 64 FIFO words plus the three head
entries.

Training
========

The pin registers capture ``retire_*`` at the end of the port cycle, and
``sweeping`` and ``training_on`` are sampled with them. The events of one
retire cycle are processed in this order: target slot 0, target slot 1, then
the retired line. A cycle's retired line is therefore marked into the
footprints opened by that cycle's targets. In hardware the region differences
are formed in the cycle after the port cycle and the masks change in the cycle
after that, which gives the same result.

Open footprints
---------------

Eight open footprints are held in flops. A retired target t folds into
``rsig`` and opens a new footprint with key ``rsig`` (after t), trigger region
``t[47:11]``, all masks zero and slots 1 to 3 unused.

A retired line L marks every open footprint F, including those opened in the
same cycle. With ``d = L[41:5] - F.region`` (37 bits, two's complement):

* When d is zero, bit ``L[4:0]`` of ``mask0`` is set.
* Otherwise, when a used slot s of 1 to 3 has ``off_s = d``, the bit is set in
  ``mask_s``.
* Otherwise, when d lies in -2048 to 2047 and a slot is unused, the lowest
  unused slot takes ``off = d`` and the bit is set.
* Otherwise nothing is marked.

While ``training_on`` is low, targets still fold ``rsig`` but open nothing,
and lines mark nothing.

Closing
-------

An open footprint is closed only when a target needs its place. When all
eight are in use, the oldest by opening is closed before the new one opens,
and two targets in one cycle close the two oldest in turn. Footprints are not
closed by time, and they stay open while training is switched off. A reset of
the clk domain discards them without closing.

A footprint closed by a target has every line of earlier cycles marked, but
not the line of its own closing cycle, because that line is processed after
the targets. A closed footprint whose masks are all zero is discarded. Any
other one enters the four-entry write-back buffer and counts one
``footprints_closed``. The closings of port cycle c enter the buffer at the
end of cycle c+2.

A footprint counts as buffered until its read is granted. A grant frees its
place before the closings of the same cycle are entered. When the buffer
would then hold more than four, the oldest buffered footprints are dropped to
make room and counted in ``writeback_drops``.

Read-merge-write
----------------

The buffer issues in closing order, and only its oldest footprint can request.
The request carries the bank and index of the footprint's key. For a grant in
cycle g the timing is this.

.. list-table:: Write-back pipeline
   :header-rows: 1
   :widths: 15 85

   * - Cycle
     - Work
   * - g
     - Read granted, address registered at the end of the cycle.
   * - g+1
     - Macros read at the end of the cycle.
   * - g+2
     - Read data registered.
   * - g+3
     - Merge. The write takes its bank first in arbitration (W), and the write
       is registered at the end of the cycle.
   * - g+4
     - Macros write at the end of the cycle. ``writebacks`` counts one.

At most one write-back is in flight a bank. The buffer does not request a
bank again before cycle g+4, so a second write-back to the same entry reads
the result of the first. The oldest footprint counts the cycles in which it
requests without a grant. After 16 such cycles its next request carries force
and takes its read cycle ahead of new lookups (``forced_grants`` counts a
grant with force). The count restarts whenever the oldest footprint changes,
by a grant or a drop. The write cycle is always reserved by step 1 of the
arbitration.

Note that when two footprints close every cycle, a buffered footprint is
displaced before it has waited 16 cycles, so forced grants do not happen
under that load. They happen when closings are rarer than the bank conflicts
that hold the oldest footprint back.

The merge of a stored entry E with a closed footprint F is this:

* When E is valid and ``E.tag = F.tag``, the confidence becomes
  ``min(E.conf + 1, 3)`` and ``mask0`` becomes ``E.mask0 | F.mask0``. Then
  each present slot s of F, in order 1 to 3, goes into the present slot j of E
  with ``off_j = off_s`` (the masks are ORed), or else into the lowest slot of
  E whose mask is zero, where slots filled earlier in this merge count as
  present. A slot of F that finds no place is dropped.
* Otherwise the entry is replaced by F, with valid 1, F's tag, confidence 1,
  and F's offsets and masks.

A lookup of an entry that a write-back is rewriting in nearby cycles sees
either the old or the new entry. The order is free.

Memories
========

.. list-table:: Macros
   :header-rows: 1
   :widths: 20 18 8 16 38

   * - Group
     - Macro
     - Count
     - Size (um)
     - Use
   * - footprint table
     - ``fakeram_256x64`` (1RW)
     - 12
     - 16.72 x 42.0
     - four banks of three, behind ``ipf_sram_1rw_256x64``
   * - filter
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - 8.36 x 33.6
     - one a lane, behind ``ipf_sram_1r1w_128x64``
   * - queue
     - ``fakeregfile_64x64`` (1R1W)
     - 2
     - 8.36 x 28.0
     - one a lane, behind ``ipf_sram_1r1w_64x64``

Every simulation uses the project's own models of the three macros, in
``model/``. In them a write replaces the word, a read returns the word as it
was before a write at the same edge, read data holds until the next read, and
the contents start unknown. The installed behavioural model of the 256x64
macro ORs a write into the old word and drives X while idle, so it cannot
clear a bit and is not used. The register files' write masks are tied to all
ones in the wrappers. The design uses read data only in the cycle after its
read.

Each macro clock pin runs only in cycles with an access on its port. The
wrappers put a clock gate in front of every clock pin, enabled by the port's
own enable (``ce`` of a 256x64 macro, ``ren`` for ``rclk`` and ``wen`` for
``wclk`` of a register file), and ``scan_en`` opens every gate. With
``scan_en`` low, a macro clock pin therefore never sees a rising edge while
its enable is low. The macros' Liberty views charge 1.345 pJ for each edge on
a clock pin, whatever the enables, which is 2.4 mW a pin at 900 MHz. Without
the gates the twenty clock pins drew 48 mW in the power workload, more than
the locked macro powers and the logic together, and the static drop at the
queue register files was 3.0% against the limit of 2.5%. A gated macro that
is not accessed draws only its locked power, so the queue's register files,
which stay idle while ``pf_ready`` is high, draw almost nothing in the
workload.

Initialization sweep
--------------------

Macro contents are random after power-up and survive a reset, so after every
reset of the clk domain an initialization sweep writes zero into every
footprint entry and every filter word. It takes 256 cycles. In sweep cycle i
all twelve footprint macros are written at index i, and for i below 128 both
filter macros too. While the domain is in reset or sweeping, predict and
retire traffic is ignored (no fold, no lookup, no training) and ``pf_valid``
is low. The queue macros need no sweep, because the queue never reads a word
that it has not written.

Register ring
=============

Four stations on ``ring_clk`` form a chain: ``ring_in``, station 0 (lookup),
station 1 (expansion), station 2 (filter and queue), station 3 (training),
``ring_out``. Each station registers the packet, so a packet valid on
``ring_in`` in ring cycle k is on ``ring_out`` in cycle k+4.

.. list-table:: Ring packet
   :header-rows: 1
   :widths: 20 20 60

   * - Bits
     - Field
     - Values
   * - ``[47:44]``
     - opcode
     - 1 READ, 2 WRITE, 9 READ_ACK, 10 WRITE_ACK, 15 ERROR
   * - ``[43:40]``
     - station
     - 0 to 3
   * - ``[39:32]``
     - register address
     - see the register map
   * - ``[31:0]``
     - data
     - register value

A station answers a packet whose opcode is READ or WRITE and whose station
field equals its own number, in place, keeping the station and address
fields.

* A READ of a known address becomes READ_ACK with the register value.
* A WRITE of a writable address updates the register's implemented bits and
  becomes WRITE_ACK with the new value.
* A WRITE of a read-only or unknown address and a READ of an unknown address
  become ERROR with data 0.

Every other packet passes unchanged, and invalid cycles pass as invalid.

.. list-table:: Register map (every station)
   :header-rows: 1
   :widths: 18 14 10 58

   * - Address
     - Name
     - Access
     - Contents
   * - ``0x00``
     - ``CTRL``
     - RW
     - control bits of the station
   * - ``0x01``
     - ``ID``
     - RO
     - ``32'h4950_4600`` plus the station number
   * - ``0x10`` to ``0x13``
     - ``COUNT0`` to ``COUNT3``
     - RO
     - counter snapshots

.. list-table:: Control bits (other bits read 0)
   :header-rows: 1
   :widths: 12 14 26 12 36

   * - Station
     - Bits
     - Name
     - Default
     - Effect
   * - 0
     - ``[0]``
     - ``lookup_enable``
     - 1
     - lookups issued
   * - 0
     - ``[2:1]``
     - ``min_confidence``
     - 1
     - least confidence of a hit
   * - 1
     - ``[0]``
     - ``expansion_enable``
     - 1
     - new hits expanded
   * - 1
     - ``[2:1]``
     - ``skipped_slots``
     - 0
     - slots 0 to 3 - k of each hit expanded (from release 1.1)
   * - 2
     - ``[0]``
     - ``filter_enable``
     - 1
     - recent lines dropped
   * - 3
     - ``[0]``
     - ``training_enable``
     - 1
     - footprints opened and marked

Counters
--------

Counters are 32 bits wide, count in the clk domain, reset to 0 with it and
wrap. Each counts up to three events a cycle. Three happens only in
``late_drops``, when two waiters are dropped on held lanes and a new hit is
dropped in the same cycle.

Every station registers its increments before adding them, so a count lags
its event by one cycle. The lookup unit registers ``lookups``,
``bank_conflicts`` and ``skid_drops``, and the expansion unit registers
``late_drops``, ``entry_evictions`` and ``held_cycles``, one cycle more.
``hits`` is counted from the hit register and ``lines`` from the expansion
output register.

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 10 24 56

   * - Station
     - Register
     - Counter
     - Counts
   * - 0
     - ``COUNT0``
     - ``lookups``
     - table reads granted to lookups
   * - 0
     - ``COUNT1``
     - ``hits``
     - hits, also while expansion is off
   * - 0
     - ``COUNT2``
     - ``bank_conflicts``
     - rejected new lookups
   * - 0
     - ``COUNT3``
     - ``skid_drops``
     - lookups dropped from or instead of the skid buffer
   * - 1
     - ``COUNT0``
     - ``lines``
     - lines emitted by expansion
   * - 1
     - ``COUNT1``
     - ``late_drops``
     - hits dropped without a lane
   * - 1
     - ``COUNT2``
     - ``entry_evictions``
     - entries replaced while they held lines
   * - 1
     - ``COUNT3``
     - ``held_cycles``
     - cycles in which at least one lane is held
   * - 2
     - ``COUNT0``
     - ``filter_drops``
     - lines dropped by the filter
   * - 2
     - ``COUNT1``
     - ``prefetches``
     - transfers at the prefetch port
   * - 2
     - ``COUNT2``
     - ``fifo_writes``
     - lines written into the macro FIFOs
   * - 2
     - ``COUNT3``
     - ``stall_cycles``
     - cycles with ``pf_valid[p]`` high and ``pf_ready[p]`` low on some lane
   * - 3
     - ``COUNT0``
     - ``footprints_closed``
     - closed footprints with at least one line
   * - 3
     - ``COUNT1``
     - ``writebacks``
     - entries written by training
   * - 3
     - ``COUNT2``
     - ``writeback_drops``
     - buffered footprints dropped
   * - 3
     - ``COUNT3``
     - ``forced_grants``
     - write-back reads granted with force

The exact-total procedure (the interface, section Counters) holds
``pf_ready`` high for 64 x ``EXPANSION_ENTRIES`` + 300 ``clk`` cycles after
the last targets. Counted from the last predict target, on each lane:

* Every lookup still in the pipeline has entered expansion by cycle 16: a
  hit reaches the lane choice in cycle 6, and a skid-buffer lookup waits
  only for training's accesses to its bank, at most eight.
* The lines still to be emitted then lie in the expansion entries and the
  lane's waiter, at most 64 each (a footprint has 64 lines of each parity),
  so at most 64 x (``EXPANSION_ENTRIES`` + 1).
* The lane emits one of them in every cycle in which it is not held. With
  ``pf_ready`` high it is held only while its 67 places are all taken or
  reserved, and each held cycle frees one because the port takes a line, so
  it is held in at most 5 cycles.
* The last line emitted is valid at the port 5 cycles after its lane choice
  and leaves behind at most 66 lines, one a cycle.
* The counters take the last increments at most two cycles later.

The sum is less than 64 x ``EXPANSION_ENTRIES`` + 160 cycles. With the
retire stream stopped the write-back buffer holds at most four footprints,
since footprints are not closed by time, and their read-merge-writes end
within 32 cycles. The procedure therefore leaves at least 140 cycles of
margin, and a snapshot taken after it holds the final totals.

Crossings
---------

Both crossings use a four-phase request/acknowledge handshake on two-flop
synchronizers (``ipf_cdc_handshake`` on ``ipf_cdc_sync``). The source holds
its data in a register without reset that changes only when a new transfer
starts, so the data is stable whenever the other side may sample it.

Control is copied continuously. Each station starts a new transfer of its
``CTRL`` value to the clk domain whenever its handshake is idle, so the value
in use is refreshed every few ring cycles whether or not anything was written.
One transfer takes about six ring cycles, so a written value is in use in the
clk domain at most 16 ring cycles after the station takes the WRITE. The clk
side holds a flag
``ctrl_valid`` for each station, which is cleared by the clk-domain reset and
set by the first landing after it. Lookups and training stay off until every
station's copy has landed, which takes far less than the 256-cycle sweep when
the ring domain is running.

Continuous copying is what makes a reset of one domain alone safe. A reset
of the clk domain, however short, is followed by a full copy of every station,
even when it falls between two ``ring_clk`` edges and the ring domain never
sees it. A reset of the ring domain returns ``CTRL`` to its defaults, and the
clk copy follows with the next transfers. A write that is in flight to the clk
domain when either reset lands is not lost. It is sent again, and the latest
value wins.

Counters are copied the other way. The clk side copies all four counters of a
station at once, as one 128-bit word, into a hold register and hands it over,
and the ring side copies it into the snapshot registers. Transfers run
continuously, so a read returns a snapshot at most 16 ring cycles old and
never a mix of two counts. Snapshots reset to 0 with the ring domain.
A reset of the ring domain alone leaves the clk side running, so the first
transfer to land after the ring domain's e4 carries counts taken within 16
ring cycles of the fall of ``ring_rst_n``, and the next one the running
counts.

After a reset of the clk domain the counter crossing waits 32 ``clk`` cycles
before its first transfer. The reset clears the request, but the ring side may
still be sampling the hold register for the request that the reset removed. A
new transfer would reload the hold register under it, so we wait for three
``ring_clk`` edges of the request synchronizer to pass.

Resets
======

``rst_n`` and ``ring_rst_n`` are active low and asynchronous at the pins.
Each goes into its own domain's ``ipf_reset_sync``: two flops with an
asynchronous reset, which assert at once and release on the second clock edge,
followed by two ordinary retiming flops. The domain's reset is the inverted
output of the second retiming flop, and every other flop of the domain is
reset synchronously from it or has no reset. The retiming flops make the whole
domain, about 10,000 flops on the clk side, enter reset at one clock edge.
Without them the asynchronous assertion would reach the synchronous reset
logic of every flop at once, flops could enter reset on different edges or go
metastable, and a packet could leave on ``ring_out`` half reset. The crossing
synchronizers have no reset.

Only the flops below have an asynchronous reset. They stay off the scan
chains, because the kit's only flop with an asynchronous reset (DFFASRHQNx1)
has no scan input.

.. list-table:: Flops with an asynchronous reset
   :header-rows: 1
   :widths: 40 60

   * - Flops
     - Cleared by
   * - ``u_clk_reset.sync1``, ``sync2``
     - ``rst_n``
   * - ``u_ring_reset.sync1``, ``sync2``
     - ``ring_rst_n``
   * - ``u_station0`` to ``u_station3``, ``u_ctrl_crossing.req`` (from
       release 1.3)
     - ``ring_clear_n``, the output of ``u_ring_reset.sync2``: low from the
       fall of ``ring_rst_n`` until the second ``ring_clk`` edge after its
       rise

Clocks must run during reset. Times below count rising edges of the domain's
own clock.

* Assertion. The pin falls before edge a1, the first edge at which the first
  retiming flop sees it low. The domain's reset is high from edge a2, and the
  synchronously reset flops take their reset at edge a3. From a3 on
  ``pf_valid``, ``ring_out_valid``, ``ctrl_valid`` and every internal valid
  are low, and ``sweeping`` is high. From the pin, this is at least two and at
  most three periods plus a setup time (3.4 ns for clk, 24 ns for ring_clk).
  With the clock stopped nothing happens until it runs.
* Release. Let e1 be the first edge at which the first synchronizer flop
  samples the pin high. The domain's reset is low after edge e4, and e5 is the
  first edge at which the domain acts on its inputs. In the ring domain a
  packet sampled at e5 appears on ``ring_out`` after e8.
* Least pulse width. Two periods of the domain's clock (2.22 ns for ``rst_n``,
  16 ns for ``ring_rst_n``).

Edges a1 and a2 are ordinary edges. A transfer at the prefetch port at a1, a2
or a3 has taken place and its line is issued. Everything in flight inside the
domain at a3 is discarded.

.. list-table:: Ports in reset and after it
   :header-rows: 1
   :widths: 18 38 44

   * - Port
     - In reset (a3 to e4)
     - First accepted transfer
   * - ``pred_*``
     - ignored
     - valid in the cycle ending at e261, after the sweep
   * - ``retire_*``
     - ignored
     - valid in the cycle ending at e261, after the sweep
   * - ``pf_*``
     - ``pf_valid`` low, ``pf_ready`` ignored
     - ``pf_valid`` rises 11 cycles after the first accepted target at the
       earliest
   * - ``ring_in_*``
     - ignored
     - valid in the cycle ending at e5 of ``ring_clk``
   * - ``ring_out_*``
     - ``ring_out_valid`` low
     - the answer to that packet, four ring cycles later

In the clk domain the sweep registers index 0 to 255 at edges e5 to e260, and
``sweeping`` is low after e260. ``sweeping`` resets to 1, so it is high during
the reset too and stays high for exactly 256 cycles after it. ``ctrl_valid``
is set again 2 to 6 ring cycles after e4, well inside the sweep, when the ring
domain is running. The pin
registers of the predict and retire streams take a valid only when the domain
is neither in reset nor sweeping, so a target valid in the cycle ending at
e260 is ignored and one valid in the cycle ending at e261 is taken.

.. list-table:: Reset of one domain or both
   :header-rows: 1
   :widths: 18 41 41

   * - Reset
     - clk domain
     - ring domain
   * - ``rst_n`` alone
     - Pipelines, queue, open footprints, write-back buffer, signatures and
       counters cleared. Sweep, then ``ctrl_valid`` set by the next copies
       and lookups start with the first accepted target.
     - Keeps running and answering. ``CTRL`` keeps its values, which are
       copied again. Counter snapshots keep their last values until the
       cleared counts arrive.
   * - ``ring_rst_n`` alone
     - Keeps running with the control copy it holds, and ``ctrl_valid``
       stays set. Within 16 ring cycles after the ring domain's e5 the
       copy equals the defaults.
     - Stations, packets in flight, ``CTRL`` (to defaults) and snapshots (to
       0) reset. Snapshots show the running counts within 16 ring cycles
       after e5, and 0 or counts from the fall of ``ring_rst_n`` until then.
   * - both
     - As for ``rst_n`` alone, but lookups and training stay off until the
       ring domain has left reset and every station's copy has landed.
     - As for ``ring_rst_n`` alone.

Station 3's ``writeback_disable`` (``CTRL[1]``, from release 2.1) follows
these rows as every ``CTRL`` bit does. A reset of the ring domain alone
returns it to 0, and write-backs start again within 16 ring cycles after the
ring domain's e5. A reset of the clk domain alone keeps it in the ring
domain. The clk domain's copy is 0 while it is in reset, but training waits
for ``ctrl_valid``, so the bit is copied again before any footprint can
close, and footprints that close after the reset are dropped again.

"Both" covers any overlap of the two pulses: either pin may fall first and
either may rise first, at any phase of the two clocks, with any widths at or
above the least ones. Every copy that sets ``ctrl_valid`` then started after
the ring domain's e4.

Both resets
-----------

The hazard is a control transfer that is in flight when the ring pin falls.
The ring domain enters reset only at its a3, up to 24 ns after the pin, and
until then a station can still start a transfer at a1 or a2. With a short
``rst_n`` pulse the clk domain is out of reset long before that. Its request
synchronizer has no reset, so it would complete the transfer, set
``ctrl_valid`` from the copy taken before the reset and start lookups after
the sweep while ``ring_rst_n`` is still low. Releases 1.0 to 1.2 have this
race (see the erratum in the integration notes). It shows whenever
``ring_rst_n`` falls less than about 19 ns before ``rst_n`` rises and is held
past e261 (runs record 29). With both pins falling together that is a
``rst_n`` pulse shorter than about 13 to 21 ns at 1.111 ns, depending on the
phases of the two clocks.

From release 1.3 each station's control request is cleared at the ring pin.
``req`` of ``u_ctrl_crossing`` has an asynchronous clear from
``ring_clear_n``, the output of the ring domain's second synchronizer flop,
and ``start`` is gated by the same net, so no transfer can start from the
pin's fall until the ring domain leaves reset. The clear is released on a
``ring_clk`` edge, and sign-off times its recovery and removal on the 8 ns
clock (+7.9 ns and +33.8 ps at worst in release 1.3's 900 MHz layout, runs
record 30). Nothing but the request flop itself stands in front of the clk-domain
synchronizer.

The worst phases give this timeline, counted from the fall of
``ring_rst_n`` at t = 0 while ``rst_n`` is low:

.. list-table:: Clk-first release, worst phases
   :header-rows: 1
   :widths: 28 72

   * - Time
     - Event
   * - 0
     - ``ring_rst_n`` falls, ``ring_clear_n`` falls through the synchronizer
       flop's clear arc, and every control request falls through its own
       clear arc
   * - at most 0.37 ns
     - The request is low at the first flop of each clk-domain synchronizer
       (``make check-clear-path``, bound 1.0 ns)
   * - t\ :sub:`r` >= 0
     - ``rst_n`` rises, at the latest edge that still overlaps
   * - e1 > t\ :sub:`r`
     - The clk domain's first synchronizer flop samples ``rst_n`` high
   * - e3 >= 2 periods after 0
     - The synchronizer's first flop takes the request, which must be low by
       then less its setup time
   * - e5
     - The clk domain acts on its inputs. ``req_sync`` is low, no copy lands
       and ``ctrl_valid`` stays low
   * - ring e4
     - The ring domain leaves reset, at least three ``ring_clk`` periods
       after its pin rises. The first transfer starts at ring e5 with the
       defaults and lands 2 to 6 ring cycles after ring e4

The request therefore has two ``clk`` periods less a setup time (about
1.98 ns at 1 GHz and 2.20 ns at 900 MHz) to reach the clk domain, against the
0.37 ns that the release 1.3 layout takes. If ``rst_n`` rises first and
``ring_rst_n`` falls later, the pulses do not overlap, and the case is a
ring reset alone.

The counter crossing runs the other way, and its request is cleared by the
clk domain's reset at its a3, at most 3.4 ns after ``rst_n`` falls. With
overlapping pulses the ring domain's e4 comes at least three ring periods
after ``ring_rst_n`` rises and so at least 24 ns after ``rst_n`` falls. That
leaves the ring synchronizer more than two ring edges to see the request low,
so no snapshot from before the reset lands after the ring domain's e4, and
this crossing needs no clear at the pin.

With ``ring_rst_n`` alone, a transfer that the clear cuts short may still be
seen by the clk domain. It then copies a hold register that has been stable
since the transfer started, because no new transfer can start, and the next
transfers after the ring domain's e4 bring the defaults as before.

Clocking
========

.. list-table:: Clocks
   :header-rows: 1
   :widths: 16 22 62

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 1.111 ns (900 MHz)
     - everything but the ring stations
   * - ``ring_clk``
     - 8.0 ns (125 MHz)
     - ring stations, control registers and snapshots, asynchronous to ``clk``
   * - shift
     - 10 ns on both clock ports
     - scan shift

The sign-off modes are ``func`` and ``shift``, and the SDC clock names equal
their ports. Setup is checked at SS (0.63 V, 100 C) and hold at SS and FF.
Uncertainty is 30 ps for setup and 8 ps for hold on every clock in both modes.
Cells and nets are derated by 5% for on-chip variation and the macros by 10%,
because their only timing view is typical, with 50 ps setup and hold at every
corner.

The clock pins of the macros are hung on the ``clk`` tree about 40 ps ahead of
the registers that drive them. Each macro's clock gate stands at its clock pin
and drives it through a buffer, and the gate's clock input is what is hung on
the tree, so the gate and buffer delay count in the 40 ps. At FF a macro input then needs about
55 - 40 + 8 = 23 ps of hold from its driving register, which most paths give
without a hold cell, and the read path gains the same 40 ps. Up to one hold
cell for each macro input pin is budgeted (about 1,200 pins, the tied write
masks left out).

The crossings between ``clk`` and ``ring_clk`` are all inside the handshakes.
Their data paths must stay within one ``clk`` period, because the destination
may sample the held data two of its own cycles after the request toggles.

Clock gates are instantiated through ``ipf_clock_gate`` around the ASAP7 ICG
cell, for register groups of 32 or more flops that load together and in front
of every macro clock pin, with the test enable on ``scan_en``.

Every plain flop is replaced by a scan flop after the floorplan, and sixteen
chains are stitched after global placement. Each clock domain's flops are
ordered along a space-filling curve over the core and cut into chains of equal
length. Chains 0 to 13 hold the ``clk`` domain (712 or 713 flops each) and
chains 14 and 15 the ``ring_clk`` domain (373 each), 10,718 flops in all. The
four asynchronously reset flops of the two reset synchronizers are left off
the chains, and no chain ends on a synchronizer's first stage. Note that the
ASAP7 scan flop (``SDFH``) has only an inverted output, like the plain flop it
replaces, so the data inverts at every stage along a chain. In ``func``
``scan_en`` is held at 0 and in ``shift`` at 1. The flow's own SDC leaves
``scan_en`` free, so that the shift paths through the clock gates are timed
and repaired.

Floorplan
=========

The outline comes from the synthesized netlist. The floorplan script adds up
the cell area, the growth of every flop into the scan flop that replaces it,
and the macros, and divides by the utilization of 48%. For the netlist at RTL
freeze (7 expansion entries) this is (6,689.8 + 781.3 + 9,456.8) / 0.48 =
35,266.6 um2, which at 2:1 gives a core 265.6 um wide. The width is rounded to
the 0.054 um site and the height to a multiple of eight rows (2.16 um), so
that the macro row under the north edge has its M4 pins on the M4 tracks. The
die adds a margin of 2.16 um on every side.

.. list-table:: Outline of the netlist at RTL freeze
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - cells
     - 6,689.8 um2
   * - growth to scan flops
     - 781.3 um2
   * - macros (12 x 702.2 + 2 x 280.9 + 2 x 234.1)
     - 9,456.8 um2
   * - core
     - 265.572 x 131.760 um (2.02:1, 48.4% used)
   * - die
     - 269.892 x 136.080 um
   * - macro row
     - 248.64 x 42.0 um
   * - routing layers
     - M1 to M7 (signals on M2 to M7)

The twelve footprint macros form one row flush with the north core edge,
centred, in six mirrored pairs (``MY`` then ``R0``). The macros' pins are on
one long side on M4, so in each pair they face a shared pin channel of 8 um,
and a pair takes 16.72 + 8 + 16.72 = 41.44 um. Six pairs take 248.64 um,
leaving about 8.5 um at each end. Bank 0 is the three westmost macros and
bank 3 the three eastmost. Over the macros only M1 to M4 are blocked, so nets
can leave over the macro bodies on M5 to M7. Rows stop 1 um short of every
macro.

The row and its 1 um halos fit a 2:1 core only while the cells, scan growth
included, take at least about 5,600 um2, because a core 250.64 um wide at 2:1
holds 250.64 x 125.32 x 0.48 - 9,457 = 5,620 um2 of cells. Below that, the
floorplan script narrows the pin channels in steps of 0.5 um down to 4 um,
then raises the aspect ratio up to 2.1:1, and stops with an error if the row
still does not fit.

Every wide interface is on the long south edge, so the data flow is laid out
as a U. Predictions come in at the south-west and go north to the table, hits
come back to the centre, and requests leave at the south-centre. Retires come
in at the south-east and go north to the table.

* The read-data registers form a band directly south of the macro row, under
  the channel mouths. Lane select and tag compare are at the north-centre and
  expansion in the centre.
* The filter and queue macros form two mirrored pairs side by side at the
  centre, filter to the west, with their pins facing an 8 um channel in each
  pair and 10 um between the pairs. Their south edges are 20 um north of the
  south core edge, which leaves a clear band for the port registers and the
  pin routes.
* The signature unit and the lookup front end are in the west third, training
  in the east third. Placement decides their cells, guided by the pins and
  macros.
* The ring enters at the west, passes the stations of lookup, expansion,
  filter and queue, and training, and returns to the west.

South edge pins are on M5, in three groups from west to east. The predict
stream is spread from 4% to 30% of the core width, the prefetch port over the
middle 20%, and the retire stream from 70% to 96%. West edge pins are on M4,
with the clocks and resets at mid-height, the ring output above them, the ring
input below them and scan at the bottom, all south of the macro row. The bit
order of both edges is given in the interface document.

Power grid
==========

M1 and M2 carry the cell rails, M5 and M6 form a strap mesh, and M7 carries
vertical straps, which are the block's supply pins. The chip feeds the block
at M7 feed points on a 30 um lattice that is centred on the core. Every point
of the core then lies within 15 um of a feed row and of a feed column. The
feed points (``power.sources``) are where the M7 straps cross the feed rows,
and the grid script writes them out for the current outline. The integration
notes give their offsets.

.. list-table:: Grid
   :header-rows: 1
   :widths: 16 84

   * - Layer
     - Shapes
   * - M1, M2
     - rails along the cell rows, 0.018 um wide
   * - M5
     - straps 0.12 um wide at a pitch of 5.376 um, over every footprint macro
       at 2.688 um and over every register file at 1.344 um, crossing the
       macros' M4 supply pins
   * - M6
     - straps 0.288 um wide at a pitch of 5.376 um
   * - M7
     - one feed column every 30 um, each of four straps 0.544 um wide (VDD,
       VSS, VSS, VDD), so both nets are centred on the lattice line

Each net has two M7 straps of the widest legal width at each feed column,
because one strap drops about 6 mV over the macro row alone. The straps sit on
M7 tracks, 0.096 um apart within a pair and with the pairs 0.16 um apart,
because the grid generator drops a strap that comes closer than that to a
strap of another pattern. The V6 cuts between M6 and M7 are set at a pitch of
0.08 um by hand, because the stock via puts them closer than the rule deck's
V6 spacing.

The grid is planned at no more than 20% of the tracks of each of M6 and M7,
against a limit of 30%, to leave the rest to the bank buses. The share of a
layer is the fraction of its track length inside the core on which a
wire of the least width would break spacing to a supply shape.

Static IR drop is checked at the typical corner (0.7 V), so 2.5% is 17.5 mV
on each of VDD and VSS. It is taken from the feed points, and the chip's own
drop down to them comes on top.

.. list-table:: IR budget per rail
   :header-rows: 1
   :widths: 60 40

   * - Part
     - Budget
   * - M7 straps and V6
     - 5 mV
   * - M5 and M6 mesh
     - 7 mV
   * - rails and macro pins
     - 5 mV
   * - margin
     - 0.5 mV
   * - total
     - 17.5 mV

The macros draw 12 x 1.5 + 4 x 0.8 = 21.2 mW and the logic an estimated 15 to
25 mW, which at 0.7 V is 52 to 66 mA, about 60 mA in all. Sign-off adds the
Liberty views' clock-edge energy of the macros on top, which the macro clock
gates keep to the cycles with an access. In the power workload the block drew
49.9 mW, 39.3 mW of it in the macros, and the drop was 1.41%, worst at the
filter register files.

Known risks
===========

The requirements name three risks of this floorplan. The footprint buses cross
the macro row on the M6 and M7 tracks that the grid needs, every retired line
address fans out to every open footprint, and the single pin edge crowds the
lower layers at the south boundary. The figures in this section were measured
by ``flow/measure_risks.tcl`` (``make risks``) on the routed design of runs
record 19, with its SPEF. The script writes every figure as a line starting
with ``risks:`` to ``build/layout/risks.txt``, and it stops with an error when
it finds no footprint macro, no grid strap on M6 or M7, no ``retire_line``
port or no router markers.

Track use
---------

Every layer and region is counted the same way. A track is a line of the
layer's routing grid in its preferred direction. M6 runs horizontally and M7
vertically, both at 0.064 um, the pitch of the technology LEF. M3 to M5 are at
0.036 and 0.048 um, and M2 has seven tracks to each 0.27 um cell row. A shape
uses a track over its own length wherever a wire of the layer's least width on
that track would come closer to it than the layer's spacing. This is the rule
of the grid check, and it means that an ordinary signal wire on the grid uses
its own track and no other. The power grid is the special wiring of VDD and
VSS with its vias, and the signal wiring is the routed wiring of every other
net, clock nets included. Uses are merged on each track, and a share is the
used track length divided by the track length inside the region. Over the
whole core the grid takes 12.05% of M6 and 7.81% of M7, which are the figures
of the grid check.

Buses over the macro row
------------------------

The footprint macros send their read data out through the six pin channels of
the row to the read-data registers below it, and the hits then go on to the
centre. We measure four regions:

* over the footprint macros, the twelve macro bodies (8,427 um2),
* in the row's channels, the six 8 um channels that the mirrored pairs face
  (2,016 um2),
* below the row, a band 20 um deep under the whole row, which holds the
  read-data registers and the channel mouths (4,973 um2),
* over the cell area, the core without the row, that band and the register
  files (18,546 um2), for comparison.

.. list-table:: Track use of M6 and M7
   :header-rows: 1
   :widths: 28 12 12 12 12 12 12

   * - Region
     - M6 grid
     - M6 signal
     - M6 free
     - M7 grid
     - M7 signal
     - M7 free
   * - over the footprint macros
     - 12.18%
     - 32.22%
     - 55.61%
     - 8.04%
     - 1.37%
     - 90.59%
   * - in the row's channels
     - 12.18%
     - 25.28%
     - 62.54%
     - 9.60%
     - 7.37%
     - 83.03%
   * - below the row
     - 12.82%
     - 24.02%
     - 63.16%
     - 8.34%
     - 3.59%
     - 88.07%
   * - over the cell area
     - 11.80%
     - 7.04%
     - 81.15%
     - 7.50%
     - 2.98%
     - 89.52%

The buses do run on M6. Over the macros the signal wires use 32.2% of its
tracks, four to five times their share over the cells, while M7 carries
signals mainly in the channels. The grid takes nearly the same share
everywhere, about 12% of M6 and 7.5 to 9.6% of M7, against the limit of 30%.
More than half of M6 over the macro row and more than 80% of M7 are still
free, so at this size the grid and the buses do not compete for tracks.

Retire line fan-out
-------------------

Each bit of ``retire_line`` passes an input buffer and hold cells to its pin
register (``pin_line`` in ``ipf_training``). The register drives the region
compare of the eight open footprints and of the two targets that may open
footprints in the same cycle. Bits 4 to 0 go only to the mark-bit register.
Bits 16 to 5 feed the twelve-bit subtractors, and bits 41 to 17 the compares
of the upper region bits with their copies plus and minus one. A load is a
cell input reached through buffers and inverters, with the scan input of the
next flop on the chain left out. A register is an endpoint reached in the same
cycle. Timing is in the functional mode at SS for setup and FF for hold, on
the extracted wires, with one SPEF for both corners as in the ECO round.

.. list-table:: Fan-out of one retire line bit after its pin register
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - Bits 4 to 0
     - Bits 16 to 5
     - Bits 41 to 17
   * - loads a bit
     - 1
     - 10 to 20
     - 17 to 34
   * - registers reached a bit
     - 1
     - 16 to 104
     - 24
   * - buffers and inverters (most a bit)
     - 6 (2)
     - 15 (3)
     - 50 (4)
   * - levels of buffers and inverters, at most
     - 2
     - 2
     - 4
   * - largest fan-out of one net
     - 2
     - 13
     - 24
   * - wire (most a bit)
     - 71 um (46.2 um)
     - 477 um (53.3 um)
     - 750 um (45.1 um)
   * - worst setup slack at SS
     - +894.3 ps
     - +112.0 ps
     - +56.9 ps
   * - worst hold slack at FF
     - +29.3 ps
     - +57.5 ps
     - +89.2 ps

In all, the 42 bits reach 903 loads and 1,325 registers through 71 buffers and
inverters. The compare logic spreads the fan-out itself, so the trees stay
shallow. Each upper bit reaches 24 registers, which are the same, above and
below flags of the eight footprints, and no net drives more than 24 pins.

The fan-out is shallow but no longer far from critical. Its worst path has
56.9 ps of setup slack at SS (``retire_line[17]``) on the flow's own
extraction, and bits 17 to 20 all have less than 70 ps. This path, from the
pin register of ``retire_line[17]`` to ``mark_distance[13]``, was third in the
block on that extraction, 4.6 ps behind the worst (52.3 ps). On the
sign-off's extraction it has 74.2 ps, just behind the five worst paths of
runs record 21. Between the ports and the pin registers stand 344
cells, one input buffer a bit and 302 hold cells, at most 9 cells a bit. That
path has 184.8 ps of setup slack at SS and 47.9 ps of hold slack at FF.

South edge
----------

The 327 south pins are on M5, spread from x = 12.78 to 257.10 um, which is one
pin every 0.75 um, or about one M5 track in 15. The bands are 10 and 20 um
deep from the die's south boundary across the whole die, so they include the
2.16 um margin outside the core. They are compared with the rest of the core
above 20 um, without the macros (20,797 um2). The table gives the signal
wiring.

.. list-table:: Signal track use of M2 to M5 along the south edge
   :header-rows: 1
   :widths: 25 25 25 25

   * - Layer
     - 10 um band
     - 20 um band
     - Rest of the core
   * - M2
     - 3.62%
     - 5.77%
     - 11.92%
   * - M3
     - 5.45%
     - 8.61%
     - 17.46%
   * - M4
     - 5.29%
     - 8.77%
     - 20.06%
   * - M5
     - 2.49%
     - 3.19%
     - 9.65%

The grid takes 11.4% of M2 in the 10 um band (13.5% in the rest, the cell
rails), 4.1% of M5 (5.1%) and less than 1% of M3 and M4. The band along the
pins is the least used part of the lower layers. Its signal share is a third
or less of the share in the rest of the core in the 10 um band, and half or
less in the 20 um band. Between the first and the last pin the shares rise by
less than one point (the highest are M3 at 6.01% in the 10 um band and M4 at
9.58% in the 20 um band). The detailed router left no violation in the design,
so there is none in either band. The global router finished without overflow
and left no congestion report, so no congestion figure near the edge was
measured, and the script reports it as not measured.

Seven-layer stack
=================

The product has no M8 and M9, so signals and the power grid share M1 to M7.
A script derives the stack from the installed platform at build time. It
writes the technology LEF without M8, M9, V7, V8 and every layer above them,
the routing and track set-up without them, and the RC rules without them. The
derived LEF states each remaining layer's resistance, so that the IR analysis
uses the kit's values. The flow and sign-off read that LEF, and the kit's DRC
and LVS decks are used unchanged. A script checks that the GDS carries no
shape on M8, M9, V7 or V8 (GDS layers 80, 90, 75 and 85).

Size
====

The block was planned at about 49,000 cells with eight expansion entries of
about 1,200 cells each. Synthesis shows that an entry costs about 1,780 cells
and 250 registers, because every entry keeps four 32-bit masks of remaining
lines with the next line of each parity worked out ahead. The rest of the
expansion unit is about 6,000 cells. ``EXPANSION_ENTRIES`` therefore moves the
total by about 7,100 cells for every four entries.

``EXPANSION_ENTRIES`` is set so that the placed count, scan flops and repair
buffers included but without taps, fill and macros, comes nearest 50,000. The
runs record "Expansion entries from the placed cell count" gives the counts,
of which these decide the value.

.. list-table:: Placed cells against expansion entries
   :header-rows: 1
   :widths: 30 35 35

   * - Entries
     - Synthesized cells
     - Placed cells
   * - 6
     - 44,627
     - 48,636
   * - 7
     - 46,320
     - 50,546
   * - 8
     - 48,034
     - 52,315

``EXPANSION_ENTRIES`` is 7. Peak rate stays two lookups and two prefetch
requests a cycle at any value from 4 to 12. The clock tree and hold repair
add cells that these counts do not include.

The finished layout counts 52,824 placed cells by the same rule, 5.6% over
the estimate. The finishing step splits them by what made them.

.. list-table:: Placed cells of the finished layout (runs record 18)
   :header-rows: 1
   :widths: 60 40

   * - Kind
     - Cells
   * - logic from synthesis, scan flops and clock gates included
     - 44,712
   * - clock tree buffers
     - 1,020
   * - hold cells
     - 2,060
   * - repair buffers and remapped gates
     - 4,580
   * - port buffers
     - 452
   * - all
     - 52,824

The hold cells sit mostly on the input ports, whose budgets count from the
registers' mean clock arrival while the pin registers come late on the tree.
Runs record 18 classifies them.

ECO 1: slot limit
=================

Release 1.1 adds one control to release 1.0 and delivers it as a change of
the routed layout, not as a new implementation. Station 1's ``CTRL`` gains
``skipped_slots`` (k) at bits 2:1, reset value 0. Expansion then issues the
lines of slots 0 to 3 - k of every hit, so k = 0 keeps release 1.0's
behaviour and k = 3 limits prefetching to the trigger region. Lookups, the
``hits`` counter, training and write-backs still see every slot. The
interface document gives the field, its timing and the one incompatibility.

The frozen RTL, testbench, model and flow scripts stay as they are, so that
``make`` rebuilds release 1.0 byte for byte (the DEF, and the GDS without its
dates, against the checksums in ``runs/release-1.0.sha256``). The RTL, model
and testbench changes are patches in ``eco/`` that ``make eco1-source``
applies to a copy under ``build/eco1``.

What changed in the RTL
-----------------------

Station 1 is instantiated with ``CTRL_BITS = 3`` and ``CTRL_DEFAULT =
3'b001``, which widens its ring register and both ends of its control
crossing by two flops each. Where the hits enter expansion, the masks of
slots 1 to 3 are ANDed with the slot's allow bit (slot 3 for k = 0, slot 2
for k up to 1, slot 1 for k up to 2), and ``new_valid`` also needs a line
left in the masked hit. Everything after that point sees the masked hit, so a
hit keeps the slots it was given until its last line has left, and a hit left
with no line takes no lane, entry or waiter and counts neither as a line nor
as a late drop.

The patch in the layout
-----------------------

``flow/eco1.tcl`` adds the change as gates to the routed database of release
1.0 (runs records 22 and 23). Its 333 cells and 19 repair cells are named
``eco1_*``, except the six flops, which take the names that synthesis of the
patched RTL gives them.

.. list-table:: Cells of the patch
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Cells
     - Where
   * - ring register and hold register bits 2:1, their load and reset gates
     - 11
     - beside their bit-0 twins in station 1, on the same ring_clk leaves
   * - destination flops of bits 2:1 (``skipped_slots``)
     - 2
     - among the hit mask flops (centre about 155, 81 um)
   * - load gates of the destination flops
     - 2
     - beside the bit-0 destination flop in station 1
   * - read-back of bits 2:1 into station 1's output register
     - 8
     - beside the output register in station 1
   * - decode of k and its twelve buffers
     - 15
     - among the hit mask flops, one buffer for each half of a slot and hit
   * - clock buffer of the ``skipped_slots`` flops
     - 1
     - beside the driver of ``clknet_2_2__f_clk``
   * - masking gates (OR2 on each inverted mask output of slots 1 to 3)
     - 192
     - beside their mask flops
   * - empty-slot trees and the no-line gates
     - 92
     - among the mask flops of each slot
   * - late-drop correction
     - 10
     - beside ``inc_late_drops``
   * - repair buffers and hold cells
     - 19
     - on new nets only

Three choices differ from a plain translation of the RTL. The destination
flops of k sit among the mask flops, because their decode drives 192 gates
there and station 1 is 110 um away. They take their clock from an early
free-running net of the clk tree through their own buffer, because their
path runs through the masks into the expansion entries, whose clocks come
late behind their clock gates. And an empty hit is taken out of the late-drop
count rather than out of ``hit_valid``, because the detection of an empty hit
takes three gate levels over 32 mask bits and ``hit_valid`` starts the 850 ps
paths into the expansion entries. With the masks cleared an empty hit takes
no lane, entry or waiter anyway, so the late-drop count is the only register
that sees it. The sign-off's equivalence check proves the patched netlist
against the synthesis of the patched RTL.

The six new flops are scan flops. The ring-domain flops follow their twins in
their chains (14 and 15), and the ``skipped_slots`` flops follow the nearest
clk flop in its chain. A repair buffer that serves both a scan link and
expansion stays on its mask flop for the link, so the chains shift whatever k
holds.

What [frozen] held
------------------

New cells were placed with every start cell locked, so legalization moved
only them, and repair worked with start cells and nets marked
``dont_touch``: it may add and resize new cells, and never removes or resizes
a start cell. The nets whose pins changed lost their wires and were routed
again, and the other nets kept theirs. The ECO's sign-off configuration keeps
ports, pins, pin order, outline, placement and the clock tree of the release
1.0 layout, with the new cells excepted by name, and judges four goals that
were set from the estimate before the first run: at most 400 cells added,
none removed, none moved and at most 1,850 nets rerouted.

ECO 2: reset race of the control crossings
==========================================

ECO 2 (release 1.3) clears the request of each ring-to-clk control crossing
at the ring pin, so that overlapping resets released in any order keep
lookups and training off until the ring domain's own copies land (section
Resets, Both resets). The 900 MHz product ``lemon_ipf_eco2`` is a netlist
patch of release 1.1's routed layout, and the 1 GHz grade carries the same
RTL. Ports, registers, reset values and the ring protocol are unchanged.

What changed in the RTL
-----------------------

``eco2/rtl.patch`` is applied after the ECO 1 patches to a copy under
``build/eco2``. ``ipf_reset_sync`` gains the output ``clear_n``, the second
synchronizer flop. ``ipf_cdc_handshake`` gains the parameter ``SRC_CLEAR``
and the input ``src_clear_n``: with ``SRC_CLEAR`` set the request flop has an
asynchronous clear from it, and ``start`` is gated by it. Each station sets
``SRC_CLEAR`` on its control crossing and takes ``ring_clear_n`` from
``u_ring_reset``. The counter crossings keep ``SRC_CLEAR`` at 0, and their
logic is unchanged. The bench's new cases are in ``eco2/tb.patch`` (runs
record 29).

The patch in the layout
-----------------------

``flow/eco2.tcl`` edits the routed database of release 1.1 (runs records 28
and 30). In each station it replaces the request flop, an SDFHx1 on ring
chain 14, by a DFFASRHQNx1 of the name that synthesis of the fixed RTL gives
(``req$_DFFE_PN0P_``) on the same clock leaf, and builds the new next state
and the gated start from the release's own gates.

.. list-table:: Cells of the patch
   :header-rows: 1
   :widths: 40 12 48

   * - Part
     - Cells
     - Function
   * - request flops, DFFASRHQNx1
     - 4
     - replace the four SDFHx1, RESETN from ``ring_clear_n``
   * - next state, OA21
     - 4
     - ``~rst & ~ack_sync & (req | clear_n)`` on the release's AND2 of
       ``~rst & ~ack_sync``
   * - gated start, AND2
     - 4
     - ``start & clear_n``, taking over the loads of the release's AND3
   * - tie cells of SETN
     - 4
     - one beside each new flop
   * - clear buffer
     - 1
     - drives the twelve new loads of ``ring_clear_n``, so that the ring
       reset pipe keeps its own net

The four removed flops leave ring chain 14, and the script joins each one's
predecessor to its successor. Stations 2 and 3 are neighbours on the chain,
so one link spans both. No hold cell was needed on the four links, and
repair found nothing to mend. The sign-off's equivalence check proves the
patched netlist against the synthesis of the fixed RTL, and the clear path
from ``ring_rst_n`` to the clk-domain synchronizers is 371.3 ps at SS
(``make check-clear-path``).

What [frozen] held
------------------

As in ECO 1, new cells were placed with every start cell locked, and repair
could touch only the new cells, the new nets and the four links. The
configuration keeps ports, pins, pin order, outline, placement and the
clock tree of release 1.1, with the four removed and the four new flops
excepted by name, and the goals come from the count of runs record 28. The
sign-off found 17 cells added (at most 40), 4 removed (at most 4), none
resized or moved, and 38 nets rerouted (at most 120).

1 GHz speed grade
=================

The 1 GHz grade (``lemon_ipf_1ghz``, release 1.2, rebuilt for release 1.3)
implements release 1.3's function at a 1.000 ns ``clk`` as a drop-in
replacement for release 1.1: the same ports,
registers, reset values, latencies in cycles, outline and pins. Every other
target keeps its absolute value, so the port budgets, the ring and shift
clocks, the uncertainty and the derates are those of the sections above. The
grade is a new implementation from synthesis, not a change of release 1.1's
layout, and its sign-off configuration keeps release 1.1's ports, pins, pin
order and outline under ``[frozen]``.

The grade's files are its own, so releases 1.0 and 1.1 still rebuild byte for
byte. Its RTL patch is ``grade/rtl.patch``, applied after the ECO 1 and
ECO 2 patches to a copy under ``build/1ghz``. Its constraints are in ``constraints/1ghz``,
and its layout settings in ``flow/grade_1ghz.tcl``, which the layout scripts
read when ``LAYOUT_VARIANT`` names it.

What changed in the RTL
-----------------------

The patch keeps the register set of the RTL below it and adds only exact
copies, so the sign-off's equivalence check proves the grade's netlist
against the synthesis of that RTL, register by register: release 1.1's in
release 1.2, release 1.3's from then on.

.. list-table::
   :header-rows: 1
   :widths: 22 48 30

   * - Unit
     - Change
     - Registers
   * - queue
     - ``head_valid`` and ``free`` are formed for ``pf_ready`` high and low
       from registers and the filter's lines, and ``pf_ready`` chooses last,
       as it already did for ``head_line``
     - none added
   * - expansion
     - one copy of ``skipped_slots`` for each hit and slot above 0, each with
       its own decode of the 32 mask bits of its slot; slot 2 needs bit 1
       alone. The originals decide only whether a hit keeps a line.
     - 10 copies of station 1's ``dst_data[2:1]``, loaded from its hold
       register on its load
   * - training
     - one copy of the retire line's region bits for each pair of open
       footprints, each pair's compare reading its own copy
     - 4 x 37 copies of ``pin_line[41:5]``
   * - ring station, crossing
     - the hold register and load of station 1's control crossing are brought
       out to the copies
     - none added

No look-ahead state was needed, so ``[[retimed]]`` is empty.

Floorplan, Vt and clock tree
----------------------------

Macros, pins, power grid and feed points are those of release 1.1, placed by
the same floorplan script. Three placement rules are new. The 272 queue head
flops (``head_line``, ``head_valid``, ``free``) are held in a region under the
prefetch pins during global placement (x 100 to 172 um, y up to 20 um), each
``skipped_slots`` copy is moved to the middle of the 32 mask flops that its
decode serves, and each retire line copy to the middle of the region flops of
its two open footprints. Holding each expansion entry's flops in a box of its
own was tried twice and left out, because it cost 130 to 200 ps at placement
(runs record 26).

SLVT is open to the repairs, which size only cells on failing paths. The
finished layout has 1.90% SLVT cells, against a plan of about 10%. The flow's
``scan_en`` budget is 250 ps instead of 500 ps, because both signed-off modes
hold the pin by case analysis and a first run spent SLVT buffers on its tree.

The clock tree is built as for release 1.1, with the macros hung early on the
register tree. After setup repair on the tree a query gives a register that
still misses setup a later clock if every path it launches has room for it.
It found none, so the grade has no useful skew. The ``skipped_slots`` copies
never end a scan chain, where the port-skew bar of 50 ps would judge them.

Where the period went
---------------------

Release 1.1 timed at 1.000 ns on its own sign-off extraction missed setup by
78.1 ps at 888 endpoints (runs record 25). The grade met it with 32.1 ps to
spare in release 1.2 (runs record 26), and with 43.6 ps in release 1.3 (runs
record 31). The table is release 1.2's.

.. list-table:: Worst setup slack at SS by group, at 1.000 ns
   :header-rows: 1
   :widths: 46 18 18 18

   * - Group
     - Release 1.1
     - Grade
     - Change
   * - expansion entry ``offset``
     - -78.1 ps
     - +58.9 ps
     - +137.0 ps
   * - expansion entry ``rest``
     - -74.0 ps
     - +43.6 ps
     - +117.6 ps
   * - expansion entry ``more``, ``pair``, ``next``
     - -67.0 ps
     - +55.1 ps
     - +122.1 ps
   * - queue ``head_line``
     - -48.7 ps
     - +44.1 ps
     - +92.8 ps
   * - queue ``head_valid``, ``free``
     - -40.2 ps
     - +38.2 ps
     - +78.4 ps
   * - training ``mark_distance``
     - -36.8 ps
     - +56.8 ps
     - +93.6 ps
   * - station counters
     - -34.0 ps
     - +83.7 ps
     - +117.7 ps
   * - expansion entry clock gates
     - -31.9 ps
     - +95.2 ps
     - +127.1 ps
   * - training ``pin_line`` copies (new)
     - -
     - +32.2 ps
     - -

Most of the gain comes from a layout made for the period: placement, the tree
and every repair worked against 1.000 ns, with SLVT where a path needed it.
A first run with release 1.1's RTL and no placement rules already met setup
(+47.2 ps), but with 7.64% SLVT, 6,114 repair buffers and 2,619 hold cells.
The copies, the queue region and the narrower ``scan_en`` budget brought that
down to 1.90% SLVT, 3,813 repair buffers and 2,161 hold cells. The retire
line copies moved the worst path: they sit beside their footprints, 50 um
from the retire pins, and the 550 ps input budget now binds there.

The worst ``pf_ready`` path at 1.000 ns, split as in runs record 25:

.. list-table::
   :header-rows: 1
   :widths: 28 14 14 14 14 16

   * - Path
     - Port buffer
     - Hold cells
     - Tree
     - Multiplexer
     - Slack
   * - release 1.1, ``head_line[0][1][32]``
     - 51.1 ps
     - 68.7 ps
     - 102.9 ps
     - 229.4 ps
     - -48.7 ps
   * - grade, ``head_valid[1][1]``
     - 28.3 ps
     - 125.8 ps
     - 48.8 ps
     - 148.3 ps
     - +38.2 ps
   * - grade, ``head_line[0][1][37]``
     - 36.5 ps
     - 58.6 ps
     - 125.5 ps
     - 120.6 ps
     - +44.1 ps

The multiplexer part fell by about 100 ps. The hold cells stay on the trunk,
because every branch needs them: the head flops are clocked at the registers'
mean (178.8 against 178.5 ps at FF), and ``pf_ready`` has a least input
delay of 0, so each flop wants about the same padding. Holding the port's
net out of hold repair only moved the padding behind the port buffer.

Reset race and release 1.3
--------------------------

In release 1.2 the testbench's ``reset_both`` run failed on the grade at
1.000 ns, and on release 1.1's RTL too: 12 of 200 seeds, where both resets
fall together and ``rst_n`` is low 20 ns, so a control copy from before the
reset reached the clk domain after its release (section Resets, Both
resets). ECO 2 fixes it in the RTL, and release 1.3's grade carries the fix.

For release 1.3 the grade was built again from synthesis rather than given
the ECO 2 script. Its layout is a synthesis result anyway, ECO 2's script
finds its cells by release 1.1's netlist names, and a fresh run lets
placement, the clock tree and hold repair see the four request flops at
1 GHz. The run took under two minutes (runs record 31). The grade's patch was
regenerated on the ECO 1 and ECO 2 sources, because its hunk of
``u_ctrl_crossing`` rewrote the port lines that ECO 2 also changes.

.. list-table:: The grade in release 1.2 and 1.3
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.2 (runs record 27)
     - Release 1.3 (runs record 31)
   * - setup at SS, hold at FF
     - +32.1 ps, +10.7 ps
     - +43.6 ps, +13.4 ps
   * - power at TT in the workload
     - 52.98 mW
     - 52.73 mW
   * - static IR drop, VDD and VSS
     - 1.50%, 1.50%
     - 1.56%, 1.57%
   * - cell area
     - 8,221.7 um2
     - 8,189.1 um2
   * - placed cells without taps, fill and macros
     - 52,929
     - 52,961
   * - clear path, ``ring_rst_n`` to the clk-domain synchronizers, SS
     - no clear
     - 372.5 ps (bound 1.0 ns)
   * - ``reset_both`` at 1.000 ns
     - fails
     - passes, with the cases of ``eco2/tb.patch``

Second base
===========

The second base (``lemon_ipf_base2``, release 2.0) is release 1.3's function
laid out again at 900 MHz, with spare cells designed into the placement and
decap in the fill. Release 1.3's 900 MHz layout is release 1.0's routed
layout with two netlist patches, and neither it nor the grade has a spare
cell, so any further change of function would cost every mask. Later
metal-only ECOs start from the second base instead.

What was laid out again
-----------------------

The RTL, model and testbench are release 1.3's, the frozen files with the
ECO 1 and ECO 2 patches as ``make eco2-source`` builds them, and the grade's
patch is not applied. Nothing in them changed for the second base. The
layout starts from the synthesis of that RTL at 900 MHz with the block's own
constraints (``constraints/func.sdc`` and ``constraints/shift.sdc``). One
stage of the Makefile builds it for both the second base and ECO 2, whose
equivalence reference it already was, so the sign-off proves the two
layouts against the same netlist.

Everything else that release 1.0's flow decided stays, made by the same
scripts: the outline, the macro row in mirrored pairs, the register files at
the centre, the pins in the fetch unit's order, the power grid with its feed
points, the sixteen chains and the macro clock gates. The settings that
differ are in ``flow/base2.tcl``, which the layout scripts read when
``LAYOUT_VARIANT`` names it, and the stages write under ``build/base2``, so
releases 1.0 to 1.3 still rebuild byte for byte. The sign-off configuration
holds ports, pins, pin order and outline against release 1.1's final layout
under ``[frozen]``, as the grade's does, and the abstract is compared with
release 1.1's with the obstructions left out.

What the spares serve
---------------------

The spares are sized for a change the size of ECO 2 (17 cells, four of them
flops with an asynchronous clear) in any unit. ECO 2 itself would fit: each
ring station group holds the DFFASRHQNx1, OA21, AND2 and tie-high cell that
ECO 2 added in its station, and a cluster's BUFx4 can take the clear
buffer. A change the size of ECO 1 (346 cells besides its six flops, 181 of
them OR2 and 82 AND4) stays an all-layer change. Built from NAND2, NOR2 and
inverters it takes about 608 cells, more than all 480 spare gates of the
block, and most of them would be needed in the expansion unit alone.

The spare flops are clock sinks, so they cost clock power and skew budget now
in place of a clock reroute in a later ECO. They are 82 against the 10,720
scan flops of release 1.3.

.. list-table:: Spare cells by group
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Cell
     - Cluster
     - Pin channel group
     - Ring station group
     - Total
   * - INVx1
     - 2
     - 1
     - 1
     - 78
   * - NAND2x1
     - 4
     - 1
     - 1
     - 146
   * - NOR2x1
     - 3
     - 1
     - 1
     - 112
   * - AOI22x1, OAI22x1, XOR2x1, BUFx4
     - 1 each
     -
     -
     - 34 each
   * - AND2x2, OA21x2
     -
     -
     - 1 each
     - 4 each
   * - SDFHx1 on ``clk``, on the chains
     - 2
     - 1
     -
     - 74
   * - DFFASRHQNx1 on ``ring_clk``, off the chains
     -
     -
     - 2
     - 8
   * - TIELOx1
     - 1
     - 1
     -
     - 40
   * - TIEHIx1
     -
     -
     - 1
     - 4
   * - cells in a group
     - 16
     - 5
     - 8
     -
   * - groups, cells
     - 34, 544
     - 6, 30
     - 4, 32
     - 44, 606

The 606 spares are 480 gates, 82 flops and 44 tie cells, 1.15% of the 52,834
placed cells. The cluster mix leans to NAND2 and NOR2, from which most
changes are built, and the ring station groups hold what ECO 2 needed,
because the kit has no scan flop with a reset. Every spare is of the L
flavour except the eight DFFASRHQNx1, which the repair inside the
timing-driven placement resized to R. It may do so, because spare flops are
not ``dont_touch``.

Where the spares stand
----------------------

Every ``clk`` register must be within 30 um (Manhattan) of a spare gate and of
a spare ``clk`` flop in the final layout. The groups stand in three kinds of
place.

* Clusters stand on a lattice of Manhattan tiles (squares turned by 45
  degrees) of radius 22 um, with one row of lattice points along the foot of
  the macro row, 2 um below its halo (y = 88.92 um). Points of a row are
  44 um apart, and the rows are 22 um apart and offset by half a step. Each
  ``clk`` register is counted in its tile, and the tiles are taken in the
  order of their register count. A tile gets a cluster unless every register
  in it is already within the reach of 24 um of a group made so far. A
  lattice point on a macro or in the macro row moves to the nearest register
  of its tile below the row, and never higher than the foot of the row,
  because the pin channels are full of data registers. Registers that global
  placement left on a macro are passed over, since legalization moves them
  to the macro's edge.
* Pin channel groups stand in each of the six footprint pin channels, on the
  channel's centre line 2 um above the macros' mid-height (y = 114.92 um),
  so that one group reaches both ends of the channel. About 580 flops of the
  read and write data sit in these channels. Measured on release 1.1's
  layout, 15 of them would be more than 30 um from every spare without a
  group in the channel.
* Ring station groups stand at the centre of the cells of each ring
  station, or on the station cell nearest to it when the centre falls on a
  macro.

The reach stays 6 um inside the bar, which legalization and the spread of a
group take up. A group is four columns wide (clusters and ring station
groups) or one (pin channel groups). In the final layout the farthest
``clk`` register (``u_lookup.u_bank0.rdata[138]``, under the macro row) is
21.95 um from a spare gate and 24.89 um from a spare flop. A lattice of radius 24 um and reach 26 um gave 622
cells, and 462 once the registers on the macros were passed over, but the
farthest register was then 29.11 um from a spare flop, too close to the bar.
Radius 22 um and reach 24 um give 606 cells and 24.89 um (runs record 34).

.. image:: images/lemon_ipf_base2_floorplan.png
   :alt: Floorplan of the second base with its spare groups circled

The picture is drawn from the final DEF (``make images-base2``). Clusters are
circled in yellow, pin channel groups in cyan and ring station groups in
magenta.

How they are made
-----------------

The spares are made by ``flow/base2.tcl`` inside the placement stage:

#. After the first global placement, and before the chains are stitched,
   the pin channel groups, the ring station groups and the clusters are
   created at their targets. The ``clk`` spare flops have CLK on ``clk``
   from the start, so the stitch takes them like any other flop.
#. The chains are stitched and the ports buffered.
#. After the timing-driven placement, which sees no reason to keep
   unconnected cells in place, every spare returns to its target.
#. Repair and detailed placement legalize the spares with the rest, before
   the clock tree.

.. list-table:: Connections of the spares
   :header-rows: 1
   :widths: 20 30 24 26

   * - Spare
     - Inputs
     - Output
     - Flags
   * - gate
     - every input on the group's tie net
     - open
     - ``dont_touch``
   * - SDFHx1
     - D on the group's TIELOx1, CLK on ``clk``, SE on ``scan_en``, SI from
       its chain
     - the next scan input of its chain, or a ``scan_out`` port
     - free
   * - DFFASRHQNx1
     - D, SETN and RESETN on the group's TIEHIx1, CLK on ``ring_clk``
     - open
     - free
   * - tie cell
     -
     - the group's tie net, which reaches only spare inputs
     - ``dont_touch``, and its net too

The gates are ``dont_touch`` so that repair, resizing and buffer removal leave
them as they are placed. The flops must stay free, because the clock tree
builder stops on a ``dont_touch`` sink. The chains were rebalanced with the
74 ``clk`` spare flops, which give 10,794 flops on 16 chains. The ring spare
flops stay off the chains, as every flop with an asynchronous reset does.

Every spare is named ``spare_<group>_<kind>_<n>``, with the groups ``c0`` to
``c33``, ``ch0`` to ``ch5`` and ``ring0`` to ``ring3``. The tie cells are
``spare_<group>_tielo_0`` or ``spare_<group>_tiehi_0`` and drive the net
``spare_<group>_tie``. The cell and its net must not share a name, because
the sign-off's netlist reader refuses a cell and a net of one name, and a
parasitics file maps instances and nets through one name table. A first
sign-off run failed nine checks on that (runs record 34). Equivalence and
the RTL check need no entry for the spares, since their outputs are open or
reach only scan inputs.

A metal-only ECO
----------------

A later change that fits the spares is a script on the routed database of
the second base, like ECO 1 and ECO 2, except that it adds no cell. For each
new gate the script takes a spare of the right kind in the nearest group,
moves the inputs that it uses off the tie net onto their new drivers, and
connects the output to the new load. A new ``clk`` register is a spare
SDFHx1 whose D leaves the tie cell and whose QN gains the new loads while it
still drives its chain, so the chains and the clock tree stay as they are.
A new ``ring_clk`` register with a clear is a DFFASRHQNx1 of a ring station
group whose RESETN moves from the tie-high cell to the clear. Only the nets
whose pins changed lose their wires and are routed again. Cells, places,
decap and the base layers stay, and only the metal and via masks change.

Note that the clusters and pin channel groups have only a tie-low cell. An
input that a change leaves unused must therefore be one that is not
controlling at 0 (a NOR2 or an AOI22 pair, for example), or it must be joined
to a used input, as when a NAND2 serves as an inverter.

Decap
-----

The fill uses the kit's decap cells (DECAPx10 down to DECAPx1, R flavour)
wherever one fits, and plain fill the rest. One fill pass with the decap
cells listed first places both before detailed routing. The kit gives the
decap cells the class CORE SPACER, the class of fill, so the fill removal of
an ECO round would delete them and fill again with plain fill, which changes
the base layers. They are therefore set LOCKED (FIXED in the DEF), and the
netlist writer and the cell count leave them out with fill and taps.

The second base has 58,055 decap cells of 14,092.7 um2, 88.5% of the fill
area, beside 1,830.3 um2 of plain fill (runs record 34). All 58,055 are in
the final DEF after the ECO round, none is in the hand-off netlist, and DRC
and LVS passed with them (runs record 35).

Reset pin buffers
-----------------

The buffer that the port buffering puts behind each reset pin (``rst_n`` and
``ring_rst_n``) is ``dont_touch`` in the second base, and the placement stops
if a reset pin drives anything but one buffer. In a first run the
timing-driven placement and the repairs at the clock tree removed the buffer
behind ``ring_rst_n``, so the pin met the reset synchronizer's flops directly
and the sign-off's port buffer rule failed (runs record 34).

Results
-------

The layout takes about a minute from floorplan to GDS (runs record 34). The
flow's slack after the ECO round is +62.7 ps at SS and +8.8 ps of hold at FF,
and the ECO round found nothing to mend. The sign-off of the development
build passed every check (runs record 35).

.. list-table:: Placed cells by kind, without taps, fill, decap and macros
   :header-rows: 1
   :widths: 50 25 25

   * - Kind
     - Second base (runs record 34)
     - Release 1.0 (runs record 18)
   * - logic from synthesis, scan flops and clock gates included
     - 43,867
     - 44,712
   * - clock tree buffers
     - 981
     - 1,020
   * - hold cells
     - 1,677
     - 2,060
   * - repair buffers and remapped gates
     - 5,251
     - 4,580
   * - port buffers
     - 452
     - 452
   * - spares
     - 606
     - none
   * - all
     - 52,834
     - 52,824

.. list-table:: The second base against release 1.3's 900 MHz layout
   :header-rows: 1
   :widths: 44 28 28

   * - Figure
     - Second base (runs records 34 and 35)
     - ``lemon_ipf_eco2`` (runs record 33)
   * - setup at SS, hold at FF
     - +72.6 ps, +7.8 ps
     - +41.1 ps, +10.1 ps
   * - hold cells
     - 1,677
     - 2,069
   * - placed cells without taps, fill, decap and macros
     - 52,834, 606 spares among them
     - 53,189
   * - clock pins on the trees
     - 10,826
     - 10,744
   * - power at TT in the workload
     - 49.94 mW
     - 49.96 mW
   * - static IR drop, VDD and VSS
     - 1.39%, 1.42%
     - 1.39%, 1.41%
   * - clear path, ``ring_rst_n`` to the clk-domain synchronizers, SS
     - 322.3 ps (bound 1.0 ns)
     - 371.3 ps

The worst setup path of release 1.3 runs from a hit mask through ECO 1's
masking gates into an expansion entry's offset, gates that were patched into
a finished layout. In the second base placement and repair saw them from the
start, and the worst path is now ``pf_ready[0]`` into the queue head
(``head_line[0][0][37]``). The worst hold path at FF is a ring input,
``ring_in_packet[15]`` into station 0's output register. The 82 spare flops
are exactly the difference in clock pins, and the clock power in the workload
did not rise (2.74 mW against 2.75 mW).

ECO 3: write-back disable
=========================

ECO 3 (release 2.1, ``lemon_ipf_eco3``) adds station 3's ``CTRL[1]``
``writeback_disable``. While it is set, training follows the retire stream
as before, but no closed footprint enters the write-back buffer and no
write-back read is requested, so the footprint table keeps what it has
learnt while lookups and prefetches go on. Software uses it to profile a
program phase, or to run a short process between two phases of a long one,
clearing it only after eight taken branches of the next phase have retired,
because the bit acts on footprints as they close. The interface gives the
exact cycle from which the bit is in use and its outcome against a full
buffer, a write-back in flight, a forced grant and each reset (the
interface, sections Write-back disable and Where requests meet).

ECO 3 is the first metal-only change of the second base. Every cell of the
second base stays where it is, and the patch rewires 34 of its spare cells
and routes only the nets whose pins changed.

What changed in the RTL
-----------------------

``eco3/rtl.patch`` is applied after the ECO 1 and ECO 2 patches to a copy
under ``build/eco3``. Station 3 is instantiated with ``CTRL_BITS = 2`` and
``CTRL_DEFAULT = 2'b01``, so the station's own logic reads, writes and
echoes both bits, and its control crossing carries both to the clk domain.
``ipf_training`` gains the input ``writeback_disable``:

- the pushes into the buffer become ``keep_0`` and ``keep_1``, the pushes
  gated by the bit, in every use (tail, entry writes, count and the next
  request's candidate);
- ``trn_req`` takes ``next_req`` gated by the bit;
- ``inc_closed`` still counts every closing footprint with a line, and
  ``inc_wb_drops`` takes the same count while the bit is set and the
  overflow count otherwise. A footprint with no line is discarded
  uncounted, whether the bit is in use or not. The buffer takes no
  footprint while the bit is set, so it cannot overflow then.

Dropping at the buffer's input, and not flushing the buffer, keeps the
footprints of the long program that were buffered before the bit was set
and writes them afterwards. A flush could also drop up to four footprints in
one cycle, more than the 2-bit ``inc_wb_drops`` can count.

The patch in the layout
-----------------------

A fresh synthesis of the patched RTL cannot serve as the patch. It builds
the new bits from AO32 cells, which no spare is, and renames and
restructures thousands of cells. That synthesis (``build/eco3/synth``) is
the reference of the equivalence check only. ``flow/eco3.tcl`` writes the
patch by hand in the spares' masters against the second base's final
database, whose DEF the own checks compare with release 2.0's checksums. It
finds each net from a named register through drivers and loads: the load
terms of ``CTRL[0]``, ``hold[0]`` and ``dst_data[0]`` from their AO32s, the
write decode of station 3 from the load term, the pushes and their sum from
the registers of ``inc_closed``, and the D nets of ``trn_req`` and
``inc_wb_drops``. The script stops if a driver is not of the master it
expects.

Each new register keeps its true value, so that its QN gives the complement
and the equivalence check matches it to the RTL's register. ``CTRL[1]`` and
its hold register are the two DFFASRHQNx1 spares of station 3's ring group,
with set and clear left on their tie-high cell. The clk copy is a spare
SDFHx1 of cluster c3, whose D leaves its tie and whose QN keeps driving its
chain. The copy's QN runs about 170 um to training through two spare BUFx4
cells (c13 and c14), since the flop's own output would break the slew
limit over that span. At training an inverter makes the bit's true value.
The answer register of station 3 takes ``CTRL[1]`` on a READ and the packet's
bit 1 on a WRITE_ACK through seven gates beside station 3's decode.

Each function takes the nearest unused spare of its master to the centre of
the cells that it connects, among the groups whose tie leaves the gate's
free inputs without effect. Only the last gate of the drop counter has a
free input, which a cluster's tie-low leaves without effect on a NOR2. The
repeaters stand nearest to the thirds of the line from the copy to
training. The script writes the spare map (``build/eco3/layout/spare_map.txt``,
spare, function, centre and distance), which runs record 37 lists, clears
``dont_touch`` only on the spares and tie nets that it rewires, and routes
the 63 nets whose pins changed, globally and then in detail, with fill and
locked decap in place. There is no timing repair, buffering or resizing.

.. list-table:: Spares used and left, by group
   :header-rows: 1
   :widths: 20 50 30

   * - Group
     - Used
     - Left
   * - ring3 (station 3)
     - both DFFASRHQNx1, INV, NAND2
     - NOR2, AND2, OA21, tie-high
   * - ring2 (station 2)
     - NOR2, NAND2, OA21, AND2, INV
     - both DFFASRHQNx1, tie-high
   * - c3
     - SDFHx1, AOI22, OAI22, 2 INV, 4 NAND2, NOR2
     - 2 NOR2, XOR2, BUFx4, SDFHx1, tie-low
   * - c5
     - 4 NAND2, 3 NOR2, 2 INV, AOI22, OAI22, XOR2
     - BUFx4, 2 SDFHx1, tie-low
   * - c13, c14
     - BUFx4 each, and a NOR2 of c14
     - the rest of both groups
   * - all
     - 34 of 606: 31 gates and 3 flops
     - 449 gates, 73 ``clk`` flops and 6 ``ring_clk`` flops

Station 3 has no ``ring_clk`` spare flop left, so a later change of a ring
register of station 3, such as another ``CTRL`` bit, is not an ECO 2-sized
metal-only change any more: it must borrow a DFFASRHQNx1 of another
station's group or be an all-layer change. Station 2's ring group has no
gate left, and the nearest gates for it are those of c3, c20 and c25. The
spacing of the spares that are left is unchanged, 21.95 um from a ``clk``
register to a spare gate and 24.89 um to a spare flop.

What [frozen] held, and results
-------------------------------

The configuration keeps ports, pins, pin order, outline, base layers and the
clock tree against the second base's final DEF, with the goals of no cell
added, removed, resized or moved and at most 100 nets rerouted. The
development sign-off (runs record 38) found 0 cells in each class and 63
nets rerouted, and proved the ECO netlist equal to the patched RTL's
synthesis, register by register. The worst paths of the block are those of
the second base, at +72.3 ps of setup at SS and +7.6 ps of hold at FF, and
the tightest new path, from the clk copy through the repeaters into the
buffer's address register, has +77.2 ps. Every new path meets hold by at
least 30.4 ps at FF. Power (49.94 mW) and static IR drop (1.39% and 1.42%)
are those of the second base.

Only metal and via masks change: the XOR of the two GDS files differs on V1
and M2 to M7 with their vias, 12 layers, and on nothing below M2 but V1 (runs
record 38). The integration notes list the masks to make again.

Low-power derivative
====================

The low-power derivative (release 3.0, ``lemon_ipf_lp``) is release 2.1's
function with each footprint bank on one 256x64 macro and one 256x128 macro,
laid out again in release 2.1's outline, pins and grid, with spares and decap
as in the second base. It is a drop-in replacement for release 2.1 at the
chip.

Its aim is power. In the workload, 39.3 of release 2.1's 49.94 mW are in the
macros, and every lookup, training read and write clocks all three macros of
its bank. A 256x128 macro (``fakeram_256x128``, 16.72 x 84.0 um, two 256x64
stacked) has the same timing and the same energy per clock edge as a 256x64
in the kit's views, so a bank of one macro of each width reads the same 192
bits with two clock edges instead of three.

The derivative therefore has twelve macros, not the sixteen of the
requirements (three 256x64 per bank): four 256x64, four 256x128 and the four
register files. The departure is on purpose, for the power that the views
give. The table's organization, contents and timing are unchanged: a bank is
still one 256-entry table of 192-bit words read and written in one access.

What changed in the RTL
-----------------------

``lp/rtl.patch`` is applied after the ECO 1, ECO 2 and ECO 3 patches to a copy
under ``build/lp``. It adds ``ipf_sram_1rw_256x128``, the wrapper of the new
macro, with its own clock gate and test enable as the 256x64 wrapper has.
``ipf_footprint_bank`` takes word 0 (tag, confidence and offsets) from a
256x64 wrapper and words 1 and 2 (the four line footprints) from a 256x128
wrapper, both on the bank's address, enables and write data.

The patch also puts each bank's read-data register on a clock gate of its
own, whose enable is a flop of ``ce & !we`` and which ``scan_en`` opens in
shift. The macros change their output only at a read and hold it until the
next, so the register, which loaded every cycle, takes a new value only in
the cycle after a read. From a bank's first read on, the register holds the
same value in every cycle as before, and before it both are unknown. Nothing
changes at the ports or in any other register, so the interface gains no
row. The reason and the saving are in runs record 41.

The project has its own simulation model of the new macro
(``lp/fakeram_256x128.v``) with the behaviour of the 256x64 model: a write
replaces the word, a read gives the old word and holds it until the next
read, and contents start unknown. The testbench is release 2.1's except for
the tally of macro clock pins that its gate checkers watch (``lp/tb.patch``:
four 256x64 and four 256x128 pins, one kind more).

Macros and floorplan
--------------------

.. list-table:: Macros of the derivative
   :header-rows: 1
   :widths: 28 10 62

   * - Macro
     - Count
     - Use and place
   * - ``fakeram_256x128``
     - 4
     - words 1 and 2 of each bank; two mirrored pairs at the sides, from core
       x = 41.8 um in the west and mirrored in the east, flush with the north
       edge, reaching down to 49.92 um
   * - ``fakeram_256x64``
     - 4
     - word 0 of each bank; a row of two mirrored pairs over the register
       files, flush with the north edge
   * - ``fakeregfile_128x64``
     - 2
     - filter, as before
   * - ``fakeregfile_64x64``
     - 2
     - queue, as before

Release 1.0's row of mirrored pairs does not carry over. A tall macro over
the centre would reach 5.9 um below the register files' top (55.78 um), and
one at the west end would stand beside the west edge's clock, reset and ring
pins. The tall macros therefore stand at the sides, 40 um or more from the
west edge and clear of the register files, and the short ones over the
register files. Every macro's pins face a channel of 8 um shared with a
macro of the same master, where its read-data bits sit, and word 0, which the
hit compare reads, comes from the centre of the north edge. The second
arrangement, laid out for the comparison, put each bank's two macros on one channel; it timed
56 ps worse at placement, needed a third more hold cells and drew 0.28 mW
more (runs record 40).

``flow/lp.tcl`` places the macros by query and master and holds the settings
that differ from the second base's. The register files, their M3 track
alignment, the pins, the outline and the power grid come from the same
scripts as before. The macro grid of the footprint macros covers both masters
with the same M5 straps, and the grid's share of the M6 and M7 tracks is
unchanged. ``constraints/lp`` derates the new macro as typical-only, as the
others, and the flow stops at the floorplan when a macro master of the
netlist is missing from the layout's list or from the derated cells, since a
master that the derate misses would be timed at the cells' 5% without a
message. The released layouts' constraints are unchanged.

Spares and decap
----------------

The derivative carries spares and locked decap so that it is itself a base
for metal-only ECOs, with the second base's kinds of group and its spacing
bar of 30 um from every ``clk`` register to a spare gate and to a spare flop.
Two of the second base's placement rules change for the tall channels:

- a pin channel gets a group for about every 40 um of its height, so each
  channel between two 256x128 macros has two and each between two 256x64
  macros one;
- a cluster stands below the foot of the macro above its lattice point,
  or anywhere where no macro is overhead, instead of below the lowest macro's
  foot.

Each ring station group puts its two DFFASRHQNx1 at opposite corners of
the group, two columns apart. In the first routed layout ring group 3's two
flops stood row on row and showed markers of two rules (LIG.SDT.S.8 and
V1.S.4) that no other cell of the layout breaks. Apart, one of them still
shows one LIG.SDT.S.8 and two V1.S.4 markers beside the vias of its tied
pins, so the markers come with that flop's pin access rather than with the
two flops side by side; this is open (runs record 42). The flops are set back to L after the
clock tree and its repairs and again before detailed routing, since the
timing-driven placement gives them another flavour and a ``dont_touch`` on
a sink would stop the tree builder; the spare check requires L.

.. list-table:: Spares of the derivative and of the second base
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Derivative
     - Second base
   * - spare cells, groups
     - 542, 40 (30 clusters, 6 channel groups, 4 ring groups)
     - 606, 44 (34 clusters, 6 channel groups, 4 ring groups)
   * - gates, ``clk`` flops, ``ring_clk`` flops
     - 428, 66, 8 (L)
     - 480, 74, 8 (R)
   * - spacing to a spare gate, to a spare flop
     - 23.14 um, 24.30 um
     - 21.95 um, 24.89 um

The derivative needs fewer clusters because its logic packs between the tall
pairs. Its spares serve the same changes as the second base's: one of ECO 2's
size in any unit.

Power
-----

The power in the workload at TT fell from 49.94 mW (release 2.1) to
44.86 mW on the final layout (runs record 42), against the goal of 46.0 mW.
Runs record 41 gives the power by group before and after each change:

.. list-table:: Power by group (mW), release 2.1 and the derivative
   :header-rows: 1
   :widths: 40 30 30

   * - Group
     - Release 2.1
     - Derivative
   * - footprint macros (leakage)
     - 12.46 (1.55)
     - 8.32 (1.03)
   * - filter and queue macros
     - 5.63
     - 5.63
   * - locked macro power
     - 21.20
     - 21.20
   * - clock tree
     - 2.74
     - 2.42
   * - flops
     - 4.83
     - 4.22
   * - other logic
     - 3.08
     - 3.06
   * - total
     - 49.94
     - 44.86

Three changes give it: the bank change (4.40 mW, of it 4.15 mW in the
footprint macros), the read-data clock gate (0.56 mW) and the macro clock
buffers, which are BUFx4 in place of BUFx12f since each drives one pin a few
micrometres away (0.17 mW). Moving the ring groups' flops apart gave the
final layout another clock tree, 0.05 mW above the layout before it.

The macro saving is the kit's views' figure, not a silicon estimate. The
views charge 1.345 pJ for each edge on a macro clock pin and 128.9 uW of
leakage a macro, whatever its width. A real 256x128 macro would draw more for
each access than a 256x64 and leak about twice as much, so of the 4.15 mW,
the 0.52 mW of leakage would not be saved on silicon, and the access part
would shrink by less than the views show. The locked macro power of the
limits counts a 256x128 macro as two 256x64 (3.0 mW), so the IR drop budget
does not shrink with the macro count.
