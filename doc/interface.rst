============================================
Gather-scatter unit interface specification
============================================

You send the gather-scatter unit request beats of eight element indices on the core request port, and it
answers each beat with one response, in the order it accepted them. Gathers return the element values in their
lanes. Scatters are answered once their elements are written in DRAM. Toward the channel controller the unit
issues one command per 256-byte row and moves eight data beats per row. A register port on its own clock gives
control, status and counters.

Every port is registered inside the block, and every output comes straight from a flop. A valid output, once
high, stays high with its payload unchanged until it is accepted. A ready output may fall without a transfer.
The block does not rely on a sender holding its valid. How the unit works, its clocks and its derived sizes
are given in the specification.

Ports
=====

.. list-table:: Clocks and resets
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - Clock of the unit.
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``clk`` domain, active low. It also resets the channel controller's state for this channel.
   * - ``reg_clk``
     - in
     - 1
     -
     - Clock of the register port, asynchronous to ``clk``.
   * - ``reg_rst_n``
     - in
     - 1
     - asynchronous
     - Reset of the ``reg_clk`` domain, active low.

.. list-table:: Core request
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_req_valid``
     - in
     - 1
     - ``clk``
     - A request beat is offered.
   * - ``core_req_ready``
     - out
     - 1
     - ``clk``
     - The beat is accepted in a cycle with both high.
   * - ``core_req_desc``
     - in
     - 64
     - ``clk``
     - Descriptor (section Descriptor and addresses).
   * - ``core_req_index``
     - in
     - 256
     - ``clk``
     - Unsigned element index of lane *i* at bits 32\ *i*\ +31 to 32\ *i*.
   * - ``core_req_data``
     - in
     - 256
     - ``clk``
     - Scatter data of lane *i* at bits 32\ *i*\ +31 to 32\ *i*. Ignored for gathers.

.. list-table:: Core response
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_rsp_valid``
     - out
     - 1
     - ``clk``
     - A response is offered.
   * - ``core_rsp_ready``
     - in
     - 1
     - ``clk``
     - The response is taken in a cycle with both high.
   * - ``core_rsp_tag``
     - out
     - 16
     - ``clk``
     - Tag from the request's descriptor.
   * - ``core_rsp_write``
     - out
     - 1
     - ``clk``
     - 1 for the response to a scatter.
   * - ``core_rsp_error``
     - out
     - 1
     - ``clk``
     - 1 when the request's descriptor was bad.
   * - ``core_rsp_data``
     - out
     - 256
     - ``clk``
     - Gather: element of lane *i* at bits 32\ *i*\ +31 to 32\ *i*, 0 in lanes not enabled. Scatter and
       error: 0.

.. list-table:: Channel
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``chn_cmd_valid``
     - out
     - 1
     - ``clk``
     - A row command is offered.
   * - ``chn_cmd_ready``
     - in
     - 1
     - ``clk``
     - The command is taken in a cycle with both high.
   * - ``chn_cmd_write``
     - out
     - 1
     - ``clk``
     - 1 for a write, 0 for a read.
   * - ``chn_cmd_row``
     - out
     - 26
     - ``clk``
     - DRAM row, byte address bits 33 to 8.
   * - ``chn_cmd_tag``
     - out
     - 5
     - ``clk``
     - Tag of the command, the number of the table entry (0 to ``ENTRIES`` - 1).
   * - ``chn_wdata_valid``
     - out
     - 1
     - ``clk``
     - A write data beat is offered.
   * - ``chn_wdata_ready``
     - in
     - 1
     - ``clk``
     - The beat is taken in a cycle with both high.
   * - ``chn_wdata``
     - out
     - 256
     - ``clk``
     - Element *j* of the beat at bits 32\ *j*\ +31 to 32\ *j*.
   * - ``chn_wdata_mask``
     - out
     - 8
     - ``clk``
     - Bit *j* enables element *j*.
   * - ``chn_wdata_tag``
     - out
     - 5
     - ``clk``
     - Tag of the write command the beat belongs to.
   * - ``chn_wack_valid``
     - in
     - 1
     - ``clk``
     - A write acknowledge, taken in every cycle.
   * - ``chn_wack_tag``
     - in
     - 5
     - ``clk``
     - Tag of the acknowledged write.
   * - ``chn_rdata_valid``
     - in
     - 1
     - ``clk``
     - A read data beat, taken in every cycle.
   * - ``chn_rdata_tag``
     - in
     - 5
     - ``clk``
     - Tag of the read command the beat answers.
   * - ``chn_rdata``
     - in
     - 256
     - ``clk``
     - Element *j* of the beat at bits 32\ *j*\ +31 to 32\ *j*.

