eco-001 to eco-005: the first runs of the release 1.2 ECO
=========================================================

These five runs put the release 1.2 change (``CH_UNRECOVERED``, see the
specification, Functional ECO) on the routed top of release 1.1 (run
top-022). Each started from a copy of top-022's final database in the ECO's
own build folder, on 8 threads. Their logs were overwritten by the next run
or lost with the machine that ran them, except where a figure below names
one; what is given here is what was read while each run stood. None of them
reached the whole sign-off run.

eco-001: shift constraints in the session
-----------------------------------------

The first script read the shift-mode constraints into the same session as
the functional ones, so that the repair saw both modes' clocks at once and
reported a worst setup slack of about -3,989 ps on paths that neither mode
has. The routing itself ended clean. Decision: the ECO's session reads only
the functional constraints, as the top's own flow does; shift mode is judged
by sign-off.

eco-002: setup repair on the global routes taken back
-----------------------------------------------------

With the functional constraints alone, the setup repair on the global routes
was taken back step by step: the global-route estimate clocks the start's
registers about 50 ps off their extracted arrival, so hold seemed to fail at
3,583 or more start endpoints, and every setup step that cost those paths hold
slack was undone. The repair on extracted wires then made no change, and the
flow's own extraction read -352 ps: the scheduler's ``sched_rsp_ready``
reached the new count registers through 7 levels, and the read-data cones
(``held_data``) stood at -378 ps. Decisions: restructure the counter in the
RTL patch so that ``sched_rsp_ready`` only selects between next values that
are computed ahead of it (same function, checked by the bench), and keep hold
out of the global-route session until the routes are extracted.

eco-003: restructured counter, hold left to the extracted wires
---------------------------------------------------------------

The restructured counter, the setup repair on the global routes with hold
excluded for that session only, and the repair's option to go on past ends it
cannot close. The change added 880 cells and removed 394 (270 gates of the
replaced cones, 69 slew buffers and 55 rebuffered cells on them); 607 of the
added cells were LVT, and 1,580 nets were routed again.

The flow's extraction read -2.49 ps, at a start path into
``u_scoreboard3.occupancy[3]``, which had +6.17 ps in top-022: the new
routes added 2.4 fF to one of its nets. Sign-off's ``--only
frozen,slack,electrical`` then gave:

- slack: pass, setup +7.3 ps at SS and hold +8.8 ps at FF;
- electrical: fail, a slew of 0.3294 ns against 0.32 ns at
  ``u_intake.lanes[2].u_skid._029_/C1``, whose net had gained the new cones'
  loads;
- frozen: fail on placement (the 394 removed cells were not yet listed) and
  on the clock tree (the 32 new flops); the other four kept items passed.

The new endpoints had +71 ps (the counts) and +14 ps (``held_data``).
Decision: give each start net that feeds the new cones a buffer of its own
(isolation buffer ``eco_tap_<k>``), so that the start nets keep their load
and slew, and list the removed cells and the new registers under the frozen
table's ``except``.

eco-004: isolation buffers placed among the new cones
-----------------------------------------------------

Each isolation buffer was placed like the other new cells, at the mean of
the pins it joins, which drew many of them away from their start nets. The
flow's extraction read -19.3 ps, on start paths that the new wiring had
lengthened: ``u_queue2.reserve_held_tag[3]``, ``u_scoreboard0.outstanding[4]``
(-13.9 ps) and ``sched_rsp_addr[8]`` (-6.8 ps) among them, and the worst slew
stood at 47% of its limit at ``u_response._1427_/A3``. The repair on
extracted wires took its rounds back. Decision: stand each isolation buffer
where the replaced cone took the start net (the mean of those pins), or
beside the net's driver where no replaced gate read it, and keep it fixed
there while the new cones are placed.

eco-005: stopped with the machine
---------------------------------

Run eco-005 added a last repair round that opens the start nets on paths
that miss setup to buffering, but its isolation buffers were still placed as
in eco-004, because the table of fixed places was not shared with the
procedure that filled it. Up to the repair on extracted wires it matched
eco-004. The machine stopped during the run, and its result was lost.
