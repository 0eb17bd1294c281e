#!/usr/bin/env python3
# Workload activity of a stage netlist

import argparse
import hashlib
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

HERE = Path(__file__).resolve().parent
WORKLOAD = "+test=workload"


def say(text):
    print(f"[power_estimate] {text}", flush=True)


def fail(text):
    print(f"[power_estimate] FAIL: {text}", flush=True)
    sys.exit(1)


def need(path):
    path = Path(path)
    if not path.is_file():
        fail(f"missing file {path}")
    return path.resolve()


parser = argparse.ArgumentParser()
parser.add_argument("netlist", help="flat netlist of the stage database")
parser.add_argument("work", help="folder for the model, the SAIF file and the net activity")
parser.add_argument("--design", default="design.json", help="design description with the bench")
parser.add_argument("--threads", type=int, default=1, help="compile jobs")
options = parser.parse_args()
work = Path(options.work).resolve()
work.mkdir(parents=True, exist_ok=True)
started = time.time()

# Read the bench from the design description
design = json.loads(need(options.design).read_text())
bench = design.get("bench", {})
# Run the workload at the first clock's period, as sign-off does
period = design["clocks"][0]["period_ns"]
if WORKLOAD not in bench.get("plusargs", []):
    fail(f"{options.design} lists no {WORKLOAD} run")
bench_files = [need(name) for name in bench.get("files", [])]
for folder in bench.get("data", []):
    if not Path(folder).is_dir():
        fail(f"missing bench data folder {folder}")
if not bench_files or "top" not in bench:
    fail(f"{options.design} names no bench top or files")
instances = []
for path in bench_files:
    instances += re.findall(rf"^\s*{re.escape(design['top'])}\s+(\w+)\s*\(", path.read_text(), re.M)
if len(instances) != 1:
    fail(f"the bench instantiates {design['top']} {len(instances)} times, expected once")
scope = [bench["top"], instances[0]]

# Find the tools and the kit's models
for tool in ("verilator", "make", "g++"):
    if shutil.which(tool) is None:
        fail(f"{tool} is not on PATH")
kit = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref"
cells = [need(kit / "sky130_fd_sc_hd/verilog/primitives.v"), need(kit / "sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v")]
netlist = need(options.netlist)

# Copy the SRAM models with their access messages off, which would print a line at every read and write
models = work / "models"
models.mkdir(exist_ok=True)
sram_models = []
for macro in design.get("macros", []):
    text = need(kit / f"sky130_sram_macros/verilog/{macro}.v").read_text()
    line = re.compile(r"^(\s*parameter VERBOSE = )1( ;.*)$", re.M)
    if len(line.findall(text)) != 1:
        fail(f"the VERBOSE parameter of {macro} is not where it was expected")
    copy = models / f"{macro}.v"
    copy.write_text(line.sub(r"\g<1>0\g<2>", text))
    sram_models.append(copy)
if not sram_models:
    fail(f"{options.design} lists no SRAM macros")

# Make every net of the netlist readable by the activity counter
# Verilator's own trace is not used, because with this bench it stops with an internal error in V3Localize.
config = work / "public.vlt"
config.write_text(f'`verilator_config\npublic_flat_rd -module "{design["top"]}" -var "*"\n')

# Build the model, unless the same file contents built it before
# Unknowns read as 0, the start state of registers without reset included, so that every run repeats exactly.
binary = work / "model" / "Vbench"
sources = [config] + cells + sram_models + [netlist] + bench_files + [HERE / "activity_main.cpp"]
timescale = bench.get("timescale", "1ns/1ps")
flags = ["--cc", "--exe", "--build", "--timing", "-DFUNCTIONAL", "-DUNIT_DELAY=",
         "--x-assign", "0", "--x-initial", "0", "--timescale", timescale, "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "--top-module", bench["top"], "--prefix", "Vbench", "-j", str(options.threads), "--output-split", "20000",
         "--output-split-cfuncs", "2000", "-MAKEFLAGS", "OPT_FAST=-O1 OPT_SLOW=-O1 OPT_GLOBAL=-O1", "-o", "Vbench"]
command = ["verilator", *flags, "--Mdir", str(work / "model"), *map(str, sources)]
digest = hashlib.sha256(" ".join(flags).encode())
for path in sources:
    digest.update(f"{path.name} {hashlib.sha256(path.read_bytes()).hexdigest()}\n".encode())
stamp = work / "model.sha256"
if binary.is_file() and stamp.is_file() and stamp.read_text().strip() == digest.hexdigest():
    say(f"model in {work / 'model'} is up to date")
