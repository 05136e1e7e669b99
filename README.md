# Forktail-EDC

Forktail-EDC is the read-return and error-detection path of a GPU's GDDR7
memory controller for one 32-bit device, in ASAP7 at a 1.0 GHz core clock. It
takes four channels of read data from the PHY, each as two 128-bit half-sector
lane groups and an EDC lane on their own recovered clocks, forwards each
32-byte sector to one of four consumer queues as soon as both halves are
present, checks its CRC-16 behind it, and poisons a failed sector in place and
returns its read to the scheduler for reissue. It is built as four hardened
copies of the channel partition `read_channel` and a top level `forktail` with
20 register files.

![Routed top](doc/images/forktail_outline.png)

*The routed top, 448 x 123 um with its south-east notch (run top-022), drawn
without its wiring and grid above M4: the partitions along the south edge and
channel 3 on the notch, the queue register files (q) along the north edge
under the consumer pins, the scoreboard files (sb) above channel 0, and the
crossbar and grant arbiter between them. The routed partition alone (run
ch-010) is in `doc/images/read_channel_routed.png`.*

## Release 1.4

Release 1.4 is commit 50edcf8, and it is **signed off** by its release run:
`make signoff RECORD=1` on a clean checkout of that commit passed all 32
steps in 1 h 16 min on 14 cores (run record `runs/release-1.4.rst`). It rebuilt
the partition, release 1.1's top, release 1.2's ECO and release 1.3's
recovery byte for byte as their starts, and the release 1.4 fix at both
levels byte for byte as runs fix-001 (partition) and fix-003 (top), signed
off both fixed levels whole (SIGNOFF PASS, 28 and 30 passed, both recorded,
every goal met), wrote and read back their hand-off views, and passed the
project's checks on them: scan shift, Gray report, targets, flat timing with
the core clock's insertion and skew, hold-buffer report, four-state, the
drift run, and the bench with its internal probes.

Release 1.4 mends two faults, as a functional ECO on release 1.3's routed
partition and top (see the specification, Release 1.4 fix):

* The ports that offer a transfer (`sched_req_ready`, `sched_rsp_valid` and
  `cons_valid`) now read 0 when sampled at the fifth core edge of a core
  reset, E+4, so no request, response or pop is taken at the edge that
  clears the logic behind it. In the top, an AND gate beside each of the
  nine registers clears it one edge early.
* Each elastic buffer's reader now follows a flush one code a cycle, so the
  read pointer into the writer's synchronizer changes one bit at an edge and
  a writer no longer sees a false full buffer, and `CH_STATUS` reports only
  real overflows. In the partition, the changed cones of the readers and the
  flush's quiet count replace the old ones.

The frozen RTL, testbench and constraints and release 1.2's patches stay as
they are; the fix's patches are in `eco/fix/`. Each fixed level has its own
configuration, `signoff/read_channel_fix.toml` and
`signoff/forktail_fix.toml`, with the locked limits, a frozen table on its
release 1.3 start and its own goals. Sign-off's bench sees the ports alone,
so the bench's checks on the buffer pointers run with the bench's internal
probes in `make fix-probe-bench`, in CI and in the release run.

| Figure | 1.3 (rec-012 on ch-011) | 1.4 (release run of 50edcf8, = fix-003 on fix-001) |
|---|---|---|
| Power, full-rate workload (goal 148.2 mW at most) | 147.83 mW | 148.02 mW |
| Top cells added, removed, moved | | 13, 0, 0 |
| Partition cells added, removed, moved | | 679, 295, 0 |
| Setup at SS, func (sign-off; goal +10 ps) | +11.526 ps | +11.529 ps |
| Hold at FF, both modes (sign-off; goal +8 ps) | +8.670 ps | +8.688 ps |
| Partition setup and hold (sign-off) | +27.9 ps, +12.5 ps | +25.3 ps, +12.4 ps |
| Static IR drop (goal 1.40% at most) | 1.38% | 1.38% |
| Core clock through the hierarchy, SS (600 ps, 100 ps) | 463.9 ps, 59.6 ps | 463.9 ps, 59.7 ps |

