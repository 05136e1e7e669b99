top-018: where the hold buffers come from
==========================================

The top's flow of the release (top-017) inserts 8,702 hold buffers in three
repairs, and until this run the cause of most of them was not known. This
run first rebuilt top-017's clock tree and global route stages with the
committed flow and listed, just before each repair, every endpoint within its
10 ps margin at both corners, with its start and end points, the launch and
capture clock arrivals and the data delay. It then classified the buffers of
the routed top-017 by the endpoint that each pads (``make
checks-hold-classes``, on the release layout), timing each endpoint again in
four sessions, func and shift mode at SS and FF, from the extracted routes
and each mode's own constraints, once as routed and once with the hold
buffers' cell delays set to zero.

Buffers of the committed flow
-----------------------------

A buffer counts as needed where its endpoint misses hold without it in some
session, as margin where the endpoint meets hold by 0 to 10 ps without it,
and as not needed where it meets hold by 10 ps or more in all four.

============ ==================== =============== ======= ====== ====== ===== ========
Repair       Start                End             Buffers Needed Margin Not   Worst
============ ==================== =============== ======= ====== ====== ===== ========
tree         partition output     flop D            1,602    908    305   389 func FF
tree         scheduler input      flop D              690    688      1     1 shift SS
tree         flop                 flop SI             115     36     59    20 func FF
tree         register file output flop D               57     21     15    21 shift SS
tree         partition output     scan output          28     28      0     0 shift SS
tree         others                                    41     15      0    26
global route register file output flop D            2,160    169    313 1,678 shift SS
global route partition output     flop D            2,044  1,346    345   353 func FF
global route flop                 consumer output     495      0      0   495 func FF
global route scheduler input      flop D              145    145      0     0 shift SS
global route flop                 flop D              111      0     37    74 func FF
global route flop                 flop SI             103     43     36    24 func FF
ECO          scheduler input      flop D              453    448      4     1 shift SS
ECO          flop                 consumer output     364      0      0   364 func FF
ECO          flop                 flop SI             192     25     45   122 func FF
ECO          partition output     scan output          64     64      0     0 shift FF
ECO          others                                    38     14      8    16
============ ==================== =============== ======= ====== ====== ===== ========

Of 8,702 buffers, 3,950 are needed, 1,168 are margin and 3,584 are not
needed. The census before each repair gives the causes.

* **The global-route estimate of the clock tree.** Its repair saw 2,788
  misses at SS from the register files' read data into the scoreboards'
  in-flight entries, down to -84.9 ps, and 1,032 at FF from the partitions'
  sector outputs into the crossbar, down to -53.4 ps. Against extraction of
  the same layout, the global-route estimate puts the top's register clock
  pins 48.7 ps later at SS on average (4.6 to 74.0 ps), but the register
  files' clock pins only 16.0 ps later and the partitions' 20.7 ps later. The
  placement estimate is 6.1 ps early on average. The extra skew is not in the
  routed tree: the scoreboard entry ``u_scoreboard1.entries[2].word[11]`` is
  clocked at 603 ps at global route and 524 ps once extracted. Without its
  buffers this read path misses by 18 ps on extraction, where the repair saw
  -85 ps and put five buffers on it.
* **The branch delay cells.** The partitions' and files' clock branches are
  delayed by RVT BUFx2 cells, whose delay shrinks 2.2 times from SS to FF,
  against 1.6 for the tree's LVT buffers. A partition that leads by 105 ps at
  SS, as its own 102 ps tree wants, then leads a crossbar register by 128 ps
  at FF, where its own tree takes about 62 ps, and 932 sector outputs missed hold into the
  crossbar by up to 31.9 ps before the repair after the tree.
* **The port budgets' reference register.** A port delay counts from a
  register clock pin that the constraints pick, when they are read, as the
  one nearest the mean arrival. The ECO read them before its extraction, so
  the pick fell on a register clocked 17 ps later at FF than the one picked
  on extracted wires, and consumer outputs that meet hold unaided were padded
  (all 859 buffers on them, in both repairs).
* **The scheduler inputs** land on request skid registers behind clock
  gates, clocked up to 70 ps after the mean arrival at SS, while the input
  budget is 0 ps of hold against the mean. These misses are real in both
  modes (-114 ps at SS in func mode without the buffers).
* **Shift into SI pins** and the partitions' PHY-side scan outputs are real
  in the modes that the table names. The scan outputs are real only in the
  partition's timing view, which is written in func mode, and flat timing
  finds them meeting hold (`make checks-flat-timing`).

Changes in this run
-------------------

This run (8 threads) took the flow of commit 9109de1 with two changes in the
stage after the tree, which land with top-021:

* The branches' delay cells are LVT BUFx2, so that a branch scales from SS
  to FF as the tree does.
* The files lead by 87 ps at the estimate instead of 95 ps, for about 85 ps at
  SS and 51 ps at FF, inside the window that the specification now derives
  (at least 50 ps at FF, at most 90 ps at SS).

It also held the repair on the global routes to setup, which did not work:
that repair mends every hold miss it meets on the way, and inserted 2,164
hold buffers anyway.

=================================== ============== ==============
Figure                              top-017        top-018
=================================== ============== ==============
Hold buffers, tree / route / ECO    2,585 / 5,058  1,806 / 2,164
                                    / 1,111        / 1,186
Hold buffers in the layout          8,702          5,097
Partition outputs into the          932 ends,      681 ends,
crossbar, misses before the tree's  -31.9 ps       -16.5 ps
repair (FF)
Setup at SS, sign-off slack check   +30.3 ps       +35.3 ps
Hold, sign-off slack check          +8.5 ps        +10.0 ps
IR drop, VDD / VSS                  1.46% (VSS)    1.38% / 1.41%
=================================== ============== ==============

Sign-off's slack, electrical and IR checks (``--only
slack,electrical,ir``) pass: 36 of 36 slack items and 13 of 13 electrical
items. The worst IR drop moved from the top row beside
``u_queue2.u_regfile2`` to the scoreboard file ``u_scoreboard1`` itself
(9.88 mV on VSS), still less than 0.1% inside the top's 1.5% share. The other
sign-off checks and the project's checks were not run on this layout.
