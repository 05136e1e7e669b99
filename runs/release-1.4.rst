Release 1.4: the release run from a clean checkout
==================================================

This run is ``make signoff RECORD=1`` on a fresh clone of commit 50edcf8,
with an empty build folder, started at 21:17 on 2026-12-22 and ended at
22:33 (4,554 s). The steps ran side by side on 14 of the machine's 15 cores
and 40 GB of its memory (``RELEASE_CORES=14 RELEASE_MEMORY_GB=40``); the
layout stages ran on 8 threads and the recovery and the fix on their pinned
4, the fixed partition's whole sign-off on ``-j 6`` and the fixed top's on
``-j 8``. CI of a later commit ran beside it for its first 20 minutes. A
first start of the same run on commit 8ff07ee was stopped after 30 s, when
the bench-with-probes step was judged failed on a passing verdict line
(``PASS probe_bench:`` has a colon that the step's expected verdict lacked);
commit 50edcf8 mends that and nothing else.

It rebuilt the partition, release 1.1's top, release 1.2's ECO and release
1.3's recovery as the fix's starts, and the release 1.4 fix at both levels,
compared each with its recorded layout, signed off both fixed levels whole
with ``--record``, wrote and read back their hand-off views, and ran the
project's checks on them. Every step passed:

::

    signoff: summary, 4554 s on 14 cores, stages on 8 threads
      step                     verdict  start   time peak_GB  detail
      channel                  PASS      0     57     0.8  exit 0
      handoff_channel          PASS     57    134     0.6  exit 0
      layout_channel           PASS     57      1     0.0  exit 0, PASS layout_match: read_channel
      top                      PASS    540    368     2.6  exit 0
      eco_start                PASS    908      1     0.1  exit 0, PASS layout_match: forktail
      eco_sources              PASS      0      0     0.0  exit 0
      eco                      PASS    909    224     2.8  exit 0
      eco_layout               PASS   1133      1     0.1  exit 0, PASS layout_match: forktail_eco
      eco_frozen               PASS   1133      2     0.0  exit 0
      recovery                 PASS   1133    144     2.9  exit 0
      recovery_layout          PASS   1277      2     0.1  exit 0, PASS layout_match: forktail_recovery
      recovery_frozen          PASS   1277      1     0.0  exit 0
      fix_sources              PASS      0      0     0.0  exit 0
      fix_channel              PASS     57     67     1.1  exit 0
      fix_channel_layout       PASS    124      1     0.0  exit 0, PASS layout_match: read_channel_fix
      fix_top                  PASS   1277    111     2.4  exit 0
      fix_top_layout           PASS   1388      1     0.1  exit 0, PASS layout_match: forktail_fix
      fix_frozen               PASS   1388      4     0.0  exit 0
      signoff_fix_channel      PASS    124   1834     2.9  exit 0, SIGNOFF PASS read_channel_fix: 28 passed; not applicable: macros, antenna, rebuilt
      signoff_fix              PASS   1958   2580    11.5  exit 0, SIGNOFF PASS forktail_fix: 30 passed; not applicable: antenna, rebuilt, faults, re
      handoff_fix              PASS   1388    635     1.9  exit 0, PASS handoff_read
      fix_checks_gray_channel  PASS    124     17     0.4  exit 0
      fix_checks_scan          PASS    125      3     0.2  exit 0
      fix_checks_targets_channel PASS    128      5     0.2  exit 0
      fix_checks_scan_top      PASS   1450     10     0.5  exit 0
      fix_checks_flat_timing   PASS   1460     54     1.0  exit 0
      fix_checks_gray_top      PASS   1388     62     0.8  exit 0
      fix_checks_targets_top   PASS   1389     32     0.4  exit 0
      fix_checks_hold_classes  PASS   4538     16     0.5  exit 0, PASS hold_classes
      fix_checks_four_state    PASS      0      1     0.1  exit 0
      fix_drift                PASS      0    540     1.8  exit 0, DRIFT PASS
      fix_probe_bench          PASS      0     10     0.4  exit 0, PASS probe_bench: designs/forktail_fix.json, 15 runs
      left out without REPLACED=1: release 1.3's and the earlier levels' own sign-off, hand-off and checks (30 steps)
    32 passed, 0 failed

The peak memory is that of each step's largest process, from GNU ``time``.
The top's build waited 8 minutes for its 8 threads while the fixed
partition's sign-off and the drift run held them, and the hold-buffer report
waited for the fixed top's sign-off for the same reason. The longest chain
was the partition, the top, the ECO, the recovery, the fixed top and the
fixed top's whole sign-off (76 minutes).

What the default run left out
-----------------------------

Release 1.3's recovered top and the unchanged partition are rebuilt, as the
fix's starts, and compared with their recorded layouts, but their own whole
sign-off, hand-off read and checks are left out, as are release 1.2's and
1.1's, because the fix replaces both levels and their release runs are
recorded (``release-1.3.rst`` to ``release-1.1.rst``). ``make signoff
REPLACED=1`` puts those steps back.

The layouts against the recorded runs
-------------------------------------

Each layout comparison found the same DEF and netlist, byte for byte, as the
recorded run: the partition as run ch-011, release 1.1's top as top-022,
release 1.2's ECO as eco-011, release 1.3's recovery as rec-012, the fixed
partition as fix-001 and the fixed top as fix-003. The frozen tables rebuilt
from the fix's cell reports equal the committed ones.

Sign-off of the fixed levels
----------------------------

============================== ============== =============== ==============
Figure                         1.3            1.4 partition   1.4 top
============================== ============== =============== ==============
Verdict                                       SIGNOFF PASS,   SIGNOFF PASS,
                                              28 passed       30 passed
Power                          147.83 mW      7.47 mW         148.02 mW
Setup at SS, func              +11.526 ps     +25.3 ps        +11.529 ps
Hold at FF                     +8.670 ps      +12.4 ps        +8.688 ps
Static IR drop                 1.376%         0.239%          1.376% (9.63 mV)
Cells added, removed, moved                   679, 295, 0     13, 0, 0
Nets routed again (sign-off)                  1,389           257
Top cells placed, cell area    60,231,        16,808,         60,244,
                               10,105 um2     3,107 um2       10,106 um2
============================== ============== =============== ==============

Every goal was met: no start cell moved, setup and hold over +10 ps and
+8 ps at both levels, and the top within 148.2 mW and 1.40%. The top's power
rose by 0.19 mW with the partitions' (7.47 mW each against 7.43 mW), which
hold 384 more cells; how that rise splits among them was not measured. The partition's mutant check caught 26 of
30 drawn mutants (86.7%, at least 85% needed); the four survivors are a
reader hold count bit (whose mutant counts the same eight cycles in another
order), the reset value of a write pointer synchronizer's first flop, and two
sector-tracker mutants (a constant of the head entry's select and a bit of
``crc_point & live``). They have no test yet. The top's mutant check passed.

The project's checks passed: scan shift through the partition's 6 chains
(5,284 flops) and the top's 28, the Gray report (6 and 24 buses within
100 ps), targets at both levels, four-state, the drift run on the patched
RTL and bench, the bench with its internal probes (15 runs), the hold-buffer
report, and flat timing (func setup +1.7 ps at SS, hold +9.5 ps at FF; the
core clock 463.9 ps and 59.7 ps at SS and 290.6 ps and 49.3 ps at FF against
600 ps and 100 ps).
