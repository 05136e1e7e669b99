ch-006: first routed partition and sign-off
===========================================

With the writer logic and the tree buffers in their regions, the global route
ended with 1 track of overflow and none after its repair, and detailed
routing finished with no violations. The run went on to the GDS, the views
and ``signoff run signoff/read_channel.toml --only timing,layout,decks,logic``,
which failed three checks::

    FAIL  electrical   12 of 13 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: edc_clk
    FAIL  slack        27 of 30 items passed
            fail hold/shift/SS: -0.10037 ns (at least 0), dqa_data[52] to dqa_data_held[52]$_DFF_P_/D; 580 of 10598 endpoints miss
            fail hold/shift/TT: -0.068659 ns (at least 0), ...
            fail hold/shift/FF: -0.051134 ns (at least 0), ...
    FAIL  ir           1 of 2 items passed
            fail drop/VDD: 0.514 % (at most 0.5), 3.6 mV at clkbuf_leaf_1__05457_ (38.178, 30.51)

Clock port without a buffer
---------------------------

``edc_clk`` drove the two clock inputs of its multiplexer gate directly. Port
buffering leaves clock inputs out, and the tree builder added no root buffer
because the gate sat close to the pin. ``cts_repair.tcl`` now buffers every
clock port that meets logic.

Lane inputs in shift mode
-------------------------

Every failing endpoint takes a lane input: ``dqa_data`` and ``dqb_data`` into
their capture registers, and ``edc_crc`` and ``edc_valid`` into the EDC
storage words. In shift mode the shift constraints timed these pins against
``scan_clk`` at 0 ns from the mean arrival of all PHY registers, while the
capture registers sit about 35 ps late on purpose (ch-001) and both derates
count against hold::

      0.0000    0.2228   u_buffer_a.g_entry[1].word[35]$_DFF_P_/CLK   (reference)
      0.0014    0.2242 v dqa_data[52] (in)
      0.0204    0.2446 v input95/Y (BUFx2_ASAP7_75t_L)
      0.0476    0.3180 ^ capture_delay_51132/Y (BUFx4f_ASAP7_75t_R)
      0.0021    0.3201 ^ dqa_data_held[52]$_DFF_P_/CLK
      0.0149    0.3450   library hold time
                -0.1004   slack (VIOLATED)

The same register had +19 ps of functional setup at SS, so no amount of hold
padding or clock offset serves both modes: they differ by about 80 ps. The
shift constraints already hold the PHY clocks at 0, and the PHY launches its
lanes on those clocks, so the lanes stand still in shift as well, and every
register that they reach takes ``SI`` then. ``constraints/read_channel.shift.sdc``
now holds the lane inputs at 0 by case analysis, with that reason beside it.

Supply drop
-----------

The 15 worst supply pins were all clock tree buffers in one row at
y = 30.51 um, the first row inside the writer regions. The buffers that joined
a region in ch-005 were legalized from beyond its edge into the nearest row,
so they lined up on one rail, away from their loads. ``cts_repair.tcl`` now
moves each joined cell to the centre of its loads before legalizing.

Other changes for the next run
------------------------------

* Sign-off read hold at FF as +6.0 ps against the flow's margin of 10 ps,
  because routing takes about 4 ps from the global route's estimate. With the
  top's flat timing 4 to 6 ps worse again, ``HOLD_SLACK_MARGIN`` went up to
  15 ps.
* ``regions.tcl`` also adds the clock multiplexer in front of each writer's
  registers to its region, so that it sits under its own pin.

================================ ============= =============
Figure (sign-off)                ch-006        ch-008
================================ ============= =============
Setup WNS, func, SS              +13.1 ps      +20.9 ps
Hold, func, FF                   +6.0 ps       +12.4 ps
Hold, shift, SS                  -100.4 ps     +44.0 ps
Ports without a buffer           1             0
Supply drop, VDD                 0.514%        0.227%
Port register offset from mean   50.2 ps       35.9 ps
Cell area                        3,009 um2     3,085 um2
Utilization                      65.5%         67.2%
================================ ============= =============

The function group (bench, gate simulation, coverage, mutants) was not run,
because it waits for the top's bench.
