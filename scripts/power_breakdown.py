#!/usr/bin/env python3
"""Power breakdown of a sign-off run"""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict, deque
from pathlib import Path

UNITS = ["u_rxlev", "u_capture", "u_sched", "u_sync", "u_mlse", "u_decoder", "u_ahb"]
TOP = "top"
UNGATED = "clock, ungated"
SRAMS = "SRAM macros"
PHYSICAL = "fill, tap, diode"
UNATTRIBUTED = "unattributed"

CLASS_FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
]
SCAN_PINS = {"SCD", "SCE"}
GSM_SYMBOL_RATE = 13e6 / 48
UNGATED_GROUPS = [
    ("trunk", r"_trunk_\d+$"),
    ("taps", r"_tap_\d+$"),
    ("gate branches", r"\.u_cell(_copy\d+)?_branch(_delay\d+)?$"),
    ("free-tree branches", r"_branch(_delay\d+)?$|_delay_\d+$"),
    ("free-register trees", r"_root(_\d+)?$"),
]
TSV_COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
PHYSICAL_CELL = re.compile(r"sky130_fd_sc_hd__(fill|tapvpwrvgnd|decap|diode)_\d+$")
SET_LINE = re.compile(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$')
TOKEN = re.compile(r"\s*(?:(\\\S+)|([A-Za-z_][\w$]*)|(\[\d+\])|([.(){},]))")

problems = []


def say(message):
    print(f"[power_breakdown] {message}", flush=True)


def fail(message):
    print(f"[power_breakdown] FAIL: {message}", flush=True)
    sys.exit(1)


def number(text, where):
    try:
        value = float(text)
    except ValueError:
        fail(f"{where}: not a number: {text!r}")
    if not math.isfinite(value):
        fail(f"{where}: not finite: {text!r}")
    return value


def need(path):
    if not path.is_file():
        fail(f"missing file {path}")
    return path


# Read the sign-off figures
def read_report(path):
    report = json.loads(need(path).read_text())
    figures = report.get("figures")
    if not isinstance(figures, dict):
        fail(f"{path}: no figures table")
    for key in CLASS_FIGURES + ["workload_ns"]:
        if key not in figures:
            fail(f"{path}: missing figure {key}")
    periods = {}
    for key, value in figures.items():
        found = re.fullmatch(r"period_(\w+)_ns", key)
        if found:
            periods[found.group(1)] = float(value)
    if not periods:
        fail(f"{path}: no period_<clock>_ns figures")
    return report, figures, periods


# Read the per-instance power table
def read_instances(path):
    rows = {}
    with open(need(path)) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != TSV_COLUMNS:
            fail(f"{path}: columns are {header}, expected {TSV_COLUMNS}")
        for number_line, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            where = f"{path}:{number_line}"
            if len(fields) != len(TSV_COLUMNS):
                fail(f"{where}: {len(fields)} fields, expected {len(TSV_COLUMNS)}")
            name, cell = fields[0], fields[1]
            if not name or not cell:
                fail(f"{where}: empty instance or cell")
            internal, switching, leakage, total = (number(text, where) for text in fields[2:])
            if abs(internal + switching + leakage - total) > 1e-6 * (abs(internal) + abs(switching) + abs(leakage)) + 1e-18:
                fail(f"{where}: total_w is not the sum of its parts")
            if name in rows:
                fail(f"{where}: instance {name} listed twice")
            rows[name] = (cell, internal, switching, leakage, total)
    if not rows:
        fail(f"{path}: no instances")
    return rows


def tcl_word(text, where):
    if re.search(r"\\[^][$\\\"{}]", text):
        fail(f"{where}: unexpected escape in {text!r}")
    return re.sub(r"\\(.)", r"\1", text)


# Read pin activity as toggles per second and share of time high
def read_activity(path):
    activity = {}
    tail = []
    with open(need(path)) as script:
        for number_line, line in enumerate(script, start=1):
            line = line.rstrip("\n")
            if tail or line.startswith("foreach "):
                tail.append(line)
                continue
            found = SET_LINE.match(line)
            if not found:
                fail(f"{path}:{number_line}: cannot read {line[:80]!r}")
            name = tcl_word(found.group(1), f"{path}:{number_line}")
            rate = number(found.group(2), f"{path}:{number_line}")
            high = number(found.group(3), f"{path}:{number_line}")
            if rate < 0 or not 0 <= high <= 1:
                fail(f"{path}:{number_line}: activity out of range: {line!r}")
            activity[name] = (rate, high)
    # Require the closing block that applies the table, so that a cut file fails
    text = "\n".join(tail)
    if not tail:
        fail(f"{path}: ends before the block that applies the table")
    if len(tail) > 12 or text.count("{") != text.count("}"):
        fail(f"{path}: unexpected text after the activity table")
    if not activity:
        fail(f"{path}: no activity")
    return activity


# Read pin directions, clock pins and register cells from Liberty
def read_liberty(paths):
    cells = {}
    for path in paths:
        cell = None
        pin = None
        with open(need(path)) as liberty:
            for line in liberty:
                found = re.match(r'\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', line)
                if found:
                    cell = {"pins": {}, "clocks": set(), "register": False, "gate": False}
                    cells[found.group(1)] = cell
                    pin = None
                    continue
                if cell is None:
                    continue
                found = re.match(r'\s*(pin|bus)\s*\(\s*"?([^")\s\[]+)', line)
                if found:
                    pin = found.group(2)
                    continue
                found = re.match(r'\s*direction\s*:\s*"?(\w+)"?', line)
                if found and pin is not None:
                    cell["pins"][pin] = found.group(1)
                    continue
                if re.match(r'\s*clock\s*:\s*"?true"?', line) and pin is not None:
                    cell["clocks"].add(pin)
                    continue
                if re.match(r"\s*(ff|latch|ff_bank|latch_bank)\s*\(", line):
                    cell["register"] = True
                    continue
                if re.match(r"\s*clock_gating_integrated_cell\s*:", line):
                    cell["gate"] = True
    for cell in cells.values():
        if cell["gate"]:
            cell["register"] = False
    return cells


def net_tokens(text, where):
    position = 0
    while position < len(text):
        found = TOKEN.match(text, position)
        if not found or found.end() == position:
            if text[position:].strip():
                fail(f"{where}: cannot read netlist text {text[position:position + 60]!r}")
            return
        position = found.end()
        yield found.lastindex, found.group(found.lastindex)


# Read the flat netlist: instance -> (cell, {pin: [nets]})
def read_netlist(path):
    instances = {}
    ports = {}
    text = need(path).read_text()
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        if statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        if statement.startswith("module "):
            modules += 1
            continue
        found = re.fullmatch(r"(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|\w+)", statement)
        if found:
            kind, high, low, name = found.groups()
            name = name.lstrip("\\")
            if kind != "wire":
                if high is None:
                    ports[name] = kind
                else:
                    for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                        ports[f"{name}[{bit}]"] = kind
            continue
        where = f"{path}: statement {statement[:60]!r}"
        items = list(net_tokens(statement, where))
        if len(items) < 4 or items[0][0] != 2 or items[1][0] not in (1, 2) or items[2][1] != "(" or items[-1][1] != ")":
            fail(f"{where}: not an instance")
        cell = items[0][1]
        name = items[1][1].lstrip("\\")
        pins = {}
        body = items[3:-1]
        index = 0
        while index < len(body):
            if body[index][1] == ",":
                index += 1
                continue
            if body[index][1] != "." or index + 2 >= len(body) or body[index + 2][1] != "(":
                fail(f"{where}: cannot read a pin connection")
            pin = body[index + 1][1]
            index += 3
            nets = []
            while index < len(body) and body[index][1] != ")":
                kind, value = body[index]
                if kind == 1:
                    nets.append(value[1:])
                elif kind == 2:
                    if index + 1 < len(body) and body[index + 1][0] == 3:
                        value += body[index + 1][1]
                        index += 1
                    nets.append(value)
                elif value not in "{},":
                    fail(f"{where}: unexpected {value!r} on pin {pin}")
                index += 1
            if index >= len(body):
                fail(f"{where}: pin {pin} is not closed")
            index += 1
            pins[pin] = nets
        if name in instances:
            fail(f"{path}: instance {name} appears twice")
        instances[name] = (cell, pins)
    if modules != 1:
        fail(f"{path}: {modules} modules, expected one flat module")
    return instances, ports


# Read the SRAM allowance of the drop analysis
def read_allowance(path):
    limits = tomllib.loads(need(path).read_text())
    table = limits.get("power", {}).get("macro_mw")
    if not isinstance(table, dict) or not table:
        fail(f"{path}: no [power] macro_mw table")
    return {cell: number(str(value), f"{path}: macro_mw {cell}") for cell, value in table.items()}


def strip_comments(text):
    return re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)