.. list-table:: Registers and scan
   :header-rows: 1
   :widths: 18 8 8 16 50

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``reg_req_valid``
     - in
     - 1
     - ``reg_clk``
     - A register access is requested. Held with the other request fields until ``reg_ack_valid``.
   * - ``reg_req_write``
     - in
     - 1
     - ``reg_clk``
     - 1 for a write.
   * - ``reg_req_addr``
     - in
     - 16
     - ``reg_clk``
     - Byte address of a 32-bit register.
   * - ``reg_req_wdata``
     - in
     - 32
     - ``reg_clk``
     - Write data.
   * - ``reg_ack_valid``
     - out
     - 1
     - ``reg_clk``
     - One-cycle pulse that ends the access.
   * - ``reg_ack_rdata``
     - out
     - 32
     - ``reg_clk``
     - Read data, meaningful with the pulse of a read without error.
   * - ``reg_ack_error``
     - out
     - 1
     - ``reg_clk``
     - The access failed and had no effect.
   * - ``scan_en``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - Scan shift enable, also the test enable of every clock gate. Hold at 0 in functional use.
   * - ``scan_mode``
     - in
     - 1
     - ``clk``, ``reg_clk``
     - 1 in test: the resets follow ``rst_n`` and ``reg_rst_n`` directly. Hold at 0 in functional use.
   * - ``scan_in``
     - in
     - 24
     - ``clk``, ``reg_clk``
     - Input of chain *i*. Chains 0 to 22 are on ``clk``, chain 23 on ``reg_clk``.
   * - ``scan_out``
     - out
     - 24
     - ``clk``, ``reg_clk``
     - Output of chain *i*. The RTL drives 0. The chains exist in the netlist after scan stitching.

Descriptor and addresses
========================

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - Bits
     - Field
   * - 33:0
     - Base byte address. Bits 1:0 must be 0.
   * - 34
     - Op: 1 for a scatter, 0 for a gather.
   * - 42:35
     - Lane enables. Bit 35 + *i* enables lane *i*.
   * - 47:43
     - Reserved, must be 0.
   * - 63:48
     - Tag, returned on ``core_rsp_tag``.

The byte address of lane *i* is base + 4 x index, modulo 2\ :sup:`34`. Its row is address bits 33:8, its
column bits 7:2 (0 to 63), its beat column bits 5:3 and its bank column bits 2:0. Distinct indices of one beat
therefore name distinct elements.

A descriptor with a reserved bit set or with base bits 1:0 not zero is bad. Its beat touches no row and is
answered in order with ``core_rsp_error`` at 1, ``core_rsp_write`` equal to its op bit, its tag and zero data,
and it sets ``STATUS.bad_descriptor``. A good beat with no lane enabled also touches no row and is answered in
order with ``core_rsp_error`` at 0.

Core rules
==========

Every accepted beat gets exactly one response, and responses leave in the order the beats were accepted.

* A gather returns, in each enabled lane, the element's value after every scatter to it accepted before the
  gather, and after none accepted later.
* Two lanes of one gather beat with the same index both return the element.
* Two lanes of one scatter beat with the same index write the higher lane's data.
* Of two scatter beats to one element, the later one's data stays in DRAM.
* A scatter's response means that the channel has acknowledged every write holding its elements.

Channel protocol
================

The unit sends one command per row access, with the entry number as its tag. Entry *e* is way *e* mod 4 of set
*e*/4 (the specification, section Set index), and an allocation takes the lowest free way.

Read
   A read command is answered by exactly eight beats with the command's tag, in column order: beat *k* holds
   columns 8\ *k* to 8\ *k*\ +7. Rows return in the order of their read commands. The beats of one row may
   have gaps but never interleave with another row's. The unit takes a beat in every cycle in which
   ``chn_rdata_valid`` is high.

Write
   The unit sends a write's eight beats in column order, only after the write command has been accepted, and
   the beats of writes in the order of their write commands. A beat that holds no written element carries a
   zero mask and zero data. The controller changes only the enabled elements.

Acknowledge
   The controller sends one acknowledge per write command, in the order of the write commands, once all
   eight beats are applied, so that every later command to the row sees the write. The unit takes an
   acknowledge in every cycle in which ``chn_wack_valid`` is high.

Order
   In each cycle the unit queues the command of the lowest closed entry, so commands of rows closed in one
   cycle leave in entry order. The controller executes the commands to one row in the order it receives them.
   Commands to different rows may complete in any order, within the read and acknowledge orders above.

Tag checks
   The unit checks each returned tag against the entry it expects. A read beat with another tag sets
   ``STATUS.tag_error``, counts in ``TAG_ERRORS`` and is taken as the expected entry's beat. A read beat with
   no read outstanding sets and counts the same and is dropped. Acknowledges are checked the same way.

Registers
=========

Registers are 32 bits wide at word-aligned byte addresses. Reserved bits read as 0 and ignore writes.

