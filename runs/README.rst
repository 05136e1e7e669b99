Runs
====

This table lists the layout runs of the channel partition (``read_channel``,
runs ``ch-*``) and of the top (``forktail``, runs ``top-*``). A run named in
the first column has a record of the same name in this folder, and runs
top-024 and top-025 share the record of top-023.

The runs ``eco-*`` are the release 1.2 functional ECO on top-022's routed
database. Runs eco-002 to eco-005 share the record of eco-001, and eco-007
that of eco-006. An ECO run's setup and hold are the flow's own extraction at
the end of the ECO script, or sign-off's slack check where the row says so,
and its area is the top's own cells after the change.

The runs ``rec-*`` are the release 1.3 recovery on eco-011's routed database
(record ``rec-001.rst`` for all of them; rec-011 and rec-012 ran in a scratch clone, and
rec-012's sign-off row is the release run of release 1.3). Their setup and hold are the flow's
timer on the correlated parasitics of the start (``eco/extraction.tcl``) at
the end of the recovery's sizing, or sign-off's slack check where the row says
so.

The runs ``fix-*`` are the release 1.4 fix: the partition's change on
ch-011's routed database and the top's on rec-012's (record ``fix-001.rst`` for
all three). The partition's layout is fix-001's in every run. Their setup and
hold are the flow's own extraction at the end of the top's ECO script, or
sign-off's slack check where the row says so.

The release runs, ``make signoff RECORD=1`` on a clean checkout, have records
of their own: ``release-1.0.rst`` to ``release-1.4.rst``.

Setup is the worst functional slack at the slow corner (SS) and hold the worst
functional slack at the fast corner (FF). They come from sign-off where the
run reached it, else from the last stage's own timing at each corner. For a
run that stopped before the final stage they are the clock tree stage's,
after its repair. Overflow is given after the global route and after its repair,
and ``(skip)`` marks a top run whose repair on the global routes was skipped.
DRC counts the detailed router's violations, and area is the cell area
without fillers. An ECO row gives the ECO stage's own timing on the extracted
wires of the database it started from. The top's area is that of its own movable cells, without the
partitions and register files.

