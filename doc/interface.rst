===================
Lemon-IPF interface
===================

Lemon-IPF talks to the fetch unit over three wide streams on the south edge
and to the rest of the chip over a register ring on the west edge. The fetch
unit sends the predicted taken branches (the predict stream) and the retired
branches and lines (the retire stream), and it takes prefetch requests over
valid/ready (the prefetch port). The ring carries control writes and counter
reads on its own clock. This document gives what is seen at the ports and
registers. How the block works inside is in the specification.

Ports
=====

All times are at the block's pins. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output drives 10 fF. Input and output delays
are the budgets below as maximum and 0 ps as minimum, counted from the mean
arrival of the clock at the block's registers. Scan chains 0 to 13 shift on
``clk`` and chains 14 and 15 on ``ring_clk``. In the functional mode the scan
ports are held to 500 ps against their chain's clock, and ``scan_en`` against
both clocks, so that the shift paths stay short. In shift both clocks have a
period of 10 ns and the scan data ports have the test interface's 2 ns.

.. list-table:: Clocks, resets and scan
   :header-rows: 1
   :widths: 18 8 8 14 14 38

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``clk``
     - 1
     - in
     -
     - 1.111 ns period
     - main clock
   * - ``rst_n``
     - 1
     - in
     - async
     - pulse at least 2.22 ns
     - reset of the clk domain, active low
   * - ``ring_clk``
     - 1
     - in
     -
     - 8.0 ns period
     - ring clock, asynchronous to ``clk``
   * - ``ring_rst_n``
     - 1
     - in
     - async
     - pulse at least 16 ns
     - reset of the ring domain, active low
   * - ``scan_en``
     - 1
     - in
     - both
     - 500 ps
     - scan shift enable, held at 0 in function
   * - ``scan_in``
     - 16
     - in
     - chain's
     - 500 ps, 2 ns in shift
     - one input for each scan chain
   * - ``scan_out``
     - 16
     - out
     - chain's
     - 500 ps, 2 ns in shift
     - one output for each scan chain

.. list-table:: Predict stream
   :header-rows: 1
   :widths: 18 8 8 14 14 38

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``pred_valid``
     - 2
     - in
     - clk
     - 450 ps
     - slot valid, bit 0 for slot 0
   * - ``pred_target_0``
     - 48
     - in
     - clk
     - 450 ps
     - predicted taken-branch target of slot 0, byte address
   * - ``pred_target_1``
     - 48
     - in
     - clk
     - 450 ps
     - predicted taken-branch target of slot 1, byte address

.. list-table:: Prefetch port
   :header-rows: 1
   :widths: 18 8 8 14 14 38

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``pf_valid``
     - 2
     - out
     - clk
     - 500 ps
     - request valid, bit p for lane p
   * - ``pf_line_0``
     - 42
     - out
     - clk
     - 500 ps
     - line address of lane 0 (bit 0 always 0)
   * - ``pf_line_1``
     - 42
     - out
     - clk
     - 500 ps
     - line address of lane 1 (bit 0 always 1)
   * - ``pf_ready``
     - 2
     - in
     - clk
     - 500 ps
     - fetch unit takes the request, bit p for lane p

.. list-table:: Retire stream
   :header-rows: 1
   :widths: 18 8 8 14 14 38

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``retire_valid``
     - 2
     - in
     - clk
     - 550 ps
     - retired taken branch valid, bit 0 for slot 0
   * - ``retire_target_0``
     - 48
     - in
     - clk
     - 550 ps
     - retired taken-branch target of slot 0
   * - ``retire_target_1``
     - 48
     - in
     - clk
     - 550 ps
     - retired taken-branch target of slot 1
   * - ``retire_line_valid``
     - 1
     - in
     - clk
     - 550 ps
     - retired line valid
   * - ``retire_line``
     - 42
     - in
     - clk
     - 550 ps
     - line address of a retired instruction line