The top's power rose by 0.19 mW with the partitions' (7.47 mW each against
7.43 mW). The layout pictures above are not drawn again, because the fix
adds 13 cells to the top and adds 679 and removes 295 in the partition. The fixed
partition's mutant check caught 26 of 30 drawn mutants (at least 85%
needed), and its four survivors have no test yet (run record
`runs/release-1.4.rst`). The changed levels' layouts are runs fix-001 and
fix-003 (`runs/fix-001.rst`).

## Release 1.3

Release 1.3 is commit b4db814, and it is **signed off** by its release run:
`make signoff RECORD=1` on a clean checkout of that commit passed all 25
steps in 2 h 12 min on 14 cores, beside other work (run record
`runs/release-1.3.rst`). It rebuilt the partition, release 1.1's top,
release 1.2's ECO and the release 1.3 recovery byte for byte as runs ch-011,
top-022, eco-011 and rec-012, signed off the partition and the recovered top
whole (SIGNOFF PASS, 27 and 30 passed, both recorded, every goal met), wrote
and read back the recovered top's hand-off views, and passed the project's
checks on it: scan shift through all 28 chains, targets, flat timing, Gray
report, hold-buffer report, and the four-state and drift runs of the patched
RTL. The release run leaves out the replaced tops' own sign-off and checks
by default, which their own release runs cover; `make signoff REPLACED=1`
puts them back.

Release 1.3 recovers power and area on release 1.2's routed top, as a sizing
ECO with the same function (see the specification, Power recovery). It times
on an extraction that correlates with sign-off's, takes out the 1,730 hold
buffers whose endpoints meet hold by 10 ps or more without any, gives spare
setup slack to smaller cells and higher thresholds (5,397 cells resized in
place, 2,962 of them smaller), keeps start sizes near the hold paths closest
to their limit and where a smaller cell would drive a slew near its limit,
and adds ten VSS straps on M9 over the scoreboard row, where the top's drop
built up. No cell is added or moved, and only the nets whose pins changed
were routed again. Its configuration is `signoff/forktail_recovery.toml`,
with the same limits, goals derived before the first run, and a frozen
table whose start is release 1.2's routed top.

![Release 1.3 recovery](doc/images/forktail_recovery.png)

*The recovered top (run rec-012, which the release run rebuilt byte for
byte), drawn with VSS on M9 and without other wiring: the ten new VSS straps
sit between the pairs over the scoreboard row (left), and the 5,397 resized
cells are marked. `make recovery-image REC_RUN=rec-012` draws it.*

| Figure | 1.2 (eco-011) | 1.3 (release run of b4db814, = rec-012) |
|---|---|---|
| Power, full-rate workload (goal 148.2 mW at most) | 148.54 mW | 147.83 mW |
| Leakage of the top's own cells (TT) | 23.3 uW | 19.1 uW |
| Hold buffers in the layout | 4,712 | 2,982 |
| Placed cells of the top's own, cell area | 61,961, 10,289 um2 | 60,231, 10,105 um2 |
| LVT cells | 10,185 | 6,010 |
| Cells removed, resized, moved, added | | 1,730, 5,397, 0, 0 |
| Setup at SS, func (sign-off; goal +10.672 ps) | +10.672 ps | +11.526 ps |
| Hold at FF, both modes (sign-off; goal +8.649 ps) | +8.649 ps | +8.670 ps |
| Static IR drop, VDD and VSS (goal 1.40% at most) | 1.38%, 1.42% | 1.38%, 1.35% |
| Flat timing, func setup SS and hold FF | +3.1 ps, +11.2 ps | +1.7 ps, +9.4 ps |

The power fell by 0.71 mW, 0.42 mW of it from the hold buffers and 0.25 mW
from the smaller repair buffers; the register files (84 mW) and the
partitions (29.7 mW) are untouched. Hold keeps 0.021 ps over its goal, which
is release 1.2's exact figure. The worst rail is now VDD at
`u_scoreboard2`'s file, which the recovery did not change. Run rec-010, the
threshold swaps alone, passed the same release run on commit c386b7d
(148.09 mW) before rec-012 was adopted.

