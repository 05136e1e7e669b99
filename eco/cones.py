#!/usr/bin/env python3
# Functional patch cones

import argparse
import gzip
import re
import sys

SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ICG)")
STANDARD = re.compile(r"_ASAP7_75t_[RLS]$")
HEADER = re.compile(r"^\s+(\S+)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s+\($")
CONNECTION = re.compile(r"^\s+\.(\w+)\((.*)\),?$")
PORT = re.compile(r"^\s+(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);")


def bare(name):
    """Drop the escape of an escaped identifier."""
    name = name.strip()
    return name[1:].strip() if name.startswith("\\") else name


def read_directions(paths):
    """Pin directions of every cell in the Liberty files."""
    directions = {}
    cell = None
    pin = None
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            for line in handle:
                found = re.match(r"\s*cell\s*\(\s*\"?([\w.]+)\"?\s*\)", line)
                if found:
                    cell = found.group(1)
                    directions.setdefault(cell, {})
                    continue
                found = re.match(r"\s*(?:pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if found and cell and pin:
                    directions[cell][pin] = found.group(1)
                    pin = None
    return directions


def read_netlist(path):
    """Instances with their connections, and the ports, of a flat netlist."""
    instances = {}
    ports = {}
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                found = PORT.match(line)
                if found:
                    kind, high, low, name = found.groups()
                    if high is None:
                        ports[name] = kind
                    else:
                        for index in range(int(low), int(high) + 1):
                            ports[f"{name}[{index}]"] = kind
                    continue
                found = HEADER.match(line)
                if found and found.group(1) not in ("module", "wire", "input", "output"):
                    current = bare(found.group(2))
                    instances[current] = (found.group(1), {})
                continue
            if line.strip() == ");":
                current = None
                continue
            found = CONNECTION.match(line)
            if not found or not found.group(2).strip():
                continue
            pin, net = found.group(1), found.group(2).strip()
            if net.startswith("{"):
                # A bus pin takes a concatenation, most significant bit first
                bits = [bare(bit) for bit in re.findall(r"\\\S+|[^\s,{}]+", net[1:-1])]
                for index, bit in enumerate(reversed(bits)):
                    instances[current][1][f"{pin}[{index}]"] = bit
            else:
                instances[current][1][pin] = bare(net)
    return instances, ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libs", nargs="+", required=True)
    parser.add_argument("--registers", nargs="+", required=True,
                        help="patterns of the registers whose next state changed or that are new")
    parser.add_argument("--start-netlist", required=True,
                        help="the frozen synthesis netlist")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--prefix", default="eco",
                        help="prefix of the new cells and nets, clear of an earlier change's")
    arguments = parser.parse_args()

    # Read the patched netlist and its cells
    print(f"cones: reading {arguments.netlist}")
    instances, ports = read_netlist(arguments.netlist)
    directions = read_directions(arguments.libs)
    print(f"cones: {len(instances)} instances, {len(ports)} port bits")

    # Find each net's driver
    drivers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            direction = directions.get(cell, {}).get(pin.split("[")[0])
            if direction is None and STANDARD.search(cell):
                sys.exit(f"cones: no direction for {cell}/{pin}")
            if direction == "output":
                drivers[net] = (name, pin)
    for port, kind in ports.items():
        if kind == "input":
            drivers[port] = ("", port)

    # Pick the changed and new registers
    start_instances, _ = read_netlist(arguments.start_netlist)
    start_registers = {name for name, (cell, _) in start_instances.items() if SEQUENTIAL.match(cell)}
    patterns = [re.compile(pattern) for pattern in arguments.registers]
    targets = sorted(name for name, (cell, _) in instances.items()
                     if SEQUENTIAL.match(cell) and any(pattern.fullmatch(name) for pattern in patterns))
    new_registers = [name for name in targets if name not in start_registers]
    print(f"cones: {len(targets)} registers, {len(new_registers)} of them new")
    missing = [name for name in start_registers if name not in instances]
    if missing:
        sys.exit(f"cones: {len(missing)} start registers are not in the patched netlist, such as {missing[0]}")

    # Walk back from each data input to registers, macros and ports
    cone = set()
    boundaries = {}
    stack = [instances[name][1]["D"] for name in targets]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net not in drivers:
            sys.exit(f"cones: net {net} has no driver")
        inst, pin = drivers[net]
        if inst == "":
            boundaries[net] = ("port", pin)
            continue
        cell = instances[inst][0]
        if SEQUENTIAL.match(cell) or not STANDARD.search(cell):
            boundaries[net] = ("pin", inst, pin)
            continue
        cone.add(inst)
        for input_pin, input_net in instances[inst][1].items():
            if directions[cell].get(input_pin) == "input":
                stack.append(input_net)
    print(f"cones: {len(cone)} gates in the cones, {len(boundaries)} boundary nets")

    # Name the new cells and nets
    cell_names = {inst: f"{arguments.prefix}_{index}" for index, inst in enumerate(sorted(cone))}
    net_names = {}
    for inst in sorted(cone):
        for pin, net in sorted(instances[inst][1].items()):
            if net not in boundaries and net not in net_names:
                net_names[net] = f"{arguments.prefix}_net_{len(net_names)}"

    def reference(net):
        if net in boundaries:
            boundary = boundaries[net]
            if boundary[0] == "port":
                return f"[eco::port_net {{{boundary[1]}}}]"
            return f"[eco::pin_net {{{boundary[1]}}} {boundary[2]}]"
        return f"[eco::new_net {net_names[net]}]"

    # Write the edits
    with open(arguments.tcl, "w") as tcl:
        tcl.write("# Generated by eco/cones.py from the patched synthesis netlist\n\n")
        tcl.write("# New registers\n")
        for name in new_registers:
            cell = instances[name][0]
            tcl.write(f"eco::add_register {{{name}}} {cell}\n")
        tcl.write("\n# Cone gates\n")
        for inst in sorted(cone):
            cell, pins = instances[inst]
            tcl.write(f"eco::add_gate {cell_names[inst]} {cell} {{{inst}}}\n")
            for pin, net in sorted(pins.items()):
                tcl.write(f"eco::connect {cell_names[inst]} {pin} {reference(net)}\n")
        tcl.write("\n# Register data inputs\n")
        for name in targets:
            tcl.write(f"eco::connect_data {{{name}}} {reference(instances[name][1]['D'])}\n")
    print(f"cones: wrote {arguments.tcl}")
    for kind in ("port", "pin"):
        count = sum(1 for boundary in boundaries.values() if boundary[0] == kind)
        print(f"cones: {count} boundaries at {kind}s")


if __name__ == "__main__":
    main()