else:
    say(f"building the model of {netlist.name} with Verilator on {options.threads} jobs")
    stamp.unlink(missing_ok=True)
    with open(work / "build.log", "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT)
    if result.returncode or not binary.is_file():
        lines = (work / "build.log").read_text().splitlines()
        print("\n".join([line for line in lines if "%Error" in line][:20] or lines[-20:]))
        fail(f"the model did not build, see {work / 'build.log'}")
    stamp.write_text(digest.hexdigest() + "\n")
    say(f"model built in {time.time() - started:.0f} s")

# Run the workload
saif = work / "workload.saif"
saif.unlink(missing_ok=True)
say(f"running {bench['top']} {WORKLOAD} at {period} ns")
begun = time.time()
with open(work / "workload.log", "w") as log:
    result = subprocess.run([str(binary), WORKLOAD, f"+saif={saif}", f"+scope={'.'.join(scope)}", f"+period_ns={period}"],
                            stdout=log, stderr=subprocess.STDOUT)
output = (work / "workload.log").read_text()
for line in output.splitlines():
    if line.startswith(("FIGURE", "BENCH", "progress", "counting", "FAIL")) or "time slots" in line:
        say(f"bench: {line}")
if result.returncode or "BENCH PASS" not in output.splitlines() or not saif.is_file():
    fail(f"the workload run did not pass (exit {result.returncode}), see {work / 'workload.log'}")
say(f"workload ran in {time.time() - begun:.0f} s")


# Read the SAIF file back
def tokens(text):
    for found in re.finditer(r"\(|\)|(?:\\.|[^\s()\\])+", text):
        yield found.group(0)


def parse(text):
    stack = [[]]
    for token in tokens(text):
        if token == "(":
            stack.append([])
        elif token == ")":
            if len(stack) < 2:
                fail(f"{saif}: unbalanced parentheses")
            item = stack.pop()
            stack[-1].append(item)
        else:
            stack[-1].append(token)
    if len(stack) != 1 or len(stack[0]) != 1 or not isinstance(stack[0][0], list):
        fail(f"{saif}: not one SAIFILE form")
    return stack[0][0]


tree = parse(re.sub(r"^\s*//.*$", "", saif.read_text(), flags=re.M))
header = {item[0]: item[1:] for item in tree if isinstance(item, list) and item and isinstance(item[0], str)}
units = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}
found = re.fullmatch(r"(\d+)(\w+)", "".join(header.get("TIMESCALE", [])))
if not found or found.group(2) not in units or not header.get("DURATION"):
    fail(f"{saif}: no TIMESCALE or DURATION")
tick = int(found.group(1)) * units[found.group(2)]
duration = int(header["DURATION"][0])
if duration <= 0:
    fail(f"{saif}: empty run")


def find_scope(node, path):
    if not path:
        return node
    for item in node:
        if isinstance(item, list) and len(item) > 1 and item[0] == "INSTANCE" and item[1] == path[0]:
            return find_scope(item, path[1:])
    return None


top = find_scope(tree, scope)
if top is None:
    fail(f"{saif}: no scope {'.'.join(scope)}")
nets = {}
for item in top:
    if not (isinstance(item, list) and item and item[0] == "NET"):
        continue
    for entry in item[1:]:
        if not isinstance(entry, list) or len(entry) < 2 or not isinstance(entry[0], str):
            fail(f"{saif}: cannot read a net entry {str(entry)[:80]}")
        counts = {}
        for field in entry[1:]:
            if not (isinstance(field, list) and len(field) == 2 and re.fullmatch(r"\d+", field[1])):
                fail(f"{saif}: cannot read the counts of {entry[0]}")
            counts[field[0]] = int(field[1])
        if any(key not in counts for key in ("T0", "T1", "TC")):
            fail(f"{saif}: {entry[0]} lacks T0, T1 or TC")
        name = re.sub(r"\\(.)", r"\1", entry[0])
        value = (counts["TC"] / (duration * tick), counts["T1"] / duration)
        if name in nets and nets[name] != value:
            fail(f"{saif}: two nets read as {name}")
        nets[name] = value
if not nets:
    fail(f"{saif}: no nets under {'.'.join(scope)}")

# Write the net activity for OpenROAD
with open(work / "nets.tsv", "w") as table:
    table.write("net\ttoggles_per_s\thigh\n")
    for name, (rate, high) in sorted(nets.items()):
        table.write(f"{name}\t{rate:.6g}\t{high:.6g}\n")
summary = {"workload_ns": duration * tick * 1e9, "nets": len(nets),
           "toggling_nets": sum(1 for rate, _ in nets.values() if rate > 0),
           "figures": dict(re.findall(r"^FIGURE (\w+) (\S+)$", output, re.M))}
(work / "workload.json").write_text(json.dumps(summary, indent=1) + "\n")
say(f"{len(nets):,} nets counted over {summary['workload_ns'] / 1e3:,.1f} us, {summary['toggling_nets']:,} of them toggle")
say(f"wrote {work / 'nets.tsv'} in {time.time() - started:.0f} s")
