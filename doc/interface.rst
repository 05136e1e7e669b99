======================
Forktail-EDC interface
======================

Forktail-EDC meets four neighbours. The PHY delivers read data for four
channels on the south edge, the scheduler sends requests and takes responses
on the west edge, and four consumers pop sectors on the north edge. The fourth
neighbour is the tester, which uses the scan ports. This document gives what
you see at each port, fully enough to verify the block from it. How the block
works inside is described in *Forktail-EDC specification*.

All interfaces except the PHY run on ``core_clk``. Lane c of the request
interface carries channel c, and consumer port q belongs to queue q. A
transfer takes place at a rising edge of ``core_clk`` at which valid and ready
are both 1, and each ready that the block drives depends only on registered
state.


Top ports
=========

The module header lists the clocks and resets first, then the PHY channels 0
to 3, the scheduler, the consumers and scan.

Clocks, resets and test
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.0 GHz
   * - ``core_rst_n``
     - in
     - 1
     - asynchronous
     - core reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan shift clock, 100 MHz
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``
     - selects the shift path and the clock gates' test enable
   * - ``test_mode``
     - in
     - 1
     - static
     - selects ``scan_clk`` at each clock root
   * - ``scan_in``
     - in
     - 28
     - ``scan_clk``
     - chain inputs, chains 6c to 6c+5 in channel c, 24 to 27 in the top
   * - ``scan_out``
     - out
     - 28
     - ``scan_clk``
     - chain outputs, ``[6c+5:6c]`` from channel c and ``[27:24]`` from the
       top. All are 0 in the RTL, because the chains are stitched after
       placement.

PHY, for each channel c
-----------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``ch{c}_dqa_clk``
     - in
     - 1
     -
     - recovered clock of lane group A, 1.0 GHz
   * - ``ch{c}_dqa_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the lane A writer, active low
   * - ``ch{c}_dqa_valid``
     - in
     - 1
     - ``ch{c}_dqa_clk``
     - a half-sector word is present
   * - ``ch{c}_dqa_data``
     - in
     - 128
     - ``ch{c}_dqa_clk``
     - bytes 0 to 15 of the sector
   * - ``ch{c}_dqb_clk``
     - in
     - 1
     -
     - recovered clock of lane group B, 1.0 GHz
   * - ``ch{c}_dqb_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the lane B writer, active low
   * - ``ch{c}_dqb_valid``
     - in
     - 1
     - ``ch{c}_dqb_clk``
     - a half-sector word is present
   * - ``ch{c}_dqb_data``
     - in
     - 128
     - ``ch{c}_dqb_clk``
     - bytes 16 to 31 of the sector
   * - ``ch{c}_edc_clk``
     - in
     - 1
     -
     - recovered EDC clock, 500 MHz
   * - ``ch{c}_edc_rst_n``
     - in
     - 1
     - asynchronous
     - reset of the EDC writer, active low
   * - ``ch{c}_edc_valid``
     - in
     - 2
     - ``ch{c}_edc_clk``
     - bit 0 marks ``edc_crc[15:0]``, bit 1 marks ``edc_crc[31:16]``
   * - ``ch{c}_edc_crc``
     - in
     - 32
     - ``ch{c}_edc_clk``
     - up to two CRC-16 values, the low half first

Scheduler requests
------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sched_req_valid``
     - in
     - 4
     - ``core_clk``
     - bit c: a packet is offered on lane c
   * - ``sched_req_ready``
     - out
     - 4
     - ``core_clk``
     - bit c: lane c accepts a packet (register output)
   * - ``sched_req_kind``
     - in
     - 4
     - ``core_clk``
     - bit c: 0 for a read, 1 for a configuration packet
   * - ``sched_req_tag``
     - in
     - 40
     - ``core_clk``
     - lane c in ``[10c+9:10c]``
   * - ``sched_req_addr``
     - in
     - 128
     - ``core_clk``
     - lane c in ``[32c+31:32c]``
   * - ``sched_req_queue``
     - in
     - 8
     - ``core_clk``
     - lane c in ``[2c+1:2c]``
   * - ``sched_req_retry``
     - in
     - 12
     - ``core_clk``
     - lane c in ``[3c+2:3c]``

