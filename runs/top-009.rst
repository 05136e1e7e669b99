top-009: top-006 with the ECO stage, whole sign-off
===================================================

This run is the committed flow from synthesis on 8 threads: top-006's layout,
which it reproduced to the picosecond before the ECO (-97.82 ps at SS), then
the ECO stage on the extracted wires (eight cells resized, nine nets routed
again) and the rows filled again with the pin-edge bands removed.

==================================== ============== ==============
Figure                               SS             FF
==================================== ============== ==============
Setup, core_clk (flow)               -84.6 ps (63)  +267.0 ps
Setup, scan ports (flow)             -41.8 ps (5)   +328.8 ps
Hold, core_clk (flow)                +17.2 ps       +3.9 ps
Skew across the hierarchy            55.7 ps        51.7 ps
Insertion across the hierarchy       415.9 to       238.4 to
                                     471.6 ps       290.1 ps
Register files, lead                 86.2 ps        68.4 ps
==================================== ============== ==============

Sign-off
--------

The whole run (``signoff run signoff/forktail.toml -D top_build=build/top_eco``)
ran beside top-006's and took 100 minutes, most of it in the timing audit.
Every n-well now reaches a tap, so LVS passes (its only failure was the
pending row of the wells, since removed), and 24 checks pass: among them the
bench, coverage, mutants, equivalence, RTL match, crossings, electrical,
clocks, sdc, constrained, exceptions, routing, power (149.7 mW) and DRC
(clean on the 10 um windows that sign-off samples).

============ ==================================================================
Check        Lines from the report
============ ==================================================================
slack        setup/func/SS -81.4 ps (53 ends, 1.466 ns in all),
             output_setup/func/SS -39.2 ps (4), hold/shift/FF -1.2 ps (4, the
             scheduler inputs into the request skids)
gatesim      0 of 24: from the random starts, queue 0 pops a tag at cycle 2
ir           drop/VDD 2.66% (18.6 mV at ``u_queue0.u_regfile3``), drop/VSS
             2.14% (15 mV at ``u_scoreboard1``), against 1.5%
============ ==================================================================

``levels`` stayed open while the partition's latest whole run, which
compiled a bench in the middle of an edit, read FAIL. After the partition's
whole run ended in SIGNOFF PASS, ``--only levels`` on this layout passes.
``record`` stays open while the top has no passing run to record.

The project's checks on this layout:

* ``make checks-targets``: channels (widest 9.50 um), routing layers (none
  above M7), pin sides and SLVT (0 of 73,724 cells) pass.
* ``make checks-gray GRAY_LEVEL=top``: all 24 buses pass at both corners,
  worst bit 236.2 ps and worst skew 36.3 ps at SS.
* ``make checks-scan-top``: 36,491 flops on 28 chains shift their pattern.
* ``make checks-flat-timing``: func FF passes. Func SS fails setup at
  -126.5 ps on 68 endpoints, the scan inputs into channel 3's first flops
  within their 800 ps bound and the core paths that sign-off lists. Shift
  mode fails hold on 280 endpoints at SS and 766 at FF, of which 280 and 435
  run between a partition's core_clk and scan_clk trees, which one scan
  clock drives in the flat view, and the rest from top inputs whose port
  reference in the flat view is a partition register.

Open, with cause:

* Setup at SS, the credit loop (see top-006), which the ECO cannot reach.
* The IR drop sits at the register files, where each file's 4 or 5 mW
  passes a few M5-M6 and M6-M7 via stacks. A denser grid over the files is
  the next step; it was not tried.
* The gate-level runs failed because the bench took a pop from the random
  start state, before the reset had reached the consumer ports, as a real
  pop. With the bench taking handshakes only once the first reset has
  reached the ports, ``--only lock,design,bench,gatesim`` on this layout
  passes all 24 gate-level items.
