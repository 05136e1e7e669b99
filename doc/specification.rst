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
     - writer side of the two half-sector buffers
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
   :widths: 40 20 20 20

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
   * - Overflow flag
     - PHY clock
     - ``core_clk``
     - ``sync_cell``
   * - PHY-domain reset, as a flush cause and status
     - reset pin
     - ``core_clk``
     - ``sync_cell``
   * - Core reset seen by each writer
     - ``core_clk``
     - PHY clock
     - ``sync_cell``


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
cycle. When several lanes want one queue in the same cycle, they take turns in
rotating priority and the others wait in their skids. Configuration packets
travel through the same skid, in order with the reads of their lane.

Scoreboard
----------

Each channel's scoreboard is a 128x64 register file used as a 128-entry FIFO
in request order, because a channel returns its sectors in request order.
Prefetch moves the oldest entries into an in-flight list of 16 entries in
flops, which holds each entry until its verdict passes or its reissue is sent.
The register file is read only by prefetch and by the flush walk, so a reissue
never waits for it. The top therefore always knows where a channel's next
sector goes.

Channel
-------

Each lane group and the EDC lane write into an elastic buffer on their own
clock. The write pointers are Gray-coded and synchronized into the core
clock. The channel counts a sector as complete when both halves have been
synchronized, and reports the newly complete sectors of each cycle on
``sector_credit``, which leaves the partition unregistered.

The top's grant arbiter keeps a credit counter per channel and registers a
grant in the same cycle as the credit arrives. It grants at most one channel
per consumer queue in round robin and at most one grant per channel, and the
grant carries the sector's queue, position and scoreboard entry. The granted
channel reads both halves at the next edge, records the destination in its
8-entry sector tracker and forwards the sector through the return crossbar.
The latency from grant to crossbar is the same for all channels, so one grant
per queue per cycle is one write per queue per cycle.

The CRC checker computes the CRC of the 256 bits in two pipeline stages and
compares it with the received CRC from the EDC buffer. The tracker keeps each
sector's destination, entry and computed CRC until its verdict leaves. A pass
marks the queue position checked. A kill marks it checked and poisoned, and the
top moves the scoreboard entry to the channel's reissue list.

Consumer queue
--------------

Each consumer queue holds 64 sectors in four 64x64 register files side by side,
64 bits of the sector in each. Sectors are written at their reserved positions
in whatever order the channels deliver them, and are popped in position order.
Each position has a ``filled``, a ``checked`` and a ``poison`` bit and a
10-bit tag.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Position bits
   * - Reservation
     - ``filled``, ``checked`` and ``poison`` clear, tag written
   * - Data write
     - ``filled`` set at the register-file write edge, never earlier
   * - Verdict
     - ``checked`` set, and ``poison`` set for a kill, unless the pop-time
       check has already released the position with it
   * - Flush of an ungranted entry
     - ``filled``, ``checked`` and ``poison`` set (a poisoned placeholder)
   * - Verdict for a position that is not reserved and unchecked
     - ignored and flagged in the ``ERROR`` register
   * - Release
     - all bits clear

The position at the pop pointer is released when ``filled`` is set and either
``checked`` is set or a verdict for it is in the top verdict register in that
cycle. The poison output is the ``poison`` bit, or the kill of that verdict.
This pop-time check compares the queue and position of up to four verdicts
(one from each channel) with each queue's pop pointer in one cycle. A verdict
used by the check sets no bits, so the next lap of the position starts clean.

The output stage holds three entries, so that a queue pops one sector a cycle
behind the register file's one-cycle read while ``cons_ready`` arrives 500 ps
into the cycle. The consumer sees the tag and the poison bit with each sector.
A reissued read is a new request and gets a new position, so the consumer
pairs the good copy with the poisoned one by tag.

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
       per entry, Gray pointers of a cyclic code of length 2 x ``DEPTH``, and a
       writer-side full check that drops the word and flags an overflow
   * - Deskew
     - channel
     - complete-sector count and credit, read on grant, flush state and quiet
       counter, EDC half selection, alignment watchdogs
   * - CRC checker
     - channel
     - two-stage CRC-16, compare, verdict deadline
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
     - write and read packets, read data returned on the response port
   * - Retry scoreboard (four)
     - top
     - 128x64 register file, allocate and prefetch pointers, 16-entry
       in-flight list, reissue list, flush walk
   * - Grant arbiter
     - top
     - credit counter per channel, round robin per queue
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
       configuration read slots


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
     -
     - ``checked`` and ``poison`` set

