Release 1.3: the release run from a clean checkout
==================================================

This run is ``make signoff RECORD=1`` on a fresh clone of commit b4db814,
with an empty build folder, started at 23:33 on 2026-12-21 and ended at
01:45 on 2026-12-22 (7,925 s). The steps ran side by side on 14 of the
machine's 15 cores and 28 GB of its memory (``RELEASE_CORES=14
RELEASE_MEMORY_GB=28``); the layout stages ran on 8 threads and the recovery
on its pinned 4, the partition's whole sign-off on ``-j 6`` and the
recovery's on ``-j 8``. The machine was not alone: the release run of commit
c386b7d (below) and sign-off's quick checks of run rec-012 ran beside it, so
the times are longer than alone.

It rebuilt the partition, release 1.1's top and release 1.2's ECO as the
recovery's start, and the release 1.3 recovery on it, compared each with its
recorded layout, signed off the partition and the recovered top whole with
``--record``, wrote and read back the recovered top's hand-off views, and ran
the project's checks on it. Every step passed:

::

    signoff: summary, 7925 s on 14 cores, stages on 8 threads
      step                     verdict  start   time peak_GB  detail
      channel                  PASS      0     98     0.8  exit 0
      handoff_channel          PASS     98    261     0.6  exit 0
      layout_channel           PASS     98      0     0.0  exit 0, PASS layout_match: read_channel
      top                      PASS    674    560     2.7  exit 0
      eco_start                PASS   1234      2     0.1  exit 0, PASS layout_match: forktail
      eco_sources              PASS      0      0     0.0  exit 0
      eco                      PASS   1236    404     2.7  exit 0
      eco_layout               PASS   1640      3     0.1  exit 0, PASS layout_match: forktail_eco
      eco_frozen               PASS   1640      4     0.0  exit 0
      recovery                 PASS   1640    238     2.9  exit 0
      recovery_layout          PASS   1878      3     0.1  exit 0, PASS layout_match: forktail_recovery
      recovery_frozen          PASS   1878      4     0.0  exit 0
      signoff_channel          PASS     98   1825     2.9  exit 0, SIGNOFF PASS read_channel: 27 passed; ...
      signoff_recovery         PASS   3123   4801    11.6  exit 0, SIGNOFF PASS forktail_recovery: 30 passed; ...
      handoff_recovery         PASS   1878   1245     1.9  exit 0, PASS handoff_read
      checks_gray_channel      PASS     98     37     0.5  exit 0
      checks_scan              PASS     98      7     0.2  exit 0
      checks_targets_channel   PASS    359      8     0.2  exit 0
      recovery_checks_scan_top PASS   1923     24     0.5  exit 0
      recovery_checks_flat_timing PASS   1970     82     1.1  exit 0
      recovery_checks_gray     PASS   1878    102     0.8  exit 0
      recovery_checks_targets  PASS   1923     47     0.4  exit 0
      recovery_checks_hold_classes PASS   2052     32     0.6  exit 0, PASS hold_classes
      eco_checks_four_state    PASS      1      1     0.1  exit 0
      eco_drift                PASS      1    673     1.8  exit 0, DRIFT PASS
      left out without REPLACED=1: signoff_eco handoff_eco eco_checks_scan_top eco_checks_targets
        eco_checks_flat_timing eco_checks_gray eco_checks_hold_classes handoff_top handoff_read
        signoff_top checks_gray_top checks_scan_top checks_four_state checks_targets_top
        checks_flat_timing checks_hold_classes drift
    25 passed, 0 failed

The peak memory is that of each step's largest process, from GNU ``time``.
The recovered top's whole sign-off waited 20 minutes for its memory while the
hand-off views were written (the run's 28 GB held 22 GB for the sign-off and
10 GB for the hand-off), and the top's build waited 5 minutes for a core; the
longest chain was then the partition's build and views, the top, the ECO,
the recovery and the recovered top's whole sign-off (80 minutes).

What the default run left out
-----------------------------