.. list-table:: Register map
   :header-rows: 1
   :widths: 12 16 11 13 16 32

   * - Address
     - Name
     - Domain
     - Access
     - Reset
     - Contents
   * - 0x0000
     - ``ID``
     - ``reg_clk``
     - read-only
     - 0x4753_5501
     - Identification, "GSU" in ASCII and version 1.
   * - 0x0004
     - ``CTRL``
     - ``clk``
     - read-write
     - 0x0000_1001
     - Control, below.
   * - 0x0008
     - ``STATUS``
     - ``clk``
     - write 1 to clear
     - 0x0000_0000
     - Sticky status, below.
   * - 0x000C
     - ``CONFIG``
     - ``clk``
     - read-only
     - 0x0000_4010 at 16 entries
     - Bits 7:0 ``ENTRIES``, bits 15:8 the number of response slots (64).
   * - 0x0010 to 0x0038
     - counters
     - ``clk``
     - read-only
     - 0
     - Below.

.. list-table:: ``CTRL``
   :header-rows: 1
   :widths: 10 20 12 58

   * - Bits
     - Field
     - Reset
     - Meaning
   * - 0
     - ``enable``
     - 1
     - At 0 the unit accepts no request beat. Beats already accepted complete.
   * - 1
     - ``flush``
     - 0
     - Writing 1 closes every OPEN row. Reads as 0.
   * - 15:8
     - ``idle_limit``
     - 16
     - An OPEN row closes when it has gone this many cycles without a merge.

.. list-table:: ``STATUS``
   :header-rows: 1
   :widths: 10 22 68

   * - Bit
     - Field
     - Set when
   * - 0
     - ``bad_descriptor``
     - A beat with a bad descriptor enters grouping, as ``BEATS`` counts it.
   * - 1
     - ``tag_error``
     - A read beat or acknowledge arrives with an unexpected tag, or with none outstanding.
   * - 2
     - ``closed_full``
     - B stepping: a row closes with eight groups queued, the event that ``CLOSED_FULL`` counts. The bit
       resets to 0, and a close in the cycle of a write that clears it leaves it set. A stepping: reserved,
       reads 0.

.. list-table:: Counters
   :header-rows: 1
   :widths: 12 24 64

   * - Address
     - Name
     - Counts
   * - 0x0010
     - ``BEATS``
     - Request beats accepted, counted as they enter grouping.
   * - 0x0014
     - ``GROUPS``
     - Row groups handed to the matcher.
   * - 0x0018
     - ``ROWS_OPENED``
     - Table entries allocated.
   * - 0x001C
     - ``CLOSED_FULL``
     - Rows closed with eight groups.
   * - 0x0020
     - ``CLOSED_IDLE``
     - Rows closed by the idle limit.
   * - 0x0024
     - ``CLOSED_PRESSURE``
     - Rows closed to free a way for a new row.
   * - 0x0028
     - ``CLOSED_HAZARD``
     - Rows closed because a request of the other op hit them.
   * - 0x002C
     - ``CLOSED_FLUSH``
     - Rows closed by ``CTRL.flush``.
   * - 0x0030
     - ``STALL_CYCLES``
     - Cycles in which the matcher holds a group that cannot proceed.
   * - 0x0034
     - ``RESPONSES``
     - Responses taken on the core response port.
   * - 0x0038
     - ``TAG_ERRORS``
     - Read beats and acknowledges with an unexpected tag or none outstanding.

A counter is 32 bits wide, wraps, and is cleared only by the ``clk`` reset. It adds at most one in each
``clk`` cycle. A close counter adds one for each row, as the row's command is queued, and commands are queued
one per cycle, so a flush of six open rows adds six to ``CLOSED_FLUSH`` over six cycles. ``TAG_ERRORS`` adds
one in a cycle in which both a read beat and an acknowledge carry an unexpected tag.

Register access
---------------

You hold ``reg_req_valid`` and the other request fields until ``reg_ack_valid`` pulses, and you may present
the next request from the cycle after the pulse. One access is outstanding at a time. An access is taken at
the first rising ``reg_clk`` edge that sees ``reg_req_valid`` high, and its acknowledge comes within 16
``reg_clk`` cycles of that edge while both domains run. An access is acknowledged with ``reg_ack_error`` and has
no effect when its address is not in the map or not word-aligned, when it writes a read-only register, or when
it reaches a ``clk``-domain register around a ``clk`` reset (section Resets).

A write to ``CTRL`` takes effect before its acknowledge, so no beat is accepted after the acknowledge of a
write that clears ``enable``. If an event sets a ``STATUS`` bit in the cycle in which a write clears it, the
bit stays set. A counter read returns the value in the ``clk`` cycle of the capture.

Performance
===========

A beat is accepted in one cycle when its enabled elements fall in one row and, for a scatter, no two of them
fall in one bank at different beats. Each further row in the beat adds a cycle, and so does each further
scatter bank pass. A gather's bank conflicts cost time in the drain, not at the request port. These figures
hold when nothing else stalls.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Traffic
     - Rate
   * - Sequential gather stream: 2048 beats, each of eight consecutive elements of one row, all lanes enabled,
       rows in sequence, ``core_rsp_ready`` high, first read data 32 cycles after each read command
     - 1000 beats per 1000 cycles
   * - The same stream one element off alignment, so one beat in eight spans two rows
     - at most 347 beats per 1000 cycles, bound by the banks (the specification, section Other streams)
   * - Sequential scatter stream
     - about 500 beats per 1000 cycles