Scheduler responses
-------------------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``sched_rsp_valid``
     - out
     - 1
     - ``core_clk``
     - a response is offered
   * - ``sched_rsp_ready``
     - in
     - 1
     - ``core_clk``
     - the scheduler takes it
   * - ``sched_rsp_kind``
     - out
     - 2
     - ``core_clk``
     - see `Response packets`_
   * - ``sched_rsp_channel``
     - out
     - 2
     - ``core_clk``
     - channel of the read, or lane of the configuration packet
   * - ``sched_rsp_tag``
     - out
     - 10
     - ``core_clk``
     - tag of the read or configuration packet
   * - ``sched_rsp_addr``
     - out
     - 32
     - ``core_clk``
     - sector address, or configuration read data
   * - ``sched_rsp_queue``
     - out
     - 2
     - ``core_clk``
     - queue of the read
   * - ``sched_rsp_retry``
     - out
     - 3
     - ``core_clk``
     - retry count for the reissue

Consumers
---------

.. list-table::
   :header-rows: 1
   :widths: 24 8 8 14 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``cons_valid``
     - out
     - 4
     - ``core_clk``
     - bit q: queue q offers a sector
   * - ``cons_ready``
     - in
     - 4
     - ``core_clk``
     - bit q: consumer q pops it
   * - ``cons_data``
     - out
     - 1024
     - ``core_clk``
     - queue q in ``[256q+255:256q]``, sector byte i at bits 8i+7 to 8i of
       the slice
   * - ``cons_tag``
     - out
     - 40
     - ``core_clk``
     - queue q in ``[10q+9:10q]``, the read's tag
   * - ``cons_poison``
     - out
     - 4
     - ``core_clk``
     - bit q: the sector is poisoned and its data is not valid

Once ``sched_rsp_valid`` or ``cons_valid[q]`` is 1, it stays 1 and the fields
with it stay unchanged until the transfer, unless a core reset comes first.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 34 12 16 38

   * - Ports
     - Edge
     - Clock
     - Budget
   * - PHY inputs of all channels
     - south, channel 3 on the notch's north edge
     - own PHY clock, falling edge
     - valid 0.04 ns min and 0.35 ns max after the falling edge at the clock
       pin
   * - ``sched_*``
     - west
     - ``core_clk``
     - 0.45 ns in and out, 0 ns min
   * - ``cons_*``
     - north
     - ``core_clk``
     - 0.5 ns in and out, 0 ns min
   * - Each timed port in ``shift``
     - as above
     - ``scan_clk``
     - 4.0 ns in and out
   * - ``core_clk``, ``core_rst_n``, scan and test ports
     - west
     - none
     - none in ``func``

Each input is driven by a ``BUFx4_ASAP7_75t_R``, and each output drives
10 fF.


Request packets
===============

A packet occupies one lane for one transfer. ``sched_req_kind`` selects its
format.

.. list-table::
   :header-rows: 1
   :widths: 16 28 28 28

   * - Field
     - Read (kind 0)
     - Configuration write (kind 1)
     - Configuration read (kind 1)
   * - tag
     - any value, returned with the sector and in each response
     - ignored
     - returned in the read response
   * - addr[31]
     - sector address
     - 1
     - 0
   * - addr[30:24]
     - sector address
     - ignored
     - ignored
   * - addr[23:16]
     - sector address
     - register index
     - register index
   * - addr[15:0]
     - sector address
     - write data
     - ignored
   * - queue
     - consumer queue
     - ignored
     - ignored
   * - retry
     - retry count, 0 for a first request
     - ignored
     - ignored

The block carries the address only for the reissue, and does not require
tags to be unique. A configuration packet travels through its lane's skid in
order with the lane's reads. A write leaves the skid as soon as it reaches the
head, and the register takes the new value at the edge at which it leaves, so
each later packet of the same lane sees it. The clear of a ``CH_STATUS``
write alone lands one edge later (see `Register map`_). A write gets no response. A
configuration read leaves the skid when its lane's configuration read slot is
free, takes its data at the edge at which it leaves, and gets one response of
kind 2. The slot is free again only after the response port has taken the
data, so the configuration reads of one lane leave at most every other cycle.


