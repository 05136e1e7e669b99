Release 1.2: the release run from a clean checkout
==================================================

This run is ``make signoff RECORD=1`` on a fresh clone of commit b63faa7,
with an empty build folder, started at 18:04 and ended at 20:13 on
2026-12-21 (7,713 s). The steps ran side by side on the machine's 15 cores
and 40 GB of its memory, as the release run now schedules them; the layout
stages ran on 8 threads, the partition's whole sign-off on ``-j 6`` and the
ECO's on ``-j 8``. The machine was not alone: the release 1.3 recovery's
scratch runs (rec-001 to rec-010) and its checks ran beside it on up to 6
more threads, so the times are longer than alone.

It rebuilt the partition, release 1.1's top as the ECO's start and the
release 1.2 ECO on it, compared each with its recorded layout, signed off the
partition and the ECO's top whole with ``--record``, wrote and read back the
ECO's hand-off views, and ran the project's checks on the ECO. Every step
passed:

::

    signoff: summary, 7713 s on 15 cores, stages on 8 threads
      step                     verdict  start   time peak_GB  detail
      channel                  PASS      0    108     0.8  exit 0
      handoff_channel          PASS    108    290     0.6  exit 0
      layout_channel           PASS    108      1     0.0  exit 0, PASS layout_match: read_channel
      top                      PASS    398    671     2.6  exit 0
      eco_start                PASS   1069      3     0.1  exit 0, PASS layout_match: forktail
      eco_sources              PASS      0      1     0.0  exit 0
      eco                      PASS   1069    414     2.8  exit 0
      eco_layout               PASS   1483      4     0.1  exit 0, PASS layout_match: forktail_eco
      eco_frozen               PASS   1483      6     0.0  exit 0
      signoff_channel          PASS    108   2175     2.9  exit 0, SIGNOFF PASS read_channel: 27 passed; ...
      signoff_eco              PASS   2283   5390    12.1  exit 0, SIGNOFF PASS forktail_eco: 30 passed; ...
      handoff_eco              PASS   1483   1366     1.9  exit 0, PASS handoff_read
      checks_gray_channel      PASS    108     42     0.5  exit 0
      checks_scan              PASS    108      6     0.2  exit 0
      checks_targets_channel   PASS    898     10     0.2  exit 0
      eco_checks_scan_top      PASS   1596     19     0.5  exit 0
      eco_checks_four_state    PASS      1      1     0.1  exit 0
      eco_checks_targets       PASS   1483     52     0.4  exit 0
      eco_checks_flat_timing   PASS   1615     83     1.2  exit 0
      eco_checks_gray          PASS   1483    113     0.8  exit 0
      eco_checks_hold_classes  PASS   7673     40     0.6  exit 0, PASS hold_classes
      eco_drift                PASS      1    897     1.8  exit 0, DRIFT PASS
      left out without REPLACED=1: handoff_top handoff_read signoff_top checks_gray_top
        checks_scan_top checks_four_state checks_targets_top checks_flat_timing
        checks_hold_classes drift
    22 passed, 0 failed

The peak memory is that of each step's largest process, from GNU ``time``.
The longest chain was the partition's whole sign-off (36 minutes beside the
top's build) and then the ECO's whole sign-off (90 minutes), of which its
timing audit took about an hour. The ECO's hold-buffer report waited for the ECO's
sign-off to free its threads.

What the default run left out
-----------------------------

Release 1.1's top is rebuilt, as the ECO's start, but its own hand-off views
and their read-back, its whole sign-off run and its checks (Gray, scan
shift, four-state, targets, flat timing, hold-buffer report and the drift
run on the frozen RTL) are left out, because the ECO replaces that top and
its own release run is recorded (``release-1.1.rst``, and the run of commit
5047070 in ``eco-011.rst``). ``make signoff REPLACED=1`` puts those ten
steps back. The partition's checks and the four-state and drift runs of the
patched sources stay in the default run.

The layouts against the recorded runs
-------------------------------------

Each layout comparison found the same DEF and netlist, byte for byte, as the
recorded run: the partition as run ch-011, release 1.1's top as run top-022
(the start that the ECO's frozen table names), and the ECO as run eco-011.
The frozen table rebuilt from the ECO's cell report equals the committed
``signoff/forktail_eco.frozen.toml``.

=========================== ================ ================
Figure                      eco-011          This run
=========================== ================ ================
Placed cells, cell area     61,961,          61,961,
                            10,289 um2       10,289 um2
Cells added, removed,       1,007, 394,      1,007, 394,
resized, moved              9, 0             9, 0
Nets rerouted               5,571            5,571
Setup at SS (func)          +10.672 ps       +10.672 ps
Hold at FF                  +8.649 ps        +8.649 ps
Power, full-rate workload   148.54 mW        148.54 mW
Static drop (worst rail)    9.92 mV, 1.42%   9.92 mV, 1.42%
Lines, branches covered     100%, 99.65%     100%, 99.65%
Mutants killed (all,        96.7%, 95.0%     96.7%, 95.0%
control)
=========================== ================ ================

Both whole runs wrote their figures with ``--record``; they equal the
recorded rows of ``runs/signoff.csv``, which therefore did not change. DRC
in the ECO's whole run is clean on the 117 of the die's 585 windows that
sign-off samples; the other windows were not checked. The mutant survivors
are 17 and 105, as in release 1.1.