## Release 1.2

Release 1.2 is commit b63faa7, and it is **signed off** by its release run:
`make signoff RECORD=1` on a clean checkout of that commit passed all 22
steps in 2 h 9 min on 15 cores, beside other work (run record
`runs/release-1.2.rst`). It rebuilt the partition, release 1.1's top and the
ECO byte for byte as runs ch-011, top-022 and eco-011, signed off the
partition and the ECO's top whole (SIGNOFF PASS, both recorded), wrote and
read back the ECO's hand-off views, and passed the project's checks on the
ECO: scan shift through all 28 chains, four-state, targets, flat timing,
Gray report, hold-buffer report and the drift run on the patched RTL. At
that commit the release run leaves out release 1.1's top's own sign-off and
checks by default, which its own release run covers; `make signoff
REPLACED=1` puts them back.

Release 1.2 adds `CH_UNRECOVERED` at index 0x14 + c:
bits [7:0] count channel c's retry-limit responses (kind 1) that the
scheduler has taken, saturating at 255, cleared with `CH_STATUS` and by the
core reset (see the interface, register map, and the specification,
Retries). The change was made after release 1.1 was signed off, so it is a
functional ECO on release 1.1's routed top (see the specification, Functional
ECO). The frozen RTL, testbench, constraints and flow are unchanged and still
build release 1.1. The RTL and bench changes are patches in `eco/`, which
`make` applies to a copy under `build/`. A script puts the changed cones into
the routed database, places and routes only what changed, and keeps every
start cell in its place. The partition is unchanged.

The ECO has its own sign-off configuration, `signoff/forktail_eco.toml`,
with the same limits, a frozen table whose start is release 1.1's routed top,
and the ECO's own goals. Its whole sign-off run ends in **SIGNOFF PASS**
(30 checks) and is recorded in `runs/signoff.csv`.

![Release 1.2 ECO](doc/images/forktail_eco.png)

*The ECO's routed top (run eco-011, which the release run rebuilt byte for byte), drawn without its wiring: the 1,007
added cells in cyan, most of them beside the configuration registers above
channel 1, and the isolation buffers at the start nets that the new read data
takes. `make eco-image ECO_RUN=eco-011` draws it.*

| Figure | 1.1 (top-022) | 1.2 (release run of b63faa7, = eco-011) |
|---|---|---|
| Cells added, removed | | 1,007, 394 |
| Start cells resized (threshold swaps), moved | | 9, 0 |
| Nets with new wires | | 5,571 |
| Placed cells of the top's own, cell area | 61,348, 10,223 um2 | 61,961, 10,289 um2 |
| Setup at SS, func (sign-off) | +13.2 ps | +10.7 ps |
| Hold at FF, both modes (sign-off) | +9.2 ps | +8.6 ps |
| Static IR drop, VDD and VSS | 9.62 and 9.91 mV (1.37%, 1.42%) | 9.64 and 9.92 mV (1.38%, 1.42%) |
| Power, full-rate workload | 148.1 mW | 148.5 mW |
| Flat timing, func setup SS and hold FF | +1.2 ps, +11.5 ps | +3.1 ps, +11.2 ps |
| Scan flops on the 28 chains | 36,771 | 36,803 |

The static drop rose by 0.01 mV on VSS and 0.02 mV on VDD with the change,
and the top's worst drop still reads 1.42% of the supply. 37 of the new
cells, 33 of them isolation buffers, stand within 25 um of the worst VSS
point at `u_scoreboard1`'s file, where the replaced read cones took the
scoreboards' status, but their share of the rise was not measured. The flow's own flat timing at SS
gives +3.1 ps, where release 1.1 gave +1.2 ps.

## Both levels

The RTL is frozen (see the specification, RTL freeze), with the outlines that
the utilizations give: the partition 99.36 x 49.68 um and the top an L of
448 x 123 um with a 112 x 41 um notch. The top's RTL changed after the freeze
for the reasons that the specification's RTL freeze section lists, all from
the routed tops' setup reports and a review of the grant path.

