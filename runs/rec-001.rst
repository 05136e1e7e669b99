rec-001 to rec-012: the release 1.3 recovery script
====================================================

These runs built the recovery of release 1.3 (see the specification, Power
recovery) on release 1.2's routed top (run eco-011), each from the same
start database, on 4 threads, in the main build (rec-011 and rec-012 in a
scratch clone of the same commit, whose start layouts were the same). Each times the start on the
correlated parasitics of ``eco/extraction.tcl``, on which the flow's timer
reads setup +10.6 ps and func hold +8.0 ps. They differ in how the power
recovery of the router's repair was held to the recovery's rules: no cell
moves, no register, clock gate or clock tree cell changes, and no connection
other than a removed hold buffer's changes. Runs rec-001 and rec-002 were
scratch sessions of the sizing step alone.

======= ========================================== ============================================
Run     Change                                     Outcome
======= ========================================== ============================================
rec-001 recovery at a 25 ps setup margin, with the nothing resized
        rows still filled
rec-002 the same at a 0 ps margin                  nothing resized
rec-003 fill taken out first, 25 ps margin         7,057 cells resized (326 larger, 5,044
                                                   smaller, 1,687 threshold swaps); stopped at
                                                   the first hold buffer, whose loads were
                                                   still held as they are
rec-004 20 ps margin, cells on paths under 20 ps   the repair took all 8,853 changes back, as
        held                                       the held paths kept their TNS under the
                                                   margin; 1,736 hold buffers removed, 880
                                                   nets routed again with no violation
rec-005 11 ps margin, cells on paths under 11 ps   8,779 resized (488 larger, 5,659 smaller,
        held                                       2,632 swaps), setup +11.5 ps; with the 296
                                                   wider cells back at their start size,
                                                   setup -22.3 ps; stopped
rec-006 wider cells kept where the room beside     every wider cell had room, but the repair's
        them is free                               legalizer had shifted 19 start cells; the
                                                   layout failed the script's own move check
rec-007 start cells back in place, wider cells     setup +11.5 ps after 43 cells on 24 paths
        back to start size, failing paths' cells   took their start masters back; 8,990 nets
        back to start masters round by round       routed again, 226 router violations left,
                                                   49 overlapping cells
rec-008 only the threshold swaps kept: cells of    686 overlapping cells and 1,582 router
        another width back to their start masters  violations
rec-009 a mirrored cell put back in its place      2,440 cells resized (2,319 LVT to RVT, 112
        after each master swap                     RVT to LVT, 9 of the same width), 1,736
                                                   hold buffers removed, 898 nets routed again
                                                   with no violation, no cell moved; setup
                                                   +10.6 ps and hold +8.0 ps on the start's
                                                   parasitics
rec-010 the 26 hold buffers behind the register   1,730 hold buffers removed, 2,440 resized,
        files' read data kept                      895 nets routed again with no violation,
                                                   no cell moved; whole sign-off run: SIGNOFF
                                                   PASS, goals included
rec-011 smaller cells kept: only cells made       7,800 resized, 8,649 nets routed again
        wider back to their start masters, every   with no violation, no cell moved; sign-off:
        start cell back in place after each swap   setup +13.2 ps, hold +8.349 ps (under the
                                                   goal), one slew over the limit
rec-012 rec-011 with hold and slew guards: cells   5,397 resized (2,962 smaller), 5,275 nets
        of another width keep their start size     routed again with no violation, no cell
        near the hold paths under 10 ps and where  moved; sign-off: setup +11.5 ps, hold
        they drive a slew over 288 ps              +8.670 ps, slews within limits
======= ========================================== ============================================

Sign-off's slack and electrical checks on rec-009 (``--only``) passed, with
setup +11.5 ps at SS, but its hold was +5.7 ps at SS, against release 1.2's
+8.6 ps: ``u_scoreboard1``'s read data bit 30 into entry 13's flop, which
had lost its two hold buffers. The hold-buffer report had estimated that
endpoint's slack without hold buffers at +12.6 ps at SS. The register files'
timing views are typical only, so their paths' estimates are weaker, and
run rec-010 keeps every hold buffer behind the files' read data (26, six of
them not needed by the report). Every other endpoint held +8.7 ps or more
at FF and +14.2 ps or more at SS.

What they showed:

- With the fill cells in the rows, the repair's power recovery changes
  nothing. With them taken out, it sizes thousands of cells, but its own
  finish makes some cells wider again and its legalizer shifts their
  neighbours, and it accepts the options that should stop cell moves without
  effect. The flag that limits it to the same footprint does not reach the
  power recovery either.