Response packets
================

.. list-table::
   :header-rows: 1
   :widths: 10 26 16 24 12 12

   * - Kind
     - Meaning
     - channel
     - tag, addr, queue
     - retry
     - Sent for
   * - 0
     - reissue
     - channel of the read
     - those of the read
     - read's + 1
     - a kill with retry below ``RETRY_LIMIT``
   * - 1
     - retry limit reached
     - channel of the read
     - those of the read
     - read's
     - a kill with retry at or above ``RETRY_LIMIT``
   * - 2
     - configuration read data
     - lane of the packet
     - packet's tag, read data zero-extended, queue 0
     - 0
     - a configuration read
   * - 3
     - not used
     -
     -
     -
     -

Kills from a CRC mismatch, a missed CRC deadline, a grant answered during a
flush and the flush walk all give a response by this rule. The retry count is
compared with ``RETRY_LIMIT`` as it stands when the response port takes the
kill from its channel's reissue list, not when the kill is made. You send a
reissue as a new read with the retry count given. It gets a new queue
position, and the consumer pairs it with the poisoned copy by tag.

The response port sends one response per transfer and at most one a cycle,
for the four channels and the four lanes' configuration reads together.


Register map
============

The index is ``addr[23:16]`` of a configuration packet. Bits not listed read 0
and ignore writes, and indices not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1
   :widths: 10 16 36 8 30

   * - Index
     - Name
     - Bits
     - Reset
     - Access
   * - 0x00
     - ``CONTROL``
     - [0] ``check_enable``
     - 1
     - read and write
   * - 0x01
     - ``RETRY_LIMIT``
     - [2:0] retry limit
     - 3
     - read and write
   * - 0x02
     - ``FLUSH_QUIET``
     - [7:0] quiet time in core cycles, a write below 64 stores 64
     - 128
     - read and write
   * - 0x03
     - ``ERROR``
     - [3:0] per queue, a rejected verdict. [7:4] per channel, a sector
       with no outstanding read.
     - 0
     - read, write 1 to clear
   * - 0x04
     - ``FLUSH``
     - [3:0] per channel, the channel is flushing as the top sees it
     - live
     - read only
   * - 0x08 + c
     - ``CH_STATUS``
     - [0], [1] and [2] overflow of the ``dqa``, ``dqb`` and ``edc``
       buffers. [3] missing CRC. [4] lost alignment. [5], [6] and [7] the
       ``dqa``, ``dqb`` and ``edc`` writers in reset.
     - 0
     - read, and any write clears bits [4:0] and the three counters of channel c
   * - 0x0C + c
     - ``CH_CRC_ERRORS``
     - [15:0] CRC mismatches, saturating
     - 0
     - read only
   * - 0x10 + c
     - ``CH_DROPPED``
     - [15:0] words skipped by flushes, saturating
     - 0
     - read only
   * - 0x14 + c
     - ``CH_UNRECOVERED``
     - [7:0] retry-limit responses of channel c taken by the scheduler,
       saturating at 255
     - 0
     - read only, cleared with ``CH_STATUS``

``CONTROL.check_enable`` at 0 suppresses only kills for a CRC mismatch.
Deadline kills and flush kills stay kills, and mismatches are still counted in
``CH_CRC_ERRORS``. With checking off, four mismatches in a row no longer flush
the channel, so a lost or extra half is found only by the partner watchdog,
once traffic on the channel pauses for 8 cycles. Until then every later sector
may pair halves of two different reads.

``ERROR[q]`` is set when queue q rejects a verdict. It rejects a verdict for
a position that is not reserved and unchecked, which includes a verdict for a
head that is already checked and a verdict in the cycle of the position's
reservation. It also rejects every verdict for a position but the lowest
channel's when several arrive in one cycle. The flag is set two edges after
the verdict reaches the queue, in the same way however many verdicts were
rejected. ``ERROR[4+c]`` is set when channel c delivers a sector with no
outstanding read. When an event sets a flag in the same cycle as a write
clears it, the flag stays set. In correct operation ``ERROR[3:0]`` stays 0.

