#!/usr/bin/env python3
# Hold buffer classes

import argparse
import collections
import json
import re
import sys

SESSIONS = ["func SS", "func FF", "shift SS", "shift FF"]
REPAIRS = ["tree", "global route", "ECO"]
MARGIN = 10.0

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][\w$]*)|(\d+'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")


class Problem(Exception):
    pass


def progress(text):
    print(f"hold_classes: {text}", flush=True)


# Netlist reading

def read_lef_pins(paths):
    """Map each LEF macro to its class and the direction of every pin."""
    macros = {}
    for path in paths:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = {"class": "", "pins": {}}
                    macros[words[1]] = macro
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    macro["class"] = words[1]
                elif words[0] == "PIN":
                    pin = words[1]
                    macro["pins"][pin] = "INPUT"
                elif words[0] == "DIRECTION" and pin is not None:
                    macro["pins"][pin] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return macros


class Netlist:
    """A flat structural Verilog module: instances, port bits and assign aliases."""

    def __init__(self, path):
        self.path = path
        self.ranges = {}
        self.outputs = set()
        self.instances = {}
        self.alias = {}
        with open(path) as netlist:
            text = netlist.read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"(?m)^\s*//.*$", " ", text)
        self.tokens = [match.group(match.lastindex) if match.lastindex != 1 else ("\\", match.group(1))
                       for match in TOKEN.finditer(text)]
        self.position = 0
        self.parse()

    def fail(self, text):
        raise Problem(f"{self.path}: {text}, at token {self.position} of {len(self.tokens)}")

    def next(self):
        if self.position >= len(self.tokens):
            self.fail("ends early")
        token = self.tokens[self.position]
        self.position += 1
        return token

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def expect(self, wanted):
        token = self.next()
        if token != wanted:
            self.fail(f"expected '{wanted}' and read '{token}'")

    def name(self):
        token = self.next()
        if isinstance(token, tuple):
            return token[1]
        if not re.match(r"[A-Za-z_]", token):
            self.fail(f"expected a name and read '{token}'")
        return token

    def number(self):
        token = self.next()
        if isinstance(token, tuple) or not token.isdigit():
            self.fail(f"expected a number and read '{token}'")
        return int(token)

    def parse(self):
        self.expect("module")
        self.module = self.name()
        while self.next() != ";":
            pass
        while True:
            word = self.peek()
            if word == "endmodule":
                self.position += 1
                break
            if word in ("input", "output", "inout", "wire"):
                self.position += 1
                self.declaration(word)
            elif word == "assign":
                self.position += 1
                self.assignment()
            else:
                self.instance()
        if self.position != len(self.tokens):
            self.fail("holds more than one module, and only a flat netlist is read")

    def declaration(self, kind):
        bounds = None
        if self.peek() == "[":
            self.position += 1
            msb = self.number()
            self.expect(":")
            lsb = self.number()
            self.expect("]")
            bounds = (msb, lsb)
        while True:
            name = self.name()
            if bounds:
                self.ranges[name] = bounds
            if kind == "output":
                self.outputs.update(self.bits_of(name))
            token = self.next()
            if token == ";":
                return
            if token != ",":
                self.fail(f"unexpected '{token}' in a declaration")

    def bits_of(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def expression(self):
        """Return the bits of an expression, MSB first, with None for a constant bit."""
        token = self.peek()
        if token == "{":
            self.position += 1
            bits = self.expression()
            while self.next() == ",":
                bits += self.expression()
            self.position -= 1
            self.expect("}")
            return bits
        if isinstance(token, str) and token[0].isdigit():
            self.position += 1
            width = token.split("'")[0] if "'" in token else "1"
            return [None] * int(width)
        name = self.name()
        if self.peek() != "[":
            return self.bits_of(name)
        self.position += 1
        msb = self.number()
        lsb = msb
        if self.peek() == ":":
            self.position += 1
            lsb = self.number()
        self.expect("]")
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]

    def assignment(self):
        left = self.expression()
        self.expect("=")
        right = self.expression()
        self.expect(";")
        if len(left) != len(right):
            self.fail(f"assign of {len(right)} bits to {len(left)}")
        for target, source in zip(left, right):
            if target is not None and source is not None:
                self.join(target, source)

    def root(self, net):
        while net in self.alias:
            net = self.alias[net]
        return net

    def join(self, first, second):
        first, second = self.root(first), self.root(second)
        if first != second:
            self.alias[first] = second

    def instance(self):
        cell = self.name()
        name = self.name()
        self.expect("(")
        pins = {}
        if self.peek() != ")":
            while True:
                if self.next() != ".":
                    self.fail(f"instance {name} connects by position, and only named pins are read")
                pin = self.name()
                self.expect("(")
                pins[pin] = self.expression() if self.peek() != ")" else []
                self.expect(")")
                if self.peek() != ",":
                    break
                self.position += 1
        self.expect(")")
        self.expect(";")
        self.instances[name] = (cell, pins)


