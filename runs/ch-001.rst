ch-001: first clock tree
========================

The first clock tree bounded skew at 50 ps, priced clock wires as M5 and read
the functional constraints again behind the tree before repairing setup and
hold at both corners with margins of 10 ps (setup) and 12 ps (hold). It
stopped after the clock tree stage, because the lane inputs missed setup at
the slow corner.

Setup
-----

All 258 failing endpoints are the lane group capture registers
(``dqa_data_held``, ``dqb_data_held`` and both ``valid_held``). The worst
path at SS::

    500.00  500.00   clock dqb_clk (fall edge)
    306.45  806.45   clock network delay (propagated)
    350.00 1156.45 ^ input external delay
     11.41 1167.87 ^ dqb_data[59] (in)
     30.14 1198.00 ^ input232/Y (BUFx6f_ASAP7_75t_L)
      3.84 1201.84 ^ dqb_data_held[59]$_DFF_P_/D (SDFHx1_ASAP7_75t_R)
   1000.00 1000.00   clock dqb_clk (rise edge)
    241.28 1241.28   clock network delay (propagated)
    -30.00 1211.28   clock uncertainty
    -28.89 1182.39   library setup time
                      -19.45   slack (VIOLATED)

The input budget counts from the mean clock arrival, so the launch is the
falling edge at the reference register with the late derate (306 ps) and the
capture is the rising edge at the capture register with the early one
(241 ps). About 28 ps of the 65 ps between them is the 5% derate on each
side of a 270 ps tree, about 16 ps is the slower falling edge, and the rest is
the capture registers sitting earlier in the tree than the gated storage,
which makes up most of the mean. The data path itself is 45 ps.

The fix, in ``flow/read_channel/cts_repair.tcl``, puts one delay buffer on
each leaf net of the capture registers behind the tree, which clocks them
about 35 ps after the rest of their tree. Sign-off allows a port register
50 ps from the mean at a 1 ns period. The hold margin came down to 10 ps at
the same time (see below).

Hold
----

Hold repair at FF added 2,733 buffers and stopped at its buffer limit. Of
these, 2,720 sit in front of a scan input (``SI``), where each flop's ``QN``
meets the next one's ``SI`` with almost no wire. Before repair the scan inputs
had this hold slack at FF:

============== ==========
Slack (ps)     Endpoints
============== ==========
below 0        6
0 to 5         188
5 to 10        2,460
10 to 15       720
15 and more    1,905
============== ==========

A margin just above 5 ps would pad a few hundred scan inputs, but the top's
flat timing reads hold inside a partition 4 to 6 ps worse than the partition
alone, so the margin must exceed that.

Figures
-------

=========================== ================= ==================
Figure                      ch-001            ch-002 (capture delay)
=========================== ================= ==================
Setup WNS at SS             -19.5 ps          +4.8 ps
Setup TNS at SS             -1,642 ps         0
Hold at FF                  +8.6 ps           +9.3 ps
Hold buffers                2,733             2,706
PHY clock insertion at SS   300 ps (dqa)      304 ps (dqa)
=========================== ================= ==================

Nothing beyond the clock tree stage was run.