``FLUSH[c]`` reads 1 from the second edge after channel c raises
``flush_active`` until the top's part of the flush has ended.

``CH_STATUS`` bits [4:0] are sticky. Bit [3] is set by a kill at the CRC
deadline outside a flush. Bit [4] is set by the half watchdog, the CRC
watchdog or four consecutive mismatch kills (see *Forktail-EDC
specification*, Flush). Bits [7:5] follow each writer's reset, whether from its
own pin or from the core reset as the writer sees it, through a synchronizer,
so they change a few cycles after the pin. A write to ``CH_STATUS`` clears the
sticky bits and all three counters at the edge after the write leaves its skid.
A read that leaves its skid at that edge, from any lane, sees the old values,
and the first read to see them cleared leaves two edges after the write. At
the clear's edge the clear wins for the sticky bits, ``CH_CRC_ERRORS`` and
``CH_DROPPED``, so an event at that edge is lost. ``CH_UNRECOVERED`` keeps a
count at that edge, as described below.

``CH_UNRECOVERED`` counts the reads of channel c that could not be recovered.
It adds 1 at each edge at which the response port hands over a retry-limit
response (kind 1) for channel c, that is at each edge with
``sched_rsp_valid`` and ``sched_rsp_ready`` both 1 and ``sched_rsp_kind`` 1,
and it stays at 255 once it gets there. Kind 0, 2 and 3 responses, and a
retry-limit response that is offered but not taken, are not counted. Counting
goes on during a flush, so the kills of a flush walk that reach the limit are
counted like any other. A write to ``CH_STATUS`` of channel c clears the count
at the same edge as that channel's other two counters. When a response is
counted at that edge, the count is 1 after it, in the same way that an
``ERROR`` flag keeps an event that meets its clear. The core reset clears the
count at the edge at which the other core registers clear, and wins over a
count at that edge. The responses that the reset drops are not counted, so the
first read after the reset returns 0.

One write clears all three counters of a channel, so software reads the ones
that it needs before it clears them. Responses counted after the read samples
and before the clear are lost, which is one edge at least and more while the
write waits in its skid, so a total summed over such reads is a lower bound.
When ``FLUSH[c]`` falls, retry-limit responses of the flush can still wait in
the channel's reissue list and at the response port. Each is counted when the
scheduler takes it.

A configuration read returns the count as it stands before the edge at which
the read leaves its skid. A response taken at that same edge is therefore not
in the value returned, and a read that leaves its skid one edge later returns
it. A read accepted at edge A into an empty skid, while its lane's read slot
is free, leaves at A + 1, so it returns every response taken up to and
including edge A. Reads at indices 0x14 to 0x17 return the count in bits [7:0] and 0 in
bits [15:8]. Writes to them are ignored.

``CH_DROPPED`` counts the words that reached a buffer and were then skipped by
a flush, including the words already stored when the flush starts. Words
dropped at the writer, because its buffer is full or it is in reset, never
cross into the core clock and are not counted. Words skipped by the flush
after a core reset are not counted either, so the counter reads 0 after the
reset. It is meant for diagnosis.


PHY contract
============

For each channel the PHY must keep to these rules.

* It launches each input on the falling edge of its clock, valid at the pin
  between 0.04 and 0.35 ns after that edge. The block writes a word on each
  rising edge at which its valid is 1.
* The k-th ``dqa`` word and the k-th ``dqb`` word since the channel's last
  flush form sector k. Byte i (0 to 15) is ``dqa_data[8i+7:8i]`` and byte
  16 + i is ``dqb_data[8i+7:8i]``.
* An EDC word is written when ``edc_valid`` is 01, 10 or 11. Within a word
  the low half comes first, and the k-th CRC since the last flush belongs to
  sector k.
* The CRC is CRC-16/IBM-3740 over bytes 0 to 31, as *Forktail-EDC
  specification*, Sector format and CRC, defines it.
* The two halves of a sector reach the pins within 2 ns of each other.
* Each CRC reaches the pins between 4 ns before and 4 ns after the later half
  of its sector.
