==================================
Gather-scatter unit specification
==================================

The gather-scatter unit (GSU) sits between the tensor cores and one DRAM channel of the base die. It takes
request beats of eight 32-bit element indices, finds the 256-byte DRAM row of each element, and merges the
elements that fall in one row into a single row access. A gather reads each row once and returns the elements
to their lanes. A scatter collects the written elements of a row and writes the row once with an element mask.
Responses leave in request order. The base die carries 32 copies of the unit, one per channel, so it is built
once as a hard macro in ASAP7 at 1.06 GHz. It is delivered in two steppings: A, the base, and B, a metal-only
respin.

What you see at the ports and registers, the reset lengths and the channel rules are given in the interface
specification. This document describes how the unit works and derives its sizes and margins.

Names and parameters
====================

The sign-off level is ``gsu`` for the A stepping and ``gsu_b`` for the B stepping. Both have the modes
``func`` and ``shift`` and the clocks ``clk`` and ``reg_clk``.

``ENTRIES`` is a parameter of ``gsu`` and ``gsu_match``. It sets the size of the pending-row table, which is
the main area lever of the unit. It is 16, the RTL default, and may be set from 16 to 32 in steps of 4. The
table is four-way set-associative with ``ENTRIES/4`` sets, so 16 entries form 4 sets. Entry *e* is way *e* mod
4 of set *e*/4. Entry numbers and channel tags stay 5 bits wide at every size, so their top bit is 0 at 16
entries. Section Area and outline gives the cost of an entry and why 16 was chosen.

Pipeline
========

.. list-table::
   :header-rows: 1
   :widths: 10 22 68

   * - Stage
     - Module
     - Work
   * - R0
     - ``gsu_ingress``
     - Two-entry skid buffer on the core request port.
   * - R1
     - ``gsu_expand``
     - Eight 34-bit address adds, the row and column of each lane, the set of each lane's row, and the
       descriptor check.
   * - R2
     - ``gsu_group``
     - Row-equality matrix of the eight lanes, row groups in lane order, response slot allocation, and removal
       of duplicate scatter lanes.
   * - R3
     - ``gsu_match``
     - One row group per cycle: compare with the four ways of its set, then merge, allocate or stall, and
       update the entry.
   * - R4
     - ``gsu_iqueue``, ``gsu_bank``
     - Index record write for a gather group. Scatter element writes through the crossbar into the banks.
   * - D0
     - ``gsu_drain``
     - Index record prefetch into the staging queue and the head register, and bank reads.
   * - D1
     - ``gsu_drain``, ``gsu_xbar``
     - Element select from the banks or the read-data register, crossbar to the lanes, and masked write into
       the reorder buffer.
   * - O0
     - ``gsu_reorder``
     - In-order response output from the head register.
   * - C
     - ``gsu_channel``
     - Command queue, write data readout, read data and acknowledge intake.
   * -
     - ``gsu_regs``, ``gsu_cdc``
     - Register port and handshake on ``reg_clk``. Control, status and counters on ``clk``.

R3 is the loop that sets the clock. In one cycle it compares the 26-bit row of the group against the four ways
of the set chosen by the hash from R1, decides merge, allocate or stall, and writes the entry. The next group
reads the updated flops directly, so back-to-back beats to one row merge without a bypass. Nothing else may be
added to this cycle. Its budget is derived in section Timing budgets.

R3 handles groups in order. A stalled group holds every group behind it, and R2 and R0 fill up behind it until
``core_req_ready`` falls. A beat of *n* row groups stays *n* cycles in R3. A scatter group whose elements fall
in one bank at different beats takes one more R4 cycle for each extra pass. A gather beat pays its bank
conflicts in the drain, not at the request port.

Set index
---------

R1 folds the 26-bit row into 8 bits and takes the result modulo the number of sets::

   fold = row[7:0] ^ row[15:8] ^ row[23:16] ^ {6'b0, row[25:24]}
   set  = fold mod (ENTRIES/4)

At 16 entries the set is ``fold[1:0]``. Consecutive rows therefore fall into different sets, and a
sequential stream spreads over the whole table.

Pending-row table
=================

Each entry holds its state, op, row, a list of up to eight items with a head pointer, a count, the number of
items covered by a write in flight, an idle timer and a command-pending flag. For a gather entry an item is
the number of an index record. For a scatter entry an item is the response slot of the group, because a
scatter group's only later use is its slot at the acknowledge. Scatter groups therefore take no index record,
and the acknowledge walk needs no macro read.

.. list-table:: Entry states
   :header-rows: 1
   :widths: 16 38 26 20

   * - State
     - Meaning
     - Event that ends it
     - Next state
   * - FREE
     - Unused.
     - Allocation by a group in R3.
     - OPEN
   * - OPEN
     - Collecting groups of one op.
     - Close (full, idle, pressure, hazard or flush).
     - READ_ISSUED (gather), WRITING (scatter)
   * - READ_ISSUED
     - Read command queued or sent.
     - First read-data beat of the row.
     - FILLING
   * - FILLING
     - Read beats arriving. Records drain as their beats land.
     - Eighth beat written into the banks.
     - DRAINING
   * - DRAINING
     - Every beat received, the remaining records draining.
     - Last record drained.
     - FREE
   * - WRITING
     - Write command queued or sent, beats read out to the channel.
     - Eighth beat read out.
     - WRITE_ISSUED
   * - WRITE_ISSUED
     - Waiting for the write acknowledge. In the A stepping it may take more scatter groups.
     - Write acknowledge.
     - ACKING
   * - ACKING
     - Walking the issued items, one per cycle, each decrementing its response slot.
     - Last issued item walked.
     - OPEN when items remain (A stepping only), else FREE

An OPEN entry closes for one of five reasons, each counted in its own register.

.. list-table:: Close reasons
   :header-rows: 1
   :widths: 14 86

   * - Reason
     - Condition
   * - full
     - A merge or allocation brings the entry to eight items. The event is the named signal
       ``close_on_full`` of ``gsu_match``, which the B stepping's status bit also uses.
   * - idle
     - The idle timer reaches or exceeds ``CTRL.idle_limit``. The timer is cleared by every merge and counts
       cycles without one, saturating at 255.
   * - pressure
     - A group of the set found no FREE way while all four ways are OPEN. One cycle later the OPEN way of that
       set with the largest idle timer closes, the lowest way on a tie.
   * - hazard
     - A group of the other op hit the entry.
   * - flush
     - ``CTRL.flush`` was written with 1. Every OPEN entry closes.

A closed entry sets its command-pending flag. A close arbiter takes the lowest pending entry in each cycle and
pushes its command, so entries that close in one cycle send their commands in entry order.

Ordering rules
--------------

A group hits every way of its set whose state is not FREE and whose row equals its own. A row has at most one
OPEN entry. The other op is checked on every hit before any merge.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - What the group finds
     - A stepping
     - B stepping
   * - Gather group, an OPEN gather entry of the row
     - Merge.
     - Merge.
   * - Gather group, only gather entries of the row past OPEN
     - Allocate a new entry for the row.
     - Same.
   * - Scatter group, an OPEN scatter entry of the row
     - Merge.
     - Merge.
   * - Scatter group, a WRITE_ISSUED scatter entry with fewer than eight items
     - Merge behind the issued items, into the next write of the row.
     - Stall until the entry is FREE.
   * - Scatter group, any other scatter entry of the row
     - Stall until the entry is FREE.
     - Same.
   * - Any group, an entry of the other op
     - Close every such entry that is OPEN (hazard close) and stall until all of them are FREE.
     - Same.
   * - No hit
     - Allocate the lowest FREE way. With none, stall, and request a pressure close of the set.
     - Same.

A gather group also stalls when it cannot get an index record (section Index queue), and any group stalls
while R4 holds the previous scatter group.

These rules give the memory order. A gather sees every scatter to its element accepted before it, because it
waits until the scatter's entry is FREE, which is after the write acknowledge. A gather never sees a scatter
accepted after it, because that scatter waits until the gather's entry has drained. Within one scatter beat,
two lanes with the same element write the higher lane's data, because R2 drops the lower lane from the group.
A later scatter beat overwrites an earlier one's element while both are in the bank, and once the earlier
write has been issued the later one follows it to the channel, which executes commands to one row in order.

The acknowledge completes only the items that were in the entry when its write was issued. In the A stepping
items merged after the issue stay, and the entry returns to OPEN with them. In the B stepping there are none,
so the entry frees.

Index queue
===========

The two ``fakeram7_128x64`` macros hold one 64-bit record for each gather group.

.. list-table:: Index record
   :header-rows: 1
   :widths: 16 84

   * - Bits
     - Field
   * - 7:0
     - Valid bit of each lane.
   * - 55:8
     - Column of lane *i* at bits 8+6\ *i* to 13+6\ *i*.
   * - 61:56
     - Response slot of the group.
   * - 63:62
     - Zero.

The requirements describe a word pair for each merged beat. Every record is written once by R4 and read once
by the drain, and a pair written and read together in two single-port macros gives one record every two
cycles, which would halve a gather stream. Each record is therefore one word, and each macro keeps its own
free list of 128 records. The drain announces from flops which macro it will read in the next cycle. R3 takes
a record from the other macro, or from either when nothing is announced, so one write and one read proceed in
every cycle and a macro never sees both in one cycle. When the allowed macro has no free record, the group
stalls for that cycle. The 256 records cover 32 entries of eight items, so at 16 entries at most 128 of them
can be in use.

Banks and written flags
=======================

Eight ``fakeram7_256x34`` banks hold the partial rows. Bank *b* holds the elements whose column mod 8 is *b*,
at the address {entry, beat}. A word holds 32 data bits, a written flag and a spare bit. At 16 entries only
words 0 to 127 of each bank are used.

Each bank has one port. Its users are served by fixed priority:

1. Fill write: a read-data beat in its first cycle in the read-data register is written into all eight banks.
2. Drain read.
3. R4 scatter write and write readout, round-robin when both ask.

In each granted cycle the R4 scatter engine writes, in every bank, the lowest remaining lane of the group that
falls in that bank, and holds R4 until no lane remains.

A reused entry finds written flags from an earlier row in its bank words. Clearing them after readout would be
a third access to a single-port bank, and clearing them at the first write into a beat would need up to eight
writes into one bank in one cycle (a beat that writes columns 0, 9, 18, 27, 36, 45, 54 and 63 touches eight
beats in eight banks). Each entry therefore keeps a touched bit for each of its 64 elements in flops. The bits
are set by each scatter write, cleared when the entry is allocated and again when its readout ends. The
readout mask of beat *k* is the touched bits of that beat ANDed with the stored flags, so stale flags never
reach the channel. This costs 1,024 flops at 16 entries.

Write readout takes the oldest scatter entry whose write command has been accepted on ``chn_cmd``. It starts
only when R4 holds no write for that entry. Without this interlock a group that closes the entry as full can
still wait in R4 behind fill writes while readout sends its untouched beat with a zero mask, and the
acknowledge would then complete a record whose data never reached DRAM. A beat with no touched bit is sent
with a zero mask and zero data and needs no bank read. Any other beat takes one bank read and goes into a
two-entry output queue ahead of ``chn_wdata``. After the eighth beat the entry moves to WRITE_ISSUED, its
touched bits are cleared, and it joins the acknowledge queue.

Drain
=====

Rows return in command order and the beats of a row in column order, so the drain always knows which entry and
beat come next. Gather entries join the drain queue in command order. A prefetch pointer walks the records of
the queue in request order and reads them from the index queue into a staging queue of four records. The
record being drained is held in a head register after the queue.

A read takes four cycles from the decision to the staging flop. The drain decides in the first cycle,
announces the macro and record from flops in the second, the macro sees the address in the third, and its
registered output is captured in the fourth. A place freed in the staging queue lets a read be decided in the
same cycle, and that record can leave the queue four cycles later, so four places keep one record per cycle
moving. The decision is taken a cycle before the announcement because R3 chooses its macro from the
announcement, and the prefetch logic would otherwise sit in the R3 loop.

The bank pass of the head record is computed in the cycle before it is used, as the record is loaded or after
its previous pass, and held in flops with the record. The bank address and enable pins are therefore driven
straight from flops. At the first synthesis the path from the drain's decision logic to the eight bank address
pins (40 fF) missed setup by 101.7 ps at SS (the run record First synthesis and the choice of ENTRIES, section
First timing). The match of the head record against the read-data register is also decided a cycle ahead.

Records drain strictly in request order, one at a time through the head register. A record goes to D1 in one
of two ways.

a) From the read-data register, with no bank access, when all its lanes need the beat that the register holds
   for its entry, the current fill of its entry has started, and no bank read was issued in the previous cycle.
   The register can still hold the last beat of a freed entry whose number has since been allocated again, so
   a match on the entry number alone would return the old row's data.
