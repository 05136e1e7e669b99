ch-003: the core register fence
===============================

With the port and scan enable buffers inside their regions, 21 of the 25
edges still over capacity after the global route's repair lay in one row of
routing cells at y = 40.5 um, just below the ``north_core`` region
(y = 40.8 to 48.6 um), between x = 12 and 89 um. The nets crossing them were
the data inputs and outputs of the core registers::

    violation type: Vertical congestion
        srcs: net:_00284_ net:_00291_ net:_00293_ net:_00543_ net:_04108_ ... net:net535 net:net543
        comment: capacity:20 usage:21 congestion:1
        bbox = (11.9700, 40.4700) - (12.5400, 41.0400) on Layer -

``north_core`` fenced the 1,423 core registers alone. Their logic, which no
group held, piled up against the fence's lower edge, so the data pin of
every core register was wired across that one row.

The fix removes ``north_core`` from ``flow/read_channel/regions.tcl``. The
writer regions along the south edge leave only the north half to the core
side, which keeps it along the north pins as the floorplan intends, and the
registers now sit among their own logic.

=========================== ============ ============
Figure                      ch-003       ch-004
=========================== ============ ============
Overflow, global route      45 tracks    8 tracks
Overflow, after repair      25 tracks    2 tracks
Wire length, global route   135,516 um   118,010 um
Setup WNS at SS, tree       +26.5 ps     +28.7 ps
Hold at FF, tree            +10.0 ps     +9.9 ps
=========================== ============ ============

Detailed routing was not run.