class Design:
    """The netlist's connectivity by pin bit, with each cell's pin directions from LEF."""

    def __init__(self, netlist, macros):
        self.netlist = netlist
        self.macros = macros
        self.cells = {}
        self.loads = collections.defaultdict(list)
        self.drives = {}
        self.names = collections.defaultdict(set)
        for instance, (cell, pins) in netlist.instances.items():
            if cell not in macros:
                raise Problem(f"cell {cell} of {instance} is in no LEF")
            self.cells[instance] = cell
            for pin, bits in pins.items():
                for pin_bit, net in self.pin_bits(instance, cell, pin, bits):
                    if net is None:
                        continue
                    self.names[netlist.root(net)].add(net)
                    if macros[cell]["pins"][pin_bit] == "OUTPUT":
                        self.drives[(instance, pin_bit)] = netlist.root(net)
                    else:
                        self.loads[netlist.root(net)].append((instance, pin_bit))
        self.outputs_of = collections.defaultdict(list)
        for (instance, _), net in self.drives.items():
            self.outputs_of[instance].append(net)
        self.output_ports = collections.defaultdict(list)
        for port in netlist.outputs:
            self.output_ports[netlist.root(port)].append(port)
            self.names[netlist.root(port)].add(port)

    def pin_bits(self, instance, cell, pin, bits):
        """Pair each bit of a connection with its LEF pin, the bus MSB first."""
        lef_pins = self.macros[cell]["pins"]
        if pin in lef_pins:
            if len(bits) > 1:
                raise Problem(f"{instance}/{pin} is one bit and is given {len(bits)}")
            return [(pin, bits[0])] if bits else []
        indices = sorted((int(match.group(1)) for match in
                          (re.fullmatch(re.escape(pin) + r"\[(\d+)\]", name) for name in lef_pins) if match),
                         reverse=True)
        if not indices:
            raise Problem(f"{instance}/{pin} is no pin of {cell}")
        if len(bits) != len(indices) or indices != list(range(indices[0], indices[-1] - 1, -1)):
            raise Problem(f"{instance}/{pin} is given {len(bits)} bits for a bus of {len(indices)}")
        return [(f"{pin}[{index}]", net) for index, net in zip(indices, bits)]

    def kind(self, instance):
        cell = self.cells[instance]
        macro = self.macros[cell]
        if macro["class"].startswith("BLOCK"):
            return "block"
        if "CLK" in macro["pins"]:
            return "register"
        return "logic"

    def trace(self, buffer):
        """Follow a hold buffer's output through buffers and logic to the endpoints it pads."""
        endpoints = {}
        gates = set()
        pending = list(self.outputs_of[buffer])
        seen = set()
        while pending:
            net = pending.pop()
            if net in seen:
                continue
            seen.add(net)
            for port in self.output_ports.get(net, []):
                endpoints[port] = net
            for instance, pin in self.loads.get(net, []):
                if self.kind(instance) != "logic":
                    endpoints[f"{instance}/{pin}"] = net
                    continue
                if not self.cells[instance].startswith("BUF"):
                    gates.add(instance)
                pending.extend(self.outputs_of[instance])
        return endpoints, gates


# Classes

def port_group(port):
    base = re.sub(r"\[\d+\]$", "", port)
    for pattern, group in ((r"sched_", "scheduler"), (r"cons_", "consumer"), (r"scan_in", "scan_in"),
                           (r"scan_out", "scan_out"), (r"ch\d+_.*rst_n$|core_rst_n$", "reset"), (r"ch\d+_", "PHY")):
        if re.match(pattern, base):
            return group
    return base


def instance_kind(kinds, pin):
    instance = pin.rsplit("/", 1)[0]
    if instance not in kinds:
        raise Problem(f"{pin} is on no instance of the netlist")
    return kinds[instance]


