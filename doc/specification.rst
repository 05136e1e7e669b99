==========================
Forktail-EDC specification
==========================

Forktail-EDC is the read-return and error-detection path of a GPU's GDDR7
memory controller for one 32-bit device. The GPU carries twelve copies, one per
device, and each copy serves the four channels of its device at 32 Gb/s per
pin. The block is built in ASAP7 at a 1.0 GHz core clock.

For each channel the PHY delivers a 32-byte sector as two 128-bit halves
(lane groups A and B), each on its own recovered clock, and an EDC lane on a
third clock that carries one CRC-16 per sector. The block forwards each sector
to one of four consumer queues as soon as both halves are present and checks
the CRC behind it. A sector that fails is poisoned in place in its queue, and
its read is returned to the scheduler for reissue. Channels return out of
order, so a sector can be killed after later sectors have already passed it.
That loop must be both correct and fast.

You drive the block from the scheduler's request interface, which carries read
requests and configuration packets, and you receive sectors on four consumer
ports. The ports, packets and registers are listed in *Forktail-EDC interface*.
This document describes how the block works and derives its sizes and margins.


Levels and names
================

.. list-table::
   :header-rows: 1
   :widths: 18 14 22 46

   * - Level
     - Module
     - Instances
     - Sign-off configuration and locked limits
   * - Channel partition
     - ``read_channel``
     - ``u_channel0`` to ``u_channel3``
     - ``signoff/read_channel.toml``, ``signoff/read_channel.limits.toml``
   * - Top
     - ``forktail``
     - one
     - ``signoff/forktail.toml``, ``signoff/forktail.limits.toml``

The channel partition is hardened once and placed four times. Its only
parameter is ``DEPTH``, the number of entries in each elastic buffer, which is
12 (see `Elastic-buffer depth`_). The top instantiates the channels without a
parameter override. The modes are ``func`` and ``shift``, in that order.

The kit cells that the RTL instantiates stand behind wrappers: the two
register files (``regfile_64x64``, ``regfile_128x64``), the clock gate
(``clock_gate``), the clock mux (``clock_mux``), the two-flop synchronizer
(``sync_cell``) and the reset synchronizer (``reset_sync``).


Clocks
======

.. list-table::
   :header-rows: 1
   :widths: 26 16 9 24 25

   * - Top port
     - Partition port
     - Period
     - Source
     - Registers clocked
   * - ``core_clk``
     - ``core_clk``
     - 1.0 ns
     - memory-clock PLL, west edge
     - everything from the buffer read side on
   * - ``ch{c}_dqa_clk``, ``ch{c}_dqb_clk``
     - ``dqa_clk``, ``dqb_clk``
     - 1.0 ns
     - PHY, recovered
     - input register and writer side of the two half-sector buffers
   * - ``ch{c}_edc_clk``
     - ``edc_clk``
     - 2.0 ns
     - PHY, recovered
     - writer side of the EDC buffer
   * - ``scan_clk``
     - ``scan_clk``
     - 10 ns
     - tester
     - the scan flops while ``test_mode`` is 1

``{c}`` is the channel number 0 to 3, so the top has 14 clock inputs. The clocks
are asynchronous to each other and no clock groups are used. Each crossing is
constrained with ``set_max_delay -ignore_clock_latency`` and
``set_false_path -hold``. The specification bounds each crossing at 0.8 ns.
The 24 Gray pointer buses (in each channel, the write pointer and the read
pointer of each of the three buffers) are constrained to 0.4 ns instead,
because the buffer depth is counted with that figure. Their bit-to-bit skew
must stay within 100 ps.

.. list-table::
   :header-rows: 1
   :widths: 36 18 16 30

   * - Crossing
     - From
     - To
     - Through
   * - Write pointer of each buffer
     - PHY clock
     - ``core_clk``
     - ``sync_cell``, Gray code
   * - Read pointer of each buffer (full check)
     - ``core_clk``
     - PHY clock
     - ``sync_cell``, Gray code
   * - Overflow report
     - PHY clock
     - ``core_clk``
     - four-phase handshake, a ``sync_cell`` each way
   * - Writer reset, as a flush cause and status
     - PHY clock (registered)
     - ``core_clk``
     - ``sync_cell``
   * - Core reset seen by each writer
     - ``core_clk``
     - PHY clock
     - ``sync_cell``

The overflow report is a flag that the writer holds until the core side
acknowledges it through a second synchronizer. An overflow that happens during
the handshake is kept, and it is reported as a second event once the first has
been acknowledged, so none is lost. The writer reset that crosses is the
writer's own PHY reset or the core reset as the writer sees it, registered in
the PHY clock before it crosses.

Pointer code
------------

Each pointer counts through 2 x ``DEPTH`` codes. They are the middle 2 x
``DEPTH`` codes of the 5-bit reflected Gray sequence, g(16 - ``DEPTH``) to
g(15 + ``DEPTH``), which form a cycle in which neighbours differ in one bit.
Every code is XORed with the first one, so that index 0 is all zeros and
matches the reset value of a synchronizer. At ``DEPTH`` 12 the codes are g(4)
to g(27), each XORed with g(4) = 00110. A pointer at index *i* addresses entry
*i* mod ``DEPTH``, and a buffer is full when the read pointer that the writer
sees is ``DEPTH`` codes behind its write pointer.

Clock gates
-----------

Wide registers that load seldom stand behind a ``clock_gate``, whose test
enable is ``scan_en``. In each channel these are the buffer entries (one gate
per entry, 36 in all). In the top they are the in-flight and reissue list
entries, the queue tags (one gate per position), the output-stage entries, the
skid slots, the configuration read slots and the response registers, 378 gates
in all.


Data flow
=========

Requests
--------

A read request arrives on the request lane of its channel and carries a 10-bit
tag, a 32-bit sector address, a consumer queue and a 3-bit retry count. Each
lane has a two-entry skid, so it can accept a request every cycle while its
ready is a register output. When a read leaves the skid, it reserves the next
position of its consumer queue, and an entry with its tag, address, retry
count, queue and position is written into the channel's retry scoreboard.

A queue reserves at most one position a cycle, which matches its one write a
cycle. A lane takes part only while its head packet is a read, its
scoreboard has a free entry and its channel is not flushing. When several
lanes want one queue in the same cycle, they take turns in rotating priority
and the others wait in their skids. Configuration packets travel through the
same skid, in order with the reads of their lane.

Scoreboard
----------

Each channel's scoreboard is a 128x64 register file used as a 128-entry FIFO
in request order, because a channel returns its sectors in request order.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Bits of an entry
     - Field
   * - [9:0]
     - tag
   * - [41:10]
     - sector address
   * - [44:42]
     - retry count
   * - [46:45]
     - queue
   * - [52:47]
     - position
   * - [63:53]
     - 0

Prefetch moves the oldest entries into an in-flight list of 16 entries in
flops, one clock gate per entry. A prefetch is issued while fewer than 16
entries lie between the head of the list and the next register-file read, and
lands three edges later. The grant takes the oldest ungranted entry of the list.
The register file is read only by prefetch and by the flush walk, so the top
always knows where a channel's next sector goes without waiting for it.

Every input of the register file (write and read enables, addresses and write
data) comes from a flop beside the file, because the file's clock leads the
top's registers and an input formed in logic missed setup in run top-006. The
write and the read both happen one edge after the cycle that decides them, so
a prefetch of a new entry still reads it after its write.

The grant pointer follows the grant register, one cycle after the grant, so
that the late credit reaches no scoreboard register in its own cycle. The
scoreboard offers the arbiter two registered entries, the one at the grant
pointer and the one behind it, each with its own ready bit, and the grant
register chooses between them. Where the scoreboard counts granted entries
(the start of the flush walk and the outstanding count), it adds the grant
register to the pointer.

Verdicts return in grant order. The top records each one from its verdict
register at R+6 (see `Pipeline and latency`_) against the oldest granted entry
and retires the list from its head, so it does not use ``verdict_entry``. A
verdict that arrives with no granted entry is ignored. A pass frees the entry.
A killed entry retires in the same way into the channel's reissue list, 8
entries of tag, address, queue and retry count in flops, which feeds the
response port. The head and the entry behind it retire in the same cycle when
both have their verdicts, and at most one of the two can be a kill, because
the reissue list takes one entry a cycle. Retiring two lets the list win back
the room that a kill waiting for a full reissue list costs (DR-29). A killed
head waits in the in-flight list only while the
reissue list is full, and grants to the channel stop only once the 16-entry
window has filled behind it.

Channel
-------

Each lane group passes through an input register in its own clock and then
writes into its elastic buffer. The EDC lane writes into its buffer straight
from the pins. The write pointers are Gray-coded and synchronized into the
core clock. The channel counts a sector as complete when both halves have been
synchronized, and reports the newly complete sectors of each cycle (0 to 3) on
``sector_credit``, which leaves the partition unregistered. The count assumes
that a synchronized pointer moves by at most three codes a cycle. Larger jumps
happen only around a core reset, while the channel flushes and sends no
credit.

The top's grant arbiter keeps a 5-bit count of complete, ungranted sectors for
each channel and registers a grant in the same cycle as the credit arrives. In
that cycle the credit reaches only the arbiter's own registers (the grant
register, the credit counts and each queue's last winner), and the arbiter
stands between the channels. A
channel is a candidate when its count or its incoming credit is above 0, it
has an ungranted in-flight entry and it is not flushing. Each queue grants at
most one candidate a cycle, and each channel gets at most one grant. Channels
whose count is above 2 go before the others, and round robin decides within
each group, starting after the last winner of that queue. The grant carries
the sector's queue, position and scoreboard entry.

