#!/usr/bin/env python3
"""Read every port's arcs in the block's timing models against its budget.

The budgets are those of the interface description (Port timing), as constraints/func.sdc states them. Delays that
count from a clock's mean arrival at the registers take that mean from the comment of the hand-off SDC
(views/ncm_func.sdc); the RF samples and the core reset count from their clock at the pin. For each port and corner
the script reads the model's arcs as written (an output's table at its 20 fF load), takes the worst of rise and
fall, and computes:

  input, setup:  period - setup - (reference + input delay max)
  input, hold:   (reference + input delay min) - hold
  output, setup: (period - output delay max) - (clock to output max - reference)
  output, hold:  (clock to output min - reference) + output delay min

where reference is the mean arrival, or 0 at the pin. A negative margin fails, and so does a judged port without an
arc to its clock, a port that no budget names, or a model that cannot be read. Arcs to other clocks are listed and
not judged: hresetn to core_clk (a two-cycle path, timed by sign-off) and core_rst_n to hclk and rf_clk (asynchronous,
synchronized inside and bounded by sign-off's max-delay). test_mode, scan_en and scan_out are constant in the
functional mode, so their models have no arcs, and an arc there fails. The scan inputs keep the arcs of the scan
flops' SCD pins, which the functional mode never selects, and are listed, not judged. An input with no arc and no capacitance drives nothing, and is listed.
An output's model gives one clock-to-output figure per edge, not its shortest path, so its hold margin is read from
that figure.

--damage PORT adds 30 ns to the setup arcs of PORT, to see the check fail.
"""
import argparse
import re
import sys

PERIOD = {"core_clk": 11.111, "hclk": 22.222, "rf_clk": 38.461}
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
# Every output drives 20 fF (interface description, Port timing); output arcs are read at that load
LOAD = 0.020

# name, ports, clock, reference, direction, delay min, delay max, hold judged
BUDGETS = [
    ("AHB-Lite inputs and hresetn",
     r"hresetn|hsel|haddr|htrans|hwrite|hsize|hburst|hprot|hmastlock|hready|hwdata", "hclk", "mean", "in", 1.0, 11.083, True),
    ("AHB-Lite outputs", r"hreadyout|hresp|hrdata", "hclk", "mean", "out", 0.0, 10.0, True),
    ("Layer-1 stream inputs", r"l1_ready|l1_gap", "core_clk", "mean", "in", 1.0, 5.583, True),
    ("Layer-1 stream outputs and interrupt", r"l1_data|l1_valid|l1_last|l1_irq", "core_clk", "mean", "out", 0.0, 5.0,
     True),
    ("RF samples", r"rf_i|rf_q|rf_valid", "rf_clk", "pin", "in", 2.0, 15.4, True),
    ("RF sequencer", r"seq_gain|seq_arfcn|seq_strobe", "core_clk", "mean", "out", -1.0, 4.417, True),
    ("Core reset", r"core_rst_n", "core_clk", "pin", "in", 1.0, 5.583, False),
]
# The scan inputs keep the arcs of the scan flops' SCD pins, which the functional mode never selects: listed only
SCAN_INPUTS = r"scan_in"
# Held by case analysis or constant in the functional mode, so that an arc there fails
CONSTANT_PORTS = r"test_mode|scan_en|scan_out|VPWR|VGND"
CLOCK_PORTS = ("core_clk", "hclk", "rf_clk")
NOT_JUDGED = {("hresetn", "core_clk"), ("core_rst_n", "hclk"), ("core_rst_n", "rf_clk")}