Both levels are **signed off**. The whole sign-off run of each level ends in
SIGNOFF PASS with its outline goal, and its figures are recorded in
`runs/signoff.csv`: the partition in run ch-011 and the top in run top-022.
The release run of 1.1 below built both from a clean checkout of commit
0d9168a and signed them off. The project's own checks (flat timing across the
hierarchy, scan shift, Gray pointers, the targets, the hand-off read and the
hold-buffer report) pass on the same layouts.

Still open, and listed below the table: design review DR-30, whose directed
run fails by design and stays in `signoff/pending`; the top's static drop in
releases 1.1 and 1.2, which passes but leaves 0.08% of its share free where
0.1% is wanted (release 1.3 leaves 0.12%); and
three mutants that survive without a test, each argued in the design review
(DR-45, DR-48 and DR-52), and four survivors of the fixed partition's own
draw of mutants in release 1.4, which passes with 26 of 30 caught.

## Release 1.1

Release 1.1 is commit 0d9168a. `make signoff RECORD=1` on a clean checkout of
that commit rebuilt both levels from the RTL and ran every step of the full
sign-off. All 17 steps passed: the partition, its views and its whole
sign-off run, the top, its views, the read-back of both levels' hand-off in
OpenSTA and the top's whole sign-off run, both levels' Gray, scan and target
checks, the four-state check, flat timing, the hold-buffer report and the
drift run. Both whole runs end in SIGNOFF PASS and are recorded
(run record `runs/release-1.1.rst`). The release's top is run top-022, byte
for byte, and its partition is run ch-011.

Release 1.1 recovers the top's hold repair. The top's flow no longer repairs
timing on the global routes, whose estimate clocks the top's registers about
49 ps later than extraction does against the register files and partitions,
and it builds the clock branches of the files and partitions from LVT cells
that scale with the tree. Hold buffers fall from 8,702 to 4,712 and the top's
own cell area from 10,611 to 10,223 um2, for 148.1 mW against 149.7 mW. Setup
at SS narrows from +30.3 ps to +13.2 ps. The release also hands off each
level's routed DEF and SDCs with their port references resolved, and reads
them back in OpenSTA (`make handoff-check`).

## Release 1.0

Release 1.0 is commit 2005e19. `make signoff RECORD=1` on a
clean checkout of that commit rebuilt both levels from the RTL and ran every
step of the full sign-off (see the tools notes in `tools/`, Full sign-off).
All 15 steps passed: the partition, its views and its whole sign-off run, the
top, its views and its whole sign-off run, both levels' Gray, scan and target
checks, the four-state check, flat timing and the drift run. Both whole runs
end in SIGNOFF PASS and are recorded. The release gave the same netlists and
layouts as runs ch-011 and top-017 (run record `runs/release-1.0.rst`). The
table below gives release 1.1's figures.