* Each channel delivers one sector (two halves and one CRC) per accepted
  read, in request order, and nothing else. A stray sector is detected only
  while the channel has no read outstanding. At any other time it is taken
  for the oldest read's sector.
* Each reset pulse lasts at least three cycles of its own clock with the clock
  running.

The dq clocks run at 1.0 GHz and the EDC clock at 500 MHz, each within
500 ppm of that frequency and at any phase, and each phase may walk by up to
500 ppm more. The design is verified at these figures over 40,000 cycles (the
drift run, *Forktail-EDC specification*, Pipeline and latency), and in the
testbench's shorter random runs at up to 3,000 ppm off frequency or with walks
of up to 4,000 ppm.


Scheduler contract
==================

* The scheduler issues a device read only after its request is accepted.
* The first word of a read reaches the pins no sooner than 16 core cycles
  after the request's acceptance.
* The last word of a read reaches the pins less than ``FLUSH_QUIET`` core
  cycles after the request's acceptance. You lower ``FLUSH_QUIET`` only when
  no read issued under the larger value can still return.
* Sectors for one queue from one channel arrive at no more than one a cycle,
  and sectors for one queue from different channels reach the pins at least
  5 core cycles apart, counted between their later halves. The gap covers the
  2 ns between halves, the synchronizers' phase and one cycle of rounding, so
  that two channels never ask for one queue in the same cycle. A channel that
  loses the queue to another misses a read slot, which it cannot win back
  while it runs at full rate, so closer spacing can overflow its buffer. That
  flushes the channel without losing a read.
* The scheduler accepts responses whatever the state of ``sched_req_ready``.
* It sends each reissue as a new read, and treats a retry-limit response as
  the read's failure.
* It is reset with the core, and after a core reset it expects nothing for the
  requests that it sent before.

While channel c flushes, lane c accepts nothing, so configuration packets are
then sent on another lane. Configuration packets that are already in lane c's
skid when the flush starts still leave in order.


Consumer contract
=================

* A consumer pops in order and never holds ``cons_ready`` low to wait for a
  later sector.
* It discards the data of a poisoned sector and pairs the reissued read's
  sector with it by tag.
* It is reset with the core.


Outcomes
========

Every accepted read ends in one of these outcomes.

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Outcome
     - Consumer port
     - Response port
   * - \(a)
     - one pop with ``cons_poison`` 0, its tag and its sector's data
     - nothing
   * - \(b)
     - one pop with ``cons_poison`` 1 and its tag (data unspecified)
     - one response, a reissue or a retry-limit response
   * - \(c)
     - nothing
     - one response, only when a flush removes the read from the skid

A read whose sector has a CRC mismatch while ``check_enable`` is 1, or misses
its CRC deadline, ends in (b). After a core reset nothing further is owed for
requests accepted before it. The data of a poisoned pop is not specified. The
block returns the sector's data for a kill and, for a placeholder, whatever
was last written at that position, but you must not rely on either.

Within a queue, the reads of one lane are popped in acceptance order. Reads of
different lanes are popped in the order in which they reserve positions, which
is set at the skid as described below.


Where requests meet
===================

Reservations in one queue
-------------------------

A read leaves its skid at the first edge at which it is at the head of the
skid, its channel is not flushing, its channel's scoreboard has a free entry,
its queue has fewer than 64 positions reserved and not yet released, and it
wins its queue's priority. It reserves the queue's next position at that edge.
A release makes room for a reservation from the next cycle on. A queue takes
one reservation an edge. Each queue rotates its priority over the four lanes,
starting at lane 0 after a core reset. After a lane wins, priority starts at
the next lane. The others wait in their skids and compete again at the next
edge. A channel's scoreboard holds 128 reads, from the edge at which each
leaves its skid until its verdict retires it.

For example, if lanes 0, 2 and 3 have a read for queue 1 at their heads and
priority starts at lane 2, the three reserve at consecutive edges in the order
2, 3, 0, even if lane 2 offers another read for queue 1 meanwhile. Reads to
different queues do not compete.

Four verdicts at one queue
--------------------------