The backlog rule exists because a channel's sectors leave in request order. A
channel whose next sector goes to a shared queue cannot use a cycle it loses
there for a later sector, and under plain round robin two channels that fed
one queue lost enough slots this way to overflow their buffers (*Forktail-EDC
design review*, DR-27). A channel that holds more than two complete sectors
is using up its buffer's margin for lost slots, so it is served first.

The granted channel reads both halves at the next edge, records the
destination in its sector tracker and forwards the sector through the return
crossbar. The tracker has 8 entries and no overflow check, because at one
grant a cycle at most 7 are in use. The latency from grant to crossbar is the
same for all channels, so one grant per queue per cycle is one write per queue
per cycle. Should two sectors for one queue reach the crossbar in one cycle,
which the arbiter never allows, the lowest channel's is kept and the other is
dropped without a flag.

The CRC checker computes the CRC of the 256 bits in two pipeline stages and
compares it with the received CRC from the EDC buffer. The received CRC goes
to the oldest sector that is still waiting for one, or else to the sector
whose grant arrives in that cycle, which takes it at R. At most one CRC is
taken a cycle, and the low half of an EDC word is taken before its high half.
The tracker keeps each sector's destination, entry and computed CRC until its
verdict leaves. Verdicts leave one a cycle at most, in grant order. A pass
marks the queue position checked. A kill marks it checked and poisoned, and
the top moves the scoreboard entry to the channel's reissue list.

Consumer queue
--------------

Each consumer queue holds 64 sectors in four 64x64 register files side by side,
64 bits of the sector in each. Sectors are written at their reserved positions
in whatever order the channels deliver them, and are popped in position order.
Each position has a ``filled``, a ``checked`` and a ``poison`` bit and a
10-bit tag. A position counts as reserved from the edge after its reservation
until it is released. Events are judged on the state at the start of their
cycle.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Position bits
   * - Reservation
     - ``filled``, ``checked`` and ``poison`` clear and the tag written, one
       edge after the reservation pointer moves
   * - Data write
     - ``filled`` set at the register-file write edge, never earlier
   * - Verdict
     - ``checked`` set, and ``poison`` set for a kill, unless the pop-time
       check has already released the position with it
   * - Flush of an ungranted entry
     - ``filled``, ``checked`` and ``poison`` set (a poisoned placeholder)
   * - Verdict for a position that is not reserved and unchecked, including
       one in the cycle of the position's reservation
     - ignored and flagged in the ``ERROR`` register
   * - Two or more verdicts for one position in one cycle
     - the lowest channel's verdict is applied and the others are flagged
   * - Data write or placeholder for a position that is not reserved
     - no effect and no flag
   * - Release
     - all bits clear

The position at the pop pointer is released when ``filled`` is set and either
``checked`` is set or a verdict for it is in the top verdict register in that
cycle. The poison output is the ``poison`` bit, or the kill of that verdict.
This pop-time check compares the queue and position of up to four verdicts
(one from each channel) with each queue's pop pointer in one cycle. A verdict
used by the check sets no bits, so the next lap of the position starts clean.
A verdict for a head that is already checked is flagged, and the head is still
released with its ``poison`` bit. A queue has room for a reservation while
fewer than 64 of its positions are reserved and not released, and a release
makes room one cycle later.

The register files read the position at the pop pointer at every edge, so
the release does not drive their read enable. The read at the edge that ends
the cycle of a release is the released position's, the output stage takes
only that one, and ``cons_valid`` rises one edge later. For a
verdict that reaches the top verdict register at R+5 the read is at R+6 and
``cons_valid`` rises at R+7. The output stage is a head
register with a two-entry skid behind it. A release is allowed only while the
head, the skid and the reads in flight hold at most two sectors, so
``cons_ready``, which arrives 500 ps into the cycle, never feeds the release,
and ``cons_valid`` is a flop. These three entries let a queue pop one sector a
cycle behind the register file's one-cycle read. The consumer sees the tag and
the poison bit with each sector. A reissued read is a new request and gets a
new position, so the consumer pairs the good copy with the poisoned one by
tag.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 24 10 66

   * - Unit
     - Level
     - Contents
   * - Elastic buffer (three)
     - channel
     - ``DEPTH`` entries of 128, 128 and 34 bits in flops with a clock gate
       per entry, Gray pointers (see `Pointer code`_), and a writer-side
       full check that drops the word and reports an overflow. The two
       lane-group buffers have an input register of 129 bits in front.
   * - Deskew
     - channel
     - complete-sector count and credit, read on grant, flush state and quiet
       counter, EDC half selection, alignment watchdogs, count of skipped
       words
   * - CRC checker
     - channel
     - two-stage CRC-16, compare, verdict deadline, count of consecutive
       mismatch kills
   * - Sector tracker
     - channel
     - destination, entry and computed CRC of up to 8 granted sectors
   * - Channel status
     - channel
     - sticky overflow flags per lane, missing-CRC and lost-alignment flags,
       16-bit saturating counters of CRC errors and dropped words
   * - Request intake
     - top
     - two-entry skid per lane, packet decode, one reservation per queue per
       cycle in rotating lane priority
   * - Configuration registers
     - top
     - write and read packets, one read slot per lane, read data returned on
       the response port
   * - Retry scoreboard (four)
     - top
     - 128x64 register file, allocate and prefetch pointers, 16-entry
       in-flight list, 8-entry reissue list, flush walk, count of
       outstanding reads
   * - Grant arbiter
     - top
     - 5-bit count of complete sectors per channel, backlog-first round robin
       per queue, unsolicited-sector check
   * - Return crossbar
     - top
     - 4x4 of 256 data bits and 6 position bits, registered at input and
       output
   * - Consumer queue (four)
     - top
     - four 64x64 register files, position bits and tags, pop logic with the
       four-way pop-time check, three-entry output stage
   * - Response arbiter
     - top
     - round robin over the four reissue lists and the four lanes'
       configuration read slots, output register and one spare


Sector format and CRC
=====================

Byte *i* of a sector (0 to 15) is ``dqa_data[8i+7:8i]`` and byte 16 + *i* is
``dqb_data[8i+7:8i]``. The k-th word of lane A and the k-th word of lane B
since the channel's last flush form sector k, and the k-th CRC on the EDC lane
belongs to sector k. The sector leaves with lane group A in its low 128 bits,
so byte *i* is at bits 8\ *i* + 7 to 8\ *i* of the consumer's 256-bit slice.

The CRC is CRC-16/IBM-3740. Its polynomial is x\ :sup:`16` + x\ :sup:`12` +
x\ :sup:`5` + 1 (0x1021), its initial value is 0xFFFF, and it has no reflection
and no final XOR. It is computed over bytes 0 to 31 in order, each byte most
significant bit first. The checker is written as an XOR matrix rather than a
bit-serial loop, because synthesis keeps a loop as a chain that is far too
slow for one cycle.

.. list-table::
   :header-rows: 1
   :widths: 60 40

   * - Input
     - CRC
   * - ASCII ``123456789``
     - 0x29B1
   * - 32 bytes of 0x00
     - 0xF14C
   * - Bytes 0x00, 0x01 and so on to 0x1F
     - 0x23B3


Pipeline and latency
====================

Edges are counted from R, the edge at which the channel's sector register
captures both halves (the buffer read).

.. list-table::
   :header-rows: 1
   :widths: 12 44 44

   * - Edge
     - Data
     - Verdict
   * - R-1
     - grant register (top)
     -
   * - R
     - sector register
     - received CRC taken from the EDC buffer when present
   * - R+1
     - ``sector_*`` output register (channel)
     - CRC stage 1
   * - R+2
     - crossbar input register
     - CRC stage 2
   * - R+3
     - crossbar output register
     - verdict register, when the CRC was taken by R+2
   * - R+4
     - register-file write, ``filled`` set
     - ``verdict_*`` output register (channel)
   * - R+5
     -
     - top verdict register, pop-time check
   * - R+6
     - register-file read of a released position, at the earliest
     - ``checked`` and ``poison`` set, verdict recorded in the scoreboard
   * - R+7
     - ``cons_valid`` at the earliest
     -

The specification bounds the queue write at R+7 and the poison bit at R+9. The
three spare data cycles are kept for wire stages, and any stage that the
floorplan needs goes on all four channels' paths. The RTL has none.

A CRC may arrive late. The verdict register loads at the later of R+3 and one
edge after the received CRC is taken, and the output register one edge after
that. The deadline is R+5, the last edge at which the received-CRC register can
load. A CRC taken at R+5 puts the poison bit at R+9. A sector whose CRC has not
been taken by then is killed (verdict register R+6, output R+7), and the
channel flushes because its EDC lane has lost alignment. Each verdict wire
stage that the floorplan adds moves the deadline one edge earlier.

The PHY delivers each CRC at most 4 ns after the later half of its sector (see
*Forktail-EDC interface*, PHY contract). At the earliest possible read, R
comes three core edges after the first synchronizer flop sees the later half.
The lane groups pass through their input registers and the EDC lane does not,
so each CRC gains 1 ns on its sector. A CRC 4 ns behind the half, with its
0.4 ns pointer bound and two synchronizer flops, therefore loads by R+3 in the
worst phase. This leaves two edges of margin, so two verdict wire stages can
be added without changing the PHY contract.

The drift run measured these latencies on the RTL of commit 211fef4, with
every recovered clock at its own drifting phase (offsets up to 497 ppm and a
walk of up to 471 ppm), on three seeds. No sector was lost or misaligned,
and every verdict came in order. The run counts neither flushes nor phase
slips. In seed 1 the halves reached the pins up to 1.788 ns apart and the
CRCs from 3.901 ns before to 3.867 ns after the later half.

