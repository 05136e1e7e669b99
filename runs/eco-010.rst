eco-010: escaped names, and two resized gates that moved
========================================================

Run eco-010 is eco-009 with the new cells' names escaped as the database
keeps them. The layout is the same cell for cell (1,004 cells added, 394
removed, 13 start gates resized, setup +3.15 ps and hold +5.91 ps in the
flow's extraction). Sign-off on it:

============ ======================================================================
Check        Result
============ ======================================================================
parasitics   pass at SS, TT and FF (76 nets missed them in eco-009)
structure    pass, 6 of 6
equiv, rtl   pass, 6 of 6 each
frozen       pass, 7 of 7
slack        pass, 36 of 36, setup +10.7 ps (SS), hold +8.6 ps (FF)
electrical   pass, 13 of 13
goals        fail: ``cells_moved`` is 2, where the goal is 0
============ ======================================================================

The other goals report 1,004 cells added, 394 removed, 13 resized and 5,570
nets whose wires changed. The two moved cells are start gates that the last
repair step had sized up: ``rebuffer146152`` (BUFx2 to BUFx4f), which the
legalizer put 0.70 um left and 1.08 um down, and ``rebuffer147519`` (INVx1
to INVx2), one site left. A wider cell does not fit where the narrow one
stood. The other 11 resized gates kept their places, 8 of them by a change
of threshold flavour alone.

Decision: in the last repair step, let the start gates change only their
threshold flavour, which keeps their width and place, beside buffers on the
opened nets.
