top-017: the top signed off
===========================

This run built commit d07a858 from an empty build folder on 8 threads: the
partition, its whole sign-off run (SIGNOFF PASS, the figures of ch-011), and
the top. The one change from top-016 is in the ECO, which now applies the
flow's list of cells not to use, as every other stage does. Its hold repair
then took BUFx2 cells and no HB1xp67, and no port pin is over the 0.32 ns
slew limit.

The top's whole sign-off run ends in SIGNOFF PASS and is recorded:

    SIGNOFF PASS forktail: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

================================== ============== ============== ==============
Figure                             top-014        top-016        top-017
================================== ============== ============== ==============
Setup at SS, sign-off              +41.9 ps       +21.6 ps       +30.3 ps
Hold, worst of both modes (FF)     +11.4 ps       +9.6 ps        +8.5 ps
IR drop, worst rail                2.68%          1.45%          1.46%
Slew, worst pin at SS              pass           0.52 ns        0.26 ns
ECO hold buffers                   257            435 (HB1xp67)  1,111 (BUFx2)
Power, full-rate workload (TT)     150.4 mW       (stopped)      149.7 mW
Cell area of the top's own cells   10,822 um2     (stopped)      10,611 um2
Sign-off verdict                   OPEN (IR)      stopped        PASS
================================== ============== ============== ==============

The setup figure is `scan_out[6]` (from channel 1's first chain) against
its 800 ps bound at SS, and paths between registers have +43.3 ps. The worst
hold is in shift mode at FF, `sched_req_addr[80]` into a request skid. Skew over the
top's registers is 84 ps and the latency 484.5 ps (sign-off, shift mode at
SS). The worst IR drop is 10.2 mV at a clock buffer in the top row beside
`u_queue2.u_regfile2` (223.4, 121.8 um). DRC is clean on the 117 of the
die's 585 10 um windows that sign-off samples. Mutants: 29 of 30 caught;
survivor 105 is argued in design review DR-48.

The project's checks on the same layout all pass:

=============================== ===============================================
Check                           Result
=============================== ===============================================
``make checks-flat-timing``     pass in both modes at both corners; shift
                                hold at FF +0.2 ps, at SS +3.1 ps (counted)
``make checks-scan-top``        36,771 flops on 28 chains shift their pattern
``make checks-gray`` (top)      24 buses pass, worst bit 236.2 ps, skew 36.3 ps
``make checks-targets``         SLVT 0%, no signal above M7, pin sides and
                                channels (widest 9.50 um) pass
=============================== ===============================================

The worst counted flat shift-hold endpoint is a synchronizer inside channel
3 (`u_buffer_a.u_read_pointer_sync.stage1[0]`), between the partition's own
two trees. The register files' clock lead is 93.4 ps at SS and 72.4 ps at FF,
still outside its target of 100 to 120 ps and 50 to 60 ps.
