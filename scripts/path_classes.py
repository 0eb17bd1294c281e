#!/usr/bin/env python3
# Path classes of a clock-stage database

import argparse
import re
import statistics
import sys

NUMBER = r"(-?\d+\.\d+)"
PIN = re.compile(rf"^\s+{NUMBER}\s+{NUMBER} ([\^v]) (\S+) \((\S+)\)$")
EDGE = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}\s+clock (\S+) \((rise|fall) edge\)$")
STEP = re.compile(rf"^\s+{NUMBER}\s+{NUMBER}(?: [\^v])?\s+(clock source latency|clock network delay \((?:propagated|ideal)\)|"
                  r"input external delay|output external delay|clock uncertainty|clock reconvergence pessimism|"
                  r"library (?:setup|hold|recovery|removal) time|max_delay|min_delay)$")
TOTAL = re.compile(rf"^\s+{NUMBER}\s+data (arrival|required) time$")
SLACK = re.compile(rf"^\s+{NUMBER}\s+slack \((MET|VIOLATED)\)$")
POINT = re.compile(r"^(Startpoint|Endpoint): (\S+)(?: \((.*)\))?$")
WRAPPED = re.compile(r"^\s+\((.*)\)$")
GROUP = re.compile(r"^group \{(.*)\} worst (\S+) total (\S+) endpoints (\d+) under (\d+)$")
REPORT = re.compile(r"^report (\S+) (\S+) (\S+) limit (\S+)$")
# rf_clk has no common period with core_clk, and its crossings are bounded by set_max_delay instead
KNOWN_WARNING = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.$")
GATE_BUDGET = 7.2


class ParseError(Exception):
    pass