.. list-table:: Ring
   :header-rows: 1
   :widths: 18 8 8 14 14 38

   * - Port
     - Width
     - Dir
     - Clock
     - Budget
     - Meaning
   * - ``ring_in_valid``
     - 1
     - in
     - ring_clk
     - 4 ns
     - packet valid
   * - ``ring_in_packet``
     - 48
     - in
     - ring_clk
     - 4 ns
     - packet into station 0
   * - ``ring_out_valid``
     - 1
     - out
     - ring_clk
     - 4 ns
     - packet valid
   * - ``ring_out_packet``
     - 48
     - out
     - ring_clk
     - 4 ns
     - packet out of station 3

The block has one parameter, ``EXPANSION_ENTRIES`` (7, accepted from 4 to
12), which changes no port and no rate.

Pin order
=========

The south edge carries the three wide interfaces in the fetch unit's pin
order, on M5. From west to east the groups are predict, prefetch and retire.
The predict group is spread evenly from 4% to 30% of the core width, the
prefetch group over the middle 20% and the retire group from 70% to 96%, each
above the logic that serves it. Within a group the pins follow in the order
below, every vector low bit first.

.. list-table:: South edge, west to east
   :header-rows: 1
   :widths: 10 60 30

   * - Group
     - Pins in order
     - Count
   * - predict
     - ``pred_valid[0]``, ``pred_valid[1]``, ``pred_target_0[0]`` to
       ``pred_target_0[47]``, ``pred_target_1[0]`` to ``pred_target_1[47]``
     - 98
   * - prefetch
     - ``pf_valid[0]``, ``pf_valid[1]``, ``pf_ready[0]``, ``pf_ready[1]``,
       ``pf_line_0[0]`` to ``pf_line_0[41]``, ``pf_line_1[0]`` to
       ``pf_line_1[41]``
     - 88
   * - retire
     - ``retire_valid[0]``, ``retire_valid[1]``, ``retire_target_0[0]`` to
       ``retire_target_0[47]``, ``retire_target_1[0]`` to
       ``retire_target_1[47]``, ``retire_line_valid``, ``retire_line[0]`` to
       ``retire_line[41]``
     - 141

The west edge carries the ring, the clocks, the resets and scan, on M4, all
south of the macro row. The clocks and resets sit 1 um apart within 1.5 um
of the core's mid-height, the ring output above them and the ring input below
them, and scan at the bottom, from 4 um above the south core edge. Each pin
lies on the M4 track nearest its place, so these bounds hold to one M4 pitch
(0.048 um).

.. list-table:: West edge, south to north
   :header-rows: 1
   :widths: 70 30

   * - Pins in order
     - Count
   * - ``scan_in[0]`` to ``scan_in[15]``, ``scan_out[0]`` to
       ``scan_out[15]``, ``scan_en``
     - 33
   * - ``ring_in_packet[0]`` to ``ring_in_packet[47]``, ``ring_in_valid``
     - 49
   * - ``rst_n``, ``clk``, ``ring_clk``, ``ring_rst_n``
     - 4
   * - ``ring_out_valid``, ``ring_out_packet[0]`` to ``ring_out_packet[47]``
     - 49

No pins are on the north and east edges.

Predict and retire streams
==========================

Both streams have no back-pressure. A slot is taken in every cycle in which
its valid is high, unless the clk domain is in reset or sweeping, in which
case it is ignored. Slot 0 is older than slot 1, and slot 1 may be valid while
slot 0 is not. A target is a byte address, of which the block uses bits 47 to
6 as its line address and bits 47 to 11 as its region.

The retire stream's events of one cycle are taken in this order: target
slot 0, target slot 1, then the retired line. The retired line of a cycle
therefore follows that cycle's retired targets.

Prefetch port
=============

The two lanes are independent valid/ready channels. Lane 0 carries only even
line addresses and lane 1 only odd ones.

* ``pf_valid[p]`` and ``pf_line_p`` come from registers.
* A request is transferred at a rising edge of ``clk`` at which
  ``pf_valid[p]`` and ``pf_ready[p]`` are both high.
* While ``pf_valid[p]`` is high and ``pf_ready[p]`` is low, ``pf_valid[p]``
  stays high and ``pf_line_p`` holds. The only exception is a reset of the clk
  domain, which drops ``pf_valid`` from its edge a3 on (see the
  specification, section Resets). A transfer at a3 or earlier has taken place.