def read_model(path):
    """Return {pin: [(related, type, [values])]} and {pin: direction} from a scalar timing model."""
    text = open(path).read()
    arcs, directions, capacitance = {}, {}, {}
    pin = None
    timing = None
    index = []
    table = None
    for raw in text.splitlines():
        line = raw.strip()
        match = re.match(r'pin\("([^"]+)"\)', line)
        if match:
            pin = match.group(1)
            arcs.setdefault(pin, [])
            continue
        match = re.match(r"direction : (\w+);", line)
        if match and pin is not None and pin not in directions:
            directions[pin] = match.group(1)
            continue
        match = re.match(r"capacitance : ([0-9.]+);", line)
        if match and pin is not None and pin not in capacitance:
            capacitance[pin] = float(match.group(1))
            continue
        if line.startswith("timing()") and pin is not None:
            timing = {"related": None, "type": None, "values": []}
            arcs[pin].append(timing)
            continue
        match = re.match(r'related_pin : "([^"]+)";', line)
        if match and timing is not None:
            timing["related"] = match.group(1)
            continue
        match = re.match(r"timing_type : (\w+);", line)
        if match and timing is not None:
            timing["type"] = match.group(1)
            continue
        match = re.match(r"(\w+)\((\w+)\) \{", line)
        if match and timing is not None:
            table = match.group(1)
            continue
        match = re.match(r'index_1\("([^"]+)"\);', line)
        if match and timing is not None:
            index = [float(value) for value in match.group(1).split(",")]
            continue
        match = re.match(r'values\("([^"]+)"\);', line)
        if match and timing is not None:
            if table not in ("cell_rise", "cell_fall", "rise_constraint", "fall_constraint"):
                continue
            try:
                values = [float(value) for value in match.group(1).split(",")]
            except ValueError:
                raise SystemExit(f"[port_arcs] FAIL: {path}: cannot read values in '{line}'")
            if len(values) == 1:
                timing["values"].append(values[0])
            elif len(values) == len(index) and index[0] <= LOAD <= index[-1]:
                k = next(k for k in range(1, len(index)) if LOAD <= index[k])
                share = (LOAD - index[k - 1]) / (index[k] - index[k - 1])
                timing["values"].append(values[k - 1] + share * (values[k] - values[k - 1]))
            else:
                raise SystemExit(f"[port_arcs] FAIL: {path}: a table of {pin} does not span the {LOAD} pF load")
            continue
        if re.match(r'bus\("', line) or line.startswith("cell ("):
            pin = None
            timing = None
    return arcs, directions, capacitance


def read_means(sdc):
    """The mean arrival of core_clk and hclk at each corner, from the hand-off SDC's comments."""
    text = open(sdc).read().replace("\n# ", " ")
    means = {}
    for clock in ("core_clk", "hclk"):
        match = re.search(clock + r" delays count from its arrival .*? The mean arrival is ([0-9.]+), ([0-9.]+) and "
                          r"([0-9.]+) ns after the clock edge at the port at ss, tt and ff", text)
        if not match:
            raise SystemExit(f"[port_arcs] FAIL: no mean arrival of {clock} in {sdc}")
        means[clock] = dict(zip(CORNERS, (float(value) for value in match.groups())))
    return means


