top-007: setup ECO on the routed top, three ways
================================================

The routed top of top-006 missed setup at SS by 97.8 ps in the flow's final
report. A scripted ECO stage now reads the routed database, repairs setup and
routes again only the nets whose pins changed or moved, and the final stage
reads its result. It was tried three ways on top-006's database.

======================================== ========== ========== ======== ===========
Repair on                                Setup (SS) Hold       Cells    Nets routed
                                                               changed  again
======================================== ========== ========== ======== ===========
No parasitics read (a fault of the       -13.3 ps   -39.6 ps   16,906   32,903
script: extraction alone leaves the      as seen               resized
timer without wires)
Extracted wires, read back as SPEF       -84.6 ps   +3.0 ps    8        9
Placement estimates, 25 ps further       -84.7 ps   -3.4 ps    4,370    12,693
======================================== ========== ========== ======== ===========

The first way timed the design with no wires at all, because the extracted
parasitics reach the timer only through SPEF; its repair resized half the
design and its route did not converge. It was stopped. The second way is the
ECO stage as committed: on the extracted wires the repair only resizes, and
it mended 13 ps of the worst path with eight cells. The third way repaired on
placement estimates and mended no more, while it broke hold by 3 ps and routed
a quarter of the nets again.

None of the three reaches the credit loop, whose miss comes from the distance
between channel 3, the grant arbiter and the scoreboards and queues that the
placement spread over the die (top-006), nor the chain of small buffers on
channel 0's ``sector_data[71]``, which the repair on extracted wires cannot
take out.

The ECO stage also removes the low-density bands beside the register files'
pin edges before it places the filler cells again, so that the rows' n-wells
reach their taps (top-006's 416 untapped wells).
