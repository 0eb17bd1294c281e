#!/usr/bin/env python3
"""Sequential equivalence of a unit against a reference commit"""
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
CLOCK_GATE_MODEL = "tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv"

parser = argparse.ArgumentParser()
parser.add_argument("--unit", required=True, help="name in the progress lines")
parser.add_argument("--top", required=True, help="module of the unit")
parser.add_argument("--reference", required=True, help="commit of the reference RTL")
parser.add_argument("--files", required=True, nargs="+", help="RTL files of the unit and its submodules")
parser.add_argument("--added", nargs="+", default=[], help="RTL files that only the new unit has, read unchanged")
parser.add_argument("--param", action="append", default=[], help="NAME=VALUE for both tops")
parser.add_argument("--blackbox", action="append", default=[], help="macro stub FILE:INSTANCE, read as a black box")
parser.add_argument("--observe", action="append", default=[],
                    help="NAME of a reference wire to compare, or NAME=EXPRESSION for a wire added after --anchor")
parser.add_argument("--anchor", default="", help="line of the reference after which observed wires are added")
parser.add_argument("--damage", nargs=3, metavar=("FILE", "OLD", "NEW"), help="edit of the new RTL that must fail")
parser.add_argument("--latches", type=int, required=True, help="clock gate latches in the unit")
parser.add_argument("--timeout", type=int, default=600)
parser.add_argument("--out", required=True)
options = parser.parse_args()
tag = f"[equiv {options.unit}]"


def progress(text):
    print(f"{tag} {text}", flush=True)


def not_proved(reason):
    print(f"{tag} NOT PROVED: {reason}", flush=True)
    sys.exit(1)


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout, cwd=options.out)
        except subprocess.TimeoutExpired:
            return None
    return result.returncode


# Take the reference RTL from git
out = os.path.abspath(options.out)
options.out = out
os.makedirs(out, exist_ok=True)
if shutil.which("git") is None:
    not_proved("git is not installed")
for tool in ("yosys", "yosys-abc"):
    if shutil.which(tool) is None:
        not_proved(f"{tool} is not installed")
check = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "-q", f"{options.reference}^{{commit}}"],
                       capture_output=True, text=True)
if check.returncode != 0:
    not_proved(f"commit {options.reference} is not in this repository")
progress(f"reference {options.reference}, {len(options.files)} files of {options.top}")

reference_text = {}
for name in options.files:
    shown = subprocess.run(["git", "-C", ROOT, "show", f"{options.reference}:{name}"], capture_output=True, text=True)
    if shown.returncode != 0:
        not_proved(f"git show {options.reference}:{name} failed: {shown.stderr.strip()}")
    reference_text[name] = shown.stdout

# Rename every module of the reference with the suffix _ref
modules = []
for text in reference_text.values():
    modules += re.findall(r"^\s*module\s+(\w+)", text, re.M)
if options.top not in modules:
    not_proved(f"no module {options.top} in the reference files")
pattern = re.compile(r"\b(" + "|".join(map(re.escape, modules)) + r")\b")
gold_top = options.top + "_ref"
os.makedirs(os.path.join(out, "reference"), exist_ok=True)
os.makedirs(os.path.join(out, "new"), exist_ok=True)
gold_files = []
for name, text in reference_text.items():
    text = pattern.sub(lambda match: match.group(1) + "_ref", text)
    added = [item.split("=", 1) for item in options.observe if "=" in item]
    if added and os.path.basename(name) == options.top + ".sv":
        if text.count(options.anchor) != 1:
            not_proved(f"the anchor {options.anchor.strip()!r} is not found once in the reference {name}")
        wires = "".join(f"  logic {wire};\n  assign {wire} = {expression};\n"
                        for wire, expression in added)
        text = text.replace(options.anchor, options.anchor + wires)
    path = os.path.join(out, "reference", os.path.basename(name))
    open(path, "w").write(text)
    gold_files.append(path)
progress(f"reference modules renamed: {', '.join(module + '_ref' for module in modules)}")