A row's last response beat leaves within 12 cycles of its last read data beat on ``chn_rdata``, without
contention as the specification defines it (section Drain latency). Responses leave in order, so a gather's
response behind an older scatter's response also waits for that scatter's write round trip. The testbench's
workload run prints ``FIGURE stream_beats_per_kcycle N`` and its latency run ``FIGURE drain_latency_cycles N``.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Case
     - Outcome
   * - Duplicate index in a gather beat
     - Every lane with the index returns the element.
   * - Duplicate index in a scatter beat
     - The highest such lane's data is written.
   * - Two elements of one beat in one bank at different beats
     - Same results. A scatter takes one more cycle at the request port, a gather one more drain pass.
   * - Back-to-back beats to one row, same op
     - The later beat merges into the row's OPEN entry, provided ``CTRL.idle_limit`` is at least the bank
       passes of the earlier scatter group (at most 8). One command serves both.
   * - Ninth group to a gather row
     - A second entry opens for the row and sends its own read command.
   * - Ninth group to a scatter row
     - The group waits until the full entry's write is acknowledged and the entry is free, then opens a new
       entry.
   * - Gather after scatter, one row
     - The gather waits. An OPEN scatter entry of the row closes at once. The read command follows the write's
       acknowledge, and the gather returns the scattered data.
   * - Scatter after gather, one row
     - The scatter waits until every gather entry of the row has drained, closing an OPEN one at once. The
       gather returns the data from before the scatter.
   * - Scatter into a row whose write is issued and not yet acknowledged, A stepping
     - With fewer than eight groups in the entry, the scatter merges and is written by a second write command
       with the same tag after the first acknowledge. Its response waits for the second acknowledge.
   * - The same, B stepping
     - The scatter waits until the entry is free, then opens a new entry. The results equal the A stepping's,
       and only the command sequence differs.
   * - Set full: a new row meets a set with no free way
     - The group waits. If every way of the set is OPEN, one cycle later the one with the largest idle time
       closes (lowest way on a tie), counted in ``CLOSED_PRESSURE``. The group proceeds when a way is free.
   * - Table full
     - As for a full set, in the set of the waiting group. Groups are handled in order, so every later group
       waits behind it.
   * - No free index record in the index-queue macro the group may use
     - The gather group waits one cycle, counted in ``STALL_CYCLES``.
   * - All 64 response slots in use
     - No beat enters grouping until a response leaves. ``core_req_ready`` falls once the input buffer, which
       holds three beats, is full.
   * - ``core_rsp_ready`` low
     - The head response stays valid and unchanged. Later responses complete into their slots, and requests
       stop as above.
   * - ``chn_cmd_ready`` low
     - Commands wait in order. Open rows keep merging, and new rows open while their sets have free ways.
   * - ``chn_wdata_ready`` low
     - The write data beat waits unchanged and the readout pauses. Other traffic continues.
   * - ``core_req_valid`` low
     - Open rows close by the idle limit.
   * - Bad descriptor
     - As in section Descriptor and addresses.
   * - Stray channel tag
     - As in section Channel protocol, Tag checks.
   * - Idle close or flush in the cycle a group merges into the row
     - Order free. The group joins the closing entry or finds it closed and goes on as for a closed entry.
       The responses are the same either way.
   * - ``CTRL.enable`` written 0 while a beat is offered
     - Order free. That beat is accepted or not, and none after the acknowledge.
   * - ``reg_rst_n`` falls while a register write is in flight
     - Order free. The write takes effect or not, and is acknowledged only at edge 1 or 2.
   * - Read data beat and acknowledge in one cycle
     - Both are taken.

Resets
======

Each domain has its own reset, asserted and released asynchronously at the pin and synchronized inside. Below,
edge *n* is the *n*-th rising edge of the domain's clock after its reset pin changes. An edge that meets the
change may or may not see it, which delays every event by one edge.

``clk`` reset
   From edge 3 after ``rst_n`` falls, ``core_req_ready``, ``core_rsp_valid``, ``chn_cmd_valid`` and
   ``chn_wdata_valid`` are low, and at edge 4 the ``clk`` domain returns to its reset state: every entry and
   response slot free, every queue empty, ``CTRL``, ``STATUS`` and the counters at their reset values. Beats
   accepted before the reset get no response. While the reset lasts, the unit ignores ``chn_rdata_valid`` and
   ``chn_wack_valid``. The ready and valid outputs may rise from edge 4 after ``rst_n`` rises, so a beat
   offered from the first cycle after the reset is accepted from edge 5. The register port keeps running.

