top-023 to top-025: the grid over the scoreboard files
======================================================

After top-022 the worst static drop of the top is at the scoreboard file
``u_scoreboard1`` itself: 9.91 mV on VSS, 1.42% of the 0.7 V supply, where
the top's share is 1.5% and 0.1% of it should stay free for later ECOs. Each
scoreboard file draws its 5 mW through its M4 rails into the top's thin M5
straps (0.12 um at a 4.32 um pitch), then M6, and one M7 pair over the middle
of the file. The files keep the top's own M5 and M6, because the routes from
the channels to the queues cross them. These runs changed only the M7 over
the four scoreboard files, each from the floorplan on.

======== ======================================== ============ ============ ==========
Run      M7 over each scoreboard file             VDD drop     VSS drop     Routing
======== ======================================== ============ ============ ==========
top-022  one pair, 0.544 um straps, in the middle 1.37%        1.42%        clean
top-023  two pairs, one over each half            1.30%        1.48%        clean
top-025  one pair, 1.088 um straps                (not run)    (not run)    78 left
======== ======================================== ============ ============ ==========

Run top-023 (scratch folder, 6 threads) passed sign-off's slack and
electrical checks (setup +11.3 ps at SS, hold +7.0 ps at FF). The second pair
took VDD at ``u_scoreboard1`` from 9.26 mV to 9.12 mV but VSS from 9.91 mV to
10.39 mV, at the same file. Why the ground rail got worse was not found.
Run top-024 built the same grid in the main build on 8 threads and was
stopped unchecked when top-023's IR figure came. Run top-025 (scratch folder,
6 threads) widened the single pair to 1.088 um straps: the detailed route
ended with 78 violations over the files and the ECO's extraction stopped on
35 shorts, so no drop was measured.

Release 1.1 keeps top-022's grid, with 1.42% on VSS. The target of leaving
0.1% of the share free is not met and stays open. A grid that adds vias
between the files' M4 rails and a wider M6 over them, where the routes from
the channels cross, was not tried.
