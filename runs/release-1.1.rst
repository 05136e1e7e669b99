Release 1.1: the full sign-off from a clean checkout
=====================================================

This run is `make signoff RECORD=1` on a fresh clone of commit 0d9168a, with
an empty build folder, on 8 threads. It rebuilt both levels from the RTL,
wrote the hand-off views of both and read them back, signed each level off
whole with `--record`, and ran the project's checks, the hold-buffer report
and the drift run. Every step passed:

    signoff: summary
      channel                  PASS    119 s  exit 0
      handoff_channel          PASS    242 s  exit 0
      signoff_channel          PASS    943 s  exit 0, SIGNOFF PASS read_channel: 27 passed; ...
      top                      PASS    501 s  exit 0
      handoff_top              PASS    187 s  exit 0
      handoff_read             PASS    625 s  exit 0, PASS handoff_read
      signoff_top              PASS   3973 s  exit 0, SIGNOFF PASS forktail: 29 passed; ...
      checks_gray_channel      PASS     39 s  exit 0
      checks_gray_top          PASS    117 s  exit 0
      checks_scan              PASS      7 s  exit 0
      checks_scan_top          PASS     27 s  exit 0
      checks_four_state        PASS      1 s  exit 0
      checks_targets_channel   PASS     12 s  exit 0
      checks_targets_top       PASS     50 s  exit 0
      checks_flat_timing       PASS    110 s  exit 0
      checks_hold_classes      PASS     43 s  exit 0, PASS hold_classes
      drift                    PASS    472 s  exit 0, DRIFT PASS
    17 passed, 0 failed

The top's netlist and DEF are the same files, byte for byte, as those of run
top-022, and the partition's are those of run ch-011, whose figures the
partition's recorded row repeats. The top's recorded figures:

    figures: ... cell_area_um2=10223 wire_length_um=9.6159e+05 power_mw=148.14 period_ns=1 setup_slack_ns=0.013165 hold_slack_ns=0.009229 ...
    SIGNOFF PASS forktail: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=================================== ============== ==============
Figure                              1.0 (top-017)  1.1 (top-022)
=================================== ============== ==============
Hold buffers, tree / route / ECO    2,585 / 5,058  1,849 / 0
                                    / 1,111        / 2,863
Hold buffers in the layout          8,702          4,712
Placed cells of the top's own       65,915         61,348
Cell area of the top's own cells    10,611 um2     10,223 um2
Power, full-rate workload           149.7 mW       148.1 mW
Setup at SS (scan outputs)          +30.3 ps       +13.2 ps
Setup at SS between registers       +43.3 ps       +15.5 ps
Hold, both modes (FF)               +8.5 ps        +9.2 ps
IR drop, VDD / VSS                  1.46% (worse)  1.37% / 1.42%
Register files' lead, SS / FF       93.4 / 72.4    73.7 / 53.7
Core clock skew through the         89 ps          53 ps
hierarchy, SS
Flat timing: setup SS, hold FF      +27.4 / +8.7   +1.2 / +11.5
(func)
Flat timing: counted shift hold FF  +0.2 ps (D)    +13.0 ps (SI)
=================================== ============== ==============

DRC in both sign-off runs is clean on the 10 um windows that sign-off
samples, 36 of the partition's 50 and 117 of the top's 585. The other
windows were not checked. Mutants: the top's survivors are 17 and 105, as in
1.0, argued in the design review (DR-45, DR-48).

The hand-off read (`make handoff-check`) found both levels' views complete
and every name matched, and the worst setup and hold under the hand-off SDCs
equal those under the project's SDCs in both modes at SS and FF (0.000 ps
apart). The twelve PHY clocks reach their registers at most 294 ps after
their top pins at SS, with at most 45 ps of skew, against 350 ps and 80 ps.
The hold-buffer report classes all 4,712 buffers: 2,170 needed, 649 margin
and 1,893 not needed by the flow's own extraction (run record top-022).

What the release leaves open: design review DR-30's directed run, which
fails by design (`signoff/pending`); the top's static drop of 1.42%, which
leaves 0.08% of the top's share free where 0.1% is wanted (runs top-023 to
top-025); 134 hold buffers in classes that the report does not show to be
needed (run record top-022); and the top's mutant survivors. Setup margin is
smaller than in 1.0: +13.2 ps at sign-off and +1.2 ps in flat timing at SS,
where the repair on the global routes used to add some.

The release run shared the machine with scratch layout runs and sign-off
checks of other layouts, so its times are longer than alone.