Signed off in 1.0: both levels, in func and shift mode at SS, TT and FF, with
every check of the sign-off command. Its DRC is clean on the 10 um windows
that it samples, 36 of the partition's 50 and 117 of the top's 585, and the
other windows were not checked. Open in 1.0: design review DR-30, the
register files' clock lead, and four surviving mutants, of which DR-54's has a
test since the release.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, `test=workload` | 128 bytes per cycle | 128.0 | bench, whole sign-off of top-022 |
| Top outline | at most 55,104.1 um2 | 448 x 123 um bounding box, 55,104 um2 | top-022, sign-off's goals |
| Top power, full-rate workload | none | 148.0 mW in release 1.4 (147.8 mW in 1.3, 148.1 mW in 1.1), with 7.5 mW for each partition | release run of 50edcf8 (fix-003), release run of b4db814 (rec-012), top-022, sign-off |
| Data latency, read to queue write | at most 7 cycles | 4 cycles in every case, 63,018 to 64,946 sectors a run | drift run, seeds 1 to 3, on the RTL (211fef4) and on the routed partition netlist in all four channels (2005e19) |
| Kill latency, read to poison bit | at most 9 cycles | 7 cycles at worst | drift run, seeds 1 to 3, RTL and routed partition netlist |
| Partition setup, SS, functional | 0 ps or better | +25.3 ps in release 1.4, +27.9 ps before | release run of 50edcf8 (fix-001), ch-011 |
| Partition hold, FF | 0 ps or better | +12.4 ps in release 1.4, +12.5 ps before | release run of 50edcf8 (fix-001), ch-011 |
| Partition utilization at floorplan | 56% | 56.0% | ch-011 |
| Partition aspect and outline | 2:1, long side on the PHY, at most 4,936.3 um2 | 99.36 x 49.68 um, 4,936.2 um2 | ch-011 |
| PHY clock insertion and skew in the partition | 350 ps, 80 ps | 234 ps and 45 ps at worst (SS) | ch-011 |
| PHY clock insertion and skew from the top's pins | 350 ps, 80 ps | 294 ps and 45 ps at worst (SS), 163 ps and 23 ps (FF) | top-022, `make checks-flat-timing` |
| Partition static IR drop | 0.5% of the 2% | 0.24% | ch-011, fix-001 |
| Gray pointer buses (24), each bit and bit-to-bit skew | under 800 ps, within 100 ps | 236.2 ps and 36.3 ps at worst (SS), flat top | top-022, `make checks-gray`, Gray pointer report |
| Top setup, SS | 0 ps or better | +11.5 ps at worst in releases 1.4 and 1.3; in 1.1 +15.5 ps between registers, and the scan outputs +13.2 ps within their 800 ps bound | release run of 50edcf8 (fix-003), release run of b4db814 (rec-012), top-022, sign-off |
| Top hold, SS and FF, both modes | 0 ps or better | +8.7 ps at worst (FF) in releases 1.4 and 1.3, +9.2 ps in 1.1 | release run of 50edcf8 (fix-003), release run of b4db814 (rec-012), top-022, sign-off |
| Core clock insertion and skew through the hierarchy | 600 ps, 100 ps | 463.9 ps and 59.7 ps at SS, 290.6 ps and 49.3 ps at FF, at the registers of all levels | release run of 50edcf8 (fix-003), `make fix-checks-flat-timing`, which fails above either target |
| Register-file clock lead | 50 to 60 ps (FF), at most 90 ps (SS) | 54 ps, 74 ps | top-022, final report |
| Top static IR drop | 1.5% of the 2%, with 0.1% kept free | 1.38% (9.6 mV) on `VDD` in releases 1.4 and 1.3; **1.42%** (9.9 mV) on `VSS` in 1.1 and 1.2 | release run of b4db814 (rec-012), top-022, sign-off |
| Top routing layers, channels between partitions | M7, at most 12 um | M7, 9.50 um | top-022, `make checks-targets` |
| SLVT share | at most 25% of cells | 0% at both levels | ch-011, top-022 |
| Flat timing across the hierarchy | 0 ps or better, and hold +3 ps or better, both modes and corners | pass; release 1.4: setup +1.7 ps at SS, hold +9.5 ps (func) at FF; release 1.3: setup +1.7 ps, hold +9.4 ps (func) and +11.8 ps (shift) at FF; 1.1: setup +1.2 ps, hold +11.5 ps and +13.0 ps (shift, SI pins) | release run of 50edcf8, release run of b4db814, top-022, `make checks-flat-timing` |
| Scan shift through every chain | every chain shifts its pattern | pass: 5,284 flops on 6 chains, and 36,771 on the top's 28 | ch-011, top-022 |
| Partition cells | 22,000 planned | 11,155 after synthesis | `runs/synthesis.rst` |
| Top cells of its own | 18,000 planned | 44,998 after synthesis, 61,348 placed with 4,712 hold buffers (1.1); 60,231 placed with 2,982 hold buffers (1.3) | top-022, release run of b4db814 |

Figures in bold miss their target. In releases 1.1 and 1.2 the top's drop
passes sign-off's 1.5%, but the 0.1% of the share that should stay free for
later changes is not left: two other grids over the scoreboard files were
tried (`runs/top-023.rst`). Release 1.3's M9 straps leave 0.12% free.
The register files have a typical-only
Liberty view, so their timing is an estimate at every corner. DR-30 of the
design review stays open as a listed miss: without the scheduler contract's
5-cycle spacing, two full-rate channels that meet at one queue lose read
slots until a buffer overflows (`make queue-meet` fails on purpose), and a
hold stage that would remove the rule cannot keep every queue write within
7 cycles.