Up to four verdicts, one from each channel, can reach one queue in the same
cycle, each for a different position. All of them are applied in that cycle,
none is delayed or lost, and each affects only the poison of its position. The
consumer sees them only as ``cons_poison`` on each sector, in position order.
Note that within the scheduler contract's 5-cycle spacing, verdicts of
different channels meet at one queue only when a sector was held back, for
example behind a read waiting in its skid.

Two verdicts for one position in one cycle cannot come from correct operation,
because a position holds one read. If they come, the lowest channel's verdict
is applied, also at the pop-time check, and the others are rejected and set
``ERROR[q]``.

A verdict in the cycle of the pop
---------------------------------

When the position at the pop pointer is filled and its verdict arrives in the
same cycle, the sector is popped at once with ``cons_poison`` equal to that
verdict's kill. The verdict sets no bits, so the next read that reserves the
position starts clean and gets its own verdict. A verdict for a head that is
already checked is rejected, and the head is popped with its own poison bit.

Grants to one queue
-------------------

At most one channel is granted per queue per cycle among the channels whose
next sector goes to that queue. Channels that hold more than two complete
sectors not yet granted go first, and round robin decides within each group,
starting after the queue's last winner (channel 0 first after a core reset). A
channel that loses keeps its sector for a later cycle. The order of grants is
free. It decides only when each sector is written, and pops still follow
position order. Channels that share a queue share its one sector a cycle.

A reissue and a configuration read at the response port
-------------------------------------------------------

The response port takes its sources in round robin, the reissue lists of
channels 0 to 3 and then the configuration read slots of lanes 0 to 3,
starting after the last source taken (channel 0 first after a core reset).
The order between these sources is free, and no response is dropped. Within a
channel, responses leave in the order in which the reads were accepted,
because every kill retires from the head of the channel's in-flight list, and
the reads that a flush removes from the skid come last.

The output register has one spare behind it, so two responses can wait while
you hold ``sched_rsp_ready`` at 0. After that each channel's 8-entry reissue
list fills, a killed read waits at the head of its in-flight list, and grants
to that channel stop once its 16 in-flight entries are used. The channel's
buffer can then overflow and flush. The same happens when kills, summed over
the four channels, come faster than one a cycle for long enough. No read is
lost, but a flush lasts longer while its walk waits for room in the reissue
list.

A flush against grants in flight
--------------------------------

The grant is the cut. Reads of channel c that were granted before the flush
started end in (a) or (b), and (a) only when the channel read their sector
before the flush and took and matched their CRC (or ``check_enable`` was 0).
A read whose sector the channel reads during the flush ends in (b). Reads
that were accepted and not yet granted end in (b) as a poisoned placeholder at
their position. Reads still in the skid end in (c). All placeholder pops come
in position order with the other pops of their queue.

Configuration writes during traffic
-----------------------------------

A write takes effect at the edge at which it leaves its skid. Between lanes,
a packet that leaves its skid at the same edge as the write, or earlier, sees
the old value, and one that leaves later sees the new one. A write to
``CH_STATUS`` is the exception: its clear takes effect one edge later (see
`Register map`_), also for later packets of the same lane. If several lanes
write one register at the same edge, the highest lane's write is kept. For
``ERROR`` the bits of every such write are cleared.

A new ``check_enable`` applies to each sector whose halves and CRC all reach
the pins after the write takes effect. Sectors popped before it took effect
used the old value, and any other sector may use either. A new
``RETRY_LIMIT`` applies to every kill that the response port takes after the
write takes effect, including kills made before the write that still wait in
a reissue list. Which kills those are depends on list occupancy that the
ports do not show, so a response transferred before the write takes effect
uses the old limit, a kill of a sector whose halves and CRC reach the pins
after it uses the new one, and any other kill may use either. A new ``FLUSH_QUIET`` applies from the edge after it takes
effect, also to a flush in progress, except the flush after a core reset,
which keeps its 255 + 16 cycles.

A read in the skid at a flush
-----------------------------

A read that waits in its lane's skid when its channel starts to flush gets no
position. The walk removes it after the channel's scoreboard entries and sends
one response by the retry rule, outcome (c). Its device read, issued when it
was accepted, returns during the flush and is dropped. Configuration packets in
the skid are not removed and leave in order.

