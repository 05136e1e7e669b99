Release 1.0: the full sign-off from a clean checkout
=====================================================

This run is `make signoff RECORD=1` on a fresh clone of commit 2005e19, with
an empty build folder, on 8 threads. It rebuilt both levels from the RTL,
wrote the hand-off views of both, signed each level off whole with
`--record`, and ran the project's checks and the drift run. Every step
passed:

    signoff: summary
      channel                  PASS     92 s  exit 0
      handoff_channel          PASS     58 s  exit 0
      signoff_channel          PASS   1266 s  exit 0, SIGNOFF PASS read_channel: 27 passed; ...
      top                      PASS    570 s  exit 0
      handoff_top              PASS     38 s  exit 0
      signoff_top              PASS   5187 s  exit 0, SIGNOFF PASS forktail: 29 passed; ...
      checks_gray_channel      PASS     22 s  exit 0
      checks_gray_top          PASS     76 s  exit 0
      checks_scan              PASS      4 s  exit 0
      checks_scan_top          PASS     13 s  exit 0
      checks_four_state        PASS      1 s  exit 0
      checks_targets_channel   PASS      6 s  exit 0
      checks_targets_top       PASS     28 s  exit 0
      checks_flat_timing       PASS     62 s  exit 0
      drift                    PASS    351 s  exit 0, DRIFT PASS
    15 passed, 0 failed

DRC in both sign-off runs is clean on the 10 um windows that sign-off
samples, 36 of the partition's 50 and 117 of the top's 585. The other
windows were not checked.

The top's netlist and DEF are the same files, byte for byte, as those of run
top-017 (commit d07a858), whose flow the release keeps, and the partition's
netlist and DEF are those of run ch-011. The commits between them changed only the
drift run and documents. So the release gives the figures of ch-011 and
top-017, and the recorded rows of `runs/signoff.csv` are the same from both
runs:

    figures: ... cell_area_um2=10611 ... power_mw=149.7 period_ns=1 setup_slack_ns=0.030254 hold_slack_ns=0.008504 ...
    SIGNOFF PASS forktail: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The two sign-off runs ran beside run top-017's own whole run on the same
machine, so their times are longer than alone. The drift step ran seed 1 on
the RTL. The routed partition netlist's drift runs (`make drift-netlist`,
seeds 1 to 3) were made apart from this run on the netlist of the same
content.

What the release leaves open: design review DR-30's directed run, which fails
by design (`signoff/pending`); the register files' clock lead of 93.4 ps at
SS and 72.4 ps at FF against 100 to 120 ps and 50 to 60 ps; and the
mutants that survive at this commit, argued in the design review (DR-45,
DR-48, DR-52, and DR-54, whose test came after the release).