class Path:
    def __init__(self, section, line_number):
        self.section = section
        self.line_number = line_number
        self.lines = []
        self.start = self.end = None
        self.start_desc = self.end_desc = ""
        self.group = self.path_type = None
        self.launch = []
        self.capture = []
        self.arrival = self.required = self.slack = None

    # Split the launch side into clock, external, cell and wire time
    # The clock path to a port's reference pin is printed from time zero whatever the edge, so insertion is summed from
    # the increments.
    def measure(self):
        edge_time = 0.0
        insertion = 0.0
        clock_lines = 0
        self.launch_clock = None
        self.launch_edge = "none"
        self.start_cell = None
        self.end_cell = ""
        data = None
        for kind, number, time, name, pin, cell, increment in self.launch:
            if kind == "edge":
                edge_time = time
                self.launch_clock, self.launch_edge = name, pin
            elif kind == "step" and name == "input external delay":
                if data is None:
                    data = {"external": 0.0, "logic": 0.0, "wire": 0.0, "levels": 0, "launch_cell": 0.0,
                            "previous": (edge_time + insertion, None)}
                data["external"] += time - data["previous"][0]
                data["previous"] = (time, None)
            elif kind == "step" and data is None and (name == "clock source latency" or name.startswith("clock network delay")):
                insertion += increment
                clock_lines += 1
            elif kind == "pin" and data is None:
                insertion += increment
                clock_lines += 1
                if "/" in pin and pin.rsplit("/", 1)[0] == self.start:
                    self.start_cell = cell
                    data = {"external": 0.0, "logic": 0.0, "wire": 0.0, "levels": 0, "launch_cell": 0.0,
                            "previous": (time, self.start)}
            elif kind == "pin":
                step = time - data["previous"][0]
                if cell in ("in", "out"):
                    data["external"] += step
                    instance = pin
                else:
                    instance = pin.rsplit("/", 1)[0]
                    if instance == data["previous"][1]:
                        data["logic"] += step
                        if instance != self.start:
                            data["levels"] += 1
                        else:
                            data["launch_cell"] += step
                    else:
                        data["wire"] += step
                data["previous"] = (time, instance)
                self.end_cell = cell
            else:
                raise ParseError(f"line {number}: {name} not expected on the launch side")
        if data is None:
            raise ParseError(f"line {self.line_number}: no data path found after the startpoint {self.start}")
        self.launch_insertion = insertion
        self.external = data["external"]
        self.logic = data["logic"]
        self.wire = data["wire"]
        self.levels = data["levels"]
        self.launch_cell = data["launch_cell"]
        total = edge_time + insertion + self.external + self.logic + self.wire
        if abs(total - self.arrival) > 0.001 * (2 + clock_lines):
            raise ParseError(f"line {self.line_number}: launch parts add to {total:.3f}, not {self.arrival:.3f}")

        # Split the capture side the same way
        edge_time = 0.0
        insertion = 0.0
        self.capture_clock = None
        self.capture_edge = "none"
        self.terms = {}
        for kind, number, time, name, pin, cell, increment in self.capture:
            if kind == "edge":
                edge_time = time
                self.capture_clock, self.capture_edge = name, pin
            elif name in ("max_delay", "min_delay"):
                edge_time = time
            elif kind == "pin" or name == "clock source latency" or name.startswith("clock network delay"):
                insertion += increment
            else:
                self.terms[name] = self.terms.get(name, 0.0) + increment
        self.capture_insertion = insertion
        self.clock = self.launch_insertion - self.capture_insertion
        self.uncertainty = self.terms.get("clock uncertainty", 0.0)
        self.pessimism = self.terms.get("clock reconvergence pessimism", 0.0)
        self.output_external = self.terms.get("output external delay", 0.0)
        total = edge_time + self.capture_insertion + sum(self.terms.values())
        if abs(total - self.required) > 0.001 * (2 + len(self.capture)):
            raise ParseError(f"line {self.line_number}: capture parts add to {total:.3f}, not {self.required:.3f}")
        slack = self.required - self.arrival if self.path_type == "max" else self.arrival - self.required
        if abs(slack - self.slack) > 0.0015:
            raise ParseError(f"line {self.line_number}: slack {self.slack:.3f} does not follow from the times")

    def unit(self, side):
        name, kind = (self.start, self.start_kind) if side == "start" else (self.end, self.end_kind)
        if kind == "port":
            return "port"
        head = name.split(".", 1)[0]
        return head if head.startswith("u_") and "." in name else "top"

    def classify(self):
        self.start_kind = "port" if "input port" in self.start_desc else \
            "sram" if (self.start_cell or "").startswith("sky130_sram") else "register"
        if "output port" in self.end_desc:
            self.end_kind = "port"
        elif "clock gating" in self.end_desc:
            self.end_kind = "gate enable"
        elif self.end_cell.startswith("sky130_sram"):
            self.end_kind = "sram"
        elif "recovery" in self.end_desc or "removal" in self.end_desc:
            self.end_kind = "register reset"
        else:
            self.end_kind = "register"
        start_clock = re.search(r"(?:clocked by|clock) (\S+)$", self.start_desc)
        end_clock = re.search(r"(?:clocked by|clock) (\S+)$", self.end_desc)
        self.start_clock = start_clock.group(1) if start_clock else None
        self.end_clock = end_clock.group(1) if end_clock else None
        if self.end_kind == "gate enable":
            self.kind = "clock gate enable"
        elif self.start_kind == "sram":
            self.kind = "SRAM read"
        elif self.end_kind == "sram":
            self.kind = "SRAM input"
        elif self.start_kind == "port":
            self.kind = "input port"
        elif self.end_kind == "port":
            self.kind = "output port"
        elif self.group == "path delay":
            self.kind = f"bounded crossing {self.start_clock} to {self.end_clock}"
        elif self.start_clock != self.end_clock:
            self.kind = f"crossing {self.start_clock} to {self.end_clock}"
        elif self.end_kind == "register reset":
            self.kind = "reset recovery"
        else:
            self.kind = "register to register"

    def excerpt(self):
        # Keep the header, the start and end pins and the capture terms
        chosen = []
        for number, text in self.lines:
            match = PIN.match(text)
            if match and "/" in match.group(4) and match.group(4).rsplit("/", 1)[0] in (self.start, self.end):
                chosen.append(text)
            elif text.startswith(("Startpoint", "Endpoint")) or "slack (" in text or \
                    re.search(r"(uncertainty|pessimism|library \w+ time|external delay|max_delay|data arrival time)$", text):
                chosen.append(text)
        return chosen


