top-004: register files on the track grid, first routed top
===========================================================

Two faults of top-003 were mended, and the top routed with no violation.

* Channel 3's PHY pins stand 0.2 um above the notch edge. The router takes
  the area outside the L outline for an obstruction, and pins that ended on
  the notch edge broke the M5 end-of-line rule against it (596 markers).
* Every register file now stands on the 48 nm track grid. The scoreboard
  files 1 and 2 stood off it (x = 35.0 and 58.48 um), and the router could
  not reach their M4 pins without spacing faults to fixed shapes (279
  markers, ``Fixed Spacing`` on M4). The back-to-back queue files move
  apart by up to one track to stay on the grid.

The netlist is that of the committed RTL before the in-flight list retired
two entries a cycle (43,514 cells, of which 43,484 are logic cells without
buffers and ties, against the size limit of 54,000).

============================================ ==================
Figure                                       top-004
============================================ ==================
Overflow, global route (15% held back)       1,966 tracks
Detailed route, violations by round          10,922, 5,870, 4,559, 3,262, 705, 89, 0
Wire length, routed                          1,096,984 um
Filler cells                                 70,326
============================================ ==================

Timing of the routed top, from the extracted parasitics, one corner a
session (``make top-final-report``):

==================================== ============== ==============
Figure                               SS             FF
==================================== ============== ==============
Setup, core_clk                      -85.5 ps (75)  +260.5 ps
Setup, scan outputs (800 ps bound)   -106.5 ps (9)  +301.5 ps
Hold, core_clk                       -23.8 ps       -0.7 ps (1)
                                     (1,018)
Top registers, mean insertion        483 ps         284 ps
Top registers, spread                59 ps          37 ps
Skew across the hierarchy            59 ps          49 ps
Partition pins, lead                 87 to 102 ps   47 to 83 ps
Register files, lead                 142 ps         83 ps
PHY clocks, partition pin            27 to 31 ps    13 to 15 ps
PHY clocks, registers                178 to 297 ps  100 to 164 ps
==================================== ============== ==============

The register files' branches came out about 30 ps faster once routed than
the placement estimate that set their delay cells, so the files lead by
142 ps at SS against the 100 to 120 ps wanted. Their read data then reaches
the output stages and the scoreboard registers too early: every hold miss
at SS runs from a file's ``rdata_out`` (196 ps from ``rclk``) to a register
clocked 210 ps later, for example ``u_queue2.u_regfile0.u_macro`` to
``u_queue2.u_output_stage.skid_slots[0].entry[8]`` at -23.8 ps. The last
repeater of each branch also drives up to 60 um of wire to the clock pins,
which leaves a slew of 100 ps at ``rclk``.

The worst setup misses at SS are the register files' own inputs
(``wen_in``, ``ren_in`` and ``wdata_in`` of the scoreboard files, down to
-85.5 ps), which lose the same early clock, then the credit loop
(``sector_credit`` through the grant arbiter to
``u_scoreboard0.grant_pointer`` by the west edge, -50.0 ps). The scan
outputs of channels 2 and 3 miss their 800 ps bound by up to 106.5 ps: they
carry the partition's own 495 ps from its PHY clock and then cross 350 um to
the west-edge scan pins. A register-file lead back at 110 ps would recover
most of the first group and the hold misses together.

The project's checks on the routed DEF:

* ``make checks-targets``: channels pass (widest 9.50 um, channel 2 to 3
  9.46 um over 8.64 um), routing layers pass (none above M7), SLVT 0%. Pin
  sides fail: the 298 pins of channel 3 stand 0.2 um inside the notch edge
  and count as inside.
* ``make checks-gray GRAY_LEVEL=top``: all 24 buses pass at both corners
  (worst 266.8 ps and 54.0 ps of skew at SS).

Sign-off
--------

The whole run (``signoff run signoff/forktail.toml -D top_build=build/top2
--out build/signoff_top``) ran after the partition's own whole run, which
ended in FAIL on the ``kill_burst`` bench run and its coverage, mutants and
gate-level runs, and on a missing ``runs/signoff.csv`` row.

Passed: lock, design, size, placement, structure, grid, crossings, bench
(27 of 27), macros, coverage, equiv, parasitics, corners, routing (no
router marker, no open, short or wire outside the die, nothing above M7),
mutants, power, drc (clean on the 10 um windows that sign-off samples).

Failed:

============ ==================================================================
Check        Lines from the report
============ ==================================================================
slack        setup/func/SS -91.4 ps (69 ends), output_setup/func/SS -107.6 ps
             (8), hold/func/SS -28.5 ps (1,218), hold/func/FF -4.1 ps (5),
             hold/shift at every corner (-67.4 ps at SS, 1,220 ends),
             output_hold/shift at SS and FF (-114.0 ps)
electrical   slew at every corner and mode, 583 pins over at SS, worst
             ``u_channel0/scan_en`` 1.625 ns against 0.284 ns
gatesim      0 of 22: from the random starts, queue 0 pops tag 111 at cycle 2
lvs          wells: 416 n-wells reach no tap, in the files' pin channels
ir           drop/VDD 3.37%, drop/VSS 3.10% against 1.5%
rtl          registers: 1,712 of 15,283 differ, all in ``u_scoreboard*``
============ ==================================================================

The RTL failure is not a fault of the layout: commit 89f8e6b changed the
retry scoreboard's retirement while the run was being laid out, and
sign-off compared the netlist of the earlier commit with the new RTL.

When this record was written the run was still in its timing audit of the
functional and shift modes at SS, after 55 minutes, so clocks, sdc,
constrained, exceptions, levels and record had not reported. Levels cannot
pass while the partition's own run fails.
