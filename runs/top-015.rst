top-015: a grid over the register files
=======================================

This run laid out commit f9998db with the grid of the next commit, on 4
threads, against the partition of ch-011. The old grid fed each register
file's 4 or 5 mW through one M5 strap and two or three M5-M6 and M6-M7 via
stacks, up to 2.5 mA a stack.

* Each queue file gets six M5 pairs over its M4 supply pins, M6 straps over
  every third pin of their own rail, and three M7 pairs over the M5 straps,
  so the vias stack from M4 to the top's M8. M5 stays 0.12 um wide, because
  wider straps make the M4-M5 vias fill the pins' 96 nm height, a width the
  DRC deck rejects while the files have no layout in the GDS.
* Each scoreboard file gets only a centred M7 pair on the top grid's M6 and
  M8. Every scoreboard grid with M5 straps of its own left 170 to 280 router
  violations beside the files' pins.
* The M8 straps move (offset 9.32 um) so that a VDD and a VSS strap meet
  each feed point, which stood 2.7 um from its rail's strap, and the last M6
  pair moves to 5.3 um below the north edge.

=================================== ================ ================
Figure (sign-off, ``--only``)       old grid         new grid
=================================== ================ ================
IR drop, VDD                        2.68%, 18.7 mV   1.45%, 10.2 mV
IR drop, VSS                        2.15%, 15.0 mV   1.45%, 10.2 mV
Worst via stack in a file, M6-M7    2.50 mA          0.99 mA (queues),
                                                     1.82 mA (scoreboards)
Overflow, global route              446 tracks       312 tracks
Detailed route, rounds to 0         10               9
Setup at SS                         +31.7 ps         +21.6 ps
Hold at FF                          +11.4 ps         +8.4 ps
=================================== ================ ================

Sign-off's ``ir`` and ``slack`` checks pass on this layout, and so do
``routing``, ``grid`` and ``macros``. The worst point is now a clock buffer in
the top row beside ``u_queue2.u_regfile2`` (223.4, 121.8 um), with 0.3 mV of
margin. The setup figure is a scan output held to its 800 ps bound. The
kit's DRC deck, run on a window around one queue file and one scoreboard
file, flagged the same rules as on top-009's layout.

Not run on this layout: whole-die DRC and a whole sign-off run. The flow's
layout at 8 threads with this grid has not been built yet.