b) Otherwise from the banks, once every beat that it needs is written and no fill write takes the banks in
   that cycle. A pass reads, in each bank, the beat of the lowest remaining lane, and serves every lane of that
   bank and beat. Further elements in one bank take further passes.

D1 selects each element from the register or the bank outputs, runs the crossbar, and writes the reorder
buffer with the lane mask of the pass. The record's last pass decrements the count of its response slot. When
every record of the entry has drained and all eight beats have arrived, the entry frees. The drain reads a
record at least two cycles after R4 wrote it, because an entry joins the drain queue at its close, which comes
at or after R3 of its last group.

Drain latency
-------------

A row's last response beat must leave within 12 cycles of its last data beat without contention. Without
contention means that no other row's data or drain falls in that window, ``core_rsp_ready`` stays high, no
record has two elements in one bank, and every response older than the row's last one, and every response that
holds elements of the row, waits on nothing but this row. Responses leave in order, so an older scatter's
response holds a younger gather's response until the scatter's write is acknowledged. The pipeline model
found such a case at 13 cycles (section Protocol models). The tensor cores size their load credits to this
bound, and a gather behind an outstanding scatter is delayed by a further write round trip.

The worst cases have eight records, each from its own request beat and each needing the last beat. Cycle 0 is
the cycle in which the last beat is on the ``chn_rdata`` pins. The first table has records that need only the
last beat, which drain from the read-data register.

.. list-table:: Records needing only the last beat
   :header-rows: 1
   :widths: 12 44 22 22

   * - Cycle
     - Read-data register and banks
     - D1
     - Response valid
   * - 0
     - Beat 7 on the pins.
     -
     -
   * - 1
     - Beat 7 in the register, fill write into all banks.
     - record 0
     -
   * - 2 to 8
     - Beat 7 held in the register.
     - records 1 to 7
     - records 0 to 6
   * - 9
     -
     -
     - record 7

The second table has records that also need earlier beats, so they read the banks, which are free from cycle
2.

.. list-table:: Records needing the last beat and earlier beats
   :header-rows: 1
   :widths: 12 44 22 22

   * - Cycle
     - Banks
     - D1
     - Response valid
   * - 0
     - Beat 7 on the pins.
     -
     -
   * - 1
     - Fill write of beat 7.
     -
     -
   * - 2
     - Read for record 0.
     -
     -
   * - 3 to 9
     - Reads for records 1 to 7.
     - records 0 to 6
     - records 0 to 5 (from cycle 4)
   * - 10
     -
     - record 7
     - record 6
   * - 11
     -
     -
     - record 7

The bound of 12 therefore holds with one cycle to spare. The order of the drain matters. In the third case
record 0 needs beats 0 and 7, and records 1 to 7 each need two or more beats, the highest between 1 and 6. The
data arrives back to back, so fill writes hold the banks until cycle 1. A drain that served records by their
highest beat would read records 1 to 7 first.

.. list-table:: Record 0 needs beats 0 and 7, records 1 to 7 need beats below 7
   :header-rows: 1
   :widths: 24 38 38

   * - Event
     - Drain by highest beat
     - Drain in request order
   * - Bank reads
     - records 1 to 7 in cycles 2 to 8, record 0 in cycle 9
     - records 0 to 7 in cycles 2 to 9
   * - D1
     - records 1 to 7 in cycles 3 to 9, record 0 in cycle 10
     - records 0 to 7 in cycles 3 to 10
   * - Responses, in request order
     - record 0 in cycle 11, records 1 to 7 in cycles 12 to 18
     - records 0 to 7 in cycles 4 to 11
   * - Last response
     - cycle 18, over the bound
     - cycle 11

Strict request order keeps every case at 11 or less. The latency run of the testbench prints ``FIGURE
drain_latency_cycles N`` for the worst row it measures, with the three cases above among its rows.

Reorder buffer
==============

The buffer has 64 response slots, allocated in order by R2 and freed in order at the head. Each slot keeps a
count of groups still to complete (0 to 8), the tag, the write and error bits, and the lane enables. Four
``fakeregfile_64x64`` macros hold the data with a bit-masked write, lanes 2\ *k* and 2\ *k*\ +1 in macro *k*.
The count has two decrement ports, one for the drain and one for the acknowledge walk, and both may hit one
slot in one cycle.

The head slot is held in a 256-bit head register, which is also the ``core_rsp_data`` output register, and the
slot after it in a next register. Both are loaded from the register files ahead of use. Every reorder write to
the slot in either register, or to a slot whose read is in flight, is merged into that register as well. A
registered read alone would lose the lanes written in the cycles before the completing write, for example a
beat split over two rows whose records drain in consecutive cycles. A write in the cycle in which the
register-file read of its slot is issued is merged into the word being loaded into the next register, because
the register file returns the old word for that read. ``core_rsp_valid`` rises in the cycle after the last
decrement of the head slot, so a D1 write in cycle *t* gives a response in cycle *t* + 1, and the output
sustains one response per cycle.

Throughput
==========

Sequential gather stream
------------------------

In a sequential gather stream each beat holds eight consecutive elements of one row, and eight beats cover a
row. Each record needs only its own beat, so the banks are only written, and every record drains from the
read-data register. The index queue sees one write and one read per cycle in different macros. The unit
accepts one beat per cycle. The workload run prints ``FIGURE stream_beats_per_kcycle N``, the beats accepted
per 1000 cycles over 2048 beats of this stream, with the channel model returning the first data beat 32 cycles
after a read command.

A response slot is held from R2 until its response leaves. Counting from the cycle in which the row's first
group is in R3:

.. list-table:: Slot of beat *k* of a row, read latency *L*
   :header-rows: 1
   :widths: 60 40

   * - Event
     - Cycle
   * - Slot allocated as R2 takes the beat
     - *k* - 1
   * - Eighth group in R3, the entry closes as full
     - 7
   * - Close arbiter grants the entry
     - 8
   * - Command pushed into the command queue
     - 9
   * - Command valid and accepted on ``chn_cmd``
     - 10
   * - Beat *k* on ``chn_rdata``
     - 10 + *L* + *k*
   * - Record *k* in D1 from the read-data register
     - 11 + *L* + *k*
   * - Response *k* valid and accepted
     - 12 + *L* + *k*

A slot is therefore held for 14 + *L* cycles, which is 46 cycles at *L* = 32. At one beat per cycle 46 of the
64 slots are in use. The stream keeps its full rate for read latencies from 4 to 50 cycles. Beyond 50 it is
bound by slots, at 64 / (14 + *L*) beats per cycle. Below 4 cycles the records read the banks and the stream
runs at about half rate. An entry is held for about 19 + *L* cycles and a new row starts every 8 cycles, so the
stream holds about 7 of the 16 entries at *L* = 32.

Other streams
-------------

In a gather stream one element off alignment, one beat in eight spans two rows, so R3 takes nine cycles for
eight beats. Each row receives nine groups: the first element from the previous row's split beat, seven
beats that each span two beats of the row, and the first seven elements of the split beat. The ninth group
finds the row's entry closed as full and allocates a second entry, which reads the row again, instead of
waiting for the first entry to drain, which would cost a whole row round trip. The seven records that span two
beats cannot drain from the read-data register, so they read the single-port banks, which the fills also use.
A row thus takes 16 fill writes and 7 record reads, 23 bank cycles for eight beats, and the banks bound the
stream at 8000 / 23 = 347 beats per 1000 cycles. The ordering run of the testbench prints ``FIGURE
misaligned_gather_beats_per_kcycle N`` over 512 beats of this stream and fails below 90% of the bound. It
measures 332.

A sequential scatter stream runs at half rate. Every element is written once into its bank by R4 and read once
for the channel by the readout, and a single-port bank gives one of those accesses per cycle. A beat of eight
consecutive elements needs one R4 cycle and one readout cycle in all eight banks, so two cycles per beat.
Scatters that leave beats untouched read out faster, since an untouched beat needs no bank read.

32-entry derivative
-------------------

The derivative ``gsu32`` has 32 entries in 8 sets and the B stepping's function. It runs the B stepping's
bench with the same seed, so both levels see the same streams. The mixed run draws its 24 rows from the same
generator, but its six rows of one set are chosen for each level's own set count. The ``gsu32`` figures come
from ``make bench-gsu32`` on the derivative's RTL of commit 25d5b96, and the ``gsu_b`` figures from run 20.

.. list-table:: Bench figures at 16 and 32 entries
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - ``gsu_b``, 16 entries
     - ``gsu32``, 32 entries
     - Bound
   * - Sequential gather stream, beats per 1000 cycles
     - 1000
     - 1000
     - 1000 (R3)
   * - Sequential scatter stream, beats per 1000 cycles
     - 505
     - 505
     - 500 (banks)
   * - Misaligned gather stream, beats per 1000 cycles
     - 330
     - 335
     - 347 (banks)
   * - Drain latency, cycles
     - 11
     - 11
     - at most 12
   * - Mixed traffic of 1200 beats, ns
     - 17,731
     - 17,315
     -

