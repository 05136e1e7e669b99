ch-005: writer logic and clock buffers outside the regions
==========================================================

Sizing the writer regions at 0.6 made them taller (62.5% of the core height
rather than 52.3%), and the overflow grew from 8 to 13 tracks (4 after
repair). It followed the top edge of the EDC writer region to its new height,
y = 29.1 um, so density had not caused it.

The nets over capacity there run between the region and cells just above it:

* the writer's own logic. ``_16418_`` at y = 31.9 um drives the enable of the
  clock gate ``u_buffer_edc.g_entry[5].u_clock_gate.u_icg`` at y = 24.6 um,
  and ``_16413_`` at y = 32.1 um drives ``u_buffer_edc.write_select[2]`` at
  y = 23.5 um. The regions held the writer's registers, clock gates and read
  multiplexer, but not the write decode, the full check or the clock
  multiplexer in front of them.
* clock tree buffers. ``clkbuf_0__05311_`` at y = 30.2 um clocks storage words
  of entry 2 from y = 2.7 to 23.2 um. Of the 334 tree buffers, 311 had no
  group, so the legalizer put every buffer that the tree wanted inside a
  region just beyond its edge. This is also why the EDC clock's insertion at
  SS had risen from 199 ps in ch-003 to 270 to 275 ps in ch-004 and ch-005.

Fixes for ch-006:

* ``regions.tcl`` adds to each writer region the logic cones in front of its
  registers and clock gates, back to the next register or port.
* ``cts_repair.tcl`` puts each buffer or inverter whose loads all lie in one
  region into that region's group, after the tree and again after repair.

The region density stays at 0.6, since the writer logic now adds to what the
regions must hold.

=========================== ============ ============ ============
Figure                      ch-004       ch-005       ch-006
=========================== ============ ============ ============
Overflow, global route      8 tracks     13 tracks    1 track
Overflow, after repair      2 tracks     4 tracks     0
Wire length, global route   118,010 um   121,412 um   112,746 um
Setup WNS at SS, tree       +28.7 ps     +11.0 ps     +7.4 ps
EDC insertion at SS         275 ps       270 ps       202 ps
=========================== ============ ============ ============