def parse(file_name):
    header = None
    groups = {}
    sections = {}
    warnings = 0
    section = None
    path = None
    state = None
    with open(file_name) as file:
        for number, raw in enumerate(file, 1):
            line = raw.rstrip("\n")
            try:
                if path is not None:
                    path.lines.append((number, line))
                if header is None:
                    match = REPORT.match(line)
                    if not match:
                        raise ParseError("the first line is not a report line")
                    header = {"mode": match.group(1), "corner": match.group(2), "check": match.group(3),
                              "limit": float(match.group(4))}
                    continue
                if KNOWN_WARNING.match(line):
                    warnings += 1
                    if path is not None:
                        path.lines.pop()
                    continue
                match = GROUP.match(line)
                if match and section is None:
                    groups[match.group(1)] = {"worst": float(match.group(2)), "total": float(match.group(3)),
                                              "endpoints": int(match.group(4)), "under": int(match.group(5))}
                    continue
                if line.startswith("section ") and state in (None, "done"):
                    section = line.split(" ", 1)[1]
                    sections.setdefault(section, [])
                    state = None
                    continue
                if section is None:
                    raise ParseError("report text before the first section")
                if line.strip() == "" and state in (None, "done", "launch_end", "header"):
                    if state == "launch_end":
                        state = "capture"
                    continue
                if line == "No paths found." and state in (None, "done"):
                    continue
                match = POINT.match(line)
                if match and state in (None, "done", "header"):
                    if match.group(1) == "Startpoint":
                        path = Path(section, number)
                        path.lines.append((number, line))
                        path.start, path.start_desc = match.group(2), match.group(3) or ""
                        pending = "start"
                        state = "header"
                    else:
                        path.end, path.end_desc = match.group(2), match.group(3) or ""
                        pending = "end"
                    continue
                if state == "header":
                    match = WRAPPED.match(line)
                    if match:
                        if pending == "start":
                            path.start_desc = match.group(1)
                        else:
                            path.end_desc = match.group(1)
                        continue
                    if line.startswith("Path Group: "):
                        path.group = line[len("Path Group: "):]
                        continue
                    if line.startswith("Path Type: "):
                        path.path_type = line[len("Path Type: "):]
                        continue
                    if line.startswith("Corner: "):
                        continue
                    if re.match(r"^\s+Delay\s+Time\s+Description$", line):
                        continue
                    if re.match(r"^-+$", line):
                        state = "launch"
                        continue
                    raise ParseError("unexpected line in a path header")
                if state in ("launch", "capture"):
                    side = path.launch if state == "launch" else path.capture
                    match = EDGE.match(line)
                    if match:
                        side.append(("edge", number, float(match.group(2)), match.group(3), match.group(4), None, 0.0))
                        continue
                    match = PIN.match(line)
                    if match:
                        side.append(("pin", number, float(match.group(2)), match.group(3), match.group(4), match.group(5),
                                     float(match.group(1))))
                        continue
                    match = STEP.match(line)
                    if match:
                        side.append(("step", number, float(match.group(2)), match.group(3), None, None, float(match.group(1))))
                        continue
                    match = TOTAL.match(line)
                    if match and state == "launch" and match.group(2) == "arrival":
                        path.arrival = float(match.group(1))
                        state = "launch_end"
                        continue
                    if match and state == "capture" and match.group(2) == "required":
                        path.required = float(match.group(1))
                        state = "summary"
                        continue
                    raise ParseError(f"unexpected line on the {state} side")
                if state == "summary":
                    if re.match(r"^-+$", line) or TOTAL.match(line):
                        continue
                    match = SLACK.match(line)
                    if match:
                        path.slack = float(match.group(1))
                        path.measure()
                        path.classify()
                        sections[section].append(path)
                        path = None
                        state = "done"
                        continue
                    raise ParseError("unexpected line in a path summary")
                raise ParseError("line outside a path")
            except ParseError as error:
                raise ParseError(f"{file_name}:{number}: {error}: {line!r}") from None
    if header is None:
        raise ParseError(f"{file_name}: empty report")
    if state not in (None, "done"):
        raise ParseError(f"{file_name}: the report ends inside a path")
    if "limit" not in sections:
        raise ParseError(f"{file_name}: no limit section")
    return header, groups, sections, warnings


