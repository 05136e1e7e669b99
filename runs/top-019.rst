top-019: no timing repair on the global routes
==============================================

After top-018, the repair on the global routes is the largest source of
buffers that sign-off does not need. This run (8 threads) kept top-018's
stage after the tree and turned the repair on the global routes off
(``SKIP_INCREMENTAL_REPAIR``). A first build of the same flow in a scratch
folder showed the ECO padding 446 consumer outputs that meet hold by 20 ps or
more unaided: the ECO read the constraints, and with them the port budgets'
reference register, before its extraction. The reference that it picked was
clocked 17 ps later at FF than the one picked on the extracted wires, so that
every output's hold looked 17 ps worse. This run therefore also reads the
constraints again in the ECO after its extraction, and in the stage after the
tree once the branches stand.

=================================== ============== ============== ==============
Figure                              top-017        top-018        top-019
=================================== ============== ============== ==============
Hold buffers, tree                  2,585          1,806          1,849
Hold buffers, global route          5,058          2,164          0
Hold buffers, ECO                   1,111          1,186          1,719
Hold buffers in the layout          8,702          5,097          3,568
Placed cells of the top's own       65,915         (not counted)  60,031
Cell area of the top's own cells    10,611 um2     (not counted)  10,120 um2
ECO setup before / after (flow)     +27.5 / +27.4  +31.7 / +29.3  -6.1 / +3.6
Setup at SS, sign-off slack check   +30.3 ps       +35.3 ps       +12.7 ps
Hold at FF, sign-off slack check    +8.5 ps        +10.0 ps       +2.3 ps
Register files' lead, SS / FF       93.4 / 72.4    (not reported) 73.7 / 53.7
Core clock skew through the         89 ps          (not reported) 52.6 ps
hierarchy, SS
=================================== ============== ============== ==============

The setup misses that the global-route estimate showed (down to -90.5 ps at
``u_grant.credit_count[0][1]``) were not there on extraction: the ECO started
from -6.1 ps and ended at +3.6 ps. Without the offset between the register
pins and the branches, the files' read data meets hold unaided at every file
(+12.9 ps at SS at worst), and no buffer remains in that class but three.

Sign-off's slack check passes (36 of 36), with setup +12.7 ps at SS and hold
+2.3 ps at FF. Electrical fails: 6 pins are over the 0.32 ns slew limit at
SS, the worst ``rebuffer147440/Y`` at 0.368 ns. Turning the repair off also
dropped its slew repair, which the ECO does not do. The worst hold is channel
0's sector data into the crossbar (``u_crossbar.input_data[123]``), which
the flow's own timing put at +8.9 ps. Sign-off extracts the routed top itself
and clocks the crossbar register 5.4 ps later against the partition's pin.

The next runs keep the slew repair on the global routes without its timing
repair (top-021) and give the crossbar's registers more hold in the ECO
(top-022). A scratch run with a setup margin of 25 ps after the tree, instead
of 10 ps, started the ECO at -18.0 ps instead of -6.1 ps, and was dropped
(top-020).
