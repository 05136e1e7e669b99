eco-008: start gates sized on the slowed paths, and taps left undriven
======================================================================

Run eco-008 opened the start gates on the paths that still missed setup, and
on the nets past a slew limit, to sizing in the last repair step. The repair
sized 6 start gates (4 to the LVT flavour in place, and ``_09438_`` and
``rebuffer146152`` one size up) and added 2 buffers. No other start cell
moved. The flow's extraction then read setup +5.55 ps and hold +5.94 ps with
no pin past a limit, and sign-off's ``--only frozen,slack,electrical`` gave:

=================== ===================================================
Check               Result
=================== ===================================================
slack               pass, 36 of 36, setup +13.2 ps (SS), hold +8.3 ps (FF)
electrical          pass, 13 of 13
frozen              fail: the 5 gates resized in place were listed under
                    ``except``, but a size alone is not a change of
                    placement, so those names matched no change
=================== ===================================================

The frozen table now lists a resized gate only when the legalizer moved it,
which the table's script reads from both layouts.

The first whole sign-off run on this layout (stopped after the first
results) failed ``structure`` on 61 undriven pins, each the input of an
isolation buffer. Where a replaced cone had read a start signal behind a slew
buffer of its own, the script took the signal there, and then removed that
buffer with the cone, which left the isolation buffer's net with no driver.
The flow's timing does not see an undriven net, because no path starts on
it. The script now takes a start signal only behind buffers that stay, and
stops when a new cell's input has no driver after the old cones are removed.

The layouts of this run and of eco-006 and eco-007 carry the same fault, so
their timing figures hold for a design in which those 61 inputs float.