The specification bounds the queue write at R+7 and the poison bit at R+9. The
three spare data cycles are kept for wire stages, and any stage that the
floorplan needs goes on all four channels' paths.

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
A CRC 4 ns behind that half is written about 4.5 ns after it, and with its
0.4 ns pointer bound and two synchronizer flops it loads by R+4 in the worst
phase. This leaves one edge of margin, so one verdict wire stage can be added
without changing the PHY contract, and a second cannot.


Elastic-buffer depth
====================

An entry of a half-sector buffer is held from its write until the writer sees
that the reader has taken it. Counted with the Gray pointers at their 0.4 ns
bound and the worst phase, the loop is as follows, in cycles of 1 ns after the
leading half is written.

.. list-table::
   :header-rows: 1
   :widths: 70 15 15

   * - Step
     - Cycles
     - Total
   * - The partner half arrives up to 2 ns later (the skew between halves at
       the pins)
     - 2
     - 2
   * - Its write pointer crosses in 0.4 ns, waits up to one cycle for a core
       edge and passes the second synchronizer flop
     - 2.4
     - 4.4
   * - The credit is counted and the grant registers
     - 1
     - 5.4
   * - The sector register reads both halves and the read pointers advance
     - 1
     - 6.4
   * - The read pointer crosses back in 0.4 ns and passes the writer's second
       synchronizer flop
     - 2.4
     - 8.8
   * - The writer can reuse the entry at its next write
     -
     - 9

An entry is therefore held for 9 writes. Without the skew between halves the
same count gives 7. One more entry covers a phase slip of the drifting clocks,
which brings the need to 10. Each cycle in which a channel that has a
complete sector gets no grant (because another channel won its queue, or its
reissue list is full) holds one more entry until the channel has an idle slot.

.. list-table::
   :header-rows: 1
   :widths: 70 30

   * - Term
     - Entries
   * - Loop with Gray pointers at 0.4 ns
     - 7
   * - Skew of 2 ns between halves
     - 2
   * - Phase slip
     - 1
   * - Needed at full rate
     - 10
   * - ``DEPTH``
     - 12
   * - Left for lost crossbar slots at full rate
     - 2

``DEPTH`` is 12. A smaller depth is not used to reach a planned cell count,
because 10 leaves no cycle for a lost slot. The EDC buffer fills at half the
rate (one entry of two CRCs every 2 ns). A CRC that leads its sector by the
full 4 ns is held for about 7 EDC writes, and 8 with a phase slip, so 12
entries leave more margin there than in the data buffers.

The 8-cycle partner watchdog of the flush sits above the largest spread that
the PHY contract allows (2 ns between halves and 4 ns between a CRC and its
sector, plus the difference between two synchronizers), so a legal skew does
not trip it.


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
read latency of 40 cycles from acceptance it is released about 50 cycles later:
39 more cycles to the pins, one to write the word, up to 2.4 to synchronize it,
one each for the grant and the read, and five more to the pop-time check. That
leaves about 14 cycles, so full rate holds up to a device latency of about 54
cycles. The two-entry skid and the three-entry output stage are what let a
lane and a queue sustain one transfer a cycle. The testbench's workload run
measures the figure.


Retries
=======

A kill of a read whose retry count is below ``RETRY_LIMIT`` returns a reissue
with the retry count plus one. A kill at or above the limit returns a
retry-limit response and no reissue. ``RETRY_LIMIT`` is a configuration
register, 3 after reset. Kills from a CRC mismatch, a missed deadline, a grant
answered during a flush and the flush walk all count alike.

``CONTROL.check_enable`` at 0 suppresses only kills for a CRC mismatch. The
channel still reads and pairs the CRCs and counts mismatches, and deadline
kills and flush kills stay kills. If a flush kill became a pass, data that the
channel read while its pointers were jumping would reach the consumer
unpoisoned.


Flush
=====

A flush empties a channel's buffers, realigns its three lanes and returns
the reads that it cannot deliver. It starts on any of these causes:

* a ``flush_request`` pulse from the top, which sees a sector with no
  outstanding read (a credit beyond the reads outstanding for the channel)