A sector with no outstanding read
---------------------------------

A read counts as outstanding from its acceptance into the skid until it is
granted, so a sector whose read still waits in the skid is held in the buffer.
A sector that completes while channel c has no outstanding read sets
``ERROR[4+c]`` and flushes the channel. It does not reach a queue, and each
read outstanding at the flush ends as described under A flush against grants
in flight.


Reset
=====

No port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Reset
     - What the ports show
     - Until
   * - ``core_rst_n``
     - ``sched_req_ready``, ``sched_rsp_valid`` and ``cons_valid`` are 0 from
       the fifth rising edge of ``core_clk`` after the pin falls, counted
       from the first edge that samples it low. Transfers at the four edges
       before are discarded, and nothing is owed for any request accepted
       before the reset.
     - The flush after the reset ends. ``sched_req_ready[c]`` is first
       sampled 1 at the 285th to 287th core edge after the first edge that
       samples the pin high, so 285 to 288 core cycles after the pin rises,
       if channel c's PHY resets end no later than the core reset and no word
       arrives on its lanes meanwhile. Each word restarts the quiet count.
   * - ``ch{c}_dqa_rst_n``, ``ch{c}_dqb_rst_n``, ``ch{c}_edc_rst_n``
     - Words of that domain are dropped while it is in reset.
       ``sched_req_ready[c]`` is 0 no later than 10 core cycles after a
       ``dqa`` or ``dqb`` reset pin falls, and 14 after an ``edc`` reset pin
       falls. ``CH_STATUS`` of channel c shows the writer in reset. Other
       channels and lanes are not affected.
     - All three domains of channel c are out of reset, the channel has been
       quiet for ``FLUSH_QUIET`` + 16 core cycles, and the top has finished
       its walk. ``sched_req_ready[c]`` is then first sampled 1
       ``FLUSH_QUIET`` + 23 to 26 core cycles after the later of the
       channel's last word at the pins and a ``dqa`` or ``dqb`` reset pin's
       rise, or ``FLUSH_QUIET`` + 26 to 29 core cycles after an ``edc`` reset
       pin's rise, whichever comes later. The walk hands each read of the
       channel that was not granted to the response port through the
       channel's 8-entry reissue list, and waits while that list is full. The
       port takes one response a cycle from the four lists and the
       configuration reads, so ready rises later, once the walk has handed
       over its last read, whenever the walk still has reads to hand over
       when the quiet time ends: with more such reads than the quiet time has
       cycles, with other channels' reissues at the port, or with
       ``sched_rsp_ready`` held at 0.

Reads of channel c accepted before its ready falls end in (a), (b) or (c) as
for any flush. A packet offered in the first cycle after a reset ends waits
until ready rises, and is then accepted as usual.


Partition ports
===============

Each ``read_channel`` partition is tested where it stands, inside the top. Its
port budgets are derived from the top's and set in its own sign-off
configuration, with the PHY inputs budgeted against the mean clock arrival in
the partition.

