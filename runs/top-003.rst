top-003: consumer pins over the pin channels, global route settings
===================================================================

Each queue's 269 consumer pins now stand over the two pin channels of its
group of register files, half over each. The netlist is the committed RTL's
(43,514 cells). Three global routes were run on the same clock tree
database.

* With the platform's 25% of tracks held back, 9,760 tracks overflowed. The
  ``cons_data`` nets no longer ran over the files, but the gaps between the
  queue groups (x 158 to 178 um and 242 to 262 um, just below the files)
  and the rows under the files stayed crowded.
* With 15% held back (``route_layers.tcl``), 2,763 tracks overflowed, 1,255
  of them on M6. The flow's design repair on the global routes then buffered
  43,252 wires against crosstalk, which no limit asks for: 131,128 buffers,
  29% more area than the rows hold, and legalization stopped (DPL-0038).
* With that repair skipped (``SKIP_INCREMENTAL_REPAIR``) and congestion
  allowed, the global route passed to the detailed router.

The detailed router gave up after four rounds with 1,946 violations and
unrouted nets (13,426 in the first round, then 8,446, 6,845, 4,879 and
2,681):

============================ ========== ===================================
Place                        Markers    Kind
============================ ========== ===================================
Channel 3's PHY pins         596        M5 end-of-line spacing and shorts
                                        against the notch, at y = 41 um
Scoreboard files' pin edges  637        M4 spacing to the files' supply
                                        stripes (x 43 and 67 um)
Gaps between queue groups    about 600  M3 to M7, the congested spots
============================ ========== ===================================

The router takes the area outside the L outline for an obstruction, so a
pin that ends on the notch edge breaks the end-of-line rule against it. The
next run moved channel 3's pins 0.2 um up from the notch edge.

Timing on this run's clock tree database, one corner a session:

==================================== ============ ============
Figure                               SS           FF
==================================== ============ ============
Setup, core_clk                      -102.1 ps    +263.3 ps
Setup, scan outputs (800 ps bound)   -196.6 ps    +233.0 ps
Hold, core_clk                       +16.1 ps     +1.2 ps
Top registers, mean insertion        481 ps       285 ps
Skew across the hierarchy            33.5 ps      42.5 ps
Register files, lead                 110.3 ps     50.2 ps
Partition pins, lead                 99 to 114 ps 53 to 90 ps
==================================== ============ ============