Release 1.2's ECO is rebuilt, as the recovery's start, and compared with its
recorded layout, but its own whole sign-off, hand-off read and checks are
left out, as are release 1.1's top's, because the recovery replaces that top
and their release runs are recorded (``release-1.2.rst``,
``release-1.1.rst``). ``make signoff REPLACED=1`` puts those steps back. The
partition's checks and the four-state and drift runs of the patched sources
stay in the default run.

The layouts against the recorded runs
-------------------------------------

Each layout comparison found the same DEF and netlist, byte for byte, as the
recorded run: the partition as run ch-011, release 1.1's top as run top-022,
release 1.2's ECO as run eco-011 (the start that the recovery's frozen table
names), and the recovery as run rec-012, which was built in a scratch clone
before the release commit. The frozen table rebuilt from the recovery's cell
report equals the committed ``signoff/forktail_recovery.frozen.toml``.

=================================== ================== ==================
Figure                              rec-012 (quick     This run (whole)
                                    checks)
=================================== ================== ==================
Cells added, removed, resized,      0, 1,730, 5,397,   0, 1,730, 5,397,
moved                               0                  0
Nets rerouted (sign-off's count)    12,288             12,288
Setup at SS (func)                  +11.526 ps         +11.526 ps
Hold at FF                          +8.670 ps          +8.670 ps
Power, full-rate workload           147.83 mW (check   147.83 mW
                                    alone, with the
                                    partitions' own
                                    29.71 mW added)
=================================== ================== ==================

The end of the recovered top's whole sign-off log, as the run wrote it:

::

    PASS  goals        8 of 8 items passed, 0 s
            note: cells_removed = 1730, with no bound
            note: cells_resized = 5397, with no bound
            note: nets_rerouted = 12288, with no bound
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: ... cell_area_um2=10105 wire_length_um=9.8212e+05 power_mw=147.83 period_ns=1
             setup_slack_ns=0.011526 hold_slack_ns=0.00867 ...
    SIGNOFF PASS forktail_recovery: 30 passed; not applicable: antenna, rebuilt, faults, record

The whole run met every goal of the recovery's configuration: power 147.83
mW (at most 148.2), static drop 1.376% (at most 1.40; VDD 9.63 mV at
``u_scoreboard2``'s file, VSS 9.42 mV, 1.346%, at ``u_scoreboard1``'s),
setup +11.526 ps (at least +10.672) and hold +8.670 ps (at least +8.649),
no cell added or moved. Both whole runs wrote their figures with
``--record``: the partition's equal its recorded row; the recovered top's
replace run rec-010's in ``runs/signoff.csv``. DRC in the whole run is
clean on the 117 of the die's 585 windows that sign-off samples; the other
windows were not checked. The mutant survivors are 17 and 105, as in
release 1.1.

The checks on the recovered top: scan shift through 36,803 flops on 28
chains; flat timing across the hierarchy at +1.7 ps func setup at SS and
+9.4 ps func hold at FF, with shift hold counted at +11.8 ps (19 D-pin
misses of scan flops set aside, whose flops take SI in shift, as the scan
shift run shows); Gray report; targets 4 of 4; hold-buffer report with
2,982 buffers (2,203 needed, 600 in the margin, 179 not needed); the
hand-off read, every view and name matched; four-state and drift of the
patched RTL.

The release run of c386b7d
--------------------------

The same command on a fresh clone of commit c386b7d, whose recovery is run
rec-010's (threshold swaps only), ran from 22:35 to 01:16 (9,669 s, on 11
cores and 30 GB beside this run's first hour): 25 of 25 steps passed, its
layouts matched ch-011, top-022, eco-011 and rec-010 byte for byte, and its
recovered top's whole sign-off gave SIGNOFF PASS with the figures of run
rec-010 (148.09 mW, setup +12.111 ps, hold +8.756 ps, 1.376%). It was made
before run rec-012 was adopted, as the fallback had rec-012's release run
failed; release 1.3 is commit b4db814.