* ``pf_ready[p]`` may be high or low in any cycle and may change at any time.
  It has no effect while ``pf_valid[p]`` is low or the domain is in reset.
* Within a lane the requests leave in the order in which their lines passed
  the filter. Between the lanes there is no order.
* Every line that passes the filter is issued exactly once, however long
  ``pf_ready`` stays low. A lane holds up to 67 lines, and expansion stops
  feeding the lane before it overflows.
* With ``pf_ready`` held high a lane issues one request a cycle.

The first line of a hit is valid at the port 11 or 12 cycles after its target
was valid at the predict port, for a lookup without a bank conflict whose
lines were not requested recently, with ``pf_ready`` high and at most one
line in the hit's lane from its target's cycle on.

Ring port
=========

A packet is taken in every ``ring_clk`` cycle in which ``ring_in_valid`` is
high, and it leaves on ``ring_out`` exactly four ring cycles later, answered or
unchanged. Invalid cycles pass as invalid. The ring has no back-pressure.

.. list-table:: Packet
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
     - 0 lookup, 1 expansion, 2 filter and queue, 3 training
   * - ``[39:32]``
     - address
     - register address in the station
   * - ``[31:0]``
     - data
     - write data, or the answer

The station named in a READ or WRITE answers it in place and keeps the
station and address fields. A READ of a known address returns READ_ACK with
the value. A WRITE of ``CTRL`` stores the implemented bits and returns
WRITE_ACK with the new value. A WRITE of a read-only or unknown address and a
READ of an unknown address return ERROR with data 0. A packet for station 4 to
15, and any packet with another opcode, leaves unchanged.

Registers
---------

.. list-table:: Ring registers
   :header-rows: 1
   :widths: 8 10 14 8 18 42

   * - Station
     - Address
     - Name
     - Access
     - Reset value
     - Contents
   * - 0
     - ``0x00``
     - ``CTRL``
     - RW
     - ``0x0000_0003``
     - ``[0]`` ``lookup_enable``, ``[2:1]`` ``min_confidence``
   * - 1
     - ``0x00``
     - ``CTRL``
     - RW
     - ``0x0000_0001``
     - ``[0]`` ``expansion_enable``, ``[2:1]`` ``skipped_slots`` (from
       release 1.1)
   * - 2
     - ``0x00``
     - ``CTRL``
     - RW
     - ``0x0000_0001``
     - ``[0]`` ``filter_enable``
   * - 3
     - ``0x00``
     - ``CTRL``
     - RW
     - ``0x0000_0001``
     - ``[0]`` ``training_enable``, ``[1]`` ``writeback_disable`` (from
       release 2.1)
   * - s
     - ``0x01``
     - ``ID``
     - RO
     - ``0x4950_4600`` + s
     - station identity
   * - s
     - ``0x10`` to ``0x13``
     - ``COUNT0`` to ``COUNT3``
     - RO
     - 0
     - counter snapshots, below

Bits of ``CTRL`` that are not listed read 0 and ignore writes. A written
``CTRL`` value is read back at once and is in use in the clk domain at most
16 ring cycles after the station takes the WRITE.

Slot limit
^^^^^^^^^^

Station 1's ``skipped_slots`` (k, reset value 0) limits how much of a
footprint is expanded. Expansion issues the lines of slots 0 to 3 - k of every
hit and no line of a higher slot. Slot 0 is the trigger region, and slots 1 to
3 are ordered by the time their region was first touched, so the regions
touched last are the first to go. With k = 0 every slot is expanded as in
release 1.0, and with k = 3 only the trigger region is. For example, a hit
whose footprint has lines in all four slots issues the lines of slots 0 and 1
when k is 2.

Lookups, the ``hits`` counter, training and write-backs still see every slot,
and ``lines`` counts only the lines that are issued. A hit whose allowed slots
hold no line does not enter expansion. It takes no entry, waiter or lane, and
it counts in ``hits`` but in neither ``lines`` nor ``late_drops``. Slots 1 to
3 fill in order, so this happens only with k = 3 and a footprint whose trigger
region has no line.