def fmt(value):
    return f"{value:8.3f}"


def split_line(path):
    return (f"slack {path.slack:.3f}, {path.levels} levels, logic {path.logic:.3f}, wire {path.wire:.3f}, "
            f"clock {path.clock:+.3f} (launch {path.launch_insertion:.3f}, capture {path.capture_insertion:.3f})"
            + (f", external {path.external - path.output_external:.3f}" if path.external or path.output_external else ""))


def summarize(file_name, output):
    header, groups, sections, warnings = parse(file_name)
    limit = header["limit"]
    title = f"{header['mode']} {header['corner']} {header['check']}"
    print(f"[classes] {file_name}: {sum(len(paths) for paths in sections.values())} paths in {len(sections)} sections, "
          f"{warnings} STA-1010 warnings")
    write = output.write
    write(f"== {title} ({file_name}), endpoints under {limit:.3f} ns\n\n")

    # Path groups as the timer sums them, checked against the report
    write("group                 worst      TNS  endpoints  failing  under limit\n")
    failing = [path for path in sections["limit"] if path.slack < 0]
    for name, figures in groups.items():
        listed = [path for path in sections["limit"] if path.group == name]
        if len(listed) != figures["under"]:
            raise ParseError(f"{file_name}: group {name} has {figures['under']} endpoints under the limit, "
                             f"the report lists {len(listed)}")
        count = sum(1 for path in listed if path.slack < 0)
        write(f"{name:18s} {fmt(figures['worst'])} {figures['total']:8.3f} {figures['endpoints']:10d} {count:8d} "
              f"{figures['under']:12d}\n")
    write("\n")

    # Classes of the listed endpoints
    for label, paths in (("failing", failing), (f"under {limit:.3f} ns", sections["limit"])):
        if label != "failing" and limit == 0:
            continue
        write(f"-- endpoints {label}: {len(paths)}\n")
        classes = {}
        for path in paths:
            classes.setdefault(path.kind, []).append(path)
        write("class                                      count     worst       TNS  levels (median, max)\n")
        for kind, members in sorted(classes.items(), key=lambda item: min(p.slack for p in item[1])):
            levels = [path.levels for path in members]
            write(f"{kind:40s} {len(members):7d} {fmt(min(p.slack for p in members))} "
                  f"{sum(min(p.slack, 0) for p in members):9.3f}  {statistics.median(levels):.0f}, {max(levels)}\n")
        write("\nstart group -> end group                                    count     worst\n")
        pairs = {}
        for path in paths:
            key = f"{path.unit('start')} {path.start_kind} -> {path.unit('end')} {path.end_kind}"
            pairs.setdefault(key, []).append(path)
        for key, members in sorted(pairs.items(), key=lambda item: -len(item[1])):
            write(f"{key:58s} {len(members):6d} {fmt(min(p.slack for p in members))}\n")
        if label == "failing":
            write("\nfailing endpoint                                              slack  levels  class, start\n")
            for path in sorted(paths, key=lambda path: path.slack):
                write(f"{path.end:58s} {fmt(path.slack)} {path.levels:7d}  {path.kind}, {path.start}\n")
        write("\nworst path of each class\n")
        for kind, members in sorted(classes.items(), key=lambda item: min(p.slack for p in item[1])):
            worst = min(members, key=lambda path: path.slack)
            write(f"  {kind}: {worst.start} -> {worst.end}\n    {split_line(worst)}\n")
            for text in worst.excerpt():
                write(f"    | {text}\n")
        write("\n")

    # Clock gate enables, each with its clock lead over the launching register
    if "gates" in sections:
        # The enable budget counts the cells and wire after the launching register's clock-to-output
        write(f"-- clock gate enables: {len(sections['gates'])}, budget {GATE_BUDGET} ns after the launching register\n")
        write("gate                                          slack  clk-Q  after  cells  wire  levels  launch  gate clk  lead  flag\n")
        for path in sorted(sections["gates"], key=lambda path: path.slack):
            after = path.logic - path.launch_cell + path.wire
            flag = " ".join(word for word, hit in (("failing", path.slack < 0), (f"over {GATE_BUDGET}", after > GATE_BUDGET)) if hit)
            write(f"{path.end:44s} {fmt(path.slack)} {path.launch_cell:6.3f} {after:6.3f} {path.logic - path.launch_cell:6.3f} "
                  f"{path.wire:5.3f} {path.levels:6d} {path.launch_insertion:7.3f} {path.capture_insertion:8.3f} {path.clock:5.2f}  "
                  f"{flag}\n")
        write("\n")

    # Path metric registers of the equalizer, one line each
    if "metric" in sections:
        paths = sorted(sections["metric"], key=lambda path: path.slack)
        write(f"-- equalizer path metrics: {len(paths)} endpoints, {sum(p.slack < 0 for p in paths)} failing, "
              f"{sum(p.slack < limit for p in paths)} under the limit\n")
        for path in paths:
            write(f"  {path.end:40s} {fmt(path.slack)}  from {path.start}  levels {path.levels}\n")
        write("\n")

    # SRAM reads and inputs by macro
    for section, side in (("sram_read", "start"), ("sram_input", "end")):
        if section not in sections:
            continue
        write(f"-- {section.replace('_', ' ')}: {len(sections[section])} endpoints\n")
        write("macro                          endpoints  failing   worst  launch edge  clk0/launch  capture  macro cell  wire\n")
        macros = {}
        for path in sections[section]:
            macros.setdefault(path.start if side == "start" else path.end, []).append(path)
        for macro, members in sorted(macros.items()):
            worst = min(members, key=lambda path: path.slack)
            write(f"{macro:30s} {len(members):9d} {sum(p.slack < 0 for p in members):8d} {fmt(worst.slack)} "
                  f"{worst.launch_edge:>12s} {worst.launch_insertion:11.3f} {worst.capture_insertion:8.3f} "
                  f"{worst.logic:10.3f} {worst.wire:5.3f}\n")
        write("\n")

    # Port paths against their budgets
    if "ports" in sections:
        write(f"-- ports: {len(sections['ports'])} with paths\n")
        write("ports                  count  failing   worst  external  worst port\n")
        families = {}
        for path in sections["ports"]:
            port = path.start if path.start_kind == "port" else path.end
            prefix = re.match(r"l1_|rf_|seq_|scan_|h|[^\[]+", port).group(0)
            family = f"{prefix}*" if len(prefix) < 6 else prefix
            direction = "in" if path.start_kind == "port" else "out"
            families.setdefault(f"{family} {direction} ({path.group})", []).append((port, path))
        for family, members in sorted(families.items()):
            port, worst = min(members, key=lambda item: item[1].slack)
            external = worst.external if worst.start_kind == "port" else -worst.output_external
            write(f"{family:22s} {len(members):5d} {sum(p.slack < 0 for _, p in members):8d} {fmt(worst.slack)} "
                  f"{external:9.3f}  {port}\n")
        write("\n")

    # Crossings between hclk and core_clk registers, since the port paths stand above
    for section in sorted(name for name in sections if name.startswith("crossing_")):
        paths = [path for path in sections[section] if path.start_kind != "port"]
        write(f"-- {section.replace('_', ' ', 1)}: {len(paths)} register endpoints, {sum(p.slack < 0 for p in paths)} failing, "
              f"{sum(p.slack < limit for p in paths)} under the limit\n")
        kinds = {}
        for path in paths:
            kinds.setdefault(path.end_kind, []).append(path)
        for kind, members in sorted(kinds.items()):
            write(f"  to {kind}: {len(members)} endpoints, worst {min(p.slack for p in members):.3f}\n")
        if paths:
            worst = min(paths, key=lambda path: path.slack)
            write(f"  worst {worst.start} -> {worst.end}\n    {split_line(worst)}\n")
            for text in worst.excerpt():
                write(f"    | {text}\n")
        write("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", required=True)
    parser.add_argument("reports", nargs="+")
    arguments = parser.parse_args()
    try:
        with open(arguments.out, "w") as output:
            for report in arguments.reports:
                print(f"[classes] reading {report}")
                summarize(report, output)
    except (ParseError, OSError) as error:
        print(f"[classes] FAIL: {error}", file=sys.stderr)
        return 1
    print(f"[classes] wrote {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