.. list-table::
   :header-rows: 1
   :widths: 28 12 20 20 20

   * - Event, counted from R
     - Bound
     - Seed 1 (41,533 cycles)
     - Seed 2 (41,776 cycles)
     - Seed 3 (41,789 cycles)
   * - Queue write, all at R+4
     - R+7
     - 63,018 sectors
     - 64,527 sectors
     - 64,946 sectors
   * - Kill to ``poison`` bit, at R+6 / R+7
     - R+9
     - 7,509 / 53
     - 7,300 / 43
     - 8,185 / 44
   * - Pass to ``checked`` bit, at R+6 / R+7
     - none
     - 55,071 / 385
     - 56,719 / 465
     - 56,297 / 420


Elastic-buffer depth
====================

An entry of a half-sector buffer is held from its write until the writer sees
that the reader has taken it. The loop below counts the Gray pointers at their
0.4 ns bound and the worst phase, in cycles of 1 ns after the write, for a
sector whose halves are written together.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - The write pointer crosses in 0.4 ns, waits up to one cycle for a core
       edge and passes the second synchronizer flop
     - 2.4
     - 2.4
   * - The credit is counted and the grant registers
     - 1
     - 3.4
   * - The sector register reads both halves and the read pointers advance
     - 1
     - 4.4
   * - The read pointer crosses back in 0.4 ns and passes the writer's second
       synchronizer flop
     - 2.4
     - 6.8
   * - The writer can reuse the entry at its next write
     -
     - 7

A sector is complete only when both halves have crossed, so whichever half
arrives first holds its entries until the other one has arrived and crossed
too. This pairing lag is up to 2 ns of skew between the halves at the pins,
plus about one cycle because the two halves cross through separate
synchronizers whose phases against ``core_clk`` differ. One more entry covers
a phase slip of the drifting clocks. Each cycle in which a channel that has a
complete sector gets no grant, because another channel won its queue, holds
one more entry until the channel has an idle slot.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Entries
   * - Loop with Gray pointers at 0.4 ns
     - 7
   * - Pairing lag (2 ns at the pins and about one cycle of synchronizer
       phase)
     - 3
   * - Phase slip
     - 1
   * - Needed at full rate
     - 11
   * - ``DEPTH``
     - 12
   * - Left for lost grant cycles, with every term at its worst phase
     - 1

The count takes every term at its worst at once. Before ``DEPTH`` was fixed,
the testbench was run at full rate at three depths with the grants paused for
a few cycles at a time. These were trial runs, and they are not part of the
repository.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - ``DEPTH``
     - Grant pauses
     - Result
   * - 10
     - two cycles, with no skew between the halves
     - lane A's buffer overflowed
   * - 11
     - two cycles
     - passed
   * - 12
     - three and four cycles
     - passed

``DEPTH`` is 12, the top of the range that the plan allows. It is not lowered
to reach a planned cell count, because 10 overflowed in these runs. The Gray
report on run ch-010 keeps every pointer bit well inside the 0.4 ns that the
count assumes (see `Verification`_).

The EDC buffer fills at half the rate (one entry of two CRCs every 2 ns). A CRC
that leads its sector by the full 4 ns, plus the 1 ns of the lane groups'
input registers, is held for about 8 EDC writes, and 9 with a phase slip, so
12 entries leave more margin there than in the data buffers.

The 8-cycle watchdogs of the flush sit above the largest spread that the PHY
contract allows. With the input registers, a CRC that leads its sector by the
full 4 ns waits about 6.5 core cycles for it, and halves 2 ns apart wait about
3 cycles for each other, so a legal skew trips neither watchdog.


Throughput
==========

A channel delivers one 32-byte sector per core cycle at most, so the peak is
128 bytes per cycle (128 GB/s at 1 GHz). It is reached when all of these hold:

* the four channels feed four different queues, because a queue accepts one
  sector a cycle and channels that feed one queue share it
* each position's time from reservation to release stays under 64 cycles,
  because a queue has 64 positions
* the consumers are ready, no sector is killed, and the scheduler offers a
  read on every lane in every cycle

A position is reserved one cycle after its read is accepted. With a device
read latency of 40 cycles from acceptance it can be reserved again about 52
cycles later: 39 more cycles to the pins, two to capture and write the word,
up to 2.4 to synchronize it, one each for the grant and the read, five more to
the pop-time check and one to release the position. That leaves about 12
cycles, so full rate holds up to a device latency of about 52 cycles. The
two-entry skid and the three-entry output stage are what let a lane and a
queue sustain one transfer a cycle. The workload run (``test=workload``,
channel c to queue c with a device latency of 40 cycles) measured 128.0 bytes
per cycle over 1,000 cycles of its steady state.


Retries
=======

A kill of a read whose retry count is below ``RETRY_LIMIT`` returns a reissue
with the retry count plus one. A kill at or above the limit returns a
retry-limit response and no reissue. ``RETRY_LIMIT`` is a configuration
register, 3 after reset. Kills from a CRC mismatch, a missed deadline, a grant
answered during a flush and the flush walk all count alike. The limit is
compared when the response port takes the kill from the head of the channel's
reissue list, so a ``RETRY_LIMIT`` write also applies to kills that are still
waiting in the list.

Each retry-limit response that the scheduler takes is counted for its
channel in ``CH_UNRECOVERED`` (release 1.2), so that software can poll how
many reads a channel could not recover and decide when to retrain or retire
it. *Forktail-EDC interface*, Register map, gives the count's clear,
saturation and read timing.

The response port carries one response a cycle for all four channels and the
configuration reads together. Kills above that rate, summed over the channels,
fill the reissue lists. A killed read then waits at the head of its in-flight
list, grants to its channel stop once the 16-entry window is used, and the
channel's buffer can overflow and flush. No read is lost, because each one is
still answered.

``CONTROL.check_enable`` at 0 suppresses only kills for a CRC mismatch. The
channel still reads and pairs the CRCs and counts mismatches, and deadline
kills and flush kills stay kills. If a flush kill became a pass, data that the
channel read during the flush would reach the consumer unpoisoned.


Flush
=====

A flush empties a channel's buffers, realigns its three lanes and returns
the reads that it cannot deliver. It starts at the edge after any of these
causes is seen:

* a ``flush_request`` pulse from the top, which sees a sector with no
  outstanding read (more complete sectors than reads outstanding for the
  channel)
* a reset of one of the channel's writers, by its PHY reset or by the core
  reset, seen through a synchronizer
* the end of a core reset
* an overflow in any of the channel's three buffers
* four consecutive kills for a CRC mismatch while ``check_enable`` is 1 (a
  pass resets the count, deadline and flush kills leave it as it is, and it
  clears during a flush)
* 8 consecutive cycles in which one lane group has more words than the other
  and no sector completes (half watchdog)
* 8 consecutive cycles in which a CRC waits in the EDC buffer, is not taken,
  and no complete ungranted sector exists or completes (CRC watchdog)
* a CRC missing at the deadline

The two watchdogs and the four consecutive kills set the lost-alignment flag,
and a missing CRC sets the missing-CRC flag. A sector whose deadline passes
during a flush is killed, but it sets no flag and does not restart the flush.

Owners
------

The grant is the cut between the two owners. Reads granted before or during
the flush belong to the channel, and reads not yet granted belong to the top.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Owner
     - Action during the flush
   * - Channel
     - Raises ``flush_active`` (registered) and sends no credit. Each reader
       steps its read pointer one code a cycle until it reaches the
       synchronized write pointer, so that the read pointer bus that the
       writer synchronizes changes one bit at an edge, and the channel counts
       the words that it skips. The EDC half selector and the
       complete-sector count clear, and no CRC is taken. Each grant received
       is answered with a sector write (any data) and a kill verdict, which
       enters the verdict register at R+3 at the earliest. Sectors read
       before the flush finish with their own verdicts, and are killed at the
       deadline if their CRC has not been taken.
   * - Top
     - Registers ``flush_active`` once before any use, so it follows the
       flush from the edge after the flush starts (or from the edge after it
       raises ``flush_request``). It then holds ``sched_req_ready[c]`` at 0,
       zeroes the channel's credit count and makes no grant to it. The walk
       waits for the last prefetch to land. It then marks the ungranted
       entries of the in-flight list, one a cycle, and the register file's
       entries, one a cycle while the list has room. Each marked entry's
       position becomes a poisoned placeholder, and its kill retires through
       the reissue list in order. Once the list is empty, the walk removes
       each read from the lane's skid and sends its reissue with no
       placeholder, because such a read has no position. Configuration
       packets in the skid are not removed. They leave in order as they
       would outside a flush.

Reads that wait in the skid count as outstanding. Their sectors can arrive
before they leave the skid, and are then held in the buffer and not taken as
unsolicited. The top compares its count of complete sectors with an
outstanding count that is registered one cycle late, which errs towards more
reads. A stray sector is therefore caught only while its channel has no read
outstanding.

Quiet time
----------

The channel ends its flush at an edge at which all of these hold:

* the channel's three PHY domains are out of reset
* the quiet counter has reached ``FLUSH_QUIET`` + 16
* no cause is present and no word arrives in that cycle

The quiet counter restarts at 0 when the flush starts, in each cycle in which
a cause is present (so it stays at 0 while a PHY domain is held in reset), and
whenever a word arrives on any of the channel's lanes. ``FLUSH_QUIET`` is a
configuration register, 128 after reset, and a write below 64 stores 64. The
top counts the channel as flushing until its registered copy of
``flush_active`` is 0, the walk is done and the in-flight list is empty. After
a core reset or a ``flush_request`` it also waits to see ``flush_active`` rise
first. ``sched_req_ready[c]`` rises after that.

