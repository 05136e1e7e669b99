#!/usr/bin/env python3
"""Where a rail's static drop builds up, layer by layer.

  ir_layers.py --grid RAIL.sp --voltages RAIL.voltage.csv --currents RAIL.current.csv
               --powers RAIL.tcl --volts 0.7 [--instance NAME] [--report OUT]

The grid is the rail's resistive network as the power-grid analysis writes it
(write_pg_spice), with the layer resistances of sign-off's run. The powers,
sources and supply are those of sign-off's run (its script's ::so::watts and
::so::sources lists), and its voltage and current tables are the reference.

The script solves the network again (conjugate gradients on the nodal
equations, with nodes joined by the 1 mOhm pin resistors merged), and first
compares its solution with sign-off's tables: each instance's voltage and each
resistor's current. Only when they agree (worst instance within 2% of the worst
drop, and the currents' total within 2%) does it report: for the named
instance (default: the worst), the path of largest current from its pin to a
source, with the drop across each layer and each via level on that path. A
disagreement is a failure, not a report.
"""

import argparse
import collections
import re
import sys

import numpy as np

NODE = re.compile(r"^(?:ITerm|BPin)?Node_(M\d+)_(-?\d+)_(-?\d+)$")


def read_grid(path):
    names = {}
    a_list, b_list, r_list = [], [], []
    with open(path) as handle:
        for line in handle:
            if not line.startswith("R"):
                continue
            words = line.split()
            if len(words) != 4 or not words[3].startswith("R="):
                raise SystemExit(f"ir_layers: unparsed resistor line: {line.strip()}")
            for word in words[1:3]:
                if word not in names:
                    names[word] = len(names)
            a_list.append(names[words[1]])
            b_list.append(names[words[2]])
            r_list.append(float(words[3][2:]))
    return names, np.array(a_list), np.array(b_list), np.array(r_list)


def node_place(name):
    match = NODE.match(name)
    if not match:
        raise SystemExit(f"ir_layers: unparsed node name {name}")
    return match.group(1), int(match.group(2)), int(match.group(3))


def read_powers(path):
    text = open(path).read()
    watts = re.search(r"set ::so::watts \[list (.*?)\]\n", text, re.S)
    sources = re.search(r"set ::so::sources \[list (.*?)\]\n", text, re.S)
    if not watts or not sources:
        raise SystemExit(f"ir_layers: no watts or sources list in {path}")
    powers = {name.replace("\\", ""): float(value) for name, value in re.findall(r'"([^"]*)" "([^"]*)"', watts.group(1))}
    boxes = [(layer, [int(value) for value in box])
             for layer, *box in re.findall(r'"(M\d+)" \[list "(-?\d+)" "(-?\d+)" "(-?\d+)" "(-?\d+)"\]', sources.group(1))]
    return powers, boxes


def read_voltages(path):
    table = {}
    with open(path) as handle:
        header = handle.readline()
        if not header.startswith("Instance,Terminal,Layer"):
            raise SystemExit(f"ir_layers: unexpected header in {path}")
        for line in handle:
            words = line.rstrip("\n").split(",")
            name = words[0].replace("\\", "")
            table[name] = (words[2], round(float(words[3]) * 1000), round(float(words[4]) * 1000), float(words[5]))
    return table


