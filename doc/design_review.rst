==========================
Forktail-EDC design review
==========================

The plan was reviewed by reading, before any design work, by reviewers who had
only the requirements and the plan. They worked concrete cases through it
from three directions (ordinary operation, limits and errors, and budgets) and
reported findings DR-1 to DR-20. A second review of the plan worked six more
cases by reading, which are entered here as DR-21 to DR-26. Two changes to the
architecture were made later, after the testbench's runs showed their failing
cases, and are entered as DR-27 and DR-28. Those two changes and the fixes of
DR-21 to DR-26 were then reviewed by reading in the same way, and the faults
found are entered as DR-29 to DR-32. A proposal to replace the grant's
per-queue arbitration with a hold stage after the crossbar input register,
which would have removed DR-30's spacing rule, was reviewed by reading before
any RTL, by a reviewer who had no part in it and had the requirements, the
specification and the proposal. Its faults are entered as DR-33 to DR-44. The
review showed that no hold stage meets the queue-write bound, so the proposal's
fall-back was built: the credit stops at the grant arbiter, and the
scoreboards follow the grant register. Mutants that survived sign-off's
mutants check are entered as DR-45 to DR-54. The release 1.2 change, the
``CH_UNRECOVERED`` count, was reviewed by reading before its patch was
written, by a reviewer who had no part in it and had the requirements and the
changed specification. Its faults are entered as DR-55 to DR-62. Each fix
below is now part of *Forktail-EDC specification* and *Forktail-EDC
interface*.

