eco-006 and eco-007: isolation buffers in place, crowded start nets
===================================================================

Both runs started from a fresh rebuild of release 1.1's top on a new
machine, whose netlist and DEF were rebuilt from the committed files (run
top-022's flow at 8 threads). Each took under 6 minutes from the start
database to the routed database, on 8 threads.

eco-006
-------

Each of the 219 start nets that feed the new cones got its isolation buffer
(``eco_tap_<k>``) where the replaced cone had taken the net, or beside the
driver, and kept it there while the other new cells were placed. One buffer
was legalized 12.5 um from its place. The run then stopped with a script
error in the last repair step (a timing path's pins were read by a property
that the timer does not have), before fill and the database were written.
What the log showed before that decided the next run. After routing, the
flow's extraction read a worst setup slack of -8.25 ps (-15.3 ps in total
over three endpoints) and hold of -0.40 ps, with 8 pins past their slew or
load limit. The repair on extracted wires kept one round, which brought hold
to +5.94 ps and left setup and the 8 pins as they were. The worst pin was
``u_intake.lanes[2].u_skid._029_/C1``, 5% over its slew limit.

The three setup misses and the eight slew misses lie on start nets and
start gates, which the repair may not touch. The isolation buffers did not
take them away.

eco-007
-------

The last repair step was mended and now opens to buffering every start net
on a path that misses setup and every start net past a slew or load limit,
with the start cells still fixed in place and size. It cleared the slew
misses and two of the three setup misses. One stayed, at -7.78 ps, with
hold at +5.94 ps and no pin past a limit.

The path is a start path, from ``u_intake.lanes[0].u_skid.slots[0].packet[47]``
to ``u_scoreboard0.outstanding[4]``, which had +1.2 ps in top-022 by the
same extraction (the worst path of release 1.1's flat timing). A timing
session on both databases with the flow's extraction showed the whole loss
on one net, between ``rebuffer148136`` and ``rebuffer148137``:

================================= ========== ==========
Figure                            top-022    eco-007
================================= ========== ==========
Load of ``rebuffer148136/Y``      8.5 fF     9.6 fF
Wire of that net                  45.8 um    46.8 um
Delay of the two inverters        140.4 ps   149.4 ps
Slack at ``outstanding[4]``       +1.2 ps    -7.8 ps
================================= ========== ==========

None of that net's pins changed. The detailed router drew it again while it
cleared violations around the new wires: 2,742 start nets have a wire of a
new length after the ECO, where the script dropped the wires of 1,607. The
net is short and its driver is fixed in size, so a buffer on it only adds
delay.

Decision: in the last repair step, also open the start gates on those paths
to sizing. A gate that gets a new size is listed as resized, and every start
cell whose size stays must stay where it was; the script now reports any
that moved.