* a PHY-domain reset of the channel, seen through its synchronizer
* the end of a core reset
* an overflow in any of the channel's three buffers
* four consecutive kill verdicts
* a half without its partner, or a CRC without its sector, for 8 core cycles
* a CRC missing at the deadline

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
       sets its read pointer to the synchronized write pointer in each cycle and
       counts the words that it skips. The EDC half selector and the
       complete-sector count clear, and no CRC is taken. Each grant received
       is answered with a sector write (any data) and a kill verdict. Sectors
       read before the flush finish with their own verdicts, and are killed at
       the deadline if their CRC has not been taken.
   * - Top
     - From the edge at which it sees ``flush_active`` or raises
       ``flush_request``, holds ``sched_req_ready[c]`` at 0, zeroes the
       channel's credit counter and makes no grant to it. The walk takes each
       ungranted entry of the channel (the in-flight list, then the register
       file from its head), sets its position as a poisoned placeholder and
       sends its reissue. It then removes each read from the lane's skid and
       sends its reissue with no placeholder, because such a read has no
       position. Configuration packets in the skid are not removed. They leave
       in order as they would outside a flush.

Reads that wait in the skid count as outstanding. Their sectors can arrive
before they leave the skid, and are then held in the buffer and not taken as
unsolicited.

Quiet time
----------

A flush ends when all three of these hold:

* the channel's three PHY domains are out of reset
* the quiet counter has reached ``FLUSH_QUIET`` + 16
* the top's walk has finished

The quiet counter restarts at 0 when the flush starts, in each cycle in which
a cause is present (so it stays at 0 while a PHY domain is held in reset), and
whenever a word arrives on any of the channel's lanes. ``FLUSH_QUIET`` is a
configuration register, 128 after reset, and a write below 64 stores 64. The
top counts the channel as flushing until ``flush_active`` is 0 and the walk is
done, and ``sched_req_ready[c]`` rises after that.

The scheduler keeps the time from a request's acceptance to its last word at
the pins below ``FLUSH_QUIET`` cycles. The count starts at the flush rather
than at the last word seen before it, because a read accepted just before the
flush can still be on its way to the device. The last read that can be
accepted is the one at the edge after the flush starts, since ready is a
register. The 16 extra cycles cover that edge, the input capture, the 0.4 ns
pointer crossing and two synchronizer flops (about 4.4 cycles in all), with
room for the wire stages that the floorplan may add. The words of all reads
accepted before ready falls therefore reach the channel during the flush and
is dropped.

The flush that follows a core reset uses 255 + 16 cycles, whatever
``FLUSH_QUIET`` holds. The reset restores ``FLUSH_QUIET`` to 128, while the
device and the PHY are not reset and can still return reads that the scheduler
issued under a larger setting, up to 255 cycles after their acceptance. A flush
that starts at the end of a core reset keeps this limit until it ends.

Note that the read pointer can move by more than one code in a cycle during a
flush, so a writer can sample a value that the pointer did not hold. All words
are dropped during the flush, so the only effect is a spurious overflow flag,
which restarts the quiet count. The pointers stop moving many cycles before the
flush ends, so the writer's copy is exact again by then.


Resets
======

Each register has a synchronous reset, or none where it holds only data
(buffer storage and pipeline data), so that all registers can be ASAP7 scan
flops. Each reset input is an asynchronous, active-low pin that is
synchronized in each domain that uses it. A reset pulse must last at least
three cycles of its own clock with the clock running, and ``test_mode`` changes
only while all resets are asserted.

Core reset
----------

