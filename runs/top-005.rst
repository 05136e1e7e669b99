top-005: the top on the two-entry retirement, stopped in detailed route
=======================================================================

This run repeated top-004's flow on the committed RTL with the retry
scoreboard retiring two entries a cycle (commit 89f8e6b): 43,695 cells, of
which 43,665 are logic cells without buffers and ties.

============================================ ==================
Figure                                       top-005
============================================ ==================
Setup WNS after the tree (flow, both)        -206.1 ps
Setup TNS after the tree (flow, both)        -2,418 ps
Hold after the tree (flow, both)             +10.0 ps
Overflow, global route                       2,482 tracks
Detailed route, violations                   10 rounds, 237 to 329,
                                             not falling
============================================ ==================

The router was stopped after ten rounds. The 256 markers of the last
report lie in the gap between queue groups 2 and 3 (x 240 to 280 um,
y 90 to 110 um), the spot that stayed crowded in every run since top-003.
The gaps between queue groups need room kept free of cells, which the
partial blockages tried in this session could not give, because they lay
over tap cells and stopped legalization (DPL-0033).
