top-002: crossbar region of two partition widths
================================================

The crossbar's placement region was widened from 60 um to 199 um (x 123 to
322 um), between the scoreboard row and the notch. Everything else was as in
top-001.

Global routing still failed, with 7,522 tracks of overflow, 4,365 of them on
M6. The crossbar region was clear. The overflow now lay in the band of the
queue register files along the north edge (y 90 to 123 um), and 2,953 of the
congested edges carried ``cons_data`` nets. The consumer pins were spread
over each queue's whole group of four files, and the files block M2 and M4,
so every ``cons_data`` net had to run sideways over the files on M6 from the
output stage in the pin channels.

================================ ============ ============
Figure                           top-001      top-002
================================ ============ ============
Overflow, global route           22,686       7,522
Overflow on M6                   9,552        4,365
Setup WNS, core_clk, SS (CTS)    -31.6 ps     -152.9 ps
Setup TNS, SS (CTS, flow)        -427 ps      -3,786 ps
Hold, both corners (CTS, flow)   +10.0 ps     +3.3 ps
================================ ============ ============

Setup got worse on the same path family: ``sector_credit`` of channel 3, at
the east end, through the grant arbiter in the middle to
``u_scoreboard0.grant_pointer`` by the west edge, about 365 um in one cycle
behind the partition's own 477 ps from clock to ``sector_credit``. The
paths out of those registers have 59 to 206 ps to spare, which is too little
to move their clocks by 150 ps.

The next run placed each queue's 269 consumer pins over the two pin channels
of its group, so that the nets leave the output stage straight up on M5 and
M7.