The scheduler keeps the time from a request's acceptance to its last word at
the pins below ``FLUSH_QUIET`` cycles. The count starts at the flush rather
than at the last word seen before it, because a read accepted just before the
flush can still be on its way to the device. The last read that can be
accepted is the one at the second edge after the flush starts, because the top
registers ``flush_active`` before it uses it and ready is a register. The 16
extra cycles cover those two edges, the input register, the 0.4 ns pointer
crossing and two synchronizer flops (about 5.4 cycles in all), with room for
the wire stages that the floorplan may add. The words of all reads accepted
before ready falls therefore reach the channel during the flush and are
dropped.

The flush that follows a core reset uses 255 + 16 cycles, whatever
``FLUSH_QUIET`` holds. The reset restores ``FLUSH_QUIET`` to 128, while the
device and the PHY are not reset and can still return reads that the scheduler
issued under a larger setting, up to 255 cycles after their acceptance. A flush
that starts at the end of a core reset keeps this limit until it ends.

A reader passes over at most a buffer's 12 words at one a cycle, so it
reaches the write pointer within 12 cycles of the last arrival, long before
the quiet count (at least 64 + 16) can end the flush. A word counts as
arrived when the synchronized write pointer moves, not while the reader is
still passing over it, so the flush ends ``FLUSH_QUIET`` + 16 cycles after its
last cause or word. A buffer that stays full while its reader catches up
overflows for real, and the overflow flag then restarts the quiet count.


Resets
======

Each register has a synchronous reset, or none where it holds only data
(buffer storage, pipeline data, tags and list contents), so that all registers
can be ASAP7 scan flops. Each reset input is an asynchronous, active-low pin
that is synchronized in each domain that uses it. A reset pulse must last at
least three cycles of its own clock with the clock running, and ``test_mode``
changes only while all resets are asserted.

Core reset
----------

