top-012: scan ports by their chains, crossbar inputs by their pins, repair on the global routes
===============================================================================================

This run laid out commit 3268d61 on 8 threads, against the partition of
ch-011: the retimed grant and queue count, the scan ports on the edges
nearest their chains with the chains stitched after a first placement, the
crossbar's input registers bound beside each channel's sector pins, unit
names kept through synthesis, the repair's crosstalk buffering off and the
repair on the global routes run again.

==================================== ============== ==============
Figure                               top-009        top-012
==================================== ============== ==============
Setup, core_clk, SS (flow)           -84.6 ps (63)  +32.1 ps
Setup, scan ports, SS (flow)         -41.8 ps (5)   +100.6 ps
Hold, core_clk, FF (flow)            +3.9 ps        +3.0 ps
Skew across the hierarchy, SS        55.7 ps        74.2 ps
Register files, lead, SS / FF        86 / 68 ps     98 / 72 ps
Overflow, global route               1,485 tracks   446 (332 on M6)
Detailed route, rounds to 0          17             10
Cell area of the top's own cells     11,372 um2     10,812 um2
==================================== ============== ==============

Sign-off's slack and electrical checks (``--only slack,electrical,ir``):
every setup item passes, with setup at SS +41.6 ps in func mode, and the
scan outputs meet their 800 ps bound. Electrical passes 13 of 13.

============ ==================================================================
Check        Lines from the report
============ ==================================================================
slack        hold/shift/FF -1.7 ps, ``scan_in[25]`` to
             ``u_queue0.u_output_stage.skid_count[1]/SI``, 1 of 34,459 ends
ir           drop/VDD 2.68% (18.8 mV at ``u_queue0.u_regfile3``), drop/VSS
             2.15% (15 mV at ``u_scoreboard1``), the grid of top-009
============ ==================================================================

The repair on the global routes found 90 setup misses (-96.6 ps), which it
closed, and 5,944 hold misses down to -92.8 ps on paths inside the top, such
as ``u_scoreboard2.entries[13].word[38]`` and the crossbar's input registers,
for which it added 8,590 hold buffers. The routed top has no such misses at
sign-off. Loading the constraints with the tree built did not change that
count, so the cause is not the port budgets; it was not found.

The next run (top-013) adds hold repair in both modes to the ECO stage.
