ch-004: full writer regions
===========================

Without the core fence, the global route left 8 tracks of overflow, and 2
after its repair, all on the top edge of the EDC writer region
(x = 47 to 54 um, y = 25.1 to 26.2 um). The regions were sized at a density
of 0.7 for their registers, clock gates and read multiplexers, but the scan
hold buffers, port buffers and scan enable buffers that join them later
brought them to these densities behind the clock tree:

=================== =========
Region              Density
=================== =========
``south_dqa_clk``   0.81
``south_edc_clk``   0.80
``south_dqb_clk``   0.82
rest of the core    0.46 to 0.53
=================== =========

The next run sized the regions at 0.6, so that they end near 0.7, on the
reading that the full regions pushed wires out across their top edge.
ch-005 shows that this reading was wrong.