The streams and the drain latency do not depend on the table size, so 32 entries gain nothing there. The
sequential gather stream holds about 7 entries and is bound by R3 at one group per cycle, the scatter and
misaligned gather streams are bound by the single-port banks as derived above, and the drain latency is set by
the drain pipeline.

Only the mixed run gains, and it finishes 2.3% sooner. Its time goes to R3 stalls in about 90% of its cycles at
both sizes. The table below gives the unit's counters over the mixed run, read before and after it in a copy of
the bench that adds those reads and is not part of sign-off. That copy gives the same mixed durations to within
1 ns. Its rows close mostly on the idle limit, so the traffic seldom holds more rows open than 16 entries take.
The 439 stall cycles that 32 entries remove account for the whole gain, and they come with 16 fewer closes on
set pressure. Most stalls remain at 32 entries, so they have causes other than the table size, such as a hit
that must wait until an entry of its row is FREE.

.. list-table:: Counters over the mixed run
   :header-rows: 1
   :widths: 40 30 30

   * - Counter
     - ``gsu_b``, 16 entries
     - ``gsu32``, 32 entries
   * - Row groups
     - 1,688
     - 1,688
   * - Rows opened
     - 1,578
     - 1,565
   * - Closed on the idle limit
     - 1,451
     - 1,426
   * - Closed on set pressure
     - 24
     - 8
   * - Closed on a hazard
     - 103
     - 131
   * - Stall cycles
     - 17,040
     - 16,601

Channel side
============

The command queue is ``ENTRIES`` deep, so it never overflows: an entry has at most one command outstanding.
The command tag is the entry number. The read-data register captures ``chn_rdata`` in every cycle. The
expected entry is the oldest gather entry whose read is outstanding, with a beat counter. A beat in its first
cycle in the register is the fill write of bank priority 1. A beat whose tag differs from the expected entry
sets the tag-error status bit and counter and is still taken as the expected entry's beat. A beat with no read
outstanding sets them and is dropped. Write acknowledges are checked the same way against the oldest entry
that waits for one.

Memories
========

.. list-table::
   :header-rows: 1
   :widths: 22 8 14 56

   * - Macro
     - Count
     - Wrapper
     - Use and address
   * - ``fakeram7_256x34``
     - 8
     - ``gsu_sram_256x34``
     - Banks. Bank *b* holds columns with column mod 8 = *b*. Address {entry[4:0], beat[2:0]}. Word {spare,
       written flag, data[31:0]}.
   * - ``fakeram7_128x64``
     - 2
     - ``gsu_sram_128x64``
     - Index queue, one record per gather group. Record number {macro, index[6:0]}.
   * - ``fakeregfile_64x64``
     - 4
     - ``gsu_rf_64x64``
     - Reorder buffer. Macro *k* holds lanes 2\ *k* and 2\ *k*\ +1 of every slot. Address = slot.

Every macro sits behind its wrapper, and each wrapper has its own simulation model, because the kit's models
are stubs or have other ports. All macros but the register files are single-ported. Every macro read has a
registered output, and no macro output drives logic before a flop except the D1 select and crossbar. The kit
has only a typical view of these macros, so every figure that rests on their timing is an estimate.

Clocks and resets
=================

.. list-table::
   :header-rows: 1
   :widths: 16 18 16 25 25

   * - Clock
     - ``func``
     - ``shift``
     - Setup uncertainty
     - Hold uncertainty
   * - ``clk``
     - 0.943 ns (1.06 GHz)
     - 5.0 ns
     - 30 ps
     - 8 ps
   * - ``reg_clk``
     - 4.0 ns (250 MHz)
     - 5.0 ns
     - 100 ps
     - 8 ps

The clocks are asynchronous in both modes. ``shift`` holds ``scan_mode`` at 1 and leaves ``scan_en`` free, so
shift and capture are both timed at 200 MHz. ``func`` holds both at 0.

Reset scheme
------------

Each domain has its own active-low reset, ``rst_n`` for ``clk`` and ``reg_rst_n`` for ``reg_clk``. The
synchronizer ``gsu_reset_sync`` samples the raw reset in two flops and delays it by a third, with synchronous
assertion and release. No flop in the design has an asynchronous clear. The synchronizer gives two resets:

* the port reset, the OR of the second and third flops, which clears every ready and valid output flop. It is
  asserted one cycle before the logic reset and released on the same edge as the logic reset.
* the logic reset, from the third flop, a synchronous reset on every control flop.

Wide data registers and the macros have no reset, because the control flops decide whether their contents are
used.

Every port output comes straight from a flop. A ready or valid output therefore falls one cycle before the
logic behind it is reset, and rises no earlier than the cycle after the logic leaves reset. An asynchronously
cleared ready would fall at any point in the cycle, inside the tensor cores' 470 ps input path, so some core
flops would see a beat accepted and others not. Every clock gate is forced open while its domain's port or
logic reset is asserted, so no flop behind a gate keeps its power-up state. With ``scan_mode`` at 1 both
resets follow the raw reset directly, bypassing the synchronizer flops.

.. list-table:: Synchronizer timing, in edges of the domain's clock after the raw reset changes
   :header-rows: 1
   :widths: 10 45 45

   * - Edge
     - Reset asserted
     - Reset released
   * - 1
     - First flop samples the reset.
     - First flop samples the release.
   * - 2
     - Port reset asserted.
     -
   * - 3
     - Ready and valid outputs low. Logic reset asserted.
     - Port and logic resets released.
   * - 4
     - Control flops take their reset values.
     - First normal cycle. Ready and valid outputs may rise.

An edge that meets the raw reset while it changes may resolve either way, which delays every row by one edge.

Each domain sends its logic reset to the other through a two-flop synchronizer. A ``reg_clk`` reset clears the
request toggle one ``reg_clk`` cycle after its logic reset asserts, and by then the ``clk`` side has seen the
reset, within three ``clk`` cycles, and cleared its half, so the falling toggle is never taken as a request.
This needs a ``reg_clk`` period of more than two ``clk`` periods, which holds in ``func``. In ``shift`` both
clocks run at 5.0 ns, so the register handshake is not expected to work in that mode. A ``clk`` reset can
change the acknowledge toggle before the ``reg_clk`` side sees it, which the acknowledge wait described below
covers. The minimum reset lengths, and what a reset of one domain alone does at the ports, are given in the
interface specification, section Resets.

Crossings
---------

Only these structures cross between the clocks:

* the two reset synchronizers,
* the two reset-state synchronizers,
* the register handshake: a request toggle and an acknowledge toggle, each synchronized in two flops, with the
  request's address, data and direction, and the read word, held stable and captured on the synchronized edge.

The held data are listed as qualified crossings. After it captures a read word, the ``reg_clk`` side waits
three ``reg_clk`` cycles before it acknowledges, and returns ``reg_ack_error`` if it has seen the ``clk``
reset state at any point since it took the request. The ``clk`` reset state reaches the ``reg_clk`` side
within three ``reg_clk`` edges of the earliest change that a ``clk`` reset can make to the held word, so the
wait catches a word that the reset cleared or tore during its capture. Without it, a reset arriving with the
acknowledge toggle would be acknowledged as good.

Clock tree
==========

The tree builder buffers only the two root nets, with BUFx12 in SLVT (resized below) and sink clusters of at most 30 pins
within 60 um (within 30 um, the gate copies fell into clusters of about four, each with a BUFx12 of its own). In LVT each level took 50 to 75 ps at SS, and the latest group arrived 372 ps after the port
before balancing, against 325 ps in SLVT. Every clock gate copy is a sink of the ``clk`` tree and drives its flops directly. The SRAM clock pins are
taken off the tree before it is built and hung afterwards on a buffer of their own beside the pins, driven
from the net that feeds the nearest leaf buffer, because the tree builder would otherwise give them a tree of
their own, balanced apart from the flops that talk to them. A branch net at the tree's fourth level with more
than 10 leaf buffers is cut by location into parts of at most 10, each part after the first on a copy of the
branch buffer beside the original, since the most crowded branch (20 leaf buffers over 85 um in run 17) was
the slowest of its level and set the latest group.

The tree builder works with the one buffer it is given, and the tree stage then chooses each tree buffer by the
library's tables. BUFx12 has the input stage of BUFx6f (1.2 fF at SS), so at the tree's loads it is 6 to 8 ps
slower a stage than BUFx12f and no faster than BUFx6f below 20 fF, while switching about twice BUFx6f's internal
energy. At SS with a 30 ps input slew, driving 15 fF: BUFx12 30.0 ps and 3.5 fJ a cycle, BUFx12f 22.6 ps and
3.4 fJ, BUFx6f 27.8 ps and 1.6 fJ. Every tree buffer becomes BUFx12f. Then, with the groups measured once with
every leaf buffer a BUFx12f and once with every leaf buffer a BUFx6f, a leaf buffer keeps BUFx6f where all its
groups stay 3 ps under the target that the balancing would pick with BUFx12f leaves and the slew at its loads
stays under 55 ps at SS on the placement estimate, and goes back to BUFx12f otherwise: an early group's leaf
takes its few picoseconds as a slower, cheaper buffer instead of as delay cells, and a late group's leaf stays
fast. The slew bound keeps the clock pins of a BUFx6f leaf under 57 ps at TT once routed. Run 19 had no such
bound, and one BUFx6f leaf with 30 flops over a wide cluster showed 78 ps at SS on the estimate and 72 ps at TT
once routed (15 pins over). In run 20 no BUFx6f leaf's pins came to more than 0.985 times its estimate at SS
once routed at TT, so the 55 ps bound holds them at 54.2 ps. On run 18's stitched database this took the
balancing target from 306.2 to 282.8 ps and the delay cells from 932 to 751, with 334 of 340 leaf buffers
BUFx6f, and the clock group's power at the SS placement estimate from 11.1 to 9.4 mW.

The tree builder's diameter does not bound the box around a cluster's flops. In run 20 the register leaves
spanned up to 70.9 um (width plus height of the box around their flops), and the widest,
``clkbuf_leaf_91_clk_regs`` with 30 flops behind a BUFx12f, gave the design's slowest clock pin, 59.96 ps at TT
once routed against sign-off's 60 ps. Right after the tree is built, a register leaf with more than 30 flops,
or whose flops span more than 60 um, is therefore cut by location into parts within that bound, halving along
the longer side, and each part gets its own leaf buffer on the same input net at the part's centre. The tree
builder's dummy loads stay on the first part. The branch split above sees the new leaf buffers.

The bound comes from run 20's routed clock pins at TT (sign-off's SPEF), set against each leaf's flops and span
at the tree stage:

.. list-table:: Slowest register clock pin at TT once routed, run 20
   :header-rows: 1
   :widths: 30 12 14 16 28

   * - Driver
     - Drivers
     - Flops
     - Span (um)
     - Slowest pin (ps)
   * - BUFx6f leaf buffer
     - 128
     - 2 to 30
     - 2 to 53
     - 46.9
   * - BUFx12f leaf buffer
     - 10
     - 8 to 30
     - 50 to 71
     - 59.96, the others 26.2 to 38.7
   * - Clock gate copy (ICGx5)
     - 750
     - 1 to 16
     - 0 to 40
     - 36.2

