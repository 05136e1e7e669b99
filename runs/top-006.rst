top-006: the top from current main, routed clean, first whole sign-off of it
============================================================================

This run laid out the committed RTL (43,665 logic cells, two retires a cycle)
on the partition of ch-011, with the fixes that top-004's sign-off asked for:

* Register-file clock branches aim at a 95 ps lead, with the last repeater
  beside the clock pin. In top-004 they came out 27 ps faster once routed than
  the estimate, while the last repeater drove 60 um of wire.
* The design repair after global placement takes over the scan enable tree,
  with ``scan_en`` free in that session, so that its slew is mended.
* The repair after the tree frees ``scan_en`` and times the scan ports' hold,
  so that shift mode's hold is mended with functional hold.
* The register files' pin channels widen from 15.12 to 16.2 um.
* M8 and M9 straps are 2 um wide every 10 um, against 1.6 um every 20 um.

The run took 15 minutes from synthesis to GDS on 8 threads.

============================================ ==================
Figure                                       top-006
============================================ ==================
Overflow, global route (15% held back)       1,485 tracks, 989 on M6
Detailed route, violations by round          9,449, 4,170, 2,729, 1,757, 1,165, 277, 54, 39,
                                             18, 50, 11, 11, 46, 41, 28, 31, 0
Wire length, routed                          1,017,410 um
Filler cells                                 73,152
Cell area of the top's own cells             11,577 um2
============================================ ==================

Timing from the flow's final report, one corner a session:

==================================== ============== ==============
Figure                               SS             FF
==================================== ============== ==============
Setup, core_clk                      -97.8 ps (58)  +267.0 ps
Setup, scan ports (800 ps bound)     -41.8 ps (5)   +328.9 ps
Hold, core_clk                       +17.1 ps       +3.7 ps
Top registers, mean insertion        434.5 ps       266.4 ps
Top registers, spread                45.3 ps        30.9 ps
Skew across the hierarchy            55.6 ps        51.6 ps
Partition pins, lead                 66 to 99 ps    40 to 88 ps
Register files, lead                 86.4 ps        68.5 ps
==================================== ============== ==============

The register files now lead by 86 ps at SS and 69 ps at FF, against the
specification's 100 to 120 and 50 to 60 ps. Every hold miss of top-004 is
gone at both corners, and so are the files' own input setup misses except
three (``u_scoreboard2`` and ``u_scoreboard3`` ``wen_in`` and ``ren_in``, down
to -54.7 ps).

What still fails setup at SS falls in three groups, each with its cause:

* The credit loop. Channel 3's ``sector_credit`` (428 ps from its clock pin in
  the view) passes the grant arbiter, and the grant then reaches its own
  credit counts, the scoreboards' grant pointers and the queues' reservation
  counts in the same cycle (``u_grant.credit_count[0][3]`` -91.5 ps,
  ``u_scoreboard0.grant_pointer[2]`` -71.4 ps, ``u_queue2.reserved_count[2]``
  -69.2 ps). The placement spread the scoreboards and queues over the whole
  die: ``u_scoreboard0``'s grant pointer stood at x = 6 um by the west edge,
  250 um from the arbiter, ``u_queue2``'s reservation counts above channel 3,
  and half of ``u_scoreboard2`` in the gap between channels 0 and 1.
* Channel 0's ``sector_data[71]`` into ``u_crossbar.input_data[71]``
  (-97.8 ps), through a chain of 16 ``BUFx2`` cells.
* The scan ports: ``scan_in[23]`` into channel 3 (-41.8 ps) and channels 2
  and 3's PHY chain outputs to their scan pins (-38.9 ps).

Sign-off
--------

``--only slack,electrical`` first, then the whole run
(``signoff run signoff/forktail.toml``). The scan enable slew, every hold miss
at SS and FF in func mode and the shift mode's output hold now pass, and so
do the RTL match (the netlist is of current RTL), the bench (28 of 28),
coverage, mutants, power, routing and DRC (clean on the 10 um windows that
sign-off samples).

============ ==================================================================
Check        Lines from the report
============ ==================================================================
slack        setup/func/SS -88.8 ps (49 ends), output_setup/func/SS -38.9 ps
             (3), hold/shift/FF -0.66 ps (1: ``sched_req_kind[0]`` into a
             request skid slot)
gatesim      0 of 24: from the random starts, queue 0 pops tag 510 at cycle 2
ir           drop/VDD 2.66% (18.6 mV at ``u_queue0.u_regfile3``), drop/VSS
             2.14% (15 mV at ``u_scoreboard1``), against 1.5%
lvs          wells: 416 n-wells reach no tap, at x = 277.5 um in queue 3's
             group
============ ==================================================================

The IR drop fell from 3.37% to 2.66% with the wider M8 and M9 straps. It now
sits at the register files themselves, where each file's 4 or 5 mW passes a
few M5-M6 and M6-M7 via stacks (up to 2.5 mA a stack in the current report).

The untapped wells lie in the middle of queue 3's pin channels. The channels
are now 14.2 um between halos and have a tap at each row end, but the
low-density bands beside the files' pin edges are placement blockages, and
filler cells keep out of them, so each row's n-well breaks twice and its
middle reaches no tap.

The gate-level runs fail at cycle 2 from the random starts, before the
synchronized reset has reached the consumer ports: the bench takes the pop of
a random state as a real pop. The runs on the RTL pass.