The value is taken once for each hit, when the hit enters expansion, which is
where ``expansion_enable`` is applied too. The hit keeps the slots it was
given there until its last line has left, also while it waits for a lane or
sits in an entry.

A reset of the ring domain alone returns ``CTRL`` to ``0x1``. The clk domain
keeps expanding with the copy it holds until the next transfers, which bring
k = 0 within 16 ring cycles after the ring domain's e5. A reset of the clk
domain alone keeps ``CTRL``, and the value is copied again before lookups
restart.

Write-back disable
^^^^^^^^^^^^^^^^^^

Station 3's ``writeback_disable`` (reset value 0) stops training's writes
into the footprint table while training itself goes on. Software sets it to
profile a program phase, or to run a short process between two phases of a
long one, without changing what the table has learnt. ``training_enable =
0`` does not serve there, because it stops training at the retire pins, so
the open footprints go stale and the counters stop.

The bit acts on footprints as they close, and a footprint closes only when a
later target needs its place. The footprints still open when the bit is
set, up to eight, are therefore dropped as they close, and those open when
it clears are written. To keep a short process out of the table, clear the
bit only after eight taken branches of the next phase have retired.

While the bit is in use, footprints open, are marked and close as before.
A closing footprint with at least one line counts in
``footprints_closed``, does not enter the write-back buffer and counts in
``writeback_drops`` instead. A footprint with no line is discarded
uncounted, whether the bit is in use or not. Footprints that were buffered
before stay in the buffer, and no table read for a write-back is requested,
so they are written after the bit clears. A write-back whose read was
granted before completes and counts in ``writebacks``. ``forced_grants``
counts no grant while the bit is in use. Lookups, expansion, the filter, the
queue, the sweep and the other counters do not change.

The bit crosses to the clk domain with ``training_enable``, in station 3's
control crossing. Let E be the ``clk`` edge at which the destination copy
takes a new value. The value is in use from edge E+1 on:

- a footprint that closes in the cycle from E to E+1 is the first one that
  is dropped (or, when the bit clears, the first one buffered again), and
  is counted at E+1;
- ``trn_req`` registered at E+1 and later is low while the bit stays set;
- a request registered at E is still granted or refused in the cycle from
  E to E+1 as before, forced or not. If it is granted it completes and
  counts in ``writebacks``, and in ``forced_grants`` if forced. That grant is
  the last one before the bit clears again.

At every quiet point ``footprints_closed`` equals ``writebacks`` plus
``writeback_drops`` plus the footprints still buffered (at most 4). After
the exact-total procedure below the buffer holds none unless the bit is set.

A reset of the ring domain alone returns ``CTRL`` to ``0x1``, so write-backs
start again within 16 ring cycles after the ring domain's e5. A reset of the
clk domain alone keeps ``CTRL``, and the bit is copied again before training
restarts.

Counters
^^^^^^^^

.. list-table:: Counters
   :header-rows: 1
   :widths: 10 10 24 56

   * - Station
     - Address
     - Counter
     - Counts
   * - 0
     - ``0x10``
     - ``lookups``
     - table reads granted to lookups
   * - 0
     - ``0x11``
     - ``hits``
     - hits, also while expansion is off
   * - 0
     - ``0x12``
     - ``bank_conflicts``
     - new lookups rejected by a taken bank
   * - 0
     - ``0x13``
     - ``skid_drops``
     - lookups dropped at the skid buffer
   * - 1
     - ``0x10``
     - ``lines``
     - lines emitted by expansion
   * - 1
     - ``0x11``
     - ``late_drops``
     - hits dropped without a lane
   * - 1
     - ``0x12``
     - ``entry_evictions``
     - expansion entries replaced while holding lines
   * - 1
     - ``0x13``
     - ``held_cycles``
     - cycles with at least one lane held by back-pressure
   * - 2
     - ``0x10``
     - ``filter_drops``
     - lines dropped by the filter
   * - 2
     - ``0x11``
     - ``prefetches``
     - transfers at the prefetch port
   * - 2
     - ``0x12``
     - ``fifo_writes``
     - lines written into the queue's macro FIFOs
   * - 2
     - ``0x13``
     - ``stall_cycles``
     - cycles with ``pf_valid[p]`` high and ``pf_ready[p]`` low on some lane
   * - 3
     - ``0x10``
     - ``footprints_closed``
     - closed footprints with at least one line
   * - 3
     - ``0x11``
     - ``writebacks``
     - entries written by training
   * - 3
     - ``0x12``
     - ``writeback_drops``
     - footprints dropped, by the buffer's overflow or at its input while
       ``writeback_disable`` is in use
   * - 3
     - ``0x13``
     - ``forced_grants``
     - write-back reads granted with force