Over the BUFx6f leaves, the slowest pin of a leaf with *n* flops over *s* um comes to 16.9 + 0.26\ *n* +
0.34\ *s* ps, with an rms error of 2.3 ps and at most 9.2 ps above the line. Nine of the ten BUFx12f leaves lie
3.6 to 13.7 ps below it. ``clkbuf_leaf_91_clk_regs`` lies 11.4 ps above it, because six of its flops sit about
20 um north of the others and its routed net has 72 of its 118 um on M2 and M3. Its slowest pin sees an Elmore
delay of 15 ps on the extracted wires, against 7 ps in ``clkbuf_leaf_0_clk_regs``, a leaf of 30 flops over
68.8 um. With that excess added, the line reaches 57 ps, 3 ps under sign-off's limit, at 30 flops over 62 um,
so the bound is 30 flops within 60 um (56.3 ps at the bound). The line of the BUFx6f leaves is used for every
leaf because BUFx6f is the weakest leaf buffer and a part may become one. The placement estimate cannot serve
as the bound, since it takes the clock wires at M5's resistance while the router lays the leaf nets on M2 to
M4. It put ``clkbuf_leaf_91_clk_regs`` at 46.6 ps at TT, and the routed pins of a leaf came to up to 1.36 times
its estimate.

On run 20's stitched database the bound cuts six leaves into 14, which adds 8 leaf buffers, one more branch
copy and 14 delay cells. Every part becomes a BUFx6f. The widest register leaf then spans 59.6 um, and the
slowest register clock pin at TT on the estimate falls from 46.6 to 42.5 ps. The balancing target stays at
282.8 ps, the latest register clock pin at SS moves from 280.2 to 278.1 ps and the skew from 28.1 to 26.1 ps
(both on the estimate), and the clock group's power at the SS estimate rises from 9.41 to 9.46 mW. Routed in
run 24, where the bound again cuts six leaves into 14, the worst register clock pin reads 43.2 ps at TT in
sign-off, on a BUFx6f leaf of 30 flops over 48.6 um.

A group is the flops behind one clock gate copy or one free leaf buffer, or one SRAM. After the long clock
wires are repaired and the tree is legalized, each group is brought to the latest group's mean arrival at SS
with a chain of delay buffers ahead of its driver. First, each tree buffer that is not itself a group's driver
gets one chain ahead of it for the least that the groups below it lack, less 6 ps, where that is at least
15 ps; the groups' own chains then make up the rest, so that a branch whose groups are all early shares one
chain. The chains mix the three thresholds of BUFx2 (about 31, 23
and 20 ps each as loaded), so a chain comes within 4 ps of what its group lacks. Flops that the tree builder
left on an inner net, next to the buffers of the level below, first get a leaf buffer of their own. The tree
builder's dummy loads (``clkload*``) do not count as buffers of the level below, since they feed nothing, and
taking them for tree branches made 29 such leaf buffers whose groups set the target 16 ps later. The balance
is measured again after each legalization, until no chain changes.

The threshold ECO on the routed database never swaps a cell that drives a clock net. In run 07 it moved 32
tree buffers and 6 gate copies to SLVT on launch paths, which made their groups up to 30 ps early and took the
routed skew from about 50 ps to 82 ps.

.. list-table:: Clock tree limits, measured by the project's clock report
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Limit
     - Reason
   * - Skew over the flops of one clock, at SS and at FF
     - 47 ps
     - 5% of the ``clk`` period, the skew that sign-off allows port registers around the mean arrival
   * - Latest flop clock pin
     - 400 ps
     - With 5% derates each way, a tenth of the insertion turns into skew in every check
   * - SRAM clock pin against its 32 nearest flops
     - 30 ps
     - About one more hold buffer per SRAM input

Registers
=========

The register port, the handshake and the identification register ``ID`` live on ``reg_clk``. ``CTRL``,
``STATUS``, ``CONFIG`` and the counters live on ``clk``, and every access to them crosses by the handshake, so
a ``clk`` reset returns them and their read-back to their reset values together. The map and the fields are in
the interface specification, section Registers.

Timing budgets
==============

Delays below come from the kit's slow Liberty (SS, 0.63 V, 100 C) at an input slew of 40 ps and a load of 5
fF. A logic level of SLVT cells (NAND2, AOI22, XNOR2, OAI21) averages about 45 ps, and the same level in RVT
about 68 ps. Figures built on these are estimates until the first synthesis.

R3 loop
-------

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period
     - 943
   * - Setup uncertainty
     - -30
   * - Setup of the capturing scan flop (SDFHx1, SLVT)
     - -27
   * - Allowance for local clock skew in the table
     - -15
   * - Left for the launching flop and the loop, derated
     - 871
   * - Clock-to-output of the launching scan flop (72 ps) and the loop, each derated by 5%
     - 1.05 x (72 + loop)
   * - Left for the loop at nominal delay: 871 / 1.05 - 72
     - 757

.. list-table:: Loop levels
   :header-rows: 1
   :widths: 64 12 24

   * - Step
     - Levels
     - ps (estimate)
   * - ``grp_row`` fan-out to the comparators of every entry
     - 2
     - 70
   * - XNOR of each bit, AND of 26 bits and the entry's valid state
     - 4
     - 180
   * - Select the four results of the set (set decode runs alongside the compare)
     - 2
     - 90
   * - Op and state terms per way, the kept write-issued gate, final merge OR, stall and allocate with the
       way choice
     - 4
     - 180
   * - Entry write enable and its fan-out to the entry's fields
     - 3
     - 115
   * - Next-state multiplexer at the flop
     - 1
     - 45
   * - Wire across the table (about 40 um by 40 um)
     -
     - 40
   * - Total
     - 16
     - 720

The loop fits with about 37 ps to spare, only with SLVT cells on its path. In RVT the same loop takes about
1,070 ps. Each entry compares its own row with ``grp_row``, and the set selects among the results. If you
place the compare after a set multiplexer instead, the set decode comes in series with it, one more level, and
the loop misses by about 10 ps. The loop holds about a tenth of the cells (estimate), well under the SLVT cap
of 32%. The B stepping's change lands in this loop, so its term is built now as its own gate (section B
stepping), and a spare gate 20 um away, about 90 ps at SS, is never inserted here.

R3 loop at 32 entries
---------------------

The derivative ``gsu32`` has 32 entries in eight sets. Built like the 16-entry loop above, it would miss by
about 60 ps: ``grp_row`` drives twice the comparators (about 35 ps more), the result is selected among eight
sets instead of four (about 45 ps more), and the wire across the table grows (about 15 ps more). The loop's
cells are SLVT already, so the threshold ECO cannot recover this. The derivative keeps the one-cycle
decision and changes the structure around it:

* The R3 input register holds four copies of the group's row, and each copy drives the comparators of two
  sets only. Synthesis merges registers with equal inputs, so the copies carry a keep attribute and the
  synthesis script marks the flops behind it as kept. The netlist must show four copies of every row bit.
* R2 registers the group's set as a one-hot vector (``grp_set_select``), decoded from the hash that R1
  computed, so no set decoder lies in the loop. Each entry ANDs its set's bit with its own state next to the
  comparator.
* Each entry builds its own write enable from the hits of its own set. It merges when it is the set's OPEN
  entry of the group's op and row. It is allocated when it is the set's lowest FREE way and the set holds
  neither an OPEN entry of the row nor, for a scatter group, any scatter entry of the row. A hit on the other
  op blocks both. Only the selected set can hit, so no set multiplexer lies between the comparators and the
  entry flops.
* The eight sets are combined only for ``grp_ready``, the R4 register and the counters.
* As in the 16-entry loop, the row and item flops are written whatever R3 decides, and the late write enable
  only selects between the two precomputed next states of the entry's control fields.
* ``r4_hold`` enters the loop from the R4 scatter engine. R3 compares the banks of every pair of the group's
  lanes and loads the 28 results into the R4 register (``r4_same_bank``), so the engine finds its last pass
  without comparing columns.

The margins of the 16-entry table apply unchanged, so 757 ps is left for the loop at nominal delay. The
loop has two ends, the entry's control flops and the R3 input register behind ``grp_ready``.

.. list-table:: Loop levels to the entry's control flops at 32 entries
   :header-rows: 1
   :widths: 64 12 24

   * - Step
     - Levels
     - ps (estimate)
   * - Row copy fan-out to the comparators of its two sets (eight entries)
     - 1
     - 35
   * - XNOR of each bit, AND of 26 bits with the entry's state, op and set terms
     - 4
     - 180
   * - OR of the four ways of the set
     - 1
     - 45
   * - Entry write enable, a merge or an allocation, and the ready term
     - 2
     - 90
   * - Write enable fan-out to the entry's control fields
     - 2
     - 70
   * - Next-state multiplexer at the flop
     - 1
     - 45
   * - Wire across the table (about 55 um by 55 um)
     -
     - 55
   * - Total
     - 11
     - 520

.. list-table:: Loop levels to the R3 input register at 32 entries
   :header-rows: 1
   :widths: 64 12 24

   * - Step
     - Levels
     - ps (estimate)
   * - Row copy fan-out, compare and OR of the set's ways, as above
     - 6
     - 260
   * - Combine the eight sets and the ready term into ``grp_ready``
     - 2
     - 90
   * - ``grp_ready`` fan-out to the load enables of the R3 input register and its row copies (about 480
       flops)
     - 3
     - 105
   * - Load multiplexer at the flop
     - 1
     - 45
   * - Wire across the table and to the grouper
     -
     - 55
   * - Total
     - 12
     - 555

Both ends fit with about 200 ps to spare at these estimates. The margin is kept for what the estimates leave
out: the mapping that synthesis chooses, the ``r4_hold`` term from the R4 scatter engine, which enters at the
last gate of the write enable, and the repair buffers of a placed design. The match unit is synthesized alone
at SS before the rest of the derivative depends on it (``make match-alone``, section Match unit alone).

Match unit alone
----------------

``make match-alone`` synthesizes the derivative's ``gsu_match`` alone at 32 entries and times it at SS, so that
you can check the loop before the rest of the derivative depends on it. Synthesis takes the flow's settings:
the slang front end, the LVT, RVT and SLVT libraries at SS, the flow's don't-use list, no adder map, and ABC's
speed script at 943 ps. OpenSTA then swaps every flop for its scan twin, as the scan stage does, and times the
netlist at 943 ps with 30 ps of setup uncertainty and a 5% late derate on cells. No placement exists, so every
net carries an estimated wire load of 0.5 fF and 0.7 fF for each pin it drives, and no repair buffer is added.
A flop drives every input and captures every output, except for the two ports below, whose outside logic is
estimated. The report is ``build/gsu32/match_alone/timing.txt``. ``make match-alone-16`` runs the release's
16-entry match unit the same way, and ``make match-alone-release32`` the release's module at 32 entries.