``core_rst_n`` is synchronized once in the top by a two-flop reset
synchronizer. It then passes one register stage per destination (the
``core_reset`` input of each channel and the top's own logic) and one more
stage inside each channel and inside the top. All core registers therefore
leave reset at the same edge. If E is the first ``core_clk`` edge at which
the synchronizer samples the pin low, the core registers clear at E+4. The
registers that offer a transfer at the ports (``sched_req_ready``,
``sched_rsp_valid`` and ``cons_valid``) also take the stage before the top's
reset register, so they clear at E+3 and read 0 when sampled at E+4, and E+3
is the last edge at which a transfer can take place. *Forktail-EDC
interface*, Reset, gives the resulting bound in cycles after the pin falls.

Transfers at the edges E to E+3 are discarded with the rest of the state.
All outstanding requests are dropped without a response or a pop, and the
scheduler and the consumers are reset with the core. The reset clears the
position bits, pointers, counts and valid flags. It leaves tags, sector data
and buffer storage as they are. Rotating priorities start at lane 0 for
reservations, at channel 0 for grants and at channel 0's reissue list for
responses. ``flush_active`` is 1 throughout the reset.

Each buffer writer sees the core reset through a synchronizer and drops all
words while it lasts. Only this reset clears the buffer pointers. The
channel's readers and their synchronizers stay in reset for 8 cycles after the
channel's own reset ends, until every writer has cleared its pointer, so that
no synchronizer samples a pointer from before the reset. When the reset ends,
all four channels flush with the 255 + 16 cycle quiet time. The time at which
``sched_req_ready`` rises again is given in *Forktail-EDC interface*, Reset.

PHY-domain reset
----------------

``ch{c}_dqa_rst_n``, ``ch{c}_dqb_rst_n`` and ``ch{c}_edc_rst_n`` each reset
one writer of channel c. That writer drops all words and clears an overflow
report that it has not yet handed over. It keeps its pointers, so that the
reader can follow the write pointer through the flush without a backward jump.
The channel's core side sees the reset through a synchronizer and flushes, and
the flush lasts until all three PHY domains of the channel are out of reset
and the quiet time has passed. The other two lanes of the channel keep
writing, and their readers skip what they write. The other channels and the
top's own state are not affected. ``CH_STATUS`` shows each writer that is in
reset.

At the ports the reset shows as ``sched_req_ready[c]`` falling a few cycles
after the pin and staying 0 until the flush ends. Reads accepted before ready
falls are handled by the flush like any other outstanding read.


Test and scan
=============

``test_mode`` selects ``scan_clk`` at each clock root through the clock-mux
wrapper: one mux for ``core_clk`` in the top, and one for each PHY clock in
each partition. The wrapper holds an ``INVx1`` and an ``AO22x1`` kit cell.
``scan_en`` selects the shift path, and the clock gates' test enables follow
it. Chains never mix clock trees, so no lockup latch is needed, and no chain
ends on the first stage of a synchronizer.

.. list-table::
   :header-rows: 1
   :widths: 30 30 40

   * - Chains
     - Level
     - Clock domain
   * - 0, 1, 2
     - each partition
     - ``dqa``, ``dqb``, ``edc``
   * - 3, 4, 5
     - each partition
     - core
   * - 6c to 6c+5
     - top pins
     - channel c's chains 0 to 5
   * - 24 to 27
     - top
     - the top's own core registers

The scan ports are declared in the RTL with their outputs tied low, and the
chains are stitched by location after a first global placement. The top passes
each channel's ``scan_out`` to ``scan_out[6c+5:6c]``, and ``scan_out[27:24]``
are its own chains. Each of the top's chains takes a quarter of its flops,
west to east in the order of the chains' pins, and keeps the flops behind each
clock gate together, so that it enters each gate's branch of the clock tree
once. A chain runs in a serpentine over bands of eight rows from the end
nearer its scan input, and it ends at the flop nearest its scan output. In
``shift`` mode each timed port is budgeted at 4.0 ns in and out against
``scan_clk``, and the top's core clock mux hands the partitions ``scan_clk``
on their ``core_clk`` pin. The mux takes ``scan_clk`` straight from a buffer
of its own, as it takes ``core_clk``, so that the top's registers are clocked
at about the same time in both modes.


Floorplan
=========

Channel partition
-----------------

The partition is a 2:1 rectangle at 56% utilization, with its long side on the
PHY edge. For a cell area A the core is W = sqrt(2A / 0.56) wide and W / 2
high, rounded to whole rows of 0.27 um. The cell area counts each flop at the
area of its scan flop, so the core is sized for the netlist after the scan
swap.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Basis
     - Cell area
     - Core area
     - Outline
   * - Planned 22,000 cells at about 0.117 um² each (estimate)
     - 2,580 um²
     - 4,600 um²
     - 96 x 48 um
   * - Buffer storage alone, 3,480 scan flops at about 0.36 um² (lower bound)
     - 1,270 um²
     - 2,270 um²
     - 67 x 34 um
   * - First synthesis, 11,155 cells, as placed in run ch-010
     - 2,586 um²
     - 4,619 um²
     - 99.36 x 49.68 um

The storage term counts ``DEPTH`` x (128 + 128 + 34) flops. The synthesized
partition has about half the planned cell count, but half of its cells are
flops, so its cell area after the scan swap is close to the planned one. The
die adds a margin of 1.08 um around the core and keeps the 2:1 ratio. Run
ch-010 is 56.0% utilized at the floorplan and 66.1% after routing.

The south edge carries the 298 PHY pins (131 for each lane group and 36 for
the EDC lane) and the north edge the other 369. That is still about four M5
tracks per pin. The three writers and their storage sit along the south edge
under their own pins, lane A to the west, EDC in the middle and lane B to the
east, so that the input budget and the 350 ps PHY-clock insertion are met.
Each group's pins run in ascending bit order from west to east with its clock
pin at the middle of the group. The read side, the CRC checker, the tracker
and the output registers sit along the north edge, and the ``sector_data``
bits leave it in the order that the crossbar takes them. Signals use M1 to
M5, and the supply pins are M5 straps.

The clock trees of run ch-010 at SS, as the mean arrival at the registers and
the spread about it, are these. The spread of the lane clocks is mostly the
deliberate clock delay of their input registers. Through the hierarchy, the
routed top gives the core clock an insertion of 455 ps and a skew of 53 ps at
SS (top-022).

.. list-table::
   :header-rows: 1
   :widths: 25 25 25 25

   * - Clock
     - Mean arrival
     - Spread
     - Target (insertion, skew)
   * - ``core_clk``
     - 102 ps
     - 5 ps
     - 600 ps, 100 ps through the hierarchy
   * - ``dqa_clk``
     - 225 ps
     - 44 ps
     - 350 ps, 80 ps
   * - ``dqb_clk``
     - 224 ps
     - 54 ps
     - 350 ps, 80 ps
   * - ``edc_clk``
     - 157 ps
     - 11 ps
     - 350 ps, 80 ps

Top
---

The top is an L whose south-east notch, a quarter of the width by a third of
the height, holds the PHY's shared clock generator. The main sizes follow from
the placed partition and the register files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Derivation
   * - Width 448 um
     - The south edge west of the notch is three quarters of the width. It
       holds channels 0, 1 and 2 (3 x 99.36 um) with 9.48 um between them
       and at either end, 336 um in all.
   * - Notch 112 x 41 um
     - A quarter of 448 um holds channel 3's 99.36 um. A third of 123 um puts
       channel 3 on the notch's north edge at 41 um.
   * - Height 123 um
     - The west column stacks the core margin (1.08 um), the PHY port buffers
       (3.24 um), a partition (49.68 um), the scoreboard row (33.6 um) and
       the queue register files (28 um), with keep-outs between them.
   * - Area 50,512 um²
     - 448 x 123 um less the 112 x 41 um notch.

The partitions take 19,745 um² and the register files 4,869 um², which leaves
about 25,900 um². The top's own cells take about 7,400 um² in synthesis before
the scan swap (estimate), under a third of that, so the outline is set by the
PHY edge and the notch rather than by area.

Channels 0, 1 and 2 stand along the south edge, and channel 3 stands on the
notch's north edge, farthest from the crossbar. The routing channels between
partitions are 9.48 um wide, within the specification's 12 um. Their rows
get tap cells (sign-off's wells check passes there in run top-006), and the
placer may use them. No signal needs to
cross them, since each partition's PHY pins face the die edge and its other
pins face north. Only the scan wires of channels 0 and 1 run down the
channel east of their partition to the south edge. The crossbar and the grant
arbiter sit
centrally just north of the partitions, so that the credit-and-grant cycle and
the four 256-bit buses stay short. The verdict registers sit beside the queue
logic. Signals use up to M7 and cross the partitions on M6 and M7.

Each port stands on the edge that faces its neighbour, and each scan chain's
ports stand on the edge nearest its partition or its flops. A partition has
its scan ports in the middle of its north edge, and a PHY chain's output
leaves it about 450 ps after the partition's clock pin at SS. The output
therefore meets its 800 ps bound only at a nearby edge. The pin-side check of
``make checks-targets`` holds every port to the edge given here.

.. list-table::
   :header-rows: 1
   :widths: 36 22 42

   * - Ports
     - Edge
     - Place
   * - ``ch{c}_*``
     - south, channel 3 on the notch's north edge
     - below the partition pin that each reaches
   * - ``sched_*``
     - west
     - upper half, lane by lane, then the responses
   * - ``core_clk``
     - west
     - the middle, beside the core clock mux
   * - ``core_rst_n``, ``test_mode``, ``scan_clk``, ``scan_en``
     - west
     - just below ``core_clk``
   * - ``cons_*``
     - north
     - over the pin channels of their queue's register files
   * - ``scan_in[11:0]``, ``scan_out[11:0]`` (channels 0 and 1)
     - south
     - in the routing channel east of their partition
   * - ``scan_in[17:12]``, ``scan_out[17:12]`` (channel 2)
     - the notch's west edge
     - its top 7 um
   * - ``scan_in[23:18]``, ``scan_out[23:18]`` (channel 3)
     - east
     - just above channel 3
   * - ``scan_in[24]``, ``scan_out[24]``
     - west
     - just below the test ports
   * - ``scan_in[26:25]``, ``scan_out[26:25]``
     - north
     - between queue groups 1 and 2 (chain 25) and groups 2 and 3 (chain 26)
   * - ``scan_in[27]``, ``scan_out[27]``
     - north
     - midway between queue group 3 and the east edge

Register files
--------------

.. list-table::
   :header-rows: 1
   :widths: 24 12 22 42

   * - Register file
     - Count
     - Size (upright)
     - Placement
   * - ``fakeregfile_64x64``
     - 16
     - 8.36 x 28.0 um
     - four groups of four along the north edge, each under its queue's
       consumer pins, pins toward the queue logic
   * - ``fakeregfile_128x64``
     - 4
     - 8.36 x 33.6 um
     - one row near the west edge above channel 0, pins facing east, beside
       the scheduler pins

Each register file stands upright, because its M4 supply stripes must cross
the vertical M5 straps. Stacked along the west edge the four scoreboard files
would need about 150 um against the 72 um above channel 0, so they stand in a
row about 34 um wide before spacing.

The register files have a 50 ps hold time on 1,568 inputs (16 x 78 and 4 x 80,
the write-mask pins tied high), and their Liberty view is typical only, so it
applies at all corners and the figures that rest on it are estimates.
Their clock pins get a separate branch that leads the registers driving
them, so that the tree meets hold on the files' inputs. The lead is the mean
clock arrival at the top's registers less that at the files' clock pins, at
each corner. Its window follows from the files' arcs (typical only, derated
by 10%) and from the sign-off slack at their pins in run top-017:

.. list-table::
   :header-rows: 1
   :widths: 22 38 40

   * - Bound
     - Cause
     - Value
   * - Lower, at FF
     - 50 ps hold on the file inputs, driven from flops beside the file
     - 40 ps: the lead of 72.8 ps less the 33.0 ps of input hold slack at
       ``u_queue2.u_regfile1``, the tightest file
   * - Upper, at SS
     - read data 196 ps after the file's clock (218 ps less 10%), into
       registers behind clock gates up to 70 ps later than the mean
     - 100 ps: the lead of 99.6 ps plus the 0.1 ps of read hold slack at
       ``u_scoreboard0``; ``u_scoreboard1``, whose in-flight entries are
       clocked 107 ps after the mean, allows 62 ps

With 10 ps kept at each bound, the lead must be at least 50 ps at FF and at
most 90 ps at SS. The target is 50 to 60 ps at FF, as before, and at most
90 ps at SS. The SS bound comes from the read data, because the files' delay
does not scale with the corner while the tree's does. An earlier estimate put
the lead at 100 to 120 ps at SS, about twice the FF figure, but a lead that
large fails hold on the read data at SS, so it is no longer a target. Input setup into the register files at SS is checked with the
lead, which leaves about 850 ps after the 30 ps setup uncertainty. The skew
target applies to registers, and the register files' lead is reported beside
it.


Power
=====

The specification's static IR-drop limit is 2% per rail for the two levels
together. It is split 0.5% to the partition and 1.5% to the top, because their
drops add. At the 0.7 V typical supply that is 3.5 mV and 10.5 mV. The top
takes the larger share because it carries the current of all four partitions
and the register files across the die, while each partition only spreads its
current from its straps to its cells.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Level
     - IR budget
     - Grid
   * - Partition
     - 0.5%
     - M1 to M5, supply pins on the M5 straps
   * - Top
     - 1.5%
     - M6 to M9, joined to the partitions' M5 straps from M6 at a pitch of
       10 um or less, M8 and M9 straps 2 um wide every 10 um, supply pins on
       the M9 straps, fed at points 40 um apart along every other strap

The drop along a partition's M5 straps between two of the top's M6 feeds is in
neither level's analysis. For a uniformly loaded strap fed at both ends it
grows with the square of the feed spacing. The review (*Forktail-EDC design
review*, DR-18) put it at about 2% for a 50 um M6 pitch, so at 10 um it is
about (10 / 50)² x 2% = 0.08%, which is negligible.

The register files are taken at 4 mW for each 64x64 file and 5 mW for each
128x64 file, 16 x 4 + 4 x 5 = 84 mW in all. Sign-off adds ``macro_mw`` to the
power in the Liberty view, and the kit's view already gives 5.5 mW per file,
which would count 194 mW. Sign-off therefore reads a run-time copy of each view
with its power groups removed. The build makes it outside the repository, and
it is never committed. Cells use RVT, with LVT where timing needs it and SLVT on
at most 25% of cells.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Partition
     - Top
   * - Power with the activity of ``test=workload``
     - 7.4 mW (sign-off on run ch-011)
     - 148.1 mW with the four partitions and the register files (sign-off
       on run top-022)
   * - Static IR drop
     - 0.24% (run ch-011), against 0.5%
     - 1.37% on ``VDD`` and 1.42% on ``VSS`` (run top-022), against 1.5%

Each queue file has its own grid: six M5 pairs over its M4 supply pins, M6
straps over every third pin of their own rail, and three M7 pairs over the
M5 straps, so that its current climbs full via stacks to the top's M8. Each
scoreboard file gets a centred M7 pair, because straps of its own on M5 left
router violations beside its pins. The M8 straps are placed so that a VDD
and a VSS strap meet each feed point.


Verification
============

The ordering and replay rules are model-checked with two small Murphi models,
which ``make model`` runs outside CI. The message model follows a sector's
messages (request, reservation, grant, forward, verdict, flush, pop, reissue
and response) at two channels, one queue and two positions. It includes a
flush with grants and verdicts in flight, a read in the skid at a flush, a
sector with no outstanding read and a position reused after a pop. The
queue-pipeline model follows one queue cycle by cycle with the four-way
pop-time check and only the stalls and bypasses that this document states.
Both check that each position is filled and popped once per lap, that no
failed sector is popped unpoisoned, that pops follow position order, that
each accepted read ends in one of the outcomes of *Forktail-EDC interface*,
Outcomes, and that nothing deadlocks.

Both models pass. To keep the message model within five minutes, channel 1
has one tag where channel 0 has two, at most two PHY faults come in a round,
and each tag starts one read a round; the queue model has four positions and
lets a verdict come at any time after the write, with no bound at R+8. The
models fixed several rules that this document states: the top stays flushing
until it has seen ``flush_active`` rise and fall, and ignores credit from its
cut until then; a verdict is consumed only when its position is released in
that cycle, so a verdict at the pop pointer during an output-stage stall sets
its bits; both DR-4 rules are needed, because with neither a failing sector is
released before its verdict with a stale poison bit of 0. With each of the
second review's first four fixes undone, the message model ends in a sector
given to the wrong read, which confirms DR-21 to DR-24.

The self-checking testbench drives the top and is written from this document
and the interface document by a different author from the RTL. A
transaction-level reference model predicts each queue's pops (tag, data and
poison) and each response. The partition is tested where it stands, inside
the top, and sign-off runs the same bench for each level. The device model
returns each sector as a function of its request, so a misaligned sector is
caught, and drives the PHY inputs on the falling edge of each recovered clock
within the PHY contract. It plans each device return so that one queue's
sectors from different channels reach the pins at least 5 core cycles apart,
as *Forktail-EDC interface*, Scheduler contract, asks, and fails on any sector
that breaks the rule. Note that the crossing run's held-back sector counts on
the queue's three-entry output stage (64 + 3 filler reads), so a change of that
depth would take the contention out of the run without a failure.

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Run or check
     - Covers
     - Result
   * - ``test=workload``
     - channel c to queue c at full rate, device latency 40 cycles, prints
       ``FIGURE bytes_per_cycle`` over 1,000 steady-state cycles (goal 128)
     - pass, 128.0 bytes per cycle
   * - ``test=random``, seeds 1 to 3
     - random traffic, queues and device latency (16 to 56 cycles), CRC
       errors, late CRCs, retries to the limit, stalled consumers and a
       stalled response port, clocks off frequency or at walking phase
     - pass
   * - ``test=kill_burst``
     - kills inside a full-rate burst with throughput checked, reads that
       fail on every attempt up to the retry limit, four kills in a row,
       CRCs waiting in the EDC buffer while grants stop, and the flush's
       length after four and five kills
     - pass
   * - ``test=crossing``
     - channels 3 and 0 alternating into one queue with CRCs at the end of
       their window, four channels into one queue exactly 5 cycles apart
       with late CRCs, a sector held behind a skid read meeting another
       channel's stream, verdicts in the pop cycle over four laps of one
       queue
     - pass
   * - ``test=core_reset``
     - two core resets in mid-traffic, reads offered from the first cycle
       after each, registers back at their reset values, the flush after
       each reset at least 255 + 16 cycles long, and a core reset at full
       rate on all channels with a word on every lane in the first cycle
       after it ends. Then, twice, every EDC pointer at index 12, a core
       reset of 3 cycles and a lone CRC on every EDC lane 10 to 12 cycles
       after it ends, with ``CH_STATUS`` clear afterwards
     - pass
   * - ``test=phy_reset``
     - each PHY-domain reset alone in mid-traffic, one of them four cycles
       long, reads offered from the first cycle after it ends, and each of
       the twelve PHY resets alone at full rate with a word at its release
       edge, and a ``dqb`` reset swept around two grants that leave a held
       skid, the case of DR-40 (also run alone as ``test=flush_grant``)
     - pass
   * - ``test=overflow``
     - a channel overflowing with one half held 8 ns behind the other, the
       overflow flags and dropped-word counts and their clearing, a flush
       with reads in the skid behind a full queue
     - pass
   * - ``test=alignment``
     - a CRC left out or added, a ``dqa`` word left out or added, a ``dqb``
       word left out, ``dqa`` words sent twice, a CRC with no sector, a
       sector with no request
     - pass
   * - ``test=config``
     - reset values, writes and read-back, ``FLUSH_QUIET`` written below 64,
       a flush at ``FLUSH_QUIET`` 64, the check toggled in traffic with CRC
       errors, ``RETRY_LIMIT`` at 1 and 0
     - pass
   * - ``test=config,unrecovered`` (release 1.2, patched bench)
     - the config run, then ``CH_UNRECOVERED``: 0 after reset, writes
       ignored, kind-0 and kind-2 responses not counted, a retry-limit
       response held off by ``sched_rsp_ready`` counted only when taken,
       reads accepted at edges A and A + 1 around a response taken at A + 1
       (4 and 5), saturation at 254, 255 and after six more, a response at
       the clear's edge (1) and one edge before it (0), the three counters
       read at the clear's edge (old values) and one edge later (0), flush
       walks at ``RETRY_LIMIT`` 0, and 0 from each lane after a core reset
       in mid-traffic. The ``random``, ``kill_burst`` and config runs
       compare all four counts with the reference model at quiet points
     - pass on the patched RTL. On the frozen RTL every part fails, for
       example "register 17 reads 0000, expected 00fe"
   * - ``test=queue_meet`` (``make queue-meet``, not in the sign-off list)
     - DR-30's case: channels 0 and 1 at full rate with their sectors for
       one queue completing one core cycle apart, which the scheduler
       contract's 5-cycle spacing excludes, and every read to end in one
       clean pop with no flush
     - fails, as DR-30 says: channel 1 loses read slots and overflows at
       cycle 700. It passes with the queues 5 cycles apart
       (``+meet_spaced``).
   * - Drift run (``make drift``)
     - 40,000 cycles and more with all recovered clocks at arbitrary and
       drifting phase and the full skew between halves, no sector lost or
       misaligned, queue write within R+7 and poison bit within R+9
     - pass on the RTL of commit 211fef4 and later, seeds 1, 2 and 3, and
       on the same seeds with the routed partition netlist in all four
       channels (``make drift-netlist``, commit 2005e19, with own models of
       the scan flops and clock gates). See `Pipeline and latency`_
   * - Gray pointer report (``make checks-gray``)
     - each pointer bus at both corners, bit-to-bit skew within 100 ps and
       each bit under 800 ps
     - pass on run top-022, the 24 buses flat in the routed top. Worst bit
       236.2 ps and worst skew 36.3 ps at SS, 112.9 ps and 19.5 ps at FF
   * - Partition sign-off, whole run
     - every check of the sign-off command
     - pass on run ch-011, setup +27.9 ps at SS and hold +12.5 ps at FF,
       and again with the top's RTL of commit 211fef4 around it in the
       bench (commit 5b94ae4, recorded). The equivalence proof left 4 to 10
       of 16,177 compare points to 20,000 random cycles. DRC is clean on the
       36 of the die's 50 10 um windows that sign-off samples.
   * - Scan shift (``make checks-scan``)
     - a shift through every chain at both levels
     - pass on the partition (5,284 flops on six chains, run ch-011) and on
       the top (36,771 flops on 28 chains, run top-022)
   * - Four-state check (``make checks-four-state``)
     - no control output unknown after reset, on the top's RTL
     - pass
   * - Floorplan and target checks (``make checks-targets``)
     - utilization, aspect, channel widths, keep-outs, pin sides, macro
       orientation, routing layers, SLVT share, chains
     - pass on runs ch-010 and top-022 (SLVT 0%, widest channel 9.50 um,
       every pin on its edge)
   * - Message and queue-pipeline models
     - ordering and replay rules, the DR-4 case
     - pass: 22,972,136 and 2,482,552 states
   * - Coverage, mutants and gate-level simulation
     - sign-off's function group
     - pass at both levels: coverage, mutants, and the gate-level runs on the
       synthesized and routed netlists from every start (runs ch-011 and
       top-022)
   * - Top sign-off, whole run
     - every check of the sign-off command
     - pass on run top-022, in the release run of 1.1 (SIGNOFF PASS, 29
       checks pass, recorded): setup +13.2 ps at SS, hold +9.2 ps at FF, IR
       drop 1.42%. DRC is clean on the 117 of the die's 585 10 um windows
       that sign-off samples.
   * - Flat timing (``make checks-flat-timing``)
     - setup and hold across the hierarchy at both corners in both modes,
       each partition by its own parasitics
     - pass in both modes at both corners on run top-022. Func mode has
       setup +1.2 ps at SS and hold +11.5 ps at FF, and shift mode's worst
       counted hold, on SI pins, is +42.4 ps at SS and +13.0 ps at FF. The scan inputs of
       each partition's PHY-side chains carry three buffers at the top,
       because the partition's views are written in func mode and cannot
       time those chains in shift mode (-3.1 ps at FF on run top-014
       without them). The D pins of chain flops are set aside in shift mode,
       whatever their slack (22 fail at FF, down to -16.7 ps), with the
       chain simulation as evidence, since ``scan_en`` holds them out of
       the capture.