# Copy the new RTL, with the damage if asked for
gate_files = []
for name in options.files:
    text = open(os.path.join(ROOT, name)).read()
    if options.damage and os.path.basename(name) == options.damage[0]:
        old, new = options.damage[1:]
        if text.count(old) != 1:
            not_proved(f"the damage {old!r} is not found once in {name}")
        text = text.replace(old, new)
        progress(f"damage in {name}: {old.strip()!r} becomes {new.strip()!r}")
    path = os.path.join(out, "new", os.path.basename(name))
    open(path, "w").write(text)
    gate_files.append(path)
for name in options.added:
    if not os.path.isfile(os.path.join(ROOT, name)):
        not_proved(f"{name} is missing")
    path = os.path.join(out, "new", os.path.basename(name))
    shutil.copyfile(os.path.join(ROOT, name), path)
    gate_files.append(path)
    progress(f"{name} is read into the new copy only")

# Build the miter
# Both copies are flattened, every flip-flop and every clock gate latch becomes an output, and each black-box macro
# is cut out so that its read data is one shared input and its inputs are compared. The select after the exposure
# fails if a wire that a flip-flop drives is left out.
progress("building the miter in yosys")
stubs = [item.split(":")[0] for item in options.blackbox]
instances = [item.split(":")[1] for item in options.blackbox]
params = " ".join(f"-G {item}" for item in options.param)
script = []
for stub in stubs:
    script.append(f"read_verilog -sv -lib {os.path.join(ROOT, stub)}")
script.append(f"read_slang --top {gold_top} --top {options.top} {params} {os.path.join(ROOT, CLOCK_GATE_MODEL)} "
              + " ".join(gold_files + gate_files))
script.append("proc")
for item in options.observe:
    script.append(f"expose {gold_top}/w:{item.split('=')[0]}")
script.append(f"flatten {gold_top} {options.top}")
script.append("memory_map")
script.append("opt_clean")
for module in (gold_top, options.top):
    script.append(f"select -assert-none {module}/t:$mem* {module}/t:$memrd* {module}/t:$memwr*")
    script.append(f"select -assert-count {options.latches} {module}/t:$dlatch")
    script.append(f"expose -dff {module}")
    script.append(f"expose {module}/w:*enable_latched")
    for instance in instances:
        script.append(f"expose -evert {module}/c:{instance}")
    script.append(f"select -assert-none {module}/t:$*dff* %co:+[Q] {module}/w:* %i {module}/o:* %d")
script.append(f"tee -q -o ports.txt portlist {gold_top}")
script.append(f"miter -equiv -make_outputs -flatten {gold_top} {options.top} miter")
script.append("hierarchy -top miter")
script.append("check -assert")
script.append("write_rtlil miter.il")
open(os.path.join(out, "miter.ys"), "w").write("\n".join(script) + "\n")
code = run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], os.path.join(out, "miter.out"))
if code != 0:
    errors = [line.strip() for line in open(os.path.join(out, "miter.log")) if "ERROR" in line]
    not_proved(f"yosys failed building the miter: {errors[0] if errors else 'see ' + out + '/miter.log'}")

