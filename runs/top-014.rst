top-014: the ECO mends hold in both modes, the layout of the whole sign-off run
===============================================================================

This run is top-012's layout through the ECO stage of commit 5b94ae4, on 8
threads: after its setup repair on the extracted wires, the stage lifts the
functional constraints' hold exception on the scan ports, times the ports'
hold in shift mode against ``scan_clk``, gives the scan inputs 25 ps more
hold to mend, and repairs hold with an 8 ps margin. It added 257 hold
buffers, rerouted 1,015 nets, and the router reached zero violations.

==================================== ============== ============== ==============
Figure                               top-009        top-012        top-014
==================================== ============== ============== ==============
Setup at SS, sign-off                -81.4 ps (53)  +41.6 ps       +41.9 ps
Scan outputs' 800 ps bound, SS       -39.2 ps (4)   +103.8 ps      +31.7 ps
Hold at FF, func, sign-off           +3.2 ps        +2.5 ps        +11.4 ps
Hold at FF, shift, sign-off          -1.2 ps (4)    -1.7 ps (1)    +11.4 ps
Skew across the hierarchy, SS        55.7 ps        74.2 ps        74.3 ps
Register files, lead, SS / FF        86 / 68 ps     98 / 72 ps     98 / 72 ps
Cell area of the top's own cells     11,372 um2     10,812 um2     10,822 um2
==================================== ============== ============== ==============

The project's checks on this layout:

* ``make checks-targets``: routing layers (none above M7), pin sides (0 of
  2,582 pins off their edge), channels (widest 9.50 um) and SLVT (0 of
  67,747 cells) pass.
* ``make checks-gray GRAY_LEVEL=top``: all 24 buses pass at both corners,
  worst bit 236.2 ps and worst skew 36.3 ps at SS.
* ``make checks-scan-top``: 36,771 flops on 28 chains shift their pattern.
* ``make checks-flat-timing``: func mode passes at both corners (setup
  +30.1 ps at SS, hold +11.9 ps at FF). Shift mode passes at SS, with 2 D
  pins of chain flops set aside, and fails at FF on one path: ``scan_in[20]``
  into ``u_channel3/u_buffer_edc.g_entry[4].word[12]/SI`` at -3.1 ps. Sign-off
  times that input against the partition's timing view, where it passes, and
  the ECO's hold repair sees only that view. 58 D pins of chain flops are set
  aside at FF, with the chain simulation as evidence.

Sign-off
--------

The whole run (``signoff run signoff/forktail.toml`` at commit 2f3b6d7, 84
minutes) ends in SIGNOFF OPEN: 28 checks pass, and only ``ir`` and
``record`` are open, both on the pending list. It is the first whole run of
the top in which every timing check passes.

============ ==================================================================
Check        Lines from the report
============ ==================================================================
slack        36 of 36 items pass: setup at SS +41.9 ps, the scan outputs
             +31.7 ps within their 800 ps bound, hold +11.4 ps at worst over
             both modes and corners
ir           drop/VDD 2.68% (18.7 mV at ``u_queue0.u_regfile3``), drop/VSS
             2.15% (15 mV at ``u_scoreboard1``), against 1.5%
goals        2 of 2, the outline 55,104 um2 within its 55,104.1
power        150.4 mW with the workload's activity
others       lvs, drc (on the 10 um windows that sign-off samples),
             routing, gatesim (24 of 24), bench (28 of 28), coverage,
             mutants, equiv, rtl, crossings, levels, clocks, sdc,
             constrained and exceptions pass
============ ==================================================================

Open, with cause: the IR drop sits at the register files, where each file's
4 or 5 mW passes a few M5-M6 and M6-M7 via stacks. A grid over the files at
the pitch of their supply pins was being tried in runs of its own and is not
in this layout. The flat timing check's one miss in shift mode is listed in
``signoff/pending``.