def solve(ga, gb, g, count, fixed, rhs):
    """Nodal voltages of the free nodes by preconditioned conjugate gradients"""
    diagonal = np.bincount(ga, g, count) + np.bincount(gb, g, count)

    def apply(vector):
        difference = g * (vector[ga] - vector[gb])
        result = np.bincount(ga, difference, count) - np.bincount(gb, difference, count)
        result[fixed] = 0.0
        return result

    solution = np.zeros(count)
    residual = rhs - apply(solution)
    inverse = np.where(~fixed, 1.0 / np.maximum(diagonal, 1e-30), 0.0)
    z = inverse * residual
    direction = z.copy()
    rz = residual @ z
    norm = np.linalg.norm(rhs)
    for step in range(200000):
        product = apply(direction)
        alpha = rz / (direction @ product)
        solution += alpha * direction
        residual -= alpha * product
        if np.linalg.norm(residual) < 1e-9 * norm:
            print(f"ir_layers: solved in {step + 1} iterations")
            return solution
        z = inverse * residual
        rz_new = residual @ z
        direction = z + (rz_new / rz) * direction
        rz = rz_new
    raise SystemExit("ir_layers: the solver did not converge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--grid", required=True)
    parser.add_argument("--voltages", required=True)
    parser.add_argument("--currents", required=True)
    parser.add_argument("--powers", required=True)
    parser.add_argument("--volts", type=float, required=True)
    parser.add_argument("--ground", action="store_true", help="the rail is a ground, whose table gives the drop itself")
    parser.add_argument("--instance")
    parser.add_argument("--report")
    parser.add_argument("--what-if", action="store_true",
                        help="a changed grid: report its solution beside the table, without the comparison")
    parser.add_argument("--cache", help="a .npz file to keep the solution in, for a second report")
    arguments = parser.parse_args()

    names, a, b, r = read_grid(arguments.grid)
    powers, boxes = read_powers(arguments.powers)
    voltages = read_voltages(arguments.voltages)
    print(f"ir_layers: {len(names)} nodes, {len(r)} resistors, {len(powers)} instance powers, {len(boxes)} sources")

    # Merge nodes joined by the pin resistors
    parent = np.arange(len(names))

    def find(node):
        root = node
        while parent[root] != root:
            root = parent[root]
        while parent[node] != root:
            parent[node], node = root, parent[node]
        return root

    pins = r <= 1.001e-3
    for left, right in zip(a[pins], b[pins]):
        left_root, right_root = find(left), find(right)
        if left_root != right_root:
            parent[right_root] = left_root
    roots = np.array([find(node) for node in range(len(names))])
    unique, index = np.unique(roots, return_inverse=True)
    count = len(unique)
    wires = ~pins
    wire_a, wire_b = a[wires], b[wires]
    ga, gb, g = index[wire_a], index[wire_b], 1.0 / r[wires]
    print(f"ir_layers: {count} nodes after merging {int(pins.sum())} pin resistors")

    # Sinks: each instance's current at its pin node, at the supply voltage
    node_names = list(names)
    by_place = {}
    for name, number in names.items():
        if name.startswith("ITermNode_"):
            by_place[node_place(name)] = number
    current = np.zeros(count)
    missing = 0
    for instance, watts in powers.items():
        place = voltages.get(instance)
        node = by_place.get(place[:3]) if place else None
        if node is None:
            missing += watts > 0
            continue
        current[index[node]] += watts / arguments.volts
    if missing:
        raise SystemExit(f"ir_layers: {missing} instances with power have no pin node in the grid")

    # Sources: every node of a source's layer inside its box
    fixed = np.zeros(count, dtype=bool)
    for name, number in names.items():
        layer, x, y = node_place(name)
        for box_layer, box in boxes:
            if layer == box_layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]:
                fixed[index[number]] = True
    print(f"ir_layers: {int(fixed.sum())} source nodes, {current.sum() * 1e3:.3f} mA of sinks")
    if not fixed.any():
        raise SystemExit("ir_layers: no source node found")

    # Conjugate gradients on the free nodes, Jacobi preconditioned, unless the cache
    # holds the solution of the same system
    free = ~fixed
    rhs = np.where(free, current, 0.0)
    drop = None
    if arguments.cache:
        try:
            saved = np.load(arguments.cache)
            if int(saved["count"]) == count and np.array_equal(saved["rhs"], rhs):
                drop = saved["solution"]
                print(f"ir_layers: solution read from {arguments.cache}")
        except FileNotFoundError:
            pass
    if drop is None:
        drop = solve(ga, gb, g, count, fixed, rhs)
        if arguments.cache:
            np.savez(arguments.cache, count=count, rhs=rhs, solution=drop)

    # Compare with sign-off's instance voltages
    worst_table = 0.0
    worst_error = 0.0
    for instance, (layer, x, y, volts) in voltages.items():
        node = by_place.get((layer, x, y))
        if node is None:
            continue
        table_drop = volts if arguments.ground else arguments.volts - volts
        worst_table = max(worst_table, table_drop)
        worst_error = max(worst_error, abs(drop[index[node]] - table_drop))
    # Compare each resistor's current with the table's, matched by its two nodes' places
    solved = {}
    for edge, (left, right) in enumerate(zip(a[wires], b[wires])):
        key = tuple(sorted([node_place(node_names[left]), node_place(node_names[right])]))
        solved[key] = solved.get(key, 0.0) + abs(g[edge] * (drop[ga[edge]] - drop[gb[edge]]))
    largest = max(solved.values())
    matched = 0
    unmatched = 0
    worst_current = 0.0
    with open(arguments.currents) as handle:
        handle.readline()
        for line in handle:
            words = line.rstrip("\n").split(",")
            key = tuple(sorted([(words[0], round(float(words[1]) * 1000), round(float(words[2]) * 1000)),
                                (words[3], round(float(words[4]) * 1000), round(float(words[5]) * 1000))]))
            if key not in solved:
                unmatched += 1
                continue
            matched += 1
            worst_current = max(worst_current, abs(solved[key] - float(words[6])))
    print(f"ir_layers: worst instance drop in the table {worst_table * 1e3:.3f} mV, largest difference "
          f"{worst_error * 1e3:.4f} mV; {matched} of the table's resistors matched ({unmatched} not), largest "
          f"current difference {worst_current * 1e3:.4f} mA against a largest current of {largest * 1e3:.3f} mA")
    agrees = not (worst_error > 0.02 * worst_table or worst_current > 0.02 * largest
                  or unmatched > 0.02 * (matched + unmatched))
    if not agrees and not arguments.what_if:
        print("FAIL ir_layers: the solution does not reproduce sign-off's tables")
        return 1
    if arguments.what_if:
        worst_solved = max((drop[index[node]], name) for name, (layer, x, y, volts) in voltages.items()
                           if (node := by_place.get((layer, x, y))) is not None)
        print(f"ir_layers: what-if grid, worst instance drop {worst_solved[0] * 1e3:.3f} mV at {worst_solved[1]}, "
              f"{100 * worst_solved[0] / arguments.volts:.3f}% of the supply, against {worst_table * 1e3:.3f} mV "
              f"in sign-off's table of the layout")

    # The instance and its path of largest current to a source
    target = arguments.instance or max(voltages, key=lambda name: voltages[name][3] if arguments.ground
                                       else arguments.volts - voltages[name][3])
    layer, x, y, _ = voltages[target]
    start = index[by_place[(layer, x, y)]]
    neighbours = collections.defaultdict(list)
    for edge, (left, right) in enumerate(zip(ga, gb)):
        neighbours[left].append((right, edge))
        neighbours[right].append((left, edge))
    lines = [f"Path of largest current from {target} ({drop[start] * 1e3:.3f} mV) to a source"]
    by_level = collections.Counter()
    node = start
    seen = {node}
    changes = []
    while not fixed[node]:
        best = None
        for other, edge in neighbours[node]:
            flow = g[edge] * (drop[node] - drop[other])
            if other not in seen and flow > 0 and (best is None or flow > best[0]):
                best = (flow, other, edge)
        if best is None:
            raise SystemExit("ir_layers: the path ends before a source")
        flow, other, edge = best
        here, there = node_place(node_names[wire_a[edge]])[0], node_place(node_names[wire_b[edge]])[0]
        low, high = sorted([here, there], key=lambda name: int(name[1:]))
        level = here if here == there else f"{low}-{high} via"
        by_level[level] += drop[node] - drop[other]
        if here != there:
            layer_x, layer_y = node_place(node_names[wire_b[edge]])[1:]
            changes.append(f"  {low}-{high} at ({layer_x / 1000:.2f}, {layer_y / 1000:.2f}) um, "
                           f"{drop[other] * 1e3:.3f} mV above it")
        seen.add(other)
        node = other
    def level_key(level):
        return int(re.search(r"\d+", level).group()) + (0.5 if "via" in level else 0.0)

    for level, volts in sorted(by_level.items(), key=lambda item: level_key(item[0])):
        lines.append(f"  {level:12s} {volts * 1e3:8.3f} mV  {100 * volts / drop[start]:5.1f}%")
    lines.append("Where the path changes layer, and the drop left above that point")
    lines.extend(changes)
    text = "\n".join(lines)
    print(text)
    if arguments.report:
        with open(arguments.report, "w") as handle:
            handle.write(text + "\n")
    if arguments.what_if:
        print("ir_layers: what-if solution, not compared with sign-off's tables")
    else:
        print("PASS ir_layers: the solution reproduces sign-off's tables")
    return 0


if __name__ == "__main__":
    sys.exit(main())