Planned sizes
=============

The plan's cell counts were estimates, and the first synthesis replaced them.
Sign-off's size check allows 1.5 times the ``cells`` setting of each level.
The settings stay as they were locked, and nothing is padded or cut to reach
a size.

.. list-table::
   :header-rows: 1
   :widths: 22 16 18 22 22

   * - Level
     - Plan's estimate
     - Review estimate (DR-12)
     - Planned size, from the first synthesis
     - ``cells`` setting (size check)
   * - ``read_channel``, each
     - 22,000
     - about 9,000
     - 11,155 (5,284 flops)
     - 44,000 (66,000)
   * - ``forktail``, own cells
     - 18,000
     - 27,000 to 30,000
     - 43,665 (15,355 registers, 378 clock gates)
     - 36,000 (54,000)
   * - Synthesized cells in all
     - 106,000
     - 63,000 to 66,000
     - 88,128 and 20 register files
     -
   * - ``DEPTH``
     - 8
     - 10 to 12
     - 12
     -
   * - Partition outline
     - 96 x 48 um
     -
     - 99.36 x 49.68 um (runs ch-010 and ch-011)
     -
   * - Top outline
     - 440 x 120 um L
     -
     - 448 x 123 um L with a 112 x 41 um notch (run top-006)
     -

The plan's estimate for the top was far too low, because the top is
dominated by flops. The position bits and tags hold 3,328 of them (4 x 64 x 13), the in-flight lists
3,392 (4 x 16 x 53), the reissue lists 1,504 (4 x 8 x 47), the crossbar's
input and output registers 2,112 and the output stages 3,204 (4 x 3 x 267).
These make up about 13,500 of the 15,355 registers. An ASAP7 flop has only an
inverted output (QN), so each one brings an inverter behind it unless the logic
that it drives can take the inversion. The top's own count is therefore
above its ``cells`` setting of 36,000, and within the 54,000 that the size
check allows.

The partition is below its estimate, because its logic is small beside its
3,480 buffer flops. ``DEPTH`` is already 12, the top of the range of 10 to 12 that the
plan allows, and each entry adds 290 flops, so no depth in that range brings
the partition near 22,000. The planned size is corrected to the synthesized
count instead.


RTL freeze
==========

