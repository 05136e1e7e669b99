top-008: placement regions for the scoreboards and queues, stopped at legalization
==================================================================================

top-006 showed the scoreboards and queues spread over the whole die, with
``u_scoreboard0``'s grant pointer 250 um from the grant arbiter. This run
added placement regions: one for the four scoreboards west of the crossbar
beside their files, and one for each queue over its own files, with the
crossbar's region lowered by 28 rows to make room for them.

The first try failed detailed placement, 171,758 sites short: the
scoreboards' registers take 2,941 um2, more than the west band holds beside
their files. With the region widened by the column west of channel 0 and the
band under the crossbar, global placement ran 600 iterations with its
timing-driven slack at -1.29 ns, the design repair grew the movable area from
17,090 to 21,755 um2 (86.7% of the free core), and detailed placement stopped
again (DPL-0038, a region over 100%).

Synthesis keeps module names only on registers (the arbiter's gates on the
credit path are named ``_046007_`` and so on), so a region held a module's
registers while its gates stayed free. That most likely made the placer pull
the gates apart from their registers and the repair buffer the wires between
them; it was not analysed further. Regions at this top need the hierarchy kept
through synthesis. The floorplan went back to top-006's.