.. list-table:: Ports with estimated outside logic
   :header-rows: 1
   :widths: 20 14 66

   * - Port
     - Delay
     - Logic outside the match unit
   * - ``r4_hold``
     - 340 ps in
     - The pass logic of the R4 scatter engine, about six SLVT levels after its flops.
   * - ``grp_ready``
     - 200 ps out
     - The grouper's load enable fan-out, the load multiplexer and the scan flop's setup.

.. list-table:: Worst setup slack of the match unit alone at SS (estimates before placement)
   :header-rows: 1
   :widths: 46 18 18 18

   * - Path
     - 16 entries, release structure
     - 32 entries, release structure
     - 32 entries, derivative
   * - Any flop to the entries' control flops
     - -170.7 ps
     - -303.7 ps
     - +88.8 ps
   * - Row copies to the entries' control flops
     -
     -
     - +180.8 ps
   * - Any flop to ``grp_ready``
     - -27.6 ps
     - -11.1 ps
     - +151.6 ps
   * - ``r4_hold`` to the entries' control flops
     - -6.3 ps
     - -50.1 ps
     - -49.8 ps
   * - Cells (flops) of the match unit
     - 15,692 (2,584)
     - 27,640 (4,474)
     - 24,893 (4,342)

These figures compare structures under one method. They do not predict sign-off, because the netlist is timed
before the placement repair, which sizes its weak drivers, and ABC's mapping moves single paths by about 30
ps from one run to the next. The release's loop shows -170.7 ps here and closed with +11.1 ps at sign-off. The
release structure loses 133 ps from 16 to 32 entries, about the 97 ps that the budget above expects. The
derivative's loop from its flops is about 260 ps better than the release's loop at 16 entries, and its worst
path is the pressure close, not the decision. The ``r4_hold`` path rests on the estimate of the port, because
ABC maps the match unit alone with every input arriving at once, so it is checked again on the placed design.

Bank to reorder buffer
----------------------

D1 starts at a bank output and ends at a register-file input. The macros have only a typical view, so their
delays take a 10% derate.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Item
     - ps
   * - Clock period less setup uncertainty
     - 913
   * - Bank clock-to-output, 218 ps derated by 10%
     - -240
   * - Register-file setup, 50 ps derated by 10%
     - -55
   * - Left for select, crossbar and wire, at nominal (618 / 1.05)
     - 589
   * - Select, crossbar, about 150 um of wire from the farthest bank with repeaters, and mask fan-out
       (estimate)
     - about 320

Port budgets
------------

Port budgets count from the mean clock arrival at the port registers. Each port has one register between the
pin and the logic, so the budget covers only buffers and wire. The table allows 30 ps for the spread of clock
arrival at port registers, and takes RVT flops (setup 42 ps, clock-to-output 120 ps at 5 fF).

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 18 18 18

   * - Port
     - Period
     - Outside
     - Inside, after uncertainty and skew
     - Input: wire and buffers, after setup and derate
     - Output: wire and buffers, after clock-to-output and derate
   * - Core
     - 943 ps
     - 470 ps
     - 413 ps
     - 353 ps
     - 273 ps
   * - Channel
     - 943 ps
     - 330 ps
     - 553 ps
     - 487 ps
     - 407 ps
   * - Register
     - 4.0 ns
     - 1.6 ns
     - 2,270 ps
     - 2,122 ps
     - 2,042 ps

The core ports have the tightest budget. Their registers sit within 30 um of their pins, where wire adds under
10 ps, so most of the 273 ps is left for an output buffer. The channel registers sit within 15 um of their
pins. In ``shift`` the scan data ports have 2.0 ns outside (40% of the 5.0 ns period) on input and on output,
and ``scan_en`` has 2.5 ns, against ``clk`` for chains 0 to 22 and ``reg_clk`` for chain 23. That leaves
2.97 ns for the first and last flop of each chain and 2.47 ns for the ``scan_en`` tree. ``scan_mode`` is
constant in each mode and has no budget.

Closing margins
---------------

The A stepping closes with at least 10 ps of setup slack and 5 ps of hold slack in every mode and corner at
sign-off. The B stepping can neither resize, swap nor add a cell, and its reroute moves the wires next to the
nets it touches, so its slack can only be what the A layout leaves. Repair after the clock tree aims 10 ps past
zero for setup and 10 ps for hold at the estimates, and the threshold ECO on the routed database aims at 12 ps
of setup and 7 ps of hold on the extracted wires, 2 ps above the sign-off margins for the difference between
the flow's timing and sign-off's. The B stepping's ECO, tried on run 07's routed layout, rerouted 22 nets and
left the worst setup and hold in ``func`` where they were (+3.2 ps at SS, +0.5 ps at FF, the flow's own
timing with each stepping's SPEF), so no margin beyond these is kept.

Run 11 kept +12.7 ps of setup at SS and +4.7 ps of hold at FF at sign-off, so the hold margin was missed by
0.3 ps, on the path from ``scan_in[19]`` through its port buffer to ``u_drain.stage_cols[3][3]/SI``. The port
buffer drives a long wire to that scan input, and the repair stage on the routed database, which routes every
net again, shortened it (17.9 fF and 24.7 ps of wire delay at FF before, 12.1 fF and 12.1 ps after), while
every cell on the path was RVT already, so no slower threshold was left. The threshold ECO therefore ends by
padding each endpoint still under its 7 ps hold aim at SS or FF with one BUFx2 (RVT) in front of the endpoint,
where setup at that pin has at least 40 ps of room, and routes only the new buffer's two nets with every other
wire held, as the B stepping's ECO does. Padding every endpoint to 12 ps in the repair stage instead asked for
more than 884 buffers in a trial, since about a thousand endpoints lie between 7 and 12 ps at FF. Run 13, the
first with the pad, padded one endpoint and keeps +13.3 ps of setup at SS and +7.0 ps of hold at FF at sign-off,
in ``func`` and ``shift``; its B stepping (run 13b) keeps +12.9 ps and +7.0 ps. Run 14, one ``make signoff`` in a
clean clone, padded one endpoint (the same scan input, at 4.2 ps) and keeps +12.5 ps and +7.0 ps; its B stepping
keeps +11.8 ps and +7.1 ps.

Repair and the ECOs load both corners in one session, since hold repair must see setup at SS. Such a session
times the fast corner through the timing groups of the SS library. The kit's FF library of seven RVT cells
(XOR2xp5, XOR2x1, XOR2x2, XNOR2xp5, XNOR2x1, XNOR2x2 and HAxp5) has an unconditional group on each arc beside
the conditional ones, which the SS library lacks, so that group is not timed at FF (warning STA-1111). Run 20
uses 2,623 such cells in its logic (XOR2x2 and XNOR2x2) besides 270 tied spare XOR2x1. A session with the FF
library alone reads hold on the 4,585 endpoints behind them up to 5.8 ps lower, and their worst path at
+41.6 ps either way (+43.4 ps after the repair stage), so hold repair lost nothing. A session of two corners
also takes the port budgets from another reference pin, the one nearest the mean arrival at both corners, which
moved the port paths by up to 0.9 ps. The final stage and the shift stage therefore report each corner in a
session of its own, as sign-off does, and on run 20's databases they give sign-off's figures (+11.1 ps of setup
at SS, +7.2 ps of hold at FF, where the session of two corners read +12.0 ps of setup). The clock report keeps
both corners in one session because the clock network holds none of these cells and its figures at FF are the
same in a session of FF alone. The cells stay allowed: they are timed at both corners, the A stepping's netlist
is frozen, and the 10 ps hold aim of repair covers the 5.8 ps. A path through them that repair leaves short
shows in the final stage's report at FF.

Slew on the routed design
-------------------------

Placement repair buffers a wide net as one buffer driving every load, and its estimate of such a net's wire
can be far below the routed one. In run 08 two nets (a BUFx24 driving 118 pins and a BUFx10 driving 92)
reached 0.49 ns at their far pins against the libraries' 0.32 ns, although repair at global route had seen no
miss. A repair stage on the routed database therefore extracts the wires and splits every net of more than 16
loads whose routed slew is above 80% of the limit into groups of at most 16 nearby loads, each behind its own
BUFx4 at the group's centre. It also pads the hold paths under 7 ps at FF, places only the new cells, and
routes the design again from the guides. In run 10 it split 7 nets with 46 buffers and added 69 more, and the
next extraction found no slew miss (88 before).

Area and outline
================

Entries
-------

The plan took an entry at about 230 flops (table, touched bits, and its places in the command, drain, fill,
write-order and acknowledge queues) and 310 other cells, about 540 placed cells. The first synthesis measured
about 1,210 cells for each entry, with about 45,600 in the rest of the design (the run record First synthesis
and the choice of ENTRIES, section Choice of ENTRIES). At 32 entries the netlist held 84,367 cells, about
101,000 placed at the assumed 1.2 placed cells for each synthesized cell, which is at the ceiling of 100,000
cells. No value from 16 to 32 comes near 50,000 placed cells, and 16 comes nearest, so ``ENTRIES`` is 16. The
gap to 50,000 lies in the units that do not scale with ``ENTRIES``: the channel, the reorder buffer, the
grouper, the crossbars and the ingress.

The banks and the index queue keep their full size at 16 entries. Fewer entries hold fewer rows open, so
scattered traffic closes rows earlier under set pressure and merges less, while the sequential stream needs
only about 7 entries.

Flops
-----

.. list-table:: Flop estimate at 16 entries
   :header-rows: 1
   :widths: 70 30

   * - Part
     - Flops
   * - R0 skid buffer, two entries of 577 bits
     - 1,154
   * - R1 register
     - 563
   * - R2 bookkeeping
     - 30
   * - R3 input register
     - 353
   * - Pending-row table, 16 entries of 114 bits
     - 1,824
   * - R4 register
     - 334
   * - Touched bits, 16 entries of 64
     - 1,024
   * - Index queue free lists and read plan
     - 286
   * - Drain queue, staging queue and D1 control
     - 389
   * - Read-data register and fill queue
     - 355
   * - Channel: command queue (16 by 32 bits), write-order and acknowledge queues, write data queue
     - 1,420
   * - Reorder buffer: slot state (64 by 30 bits), head and next registers
     - 2,466
   * - Control, status, counters and the ``clk`` half of the handshake
     - 455
   * - ``reg_clk`` port, handshake and read capture
     - 140
   * - Total (estimate)
     - about 10,800

The synthesized netlist at 16 entries holds 11,278 flops, about 4% above the estimate.

Cell area
---------

Every flop but the six reset synchronizer flops becomes the kit's scan flop, SDFHx1, at 1.35 um by 0.27 um =
0.3645 um2. The flow therefore counts each flop at the area of the scan flop that replaces it when it sizes
the outline. The
synthesized netlist at 16 entries holds 65,197 cells and 9,311 um2 of cell area counted this way.

Macro area
----------

.. list-table::
   :header-rows: 1
   :widths: 34 12 30 24

   * - Macro
     - Count
     - Size from the kit LEF
     - um2
   * - ``fakeram7_256x34``
     - 8
     - 8.93 um x 42.0 um
     - 3,000.5
   * - ``fakeram7_128x64``
     - 2
     - 16.72 um x 21.6 um
     - 722.3
   * - ``fakeregfile_64x64``
     - 4
     - 8.36 um x 28.0 um
     - 936.3
   * - Total
     - 14
     -
     - 4,659

Outline
-------

Utilization here is the area of cells and macros over the area of the L. The outline is derived from the
netlist of the frozen RTL (section RTL freeze) at a starting utilization of 50%. Its cells take 9,411 um2, with
the flops counted at their scan twins' area, and the macros 4,659 um2, so the L needs (9,411 + 4,659) / 0.5 =
28,140 um2. The notch takes 30% of a square bounding box, so the box needs 28,140 / 0.7 = 40,200 um2, a side of
200.5 um, which is rounded up to a multiple of 2.16 um (eight rows), 200.88 um. The notch side is 0.5477 x
200.88 = 110.0 um, rounded to the nearest multiple, 110.16 um. The notch is then 30.1% of the box, both arms are
90.72 um wide, and the L is 28,218 um2, which gives a starting utilization of 14,070 / 28,218 = 49.9%. With the
2.16 um margin on every edge, the die is a 205.2 um box (42,107 um2) with a 110.16 um notch, and its L covers
29,972 um2. The die's bounding box, 42,107 um2, is the outline goal on ``die_area_um2``. The plan's box of 194
um with a 106 um notch was sized on its estimate of 8,500 um2 of cells.

The die and the core are drawn as L polygons, the core inset by 2.16 um on every edge, so the die is a 205.2
um box. Global placement still spreads cells into the notch of a polygon core, so a hard placement blockage
covers the notch. Coordinates in this document are die coordinates. The core box runs from 2.16 um to 203.04
um, and the inner corner of the core is at (92.88, 92.88). Distances to an edge are to the core edge. The
corner square is the square from (2.16, 2.16) to (92.88, 92.88) where the arms meet.

Outline of the derivative
-------------------------

The derivative's outline is derived by the same method from the netlist of its frozen RTL (section RTL
freeze), synthesized at commit 1ddac53 with 83,653 cells. Its cells take 12,263 um2 with the flops at their
scan twins' area, and the macros 4,659 um2, so the L needs (12,263 + 4,659) / 0.5 = 33,844 um2 and the box
33,844 / 0.7 = 48,349 um2, a side of 219.9 um, rounded up to 220.32 um. The notch side is 0.5477 x 220.32 =
120.7 um, rounded to 120.96 um, which is 30.1% of the core box, and both arms are 99.36 um wide. The L is
33,910 um2, so the starting utilization is 16,922 / 33,910 = 49.9%.

