ch-010: port buffers beneath their pins
=======================================

With every port buffer held beneath its pin through global placement, the
global route met capacity everywhere, before and after its repair, and
detailed routing finished without violations. All 20 sign-off checks that
ran passed (``--only timing,layout,decks,logic``). This is the database that
the views and the top are built from.

=================================== ============= =============
Figure                              ch-008        ch-010
=================================== ============= =============
Overflow, global route / repair     0 / 0         0 / 0
Wire length, routed                 79,300 um     82,603 um
Setup WNS, func, SS (sign-off)      +20.9 ps      +30.6 ps
Setup WNS, func, TT (sign-off)      +59.1 ps      +58.6 ps
Setup WNS, func, FF (sign-off)      +73.1 ps      +70.9 ps
Setup WNS, shift, SS (sign-off)     +127.0 ps     +107.5 ps
Hold, func, FF (sign-off)           +12.4 ps      +11.5 ps
Hold, func, SS (sign-off)           +44.0 ps      +43.0 ps
Port register offset from mean      35.9 ps       43.7 ps
Clock slew at TT                    33.1 ps       53.8 ps
Supply drop, VDD                    0.227%        0.407%
Cell area                           3,085 um2     3,055 um2
Utilization                         67.2%         66.5%
=================================== ============= =============

The clock figures of the routed partition, from the flow's final timing
(midway between early and late arrival, at the registers):

=========== ============== ============== ============== ==============
Clock       Mean at SS     Spread at SS   Mean at FF     Spread at FF
=========== ============== ============== ============== ==============
core_clk    102 ps         5 ps           63 ps          5 ps
dqa_clk     225 ps         44 ps          129 ps         22 ps
dqb_clk     224 ps         54 ps          127 ps         28 ps
edc_clk     157 ps         11 ps          90 ps          7 ps
=========== ============== ============== ============== ==============

The spread of the lane clocks is mostly the capture registers' deliberate
delay (ch-001). The worst port register sits 43.6 ps after the mean of
``dqb_clk`` at SS, against sign-off's 50 ps, and the worst clock slew (53.8 ps
at TT, against 60 ps) is at the same registers, behind their delay buffers.

A last pass from placement, after a comment change in ``regions.tcl``,
reproduced the routed DEF and netlist bit for bit, and sign-off on it gave the
same figures.

Not run: the function group (bench, gate simulation, coverage, mutants),
which waits for the top's bench, and the project group. The DRC deck ran on
36 of the die's 50 windows, and the logic proof left 11 of 16,177 compare
points to 20,000 random cycles.