# Read the compared signals, which are the reference's outputs after the exposure
inputs = []
compared = []
for line in open(os.path.join(out, "ports.txt")):
    found = re.match(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*$", line)
    if not found:
        if line.strip() and not line.startswith("module"):
            not_proved(f"unparsed line in ports.txt: {line.rstrip()}")
        continue
    direction, high, low, name = found.groups()
    width = int(high) - int(low) + 1 if high is not None else 1
    (inputs if direction == "input" else compared).append((name, width))
if not inputs or not compared:
    not_proved("the miter has no inputs or no compared signals")
progress(f"{len(compared)} signals compared ({sum(width for _, width in compared)} bits), {len(inputs)} shared inputs")


def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


# Give each compared signal an output that is high while the copies differ
lines = ["// Written by tests/equiv/sync/unit_equiv.py", "module equiv_top ("]
ports = [f"  input [{width - 1}:0] {escaped('in_' + name)}" for name, width in inputs]
ports += [f"  output differ_{index}" for index in range(len(compared))]
lines.append(",\n".join(ports))
lines.append(");")
for index, (name, width) in enumerate(compared):
    lines.append(f"  wire [{width - 1}:0] gold_{index};")
    lines.append(f"  wire [{width - 1}:0] gate_{index};")
lines.append("  wire trigger;")
connections = [f"    .{escaped('in_' + name)}({escaped('in_' + name)})" for name, _ in inputs]
for index, (name, _) in enumerate(compared):
    connections.append(f"    .{escaped('gold_' + name)}(gold_{index})")
    connections.append(f"    .{escaped('gate_' + name)}(gate_{index})")
connections.append("    .trigger(trigger)")
lines.append("  miter u_miter (")
lines.append(",\n".join(connections))
lines.append("  );")
for index, (name, _) in enumerate(compared):
    lines.append(f"  assign differ_{index} = gold_{index} != gate_{index};  // {name}")
lines.append("endmodule")
open(os.path.join(out, "equiv_top.v"), "w").write("\n".join(lines) + "\n")

# Map the miter to an AIG with every register at zero in both copies
# clk2fflogic models the clock gate latches and every clock edge, so one AIG frame is one step of the clock input.
# Undefined values read as zero in both copies, because an undefined bit of the RTL (a training bit past the end of
# the sequence, the latch model's data while CLK is high) must be the same in two syntheses of the same line.
script = [
    "read_rtlil miter.il",
    "read_verilog equiv_top.v",
    "hierarchy -top equiv_top",
    "flatten",
    "clk2fflogic",
    "techmap",
    "setundef -zero",
    "select -assert-none t:$anyseq t:$anyconst",
    "opt_clean",
    "setundef -zero -init",
    "opt -fast",
    "aigmap",
    "write_aiger -zinit -map miter.aim miter.aig",
]
open(os.path.join(out, "aig.ys"), "w").write("\n".join(script) + "\n")
code = run(["yosys", "-q", "-l", "aig.log", "-s", "aig.ys"], os.path.join(out, "aig.out"))
if code != 0:
    errors = [line.strip() for line in open(os.path.join(out, "aig.log")) if "ERROR" in line]
    not_proved(f"yosys failed writing the AIG: {errors[0] if errors else 'see ' + out + '/aig.log'}")
# Output k of the AIG is differ_k, and the map leaves out an output that is tied to a constant
with open(os.path.join(out, "miter.aig"), "rb") as handle:
    header = handle.readline().split()
if len(header) < 6 or header[0] != b"aig" or int(header[4]) != len(compared):
    not_proved(f"the AIG header {b' '.join(header).decode()} does not give {len(compared)} outputs")
for line in open(os.path.join(out, "miter.aim")):
    fields = line.split()
    if fields[0] == "output" and fields[3] != f"differ_{fields[1]}":
        not_proved(f"AIG output {fields[1]} is {fields[3]}, not differ_{fields[1]}")
outputs = {index: name for index, (name, _) in enumerate(compared)}

# Prove every output constant zero with ABC's sequential equivalence engine
progress(f"proving with ABC dprove (time-out {options.timeout} s)")
code = run(["yosys-abc", "-c", "read_aiger miter.aig; print_stats; dprove -v; write_cex -n cex.txt"],
           os.path.join(out, "dprove.log"), timeout=options.timeout)
if code is None:
    not_proved(f"dprove did not end within {options.timeout} s")
log = open(os.path.join(out, "dprove.log")).read()
elapsed = re.findall(r"Networks are \w+ ?\w*\.\s+Time =\s+(\S+) sec", log)
if code == 0 and "Networks are equivalent" in log:
    progress(f"every compared signal is equal in every step ({elapsed[-1] if elapsed else '?'} s in dprove)")
    print(f"{tag} PROVED", flush=True)
    sys.exit(0)
# Simulation reports a difference in capitals, the SAT engines in lower case
if code == 0 and re.search(r"Networks are not equivalent", log, re.I):
    asserted = re.findall(r"Output (\d+) of miter \S+ was asserted in frame (\d+)", log)
    if not asserted:
        not_proved(f"dprove found the networks different but named no output, see {out}/dprove.log")
    detail = ", ".join(f"{outputs[int(output)]} differs in step {frame}" for output, frame in asserted)
    print(f"{tag} FAIL: counterexample, {detail} (trace in {out}/cex.txt)", flush=True)
    sys.exit(1)
not_proved(f"dprove was undecided (exit {code}), see {out}/dprove.log")