Counters are 32 bits, count in the clk domain, reset to 0 with it and wrap. A
read returns a snapshot of all four counters of the station, taken at one
``clk`` cycle at most 16 ring cycles before the station answers. After a
reset of the ring domain, a read answered within 16 ring cycles after its e5
may also return 0 or a snapshot taken within 16 ring cycles of the fall of
``ring_rst_n``. From a reset of the clk domain alone until the cleared counts
arrive, at most 32 ``clk`` cycles plus 16 ring cycles after its e4, a read
returns the last snapshot from before that reset.

To read an exact total, stop the predict and retire streams, hold
``pf_ready`` high for 64 x ``EXPANSION_ENTRIES`` + 300 ``clk`` cycles (748 at
7 entries), after which expansion, the queue and the write-backs are idle,
then wait 16 ring cycles and read. The specification, section Counters,
derives the bound.

Where requests meet
===================

.. list-table:: Outcomes
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - Two lookups on one bank in one cycle
     - A bank conflict. The older lookup reads. The younger enters the skid
       buffer and reads in a later cycle with a free lookup lane and a free
       bank, or is dropped when a newer conflict needs the skid buffer. Each
       rejected lookup counts one ``bank_conflicts``, each drop one
       ``skid_drops``.
   * - A lookup and a training access on one bank in one cycle
     - A training write always wins. A forced training read wins over new
       lookups. An unforced training read gets the bank only when no lookup
       takes it. A lookup that loses is handled as in a bank conflict.
   * - A lookup and a write-back on one entry
     - The order is free. A lookup whose read falls within the write-back's
       read-merge-write sees either the old or the new entry, and either is
       correct.
   * - Two write-backs on one entry
     - In closing order. The second reads the entry after the first has
       written it and merges into that.
   * - Two lines on one filter bank or queue lane in one cycle
     - Impossible. The lane of a line is its address bit 0, expansion emits at
       most one line a lane a cycle, and filter bank p and queue lane p serve
       lane p only. Each filter macro therefore sees at most one read and one
       insert a cycle.
   * - One line arriving twice
     - The first copy passes the filter and the second is dropped while the
       filter word still holds the line, also when they arrive one or two
       cycles apart. For example, two hits in one cycle with the same first
       line give exactly one request.
   * - A line on both lanes
     - Impossible, because the lane is the line's address bit 0.
   * - Two hits needing the same lane
     - The older takes the lane. The younger waits one cycle and then takes
       the lane ahead of every new hit. If a waiter already holds that lane
       for the next cycle, or the lane is held by back-pressure when the
       waiter is due, the hit is dropped and counted in ``late_drops``.
   * - A new hit and an older entry on one lane
     - The new hit takes the lane, and the entry waits. Entries share what is
       left, oldest first.
   * - Lookups switched off while lookups are in flight
     - A lookup that has passed the signature cycle completes. The skid entry
       and the youngest rejected lookup of the cycle are dropped without
       counting ``skid_drops``, and an older rejected lookup of that cycle
       counts one as usual. Rejected lookups still count ``bank_conflicts``.
   * - Ring writes to one register
     - In ring order. The later write wins, and a READ after it returns it.
       Continuous copying brings the latest value to the clk domain.
   * - A write of ``skipped_slots`` while hits are in expansion
     - Each hit takes the value in use when it enters expansion and keeps it
       for all its lines. Hits held in an entry or a waiter when the new value
       arrives finish under the old one, and every hit that enters later takes
       the new one. Both hits of one cycle take the same value.
   * - A ring write and a clk-domain reset
     - The ring keeps the written value. After the reset the clk domain
       receives it with the next copy, before lookups and training restart.
   * - A ring write and a ring-domain reset
     - The reset wins. ``CTRL`` returns to its default, a packet in the ring
       at edge a3 is lost, and the clk domain follows the default.
   * - Both resets overlapping, ``rst_n`` released first
     - Lookups and training wait for the copies of the defaults that start
       after the ring domain leaves reset, whatever the widths and phases.
       Releases 1.0 to 1.2 need ``rst_n`` to rise at least 32 ns after
       ``ring_rst_n`` falls for this (see the integration notes, section
       Release 1.3).
   * - ``writeback_disable`` set while the write-back buffer is full
     - The four buffered footprints stay, and no read for them starts from
       E+1 on. Footprints that close meanwhile count in
       ``footprints_closed`` and ``writeback_drops``, never by overflow. The
       four are written after the bit clears, oldest first.
   * - ``writeback_disable`` set while a write-back is in flight
     - A write-back whose read was granted at or before the cycle from E to
       E+1 completes and counts in ``writebacks``.
   * - ``writeback_disable`` and a forced grant
     - A request registered at E with force is still forced and counted in
       ``forced_grants``. No request is registered from E+1 on, so none is
       forced while the bit is in use. The wait count of the oldest
       footprint holds, and counts on once the bit clears.
   * - ``writeback_disable`` set and a ring-domain reset
     - The reset returns the bit to 0, and write-backs start again within 16
       ring cycles after the ring domain's e5.
   * - ``writeback_disable`` set and a clk-domain reset
     - The reset empties the buffer, as before. The ring keeps the bit, and
       the clk domain receives it with the first copy, before training
       restarts, so no footprint is buffered in between.
   * - A ring read of a counter while it counts
     - The read returns a snapshot of all four counters taken in one ``clk``
       cycle, never a mix of two counts. It is at most 16 ring cycles old,
       except after a reset of either domain: within 16 ring cycles after
       the ring domain's e5 it may also be 0 or taken within 16 ring cycles
       of the fall of ``ring_rst_n``, and from a reset of the clk domain
       alone until the cleared counts arrive, at most 32 ``clk`` cycles plus
       16 ring cycles after its e4, it is the last one from before that
       reset.
   * - A predict or retire transfer during reset or the sweep
     - Ignored. The first accepted transfer is the one valid in the cycle
       ending at edge e261 (see the specification, section Resets).
   * - A prefetch request and a clk-domain reset
     - A transfer at edge a3 or earlier has taken place. From a3 on
       ``pf_valid`` is low, and lines still inside the block are lost.

Incompatibilities of release 1.1
================================

Release 1.0 let software write ones to unlisted ``CTRL`` bits, which were
ignored. Station 1 now implements bits ``[2:1]``, so such a write sets
``skipped_slots``. A write of ``0xFFFF_FFFF`` to station 1, for example, is
answered with a WRITE_ACK of ``0x0000_0007``, reads back ``0x7`` and limits
expansion to the trigger region, where release 1.0 answered and read back
``0x1`` and expanded every slot. Two bits cannot keep both 0 and 3 meaning
every slot, so software must write 0 to bits ``[2:1]`` to keep the behaviour
of release 1.0. Software that writes ``0x1`` or ``0x0`` sees no change.

Incompatibilities of release 2.1
================================

Station 3 now implements ``CTRL[1]``. Software of release 2.0 that writes
ones to every ``CTRL`` bit of station 3 (``0xFFFF_FFFF``, for example) now
sets ``writeback_disable`` and stops write-backs, and is answered with a
WRITE_ACK of ``0x0000_0003``, where release 2.0 answered ``0x0000_0001``.
Software must write 0 to bit ``[1]`` to keep the behaviour of release 2.0.
Software that writes ``0x1`` or ``0x0`` sees no change.
