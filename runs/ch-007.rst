ch-007: PHY clock insertion
===========================

With the fixes of ch-006 (clock port buffers, cells moved to the centre of
their loads, the clock multiplexers in the writer regions and a hold margin
of 15 ps), the global route met capacity everywhere, but the PHY clocks'
insertion grew and the lane inputs lost setup:

=============================== ============ ============
Clock tree stage, SS            ch-006       ch-007
=============================== ============ ============
``dqa_clk`` mean insertion      308 ps       311 ps
``dqb_clk`` mean insertion      272 ps       312 ps
``dqb_clk`` capture registers   304 ps       348 ps
Setup WNS (``dqb_data``)        +7.4 ps      +5.6 ps
=============================== ============ ============

The ``dqb_clk`` path to a storage word now ran through the new port buffer
(32 ps), the multiplexer gate driving a long wire to the root buffer at the
centre of its loads (57 ps), and two buffer levels behind the clock gate::

     10.33   10.33 ^ dqb_clk (in)
     31.98   42.31 ^ dqb_clk_buffer1122/Y (BUFx4f_ASAP7_75t_R)
     57.29   99.61 ^ _11777_/Y (OA222x2_ASAP7_75t_L)
     35.36  134.97 ^ clkbuf_0__05487_/Y (BUFx6f_ASAP7_75t_R)
     39.86  174.83 ^ clkbuf_2_0__f__05487_/Y (BUFx12_ASAP7_75t_R)
     46.13  220.96 ^ clkbuf_leaf_2__05487_/Y (BUFx16f_ASAP7_75t_R)
     25.47  246.42 ^ u_buffer_b.g_entry[3].u_clock_gate.u_icg/GCLK (ICGx8DC_ASAP7_75t_L)
     41.63  288.05 ^ clkbuf_0__05300_/Y (BUFx16f_ASAP7_75t_R)
     50.84  338.90 ^ clkbuf_leaf_3__05300_/Y (BUFx24_ASAP7_75t_R)

Every 100 ps of PHY clock insertion costs the lane inputs about 10 ps of
setup in derates alone (ch-001), and 350 ps is the specification's ceiling.
ch-008 builds the tree of LVT buffers (the list of tree cells in
``tools/channel.mk``), which took the PHY clocks from about 311 to 262 ps at
SS after the tree and the core clock from 132 to 104 ps.

The run stopped after global routing, which ended with no overflow and
1,051 more hold buffers from the higher margin (utilization 67.7%).
