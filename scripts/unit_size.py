#!/usr/bin/env python3
"""Cells and area per unit of the synthesized design"""

import argparse
import json
import os
import re
import subprocess
import sys
from collections import Counter
from pathlib import Path

# Unit, instance, module and the planned share of the 38,000-cell estimate
UNITS = [
    ("RXLEV", "u_rxlev", "ncm_rxlev", 4000),
    ("Capture buffer", "u_capture", "ncm_capture", 1000),
    ("Scheduler", "u_sched", "ncm_sched", 4500),
    ("Sync", "u_sync", "ncm_sync", 7000),
    ("Equalizer", "u_mlse", "ncm_mlse", 12000),
    ("Decoder", "u_decoder", "ncm_decoder", 6000),
    ("AHB slave", "u_ahb", "ncm_ahb", 3500),
]


def say(message):
    print(f"[unit_size] {message}", file=sys.stderr, flush=True)


def liberty_areas(path):
    areas = {}
    cell = None
    with open(path) as liberty:
        for line in liberty:
            found = re.match(r'\s*cell\s*\(\s*"?([^")]+)"?\s*\)', line)
            if found:
                cell = found.group(1)
                continue
            found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
            if found and cell is not None and cell not in areas:
                areas[cell] = float(found.group(1))
    return areas


def flat_cells(netlist):
    counts = Counter()
    with open(netlist) as verilog:
        for line in verilog:
            found = re.match(r"\s*(sky130_\w+)\s+\S+\s*\($", line)
            if found:
                counts[found.group(1)] += 1
    return counts


def hierarchical_script(synth_tcl, work):
    """The flow's synthesis script with flattening taken out and a JSON summary added."""
    text = Path(synth_tcl).read_text()
    edits = [
        (r"(read_slang) ", r"\1 --keep-hierarchy "),
        (r"(synth -top \S+) -flatten ", r"\1 "),
        (r"(tee -o \$out/1_synth\.stat stat -liberty \$::env\(LIB_SLOW\))",
         r"\1\ntee -q -o $out/hierarchy.json stat -json -liberty $::env(LIB_SLOW)"),
        (r"\nwrite_verilog [^\n]*", "\n"),
    ]
    for pattern, replacement in edits:
        text, count = re.subn(pattern, replacement, text)
        if count != 1:
            sys.exit(f"[unit_size] FAIL: {synth_tcl} no longer matches '{pattern}'")
    script = work / "synth_hierarchy.tcl"
    script.write_text(text)
    return script


def roll_up(modules, name, areas, macros, memo):
    if name in memo:
        return memo[name]
    cells = 0
    area = 0.0
    srams = 0
    for cell_type, count in modules[name]["num_cells_by_type"].items():
        cell_type = cell_type.lstrip("\\")
        if cell_type in modules:
            sub_cells, sub_area, sub_srams = roll_up(modules, cell_type, areas, macros, memo)
            cells += count * sub_cells
            area += count * sub_area
            srams += count * sub_srams
        elif cell_type in macros:
            srams += count
        elif cell_type in areas:
            cells += count
            area += count * areas[cell_type]
        else:
            sys.exit(f"[unit_size] FAIL: no area for {cell_type}")
    memo[name] = (cells, area, srams)
    return memo[name]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="frozen flat netlist (1_synth.v)")
    parser.add_argument("work", help="folder for the hierarchical synthesis")
    args = parser.parse_args()

    work = Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    areas = liberty_areas(os.environ["LIB_SLOW"])
    macros = set(os.environ["MACROS"].split())

    # Count the frozen netlist by cell type
    say(f"reading {args.netlist}")
    frozen = flat_cells(args.netlist)
    unknown = sorted(set(frozen) - set(areas) - macros)
    if unknown:
        sys.exit(f"[unit_size] FAIL: no area for {', '.join(unknown)}")
    frozen_cells = sum(count for cell, count in frozen.items() if cell not in macros)
    frozen_area = sum(count * areas[cell] for cell, count in frozen.items() if cell not in macros)
    frozen_flops = sum(count for cell, count in frozen.items() if re.search(r"__s?df", cell))
    say(f"frozen netlist: {frozen_cells} standard cells, {frozen_area:.0f} um2, {frozen_flops} flip-flops")

    # Synthesize the same RTL with the same script, keeping the unit modules
    script = hierarchical_script("flow/synth.tcl", work)
    say(f"synthesizing without flattening, log {work / 'synth_hierarchy.log'}")
    environment = dict(os.environ, FLOW_DIR=str(work))
    with open(work / "synth_hierarchy.log", "w") as log:
        if subprocess.run(["yosys", "-c", str(script)], stdout=log, stderr=subprocess.STDOUT,
                          env=environment).returncode:
            sys.exit(f"[unit_size] FAIL: hierarchical synthesis, see {work / 'synth_hierarchy.log'}")
    modules = {name.lstrip("\\"): data for name, data in
               json.loads((work / "hierarchy.json").read_text())["modules"].items()}

    # Roll each unit up over its submodules
    memo = {}
    rows = []
    for label, instance, module, plan in UNITS:
        found = [name for name in modules if name.startswith(module) and name.endswith(f"$ncm.{instance}")]
        if len(found) != 1:
            sys.exit(f"[unit_size] FAIL: instance {instance} of {module} not found in the hierarchical synthesis")
        rows.append((label, module, f"{plan:,}") + roll_up(modules, found[0], areas, macros, memo))
    total_cells, total_area, total_srams = roll_up(modules, "ncm", areas, macros, memo)
    rows.append(("Top level", "ncm", "", total_cells - sum(row[3] for row in rows),
                 total_area - sum(row[4] for row in rows), total_srams - sum(row[5] for row in rows)))
    say(f"hierarchical synthesis: {total_cells} standard cells, {total_area:.0f} um2")

    # Print the table in reStructuredText
    rows = [(label, f"``{module}``", plan, f"{cells:,}", f"{area:,.0f}", f"{100 * area / total_area:.1f}%", str(srams))
            for label, module, plan, cells, area, srams in rows]
    rows.append(("Hierarchical synthesis", "", "38,000", f"{total_cells:,}", f"{total_area:,.0f}", "100.0%",
                 str(total_srams)))
    rows.append(("Frozen netlist, flat", "", "", f"{frozen_cells:,}", f"{frozen_area:,.0f}", "",
                 str(sum(frozen[macro] for macro in macros))))
    print(".. list-table::")
    print("   :header-rows: 1")
    print()
    header = ("Unit", "Module", "Cells (plan)", "Cells", "Area (um2)", "Share of area", "SRAMs")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            print(f"   {'*' if index == 0 else ' '} - {cell}".rstrip())

if __name__ == "__main__":
    main()