``core_rst_n`` is synchronized once in the top by a two-flop reset
synchronizer. It then passes one register stage per destination (the
``core_reset`` input of each channel and the top's own logic) and one more
stage inside each channel and inside the top. All core registers therefore
enters and leaves reset at the same edge. If E is the first ``core_clk`` edge
at which the synchronizer samples the pin low, the core registers clear at
E+4, and ``sched_req_ready``, ``sched_rsp_valid`` and ``cons_valid`` are 0
from that edge. *Forktail-EDC interface*, Reset, gives the resulting bound in
cycles after the pin falls.

Transfers in the cycles before E+4 are discarded with the rest of the state.
All outstanding requests are dropped without a response or a pop, and the
scheduler and the consumers are reset with the core. Each buffer writer sees
the core reset through a synchronizer and drops all words while it lasts.
When the reset ends, all four channels flush with the 255 + 16 cycle quiet time,
so ``sched_req_ready`` rises about 280 cycles after the reset ends.

PHY-domain reset
----------------

``ch{c}_dqa_rst_n``, ``ch{c}_dqb_rst_n`` and ``ch{c}_edc_rst_n`` each reset
one writer of channel c. That writer clears its pointer and drops all words.
The channel's core side sees the reset through a synchronizer and flushes, and
the flush lasts until all three PHY domains of the channel are out of reset
and the quiet time has passed. The other two lanes of the channel keep
writing, and their readers skip what they write. The other channels and the
top's own state are not affected. ``CH_STATUS`` shows each PHY domain that is
in reset.

At the ports the reset shows as ``sched_req_ready[c]`` falling a few cycles
after the pin (the synchronizer, the flush state and the ready register), and
staying 0 until the flush ends. Reads accepted before ready falls are handled
by the flush like any other outstanding read.


Test and scan
=============

``test_mode`` selects ``scan_clk`` at each clock root through the clock-mux
wrapper: one mux for ``core_clk`` in the top, and one for each PHY clock in
each partition. ``scan_en`` selects the shift path, and the clock gates'
test enables follow it. Chains never mix clock trees, so no lockup latch is
needed, and no chain ends on the first stage of a synchronizer.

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
chains are stitched by location after placement. In ``shift`` mode each timed
port is budgeted at 4.0 ns in and out against ``scan_clk``, and the top's core
clock mux hands the partitions ``scan_clk`` on their ``core_clk`` pin.


Floorplan
=========

Channel partition
-----------------

The partition is a 2:1 rectangle at 56% utilization, with its long side on the
PHY edge. For a cell area A the core is W = sqrt(2A / 0.56) wide and W / 2
high, rounded to whole rows of 0.27 um.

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
   * - First synthesis
     - Follows from the first synthesis.
     - Follows from the first synthesis.
     - Follows from the first synthesis.

The storage term counts ``DEPTH`` x (128 + 128 + 34) flops. The review
(*Forktail-EDC design review*, DR-12) expects the channel well below its
planned 22,000 cells, and a flop-heavy
channel has a larger average cell, so the outline follows the synthesized cell
area rather than the count.

The south edge carries the 298 PHY pins (131 for each lane group and 36 for
the EDC lane) and the north edge the other 369. At the smaller outline above
that is still about four M5 tracks per pin. The three writers and their
storage sit along the south edge under their own pins, lane A to the west, EDC
in the middle and lane B to the east, so that the input budget and the 350 ps
PHY-clock insertion are met. Each group's pins run in ascending bit order from
west to east with its clock pin at the middle of the group. The read side, the
CRC checker, the tracker and the output registers sit along the north edge,
and the ``sector_data`` bits leave it in the order that the crossbar takes
them. Signals use M1 to M5, and the supply pins are M5 straps.

Top
---

The top is an L whose south-east notch, a quarter of the width by a third of
the height, holds the PHY's shared clock generator. The main sizes follow from
the partitions and the register files.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Size
     - Derivation
   * - Width 440 um
     - The south edge west of the notch is three quarters of the width. It
       holds channels 0, 1 and 2 (3 x 96 um), the two 12 um gaps between them
       and 18 um at the west corner, 330 um in all.
   * - Notch 110 x 40 um
     - A quarter of 440 um holds channel 3's 96 um with 14 um to spare. A
       third of 120 um puts channel 3 between 40 and 88 um.
   * - Height 120 um
     - 48 um of partitions, a 44 um band for the crossbar, the arbiter, the
       queue logic and the scoreboard files, and 28 um for the queue register
       files along the north edge.
   * - Area 48,400 um²
     - 440 x 120 um less the 110 x 40 um notch.
   * - Outline at RTL freeze
     - Follows from the first synthesis.

The partitions take 18,432 um² and the register files 4,869 um², so the top's
own 18,000 to 30,000 cells (about 2,100 to 3,500 um², estimate) fill only 8 to
14% of what is left. The outline is set by the PHY edge and the notch rather
than by area.

Channels 0, 1 and 2 stand along the south edge, and channel 3 stands on the
notch's north edge, farthest from the crossbar. The routing channels between
partitions are 12 um wide, the specification's maximum, and hold no standard
cells, because rows that short beside a block get no tap cells. No signal
needs to cross them, since each partition's PHY pins face the die edge and its
other pins face north. The crossbar and the grant arbiter sit centrally just
north of the partitions, so that the credit-and-grant cycle and the four
256-bit buses stay short. The verdict registers sit beside the queue logic.
Signals use up to M7 and cross the partitions on M6 and M7.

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
Their clock pins get a separate branch, about 50 to 60 ps earlier at FF after
derates than the registers that drive them (about 100 to 120 ps at SS), so that
the tree meets hold. The offset is sized at FF, because an offset built at SS
shrinks to about half at FF. Room for hold buffers is kept beside each pin
edge in case the offset falls short. Input setup into the register files at SS
is checked with the offset, which leaves about 850 ps after the 30 ps setup
uncertainty. The skew target applies to registers, and the register files'
offset is reported beside it.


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
       10 um or less, supply pins on the M9 straps, fed at points 40 um
       apart along them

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
   :widths: 50 50

   * - Figure
     - Value
   * - Power of the top and each partition in the workload
     - Follows from the first sign-off run.
   * - Static IR drop per rail and level
     - Follows from the first sign-off run.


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

The self-checking testbench drives the top and is written from this document
and the interface document by a different author from the RTL. A
transaction-level reference model predicts each queue's pops (tag, data and
poison) and each response. The partition is tested where it stands, inside
the top. The device model returns each sector as a function of its request, so
a misaligned sector is caught, and drives the PHY inputs on the falling edge
of each recovered clock within the PHY contract.

