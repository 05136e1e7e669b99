rec-001 to rec-010: the release 1.3 recovery script
====================================================

These runs built the recovery of release 1.3 (see the specification, Power
recovery) on release 1.2's routed top (run eco-011), each from the same
start database, on 4 threads, in the main build. Each times the start on the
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
rec-010 the 26 hold buffers behind the register   see below
        files' read data kept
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
  routed again: some 9,000 nets in rec-007, which the router did not close.
- A master swap keeps a mirrored cell's origin at its right edge, so the cell
  shifts by the change of width. That made the overlaps of rec-007 and rec-008;
  the script now puts every start cell back in its place and orientation after
  each swap.

Run rec-009 is the recovery's layout. Its sizing keeps only swaps within a
cell's footprint, whose pins keep their shapes, so that only the nets of the
removed hold buffers are routed again.