The RTL is frozen from the commit that declares it in this section. The
outlines that the utilizations give are the partition's 99.36 x 49.68 um
(56.0% at the floorplan) and the top's L of 448 x 123 um with its
112 x 41 um south-east notch. After the freeze, an RTL change needs a reason
from a report, a review finding or a failing test, and the commit that makes
it names that reason.

The top's RTL changed after the freeze for reasons from the routed tops'
setup reports at SS (runs top-009 and top-010):

* The grant no longer reaches the scoreboards in its own cycle
  (*Forktail-EDC design review*, DR-33 to DR-44). This offers the arbiter the
  same entries in the same cycles as before.
* Every input of a scoreboard's register file comes from a flop beside the
  file. A prefetch then lands one edge later, which delays a channel's next
  grant only where its in-flight list has run dry, as after a flush.
* Each queue counts a reservation a cycle late, from its held copy, and adds
  the held bit back wherever the count is read, so the count is read as
  before.
* The queue files' read enable is held high (see `Consumer queue`_).

The bench's twelve runs give the same pops and responses before and after the
last two changes. The partition is unchanged.


Functional ECO
==============

Release 1.2 adds one register, ``CH_UNRECOVERED`` (see `Retries`_), after the
top of release 1.1 was signed off. It is made as a functional ECO on that
routed top, so that the frozen RTL, testbench, constraints and scripts stay as
they are and ``make`` still rebuilds release 1.1's databases byte for byte.
The partition does not change.

The change in the top's logic is small. ``config_registers`` gains an 8-bit
saturating count for each channel (32 flops), fed by the response port's
output registers and ``sched_rsp_ready``, and cleared by the registered
``status_clear`` pulse that also clears the partition's two counters. The
read data that each of the four lanes captures gains the count at indices
0x14 to 0x17, which changes the next state of bits [7:0] of each lane's held
read data (32 flops). Every other register keeps its next state.

The ECO works in this order:

#. Apply the RTL and testbench patches in ``eco/`` to a copy of the frozen
   sources under ``build/``, and run the bench on the copy.
#. Synthesize the patched RTL with the frozen synthesis settings. Its netlist
   is the ECO's synthesized netlist, against which equivalence is proved.
#. On release 1.1's routed top, disconnect the data inputs of the changed
   registers, copy their fan-in cones from the new netlist, add the new flops
   as scan flops on the nearest chain and on the nearest leaf of the core
   clock tree, and remove the gates that no register reads any more.
#. Give each start net that feeds a new cone a buffer of its own, placed
   where the removed cone took the net (or beside its driver), so that the
   start net keeps its load and slew.
#. Place only the new cells, with every start cell locked in place, and
   route the changed nets incrementally.
#. Repair the new paths with new cells only: on the global routes for setup
   alone, then on extracted wires for setup, hold and slew, routing again
   after each round.
#. Where the new wires still slow a start path or take a start net past a
   slew limit, open that path's start nets to buffering and its start gates
   to a change of threshold flavour, and repair once more. Such a swap keeps
   the gate's width and place. The gate is listed as resized, and every
   other start cell keeps its place and size.
#. Fill, extract and stream out the GDS, and write the hand-off views from
   the ECO's database.

The counter's logic is arranged so that ``sched_rsp_ready``, which arrives
late from the scheduler, only selects between next values that are computed
ahead of it. With the straight form, the count registers missed setup by
about 350 ps in run eco-002.

The detailed router also draws again some start nets whose pins did not
change, as it clears violations around the new wires. Those nets gain or
lose a little load, and a start path with a few picoseconds of slack can
then miss. That is why the last repair step may swap the threshold of start
gates. A gate sized up would no longer fit its place, and the legalizer moved
two such gates in run eco-010.

The ECO has its own sign-off configuration with the same limits and a frozen
table whose start is release 1.1's routed top. It keeps the ports, pins, pin
order, outline, start placement and clock tree. Its exceptions name only the
cells that the change adds, removes or resizes. Its own goals are that no
start cell moves, that removed cells lie only in the replaced cones, and that
the counts of added cells and rerouted nets are reported.

The top's static drop was 1.42% of its 1.5% share on release 1.1, so the new
cells go beside the configuration logic, away from the scoreboard files where
the drop peaks. After the change the worst drop is 9.92 mV on VSS at
``u_scoreboard1``'s register file, 1.42% of the supply, against 9.91 mV in
release 1.1, and 9.64 mV (1.38%) on VDD against 9.62 mV (1.37%), run eco-011.
The drop rose by 0.01 mV and 0.02 mV. 37 new cells, 33 of them isolation
buffers, stand within 25 um of the worst VSS point, where the replaced read
cones took the scoreboards' status, and their share of the rise was not
measured.

The change adds 1,007 cells and removes 394 (run eco-011): 32 count flops,
657 gates of the new cones, 202 isolation buffers and 116 cells of the
repair, against 270 gates of the replaced cones and the 124 slew buffers and
rebuffered cells on them. The repair took 17 of the 219 isolation buffers
and 5 of the cones' 662 gates out again where the timing did not need them. Nine start gates change from RVT to LVT, and no
start cell moves. The ECO's whole sign-off run passes with setup +10.7 ps at
SS and hold +8.6 ps at FF, against +13.2 ps and +9.2 ps for release 1.1.


Power recovery
==============

Release 1.3 recovers power and area on release 1.2's routed top as a sizing
ECO, before tape-out. The function does not change: the RTL and bench patches
of release 1.2 are locked beside the frozen sources, and the partition stays
as it is. The recovery may remove hold buffers, give cells a smaller size or
a higher threshold, and add supply straps on M8 and M9. It never changes a
register, a clock gate, the clock tree or a connection other than a removed
buffer's, and no cell moves.

Where the power goes
--------------------

