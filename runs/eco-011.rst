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
(``cells_moved`` = 0). This is the layout of release 1.2; the whole sign-off
run and the project's checks on it are in the release record.