def base(pin):
    return re.sub(r"\[\d+\]$", "", pin)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--views", default="views")
    parser.add_argument("--damage", default="")
    args = parser.parse_args()

    means = read_means(f"{args.views}/ncm_func.sdc")
    failures = []
    rows = []
    other = []
    insertion = []
    unloaded = {}
    for corner in CORNERS:
        path = f"{args.views}/ncm_{corner}.lib"
        arcs, directions, capacitance = read_model(path)
        if not arcs:
            failures.append(f"{path} has no pins")
            continue
        if args.damage:
            if args.damage not in arcs:
                failures.append(f"damage: no pin {args.damage} in {path}")
            for timing in arcs.get(args.damage, []):
                if timing["type"] == "setup_rising":
                    timing["values"] = [value + 30.0 for value in timing["values"]]
        judged = {}
        for pin, timings in arcs.items():
            name = base(pin)
            if name in CLOCK_PORTS:
                for timing in timings:
                    insertion.append((corner, pin, timing["type"], min(timing["values"]), max(timing["values"])))
                continue
            if re.fullmatch(SCAN_INPUTS, name):
                for timing in timings:
                    other.append((corner, pin, timing["related"], timing["type"], max(timing["values"])))
                continue
            if re.fullmatch(CONSTANT_PORTS, name):
                if timings:
                    failures.append(f"{corner}: {pin}, constant in the functional mode, has arcs")
                continue
            budget = next((b for b in BUDGETS if re.fullmatch(b[1], name) or re.fullmatch(b[1], pin)), None)
            if budget is None:
                failures.append(f"{corner}: no budget names port {pin}")
                continue
            title, _, clock, reference, direction, low, high, hold_judged = budget
            if directions.get(pin) != direction + "put":
                failures.append(f"{corner}: {pin} is {directions.get(pin)}, the budget is for an {direction}put")
            if not timings and direction == "in" and capacitance.get(pin, 1.0) == 0.0:
                unloaded.setdefault(corner, []).append(pin)
                continue
            ref = means[clock][corner] if reference == "mean" else 0.0
            period = PERIOD[clock]
            setup = hold = None
            for timing in timings:
                if not timing["values"] or timing["related"] is None:
                    failures.append(f"{corner}: an arc of {pin} has no related pin or value")
                    continue
                if timing["related"] != clock:
                    if (name, timing["related"]) not in NOT_JUDGED:
                        failures.append(f"{corner}: {pin} has an arc to {timing['related']}, which its budget "
                                        f"does not name")
                    other.append((corner, pin, timing["related"], timing["type"], max(timing["values"])))
                    continue
                kind = timing["type"]
                if direction == "in" and kind == "setup_rising":
                    margin = period - max(timing["values"]) - (ref + high)
                    setup = margin if setup is None else min(setup, margin)
                elif direction == "in" and kind == "hold_rising":
                    margin = (ref + low) - max(timing["values"])
                    hold = margin if hold is None else min(hold, margin)
                elif direction == "out" and kind == "rising_edge":
                    margin_setup = (period - high) - (max(timing["values"]) - ref)
                    margin_hold = (min(timing["values"]) - ref) + low
                    setup = margin_setup if setup is None else min(setup, margin_setup)
                    hold = margin_hold if hold is None else min(hold, margin_hold)
                else:
                    failures.append(f"{corner}: {pin} has an arc of type {kind} to {clock}, not read")
            if setup is None or (hold_judged and hold is None):
                failures.append(f"{corner}: {pin} lacks its {'setup' if setup is None else 'hold'} arc to {clock}")
                continue
            entry = judged.setdefault(title, {"setup": (setup, pin), "hold": (hold, pin), "pins": 0})
            entry["pins"] += 1
            if setup < entry["setup"][0]:
                entry["setup"] = (setup, pin)
            if hold is not None and (entry["hold"][0] is None or hold < entry["hold"][0]):
                entry["hold"] = (hold, pin)
        for budget in BUDGETS:
            title = budget[0]
            if title not in judged:
                failures.append(f"{corner}: no port of '{title}' has an arc")
                continue
            entry = judged[title]
            rows.append((corner, title, budget[2], budget[3], entry["pins"], entry["setup"], entry["hold"]))
            if entry["setup"][0] < 0:
                failures.append(f"{corner}: {entry['setup'][1]} misses its setup budget by {-entry['setup'][0]:.3f} ns")
            if entry["hold"][0] is not None and entry["hold"][0] < 0:
                failures.append(f"{corner}: {entry['hold'][1]} misses its hold budget by {-entry['hold'][0]:.3f} ns")

    print(f"[port_arcs] models in {args.views}/, mean arrivals from {args.views}/ncm_func.sdc: "
          + ", ".join(f"{clock} {means[clock]['ss_100C_1v60']:.3f}/{means[clock]['tt_025C_1v80']:.3f}/"
                      f"{means[clock]['ff_n40C_1v95']:.3f} ns" for clock in means) + " at ss/tt/ff")
    if args.damage:
        print(f"[port_arcs] damage: 30 ns added to the setup arcs of {args.damage}")
    print(f"{'corner':<14} {'ports':<38} {'clock':<9} {'from':<5} {'pins':>4} {'setup margin (worst pin)':>36} "
          f"{'hold margin (worst pin)':>34}")
    for corner, title, clock, reference, pins, setup, hold in rows:
        hold_text = "not judged" if hold[0] is None else f"{hold[0]:8.3f} {hold[1]}"
        print(f"{corner:<14} {title:<38} {clock:<9} {reference:<5} {pins:>4} {setup[0]:8.3f} {setup[1]:<27} "
              f"{hold_text}")
    for corner, pin, kind, low, high in insertion:
        print(f"[port_arcs] {corner} {pin} {kind} {low:.3f} to {high:.3f} ns")
    worst_other = {}
    for corner, pin, related, kind, value in other:
        key = (corner, base(pin), related, kind)
        worst_other[key] = max(worst_other.get(key, value), value)
    for (corner, name, related, kind), value in sorted(worst_other.items()):
        print(f"[port_arcs] not judged: {corner} {name} {kind} to {related}, largest {value:.3f} ns")
    for corner, pins in unloaded.items():
        print(f"[port_arcs] {corner}: {len(pins)} inputs drive nothing and have no arcs: {' '.join(pins)}")
    for failure in failures:
        print(f"FAIL {failure}")
    print("[port_arcs] FAIL" if failures else "[port_arcs] PASS")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
