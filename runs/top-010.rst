top-010: the grant's bookkeeping retimed, routed
================================================

This run laid out commit ae26838, whose RTL stops channel 3's late credit at
the grant arbiter: the scoreboards follow the grant register and offer the
arbiter two registered entries, and every input of a scoreboard's register
file comes from a flop beside the file. The flow is top-009's. It ran on 4
threads against the partition of ch-011, so its layout is not the one that 8
threads give.

==================================== ============== ==============
Figure                               top-009        top-010
==================================== ============== ==============
Setup, core_clk, SS (flow)           -84.6 ps (63)  -31.4 ps (16)
Setup, scan ports, SS (flow)         -41.8 ps (5)   -30.8 ps (7)
Hold, core_clk, FF (flow)            +3.9 ps        +4.6 ps
Overflow, global route               1,485 tracks   2,426 tracks
Detailed route, rounds to 0          17             10
Cell area of the top's own cells     11,372 um2     11,565 um2
==================================== ============== ==============

The credit loop is gone from the failing paths: no path from a partition's
``sector_credit`` fails at SS. What is left falls in two groups.

* The queue files' read enable, driven by the pop-time check. From
  ``verdict_queue_position[3]`` the compare reaches ``release_head`` at
  923 ps, and four slew buffers then carry it to ``u_queue0.u_regfile2``'s
  ``ren_in`` at 1,276 ps, against a required time of 1,245 ps behind the
  file's 83 ps clock lead (-31.4 ps).
* A queue's reservation count behind the lane arbitration: from
  ``u_intake.lanes[1].u_skid.read_index`` across the die to
  ``u_queue2.reserved_count[6]`` (-30.1 ps), of which the count's own adder
  and compare after the long wire take 160 ps.

The scan outputs of channels 2 and 3 miss their 800 ps bound as in top-009,
which the move of the scan pins addresses.

The next commit (211fef4) takes both groups out of the RTL without changing
the ports' behaviour: the queue files read the pop pointer at every edge,
since the output stage takes only the read after a release, and each queue
counts a reservation from its held copy a cycle late, adding the held bit
where the count is read.

Not run on this layout: sign-off and the project's checks. Overflow rose
from 1,485 to 2,426 tracks (1,401 on M6), yet detailed routing reached zero
violations in 10 rounds against 17.