.. list-table:: Outline of ``gsu32``
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Core
     - Die
   * - Box side
     - 220.32 um
     - 224.64 um
   * - Notch side
     - 120.96 um
     - 120.96 um
   * - Arm width
     - 99.36 um
     - 103.68 um
   * - Bounding box
     - 48,541 um2
     - 50,463 um2
   * - L area
     - 33,910 um2
     - 35,832 um2

The die's bounding box, 50,463 um2, is the derivative's outline figure on ``die_area_um2``. The notch is 29.0%
of the die's box. The inner corner of the core is at (101.52, 101.52) in die coordinates.

Sizing status
-------------

.. list-table:: Placed at 16 entries (run 08 to placement, run 14 routed)
   :header-rows: 1
   :widths: 40 30 30

   * - Item
     - Target
     - Result
   * - Cells, timing-driven placement
     - about 50,000, at most 100,000
     - 71,473
   * - Cells, routed
     - about 50,000, at most 100,000
     - 82,849
   * - Utilization over the L, routed
     - 48% to 62%
     - 57.1%
   * - SLVT share of cells, routed
     - at most 32%
     - 12.1%

The requirements estimate about 50,000 placed cells. At ``ENTRIES`` = 16, its smallest value, the design
places about 80,000: 71,473 after placement, and 82,849 routed in run 14 (83,072 in run 13) once the clock tree's delay buffers,
the hold buffers of repair, the 76 buffers of the repair on the routed database (108 in run 13) and one hold pad are in. The first synthesis (the run record First synthesis and the choice of
ENTRIES) puts about 45,600 of the synthesized cells in the units that do not scale with ``ENTRIES``: the
channel, the reorder buffer, the grouper, the crossbars and the ingress. Those units carry the interface's
widths (256-bit data in both directions, 64 response slots, eight lanes), so the estimate of 50,000 does not
hold for this interface, and neither padding nor cutting the function is a fix. Most of the hold buffers
pad input ports whose minimum input delay is 0 (the run record Clock balance, scan enable tree and stack
gap, section Clock tree).

Floorplan
=========

Data enters at the west edge, turns south through the table and the index queue, meets the channel on the
notch's inner edges, and returns along the south arm to the reorder buffer and the response pins on the west
edge.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Region
     - Contents
   * - West arm, north
     - Ingress, expander, grouper, matcher and table, next to the request pins.
   * - West arm, above the inner corner
     - The two index-queue macros in one stack.
   * - South arm, under the notch
     - The eight banks in one row of four face-to-face pairs, on the south edge. Each pair shares a 10 um pin
       channel that opens north toward the read-data pins.
   * - Corner square
     - Crossbar and drain, between the banks and the reorder buffer.
   * - West edge, south
     - The four reorder macros in one stack from the south edge, 10 um from the west edge so that the response
       pins can be reached, and the response output stage.
   * - South edge, between the reorder stack and the banks
     - Register port, handshake, control and status registers, reset synchronizers, and the register, scan,
       clock and reset pins.
   * - Notch edges
     - Channel interface flops, within 15 um of their pins.

.. list-table:: Macros as placed
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - Banks 0 to 7
     - MY for even, R0 for odd
     - 91.60 to 203.04
     - 2.16 to 44.16
   * - Index queue 0 and 1
     - MY
     - 51.16 to 67.88
     - 102.91 to 150.14
   * - Reorder buffer 0 to 3
     - MY
     - 12.16 to 20.52
     - 2.16 to 126.21

In R0 a macro's pins face west. Every macro is placed in R0 or mirrored (MY) so that its pins face the logic.
Banks pair as MY and R0 facing each other across their shared channel, and the index-queue and reorder
macros face east.

A face-to-face pair is 2 x 8.93 + 10 = 27.86 um wide, and pairs stand back to back, since their backs carry
no pins. The row of four pairs is 111.44 um long and ends at the east edge. In the plan's 106 um notch it ran
5.4 um into the corner square. Under the 110.16 um notch it starts at x = 91.6, 1.28 um west of the notch's
west edge, so the banks now sit under the notch. Two rows of banks, 84 um tall, would leave no room in the
90.72 um arm for the read-data flops. Turning the banks would put their M4 supply stripes parallel to the M5
straps. Gather data thus enters above the banks and flows west along the south arm. Write data leaves the
banks north across the inner corner to the notch's west edge, so the 10 um around the inner corner holds no
macro and has a soft placement blockage. The scatter data registers of R2 to R4 step from the table toward
the banks, so no single stage carries the whole distance.

The index-queue stack starts 10 um above the inner corner, outside the keep-out, and stands 25 um west of the
notch's west edge, clear of the 15 um band of the channel interface flops. The plan had two reorder stacks. As
placed the four macros form one stack, 124.0 um tall, and the south edge is free from x = 20.52 to the bank
row.

Macros in a stack stand 4.03 um apart, two halos rounded up to the M4 track, so that no row lies between them.
Stacked with no gap, the index queue left one M4 spacing fault in runs 06 and 07 at the seam, where the lower
macro's edge met the wire into the upper macro's ``rdata[0]`` pin. The macro stage checks that every signal
pin of a macro lies at least 4 um from every other macro. The bank pairs stand back to back with no gap, since
their backs carry no pins, and their pins face 10 um channels.

Macros abut the core edge or keep 10 um from it. Each channel between macros must hold at least five hold
buffers for each input pin in it. A bank pair's channel leaves 6 um of rows between the 2 um macro halos,
252 um2 over the bank height of 42 um, and the pair's 88 signal inputs with five BUFx2 each need 32 um2, 13%
of it.

Derivative floorplan
--------------------

The derivative keeps the A stepping's regions on its larger L (section Outline of the derivative). Its
floorplan differs where 32 entries change the data flow.

* The bank row lies wholly under the notch, from its west edge to the east edge, so every bank pair sits under
  the read-data pins. The macro stage shares the notch's width that the banks leave between the four pin
  channels, 12.34 um each. The gather data leaves the row at its west end and turns at the inner corner,
  between the banks and the index-queue stack.
* The channel command and write acknowledge pins lie at the south end of the notch's west edge, next to the
  inner corner, and the write data pins above them. At the north end of that edge, as in the A stepping, they
  pulled the 32-deep command queue (1,024 flops) and the drain's order queue to the top of the west arm, and
  the paths from the table and the read data crossed the die twice (run 21a, -99.1 ps).
* The response valid and ready pins lie at the south end of the west edge, next to the reorder slot state that
  decides them.

.. list-table:: Macros of ``gsu32`` as placed
   :header-rows: 1
   :widths: 34 22 22 22

   * - Macros
     - Orientation
     - x (um)
     - y (um)
   * - Banks 0 to 7
     - MY for even, R0 for odd
     - 101.70 to 222.48
     - 2.16 to 44.16
   * - Index queue 0 and 1
     - MY
     - 59.80 to 76.52
     - 111.55 to 158.78
   * - Reorder buffer 0 to 3
     - MY
     - 12.16 to 20.52
     - 2.16 to 126.21

Each bank channel holds 350 um2 of rows, of which the 440 hold buffers of its 88 inputs would take 9%.

Pins
----

Pins lie on M4 on vertical edges and on M5 on horizontal edges, both at a 48 nm track pitch. Each interface is
spread evenly over its span, on the free tracks and at least two tracks (0.096 um) apart. A span ends 7.16 um
from an edge's corners, and on M5 the tracks under the M5 straps are skipped. The south pins take the gap
between the reorder stack and the bank row, less 5 um at each end.

.. list-table:: Pins as placed
   :header-rows: 1
   :widths: 24 22 32 10 12

   * - Edge
     - Span (um)
     - Ports
     - Pins
     - Tracks a pin
   * - West, upper half
     - y 102.60 to 198.04
     - Core request
     - 578
     - 3.4
   * - West, lower half
     - y 7.16 to 102.60
     - Core response
     - 276
     - 7.2
   * - Notch west edge, north
     - y 177.66 to 198.04
     - Channel command
     - 34
     - 12.5
   * - Notch west edge, south
     - y 102.20 to 177.66
     - Channel write data (271) and write acknowledge (6)
     - 277
     - 5.7
   * - Notch south edge
     - x 102.20 to 198.04
     - Channel read data
     - 262
     - 7.1
   * - South
     - x 25.52 to 86.60
     - Registers (84), scan (50), clocks and resets (4)
     - 138
     - 8.6
   * - Total
     -
     -
     - 1,565
     -