def end_class(kinds, pin):
    if "/" not in pin:
        return f"port {port_group(pin)}"
    kind = instance_kind(kinds, pin)
    term = re.sub(r"\[\d+\]$", "", pin.rsplit("/", 1)[1])
    if kind == "partition":
        return "partition input"
    if kind == "register file":
        return f"register file {term}"
    return f"{kind} {term}"


def start_class(kinds, pin):
    if "/" not in pin:
        return f"port {port_group(pin)}"
    kind = instance_kind(kinds, pin)
    if kind in ("partition", "register file"):
        return f"{kind} output"
    return kind


def cell_kind(design, instance):
    cell = design.cells[instance]
    if design.kind(instance) == "block":
        return "register file" if cell.startswith("fakeregfile") else "partition"
    return "clock gate" if cell.startswith("ICG") else "flop"


# Trace

def trace(arguments):
    progress(f"reading {arguments.netlist}")
    macros = read_lef_pins(arguments.lefs)
    design = Design(Netlist(arguments.netlist), macros)
    buffers = sorted((name for name in design.cells if re.fullmatch(arguments.pattern, name)),
                     key=lambda name: int(re.sub(r"\D", "", name) or 0))
    if not buffers:
        raise Problem(f"{arguments.netlist} holds no instance named {arguments.pattern}")
    progress(f"{len(buffers)} hold buffers in {arguments.netlist}")

    # Attribute each buffer to the first stage that holds it
    earlier = []
    for stage in arguments.stages:
        with open(stage) as netlist:
            names = set(re.findall(r"^\s*\S+\s+\\?(\S+)\s*\(", netlist.read(), re.M))
        if len(names) < 2:
            raise Problem(f"{stage} holds no instances")
        names = {name for name in names if re.fullmatch(arguments.pattern, name)}
        progress(f"{len(names)} hold buffers in {stage}")
        earlier.append(names)

    # Follow every buffer to its endpoints
    kinds = {instance: cell_kind(design, instance) for instance in design.cells if design.kind(instance) != "logic"}
    records = {}
    endpoints = {}
    for buffer in buffers:
        reached, gates = design.trace(buffer)
        if not reached:
            raise Problem(f"{buffer} reaches no endpoint from its output {' '.join(design.outputs_of[buffer]) or 'pin'}")
        repair = next((REPAIRS[index] for index, names in enumerate(earlier) if buffer in names), REPAIRS[-1])
        records[buffer] = {"repair": repair, "cell": design.cells[buffer], "endpoints": sorted(reached),
                           "gates": len(gates)}
        for endpoint, net in reached.items():
            endpoints[endpoint] = sorted(design.names[net])
    through = sum(1 for record in records.values() if record["gates"])
    progress(f"{len(endpoints)} endpoints behind the hold buffers, {through} buffers reach theirs through logic")

    # Write the buffers and endpoints for the timing sessions, and the trace for the table
    with open(arguments.buffers, "w") as out:
        out.write("\n".join(buffers) + "\n")
    with open(arguments.endpoints, "w") as out:
        for endpoint, names in sorted(endpoints.items()):
            out.write(" ".join([endpoint] + names) + "\n")
    with open(arguments.trace, "w") as out:
        json.dump({"netlist": arguments.netlist, "buffers": records, "kinds": kinds,
                   "ends": {endpoint: end_class(kinds, endpoint) for endpoint in endpoints}}, out)
    progress(f"endpoints written to {arguments.endpoints}")


# Table

def read_paths(path, wanted):
    """Return the worst min path slack (ps) and startpoint of each endpoint in a report."""
    try:
        with open(path) as report:
            text = report.read()
    except OSError as error:
        raise Problem(f"no paths from the session: {error}")
    if not text.strip():
        raise Problem(f"{path} is empty")

    # Drop the tool's message lines, which the report's redirection also catches
    lines = [line for line in text.splitlines() if not re.match(r"\[(INFO|WARNING) [A-Z]+-\d+\]", line)]
    try:
        checks = json.loads("\n".join(lines))["checks"]
    except (ValueError, KeyError, TypeError) as error:
        raise Problem(f"{path} can't be read as a path report: {error}")
    worst = {}
    for check in checks:
        endpoint = check.get("endpoint")
        if endpoint not in wanted:
            raise Problem(f"{path} reports {endpoint}, which is no traced endpoint")
        slack = check.get("slack")
        slack = None if slack is None else float(slack) * 1e12
        if endpoint in worst and (slack is None or (worst[endpoint][0] is not None and worst[endpoint][0] <= slack)):
            continue
        worst[endpoint] = (slack, check.get("startpoint"))
    return worst


