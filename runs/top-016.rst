top-016: the committed flow with the new grid, stopped at one slew miss
======================================================================

This run built commit 8371b51 from an empty build folder on 8 threads: the
partition, then the top with the grid over the register files (top-015) and
an ECO that pads the scan inputs of each partition's PHY-side chains with
three buffers. The partition's whole run on the same build ends in SIGNOFF
PASS with the figures of ch-011.

The padding answers the one flat-timing miss of top-014. A partition's views
are written in functional mode, where its scan inputs 0 to 2 are timed
against their recovered clocks. In shift mode those flops take the
partition's own `scan_clk` through its clock mux, which no view carries, so
sign-off's top read +206 ps of hold on `scan_in[20]` while flat timing read
-3.1 ps. The core-side chains take `core_clk`, which the top's mux drives
from `scan_clk`, so their views hold in both modes.

================================== ============== ==============
Figure                             top-014        top-016
================================== ============== ==============
Setup at SS, sign-off              +41.9 ps       +21.6 ps
Hold at FF, sign-off, both modes   +11.4 ps       +9.6 ps
IR drop, VDD / VSS, sign-off       2.68% / 2.15%  1.45% / 1.45%
Flat timing, shift hold at FF      -3.1 ps        +0.1 ps (pass)
Flat timing, shift hold at SS      +2.7 ps        +3.0 ps
Overflow after global route        446 tracks     312 tracks
ECO hold buffers                   257            435
================================== ============== ==============

`make checks-flat-timing` passes in both modes at both corners. Its worst
counted shift endpoint at FF is now a synchronizer inside channel 3
(`u_buffer_a.u_read_pointer_sync.stage1[0]`, +0.1 ps), on a path between the
partition's own two trees. `make checks-targets` and `make checks-gray
GRAY_LEVEL=top` pass.

The whole sign-off run was stopped after 16 checks, because `electrical`
failed. Two of the ECO's hold buffers were HB1xp67 cells, which the flow's
other stages bar, driving output ports (`cons_tag[15]`, `cons_data[897]`)
and their 10 fF load:

    fail slew/func/SS: 3 pins over; worst hold162642/Y 0.5223 ns (at most 0.32)

The ECO script read the constraints but never applied the flow's list of
cells not to use, so its hold repair could take any buffer. The next run
applies it. The 15 other checks that had ended (among them slack, lvs,
bench, power, crossings and equiv) passed.
