ch-008: LVT clock tree, sign-off clean
======================================

This run built the clock tree of LVT buffers and otherwise kept the settings
of ch-007. It reached the GDS, the views and the sign-off run
(``--only timing,layout,decks,logic``), in which all 20 checks that ran
passed (``SIGNOFF PARTIAL``, because the function and project groups were
left out).

================================ ============= =============
Figure (sign-off)                ch-006        ch-008
================================ ============= =============
Setup WNS, func, SS              +13.1 ps      +20.9 ps
Setup WNS, func, FF              +61.2 ps      +73.1 ps
Hold, func, FF                   +6.0 ps       +12.4 ps
Hold, shift, FF                  -51.1 ps      +12.6 ps
Port register offset from mean   50.2 ps       35.9 ps
Clock slew at TT                 49.5 ps       33.1 ps
Supply drop, VDD                 0.514%        0.227%
Router violations                0             0
Cell area                        3,009 um2     3,085 um2
Utilization                      65.5%         67.2%
================================ ============= =============

The flow's own final timing read +29.7 ps of setup at SS and +12.8 ps of hold
at FF, against sign-off's +20.9 and +12.4 ps. The mean PHY clock insertion
at SS was 247 ps (``dqa_clk``) and 242 ps (``dqb_clk``), the core clock's
100 ps.

The RTL changed after this run (the clock multiplexer wrapper is now built
of kit cells), so ch-009 starts again from synthesis.