A finding is serious when it can lose or corrupt a sector, stop a queue, or
miss one of the specification's targets. It is minor when it costs area,
margin or a clear statement. Tests named ``test=...`` are runs of the
top-level testbench, which sign-off runs for both levels. The drift run is the
40,000-cycle run with drifting recovered clocks, ch-011 is the routed
partition's signed-off run, and top-022 is the routed top's signed-off
run (release 1.1; top-017 was release 1.0's). The
Murphi models pass, and each of DR-21 to DR-24 undone makes the
message model give a sector to the wrong read.

.. list-table::
   :header-rows: 1
   :widths: 6 28 8 28 16 14

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
     - Result
   * - DR-1
     - With credit and grant registered one after the other, a buffer entry is
       held for 7 to 9 writes. At the planned depth of 8 every full-rate burst
       drops its ninth word and flushes the channel, and the workload cannot
       reach 128 bytes a cycle.
     - serious
     - The credit leaves the channel unregistered and the grant registers in
       the same cycle. The Gray pointers are constrained to 0.4 ns, the loop
       is recounted, and ``DEPTH`` is 12 rather than chosen from the cell
       count.
     - ``test=workload``, ``test=random``, drift run, Gray report
     - pass, 128.0 bytes a cycle. Gray bits at most 236.2 ps, flat in the
       routed top (top-009).
   * - DR-2
     - Prefetch and reissue share the scoreboard register file's one read
       port. At full rate a kill either starves prefetch, so grants are missed
       and the buffer overflows, or waits behind the burst and holds the
       scoreboard.
     - serious
     - A 16-entry in-flight list in flops holds each entry until its verdict,
       and a kill moves it to the reissue list (DR-28). The register file
       serves only prefetch and the flush walk.
     - ``test=kill_burst`` (kills inside a full-rate burst, throughput
       checked), drift run
     - drift run passes. ``test=kill_burst`` passes.
   * - DR-3
     - A wire stage on channel 3 alone lets a grant to channel 3 and a grant
       to channel 0 one cycle later meet at one queue's write port, so a
       sector is lost and the queue stops. A verdict stage on the far route
       pushes a deadline kill to R+10.
     - serious
     - Grant-to-crossbar latency is equal on all channels, and any wire stage
       goes on all four. Each verdict stage moves the CRC deadline one edge
       earlier.
     - ``test=crossing`` (channels 3 and 0 alternating, CRCs at the end of
       their window on channel 3)
     - pass. The routed top (top-009) has no wire stage on any channel's path.
   * - DR-4
     - A verdict that releases a position through the pop-time check also
       sets its bits at the next edge. The next lap of that position then pops
       before its own verdict, and a failed sector can leave unpoisoned.
     - serious
     - Bits clear at reservation, ``filled`` is set only at the write edge, a
       verdict used by the check sets nothing, and a verdict for a position
       that is not reserved and unchecked is ignored and flagged.
     - ``test=crossing`` (verdicts in the pop cycle over four laps),
       queue-pipeline model
     - pass. The models pass.
   * - DR-5
     - The flush was undefined. After a PHY reset the reader stayed
       misaligned, ready stayed high and reads accepted during the flush lost
       their data. A 32-cycle quiet window ended before an old read's data
       arrived, which then passed its CRC under a new read's tag.
     - serious
     - The flush holds ready low, moves the readers to the write pointers,
       zeroes credits, and poisons and reissues ungranted reads. It ends after
       ``FLUSH_QUIET`` + 16 quiet cycles, with ``FLUSH_QUIET`` 128 after reset
       and at least 64.
     - ``test=phy_reset``, ``test=core_reset``, ``test=config``
       (``FLUSH_QUIET`` written with 0, a flush at 64)
     - pass
   * - DR-6
     - Nobody owned the grants already sent when the top learns of a flush.
       They got either no data, which stops the queue, or a pass and a kill,
       which delivers a sector twice and leaves stale bits.
     - serious
     - The grant is the cut. The channel answers each grant with a sector
       and a verdict, a kill during the flush, and the top walks only
       ungranted reads.
     - ``test=overflow`` (grants and passes in flight), message model
     - pass. The models pass. ``test=overflow`` now overflows a channel by
       holding one half 8 ns behind the other, not by two channels filling
       one queue, and whether grants are in flight at its flush has not been
       measured since that change.
   * - DR-7
     - A lost or extra CRC or half in mid-traffic pairs every later sector
       with its neighbour's CRC. Each read then retries to the limit, and
       nothing flushes the channel.
     - serious
     - Four consecutive kills, a half or CRC without its partner for 8 cycles,
       a missing CRC at the deadline and a sector with no read each flush the
       channel. The PHY bounds a CRC's lag at the pins to 4 ns.
     - ``test=alignment``, ``test=kill_burst`` (four kills in a row)
     - ``test=alignment`` and ``test=kill_burst`` pass.
   * - DR-8
     - A two-entry output stage behind the register file's one-cycle read and
       a registered pop decision pops two sectors in three cycles, about 85
       bytes a cycle in the workload.
     - serious
     - Three-entry output stage.
     - ``test=workload``
     - pass, 128.0 bytes a cycle
   * - DR-9
     - A one-entry skid with a registered ready accepts every other cycle,
       which caps the peak at 64 bytes a cycle.
     - serious
     - Two-entry skid per lane.
     - ``test=workload``
     - pass, 128.0 bytes a cycle
   * - DR-10
     - When the channels' CRCs are late by different amounts, up to four
       verdicts reach one queue in one cycle, but the pop-time check compared
       only one.
     - serious
     - The pop-time check compares four verdicts, and the tracker keeps the
       computed CRC while the received one is late.
     - ``test=crossing`` (late CRCs on all channels into one queue),
       queue-pipeline model
     - pass. The models pass. Within the 5-cycle spacing the bench brings
       verdicts together only where a sector was held back
       (``test=crossing``), so four verdicts in one cycle are covered by the
       queue-pipeline model alone.
   * - DR-11
     - A register-file clock offset of 60 ps built at SS shrinks to about
       29 ps at FF, which leaves about -19 ps of hold on some 1,570 inputs.
     - minor
     - The offset is sized at FF after derates (50 to 60 ps, about 100 to
       120 ps at SS), room for hold buffers is kept by the pin edges, and
       input setup at SS is checked with the offset.
     - Hold at FF in the top's sign-off, offset in the clock report
     - hold passes at SS and FF in both modes, +9.2 ps at worst, and setup
       at SS passes, +13.2 ps at worst (top-022). The offset is 73.7 ps at SS
       and 53.7 ps at FF (top-022), inside the window that the specification
       derives from the files' arcs and pin slack (at least 50 ps at FF, at
       most 90 ps at SS). The earlier 100 to 120 ps at SS fails hold on the
       files' read data.
   * - DR-12
     - The plan called ``cells`` a ceiling without the 1.5 times allowance of
       the size check. The listed units put the top near 27,000 to 30,000
       cells and the channel near 9,000, so ``DEPTH`` cannot bring either to
       its estimate.
     - minor
     - The ``cells`` setting is explained, and both planned sizes are
       corrected from the first synthesis instead of being reached through
       ``DEPTH``.
     - First synthesis of both levels
     - done. The partition has 11,155 cells and the top 43,665 of its own,
       and the specification carries them as the planned sizes.
   * - DR-13
     - After ``core_rst_n`` fell the ports kept their values through the
       synchronizer and distribution stages, so a bench written from "0 while
       asserted" fails. Dropped words had no counter, and leaving scan could
       start with shifted state in the reset flops.
     - minor
     - Port behaviour is stated from the edge at which the distributed reset
       arrives, ``CH_DROPPED`` counts dropped words, ``test_mode`` changes only
       under reset, and a reset pulse lasts at least three cycles.
     - ``test=core_reset``, ``test=phy_reset``, ``test=overflow`` (dropped
       words), four-state check
     - pass
   * - DR-14
     - The retry limit, the meaning of check disable, the order of same-cycle
       reservations, the scheduler and consumer contracts and the 64-cycle
       limit on a queue's peak were not stated.
     - minor
     - ``RETRY_LIMIT`` register with flush kills counted, check disable
       suppressing only CRC-mismatch kills, rotating lane priority, and the
       contracts in the interface document.
     - ``test=config`` (retry limits 1 and 0, check toggled), ``test=random``
       (retries to the limit), ``test=crossing`` (four lanes into one queue)
     - pass
   * - DR-15
     - Sign-off adds ``macro_mw`` to the register files' Liberty power, which
       already gives 5.5 mW each. The IR analysis would then see 9.5 and
       10.5 mW per file, 110 mW more than the specification's figures.
     - serious
     - Sign-off reads a run-time copy of each register file's view with its
       power groups removed, made by the build outside the repository.
     - Power and IR items of the top's sign-off run
     - power passes at 148.1 mW, and IR drop passes at 1.42% against 1.5%
       (top-022)
   * - DR-16
     - The scoreboard register files must stand upright, and four stacked
       along the west edge need about 150 um where about 72 um is free above
       channel 0.
     - serious
     - The four stand in a row near the west edge above channel 0 with their
       pins east, all register files stand upright, and the outline is
       derived again at RTL freeze.
     - Floorplan check script on the top (macro orientation and position),
       placed top
     - pass: the routed top (top-009) has the row in place and every file
       upright
   * - DR-17
     - Four reservations a cycle into one queue cost about 5,600 cells per
       queue and put the top near 34,000 to 39,000 cells, although a queue
       takes only one write a cycle.
     - minor
     - One reservation per queue per cycle in rotating lane priority, with the
       other lanes waiting in their skids (about 3,600 cells per queue).
     - First synthesis of the top, ``test=crossing``, ``test=random``
     - done, one reservation per queue per cycle. The bench runs pass.
   * - DR-18
     - The drop along a partition's M5 straps between the top's M6 feeds is
       in neither level's analysis, about 2% at a 50 um M6 pitch. Feeding the
       top along the whole length of its straps also reads too low.
     - minor
     - The top's M6 crosses the partitions at a pitch of 10 um or less (about
       0.08%), and the top is fed at points 40 um apart along its M9 straps.
     - IR item of the top's sign-off run, M6 pitch in the floorplan check
     - passes at the top, 1.42% on the worse rail against 1.5% (top-022),
       since each register file has its own grid of full via stacks. The
       partition alone has 0.24% (ch-011).
   * - DR-19
     - A bit-serial CRC loop was kept as a chain by synthesis and missed the
       1 ns period by 1.9 ns, where a flat XOR matrix met 800 ps in one stage.
     - minor
     - The CRC is written as an XOR matrix in two stages.
     - Sign-off timing of the routed partition
     - pass, setup +27.9 ps at SS (ch-011)
   * - DR-20
     - The 0 ns minimum input delay on the core-clock ports asks for 30 to
       75 ps of hold padding on about 200 inputs at FF.
     - minor
     - None. The requirements give no minimum, so the limits take the safe
       reading and the padding is budgeted.
     - Hold at FF in sign-off of both levels
     - partition passes, hold +12.5 ps at FF (ch-011). The top passes hold
       at FF in both modes, +9.2 ps at worst (top-022).
   * - DR-21
     - A read waiting in the skid behind a full queue is missed by the flush
       walk. Its sector arrives, finds no outstanding read and is dropped by
       a flush. After the flush the read takes a position, the next read's
       sector is granted to it with a passing CRC, and every later sector is
       one read off.
     - serious
     - Reads in the skid count as outstanding, so their sectors wait in the
       buffer. The flush walk removes each read from the skid and reissues it
       without a placeholder before the flush can end.
     - ``test=overflow`` (reads in the skid behind a full queue at a flush),
       message model
     - pass. The models pass.
   * - DR-22
     - The quiet count could end before the last read accepted at the flush
       start had returned. With ``FLUSH_QUIET`` at 128 its data may reach the
       pins at the count's last edge and be granted to the next read with a
       passing CRC. If idle cycles before the flush counted, a short PHY reset
       ended the flush within a few cycles.
     - serious
     - The quiet count restarts at the flush start and at each word, and
       runs to ``FLUSH_QUIET`` + 16. The 16 cycles cover the last acceptance,
       the input capture, the synchronizers and any wire stages.
     - ``test=config`` (a flush at ``FLUSH_QUIET`` 64 with a 40-cycle
       device), ``test=phy_reset`` (a four-cycle reset), message model
     - pass. The models pass.
   * - DR-23
     - A sector with no outstanding read must flush the channel, but only the
       top knows which reads are outstanding and no partition input carries
       the event. A stray sector with a valid CRC on an idle channel is
       granted to the next read, and every later read gets its predecessor's
       data.
     - serious
     - The partition has a ``flush_request`` input. The top pulses it when a
       channel's credits exceed its outstanding reads, sets ``ERROR[4+c]``
       and makes no grant to the channel until the flush ends.
     - ``test=alignment`` (a sector with no request), message model
     - pass. The models pass.
   * - DR-24
     - With ``check_enable`` at 0 forcing all verdicts to pass, a grant that
       the channel answers during an overflow flush is passed. Data read while
       the pointers jump reaches the consumer unpoisoned, and the read retires
       without a reissue.
     - serious
     - Check disable suppresses only CRC-mismatch kills. Deadline kills and
       flush kills stay kills.
     - ``test=config`` (check disabled in traffic with CRC errors), message
       model
     - pass: ``test=overflow`` flushes channels with the check off and grants
       in flight, and the message model passes
   * - DR-25
     - The depth count assumed that both halves are written together, and no
       skew between them was bounded. With lane A 6 cycles ahead of lane B, 13
       entries are needed, so every full-rate burst overflows and flushes, and
       reads retry until they reach the limit.
     - serious
     - The PHY contract bounds the skew between halves at the pins to 2 ns.
       The depth count includes the pairing lag (7 + 3 + 1 = 11 against a
       ``DEPTH`` of 12), and the partner watchdog stays at 8 cycles, above
       the legal spread.
     - Drift run (halves up to 1.711 ns apart), ``test=random``, trial runs
       at ``DEPTH`` 10 to 12
     - pass. In the trial runs ``DEPTH`` 10 overflowed under two-cycle grant
       pauses and 12 passed four-cycle pauses.
   * - DR-26
     - A core reset restores ``FLUSH_QUIET`` to 128 while reads issued under a
       setting of 250 are still returning from the device. The flush after the
       reset ends first, and an old sector is granted to a new read with a
       passing CRC.
     - serious
     - The flush after a core reset uses 255 + 16 cycles, whatever
       ``FLUSH_QUIET`` holds.
     - ``test=core_reset`` (reads in flight at each reset, each flush checked
       to last at least 255 + 16 cycles), four-state check
     - pass, ready returns 286 cycles after the reset
   * - DR-27
     - Two channels that feed one queue lose grant slots to each other under
       plain round robin. A channel whose next sector loses the shared queue
       cannot send a later sector instead (head-of-line blocking), so its
       buffer overflows and the channel flushes, poisoning reads that had no
       error. This happened in about 30% of random seeds.
     - serious
     - Per queue, channels that hold more than two complete sectors are
       granted first, and round robin decides within each group.
     - ``test=random`` (seeds 1 to 3), drift run, ``test=phy_reset``,
       ``test=config``, ``test=core_reset``
     - pass
   * - DR-28
     - The response port carries one response a cycle for all four channels.
       Kills above that rate, summed over the channels, fill the reissue
       lists. Before the fix a killed read held the head of its in-flight
       list until its response left, which stopped its channel's grants, so
       a burst of kills overflowed the buffer.
     - serious
     - An 8-entry reissue list per channel. A killed head retires into it
       like a passed one and waits only while it is full, and grants stop
       only once the 16-entry in-flight window fills behind it. A sustained
       rate above one kill a cycle can still overflow a buffer, which
       flushes the channel without losing a read.
     - ``test=kill_burst``
     - pass. An earlier version of the run asked for about 1.4 kills a cycle
       for 400 cycles, more than the response port carries; its traffic was
       corrected to keep within the interface document.
   * - DR-29
     - The in-flight list retires one entry a cycle. Every cycle in which a
       killed head waits for a full reissue list leaves one more settled entry
       in the 16-entry window, and a channel at full rate never wins that room
       back. With four channels at full rate and an 18-cycle burst of three
       kills in four every 1,000 cycles, a scratch run overflowed channels 2
       and 3 in the second burst.
     - serious
     - The in-flight list retires up to two settled entries a cycle, at most
       one of them into the reissue list.
     - scratch run of the failing case before and after the change (seeds 1
       to 5, 6,000 cycles); bench and drift run
     - pass: after the change the granted count drops back to 8 after each
       burst and no later burst misses a grant; the first burst can still
       cost up to 3 grant slots, within the 4 spare entries at ``DEPTH`` 12.
       No bench run fails with the old rule, so only the scratch run shows it
   * - DR-30
     - Backlog-first grants cannot give a channel back a read slot that it
       lost at a shared queue. Two channels at full rate whose sectors go to
       different queues at the pins, but complete one core cycle apart, ask
       for one queue in the same cycle with probability 1/4, and in a count of
       300 traffic patterns more than half reached three lost slots, which at
       the worst phase overflows a buffer.
     - serious
     - The scheduler contract now keeps sectors for one queue from different
       channels 5 core cycles apart at the pins, so that they never meet at
       the arbiter. A hold stage after the crossbar input register, which
       would let a queue write wait without costing the channel a read slot,
       cannot keep every queue write by R+7 (DR-33 to DR-39), so it is not
       built and the rule stays.
     - ``test=queue_meet`` (``make queue-meet``), the failing case without
       the rule; every bench run keeps the rule and fails on a sector that
       breaks it
     - open, a listed miss. ``test=queue_meet`` fails: channel 1 loses read
       slots and overflows at cycle 700. It passes with the queues 5 cycles
       apart (``+meet_spaced``).
   * - DR-31
     - A change of ``RETRY_LIMIT`` reaches kills already waiting in a reissue
       list, and whether a kill near the write was taken by the response port
       before or after it depends on list occupancy and arbitration that the
       ports do not show, so a single outcome cannot be checked.
     - minor
     - The interface gives a window in which either kind of response is
       correct.
     - ``test=config`` (retry limits 1 and 0)
     - pass
   * - DR-32
     - With ``cfg_check_enable`` at 0 the four-mismatch flush is off, so a
       dropped half at full rate pairs every later half with its neighbour's
       until traffic pauses for 8 cycles and the half watchdog fires.
     - minor
     - No change to the design: with checking off, misalignment is found only
       by the watchdogs, which the interface now states. Counting mismatches
       with checking off would flush a channel whose EDC lane is being
       ignored on purpose.
     - none
     - not applicable
   * - DR-33
     - A hold stage after the crossbar input register moves a sector's
       waiting from before R, which the bound does not count, to after it,
       which the bound counts. A channel can read its sectors late for
       reasons the scheduler does not control (a full queue stalls its skid,
       or a killed head holds the in-flight window). When it catches up, its
       sectors meet other channels' on-time sectors for one queue, and a
       write lands at R+8 in a three-kill burst and at R+10 to R+11 when a
       full queue drains.
     - serious
     - No hold stage. The grant keeps the per-queue arbitration, and the
       bookkeeping is retimed (DR-41 to DR-43).
     - reading, worked cases
     - closed by not building the hold stage
   * - DR-34
     - The proposal counted the spread of pins-to-crossbar delay between
       channels as 4 cycles. Without stalls it is 1 cycle while the Gray
       pointers stay within 0.4 ns, because the synchronizer phase and the
       pointer bound together round one spread under 1 ns.
     - minor
     - None needed, since the hold stage is not built.
     - reading, a scratch count over 40,000 random phase patterns
     - not applicable
   * - DR-35
     - A per-queue hold that takes every granted sector with grants decided
       per channel needs about 15 entries a queue, about 15,700 flops in all,
       and still misses R+7 (DR-33).
     - minor
     - Not built.
     - reading
     - not applicable
   * - DR-36
     - The proposal's in-flight count omitted the crossbar output register.
       With it a lone channel at full rate always has 5 sectors granted and
       not yet written, so a limit of 4 would throttle it to 80%.
     - minor
     - Not built.
     - reading
     - not applicable
   * - DR-37
     - The proposal kept ``DEPTH`` at 12 on the claim that the hold stage
       ends lost grant cycles, which its own hold-room gating contradicts.
     - minor
     - ``DEPTH`` is unchanged because the grant is unchanged.
     - reading
     - not applicable
   * - DR-38
     - A hold stage spends the three spare data cycles that are kept for wire
       stages on all four channels' paths.
     - minor
     - Not built, so the spare cycles stay.
     - reading
     - not applicable
   * - DR-39
     - A small per-queue hold can be bounded from registered state alone
       (each queue's backlog from the grant registers, and the number of
       channels whose next sector goes to it). A 3-entry hold per queue with
       grants limited that way keeps every write by R+7, but costs about
       3,200 flops, spends all three spare cycles, and still refuses grants
       when four channels' next sectors go to one queue, so it does not
       remove the spacing rule either.
     - minor
     - Not built. The retimed bookkeeping removes the same timing path at a
       fraction of the cost.
     - reading
     - not applicable
   * - DR-40
     - With the grant pointer a cycle behind the grant, the flush walk, which
       loads its start from the pointer in every idle cycle, would start one
       entry early after a grant in the cycle before ``flushing`` rises. The
       walk then poisons a granted entry: a read is answered twice, or a
       reissue carries two entries ORed together.
     - serious
     - The walk starts from the grant pointer plus the grant register.
     - ``test=flush_grant``, also run at the end of ``test=phy_reset``
     - pass. With the walk started from the pointer alone, in a scratch
       copy, the run fails on a rejected verdict (``ERROR`` reads 02).
   * - DR-41
     - The next-entry registers must hold the entries at the grant pointer
       plus the grant register and one behind it, each with its own ready
       bit. Loaded from the lagging pointer alone, the arbiter would offer an
       entry already granted, and its position would get two sectors.
     - serious
     - The scoreboard offers both entries and both ready bits, indexed from
       the pointer plus the grant register, and the arbiter picks with its
       own grant register.
     - bench (12 runs)
     - pass
   * - DR-42
     - With the grant pointer lagging, the outstanding count would lag a
       second cycle, and a stray sector completing one cycle after the last
       grant could be taken as a new read's sector.
     - minor
     - The count is taken from the pointer plus the grant register, so it
       lags one cycle as before.
     - bench (12 runs)
     - pass
   * - DR-43
     - With a hold stage a verdict could set ``checked`` before ``filled``,
       and the statement that a verdict at R+5 gives ``cons_valid`` at R+7
       would need a condition.
     - minor
     - Not applicable, since no hold stage is built.
     - reading
     - not applicable
   * - DR-44
     - The proposal gave no slack figure for the path from channel 3's credit
       through the per-queue compare to the arbiter's own registers once the
       scoreboards no longer load the grant.
     - minor
     - Measured on the routed top after the change (see the run records).
     - routed top
     - pass on run top-022, setup +15.5 ps at SS between registers
   * - DR-45
     - Sign-off mutant 17 of the top. The first flop of the overflow
       acknowledge synchronizer in channel 2's ``dqa`` writer loses its reset
       (``sync_cell.v``, line 15), so it goes on sampling the core's
       acknowledge while the writer is in reset.
     - minor
     - No change. The flop differs only in the first writer cycle after a
       writer reset ends, and only while the core still acknowledges an
       earlier overflow. A word dropped in that cycle then starts its report
       from the pending flag about two cycles later instead of at once. Both
       versions report it and set the same sticky flag, and only the cycle
       at which the quiet count restarts moves.
     - none
     - survivor. The ports can differ only in the end of a flush already
       under way, by about two cycles, when a PHY reset of three or four
       cycles meets the acknowledge of an overflow, the buffer is still full
       as the reset ends and no word follows.
   * - DR-46
     - Sign-off mutant 29 of the top. The reset value of the write select in
       channel 3's EDC buffer gets a second bit (``elastic_buffer.v``, line
       113), so every EDC word is also written 4 entries further on. That
       copy overwrites an unread CRC only when more than 8 EDC words wait,
       which no run reached.
     - minor
     - No change to the design. ``test=kill_burst`` holds the response port
       while every other one of channel 3's first 22 reads fails. The
       eleventh kill then waits at the head of the in-flight list, grants
       stop, and the last ten sectors wait with their CRCs in ten EDC
       entries. Every sector must meet its own CRC once the port is let go.
     - ``test=kill_burst``
     - pass. On the mutant in a scratch copy a held sector pops poisoned
       with no CRC error.
   * - DR-47
     - Sign-off mutant 95 of the top. The response arbiter's pointer loads in
       every cycle rather than only when a source is taken
       (``response_arbiter.v``, line 126), so it returns to source 1 whenever
       nothing waits. No run checked the rotation after an idle spell.
     - minor
     - No change to the design. ``test=config`` reads a register through
       lane 1, waits 20 cycles and sends reads on lanes 0 and 2 in the same
       cycle. Lane 2's data must leave first, because the rotation resumes
       after source 5.
     - ``test=config``
     - pass. On the mutant in a scratch copy lane 0's data leaves first.
   * - DR-48
     - Sign-off mutant 105 of the top. Channel 3's scoreboard may issue a
       prefetch in the first cycle of a flush (``retry_scoreboard.v``, line
       88).
     - minor
     - No change. The extra prefetch lands while the walk waits for the last
       prefetch, and the walk then marks that entry in the in-flight list
       instead of as the first register-file entry. The same entries become
       poisoned placeholders and reissues in the same order, and only their
       cycles move, by one or two. The interface fixes no cycle for them.
     - none
     - survivor. The 12 runs and ``test=flush_grant`` pass on it in a scratch
       copy. The extra prefetch occurs three times in ``test=phy_reset`` and
       once in ``test=overflow``, and a cycle-by-cycle comparison of every
       port there shows the same ready, responses and pops in the same order
       and content, with 36 and 30 of queue 3's placeholder pops one cycle
       earlier.
   * - DR-49
     - Sign-off mutant 4 of the partition. Bit 1 of the reader hold's
       decrement is inverted (``read_channel.v``, line 112).
     - minor
     - No change, because the mutant is equivalent. From its reset value of 8
       the hold counts 8, 5, 6, 7, 4, 1, 2, 3, 0 rather than 8 down to 0.
       Both reach 0 after eight cycles, and only the test for 0 leaves the
       counter, so the readers leave reset at the same edge. From 0, where the
       proof starts, the counter stays at 0 in both until a reset loads 8.
     - none
     - equivalent
   * - DR-50
     - Sign-off mutant 15 of the partition. The count of consecutive mismatch
       kills (``crc16_checker.v``, line 147) falls from 4 to 0 in a cycle
       with no verdict, or with a deadline or flush kill, where it should
       hold. After a fourth kill with nothing behind it the cause then ends a
       cycle sooner, and so does the flush.
     - minor
     - No change to the design. ``test=kill_burst`` ends channel 2's traffic
       three times, with four bad CRCs and a good one, with four bad CRCs
       alone and with five. Unless a pass follows the fourth kill, the count
       stays a cause one cycle into the flush, so ready must stay low
       exactly one cycle longer than with the pass.
     - ``test=kill_burst``
     - pass, 146, 147 and 147 cycles with seeds 1 to 8. On the mutant in a
       scratch copy four kills alone give 146.
   * - DR-51
     - Sign-off mutant 21 of the partition. One slot of the tracker's head
       entry reads another slot's scoreboard entry (``sector_tracker.v``,
       line 145).
     - minor
     - No change. The entry reaches only ``verdict_entry``, which the top
       does not use, because it retires verdicts in grant order. No port of
       the block can differ, and a check would have to reach inside the top.
     - none
     - equivalent at the block's ports
   * - DR-52
     - Sign-off mutant 27 of the partition. The test for a free CRC slot reads
       tracker slot 6 inverted (``sector_tracker.v``, line 58).
     - minor
     - No change. With the CRC point at an empty slot 6, a CRC that waits for
       the sector granted in that cycle is taken at R+1 from the point
       rather than at R, and the verdict still loads at R+3. With slot 6 live
       at the point, its entry either awaits a CRC, which both versions take
       at the point, or is a flush kill that the point passes while the flush
       keeps every CRC out.
     - none
     - survivor. The ports differ only when a flush starts at the edge R of
       such a grant. That read then ends in (b) rather than (a), which the
       interface allows for a read at a flush, and the ports do not show R.
   * - DR-53
     - Sign-off mutant 103 of the partition. The ``dqa`` writer ignores a full
       buffer (``elastic_buffer.v``, line 105). It still reports the
       overflow, but writes the word over an unread one, and the word then
       crosses and is counted as skipped.
     - minor
     - No change to the design. ``test=alignment`` sends 20 ``dqa`` words
       with no partner to idle channel 3. The buffer fills before the half
       watchdog flushes the channel, so some words are dropped at the writer.
       ``CH_STATUS`` must show the overflow and the lost alignment, and
       ``CH_DROPPED`` must count at least the 12 stored words and fewer than
       the 20 sent.
     - ``test=alignment``
     - pass, 17 of 20 counted. On the mutant in a scratch copy
       ``CH_DROPPED`` reads 20.
   * - DR-54
     - Sign-off mutant 106 of the partition. The readers and their
       synchronizers are never reset (``read_channel.v``, line 103).
     - minor
     - No change to the design. A core reset empties every buffer, so a
       single word after it cannot overflow one. On the mutant a writer
       leaving reset can sample its reader's old pointer, and when that
       pointer stands at index 12, the code that a cleared writer takes as
       full, a word in that cycle is dropped and a false overflow is
       flagged. ``test=core_reset`` brings every EDC pointer to index 12
       with lone reads, resets the core for 3 cycles and sends a lone CRC to
       each EDC lane 10 to 12 cycles after the release, in two rounds on
       core edges of opposite parity. ``CH_STATUS`` must read 0.
     - ``test=core_reset``
     - pass. On the mutant channels 0 and 1 read 04 after the first round
       and channels 2 and 3 after the second, and sign-off's mutants check
       catches it (``test=core_reset``).
   * - DR-55
     - A read of ``CH_UNRECOVERED`` followed by a ``CH_STATUS`` write loses
       every retry-limit response counted from the read's edge to the clear,
       at least one edge and longer while the write waits in its skid, and
       software cannot tell.
     - moderate
     - The count keeps its clear through ``CH_STATUS``, as the change asks.
       *Forktail-EDC interface*, Register map, now states the lost window and
       that a total summed over read-and-clear rounds is a lower bound.
     - ``test=config,unrecovered``
     - pass: a read that leaves at the clear's edge returns the old count, and
       one edge later 0. The lower bound itself is not tested.
   * - DR-56
     - A ``CH_STATUS`` write's clear lands one edge after the write leaves its
       skid, while Request packets and Configuration writes during traffic
       said that every later packet sees a write's effect. A read at that edge
       returns the old count by one rule and 0 by the other.
     - moderate
     - Both general paragraphs name the exception, the Register map says that
       a read at the clear's edge sees the old values and the first read that
       sees them cleared leaves two edges after the write.
     - ``test=config,unrecovered``
     - pass: ``CH_UNRECOVERED``, ``CH_CRC_ERRORS`` and ``CH_DROPPED`` read at
       the clear's edge, from the writing lane and others, return their old
       values, and one edge later 0.
   * - DR-57
     - The ports did not show when a configuration read samples, so a count
       one edge before or after the read could not be checked, and an RTL that
       sampled one edge late would pass.
     - moderate
     - The Register map states that a read accepted at edge A into an empty
       skid, with its lane's read slot free, leaves at A + 1 and returns every
       response taken up to and including edge A.
     - ``test=config,unrecovered``
     - pass: reads accepted at edges A and A + 1 around a response taken at
       A + 1 return 4 and 5, and the bench checks that each edge fell as
       planned.
   * - DR-58
     - No run read indices 0x14 to 0x17, and no test would catch a wrong
       saturation, clear priority or channel decode.
     - moderate
     - The patched testbench adds ``test=unrecovered``, run after the config
       run as ``test=config,unrecovered``, and reads the count
       after a core reset in mid-traffic. Sign-off's mutants check runs on the
       patched RTL.
     - ``test=config,unrecovered``, sign-off's mutants check on the patched RTL
     - pass. Sign-off's mutants check on the patched RTL drew no mutant in the
       new counter (29 of 30 and 19 of 20 caught, the survivors of release
       1.1). Of 13 faults planted by hand in a scratch copy, 12 fail the
       test. The one left makes the count ignore ``sched_rsp_valid``, which
       the ports cannot show, because the output register loads a kind of 0
       at every edge at which it is free.
   * - DR-59
     - A retry-limit response taken at the core reset's own edge meets the
       reset there, and "a count beats a clear" said it would read 1.
     - minor
     - The Register map states that the core reset wins over a count at its
       edge, so the first read after the reset returns 0.
     - ``test=config,unrecovered``
     - pass: 0 on every lane after a core reset in traffic. A response at the
       reset's own edge is not placed exactly, so the priority rests on the
       RTL's reset branch.
   * - DR-60
     - ``FLUSH[c]`` can fall while retry-limit responses of that flush still
       wait in the reissue list, output register and spare, so a read just
       after it can miss up to 10 of them.
     - minor
     - The Register map states it: each such response is counted when the
       scheduler takes it.
     - ``test=config,unrecovered``
     - not tested: the flush runs compare the count with the model only at
       quiet points, after the port has drained.
   * - DR-61
     - One ``CH_STATUS`` write clears the sticky flags and all three counters,
       so a clear made for one use wipes what another needs.
     - minor
     - The Register map tells software to read what it needs before a clear.
       The clear is the one that the change asks for.
     - ``test=config,unrecovered`` checks that the write clears all three counters
       and bits [4:0]
     - pass: the write clears all three counters and bits [4:0], and other
       channels keep their counts.
   * - DR-62
     - Only ``CH_UNRECOVERED`` had a rule for an event at the clear's edge;
       for ``CH_CRC_ERRORS`` and ``CH_DROPPED`` the outcome was open.
     - minor
     - The Register map states that the clear wins for the sticky bits and
       the partition's two counters, so an event at that edge is lost, and
       that ``CH_UNRECOVERED`` keeps a count there as 1.
     - ``test=config,unrecovered``
     - pass for ``CH_UNRECOVERED`` (a count at the clear's edge leaves 1, one
       edge earlier 0). An event on ``CH_CRC_ERRORS`` or ``CH_DROPPED`` at the
       clear's edge is not placed by any run.