Sign-off's power report of release 1.2 (run eco-011, the full-rate workload)
gives 148.54 mW: 114.64 mW in the register files and partitions (84 mW of
files, 4 x 7.43 mW of partitions and 0.93 mW switching their pins) and
33.90 mW in the top's own cells. By kind, the total is 17.39 mW internal,
17.42 mW switching and 0.023 mW leakage (at TT, sign-off's power corner), or
7.55 mW clock, 12.61 mW sequential, 13.74 mW combinational and 114.64 mW
macro. The top's own cells by group, from the per-instance report
(``scripts/power_groups.py``; hold buffers as the hold-buffer report names
them, ECO cells as the release 1.2 layout run lists them):

.. Generated by scripts/power_groups.py from sign-off's per-instance power report of run eco-011.

============================= ====== ======== =========== ============ ========== ======== ======================
Group                         Cells  Area um2 Internal mW Switching mW Leakage uW Total mW Threshold flavours
============================= ====== ======== =========== ============ ========== ======== ======================
Clock tree and clock gates    1,697  356      2.78        4.74         5.75       7.52     27 RVT, 1,670 LVT
Registers                     15,635 5,701    11.06       1.50         4.63       12.57    15,591 RVT, 44 LVT
Hold buffers                  4,712  371      0.93        0.32         0.41       1.25     4,712 RVT
Other repair buffers          8,827  752      1.55        6.61         4.99       8.17     5,275 RVT, 3,552 LVT
Release 1.2 ECO cells         1,007  112      0.08        0.19         0.80       0.28     385 RVT, 622 LVT
Tie cells                     1,340  59       0.00        0.00         0.00       0.00     1,340 RVT
Other logic                   28,743 2,939    0.98        3.12         6.75       4.12     24,446 RVT, 4,297 LVT
Register files and partitions 24     -        0.00        0.93         0.00       0.93     -
Fill, decap, taps             93,620 11,789   0.00        0.00         0.00       0.00     82,001 RVT, 11,619 LVT
The top's own cells           61,961 10,289   17.39       16.49        23.34      33.90    51,776 RVT, 10,185 LVT
============================= ====== ======== =========== ============ ========== ======== ======================

A cell's switching power is that of the net that it drives: wire and the
pins of its loads.

What a sizing ECO can recover
-----------------------------

Per group, before the first recovery run:

- Clock tree, clock gates and registers (20.09 mW): nothing, since the
  recovery keeps them.
- Hold buffers (1.25 mW): on parasitics that correlate with sign-off's (see
  below), 1,736 of the 4,712 buffers guard endpoints that meet hold by 10 ps
  or more without any hold buffer, in both modes at SS and FF. Their own
  internal power is 0.32 mW. The switching of their output nets (0.10 mW)
  stays with the driver that takes their loads, and their input pins (about
  0.03 mW of the drivers' switching) go. About 0.35 mW can be recovered.
- Other repair buffers, other logic and the ECO cells (12.57 mW): their
  internal power is 2.61 mW, and most of their switching is wire. A smaller
  size cuts a cell's internal power and its input pins' load, where its path
  has setup slack to spare; the smallest drives (``*x1p*`` and ``*xp*``) stay
  barred. A higher threshold saves leakage, 12.5 uW in these groups at TT, so
  nothing that counts. No figure is claimed for this part before it is run.
- Tie cells, fill and taps: nothing.

The goals of the recovery's sign-off configuration are therefore
``power_mw`` at most 148.2 (148.54 less the 0.35 mW of the hold buffers),
``ir_drop_pct`` at most 1.40 (0.1% of the top's 1.5% share kept free), and
setup and hold slack at least release 1.2's: +10.672 ps at SS and +8.649 ps
at FF (run eco-011). The recovery adds and moves no cell.

Extraction and timing correlation
---------------------------------

The flow's timing comes from the router's own extraction, and sign-off's from
OpenROAD's extractor with the platform's via resistances (17.2, 11.8, 8.2 and
6.3 ohm a cut, as ``setRC.tcl`` gives them in kilo-ohms). The router's
extractor takes the vias as without resistance, even with the cut layers'
resistance set, and gives 8% more wire capacitance: 189.6 pF against 174.8 pF
on release 1.2's top, and 33.5 against 34.1 Mohm of summed resistance. Timed
on the same netlist and views, sign-off's parasitics leave hold at FF 3.0 ps
worse in the median (up to 7.3 ps) at the 1,023 endpoints behind the
partitions' outputs, and 0.6 ps worse (up to 4.7 ps) at the other endpoints
behind hold buffers. So the flow's hold-buffer report counted 1,919 buffers
as not needed where sign-off's parasitics leave 1,736.

The recovery therefore times on parasitics from ``eco/extraction.tcl``,
which runs OpenROAD's extractor on the routed DEF with those via resistances.
On release 1.2's top its SPEF equals sign-off's but for the date line, and
the flow's timer then reads setup +10.6 ps and func hold +8.0 ps, against
sign-off's +10.7 ps and +8.6 ps.

Where the top's drop builds up
------------------------------

``scripts/ir_layers.py`` solves the rail's grid again from the resistive
network that the grid analysis writes (with sign-off's layer resistances) and
the instance powers of sign-off's run. It reproduces sign-off's tables of
run eco-011 (every instance's voltage within 0.002 mV, every matched
resistor's current within 0.003 mA), and then follows the path of largest
current from ``u_scoreboard1``'s register file, the worst point on VSS, to a
feed:

============= ======== =======
Level         Drop     Share
============= ======== =======
V4 (M4-M5)    3.78 mV  38.1%
V5 (M5-M6)    1.29 mV  13.0%
M6            0.86 mV  8.6%
V6 (M6-M7)    0.45 mV  4.5%
M7            0.12 mV  1.2%
V7 (M7-M8)    0.06 mV  0.6%
M8            0.50 mV  5.0%
V8 (M8-M9)    0.16 mV  1.6%
M9            2.73 mV  27.5%
============= ======== =======

The file's current climbs from its M4 pins at its north end (y = 90.2 um)
through the top's thin M5 straps and M6 to M8, and then runs 10 um north
along one M9 strap to the feed at (43.1, 101.4) um. The vias onto M5 take
38%, and the grid above the signal layers (M8, M9 and the vias between them)
34%. The recovery may change only M8 and M9 there: it adds a VSS strap on M9
in the wide gap of each M9 pitch over the scoreboard row, at x = 8.08 to
98.08 um, 2 um wide with 1 um to the VDD strap beside it, joined to every
VSS strap of M8 that it crosses by the grid's own M8-M9 via. With five such
straps the same solver put the file at 9.49 mV (1.36%), against 9.92 mV.

Run top-023 gave each scoreboard file two M7 pairs, one over each half, in
place of the centred pair, and its VSS drop rose from 9.91 mV to 10.39 mV.
The same solver, on release 1.2's layout and powers with only those M7
straps and their vias changed as the grid builder draws them, gives
10.48 mV at the same file: the rise comes from the grid, not from the new
placement and routing of that run. The file's VSS current enters the top's
grid through the M5 straps over its pins, at x = 40.26 um for
``u_scoreboard1``, and the centred pair's VSS strap (40.42 to 40.96 um) lies
right over that column. The two pairs put their VSS straps at 38.01 and
42.19 um, 2 um to either side, so the current crosses 2.2 um of the top's
0.288 um M6 sideways (2.76 mV) and runs 4.7 um along M7 to the nearest VSS
strap of M8 (2.27 mV). The VDD straps of the two pairs happened to land
nearer to their own column, which is why VDD's drop fell. An M7 strap over a
file helps its rail only above the column where that rail's M5 straps take
the file's current.

The recovery
------------

``make recovery-final`` works in this order, from release 1.2's routed
database, on 4 threads, at which its layout repeats:

#. Extract release 1.2's routed DEF with ``eco/extraction.tcl``, and run the
   hold-buffer report on those parasitics. ``eco/recovery_buffers.py`` lists
   the hold buffers whose every endpoint meets hold by 10 ps or more without
   any hold buffer, in both modes at SS and FF. The buffers behind the
   register files' read data stay, because the files' timing views are
   typical only and the report's estimate there fell 7 ps short in run
   rec-009.
#. Read those parasitics into the layout session for both corners. Hold
   every register, clock gate, clock tree cell, tie cell and hold buffer as
   it is, and every cell on a path with less than 11 ps of setup slack.
#. Let the repair give the spare setup slack to power. Its sizing and its
   finish change cells' widths and shift neighbours, so every start cell
   goes back to its place and orientation, every cell made wider back to its
   start master, every start cell to its place again (a mirrored cell shifts
   on a master swap), and each path under 11 ps gets its start masters back,
   round by round. Smaller cells and threshold swaps stay, with two guards.
   Near the hold paths with less than 10 ps of hold slack on the correlated
   parasitics (within 2 um of their data nets and of the clock nets into
   their start and end), a cell of another width takes its start master
   back, since a smaller cell's nets are routed again and the router redraws
   their neighbours too, which moved the clock wires of the partitions'
   output paths in run rec-011 and cost them 1 ps of hold. A smaller cell
   that drives a slew over 288 ps (nine tenths of the limit) takes its start
   master back as well. The paths under 11 ps are then checked once more.
#. Take out the listed hold buffers: each buffer's loads join the net that
   drives it.
#. Add the VSS straps on M9 over the scoreboard row, with their M8 vias.
#. Route again the nets whose pins changed, incrementally, fill the rows and
   check the placement. The script fails if a cell was added or moved.
#. Fill, extract and stream out the GDS; write the hand-off views from the
   recovery's database (``make recovery-handoff``).

The recovery has its own sign-off configuration,
``signoff/forktail_recovery.toml``, with the same limits, the goals above,
and a frozen table whose start is release 1.2's routed top. It keeps ports,
pins, pin order, outline, logic (only sizes and buffers may differ),
placement and clock tree, except the removed hold buffers. The resized cells
keep their places, so they need no exception, and sign-off fails an
exception that matches no change.

The recovery's layout is run rec-012, and the release run of release 1.3
signed it off whole with every goal met: 147.83 mW against 148.54 mW (0.42
mW from the 1,730 hold buffers taken out, as derived, and 0.25 mW from the
other repair buffers that the sizing made smaller), a drop of 1.38% on VDD
and 1.35% on VSS (9.92 mV down to 9.42 mV at ``u_scoreboard1``'s file),
setup +11.5 ps at SS and hold +8.670 ps at FF, 0.021 ps over its goal. The
top's own cells fall from 61,961 to 60,231 and their area from 10,289 to
10,105 um2; 5,397 cells changed size or threshold flavour in place (2,962
of them smaller), LVT cells fell from 10,185 to 6,010, and no cell moved.
Leakage fell from 23.3 to 19.1 uW at TT. Run rec-010, with the threshold
swaps alone, also passed its whole sign-off (148.09 mW). The hold guard
sent 2,403 cells of another width back to their start masters: it judges a
net by its pins' box, and the clock trunks' boxes cover much of the die. A
guard on the wires themselves was not tried. The record of runs rec-001 to
rec-012 has the figures by group.


Release 1.4 fix
===============

Release 1.4 mends two faults after release 1.3 was signed off, as a
functional ECO at both levels: the partition's on the routed partition of
run ch-011, and the top's on release 1.3's routed top (run rec-012), with the
changed partition's views. The frozen RTL, testbench, constraints and
scripts stay as they are and still rebuild releases 1.1 to 1.3 byte for byte.
The RTL and bench changes are patches in ``eco/fix/``, applied after release
1.2's.

In the top, the nine registers that offer a transfer at the ports (each
lane's ``in_ready``, ``sched_rsp_valid`` and each queue's ``head_valid``)
clear on the stage before the core reset as well (see `Core reset`_). Each
one's next state is its old one ANDed with that stage's inverted output,
which the stage's scan flop already gives on its QN pin. The ECO therefore
puts an AND gate beside each of the nine registers, in front of its data
input, and keeps every old cone. One buffer takes the stage's output to the
nine gates.

In the partition, each reader steps its read pointer one code a cycle while
it follows a flush, and the quiet count restarts on arrivals rather than
while a reader still has words to pass over (see `Quiet time`_). The changed
registers are the three readers' pointers and entry selects (51 flops) and
the flush's quiet count and state (11 flops). Their fan-in cones are taken
from the patched partition's synthesized netlist and put in place of the old
ones, as release 1.2's ECO did in the top (see `Functional ECO`_): 452 gates
in and 295 out, with no start cell moved.

Each level has its own sign-off configuration with the locked limits, a
frozen table on its release 1.3 start (ports, pins, pin order, outline,
placement and clock tree, with the removed gates as exceptions) and its own
goals: no start cell moves, setup keeps 10 ps and hold 8 ps, the margins to
which the ECO's repair works, and the top keeps release 1.3's power and drop
goals (148.2 mW and 1.40%). Sign-off's bench sees the ports alone, so the
bench's checks on the buffer pointers run in a build of their own with the
bench's internal probes (``make fix-probe-bench``): every Gray pointer moves
by at most one code at an edge of its own clock, other than a reset to code
0, and each reader has caught up with its write pointer when a flush ends.

The top's layout is run fix-003 and the partition's run fix-001, and the
release run of release 1.4 rebuilt both byte for byte and signed both off
whole with every goal met: the top at setup +11.529 ps and hold +8.688 ps
(release 1.3: +11.526 ps and +8.670 ps), 148.02 mW (147.83 mW) and a drop of
1.38%, the partition at +25.3 ps and +12.4 ps (ch-011: +27.9 ps and
+12.5 ps) and 7.47 mW (7.43 mW). The partition holds 384 more cells than
before, and how its power rise splits among them was not measured. The record of runs fix-001 to fix-003 has
the runs that were tried.
