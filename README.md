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

![Routed top](doc/images/forktail_routed.png)

*The routed top, 448 x 123 um with its south-east notch (run top-009): the
three partitions along the south edge and channel 3 on the notch, the queue
register files along the north edge under the consumer pins, the scoreboard
files above channel 0, and the crossbar in the middle. The routed partition
alone (run ch-010) is in `doc/images/read_channel_routed.png`.*

The RTL is frozen (see the specification, RTL freeze), with the outlines that
the utilizations give: the partition 99.36 x 49.68 um and the top an L of
448 x 123 um with a 112 x 41 um notch.

The partition is **signed off**: its whole sign-off run on the committed
bench ends in SIGNOFF PASS (run ch-011). The top is **not signed off**. It is
routed with no router violation, and its whole sign-off run (run top-009)
leaves setup at SS, the scan outputs' 800 ps bound, shift-mode hold on four
scheduler inputs and IR drop open, each listed with its figure and cause in
`signoff/pending`. Its gate-level runs and the levels check pass in runs of
those checks alone on the same layout, after the bench change.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, `test=workload` | 128 bytes per cycle | 128.0 | bench, sign-off of top-009 |
| Data latency, read to queue write | at most 7 cycles | 4 cycles in every case over 40,000 cycles | drift run seed 1 on the frozen RTL |
| Kill latency, read to poison bit | at most 9 cycles | 7 cycles at worst | drift run seed 1 on the frozen RTL |
| Partition setup, SS, functional | 0 ps or better | +27.9 ps | ch-011 |
| Partition hold, FF | 0 ps or better | +12.5 ps | ch-011 |
| Partition utilization at floorplan | 56% | 56.0% | ch-011 |
| Partition aspect | 2:1, long side on the PHY | 99.36 x 49.68 um | ch-011 |
| PHY clock insertion and skew in the partition | 350 ps, 80 ps | 234 ps and 45 ps at worst (SS) | ch-011 |
| Partition static IR drop | 0.5% of the 2% | 0.24% | ch-011 |
| Gray pointer buses (24), each bit and bit-to-bit skew | under 800 ps, within 100 ps | 236.2 ps and 36.3 ps at worst (SS), flat top | top-009, `make checks-gray` |
| Top setup, SS | 0 ps or better | **-81.4 ps** on 53 endpoints, scan outputs **-39.2 ps** | top-009 |
| Top hold, SS and FF | 0 ps or better | +17.2 ps (SS), +3.9 ps (FF) in func mode, **-1.2 ps** at FF in shift mode | top-009 |
| Core clock insertion and skew through the hierarchy | 600 ps, 100 ps | 472 ps and 56 ps (SS) | top-009 |
| Register-file clock lead | 100 to 120 ps (SS), 50 to 60 ps (FF) | **86 ps**, **68 ps** | top-009 |
| Top static IR drop | 1.5% of the 2% | **2.66%** (VDD), **2.14%** (VSS) | top-009 |
| Top routing layers, channels between partitions | M7, at most 12 um | M7, 9.50 um | top-009, `make checks-targets` |
| SLVT share | at most 25% of cells | 0% at both levels | ch-011, top-009 |
| Flat timing across the hierarchy | 0 ps or better, both modes and corners | **-126.5 ps** setup at SS (func); shift hold fails between each partition's two trees, which the flat view cannot separate | top-009, `make checks-flat-timing` |
| Scan shift through every chain | every chain shifts its pattern | pass: 5,284 flops on 6 chains, and 36,491 on the top's 28 | ch-011, top-009 |
| Partition cells | 22,000 planned | 11,155 after synthesis | `runs/synthesis.rst` |
| Top cells of its own | 18,000 planned | 43,665 after synthesis | `runs/synthesis.rst`, 89f8e6b |

Figures in bold miss their target. The register files have a typical-only
Liberty view, so their timing is an estimate at every corner. The top's
setup misses are mostly the credit loop: channel 3's unregistered credit
crosses the grant arbiter to the scoreboards and queues within one cycle,
over about 350 um (runs top-006 and top-007).

## Using the repository

The test command is `make ci`. It runs sign-off's bench, coverage and mutant
checks on both levels, takes the partition through placement with its
floorplan check and equivalence proof, and checks both levels' constraints
before routing. The bench's twelve runs pass at both levels, and so do
coverage (at least 90% of lines and branches, with each exclusion's reason in
`signoff/`) and mutants.

Other targets:

| Target | What it does |
|---|---|
| `make channel-final channel-views` | the partition to GDS and its views for the top |
| `make top-final` | the top to GDS, through its setup ECO |
| `make place` | both levels through placement |
| `make checks` | the project's own checks: Gray report, scan shift at both levels, four-state, targets, flat timing |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and both modes' SDC of both levels in `build/handoff` |
| `make signoff` | every level rebuilt and signed off whole, then the project's checks (outside CI) |
| `make drift` | the 40,000-cycle run with drifting recovered clocks |
| `make model` | the two Murphi models (needs the `rumur` package) |

The flow needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`),
Verilator, Yosys, KLayout, and the tools named in `tools/README.rst`, which
says which tool runs each step. Sign-off is the installed `signoff` command,
configured in `signoff/`; only its verdict SIGNOFF PASS counts as signed off.

## Documents

- `doc/specification.rst`: the design, its clocking, pipeline, flush, floorplan and power plan.
- `doc/interface.rst`: ports, packets, registers and the outcome wherever requests meet.
- `doc/design_review.rst`: the review findings and what covers each.
- `runs/README.rst`: the layout runs and their records.
