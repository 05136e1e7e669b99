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

![Routed channel partition](doc/images/read_channel_routed.png)

*The routed channel partition, 99.4 x 49.7 um (run ch-010): lane group A's
writer and storage at the south-west, the EDC buffer in the middle, lane group
B at the south-east, and the read side, CRC checker and tracker along the
north edge.*

The design is **not signed off**. The partition passes sign-off's timing,
layout, decks and logic groups; the top level is not yet routed. What is open
is listed below and in `signoff/pending`.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput, `test=workload` | 128 bytes per cycle | 128.0 | bench, 5220f2c |
| Data latency, read to queue write | at most 7 cycles | 4 cycles in every case over 40,000 cycles | drift run seed 1, 5220f2c |
| Kill latency, read to poison bit | at most 9 cycles | 7 cycles at worst | drift run seed 1, 5220f2c |
| Partition setup, SS, functional | 0 ps or better | +30.6 ps | ch-010, e73d30b |
| Partition hold, FF | 0 ps or better | +11.5 ps | ch-010, e73d30b |
| Partition utilization at floorplan | 56% | 56.0% | ch-010, e73d30b |
| Partition aspect | 2:1, long side on the PHY | 99.36 x 49.68 um | ch-010, e73d30b |
| PHY clock insertion and skew in the partition | 350 ps, 80 ps | 225 ps and 54 ps at worst (SS) | ch-010, e73d30b |
| Gray pointer buses, each bit and bit-to-bit skew | under 800 ps, within 100 ps | 266.8 ps and 54.0 ps at worst (SS) | `make checks-gray`, e73d30b |
| Partition static IR drop | 0.5% of the 2% | 0.41% | ch-010, e73d30b |
| SLVT share | at most 25% of cells | 0% in the partition | `make checks-targets`, e73d30b |
| Partition cells | 22,000 planned | 11,155 after synthesis | ch-010, e73d30b |
| Top cells of its own | 18,000 planned | 43,665 after synthesis | see the commit that retires two entries |
| Top timing, core clock skew and insertion, top IR drop | see the specification | not yet routed | |

## Using the repository

The test command is `make ci`. It runs sign-off's function checks on both
levels, takes the partition through placement with its floorplan check and
equivalence proof, and checks both levels' constraints before routing.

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
