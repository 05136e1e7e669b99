ch-009: new clock multiplexer, overflow on the north edge
=========================================================

The clock multiplexer wrapper now instantiates an inverter and an ``AO22``
cell, so each PHY clock enters its multiplexer once instead of twice. The
run restarted from synthesis (11,155 cells, 105 fewer) with the settings of
ch-008. Setup at SS improved to +34.4 ps in the flow's final timing, since
the reference register and the capture registers now share the clock path
through the multiplexer.

The global route left 1 track of overflow, also after its repair, on one
horizontal edge just below the north pins::

    violation type: Horizontal congestion
        srcs: ... net:status_crc_errors[5] net:status_crc_errors[8] net:verdict_entry[6] net:verdict_position[0]
        comment: capacity:11 usage:12 congestion:1
        bbox = (50.1600, 47.8800) - (50.7300, 48.4500) on Layer -

The pin of ``status_crc_errors[5]`` is at x = 53.7 um, its output buffer at
x = 38.3 um. Of the 375 connections to north pins, 104 reached a buffer more
than 3 um to the side, up to 37 um, because the placer put the north port
buffers next to their drivers. Their port wires ran sideways along the top
rows, where the pins leave the least routing room.

For ch-010, ``port_buffers.tcl`` holds each port buffer just inside the core
beneath its pin during global placement, so that the placer draws the driver
toward the pin, and ``port_buffers_release.tcl`` lets the legalizer and
repair move it again afterwards.

The detailed route still finished without violations. Sign-off was not run
on this database.