def balanced(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    return -1


# Read which unit drives each signal of the top module
def read_top_signals(folder, top):
    directions = {}
    bodies = {}
    for path in sorted(need_folder(folder).glob("*.sv")):
        text = strip_comments(path.read_text())
        for found in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\()?", text):
            start = text.find("(", found.end() - 1 if found.group(2) else found.end())
            if found.group(2) and start >= 0:
                start = text.find("(", balanced(text, start) + 1)
            end = balanced(text, start) if start >= 0 else -1
            if end < 0:
                fail(f"{path}: cannot read the port list of {found.group(1)}")
            ports = {}
            for declaration in re.finditer(r"\b(input|output|inout)\b([^,;()]*)", text[start + 1:end]):
                names = re.findall(r"\w+", declaration.group(2))
                if not names:
                    fail(f"{path}: cannot read the port declaration {declaration.group(0)!r}")
                ports[names[-1]] = declaration.group(1)
            directions[found.group(1)] = ports
            bodies[found.group(1)] = (path, text[end + 1:text.find("endmodule", end)])
    if top not in bodies:
        fail(f"{folder}: no module {top}")
    path, body = bodies[top]
    owners = {}
    for found in re.finditer(r"^\s*(\w+)\s+(#\s*\(|\w+\s*\()", body, flags=re.M):
        module = found.group(1)
        if module not in directions:
            continue
        position = found.start(2)
        if body[position] == "#":
            position = balanced(body, body.index("(", position)) + 1
        named = re.match(r"\s*(\w+)\s*\(", body[position:])
        if not named:
            fail(f"{path}: cannot read the instance of {module}")
        instance = named.group(1)
        start = position + named.end() - 1
        end = balanced(body, start)
        connections = body[start + 1:end]
        owner = instance if instance in UNITS else TOP
        for port in re.finditer(r"\.(\w+)\s*\(", connections):
            close = balanced(connections, port.end() - 1)
            signal = connections[port.end():close].strip()
            direction = directions[module].get(port.group(1))
            if direction is None:
                fail(f"{path}: {instance} connects {port.group(1)}, which {module} does not have")
            if direction != "output" or not signal:
                continue
            if not re.fullmatch(r"\w+", signal):
                fail(f"{path}: output {instance}.{port.group(1)} drives {signal!r}, not a plain signal")
            owners[signal] = owner
    if not owners:
        fail(f"{path}: no unit outputs found in {top}")
    return owners


def need_folder(path):
    if not path.is_dir():
        fail(f"missing folder {path}")
    return path


def kind_of(cell, liberty):
    if PHYSICAL_CELL.match(cell):
        return "physical"
    info = liberty.get(cell)
    if info is None:
        fail(f"cell {cell} is in neither the Liberty nor the physical cells")
    if info["gate"]:
        return "gate"
    if info["register"]:
        return "register"
    if cell.startswith("sky130_sram_"):
        return "macro"
    return "logic"


def unit_by_name(name):
    if "." not in name:
        return None
    head = name.split(".")[0]
    if head in UNITS:
        return head
    if head.startswith("u_"):
        return TOP
    return None


def gate_name(instance):
    return re.sub(r"(\.u_cell)?(_copy\d+)?$", "", instance)


def ones(mask):
    return bin(mask).count("1")


class Design:
    def __init__(self, instances, ports, liberty):
        self.instances = instances
        self.liberty = liberty
        self.kind = {}
        self.driver = {}
        self.sinks = defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.driver[port] = (None, port)
        for name, (cell, pins) in instances.items():
            kind = kind_of(cell, liberty)
            self.kind[name] = kind
            if kind == "physical":
                continue
            directions = liberty[cell]["pins"]
            for pin, nets in pins.items():
                direction = directions.get(pin)
                if direction not in ("input", "output"):
                    fail(f"pin {pin} of {name} ({cell}) has no input or output direction in the Liberty")
                for net in nets:
                    if direction == "input":
                        self.sinks[net].append((name, pin))
                    elif net in self.driver:
                        fail(f"net {net} has two drivers, {self.driver[net][0]} and {name}")
                    else:
                        self.driver[net] = (name, pin)

    def cell(self, name):
        return self.instances[name][0]

    def outputs(self, name):
        cell, pins = self.instances[name]
        directions = self.liberty[cell]["pins"]
        return [net for pin, nets in pins.items() if directions[pin] == "output" for net in nets]

    # Scan pins and clock pins do not count as function
    def fanout(self, name):
        for net in self.outputs(name):
            for sink, pin in self.sinks.get(net, []):
                if pin not in SCAN_PINS:
                    yield sink

    def fanin(self, name):
        cell, pins = self.instances[name]
        info = self.liberty[cell]
        for pin, nets in pins.items():
            if info["pins"][pin] != "input" or pin in SCAN_PINS or pin in info["clocks"]:
                continue
            for net in nets:
                source = self.driver.get(net)
                if source is not None and source[0] is not None:
                    yield source[0]


# Follow each clock from its port through buffers and gates to the clock pins
def trace_clocks(design, clocks):
    tree = {}
    clocked = {}
    inputs = {}
    for clock in clocks:
        queue = deque([(clock, None, None)])
        while queue:
            net, gate, group = queue.popleft()
            for name, pin in design.sinks.get(net, []):
                kind = design.kind[name]
                info = design.liberty[design.cell(name)]
                if kind in ("register", "macro"):
                    if pin in info["clocks"]:
                        if name in clocked and clocked[name] != (clock, gate):
                            fail(f"{name} is clocked from two trees")
                        clocked[name] = (clock, gate)
                        inputs[name] = net
                    continue
                if kind == "gate" and pin not in info["clocks"]:
                    continue
                if name in tree:
                    fail(f"clock tree cell {name} is reached twice")
                if kind == "gate":
                    branch_gate = gate_name(name)
                    branch_group = branch_gate
                elif gate is not None:
                    branch_gate = gate
                    branch_group = gate
                else:
                    branch_gate = None
                    branch_group = ungated_group(name, clock, group)
                tree[name] = (clock, branch_gate, branch_group)
                inputs[name] = net
                if kind == "logic":
                    design.kind[name] = "clock"
                for output in design.outputs(name):
                    queue.append((output, branch_gate, branch_group))
    return tree, clocked, inputs


# Mark every ungated tree cell above a clock input with what the input belongs to
def climb(design, tree, inputs, name, sink, served):
    while True:
        source = design.driver.get(inputs[name])
        if source is None or source[0] is None or source[0] not in tree:
            return
        name = source[0]
        if tree[name][1] is not None:
            return
        served[name].add(sink)


def ungated_group(name, clock, parent):
    if name == f"{clock}_pin":
        return "clock pins"
    for group, pattern in UNGATED_GROUPS:
        if re.search(pattern, name):
            return group
    return parent or "unnamed"


# Attribute every instance to a unit
def attribute(design, tree, clocked, owners):
    unit = {}
    part = {}
    rule = {}
    labels = {}
    pending = []
    for name in design.instances:
        kind = design.kind[name]
        if kind == "physical":
            unit[name], part[name], rule[name] = PHYSICAL, "physical", "cell type"
            continue
        if kind == "macro":
            unit[name], part[name], rule[name] = SRAMS, "SRAM", "cell type"
            labels[name] = unit_by_name(name)
            continue
        if name in tree:
            gate = tree[name][1]
            owner = unit_by_name(gate) if gate else UNGATED
            unit[name], part[name], rule[name] = owner, "clock tree", "clock trace"
            if gate:
                labels[name] = owner
            continue
        part[name] = "register" if kind == "register" else "other logic"
        owner = unit_by_name(name)
        signal = re.match(r"([A-Za-z_]\w*)(\[\d+\])?\$", name)
        gate = clocked[name][1] if kind == "register" else None
        if owner:
            rule[name] = "name"
        elif kind == "register" and signal and signal.group(1) in owners:
            owner = owners[signal.group(1)]
            rule[name] = "top-level signal"
            if gate and unit_by_name(gate) != owner:
                problems.append(f"{name} is driven by {owner} in the RTL but clocked by {gate}")
        elif gate:
            owner = unit_by_name(gate)
            rule[name] = "clock gate"
        if owner:
            unit[name] = labels[name] = owner
        else:
            pending.append(name)

    bits = {owner: 1 << index for index, owner in enumerate(UNITS + [TOP])}
    rounds = 0
    while pending:
        rounds += 1
        forward = {}
        backward = {}
        found = {}
        for name in pending:
            ahead = reach(design, name, labels, bits, forward, design.fanout)
            behind = reach(design, name, labels, bits, backward, design.fanin)
            order = [("fan-in", behind), ("fan-out", ahead)]
            if part[name] != "register":
                order.reverse()
            order.append(("fan-in and fan-out", ahead & behind))
            for how, mask in order:
                if ones(mask) == 1:
                    found[name] = (how, next(owner for owner, bit in bits.items() if bit == mask))
                    break
        for name, (how, owner) in found.items():
            unit[name] = labels[name] = owner
            rule[name] = how
        pending = [name for name in pending if name not in found]
        if not found:
            break
    for name in pending:
        unit[name], rule[name] = UNATTRIBUTED, "none"
    return unit, part, rule, rounds


# Units of the labelled cells reached through unlabelled logic
def reach(design, start, labels, bits, memo, step):
    stack = [(start, False)]
    open_cells = set()
    while stack:
        name, done = stack.pop()
        if name in memo:
            continue
        if not done:
            stack.append((name, True))
            open_cells.add(name)
            for other in step(name):
                if other in labels or other in memo or other in open_cells:
                    continue
                if design.kind[other] == "logic":
                    stack.append((other, False))
            continue
        mask = 0
        for other in step(name):
            if other in labels:
                mask |= bits.get(labels[other], 0)
            elif other in memo:
                mask |= memo[other]
        memo[name] = mask
        open_cells.discard(name)
    return memo[start]


class Report:
    def __init__(self):
        self.lines = []
        self.cells = []

    def text(self, line=""):
        print(line, flush=True)
        self.lines.append(line)

    def table(self, key, title, header, rows):
        shown = [[show(value) for value in row] for row in rows]
        widths = [max(len(row[column]) for row in [header] + shown) for column in range(len(header))]
        self.text()
        self.text(title)
        for row in [header] + shown:
            fields = [row[0].ljust(widths[0])] + [value.rjust(width) for value, width in zip(row[1:], widths[1:])]
            self.text("  " + "  ".join(fields).rstrip())
        for row in rows:
            for column, value in zip(header[1:], row[1:]):
                self.cells.append((key, str(row[0]), column, "" if value is None else str(value)))


def show(value):
    if value is None:
        return "-"
    if isinstance(value, bool):
        return str(value)
    if isinstance(value, int):
        return f"{value:,}"
    if isinstance(value, float):
        return f"{value:.3f}"
    return str(value)


def percent(value):
    return None if value is None else f"{100 * value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off run folder (report.json, power/, activity/)")
    parser.add_argument("--netlist", required=True, help="flat netlist of the final database")
    parser.add_argument("--rtl", required=True, help="RTL folder that the netlist was synthesized from")
    parser.add_argument("--limits", required=True, help="limits file with [power] macro_mw")
    parser.add_argument("--liberty", action="append", help="Liberty for pin directions (default: tt standard cells and the run's macro views)")
    parser.add_argument("--out", required=True, help="folder for breakdown.txt, breakdown.tsv and instances.tsv")
    arguments = parser.parse_args()
    run = Path(arguments.run)
    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)

    # Read the inputs
    say(f"reading {run / 'report.json'}")
    report_json, figures, periods = read_report(run / "report.json")
    say(f"reading {run / 'power' / 'instances.tsv'}")
    rows = read_instances(run / "power" / "instances.tsv")
    say(f"reading {run / 'activity' / 'activity.tcl'}")
    activity = read_activity(run / "activity" / "activity.tcl")
    libraries = arguments.liberty
    if not libraries:
        pdk = os.environ.get("PDK_ROOT", "/opt/pdk")
        libraries = [f"{pdk}/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib"]
        libraries += sorted(str(path) for path in (run / "power").glob("macro*.lib"))
    say(f"reading {len(libraries)} Liberty files")
    liberty = read_liberty([Path(path) for path in libraries])
    say(f"reading {arguments.netlist}")
    instances, ports = read_netlist(Path(arguments.netlist))
    allowance_table = read_allowance(Path(arguments.limits))
    say(f"{len(rows):,} instances in instances.tsv, {len(instances):,} in the netlist, {len(activity):,} pins with activity")

    # Match the power table to the netlist
    for name in instances:
        if name not in rows:
            fail(f"netlist instance {name} is not in instances.tsv")
        if rows[name][0] != instances[name][0]:
            fail(f"{name} is {rows[name][0]} in instances.tsv and {instances[name][0]} in the netlist")
    fills = 0
    for name, (cell, *_) in rows.items():
        if name in instances:
            continue
        if not re.fullmatch(r"sky130_fd_sc_hd__fill_\d+", cell):
            fail(f"instance {name} ({cell}) of instances.tsv is not in the netlist")
        fills += 1
    say(f"{fills:,} fill cells are in instances.tsv only")

    # Trace the clocks
    design = Design(instances, ports, liberty)
    clocks = [clock for clock in periods if clock in ports]
    if not clocks:
        fail("no clock of report.json is a port of the netlist")
    workload = float(figures["workload_ns"])
    for clock in clocks:
        rate = pin_activity(activity, clock)[0]
        say(f"{clock}: {2e9 / rate:.3f} ns in the workload run, about {workload * rate / 2e9:,.0f} cycles in {workload / 1e3:,.1f} us")
    tree, clocked, inputs = trace_clocks(design, clocks)
    say(f"clock trace from {', '.join(clocks)}: {len(tree):,} tree cells, {len(clocked):,} clock pins of registers and macros")
    unclocked = [name for name, kind in design.kind.items() if kind in ("register", "macro") and name not in clocked]
    if unclocked:
        fail(f"{len(unclocked)} registers or macros have no traced clock, for example {unclocked[0]}")

    # Attribute the instances
    owners = read_top_signals(Path(arguments.rtl), report_json.get("top", "ncm"))
    unit, part, rule, rounds = attribute(design, tree, clocked, owners)
    for name in rows:
        if name not in instances:
            unit[name], part[name], rule[name] = PHYSICAL, "physical", "cell type"
    say(f"attribution by connectivity took {rounds} rounds")

    def power(names):
        return sum(rows[name][4] for name in names) * 1e3

    report = Report()
    macros = [name for name, kind in design.kind.items() if kind == "macro"]
    for name in macros:
        if design.cell(name) not in allowance_table:
            fail(f"{arguments.limits}: no macro_mw for {design.cell(name)} ({name})")
    allowance = sum(allowance_table[design.cell(name)] for name in macros)
    total = power(rows)

    # Compare the class figures
    by_part = defaultdict(list)
    for name in rows:
        by_part[part[name]].append(name)
    mine = {
        "power_mw": total + allowance,
        "internal_power_mw": sum(row[1] for row in rows.values()) * 1e3,
        "switching_power_mw": sum(row[2] for row in rows.values()) * 1e3,
        "leakage_power_mw": sum(row[3] for row in rows.values()) * 1e3,
        "clock_power_mw": power(by_part["clock tree"]),
        "sequential_power_mw": power(by_part["register"]),
        "combinational_power_mw": power(by_part["other logic"] + by_part["physical"]),
        "macro_power_mw": power(by_part["SRAM"]) + allowance,
    }
    class_rows = []
    for key in CLASS_FIGURES:
        class_rows.append([key, float(figures[key]), mine[key], mine[key] - float(figures[key])])
        if abs(mine[key] - float(figures[key])) > 0.005 * abs(float(figures[key])) + 1e-4:
            problems.append(f"{key}: report.json {figures[key]:.4f}, instance sum {mine[key]:.4f}")
    report.table("class", "Class figures (mW): report.json against the sums of instances.tsv",
                 ["figure", "report.json", "instance sum", "difference"], class_rows)
    sram_liberty = float(figures["macro_power_mw"]) - allowance
    counts = defaultdict(int)
    for name in macros:
        counts[design.cell(name)] += 1
    report.text()
    report.text(f"SRAM allowance: {' + '.join(f'{count} x {allowance_table[cell]:.1f}' for cell, count in sorted(counts.items()))} mW = {allowance:.3f} mW")
    report.text(f"SRAM Liberty share: macro_power_mw {float(figures['macro_power_mw']):.3f} - {allowance:.3f} = {sram_liberty:.3f} mW")
    report.text(f"Power the design controls: power_mw {float(figures['power_mw']):.3f} - {allowance:.3f} = {float(figures['power_mw']) - allowance:.3f} mW (instances.tsv sums to {total:.3f} mW)")
    report.cells += [("class", "sram_allowance_mw", "value", f"{allowance}"),
                     ("class", "sram_liberty_mw", "value", f"{sram_liberty}"),
                     ("class", "controlled_mw", "value", f"{float(figures['power_mw']) - allowance}")]

    # Show the rules
    rule_rows = []
    for how in ["cell type", "clock trace", "name", "top-level signal", "clock gate", "fan-out", "fan-in", "fan-in and fan-out", "none"]:
        names = [name for name in rows if rule[name] == how]
        rule_rows.append([how, len(names), power(names)])
    report.table("rules", "Attribution rules", ["rule", "instances", "mW"], rule_rows)

    # Sum power by unit
    groups = defaultdict(lambda: defaultdict(list))
    for name in rows:
        groups[unit[name]][part[name]].append(name)
    unit_rows = []
    order = UNITS + [TOP, UNGATED, SRAMS, PHYSICAL, UNATTRIBUTED]
    for owner in order:
        parts = groups.get(owner, {})
        cells = sum(len(names) for names in parts.values())
        mw = sum(power(names) for names in parts.values())
        unit_rows.append([owner, cells,
                          len(parts.get("register", [])), power(parts.get("register", [])),
                          len(parts.get("clock tree", [])), power(parts.get("clock tree", [])),
                          len(parts.get("other logic", [])), power(parts.get("other logic", [])),
                          mw, percent(mw / total)])
    unit_rows.append(["total", len(rows),
                      len(by_part["register"]), power(by_part["register"]),
                      len(by_part["clock tree"]), power(by_part["clock tree"]),
                      len(by_part["other logic"]), power(by_part["other logic"]), total, "100.0"])
    report.table("units", "Power by unit (mW; clock tree is the unit's gated trees, share of instances.tsv)",
                 ["unit", "cells", "registers", "mW", "tree cells", "mW", "other cells", "mW", "total mW", "share %"], unit_rows)

    # Split the ungated tree
    ungated_rows = []
    split = defaultdict(list)
    for name, (clock, gate, group) in tree.items():
        if gate is None:
            split[(group, clock)].append(name)
    for group in ["clock pins", "trunk", "taps", "gate branches", "free-tree branches", "free-register trees", "unnamed"]:
        for clock in clocks:
            names = split.get((group, clock), [])
            if names:
                ungated_rows.append([group, clock, len(names), power(names)])
    if split.get(("unnamed", clocks[0])):
        problems.append("ungated clock cells with no group")
    report.table("ungated", "Ungated clock tree", ["group", "clock", "cells", "mW"], ungated_rows)

    # Find what each ungated tree cell drives
    served = defaultdict(set)
    for name, (clock, gate) in clocked.items():
        sink = name.split(".")[1] if design.kind[name] == "macro" else unit[name]
        climb(design, tree, inputs, name, sink, served)
    for name, (clock, gate, group) in tree.items():
        if design.kind[name] == "gate":
            climb(design, tree, inputs, name, f"{unit_by_name(gate)} gates", served)
    serving = defaultdict(list)
    for name, (clock, gate, group) in tree.items():
        if gate is None:
            sinks = served.get(name, set())
            serving[sinks.pop() if len(sinks) == 1 else ("no clock pin (load cells)" if not sinks else "several")].append(name)
    serving_rows = [[key, len(names), power(names)] for key, names in sorted(serving.items(), key=lambda item: -power(item[1]))]
    report.table("served", "Ungated tree cells by what they drive (registers of one unit, one SRAM, one unit's gates, or several)",
                 ["drives", "cells", "mW"], serving_rows)

    # Gate, ungated register and SRAM activity
    period_s = {}
    clock_high = {}
    for clock in clocks:
        rate, clock_high[clock] = pin_activity(activity, clock)
        if rate <= 0:
            fail(f"{clock} does not toggle in activity.tcl")
        period_s[clock] = 2 / rate

    def usage(registers, clock):
        changes = []
        for name in registers:
            outputs = [pin for pin, direction in liberty[design.cell(name)]["pins"].items() if direction == "output"]
            rates = [pin_activity(activity, f"{name}.{pin}")[0] for pin in outputs if pin in instances[name][1]]
            if not rates:
                fail(f"register {name} has no connected output")
            changes.append(max(rates) * period_s[clock])
        if not changes:
            return None, None
        return max(changes), sum(changes)

    behind = defaultdict(list)
    for name, (clock, gate) in clocked.items():
        behind[(clock, gate, unit[name] if design.kind[name] == "register" else SRAMS)].append(name)
    gate_rows = []
    gates = sorted({gate for _, gate, _ in tree.values() if gate})
    for gate in gates:
        cells = [name for name, (_, branch_gate, _) in tree.items() if branch_gate == gate]
        copies = [name for name in cells if design.kind[name] == "gate"]
        clock = tree[copies[0]][0]
        highs = [pin_activity(activity, f"{name}.GCLK")[1] for name in copies]
        clock_highs = [pin_activity(activity, f"{name}.CLK")[1] for name in copies]
        if max(highs) - min(highs) > 1e-4:
            problems.append(f"{gate}: copies differ in GCLK activity")
        opened = (sum(highs) / len(highs)) / (sum(clock_highs) / len(clock_highs))
        registers = [name for key, names in behind.items() if key[:2] == (clock, gate) for name in names if design.kind[name] == "register"]
        memories = [name for key, names in behind.items() if key[:2] == (clock, gate) for name in names if design.kind[name] == "macro"]
        low, high = usage(registers, clock)
        gate_rows.append([gate, clock, len(copies), len(registers), len(memories), percent(opened),
                          percent(low), percent(high if high is None else min(high, opened)), power(cells), power(registers)])
    for clock in clocks:
        for owner in UNITS + [TOP, UNATTRIBUTED]:
            registers = behind.get((clock, None, owner), [])
            if not registers:
                continue
            low, high = usage(registers, clock)
            gate_rows.append([f"{owner}, ungated", clock, 0, len(registers), 0, "100.0",
                              percent(low), percent(min(high, 1.0)), None, power(registers)])
    report.table("gates", "Clock gates and ungated registers (open and used in % of the clock's cycles; used is bounded by the busiest register and by the sum over registers)",
                 ["gate", "clock", "copies", "registers", "SRAMs", "open %", "used % from", "to", "tree mW", "registers mW"], gate_rows)

    sram_rows = []
    for name in sorted(macros):
        clock, gate = clocked[name]
        clock_pin = next(pin for pin in sorted(liberty[design.cell(name)]["clocks"]) if pin.endswith("0"))
        select = clock_pin.replace("clk", "csb")
        opened = pin_activity(activity, f"{name}.{clock_pin}")[1] / clock_high[clock]
        used = 1.0 - pin_activity(activity, f"{name}.{select}")[1]
        sram_rows.append([name, design.cell(name).replace("sky130_sram_", ""), gate or "ungated",
                          percent(opened), percent(used), power([name]), allowance_table[design.cell(name)]])
    report.table("srams", "SRAM macros (open: clk0 high share over the clock's; used: csb0 low share)",
                 ["macro", "cell", "clocked by", "open %", "used %", "Liberty mW", "allowance mW"], sram_rows)

    # List what stayed unattributed
    left = sorted((name for name in rows if unit[name] == UNATTRIBUTED), key=lambda name: -abs(rows[name][4]))
    report.text()
    report.text(f"Unattributed: {len(left)} instances, {power(left):.4f} mW")
    for name in left[:10]:
        report.text(f"  {name} ({rows[name][0]}) {rows[name][4] * 1e3:.4f} mW")

    # Estimate the power at the real sample rate
    rf_valid = pin_activity(activity, "rf_valid")[1]
    rf_clock = next((clock for clock in clocks if clock.startswith("rf")), None)
    if rf_clock is None:
        fail("no rf clock among the report's clocks")
    sample_rate = rf_valid / period_s[rf_clock]
    factor = sample_rate / GSM_SYMBOL_RATE
    rxlev = [name for name in rows if unit[name] == "u_rxlev"]
    data = sum(rows[name][2] for name in rxlev if part[name] == "register") * 1e3
    data += sum(rows[name][4] for name in rxlev if part[name] == "other logic") * 1e3
    clocking = sum(rows[name][4] for name in rxlev if part[name] == "clock tree") * 1e3
    clocking += sum(rows[name][1] + rows[name][3] for name in rxlev if part[name] == "register" and clocked[name][1]) * 1e3
    estimate = float(figures["power_mw"]) - data * (1 - 1 / factor)
    bound = estimate - clocking * (1 - 1 / factor)
    report.text()
    report.text(f"Sample rate in the workload: rf_valid high {rf_valid:.4f} of {rf_clock} = {sample_rate / 1e6:.3f} MS/s, {factor:.2f} times the real {GSM_SYMBOL_RATE / 1e3:.3f} kS/s")
    report.text(f"Sample-driven power (u_rxlev other logic and its registers' switching power): {data:.3f} mW")
    report.text(f"Estimate at the real sample rate: {float(figures['power_mw']):.3f} - {data:.3f} x (1 - 1/{factor:.2f}) = {estimate:.3f} mW")
    report.text(f"With u_rxlev's gated tree and its gated registers' internal and leakage power ({clocking:.3f} mW) scaled as well: {bound:.3f} mW")
    report.cells += [("estimate", "sample_rate_factor", "value", f"{factor}"),
                     ("estimate", "sample_driven_mw", "value", f"{data}"),
                     ("estimate", "real_rate_power_mw", "value", f"{estimate}"),
                     ("estimate", "rxlev_gate_mw", "value", f"{clocking}"),
                     ("estimate", "real_rate_gated_per_sample_mw", "value", f"{bound}")]

    # Write the outputs
    (out / "breakdown.txt").write_text("\n".join(report.lines) + "\n")
    with open(out / "breakdown.tsv", "w") as table:
        table.write("table\trow\tcolumn\tvalue\n")
        for cells in report.cells:
            table.write("\t".join(cells) + "\n")
    with open(out / "instances.tsv", "w") as table:
        table.write("instance\tcell\tunit\tpart\trule\ttotal_w\n")
        for name, row in rows.items():
            table.write(f"{name}\t{row[0]}\t{unit[name]}\t{part[name]}\t{rule[name]}\t{row[4]}\n")
    say(f"wrote {out / 'breakdown.txt'}, {out / 'breakdown.tsv'} and {out / 'instances.tsv'}")
    if problems:
        for problem in problems:
            say(f"check: {problem}")
        fail(f"{len(problems)} checks failed")
    say("PASS")


def pin_activity(activity, name):
    if name not in activity:
        fail(f"activity.tcl has no entry for {name}")
    return activity[name]


if __name__ == "__main__":
    main()