The west edge carries 854 pins, the notch's west edge 311, its south edge 262 and the south edge 138. The
north and east edges of the box carry no pins. The core request pins are the densest, at 3.4 tracks (0.163
um) a pin.

Power
=====

Rails on M1 and M2 follow the rows, with straps on M5, M6 and M7. The M7 straps are the block's supply pins.
The static drop must stay within 2% on each rail at the workload's power, with the macros at 1.5 mW for each
``fakeram7_256x34`` and ``fakeram7_128x64`` and 1.2 mW for each ``fakeregfile_64x64`` on top of their Liberty
power. Cell power comes from the workload's activity. Supply is fed where the base die's M8 straps cross the
M7 pins, one strap of each rail every 10.8 um (the interface specification, section Integration notes).

.. list-table:: Grid
   :header-rows: 1
   :widths: 20 30 50

   * - Layer
     - Straps
     - Reason
   * - M1, M2
     - 0.018 um rails on every row
     - follow the cell rows
   * - M5
     - 0.12 um, each rail every 7.2 um
     - keeps the rails that end at a macro's halo short
   * - M6
     - 0.288 um, each rail every 10.8 um
     -
   * - M7
     - 0.544 um, each rail every 5.4 um
     - both rails cross every macro, and the pins meet every M8 strap
   * - Macro grid
     - M5 and M6 every 2.16 um, tied to M4 pins and to M7
     - takes a macro's current straight up to the M7 straps that cross it

The first routed pass had M7 straps every 21.6 um, macro grids up to M5 only and feed points every 50 um. It
dropped 9.5% per rail. About 4% was the walk along M7 to the feed points, and about 4% was macro current
walking along the core's M6 straps to the nearest M7 strap. Sign-off's power list gives each register file
about 7 mW and each SRAM about 4.5 mW, Liberty power included, so the macros draw most of the current. The
grid above, rebuilt on that routed layout, dropped 1.08% on VDD and 1.01% on VSS (the run record Power grid
and timing ECO).

Test
====

The flow replaces every flop with the kit's scan flop by script, because the kit's scan cells have only QN and
no reset. Full scan uses 24 chains: chains 0 to 22 on ``clk``, stitched by placement, and chain 23 on
``reg_clk``, so no chain crosses a domain. The reset synchronizer flops stay out of the chains.

The synthesized netlist holds 11,280 flops. The six reset synchronizer flops stay plain, so the swap makes
11,274 scan flops, and the spare groups add 108: 11,304 on ``clk`` and 78 on ``reg_clk``. Over 23 chains the
``clk`` flops make 491 or 492 a chain, under the limit of 700. The chains can take 23 x 700 = 16,100 ``clk``
flops, 42% above the count, which also covers the 3,680 flops that 32 entries would add. Chain 23 holds the
78 ``reg_clk`` flops, the 4 spare ones among them.

The stitch stage orders each clock's flops by placement. The ``clk`` flops are cut into 23 strips of equal
count from west to east, and each chain runs north up the western half of its strip and back south down the
eastern half, so that it starts and ends near the scan pins on the south edge. Each scan flop's SI takes the
previous flop's QN, so every stage of a chain inverts, and a chain of odd length returns the scan-in stream
inverted. A chain never ends on a synchronizer's first stage, and the stage writes the chain list (chain,
clock, length, then each flop in order) beside the database for the scan shift simulation. Each scan input
reaches its first flop through a buffer at its pin.

Once the clock tree is built, each chain is reordered by clock group, because a scan link between two flops
of one group shares their whole clock path and needs no hold pad, while a link between groups sees the
derates of both branches. Each chain keeps its flops, visits its groups in the order they first appeared, and
walks each group from the flop nearest to the last one. On run 15's tree this cut the links between groups
from 6,401 to 1,989 and the hold pads after the tree from 4,168 to 2,150, for 28.9 mm of chain wire against
22.5 mm. The clock tree stage writes the new chain list (``scan_chains_cts.txt``), which the scan shift
simulation of the final netlists reads.