def read_slacks(path, wanted):
    """Return whether an arrival reaches each endpoint and its min slack with and without hold buffers."""
    figures = {}
    with open(path) as table_file:
        for line in table_file:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4 or fields[1] not in ("0", "1"):
                raise Problem(f"{path}: unparsed line: {line.strip()}")
            values = [None if field == "-" else float(field) for field in fields[2:]]
            figures[fields[0]] = (fields[1] == "1", *values)
    missing = sorted(set(wanted) - set(figures))
    if missing:
        raise Problem(f"{path} has no slack for {len(missing)} endpoints, such as {', '.join(missing[:3])}")
    return figures


def session_slacks(session, with_path, without_path, slacks_path, ends):
    """Check a session's reports against its endpoint figures, and give each endpoint its slack without
    the hold buffers and the start of that path, or None where no hold check reaches it."""
    figures = read_slacks(slacks_path, ends)
    results = {}
    for path, column in ((with_path, 1), (without_path, 2)):
        paths = read_paths(path, ends)
        for endpoint in ends:
            arrived, slack = figures[endpoint][0], figures[endpoint][column]
            if endpoint not in paths:
                if arrived or slack is not None:
                    raise Problem(f"{path} has no path to {endpoint}, which has an arrival in the {session} session")
                results[endpoint] = (None, None)
                continue
            reported, start = paths[endpoint]
            if (reported is None) != (slack is None) or \
                    (slack is not None and abs(reported - slack) > max(0.05, 0.002 * abs(slack))):
                raise Problem(f"{path} gives {endpoint} a slack of {reported} ps, and the session {slack} ps")
            if column == 2:
                results[endpoint] = (slack, start)
    return results, {endpoint: figures[endpoint][1] for endpoint in ends}


def verdict(slack):
    if slack is None:
        return "untimed"
    if slack < 0:
        return "needed"
    return "margin" if slack < MARGIN else "not needed"