``reg_clk`` reset
   From edge 3 after ``reg_rst_n`` falls, ``reg_ack_valid`` is low and no request is taken. An access whose
   acknowledge starts at edge 1 or 2 completes normally. Any other access in flight is abandoned without an
   acknowledge. The ``clk`` domain keeps running with its configuration, and traffic is not touched. A request
   held from the first cycle after ``reg_rst_n`` rises is taken at edge 4 and completes normally.

Both resets
   Each domain behaves as above. They may be released in either order.

No port accepts a transfer while the logic behind it is in reset.

.. list-table:: Register access around a ``clk`` reset
   :header-rows: 1
   :widths: 50 18 32

   * - When the access is taken
     - ``ID``
     - ``clk``-domain register
   * - While ``rst_n`` is low
     - normal
     - error, no effect
   * - In flight when ``rst_n`` falls, acknowledged at ``reg_clk`` edge 5 or later after the fall
     - normal
     - error, no effect
   * - In flight when ``rst_n`` falls, acknowledged earlier
     - normal
     - normal or error. A good read returns the value from before the reset.
   * - At ``reg_clk`` edge 1 after ``rst_n`` rises
     - normal
     - error, no effect
   * - At ``reg_clk`` edge 2, 3 or 4 after ``rst_n`` rises
     - normal
     - order free: normal or error
   * - At ``reg_clk`` edge 5 or later after ``rst_n`` rises
     - normal
     - normal

Minimum lengths
---------------

``rst_n`` must stay low for at least 32 ``clk`` cycles, and ``reg_rst_n`` for at least 8 ``reg_clk`` cycles.
These minimums hold at the rated clocks. At other periods each reset must stay low for at least 4 Tc + 4 Tr (Tc
and Tr as below), and ``rst_n`` as long as the channel controller's reset needs.

Within one domain a reset needs a single edge: every control flop has a synchronous reset, clock gates are
forced open during reset, and wide data registers and macros hold nothing that matters once the control flops
are clear. The length is set by the register handshake. The other domain must clear its toggle, and the
cleared toggle must cross back, before this domain's logic runs again. Otherwise a stale toggle would be taken
as a new request or acknowledge. Below, Tc is the ``clk`` period (0.943 ns) and Tr the ``reg_clk`` period
(4.0 ns).

.. list-table:: ``rst_n``, worst case after the fall
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time after the fall
   * - Logic reset asserted on ``clk`` (three synchronizer edges, one more when the first meets the change)
     - 4 ``clk``
     - 3.77 ns
   * - ``clk`` reset state seen on ``reg_clk`` (two flops, one more edge likewise)
     - 3 ``reg_clk``
     - 15.77 ns
   * - Request toggle cleared on ``reg_clk``
     - 1 ``reg_clk``
     - 19.77 ns
   * - Cleared toggle seen on ``clk`` (two flops, one more edge likewise)
     - 3 ``clk``
     - 22.60 ns

From the logic reset the handshake needs 4 Tr + 3 Tc = 18.83 ns. The ``clk`` logic takes its first normal step
no earlier than 3 ``clk`` cycles (2.83 ns) after ``rst_n`` rises, one cycle fewer than the reset may take to
assert, so ``rst_n`` must stay low for 22.60 - 2.83 = 19.77 ns, which is 21 ``clk`` cycles. The minimum of 32
cycles (30.2 ns) leaves 11 cycles (10.4 ns) of margin, within which the channel controller's own reset must
also finish.

.. list-table:: ``reg_rst_n``, worst case after the fall
   :header-rows: 1
   :widths: 60 20 20

   * - Step
     - Cycles
     - Time after the fall
   * - Logic reset asserted on ``reg_clk``
     - 4 ``reg_clk``
     - 16.00 ns
   * - ``reg_clk`` reset state seen on ``clk``
     - 3 ``clk``
     - 18.83 ns
   * - Acknowledge toggle cleared on ``clk``
     - 1 ``clk``
     - 19.77 ns
   * - Cleared toggle seen on ``reg_clk``
     - 3 ``reg_clk``
     - 31.77 ns

From the logic reset the handshake needs 4 Tc + 3 Tr = 15.77 ns. The ``reg_clk`` logic takes its first normal
step no earlier than 3 ``reg_clk`` cycles (12.0 ns) after ``reg_rst_n`` rises, so ``reg_rst_n`` must stay low
for 31.77 - 12.0 = 19.77 ns, which is 5 ``reg_clk`` cycles. The minimum of 8 cycles (32 ns) leaves 3 cycles of
margin. It is also longer than the ``rst_n`` minimum, so a single pulse of 32 ns meets both when you drive the
two resets from one source.

Integration notes
=================

* ``rst_n`` also resets the channel controller's state for this channel. The controller drops the commands,
  data and acknowledges it holds for the unit and returns nothing for a command issued before the reset.
  Otherwise old read data for a tag would land in a new row with the same tag, and a half-sent write would
  hang.
* The controller executes the commands to one row in the order received.
* The unit sends write data only after its command is accepted. The controller acknowledges writes in the
  order of the write commands.
