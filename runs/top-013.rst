top-013: hold repair in the ECO stage
=====================================

This run took top-012's routed database through the ECO stage of commit 9139b57:
after its setup repair on the extracted wires, the stage
times the ports' hold in shift mode against ``scan_clk`` as the repair after
the tree does, and repairs hold with an 8 ps margin. It rerouted 987 nets, and
the router reached zero violations in 9 rounds.

==================================== ============== ==============
Figure                               top-012        top-013
==================================== ============== ==============
Setup, core_clk, SS (flow)           +32.1 ps       +32.3 ps
Hold, core_clk, FF (flow)            +3.0 ps        +7.5 ps
Setup at SS, sign-off                +41.6 ps       +41.9 ps
Hold in func mode at FF, sign-off    +2.5 ps        +11.4 ps
Hold in shift mode at FF, sign-off   -1.7 ps        -2.6 ps
==================================== ============== ==============

The one shift-mode miss grew: ``scan_in[25]`` into
``u_queue0.u_output_stage.skid_count[1]/SI`` reads -2.6 ps at sign-off,
where the ECO session read it above its margin. Sign-off's report takes the
input's reference at ``u_scoreboard3.reissues[6].item[39]/CLK``, 264 ps at
FF, while the capturing flop's clock arrives at 322 ps. The ECO session holds
both corners, and there the mean arrival picks a later reference register,
so it saw about 10 ps more slack. The next ECO gives the scan inputs 25 ps
more hold to mend in its own session; they have microseconds of setup.