Hold repair may use the kit's hold buffers HB1xp67 to HB4xp67. The platform's dont-use pattern ``*xp*``,
taken over for the small cells, also bars them, which left every hold pad a string of BUFx2. One HB4xp67 took
the place of about two BUFx2 after the tree (5,131 cells against 7,928 on run 14's tree).

Clock gates come from the ``gsu_clock_gate`` wrapper, an ICGx1 with its test enable on ``scan_en``. They sit
on the table entries, the reorder bookkeeping and the wide pipeline registers. Before the clock tree is built,
the flow replaces each gate with ICGx5 copies that drive at most 16 flops within 40 um each, with the same
clock, enable and test enable, so that no gate has a tree of its own below it and its clock pin arrives close
to its flops. Copies of 32 flops over 70 um gave 75 ps of clock-pin slew at TT, against sign-off's 60 ps. The
enable reaches the copies through a BUFx12 beside its driver and, for a gate with more than 12 copies, a BUFx8
at the centre of each cluster of 12. A gate opens on an early condition from flops, never on a ready or a decision of the same
cycle, and the late term selects at its flops as an ordinary load enable. The table entries follow this rule,
and so do the R0 and R1 registers, whose gates open on a waiting beat while ``head_free`` and ``r0_ready``
select at the flops. An entry's gate opens on a
coarse early enable (a valid group in R3 for its set, or any event for the entry), never on the late merge
decision.

Scan enable tree
----------------

``scan_en`` reaches 12,109 pins: the SE pin of every scan flop and of every clock gate copy. The clock tree
stage removes whatever buffers placement put on it and builds a tree by location, from the leaves up: groups
of at most 32 pins within 40 um, then 16 within 120 um, then groups of four, five levels in all. Each buffer
sits at its group's centre and is sized from BUFx4 to BUFx24 for a slew between 40 and 70 ps at SS. The tree's
buffers and inner nets are then fixed, so no later repair can string it into a chain again. Placement repair
had built it as a chain of about 20 buffers, and shift repair put 16 hold buffers at its root, which left
shift setup 334 ps short and 61 test enable pins over the slew limit (run 07).

``scan_en`` is budgeted against both clocks in ``shift``. Against ``reg_clk``, whose tree arrives about 175 ps
before ``clk``'s, hold at the ``clk`` flops needs that much delay through the tree. The five levels give it at
every leaf, so no hold buffer sits in front of the whole tree. The leaf nets stay open to hold repair, which
pads single pins where a branch is short. The routed tree still reached some ``clk`` flops 9 ps too soon in
run 08, so a stage after the threshold ECO moves every tree buffer on a short shift hold path one threshold
slower, which needs no new wire and leaves over 1.5 ns of shift setup.

That stage times the tree on wires that it extracts itself, after it has renamed every net that carries the
name of its driver, as each tree buffer's output net does. The SPEF reader drops the wires of such a net. On
the threshold ECO's SPEF, run 20's stage saw the tree at about a tenth of its load, read hold at the 12,109
enable pins 54 to 117 ps below sign-off's (median 74 ps) and slowed all 590 buffers. On its own extraction
the same stage finds the worst enable pin at +29.5 ps at FF and slows none.

Spares
======

Spares must cover at least 2.5% of the cell area, with a group within 20 um of every point of the rows. On a
square grid of pitch *p* the farthest point from a group is the centre of a grid square, *p* / 1.414 away. The
plan took 28 um, which gives 19.8 um and leaves nothing for groups moved off the macros or spread by the
legalizer. The flow takes 24 um, which gives 17.0 um. A grid node that falls on a macro, its 2 um halo or the
inner-corner keep-out moves to the nearest free point. Groups are then added at the farthest row point until
every row point lies within 18 um of a group centre, which keeps 2 um for the legalizer's spread. The grid
gives 48 groups and the additions 6 more, 54 in all. As placed, the farthest row point is 18.5 um from a group
centre.

Each group holds two scan flops, a tie-high cell and a number of logic sets, and each set has its own tie-low
cell, which ties its inputs. The flow uses the fewest sets that bring the spares to 3.0% of the cell area,
counted with flops at scan area, so that the share stays above 2.5% as placement adds cells. At 9,311 um2
that is 5 sets, 6.17 um2 a group and 333 um2 in all. As placed, the spares are 3.40% of the cell area. The
kit's xp cells are on the dont-use list, so the sets use x1 cells. The kit has no multiplexer cell, so AO22
stands in for it.

.. list-table:: Spare group at 5 sets
   :header-rows: 1
   :widths: 40 15 20 25

   * - Cell
     - Count
     - um2 each
     - um2
   * - SDFHx1 (LVT)
     - 2
     - 0.3645
     - 0.729
   * - TIEHIx1
     - 1
     - 0.0437
     - 0.044
   * - TIELOx1
     - 5
     - 0.0437
     - 0.219
   * - NAND2x1
     - 5
     - 0.0875
     - 0.438
   * - NOR2x1
     - 5
     - 0.0875
     - 0.438
   * - AOI21x1
     - 5
     - 0.1166
     - 0.583
   * - OAI21x1
     - 5
     - 0.1166
     - 0.583
   * - AO22x1
     - 5
     - 0.1312
     - 0.656
   * - XOR2x1
     - 5
     - 0.1750
     - 0.875
   * - INVx2
     - 10
     - 0.0583
     - 0.583
   * - BUFx4
     - 10
     - 0.1021
     - 1.021
   * - Total
     - 58
     -
     - 6.17

The logic cells are RVT and are kept from repair. The flops have their data and scan inputs tied low and their
scan enable on ``scan_en``. The groups are placed after global placement and before scan stitching and clock
tree synthesis, so their flops join the chains and the ``clk`` tree. The two groups nearest the register
domain's flops hold ``reg_clk`` flops instead.

RTL freeze
==========

The RTL of the A stepping is frozen at commit 593d38b, the last change to ``rtl/``. That change opened the
head-of-pipeline clock gates on a waiting beat after the clock tree showed them 190 to 230 ps short (the run
record Early enables for the head-of-pipeline clock gates). The outline in section Outline is derived from this RTL's
netlist. Any later change to ``rtl/`` needs a reason from a report, a review finding or a failing test, and
goes through the bench, coverage, mutants and a routed run before it lands.

The derivative's RTL is frozen at commit 25d5b96, the last change to ``rtl/gsu32/``, with the synthesis
setting of commit 1ddac53 that keeps its row copies apart. The freeze was declared once its stitched placement
(the run record Derivative floorplan and placement, run 21d) met the placement bar: setup at SS within 5% of
the period, the R3 loop's paths at 0 ps or better, no overflow at a global route and a passing early
sign-off. Its outline (section Outline of the derivative) comes from this netlist. The same rule applies to
``rtl/gsu32/`` as to ``rtl/``.

B stepping
==========

Both changes are designed in now, and each stays within 30 gates.

(a) A scatter group that hits a WRITE_ISSUED scatter entry of its row no longer merges. It stalls until the
    entry is FREE and then allocates a new entry, as section Ordering rules gives. The write-issued merge term
    goes through one kit cell, ``u_wi_merge_gate`` (AND2x2_ASAP7_75t_SL), whose second input is driven by
    ``u_wi_merge_tie`` (TIEHIx1_ASAP7_75t_SL), and the final merge OR uses its output. The respin moves that
    input to a spare tie-low cell, which turns the hit into a stall and adds no delay to the R3 loop. In the B
    RTL the gate stays and ``u_wi_merge_tie`` is a TIELOx1_ASAP7_75t_SL, so the B netlist keeps the A
    netlist's cells for the term.
(b) ``STATUS`` bit 2 (``closed_full``) is a sticky bit, set when a row of either op closes with eight groups and
    cleared by writing 1 to it. It resets to 0, and the A stepping reads 0 there. It is set by the registered
    close-on-full strobe of ``gsu_regs`` (``event_q[3]``, the strobe that ``CLOSED_FULL`` counts), and a set
    wins over a clear in the same cycle, as for bits 0 and 1. The respin turns a spare scan flop on the
    ``clk`` tree into the bit, and uses spare gates for its set from ``close_on_full``, its hold and clear,
    and one input on the bit-2 read path, about seven cells. The clear term already exists in the A stepping
    as one kept kit cell, ``u_regs.u_status_clear_gate`` (AND2x2_ASAP7_75t_R, the ``STATUS`` write strobe and
    write data bit 2), whose output is unloaded. No A logic reads write data bit 2, so without that cell
    synthesis would remove the bit's request and access flops, and the respin would have no copy of it on
    ``clk``. The B RTL clears the bit through the same cell.

The ECO script reads the routed A database, rewires spare cells only, reroutes the touched nets with the base
layers frozen, and writes the B database and GDS. The touched nets are routed in a session of their own that
holds every other net as special wiring. That session's router does not check corner spacing against the held
wires, so the result is checked around each touched net with the router's own checker. A held signal net named
in a violation with a touched net is routed again with the touched nets in the next round. A violation that
names no such net, one with a clock or supply wire that the respin must not move or one of a touched net alone,
becomes a keep-out: the next round routes with a routing obstruction over the violation's box, grown by one
pitch of its layer, which lives only in the routing session. The check runs up to 8 rounds (run 13b needed 5,
run 14 all of its 6), and the respin fails when a violation at a touched net is left, so that no layout with
one reaches sign-off; ``make respin-route-bad`` shows that failure on a stray wire laid over a clock wire.
A clean rebuild of release 1.0, whose check lacked keep-outs, ended its rounds on a corner-spacing violation
between a used spare's tie net and a clock wire and wrote the database with a warning. No instance is added,
removed, resized or moved, and nothing below M1 changes. ``gsu_b`` uses the same limits with a frozen table:
placement, base layers, pins, outline, and every routing layer from M1 to M7 with its vias, except the touched
nets whose shapes changed, which ``make frozen-except`` writes from the respin (33 nets in run 13b, 32 in run 14).
Its RTL is the A RTL with the patch in ``eco/`` applied to a copy, and the respin must be equivalent to it.
``make gsu_b_sources`` writes the patched copies of the RTL and testbench to ``build/gsu_b``, and ``make
gsu_b_synth`` synthesizes the B RTL with the settings of the A stepping.

Derivative
----------

The derivative ``gsu32`` builds both changes into its RTL as plain logic, with no kept or tie cell. Its merge
condition has no write-issued term, so a scatter group that hits a WRITE_ISSUED entry of its row stalls until
the entry is FREE. No group joins an entry after its write is issued, so the acknowledge walk covers every item
of the entry and the entry then frees. The derivative's entries therefore keep no separate count of issued
items. ``STATUS`` bit 2 is an ordinary sticky flop, set by the registered close-on-full strobe and cleared by
writing 1 to it, and a set wins over a clear in the same cycle, as in the B stepping.

The derivative's own versions of ``gsu``, ``gsu_bank``, ``gsu_group``, ``gsu_match`` and ``gsu_regs`` are in
``rtl/gsu32/``. Every other module is shared with the A stepping, so the derivative's source list is
``rtl/gsu32/`` and the files of ``rtl/`` that it does not replace.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Module
     - Why the derivative has its own version
   * - ``gsu``
     - ``ENTRIES`` is 32, and the grouper passes the row copies and the one-hot set to the match unit.
   * - ``gsu_group``
     - The R3 input register holds four copies of the row and the set as a one-hot vector, decoded in R2.
   * - ``gsu_match``
     - The R3 loop at 32 entries (section Timing budgets), change (a) as plain logic, the pressure close with
       a one-hot set and its idle timers compared in pairs at once, and the acknowledge walk with a one-hot
       entry.
   * - ``gsu_regs``
     - Change (b) as an ordinary status bit.
   * - ``gsu_bank``
     - The R4 scatter engine takes the lane pairs that share a bank from the R4 register, which shortens
       ``r4_hold`` on its way into the R3 loop.

Protocol models
===============

Two Murphi models check the ordering and the cycle timing of the unit at small sizes. ``make model`` builds
each model for both steppings with Rumur, runs every verifier on two threads with a limit of 300 s, and fails
on an error, a deadlock or a time-out.

The message model treats the cores, the table, the banks and the channel controller as steps that exchange
messages: a request beat, a row-group match, a close, a read or write executed by the controller, a read
beat, a record drain, a write readout and a write acknowledge. Any message that a state does not expect is an
error, and stale bank words are undefined, so reading one is an error too. The pipeline model steps one clock
cycle at a time through R3, R4, the index queue, the drain with its staging queue, the bank port arbitration,
the read-data register, the write readout, the acknowledge walk, the reorder register files with the head and
next registers, and a channel controller that may leave gaps between read beats.

Both models check, at every response, that a gather returns the value of the sequential order and that a
scatter is answered only after its write reached DRAM. They also check that an acknowledged write holds every
issued element, that a row has at most one OPEN entry, that a scatter entry owns its row, that the commands of
one row in flight never mix reads and writes, that the final memory equals the sequential order, and that no
state deadlocks. The pipeline model further checks that no index-queue macro is read and written in one
cycle, that the drain reads a record only after R4 wrote it, that readout sends exactly the issued elements
after their writes landed, and that a row's last response leaves within 12 cycles of its last data beat on
the pins when the window is without contention as section Drain latency defines it.

.. list-table:: Sizes
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Message model
     - Pipeline model
   * - Entries
     - 2, in one set
     - 2
   * - Rows
     - 2
     - 2
   * - Elements of a row
     - 2, in two beats
     - 2, one for each lane, in distinct beats and banks
   * - Items in an entry (8 in the design)
     - 2
     - 2
   * - Request beats
     - 3
     - 3 (2 in the ``pipeline_two`` runs)
   * - Index records
     -
     - 2 in each macro
   * - Response slots
     - 3, not reused
     - 3, not reused
   * - Staging queue and write data queue
     -
     - 3 and 2

.. list-table:: Results of ``make model``
   :header-rows: 1
   :widths: 40 14 22 12 12

   * - Run
     - Stepping
     - States
     - Time (s)
     - Result
   * - ``messages``
     - A
     - 3,926,682
     - 82
     - pass
   * - ``messages``
     - B
     - 3,220,040
     - 69
     - pass
   * - ``pipeline_three``
     - A
     - 3,168,985
     - 111
     - pass
   * - ``pipeline_three``
     - B
     - 2,902,591
     - 101
     - pass
   * - ``pipeline_two``
     - A
     - 162,685
     - 7
     - pass
   * - ``pipeline_two``
     - B
     - 159,690
     - 6
     - pass

The pipeline model with three beats and its full environment does not fit the limit, so ``make model`` runs it
cut in two. ``pipeline_three`` has three beats with no gaps between read beats and no response back-pressure.
``pipeline_two`` has the full environment with two beats. The uncut model was run once outside ``make
model`` and passed, with 16,285,748 states in 676 s for the A stepping and 15,701,966 states in 654 s for the B
stepping.

What the models leave out
-------------------------

The message model leaves out:

* the cycle timing, since R3 and R4 are one step, and so are the write readout and the acknowledge walk,
* the idle, pressure and flush closes, folded into one close of any OPEN entry at any time,
* response back-pressure and the slot limit,
* bad descriptors, duplicate elements, the registers and the resets.

The pipeline model leaves out:

* R0 to R2, which are replaced by a grouper that offers the groups of one beat in lane order,
* second bank passes, because its two lanes fall in distinct banks,
* the separate bank ports, arbitrated as one set of ports for all banks,
* back-pressure on the command and write data ports,
* the pre-picked free records of the index queue, replaced by a direct search of the free list,
* the drain's extra decision cycle and head register, since it reads the index queue in the cycle after its
  decision, into three staging places, and drains from the head of the staging queue.

Both models check progress by deadlock detection only. With at most two records in an entry they test the
12-cycle bound only weakly. The full-size worst cases are measured by the testbench's latency run, at 11
cycles (section Drain latency).

What the models had to decide
-----------------------------

The models settle these points, and the RTL follows them except where noted:

* A fill write sets the written flag to 1. The RTL writes 0. Either is safe, because the readout mask also
  needs the touched bit, which only a scatter write sets.
* The touched bits are cleared at allocation and at the end of readout. The clear at the end of readout is
  needed, because otherwise the A stepping's second write of a row would send the first write's elements
  again.
* Readout of an entry starts in the cycle after its interlock check passes.
* A group merged in the cycle in which its entry closes counts as issued.
* R3 chooses its index-queue macro from the drain's plan for the next cycle's read.
* The round robin between R4 and readout toggles only in cycles in which both ask for the banks.
* Drain latency counts from the cycle in which the row's last data beat is on the ``chn_rdata`` pins.

Findings
--------

The pipeline model found three errors, each with a counterexample. P1 and P3 led to rules of the RTL, and P2
to a wider definition of contention.

.. list-table::
   :header-rows: 1
   :widths: 8 52 40

   * - ID
     - Counterexample
     - Rule
   * - P1
     - A drain write reached a response slot in the cycle in which the register-file read of that slot was
       issued. The read returned the old word, and the response lost the written lanes.
     - The write is merged into the word being loaded into the next register (section Reorder buffer).
   * - P2
     - An older scatter's response waited for its write acknowledge and held a younger gather's response, which
       left 13 cycles after the row's last data beat.
     - Without contention also requires that every older response, and every response that holds elements of
       the row, waits on nothing but this row (section Drain latency).
   * - P3
     - The read-data register still held the last beat of a freed entry when its number was allocated again. A
       single-beat record of the new row matched the register and drained the old row's data.
     - A single-beat record uses the read-data register only once its own entry's current fill has started
       (section Drain).

The pipeline model also shows that two earlier rules are needed. Without the readout interlock against R4,
readout drops an issued element. Without the macro avoidance of the index queue, a macro is read and written in
one cycle.