* ``chn_rdata`` and ``chn_wack`` have no ready. The unit takes them in every cycle.
* The tensor cores size their load credits to the drain latency in section Performance, including the wait
  behind an older scatter.
* The register requester keeps one access outstanding and holds it until the acknowledge.
* Either clock may stop, held low, and the unit resumes when it runs again. A register access that needs the
  stopped clock completes after it runs.
* The register handshake needs a ``reg_clk`` period of more than two ``clk`` periods. In ``shift`` both clocks
  run at 5.0 ns, so register accesses are not expected to work there (the specification, section Reset
  scheme).

Pins
----

The block is a 205.2 um x 205.2 um box with its north-east notch (from x = y = 95.04 um to the box corner)
left to the channel controller. Block coordinates start at the box's south-west corner. Signal pins lie on M4
on vertical edges and on M5 on horizontal edges, as the abstract LEF gives them. The tables are generated by
``scripts/pin_map.tcl`` from the routed database of run 08 (the run record Clock balance, scan enable tree and stack gap).

.. list-table:: Signal pins as placed (generated by scripts/pin_map.tcl)
   :header-rows: 1
   :widths: 18 24 10 10 38

   * - Edge
     - Interface
     - Layer
     - Pins
     - Span of pin centres (um)
   * - West
     - Core request
     - M4
     - 578
     - y 102.684 to 197.964
   * - West
     - Core response
     - M4
     - 276
     - y 7.308 to 102.444
   * - Notch west
     - Channel command
     - M4
     - 34
     - y 177.948 to 197.724
   * - Notch west
     - Channel write
     - M4
     - 277
     - y 102.300 to 177.564
   * - Notch south
     - Channel read
     - M5
     - 262
     - x 102.348 to 197.868
   * - South
     - Clocks and resets
     - M5
     - 4
     - x 37.452 to 38.652
   * - South
     - Registers
     - M5
     - 84
     - x 39.036 to 75.468
   * - South
     - Scan
     - M5
     - 50
     - x 25.740 to 86.364
   * - Total
     -
     -
     - 1565
     -

.. list-table:: Supply pins (generated by scripts/pin_map.tcl)
   :header-rows: 1
   :widths: 12 10 14 14 20 30

   * - Net
     - Layer
     - Straps
     - Width (um)
     - Pitch (um)
     - Centres (um)
   * - VDD
     - M7
     - 37
     - 0.544
     - 5.4
     - x 6.210 to 200.610
   * - VSS
     - M7
     - 37
     - 0.544
     - 5.4
     - x 3.510 to 197.910

Supply and feed points
----------------------

The M7 straps in the table above are the block's supply pins, VDD and VSS, and the block has no other supply.
Feed them with horizontal M8 straps in the base die, 1.6 um wide, one of each rail every 10.8 um, VDD centred
at y = 2.7 + 10.8k um and VSS at y = 8.1 + 10.8k um, with V7 cuts filling each crossing of like rails. Each
such crossing is a feed point, and the block's static-drop analysis feeds the block there and nowhere else
(the power sources of the sign-off configuration, which ``scripts/feed_points.py`` generates from these straps
and the grid settings). Every crossing must be fed. At half the M8 pitch (21.6 um) the block's own drop rose
to 1.9%, because each reorder register file draws about 10 mA through the straps that cross it.

The specification's limit of 2% static drop per rail applies to the block alone, from the feed points to the
cells. Runs 08 and 11 measured 1.14% on VDD (7.96 mV) and 1.15% on VSS (8.06 mV) at the workload's 98.1 mW. The drop
in the base die's grid, from its bumps to the feed points, comes on top. If the chip holds 2% per rail from
bump to cell, the base die has 0.86% on VDD and 0.85% on VSS left at this block.

Timing views
------------

The Liberty views are written at SS and at FF, each in a session with that corner alone, from the routed
database with its SPEF and the functional constraints. They cover ``func`` only: ``scan_en`` and
``scan_mode`` are held at 0 there and have no arcs. Each corner has a late view for setup and an early view for
hold. Read the early view of a corner as the min library and the late view as the max library of that corner
(``read_liberty -min`` and ``read_liberty -max`` in OpenSTA, one pair for each corner).

.. list-table:: Liberty views
   :header-rows: 1
   :widths: 24 10 16 50

   * - File
     - Corner
     - Read as
     - Output arcs
   * - ``gsu_slow_late.lib``
     - SS
     - max library
     - latest clock-to-output and slowest transition
   * - ``gsu_slow_early.lib``
     - SS
     - min library
     - earliest clock-to-output and fastest transition, at or below the block's
   * - ``gsu_fast_late.lib``
     - FF
     - max library
     - latest clock-to-output and slowest transition
   * - ``gsu_fast_early.lib``
     - FF
     - min library
     - earliest clock-to-output and fastest transition, at or below the block's

