ch-002: overflow from port and scan enable buffers
===================================================

With the capture delay of ch-001 the clock tree met setup at SS by 4.8 ps,
and the run went on to global routing, which left vertical overflow. The
global route ended with 80 tracks over capacity on 79 edges, and 67 on 66
edges after its repair.

The congestion map holds two bands, each one routing cell high: along the
top of the writer regions at y = 25.1 to 26.2 um (x = 45 to 59 um, over the
EDC writer), and along the lower edge of the core register region at
y = 40.5 um, across the whole width. A marker of the first band::

    violation type: Vertical congestion
        srcs: ... net:edc_crc[13] net:edc_crc[15] net:edc_crc[3] net:edc_rst_n net:net1107 ...
        comment: capacity:20 usage:22 congestion:2
        bbox = (48.4500, 25.0800) - (49.0200, 25.6500) on Layer -

A lane input has no business 25 um above its pin. The pin of ``edc_crc[17]``
is at (50.7, 0.0) um and its port buffer at (50.3, 26.2) um, just above the
EDC writer region, and its output runs back down to the capture register in
the region. Every port buffer (329 inputs, 331 outputs) and all 272 scan
enable buffers belonged to no region's group, so the legalizer put them
beyond the regions' edges, and each of their nets crossed a region twice. On
the north edge the output buffers sat below the core register region in the
same way.

Two fixes went into ch-003:

* ``flow/read_channel/port_buffers.tcl`` buffers the ports itself before
  global placement (``DONT_BUFFER_PORTS`` keeps the stock step from doing it
  again), puts each buffer into the group of the region that its pin faces
  and protects it from the stock buffer removal.
  ``flow/read_channel/port_buffers_release.tcl`` frees them for repair after
  global placement.
* ``flow/read_channel/scan_stitch.tcl`` builds the scan enable tree separately
  for the sinks of each region, and each buffer joins that region's group.

=========================== ============ ============
Figure                      ch-002       ch-003
=========================== ============ ============
Overflow, global route      80 tracks    45 tracks
Overflow, after repair      67 tracks    25 tracks
Wire length, global route   149,479 um   135,516 um
Setup WNS at SS, tree       +4.8 ps      +26.5 ps
Hold at FF, tree            +9.3 ps      +10.0 ps
=========================== ============ ============

Detailed routing was not run.
