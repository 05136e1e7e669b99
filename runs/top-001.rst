top-001: macro clock branches and a crossbar region of 60 um
============================================================

This is the first pass of the top past placement, on the revised RTL
(reissue lists, clock gates, registered ``flush_active``), with channel 3
moved west to the notch corner and the top's 15,355 flops swapped for scan
flops and stitched into chains 24 to 27.

Clock tree
----------

Two ways of clocking the partitions and register files ahead of the top's
registers were tried before this run and dropped.

* Left on the core clock net behind a buffer of their own, the macro pins
  were traced through that buffer and built into the register tree. The
  registers came out at 562 ps (SS, late), the partition pins at 410 ps and
  the register files at 518 ps, so the files led by 44 ps against the 100 to
  120 ps wanted.
* Hung after the tree on the tree net that gave each the wanted arrival, the
  early nets chosen lay up to 300 um away. Their long stubs slowed the upper
  tree, and the registers moved from 407 ps to 634 ps.

The tree is now built for the registers and clock gates alone, with the 44
macro clock pins taken off the net first. After the tree, each register file
and partition gets a branch of its own from one buffer beside the clock mux,
with a repeater every 60 um and delay cells at its start until it leads the
registers by 105 ps (partitions) or 115 ps (register files) at SS. Where a
far branch could not lead by that much, the register tree took delay cells
behind the root first (five here, 23 ps each).

======================================= ============ ============
Clock figure (CTS database)             SS           FF
======================================= ============ ============
Top registers, mean insertion           497 ps       297 ps
Top registers, spread                   27 ps        29 ps
Skew across the hierarchy               27 ps        43 ps
Partition pins, lead on top registers   97 to 110 ps 57 to 87 ps
Register files, lead on top registers   111 ps       55 ps
======================================= ============ ============

Routing
-------

Global routing failed with 22,686 tracks of overflow, 9,552 of them on M6.
The overflow gathered in the crossbar's placement region (x 192 to 252 um,
y 64 to 93 um), where the 2,048 input and output wires of the crossbar met
in 60 um.

Timing after the tree and its repair, per corner from the database:

================================ ============ ============
Figure                           SS           FF
================================ ============ ============
Setup, core_clk                  -31.6 ps     (met)
Setup, scan outputs (800 ps)     -55.8 ps     (met)
Hold, core_clk                   +17.4 ps     +8.1 ps
================================ ============ ============

The failing setup paths run from channel 3's ``sector_credit`` through the
grant arbiter to ``u_scoreboard0.grant_pointer`` by the west edge, and from
channels 2 and 3's scan outputs to the west-edge scan pins.

The next run widened the crossbar region to two partition widths.