======== ========== ============== ========== ========== ========== ============== ===== ==========
Run      Date       Stage reached  WNS (ps)   TNS (ps)   Hold (ps)  Overflow       DRC   Area (um2)
======== ========== ============== ========== ========== ========== ============== ===== ==========
ch-001   2026-12-20 clock tree     -19.5      -1,642     +8.6       (not run)            3,019
ch-002   2026-12-20 global route   +4.8       0          +9.3       80 / 67              3,039
ch-003   2026-12-20 global route   +26.5      0          +10.0      45 / 25              3,007
ch-004   2026-12-20 global route   +28.7      0          +9.9       8 / 2                3,048
ch-005   2026-12-20 global route   +11.0      0          +10.0      13 / 4               3,030
ch-006   2026-12-20 sign-off       +13.1      0          +6.0       1 / 0          0     3,009
ch-007   2026-12-20 global route   +5.6       0          +9.9       0 / 0                3,127
ch-008   2026-12-20 sign-off       +20.9      0          +12.4      0 / 0          0     3,085
ch-009   2026-12-20 routed         +34.4      0          +11.8      1 / 1          0     3,075
ch-010   2026-12-20 sign-off       +30.6      0          +11.5      0 / 0          0     3,055
top-001  2026-12-20 global route   -55.8      -427       +10.0      22,686 /             11,400
top-002  2026-12-20 global route   -152.9     -3,786     +3.3       7,522 /              11,768
top-003  2026-12-20 detailed route -196.6     -2,650     +1.2       2,763 / (skip) 1,946 11,473
top-004  2026-12-20 sign-off       -107.6     -1,832     -4.1       1,966 / (skip) 0     11,371
top-005  2026-12-20 detailed route -206.1     -2,418     +10.0      2,482 / (skip) 256   11,502
ch-011   2026-12-20 sign-off       +27.9      0          +12.5      0 / 0          0     3,076
top-006  2026-12-20 sign-off       -88.8      -1,371     +3.7       1,485 / (skip) 0     11,577
top-007  2026-12-20 ECO            -84.7      -1,021     -3.4       (ECO)          0     (ECO)
top-008  2026-12-20 placement      (stopped)                        (not run)
top-009  2026-12-20 sign-off       -84.6      -1,931     +3.9       1,485 / (skip) 0     11,577
top-010  2026-12-20 routed         -31.4      -200       +4.6       2,426 / (skip) 0     11,565
top-011  2026-12-20 routed         -5.5       -6         +3.5       1,575 / (skip) 0     11,501
top-012  2026-12-20 slack checks   +41.6      0          +2.5       446 / 446      0     10,812
top-013  2026-12-20 slack checks   +41.9      0          +11.4      (ECO)          0     (ECO)
top-014  2026-12-20 sign-off       +41.9      0          +11.4      (ECO)          0     10,822
top-015  2026-12-20 IR and slack   +21.6      0          +8.4       312 / 312      0     (grid)
top-016  2026-12-21 sign-off       +21.6      0          +9.6       312 / 312      0     (stopped)
top-017  2026-12-21 sign-off       +30.3      0          +8.5       312 / 312      0     10,611
top-018  2026-12-21 slack, IR       +35.3      0          +10.0      (not read)     0     (not read)
top-019  2026-12-21 slack, IR       +12.7      0          +2.3       745 / (skip)   0     10,120
top-020  2026-12-21 ECO            -18.0      (not read) (not read) (not read)     0     (not read)
top-021  2026-12-21 routed         -31.6      (not read) -5.1       (not read)     0     (not read)
top-022  2026-12-21 sign-off       +13.2      0          +9.2       (not read)     0     10,223
top-023  2026-12-21 slack, IR       +11.3      0          +7.0       (not read)     0     10,144
top-024  2026-12-21 routed         (stopped)                        (not read)
top-025  2026-12-21 routed         (not read)                       (not read)     78    (not read)
eco-001  2026-12-21 routed         (invalid)                        (ECO)          0     (not read)
eco-002  2026-12-21 routed         -352       (not read) (not read) (ECO)                (not read)
eco-003  2026-12-21 slack checks   +7.3       0          +8.8       (ECO)                (not read)
eco-004  2026-12-21 routed         -19.3      (not read) (not read) (ECO)                (not read)
eco-005  2026-12-21 routed         (stopped)                        (ECO)
eco-006  2026-12-21 routed         -8.3       -15        +5.9       (ECO)          0     (not read)
eco-007  2026-12-21 routed         -7.8       -8         +5.9       (ECO)          0     (not read)
eco-008  2026-12-21 slack checks   +13.2      0          +8.3       (ECO)          0     (not read)
eco-009  2026-12-21 slack checks   +10.7      0          +8.6       (ECO)          0     (not read)
eco-010  2026-12-21 slack checks   +10.7      0          +8.6       (ECO)          0     (not read)
eco-011  2026-12-21 sign-off       +10.7      0          +8.6       (ECO)          0     10,289
rec-001  2026-12-21 sizing         +10.6      0          +8.0       (ECO)                (not read)
rec-002  2026-12-21 sizing         +10.6      0          +8.0       (ECO)                (not read)
rec-003  2026-12-21 sizing         +12.9      0          (not read) (ECO)                (not read)
rec-004  2026-12-21 routed         +10.6      0          +8.0       (ECO)          0     (not read)
rec-005  2026-12-21 sizing         -22.3      (not read) +8.9       (ECO)                (not read)
rec-006  2026-12-21 routed         +11.5      0          +8.9       (ECO)                (not read)
rec-007  2026-12-21 routed         +11.5      0          +8.9       (ECO)          226   (not read)
rec-008  2026-12-21 routed         +10.8      0          +8.0       (ECO)          1,582 (not read)
rec-009  2026-12-21 slack checks   +11.5      0          +5.7       (ECO)          0     (not read)
rec-010  2026-12-21 sign-off       +12.1      0          +8.8       (ECO)          0     10,156
rec-011  2026-12-21 slack checks   +13.2      0          +8.3       (ECO)          0     (not read)
rec-012  2026-12-21 sign-off       +11.5      0          +8.7       (ECO)          0     10,105
fix-001  2026-12-22 routed         -6.9       -9.0       +5.5       (ECO)          0     (not read)
fix-002  2026-12-22 routed         -94.3      -456       +5.9       (ECO)          0     (not read)
fix-003  2026-12-22 slack checks   +11.5      0          +8.7       (ECO)          0     (not read)
======== ========== ============== ========== ========== ========== ============== ===== ==========