.. list-table::
   :header-rows: 1
   :widths: 28 7 7 12 46

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``dqa_clk``, ``dqb_clk``, ``edc_clk``
     - in
     - 1
     -
     - PHY clocks
   * - ``dqa_rst_n``, ``dqb_rst_n``, ``edc_rst_n``
     - in
     - 1
     - asynchronous
     - PHY-domain resets, active low
   * - ``dqa_valid``, ``dqa_data``
     - in
     - 1, 128
     - ``dqa_clk``
     - lane A words
   * - ``dqb_valid``, ``dqb_data``
     - in
     - 1, 128
     - ``dqb_clk``
     - lane B words
   * - ``edc_valid``, ``edc_crc``
     - in
     - 2, 32
     - ``edc_clk``
     - EDC words
   * - ``core_clk``
     - in
     - 1
     -
     - from the top's clock mux
   * - ``core_reset``
     - in
     - 1
     - ``core_clk``
     - synchronous, active high, registered in the top and once more in the
       channel. The readers stay in reset 8 cycles longer.
   * - ``grant_valid``
     - in
     - 1
     - ``core_clk``
     - grant from the top's grant register (edge R-1)
   * - ``grant_queue``, ``grant_position``, ``grant_entry``
     - in
     - 2, 6, 7
     - ``core_clk``
     - destination and scoreboard entry of the granted sector, meaningful
       only with ``grant_valid``
   * - ``flush_request``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: a sector arrived with no outstanding read
   * - ``status_clear``
     - in
     - 1
     - ``core_clk``
     - one-cycle pulse: clear the sticky flags and both counters
   * - ``cfg_check_enable``
     - in
     - 1
     - ``core_clk``
     - ``CONTROL.check_enable``
   * - ``cfg_flush_quiet``
     - in
     - 8
     - ``core_clk``
     - ``FLUSH_QUIET``
   * - ``sector_credit``
     - out
     - 2
     - ``core_clk``
     - unregistered, sectors that became complete in this cycle (0 to 3), 0
       while flushing
   * - ``sector_valid``
     - out
     - 1
     - ``core_clk``
     - registered, the sector of a grant (edge R+1)
   * - ``sector_queue``, ``sector_position``
     - out
     - 2, 6
     - ``core_clk``
     - its destination, meaningful only with ``sector_valid``
   * - ``sector_data``
     - out
     - 256
     - ``core_clk``
     - the sector, lane group A in ``[127:0]``, meaningful only with
       ``sector_valid``
   * - ``verdict_valid``, ``verdict_kill``
     - out
     - 1, 1
     - ``core_clk``
     - registered verdict, at most one a cycle, in grant order
   * - ``verdict_queue``, ``verdict_position``, ``verdict_entry``
     - out
     - 2, 6, 7
     - ``core_clk``
     - destination and scoreboard entry of the verdict's sector, meaningful
       only with ``verdict_valid``. The top retires in grant order and does
       not use ``verdict_entry``.
   * - ``flush_active``
     - out
     - 1
     - ``core_clk``
     - registered, the channel is flushing, and 1 during core reset
   * - ``status_overflow``
     - out
     - 3
     - ``core_clk``
     - sticky overflow of the ``dqa``, ``dqb`` and ``edc`` buffers
   * - ``status_missing_crc``, ``status_lost_alignment``
     - out
     - 1, 1
     - ``core_clk``
     - sticky flags
   * - ``status_phy_reset``
     - out
     - 3
     - ``core_clk``
     - the ``dqa``, ``dqb`` and ``edc`` writers in reset, by their own pin or
       by the core reset that they see, registered and synchronized
   * - ``status_crc_errors``, ``status_dropped_words``
     - out
     - 16, 16
     - ``core_clk``
     - saturating counters
   * - ``scan_clk``, ``scan_en``, ``test_mode``
     - in
     - 1
     -
     - as at the top
   * - ``scan_in``, ``scan_out``
     - in, out
     - 6, 6
     - ``scan_clk``
     - chains 0 to 5, outputs 0 until stitched

At its ports the partition keeps to these rules.

* Every grant is answered with one ``sector_valid`` two edges after the grant
  register loads (edge R+1), and one verdict in grant order, at most one a
  cycle, at R+4 normally and at R+7 at the latest. A grant answered during a
  flush gets its kill on ``verdict_*`` at R+4 at the earliest.
* The top grants only against credit. It registers ``flush_active`` before
  any use, so it stops granting from the edge after ``flush_active`` rises. A
  grant that reaches the channel with its read edge R on or after the edge at
  which ``flush_active`` rises gets ``verdict_kill`` 1.
* ``flush_active`` rises at the edge after a flush cause is seen, and falls at
  an edge at which all three PHY domains are out of reset, the quiet counter
  has reached ``cfg_flush_quiet`` + 16 (255 + 16 for the flush after a core
  reset), and no cause is present and no word arrives.
* ``sector_credit`` counts correctly while each synchronized write pointer
  moves by at most three codes a cycle. Larger jumps happen only around a
  core reset, while ``flush_active`` is 1 and the credit is 0.
* A ``flush_request`` pulse starts a flush like any other cause. The top
  counts the channel as flushing from the edge after it raises the pulse.
