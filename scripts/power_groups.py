#!/usr/bin/env python3
"""The top's power by group of cells, from sign-off's per-instance power report.

  power_groups.py --instances build/signoff/NAME/power/instances.tsv
                  --lefs CELL.lef ... --hold-buffers buffers.txt
                  [--eco-cells 5_5_eco_cells.txt] --run RUN [--rst OUT] [--tsv OUT]

Each placed instance falls in the first group whose rule it meets:

  macro            a register file or a channel partition (their own power)
  physical         filler, decap, tap and edge cells
  eco              a cell that the release 1.2 ECO added (--eco-cells)
  hold_buffer      a buffer that the hold repair placed (--hold-buffers)
  clock_tree       a clock buffer of the built tree, the register files' clock
                   buffers, and the clock gates
  register         a flop or a latch
  repair_buffer    a buffer or inverter that the flow's repair placed: slew and
                   load buffers, rebuffers, port buffers, the scan enable's tree
  tie              a tie cell
  logic            every other cell, from synthesis

For each group it writes the cell count, the cell area from the LEF sizes, the
internal, switching and leakage power, and the count of each threshold flavour.
"""

import argparse
import collections
import re
import sys

MASTER_VT = re.compile(r"_ASAP7_75t_(R|L|SL)$")
REPAIR_PREFIXES = ("load_slew", "rebuffer", "input", "output", "split", "wire", "max_cap", "max_length",
                   "gain", "place", "buffer", "scan_enable", "scan_en", "ch_")
CLOCK_PREFIXES = ("clkbuf", "clkload", "macro_clock", "clkinv", "delaybuf", "cts")
GROUPS = ["clock_tree", "register", "hold_buffer", "repair_buffer", "eco", "tie", "logic", "macro", "physical"]
TITLES = {
    "clock_tree": "Clock tree and clock gates",
    "register": "Registers",
    "hold_buffer": "Hold buffers",
    "repair_buffer": "Other repair buffers",
    "eco": "Release 1.2 ECO cells",
    "tie": "Tie cells",
    "logic": "Other logic",
    "macro": "Register files and partitions",
    "physical": "Fill, decap, taps",
}


def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = float(words[1]) * float(words[3])
                    name = None
    return sizes


def read_names(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words:
                names.add(words[0].replace("\\", ""))
    return names


def read_eco_cells(path):
    names = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 3 and words[0] == "added":
                names.add(words[1].replace("\\", ""))
    return names


def group_of(name, cell, hold, eco):
    if cell.startswith("fakeregfile") or cell == "read_channel":
        return "macro"
    if re.match(r"(FILLER|DECAP|TAPCELL)", cell) or name.startswith("PHY_EDGE"):
        return "physical"
    if name in eco:
        return "eco"
    if name in hold:
        return "hold_buffer"
    if cell.startswith("ICG") or name.startswith(CLOCK_PREFIXES):
        return "clock_tree"
    if re.match(r"(S?DFF|SDF|DHL|DLL|ASYNC_DFF)", cell):
        return "register"
    if cell.startswith(("BUF", "INV", "HB")) and name.startswith(REPAIR_PREFIXES):
        return "repair_buffer"
    if cell.startswith(("TIEHI", "TIELO")):
        return "tie"
    return "logic"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--instances", required=True)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--hold-buffers", required=True)
    parser.add_argument("--eco-cells")
    parser.add_argument("--run", required=True)
    parser.add_argument("--rst")
    parser.add_argument("--tsv")
    arguments = parser.parse_args()

    sizes = read_sizes(arguments.lefs)
    hold = read_names(arguments.hold_buffers)
    eco = read_eco_cells(arguments.eco_cells) if arguments.eco_cells else set()

    totals = {group: collections.Counter() for group in GROUPS}
    flavours = {group: collections.Counter() for group in GROUPS}
    members = []
    seen_hold = 0
    with open(arguments.instances) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            raise SystemExit(f"power_groups: {arguments.instances} has the columns {header}, not {expected}")
        for line in handle:
            words = line.rstrip("\n").split("\t")
            if len(words) != 6:
                raise SystemExit(f"power_groups: unparsed line: {line.strip()}")
            name = words[0].replace("\\", "")
            cell = words[1]
            group = group_of(name, cell, hold, eco)
            seen_hold += name in hold
            internal, switching, leakage, total = (float(value) for value in words[2:])
            if group != "macro" and cell not in sizes:
                raise SystemExit(f"power_groups: no LEF size for {cell}")
            count = totals[group]
            count["cells"] += 1
            count["area"] += sizes.get(cell, 0.0) if group != "macro" else 0.0
            count["internal"] += internal
            count["switching"] += switching
            count["leakage"] += leakage
            count["total"] += total
            vt = MASTER_VT.search(cell)
            flavours[group][vt.group(1) if vt else "macro"] += 1
            members.append((name, cell, group))
    if seen_hold != len(hold):
        raise SystemExit(f"power_groups: {len(hold)} hold buffers listed, {seen_hold} found in the report")

    own = [group for group in GROUPS if group not in ("macro", "physical")]
    own_total = collections.Counter()
    for group in own:
        own_total.update(totals[group])

    rows = []
    for group in GROUPS + ["own"]:
        count = own_total if group == "own" else totals[group]
        if group == "own":
            vt = collections.Counter()
            for name in own:
                vt.update(flavours[name])
        else:
            vt = flavours[group]
        title = "The top's own cells" if group == "own" else TITLES[group]
        vt_text = ", ".join(f"{vt[key]:,} {key}VT" for key in ("R", "L", "SL") if vt[key]) or "-"
        area = f"{count['area']:,.0f}" if group != "macro" else "-"
        rows.append([title, f"{count['cells']:,}", area, f"{count['internal'] * 1e3:.2f}",
                     f"{count['switching'] * 1e3:.2f}", f"{count['leakage'] * 1e6:.2f}",
                     f"{count['total'] * 1e3:.2f}", vt_text])
    heads = ["Group", "Cells", "Area um2", "Internal mW", "Switching mW", "Leakage uW", "Total mW",
             "Threshold flavours"]

    for row in rows:
        print("power_groups: " + " | ".join(row))

    if arguments.tsv:
        with open(arguments.tsv, "w") as handle:
            handle.write("instance\tcell\tgroup\n")
            for name, cell, group in members:
                handle.write(f"{name}\t{cell}\t{group}\n")

    if arguments.rst:
        widths = [max(len(heads[i]), *(len(row[i]) for row in rows)) for i in range(len(heads))]
        rule = " ".join("=" * width for width in widths)
        lines = [f".. Generated by scripts/power_groups.py from sign-off's per-instance power report of run {arguments.run}.",
                 "", rule, " ".join(heads[i].ljust(widths[i]) for i in range(len(heads))), rule]
        for row in rows:
            lines.append(" ".join(row[i].ljust(widths[i]) for i in range(len(heads))).rstrip())
        lines.append(rule)
        with open(arguments.rst, "w") as handle:
            handle.write("\n".join(lines) + "\n")
        print(f"power_groups: wrote {arguments.rst}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