- Cells of another width change their pins' shapes, so their nets must be
  routed again: some 9,000 nets in rec-007, which the router did not close
  while mirrored cells overlapped (run rec-011 below routed as many clean).
- A master swap keeps a mirrored cell's origin at its right edge, so the cell
  shifts by the change of width. That made the overlaps of rec-007 and rec-008;
  the script now puts every start cell back in its place and orientation after
  each swap.

Run rec-010's sizing keeps only swaps within a cell's footprint, whose pins
keep their shapes, so that only the nets of the removed hold buffers are
routed again. A rebuild from synthesis in another folder (top, ECO and
recovery, at the pinned thread counts) gave its DEF and netlist again byte
for byte. Run rec-012 (below) keeps smaller cells too, and is the layout of
release 1.3.

Runs rec-010 and rec-012 against release 1.2
--------------------------------------------

Run rec-010's whole sign-off run, ``signoff run
signoff/forktail_recovery.toml -j 6 --record``, ended in SIGNOFF PASS (30
passed; not applicable: antenna, rebuilt, faults, record), with every goal
met. It ran beside the release run of release 1.2. The project's checks pass
on its layout: scan shift through 36,803 flops on 28 chains, flat timing in
both modes at both corners, Gray (24 buses), targets (4 of 4), the
hold-buffer report, and the hand-off read (``make recovery-handoff``, every
view and name matched). Run rec-012's column comes from the release run of
commit b4db814 (``release-1.3.rst``), which rebuilt it byte for byte, signed
it off whole (SIGNOFF PASS, 30 passed, every goal met) and passed the same
checks; its power by group is ``scripts/power_groups.py`` on that run's
per-instance report.

=================================== ================== ================== ==================
Figure                              1.2 (eco-011)      rec-010            1.3 (rec-012)
=================================== ================== ================== ==================
Power, full-rate workload (goal     148.54 mW          148.09 mW          147.83 mW
148.2 at most)
Internal, switching, leakage        17.39, 17.42,      17.05, 17.31,      16.81, 17.29,
                                    0.023 mW           0.021 mW           0.019 mW
Clock, sequential, combinational    7.55, 12.61,       7.55, 12.60,       7.55, 12.60,
                                    13.74 mW           13.30 mW           13.03 mW
Top's own cells by group: clock     7.52, 12.57,       7.52, 12.56,       7.52, 12.56,
tree, registers, hold buffers,      1.25, 8.17,        0.83, 8.16,        0.83, 7.92,
other repair buffers, ECO cells,    0.28, 4.12 mW      0.27, 4.10 mW      0.27, 4.09 mW
other logic
Leakage of the top's own cells      23.3 uW            21.3 uW            19.1 uW
Placed cells, cell area             61,961,            60,231,            60,231,
                                    10,289 um2         10,156 um2         10,105 um2
