top-011: queue files and count off the late signals, routed
===========================================================

This run laid out commit 211fef4 on top-009's flow, 4 threads, against the
partition of ch-011. Against top-010 the queue files read the pop pointer at
every edge, and each queue counts a reservation from its held copy.

==================================== ============== ==============
Figure                               top-010        top-011
==================================== ============== ==============
Setup, core_clk, SS (flow)           -31.4 ps (16)  -5.5 ps (1)
Setup, scan ports, SS (flow)         -30.8 ps (7)   -7.5 ps (1)
Hold, core_clk, FF (flow)            +4.6 ps        +3.5 ps
Overflow, global route               2,426 tracks   1,575 tracks
Detailed route, rounds to 0          10             9
Cell area of the top's own cells     11,565 um2     11,501 um2
==================================== ============== ==============

Both of top-010's groups are gone. The one core path left runs from
``u_queue2.reserve_space_reg`` to the lane arbitration's
``u_intake.queues[2].priority_lane[1]`` and back: 17 buffers carry it across
the die twice, because the placement still spreads the intake and the queue
logic apart (-5.5 ps). The scan output ``scan_out[18]`` misses its 800 ps
bound by 7.5 ps, with the scan ports still on the west edge.

Not run on this layout: sign-off and the project's checks. The next run takes
the scan ports to the edges nearest their chains and stitches the chains
after a first placement.
