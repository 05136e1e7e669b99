top-022: slew repair kept, hold margin behind the partitions
=============================================================

Two runs mended what top-019 left. Run top-021 (8 threads) kept the slew and
load repair on the global routes and replaced only their timing repair, which
cannot be held to setup alone, with nothing. Its repair of slew inserted 173
buffers on 170 nets. Run top-022 then ran the ECO again on top-021's routed
database with one change: the 1,056 registers behind the partitions' outputs
take 17 ps of hold uncertainty in the ECO instead of 10 ps, because sign-off's
own extraction clocks the crossbar's registers about 5 ps later against the
partitions' pins than the flow's extraction does (+2.3 ps at sign-off where
the ECO had left +8.9 ps in top-019).

=================================== ============== ============== ==============
Figure                              top-017        top-019        top-022
=================================== ============== ============== ==============
Hold buffers, tree                  2,585          1,849          1,849
Hold buffers, global route          5,058          0              0
Hold buffers, ECO                   1,111          1,719          2,863
Hold buffers in the layout          8,702          3,568          4,712
Placed cells of the top's own       65,915         60,031         61,348
Cell area of the top's own cells    10,611 um2     10,120 um2     10,223 um2
ECO setup before / after (flow)     +27.5 / +27.4  -6.1 / +3.6    -31.6 / +1.2
Setup at SS, sign-off slack check   +30.3 ps       +12.7 ps       +13.2 ps
Hold at FF, sign-off slack check    +8.5 ps        +2.3 ps        +9.2 ps
Slew at SS, sign-off electrical     pass           6 pins over    pass
=================================== ============== ============== ==============

Sign-off's slack and electrical checks pass (36 of 36 and 13 of 13). The worst
hold at FF is channel 0's sector data into ``u_crossbar.input_data[19]``
(+9.2 ps), next to scheduler inputs into the request skids (+11.0 ps). The
ECO's setup repair starts lower than in top-019 because the slew repair's
buffers moved cells, and it ends at +1.2 ps in the flow's timing, which
sign-off reads as +13.2 ps.

``make checks-hold-classes`` on this layout:

============= ======================= ============= ======= ====== ====== ====== =========
Repair        Start                   End           Buffers Needed Margin Not    Worst
============= ======================= ============= ======= ====== ====== ====== =========
tree          partition output        flop D            932    303    113    516 func FF
tree          scheduler input         flop D            671    669      0      2 shift SS
tree          flop                    flop SI           123     38     66     19 func FF
tree          partition output        scan output        78     78      0      0 shift FF
tree          port scan_in            flop SI            18     18      0      0 shift SS
tree          others                                     27      0      2     25
ECO           partition output        flop D          2,042    583    327  1,132 func FF
ECO           scheduler input         flop D            415    412      0      3 shift SS
ECO           flop                    flop SI           283     53     86    144 func FF
ECO           port scan_in            flop SI            10     10      0      0 shift SS
ECO           partition output        scan output         6      6      0      0 shift FF
ECO           others                                    107      0     55     52
============= ======================= ============= ======= ====== ====== ====== =========

Of 4,712 buffers, 2,170 are needed, 649 are margin and 1,893 are not needed
by the flow's own extraction. The 1,132 unneeded ones on the partitions'
outputs are the 7 ps of extra margin, which the flow's extraction does not
see and sign-off's does. Every large class is real in func or shift mode.
The rows under "others" (134 buffers) are classes without a needed buffer:
flops into D pins (66), the scan inputs into partition pins (30), the
register files' read data (26) and the files' write data (9), and the
consumers' ready inputs (3). They come from the tree's repair on placement
estimates and from the ECO's two-corner session, and they stay in the layout.

Sign-off's IR check reads 1.37% on VDD and 1.42% on VSS (9.91 mV), at the
scoreboard file ``u_scoreboard1`` itself, against the 1.40% that keeps 0.1%
of the top's share free. The next run changes the grid over the scoreboard
files. The other sign-off checks were not run on this layout.
