eco-011: threshold swaps only on the start gates
================================================

Run eco-011 is eco-010 with one change: the last repair step may change a
start gate's threshold flavour, which keeps its width and place, and may
buffer the opened start nets, but sizes no start gate up. It closed the same
paths. Nine start gates went from RVT to LVT, among them
``u_scoreboard0._4025_`` on the path into ``u_scoreboard0.outstanding[4]``
and ``u_response._1532_`` and ``_1536_`` on the path into
``u_response.sched_rsp_addr[8]``. The repair added 4 buffers of its own in
that step.

=================================== ============== ==============
Figure                              eco-010        eco-011
=================================== ============== ==============
Cells added                         1,004          1,007
Cells removed                       394            394
Start gates resized                 13             9
Start cells moved                   2              0
Setup, flow's extraction            +3.15 ps       +3.15 ps
Hold, flow's extraction             +5.91 ps       +5.91 ps
Setup at SS, sign-off               +10.7 ps       +10.7 ps
Hold at FF, sign-off                +8.6 ps        +8.6 ps
=================================== ============== ==============

Sign-off's structure, equiv, frozen, electrical, parasitics and slack checks
pass on this layout, and the goal of no moved start cell is met
(``cells_moved`` = 0). This is the layout of release 1.2.

Whole sign-off and the project's checks
---------------------------------------

The ECO's whole sign-off run (``signoff run signoff/forktail_eco.toml
--record``, commit e1874c5) read this layout, which a second run of the ECO
script rebuilt byte for byte, on a top that the frozen flow had rebuilt from
the committed files in the same build folder. It ended in SIGNOFF PASS:

::

    PASS  frozen       7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        3 of 3 items passed
    SIGNOFF PASS forktail_eco: 30 passed; not applicable: antenna, rebuilt, faults, record

The partition's whole run on the same GDS (``levels``) passed before it,
with SIGNOFF PASS and 28 checks. ``make eco-handoff eco-checks`` on the same
layout passed every check: the hand-off read of both levels in both modes,
scan shift through all 28 chains (36,803 flops, the four top chains now
3,910, 3,922, 3,926 and 3,909 long), four-state, the layout targets, flat
timing in both modes at both corners, the Gray report (24 buses), the
hold-buffer report and the drift run on the patched RTL (63,018 sectors, 4
cycles to the queue write in every case). The mutants that survive are 17
and 105, the same as release 1.1's, and none lies in the new logic.

=================================== ============== ==============
Figure                              top-022 (1.1)  eco-011 (1.2)
=================================== ============== ==============
Cells added / removed               (start)        1,007 / 394
Start cells resized / moved         (start)        9 / 0
Nets with new wires                 (start)        5,571
Placed cells of the top's own       61,348         61,961
Cell area of the top's own cells    10,223 um2     10,289 um2
Wire length                         961,592 um     984,728 um
Hold buffers in the layout          4,712          4,712
Setup, func SS (sign-off)           +13.2 ps       +10.7 ps
Setup, shift SS (sign-off)          +643.2 ps      +643.2 ps
Hold, func and shift FF (sign-off)  +9.2 ps        +8.6 ps
IR drop, VDD / VSS (mV)             9.62 / 9.91    9.64 / 9.92
Power, full-rate workload           148.1 mW       148.5 mW
Flat timing, func: setup SS /       +1.2 / +11.5   +3.1 / +11.2
hold FF
Flat timing, counted shift hold FF  +13.0 ps       +13.0 ps
Scan flops on the 28 chains         36,771         36,803
=================================== ============== ==============

The worst setup path at sign-off is a start path whose wires the router
drew again, and the 5,571 nets with new wires include the 1,729 that the
script dropped and the neighbours that the detailed router moved while it
cleared violations around them. The script added no hold buffer. The static
drop on VSS is 9.92 mV at ``u_scoreboard1``'s register file, where release
1.1 had 9.91 mV, so the top's worst drop still reads 1.42% of the supply but
rose by 0.01 mV. VDD's worst drop is 9.64 mV at ``u_scoreboard2``'s register
file, against 9.62 mV. Of the new cells, 37 stand within 25 um of the worst
VSS point (33 isolation buffers, where the replaced read cones took the
scoreboards' status) and 64 within 25 um of the worst VDD point (25
isolation buffers, 21 repair cells and 18 gates of the new cones). Their
share of the rise was not measured. The figures of release 1.1 come from its whole sign-off run on a
clean checkout of commit 5047070 in this session, which gave top-022's
recorded figures again (setup +13.2 ps, hold +9.2 ps, 148.1 mW, 61,348
placed cells); its shift-mode setup at SS is +643.2 ps, as after the ECO.

Release run of commit 5047070
-----------------------------

``make signoff RECORD=1`` ran on a clean checkout of commit 5047070, whose
ECO still sized start gates up (run eco-010), on 8 threads and beside the
runs above. It rebuilt release 1.1 and passed all 17 of release 1.1's steps,
and was stopped as its ECO step began, because that commit's ECO layout
fails the goal of no moved start cell. The release run of e1874c5 was not
made.

::

    channel                PASS in 106 s
    handoff_channel        PASS in 250 s
    signoff_channel        PASS in 1059 s (SIGNOFF PASS read_channel: 27 passed)
    top                    PASS in 574 s
    handoff_top            PASS in 304 s
    handoff_read           PASS in 930 s (PASS handoff_read)
    signoff_top            PASS in 5613 s (SIGNOFF PASS forktail: 29 passed)
    checks_gray_channel    PASS in 31 s
    checks_gray_top        PASS in 111 s
    checks_scan            PASS in 5 s
    checks_scan_top        PASS in 22 s
    checks_four_state      PASS in 1 s
    checks_targets_channel PASS in 10 s
    checks_targets_top     PASS in 49 s
    checks_flat_timing     PASS in 97 s
    checks_hold_classes    PASS in 66 s (PASS hold_classes)
    drift                  PASS in 511 s (DRIFT PASS)

Its partition and top netlists and DEFs are the same files, byte for byte, as
those from which run eco-011 started.