Hold buffers: needed, margin, not   2,199, 594, 1,919  2,207, 594, 181    2,203, 600, 179
(flow's own extraction)             (4,712)            (2,982)            (2,982)
LVT cells                           10,185             7,977              6,010
Setup at SS, func and shift         +10.7, +643.2 ps   +12.1, +643.2 ps   +11.5, +643.3 ps
Hold at FF, func and shift          +8.6, +8.6 ps      +8.8, +8.8 ps      +8.7, +8.7 ps
Hold at SS (func)                   +17.5 ps           +17.7 ps           +17.7 ps
Flat timing: func setup SS, hold    +3.1, +11.2,       +2.7, +9.3,        +1.7, +9.4,
FF, shift counted hold FF           +13.0 ps           +12.0 ps           +11.8 ps
Static drop, VDD and VSS            9.64 mV (1.38%),   9.64 mV (1.38%),   9.63 mV (1.38%),
                                    9.92 mV (1.42%)    9.42 mV (1.35%)    9.42 mV (1.35%)
Worst rail (goal 1.40% at most)     1.42%              1.38%              1.38%
Cells added, removed, resized,      (the ECO's)        0, 1,730, 2,440, 0 0, 1,730, 5,397, 0
moved
Nets rerouted (sign-off's count)    (the ECO's)        6,802              12,288
=================================== ================== ================== ==================

The power fell by 0.45 mW, 0.42 mW of it in the hold buffers, as derived.
The threshold swaps took 2 uW of leakage and nearly nothing else, since
sign-off's power corner is TT. Sign-off counts 6,802 rerouted nets, where the
script routed 895 again: the router also redraws neighbours as it clears its
violations. The new M9 straps took VSS's drop at ``u_scoreboard1``'s file
from 9.92 to 9.42 mV; VDD's, now the worst rail, did not change, and leaves
0.12% of the top's share free.

In run rec-012 the power fell by 0.71 mW: the same 0.42 mW in the hold
buffers, 0.25 mW in the other repair buffers, most of which the sizing made
smaller, and 0.04 mW in the other groups. Leakage fell by 4.2 uW, cell area
by 184 um2 (133 of it the hold buffers), and LVT cells from 10,185 to 6,010.
Sign-off counts 12,288 rerouted nets where the script routed 5,275 again.
Setup at SS gave back 0.6 ps of rec-010's gain (+11.5 ps) and flat timing's
func setup 1.0 ps (+1.7 ps), both still met; the drop is rec-010's.

Run rec-011: smaller sizes again
--------------------------------

Run rec-011 (a scratch clone, after rec-010's sign-off) kept the smaller
sizes too: only cells made wider went back to their start masters, with
every start cell put back in its place and orientation after each swap. With
the mirrored cells in place, the 8,649 nets of the resized cells routed with
no violation in three minutes, where rec-007 had left 226; so the overlaps
of mirrored cells, not the number of nets, had kept rec-007's router from
closing. 7,800 cells were resized, 1,730 hold buffers removed and no cell
moved, with setup +11.5 ps and hold +8.9 ps on the start's parasitics.

Sign-off's slack, electrical and frozen checks (``--only``) on rec-011 gave
setup +13.2 ps, but hold +8.349 ps at FF, under the goal of +8.649 ps, and
one slew of 0.342 ns at ``u_grant.grant_entry[1]``'s D pin, over the limit
of 0.32 ns, behind a cell made smaller. The script's rounds restored start masters
only along paths under the setup margin, and did not look at hold or slew,
which a smaller driver changes. Sign-off's power check alone (``--only
power``) on rec-011 then gave 117.92 mW; a run of that check alone counts
each partition at its Liberty power only, so with the partitions' own
4 x 7.427 mW that a whole run adds, 147.63 mW, against rec-010's 148.09 mW
on the same terms: the smaller cells were worth 0.46 mW more (combinational
power 12.84 against 13.30 mW, leakage 18.1 against 21.3 uW).

The hold loss came from the routing, not from a cell on the path: the worst
endpoint, ``u_channel3``'s ``sector_data[186]`` into the crossbar's
``input_data[954]`` flop, has no cell between the partition's pin and the
flop. Its slack fell from +9.3 ps in rec-010 to +8.3 ps because the router,
redrawing the neighbours of the 8,649 nets, changed the wires beside the
clock nets of its launch and capture: the load of the partition's fourth
macro clock buffer fell from 14.29 to 13.25 fF (launch 0.5 ps earlier), and
the capture tree's nets shifted by up to 0.4 ps the other way.

Run rec-012: smaller cells with hold and slew guards
----------------------------------------------------

Run rec-012 (the same scratch clone) is rec-011 with two guards after the
setup rounds (see the specification, Power recovery). Every cell of another
width than at the start takes its start master back where one of its nets'
pin boxes comes within 2 um of a net on a hold path with less than 10 ps of
slack on the correlated parasitics: the path's data nets and every clock net
from its start and end back to the clock ports. Then every smaller cell that
drives a pin with a slew over 288 ps (nine tenths of the 320 ps limit) takes
its start master back, and the setup rounds run once more.

After the sizing, one hold path was under 10 ps on the flow's timer
(worst +8.9 ps), and its 41 nets, the clock tree's trunks among them, sent
2,403 cells of another width back to their start masters: the trunks' pin
boxes cover much of the die. No smaller cell drove a slew over 288 ps. The
script's own timer then read setup +10.6 ps and hold +8.0 ps, the start's
figures. 5,397 cells stayed resized (2,962 smaller: 2,052 of them also from
LVT to RVT; 2,435 of the same width, nearly all threshold swaps), 1,730 hold
buffers came out, 5,275 nets were routed again with no router violation, and
no cell moved. The top's cell area fell by 51.6 um2 from the resizing.

Sign-off's slack, electrical, frozen and power checks (``--only``) gave setup
+11.526 ps, hold +8.670 ps at FF (goal +8.649 ps), every slew and
capacitance within its limit, and 118.12 mW, that is 147.83 mW with the
partitions' own power. The guards cost about 0.2 mW of rec-011's saving, and
hold keeps 0.021 ps over its goal. Run rec-012 was then adopted as the
recovery's layout (commit b4db814), and the release run of that commit
rebuilt it byte for byte and signed it off whole (``release-1.3.rst``).

The hold guard is coarse: a pin box stands in for a net's wires, so the
long clock trunks guard far more cells than their wires pass. A guard on the
wires themselves would keep more of the smaller cells; it was not tried.

