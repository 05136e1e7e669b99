top-021: slew repair on the global routes without timing repair
================================================================

This run (8 threads) kept the slew and load repair on the global routes,
which top-019 had lost with the whole repair, and replaced only the timing
repair there with nothing. The slew repair found 31 violations and inserted
173 buffers on 170 nets. The ECO started from -31.6 ps of setup and -5.1 ps of
hold in its own timing and ended at +5.8 ps and +7.8 ps, with 1,847 hold
buffers. No sign-off check was run on this layout: top-022 ran its ECO again
with the change recorded there, and its record gives the sign-off figures.