def table(arguments):
    with open(arguments.trace) as trace_file:
        trace_data = json.load(trace_file)
    buffers = trace_data["buffers"]
    kinds = trace_data["kinds"]
    ends = trace_data["ends"]

    # Read both reports of every session
    slacks = {}
    starts = {}
    withs = {}
    for session, with_path, without_path, slacks_path in zip(SESSIONS, arguments.with_paths,
                                                             arguments.without_paths, arguments.slacks):
        progress(f"reading the {session} paths")
        without_buffers, with_buffers = session_slacks(session, with_path, without_path, slacks_path, ends)
        for endpoint in ends:
            slacks[(endpoint, session)], starts[(endpoint, session)] = without_buffers[endpoint]
            withs[(endpoint, session)] = with_buffers[endpoint]

    # Judge each endpoint by its worst session
    judged = {}
    for endpoint in ends:
        timed = [(slacks[(endpoint, session)], session) for session in SESSIONS
                 if slacks[(endpoint, session)] is not None]
        if timed:
            slack, session = min(timed)
            start = start_class(kinds, starts[(endpoint, session)])
        else:
            slack, session, start = None, "-", "-"
        judged[endpoint] = {"slack": slack, "session": session, "start": start, "end": ends[endpoint]}
    untimed = sum(1 for entry in judged.values() if entry["slack"] is None)
    progress(f"{len(ends) - untimed} endpoints have a hold check in some session, {untimed} in none")

    # Give each buffer the verdict of its worst endpoint
    rows = collections.defaultdict(lambda: {"buffers": 0, "ends": set(), "needed": 0, "margin": 0,
                                            "not needed": 0, "untimed": 0, "sessions": collections.Counter()})
    repairs_of = collections.defaultdict(set)
    buffers_of = collections.Counter()
    for buffer, record in buffers.items():
        endpoint = min(record["endpoints"], key=lambda name: (judged[name]["slack"] is None,
                                                              judged[name]["slack"] or 0.0, name))
        entry = judged[endpoint]
        row = rows[(record["repair"], entry["start"], entry["end"])]
        row["buffers"] += 1
        row["ends"].add(endpoint)
        row[verdict(entry["slack"])] += 1
        row["sessions"][entry["session"]] += 1
        for name in record["endpoints"]:
            repairs_of[name].add(record["repair"])
            buffers_of[name] += 1

    # Write the table, by repair and then by buffer count
    columns = "%-13s %-26s %-26s %7s %6s %6s %6s %5s %7s  %s"
    lines = ["# One row for each repair, class of worst start and class of end. buffers: hold buffers of the row,"
             " each in the row of its worst endpoint; ends: those endpoints; needed, margin and not: buffers whose"
             f" endpoint's slack without hold buffers is below 0, from 0 to {MARGIN:.0f} ps, and {MARGIN:.0f} ps"
             " or more in every session; untimed: no hold check in any session; worst session: where most of the"
             " row's worst slacks are.",
             columns % ("repair", "start", "end", "buffers", "ends", "needed", "margin", "not", "untimed",
                        "worst session")]
    totals = collections.Counter()
    for repair in REPAIRS:
        keys = sorted((key for key in rows if key[0] == repair), key=lambda key: (-rows[key]["buffers"], key))
        for key in keys:
            row = rows[key]
            lines.append(columns % (key[0], key[1], key[2], row["buffers"], len(row["ends"]), row["needed"],
                                    row["margin"], row["not needed"], row["untimed"],
                                    row["sessions"].most_common(1)[0][0]))
            totals.update({name: row[name] for name in ("buffers", "needed", "margin", "not needed", "untimed")})
            totals["ends"] += len(row["ends"])
    lines.append(columns % ("total", "", "", totals["buffers"], totals["ends"], totals["needed"], totals["margin"],
                            totals["not needed"], totals["untimed"], ""))
    with open(arguments.table, "w") as out:
        out.write("\n".join(lines) + "\n")

    # Write the endpoint list
    columns = "%-60s %-20s %7s %-26s %-26s " + " ".join(["%9s"] * len(SESSIONS)) + " %9s  %s"
    with open(arguments.list, "w") as out:
        out.write("# Each endpoint behind a hold buffer: repairs of its buffers, their count, classes of the worst"
                  " start and of the end, slack without hold buffers in each session and with them at worst (ps),"
                  " and the verdict. A dash is a session with no hold check.\n")
        out.write(columns % ("endpoint", "repair", "buffers", "start", "end", *SESSIONS, "with", "verdict") + "\n")
        for endpoint in sorted(ends, key=lambda name: (judged[name]["slack"] is None, judged[name]["slack"] or 0.0,
                                                       name)):
            entry = judged[endpoint]
            figures = ["-" if slacks[(endpoint, session)] is None else f"{slacks[(endpoint, session)]:.1f}"
                       for session in SESSIONS]
            timed = [withs[(endpoint, session)] for session in SESSIONS if withs[(endpoint, session)] is not None]
            out.write(columns % (endpoint, "+".join(repair for repair in REPAIRS if repair in repairs_of[endpoint]),
                                 buffers_of[endpoint], entry["start"], entry["end"], *figures,
                                 f"{min(timed):.1f}" if timed else "-", verdict(entry["slack"]).replace(" ", "-")) + "\n")
    progress(f"table written to {arguments.table}, endpoints to {arguments.list}")
    print("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description="Sort a routed top's hold buffers by repair, class and need.")
    commands = parser.add_subparsers(dest="command", required=True)
    tracing = commands.add_parser("trace")
    tracing.add_argument("--netlist", required=True)
    tracing.add_argument("--lefs", nargs="+", required=True)
    tracing.add_argument("--stages", nargs=2, required=True, help="netlists after the tree and the global route")
    tracing.add_argument("--pattern", default=r"hold\d+")
    tracing.add_argument("--buffers", required=True)
    tracing.add_argument("--endpoints", required=True)
    tracing.add_argument("--trace", required=True)
    tabling = commands.add_parser("table")
    tabling.add_argument("--trace", required=True)
    tabling.add_argument("--with-paths", nargs=len(SESSIONS), required=True)
    tabling.add_argument("--without-paths", nargs=len(SESSIONS), required=True)
    tabling.add_argument("--slacks", nargs=len(SESSIONS), required=True)
    tabling.add_argument("--table", required=True)
    tabling.add_argument("--list", required=True)
    arguments = parser.parse_args()
    try:
        trace(arguments) if arguments.command == "trace" else table(arguments)
    except (Problem, OSError) as error:
        print(f"hold_classes: problem: {error}")
        print(f"FAIL hold_classes: {arguments.command}")
        sys.exit(1)


if __name__ == "__main__":
    main()