## Using the repository

The test command is `make ci`. It runs sign-off's bench, coverage and mutant
checks on both levels, runs the release 1.2 ECO's patched bench on its
patched RTL, the release 1.4 fix's patched bench at both levels and the same
bench with its internal probes, takes the partition through placement with its floorplan check
and equivalence proof, and checks both levels' constraints before routing. The bench's twelve runs pass at both levels, and so do
coverage (at least 90% of lines and branches, with each exclusion's reason in
`signoff/`) and mutants.

Other targets:

| Target | What it does |
|---|---|
| `make channel-final channel-views` | the partition to GDS and its views for the top |
| `make top-final` | the top to GDS, through its setup ECO |
| `make place` | both levels through placement |
| `make checks` | the project's own checks: Gray report, scan shift at both levels, four-state, targets, flat timing |
| `make handoff` | GDS, LEF, Liberty at three corners, netlist, SPEF, routed DEF, both modes' SDC with its port references resolved, and the final database of both levels in `build/handoff` |
| `make handoff-check` | the hand-off of both levels read back in OpenSTA, failing on any unmatched name, unannotated net or missing view, with each mode's worst slack under the hand-off SDC compared with the project's SDC |
| `make signoff` | the release run (outside CI): the partition, release 1.1's top, the release 1.2 ECO, the release 1.3 recovery and the release 1.4 fix rebuilt and compared with their recorded layouts, both fixed levels signed off whole, and the project's checks, with independent steps side by side; `REPLACED=1` adds the replaced levels' own sign-off and checks |
| `make eco-final` | the release 1.2 ECO on release 1.1's routed top, through fill and GDS, in `build/eco` |
| `make eco-handoff` | the ECO top's hand-off views beside the partition's in `build/handoff_eco`, read back in OpenSTA |
| `make eco-checks` | the project's checks on the release 1.2 ECO's routed top and patched sources, in `build/checks_eco` |
| `make recovery-final` | the release 1.3 recovery on release 1.2's routed top, through fill and GDS, in `build/recovery` |
| `make recovery-handoff recovery-checks` | the recovered top's hand-off views read back, and the project's checks on it, in `build/handoff_recovery` and `build/checks_recovery` |
| `make fix-final` | the release 1.4 fix on the routed partition and on release 1.3's routed top, through fill and GDS, in `build/fix` |
| `make fix-handoff fix-checks` | both changed levels' hand-off views read back, and the project's checks on them and on the patched sources, in `build/handoff_fix` and `build/checks_fix` |
| `make fix-probe-bench` | the patched bench with its internal probes, which check every Gray pointer step, on every run of its list and on the runs that need the probes |
| `make drift` | the 40,000-cycle run with drifting recovered clocks |
| `make drift-netlist` | the same run with the routed partition netlist in all four channels, on own register and clock-gate models |
| `make queue-meet` | the directed run of design review DR-30, which fails on this RTL by design |
| `make checks-hold-classes` | the routed top's hold buffers by the repair that placed them, the class of their start and end, and whether their endpoints meet hold without them, in `build/checks/hold_classes` |
| `make pin-order` | the PHY-edge pin order and scan chains of both routed levels, as tables for `doc/integration.rst` |
| `make top-outline-image` | the picture above, from the routed top |
| `make model` | the two Murphi models (needs the `rumur` package) |

The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
Verilator, Yosys, KLayout, and the tools named in `tools/README.rst`, which
says which tool runs each step. Sign-off is the installed `signoff` command,
configured in `signoff/`; only its verdict SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the design, its clocking, pipeline, flush, floorplan and power plan.
- `doc/interface.rst`: ports, packets, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `doc/integration.rst`: placing the twelve copies: pins, clocks, resets, scan, power feeds, contracts and hand-off views.
- `doc/gray_report.rst`: Gray pointer delay and skew per bus (run top-017).
- `runs/README.rst`: the layout runs and their records.
