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

*The routed top, 448 x 123 um with its south-east notch (run top-004): the
three partitions along the south edge and channel 3 on the notch, the queue
register files along the north edge under the consumer pins, the scoreboard
files above channel 0, and the crossbar in the middle. The routed partition
alone (run ch-010) is in `doc/images/read_channel_routed.png`.*

The design is **not signed off**. The partition passes sign-off's timing,
layout, decks and logic groups (run ch-010). The top is routed with no router
violation and has had one whole sign-off run (run top-004), which fails
slack, electrical, gate-level simulation, LVS wells, IR drop and the RTL
match, each listed with its figure and cause in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, `test=workload` | 128 bytes per cycle | 128.0 | bench, 89f8e6b |
| Data latency, read to queue write | at most 7 cycles | 4 cycles in every case over 40,000 cycles | drift run seed 1, 89f8e6b |
| Kill latency, read to poison bit | at most 9 cycles | 7 cycles at worst | drift run seed 1, 89f8e6b |
| Partition setup, SS, functional | 0 ps or better | +30.6 ps | ch-010, e73d30b |
| Partition hold, FF | 0 ps or better | +11.5 ps | ch-010, e73d30b |
| Partition utilization at floorplan | 56% | 56.0% | ch-010, e73d30b |
| Partition aspect | 2:1, long side on the PHY | 99.36 x 49.68 um | ch-010, e73d30b |
| PHY clock insertion and skew in the partition | 350 ps, 80 ps | 225 ps and 54 ps at worst (SS) | ch-010, e73d30b |
| Partition static IR drop | 0.5% of the 2% | 0.41% | ch-010, e73d30b |
| Gray pointer buses (24), each bit and bit-to-bit skew | under 800 ps, within 100 ps | 266.8 ps and 54.0 ps at worst (SS), flat top | top-004, `make checks-gray` |
| Top setup, SS | 0 ps or better | **-91.4 ps** on 69 endpoints | top-004, RTL before 89f8e6b |
| Top hold, SS and FF | 0 ps or better | **-28.5 ps** (SS), **-4.1 ps** (FF) | top-004 |
| Core clock insertion and skew through the hierarchy | 600 ps, 100 ps | 483 ps and 59 ps (SS) | top-004 |
| Register-file clock lead | 100 to 120 ps (SS), 50 to 60 ps (FF) | **142 ps**, **83 ps** | top-004 |
| Top static IR drop | 1.5% of the 2% | **3.37%** (VDD) | top-004 |
| Top routing layers, channels between partitions | M7, at most 12 um | M7, 9.50 um | top-004, `make checks-targets` |
| SLVT share | at most 25% of cells | 0% at both levels | ch-010, top-004 |
| Partition cells | 22,000 planned | 11,155 after synthesis | `runs/synthesis.rst` |
| Top cells of its own | 18,000 planned | 43,665 after synthesis | `runs/synthesis.rst`, 89f8e6b |

Figures in bold miss their target. The top's layout (top-004) was built from
the RTL before commit 89f8e6b, which changed how the retry scoreboard retires
entries, so sign-off's RTL match fails on it until the top is laid out again.
The register files have a typical-only Liberty view, so their timing is an
estimate at every corner.

## Using the repository

The test command is `make ci`. It runs sign-off's bench and mutant checks on
both levels, takes the partition through placement with its floorplan check
and equivalence proof, and checks both levels' constraints before routing.
The bench's twelve runs pass at both levels, and so do coverage (run by hand)
and mutants (27 of 30 at the top, 26 of 30 in the partition, against a bar of
26).

Other targets:

| Target | What it does |
|---|---|
| `make channel-final channel-views` | the partition to GDS and its views for the top |
| `make place` | both levels through placement |
| `make checks` | the project's own checks: Gray report, scan shift, four-state, targets |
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