The two views of a corner carry the same input setup and hold arcs and the same clock insertion, and differ only
in their output tables. Neither serves alone: the late view reads every output too late for a hold check at its
receiver, and the early view reads it too early for setup.

``write_timing_model`` has no early mode and writes one clock-to-output arc per output, from its latest path.
The views stage therefore times every output again on the routed block at each load of its tables, with the
load on the pin, and writes the latest arrival and transition into the late view and the earliest into the
early view. The early tables are fitted below the block. Each output is also timed at three loads between every
two table points, and each timed figure is lowered by the bend of the curve around it and by at least 0.5 ps,
because the timer's own figure dips at single loads by up to 0.46 ps. Each table point is then lowered until the
line from the point before lies at or below those figures. The delay bends most at high loads, so the early
delay tables lie up to 19 ps below the block's earliest figure at their last point (91 fF of external load), and
much less at the loads of the read-back (section Timing views read back).

``make check-views`` reads the abstract LEF and both views of each corner back through a top wrapper, times the
block's ports through them, and compares the figures with the routed block's own timing of the same ports under
the same top constraints (section Timing views read back).

Every port budget counts from the mean clock arrival at the block's registers, so the top must clock the
tensor cores' and the channel controller's port registers at that arrival, or take the difference out of the
budget. Sign-off measured the mean in run 14, from the clock pin behind the assumed BUFx4 driver: 318.2 ps at
SS and 198.0 ps at FF on ``clk``, 72.5 ps and 43.6 ps on ``reg_clk``.

.. list-table:: Port budgets outside the block, from the block's constraints
   :header-rows: 1
   :widths: 30 14 20 14 22

   * - Ports
     - Clock
     - Outside delay, max (min 0)
     - Driver or load
     - In ``shift``
   * - ``core_*`` inputs
     - ``clk``
     - 470 ps
     - BUFx4 (LVT)
     - 470 ps
   * - ``core_*`` outputs
     - ``clk``
     - 470 ps
     - 18 fF
     - 470 ps
   * - ``chn_*`` inputs
     - ``clk``
     - 330 ps
     - BUFx2 (LVT)
     - 330 ps
   * - ``chn_*`` outputs
     - ``clk``
     - 330 ps
     - 4 fF
     - 330 ps
   * - ``reg_req_*``
     - ``reg_clk``
     - 1.6 ns
     - BUFx2 (LVT)
     - 1.6 ns
   * - ``reg_ack_*``
     - ``reg_clk``
     - 1.6 ns
     - 10 fF
     - 1.6 ns
   * - ``scan_in``, ``scan_out`` bits 0 to 22
     - ``clk``
     - 377.2 ps (40% of the period)
     - BUFx2, 10 fF
     - 2.0 ns
   * - ``scan_in``, ``scan_out`` bit 23
     - ``reg_clk``
     - 1.6 ns (40% of the period)
     - BUFx2, 10 fF
     - 2.0 ns
   * - ``scan_en``
     - both
     - held at 0
     - BUFx2
     - 2.5 ns
   * - ``scan_mode``
     - none
     - held at 0
     - BUFx2
     - held at 1
   * - ``rst_n``, ``reg_rst_n``
     - own domain
     - one period, without clock latency, and no hold check
     - BUFx2
     - the same
   * - ``clk``, ``reg_clk``
     -
     -
     - BUFx4 (LVT)
     -

The clock insertion delay that run 14's views carry, read back from each Liberty, is given below. It equals
the routed block's own, measured over its register clock pins with an ideal clock edge at the pin, within
0.1 ps. Both are rising edges, without derates.

.. list-table:: Clock insertion delay, run 14
   :header-rows: 1
   :widths: 16 12 36 36

   * - Clock
     - Corner
     - Views, min to max (ps)
     - Routed block, min to max (ps)
   * - ``clk``
     - SS
     - 283.7 to 326.5
     - 283.7 to 326.5
   * - ``clk``
     - FF
     - 173.8 to 208.5
     - 173.8 to 208.5
   * - ``reg_clk``
     - SS
     - 57.1 to 65.8
     - 57.1 to 65.8
   * - ``reg_clk``
     - FF
     - 34.8 to 41.9
     - 34.8 to 41.9

Timing views read back
~~~~~~~~~~~~~~~~~~~~~~

``make check-views`` passes on views written at 73b8cca from run 14's database, at both corners. The inputs'
setup and hold requirements, the clock insertion and the late clock-to-output of every output agree with the
block within 0.5 ps, since the views are written without the port drivers and loads, and each output's load
tables are timed on the routed block at each load point. Their output transition tables therefore give the
slew at the pin, wire included.

The early clock-to-output of every output lies below the block's earliest, and the check fails on any output
whose early view lies above the block's by more than 0.01 ps. The table compares the early views with run 14's
views, which had one view per corner with the late arc only.