.. list-table::
   :header-rows: 1
   :widths: 28 52 20

   * - Run or check
     - Covers
     - Result
   * - ``test=workload``
     - channel c to queue c at full rate, device latency 40 cycles, prints
       ``FIGURE bytes_per_cycle`` over 1,000 steady-state cycles (goal 128)
     - not yet run
   * - ``test=random_errors``
     - random traffic with CRC errors, late CRCs, retries to the limit,
       stalled consumers and a stalled response port
     - not yet run
   * - ``test=full_rate_burst``
     - full-rate bursts over clock phases with 2 ns between halves, kills
       inside a burst with throughput checked
     - not yet run
   * - ``test=shared_queue``
     - channels 3 and 0 alternating into one queue, four lanes into one
       nearly full queue, late CRCs on all channels into one queue
     - not yet run
   * - ``test=late_crc``
     - a CRC at the deadline on channel 3 and a missing CRC
     - not yet run
   * - ``test=pop_cycle_verdict``
     - a kill and then a pass arriving in the pop cycle, and the next lap of
       that position with the opposite verdict
     - not yet run
   * - ``test=core_reset``
     - core reset in mid-traffic with ``FLUSH_QUIET`` at 255 and a read still
       returning, a read offered in the first cycle after the reset
     - not yet run
   * - ``test=phy_reset``
     - each PHY-domain reset alone in mid-traffic, a read offered in the
       first cycle after it ends
     - not yet run
   * - ``test=overflow_flush``
     - an overflow with grants and a pass in flight, a read in the skid behind
       a full queue, a read accepted at the flush start that returns at the
       longest legal latency
     - not yet run
   * - ``test=lane_faults``
     - missing and extra ``edc_valid`` and ``dqa_valid`` words, a sector with
       no outstanding read
     - not yet run
   * - ``test=config_traffic``
     - configuration writes during traffic, ``FLUSH_QUIET`` written below 64,
       the check enable toggled, check disabled during an overflow flush
     - not yet run
   * - Message and queue-pipeline models
     - ordering and replay rules, the DR-4 case
     - not yet run
   * - 40,000-cycle run
     - all recovered clocks at arbitrary and drifting phase with the full
       skew between halves, no sector lost or misaligned, queue write within
       R+7 and poison bit within R+9
     - not yet run
   * - Gray pointer report
     - each of the 24 buses at both corners, bit-to-bit skew within 100 ps and
       each bit under 800 ps
     - not yet run
   * - Flat timing
     - setup and hold across the hierarchy at both corners in both modes
     - not yet run
   * - Scan shift
     - a shift through every chain at both levels
     - not yet run
   * - Four-state check
     - no control output unknown after reset
     - not yet run
   * - Floorplan and target checks
     - utilization, aspect, channel widths, keep-outs, pin sides, macro
       orientation, routing layers, SLVT share, chains
     - not yet run


Planned sizes
=============

The cell counts below are estimates until the first synthesis. Sign-off's size
check allows 1.5 times the ``cells`` setting, which is twice the planned count.
Nothing is padded or cut to reach a planned size. A planned size that the first
synthesis shows to be off is corrected here.

.. list-table::
   :header-rows: 1
   :widths: 22 14 20 22 22

   * - Level
     - Planned cells
     - Review estimate (DR-12)
     - ``cells`` setting (size check)
     - First synthesis
   * - ``read_channel``, each
     - 22,000
     - about 9,000
     - 44,000 (66,000)
     - Follows from the first synthesis.
   * - ``forktail``, own cells
     - 18,000
     - 27,000 to 30,000
     - 36,000 (54,000)
     - Follows from the first synthesis.
   * - Placed cells in all
     - 106,000
     - 63,000 to 66,000
     -
     - Follows from the first synthesis.
   * - ``DEPTH``
     - 12
     - 10 to 12
     -
     - Confirmation follows from the first synthesis and the full-rate runs.
   * - Partition outline
     - 96 x 48 um
     -
     -
     - Follows from the first synthesis.
   * - Top outline
     - 440 x 120 um L
     -
     -
     - Follows from the first synthesis.
