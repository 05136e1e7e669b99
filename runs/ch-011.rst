ch-011: chains end at the scan ports, credit budget for the top, signed off
==========================================================================

The top's placement put channel 3's scan outputs 125 ps past their 800 ps
bound on the way to the west-edge scan pins, and its credit loop 71 ps short.
Two changes of the partition followed, and the partition was built again from
synthesis with the flow of ch-010.

* Each scan chain now ends at its flop nearest the scan ports, which the pin
  order puts at the middle of the north edge. The PHY chains had ended in the
  lane storage, deep in the south half.
* The output budget of ``sector_credit`` went from 550 to 600 ps, so that the
  top keeps 50 ps more of the cycle for the 350 um from channel 3 to the
  westmost scoreboard.

=================================== ============= =============
Figure                              ch-010        ch-011
=================================== ============= =============
Chain ends from the scan ports      not measured  1.6 to 26.7 um
``scan_out[1]`` in the slow view    430 to 576 ps 351 to 388 ps
``sector_credit`` in the slow view  463 ps        428 ps (at the top)
Setup WNS, func, SS (flow)          +30.5 ps      +22.5 ps
Hold, func, FF (flow)               +12.1 ps      +13.0 ps
Setup, sign-off                     +30.6 ps      +27.9 ps
Hold, sign-off                      +11.5 ps      +12.5 ps
Cell area (sign-off)                3,055 um2     3,076 um2
Power, ``test=workload``            7.4 mW        7.43 mW
Overflow, global route / repair     0 / 0         0 / 0
DRC, detailed route                 0             0
=================================== ============= =============

``scan_out[0]`` (the ``dqa`` chain) gained little (386 to 423 ps), because its
nearest flop stands 26 um from the ports and ``dqa_clk`` reaches the lane
registers 234 ps after the pin.

Sign-off
--------

The whole run (``signoff run signoff/read_channel.toml --record``) passed all
26 checks that apply and wrote the partition's row of ``runs/signoff.csv``.
Its only failure was the pending row of that very record, which was then
removed::

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row read_channel:record: remove the row
            note: 14 figures were written to runs/signoff.csv, not compared

A second whole run, started while the bench was being changed, failed
``gatesim`` on ``test=config`` from every start, because it compiled a
half-edited bench. That run does not count. The third, on the committed bench
that keeps the scheduler's 5-cycle spacing, ended in SIGNOFF PASS with all
27 checks that apply, the record among them::

    PASS  gatesim      24 of 24 items passed, 720 s
    PASS  ir           2 of 2 items passed, 791 s
    PASS  mutants      2 of 2 items passed, 813 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS read_channel: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults

Its IR drop is 0.24% on each rail, and DRC is clean on the 36 of the die's
50 10 um windows that sign-off samples.

Not run on this layout: the 40,000-cycle drift run, which simulates the RTL.