.. list-table:: Early clock-to-output, views less block, over every output
   :header-rows: 1
   :widths: 16 42 42

   * - Corner
     - One view per corner (run 14)
     - Early view
   * - SS
     - +7.0 to +28.9 ps, highest at ``chn_cmd_tag[3]``
     - -1.6 to -0.3 ps, highest at ``core_rsp_tag[14]``
   * - FF
     - +3.6 to +15.6 ps, highest at ``chn_cmd_tag[3]``
     - -0.9 to -0.5 ps, highest at ``chn_wdata[39]``

The reset pins' setup arcs include the clock insertion delay, so they can't express the block's latency-free
bound on ``rst_n`` and ``reg_rst_n``. The views carry no hold arc on them, as the block's constraints have none.

Reset sequence
--------------

Both resets are asynchronous at the pins and synchronized inside on the clock of their own domain, so both
clocks must run while a reset is low. Hold ``rst_n`` low for at least 32 ``clk`` cycles and ``reg_rst_n`` for
at least 8 ``reg_clk`` cycles (section Minimum lengths). A single pulse of 32 ns on both meets both, and they
may be released in either order. The channel controller's reset for this channel must finish within the same
``rst_n`` pulse. After ``rst_n`` rises, a beat offered from the first cycle is accepted at ``clk`` edge 5, and
after ``reg_rst_n`` rises a held request is taken at ``reg_clk`` edge 4 (section Resets).

Scan
----

Full scan uses 24 chains. Chains 0 to 22 shift on ``clk`` and chain 23 on ``reg_clk``, each from ``scan_in``
bit *i* to ``scan_out`` bit *i*. In run 08's stitched netlist chains 0 to 22 hold 490 or 491 flops (ten of 490,
thirteen of 491) and chain 23 holds 76. The clock tree stage writes the final chain list beside the database,
with every chain's flops in order after its reorder, and that list goes with the netlist to the test program.

.. list-table:: Scan control
   :header-rows: 1
   :widths: 20 16 16 48

   * - Signal
     - Shift
     - Capture
     - Note
   * - ``scan_mode``
     - 1
     - 1
     - Held for the whole test. The resets then follow ``rst_n`` and ``reg_rst_n`` directly, so hold both at 1
       while you shift.
   * - ``scan_en``
     - 1
     - 0
     - Also the test enable of every clock gate, so the gates are open in shift.
   * - ``clk``, ``reg_clk``
     - 5.0 ns
     - 5.0 ns
     - The timed shift rate, 200 MHz on both clocks.

Change ``scan_in`` and sample ``scan_out`` away from the rising edge (the scan shift test does both at the
falling edge). The kit's scan flop SDFHx1 has only QN, and each flop's scan input takes the previous flop's
QN, so every stage inverts. A chain of odd length (491) returns the scan-in stream inverted and a chain of
even length (490, 76) returns it unchanged. The first bit reaches ``scan_out`` after as many shifts as the
chain holds flops. In functional use hold ``scan_en`` and ``scan_mode`` at 0.

Spares
------

Spares are placed in 54 groups, on a 24 um grid with groups added where a row point lay farther than 18 um
from one. In run 08 they take 3.03% of the cell area, and the farthest row point lies 18.5 um from a group.
Each group holds two SDFHx1 scan flops on the ``clk`` tree (on ``reg_clk`` in the two groups next to the
register port), a tie-high cell and five logic sets. Each set holds one NAND2, NOR2, AOI21, OAI21, AO22 (as a
multiplexer) and XOR2, two INVx2, two BUFx4 and a tie-low cell that ties the set's inputs. Spare instance names
begin with ``spare_`` and the group number. The map of used spares, handed over with the B stepping, lists
the spares that the respin rewires.

B stepping changes for firmware
-------------------------------

In the B stepping ``STATUS`` bit 2 (``closed_full``) is sticky. It is set when a row closes with eight groups
queued, the event that ``CLOSED_FULL`` counts, and cleared by writing 1 to it. In the A stepping the bit is
reserved, reads 0 and ignores the write, so the same clearing write serves both steppings. The B stepping also
changes the command sequence, not the results, for a scatter into a row whose write is issued (section Where
requests meet).

What was not checked
--------------------

* Every timing figure through an SRAM rests on the kit's typical-only SRAM models, used at SS and FF with a
  10% derate, and the drop figures on estimated macro power, so both are estimates. The port figures in
  section Timing views pass through no SRAM, since every port is registered.
* The views were compared with the block at zero external delay, without derates or clock uncertainty, and
  at the read-back's loads only (18 fF on the core outputs, 4 fF on the channel outputs and 10 fF on the
  others). Flat timing of a top with this block was not run.
* Between two loads timed by the views stage, the early tables rest on the bend measured at the timed loads
  around them and are not proven to lie below the block.
* The LEF check compares pin names, count, directions, supply pins and size with the netlist and the die. Pin
  positions in the LEF were not compared with the database.
* Static drop was measured at the workload's power only. Current density was not judged.
* The B stepping's views were written and read back the same way at 73b8cca, from run 14's B database, and
  pass at both corners with the same early ranges as the A stepping's.
