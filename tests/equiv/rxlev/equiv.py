#!/usr/bin/env python3
# RXLEV sequential equivalence
import argparse
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
TOP = "ncm_rxlev"
SHARED = ["rtl/ncm_sync_bit.sv", "rtl/ncm_reset_sync.sv", "rtl/ncm_clock_gate.sv"]
GATE_MODEL = "tests/unit/models/sky130_fd_sc_hd__sdlclkp_1.sv"

# The deliberate fault of --damage: the dwell gate stays shut for a window result, so the AGC result is lost
DAMAGE = ("rtl/ncm_rxlev_dwell_enable.sv", "                  db_valid || meas_done || seq_strobe;",
          "                  meas_done || seq_strobe;")

parser = argparse.ArgumentParser()
parser.add_argument("--reference", required=True, help="commit of the reference RTL")
parser.add_argument("--out", required=True)
parser.add_argument("--damage", action="store_true")
parser.add_argument("--depth", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
options = parser.parse_args()
out = os.path.abspath(options.out)


def say(text):
    print(f"[equiv rxlev] {text}", flush=True)


def not_proved(reason):
    say(f"NOT PROVED: {reason}")
    sys.exit(1)


def run(command, log, timeout=None):
    with open(log, "w") as handle:
        try:
            return subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=out, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            return None


def unit_files(names):
    return SHARED + sorted(name for name in names if re.fullmatch(r"rtl/ncm_rxlev(_\w+)?\.sv", name))


# Check the tools and the reference commit
for tool in ("git", "yosys", "sby", "z3"):
    if shutil.which(tool) is None:
        not_proved(f"{tool} is not on PATH")
found = subprocess.run(["git", "-C", ROOT, "rev-parse", "--verify", "-q", f"{options.reference}^{{commit}}"],
                       capture_output=True, text=True)
if found.returncode != 0:
    not_proved(f"commit {options.reference} is not in this repository")
shutil.rmtree(out, ignore_errors=True)
os.makedirs(os.path.join(out, "reference"))
os.makedirs(os.path.join(out, "new"))

# Take the reference unit from git and rename its modules with the suffix _ref
listed = subprocess.run(["git", "-C", ROOT, "ls-tree", "--name-only", options.reference, "rtl/"],
                        capture_output=True, text=True)
if listed.returncode != 0:
    not_proved(f"git ls-tree {options.reference} rtl/ failed: {listed.stderr.strip()}")
reference = {}
for name in unit_files(listed.stdout.split()):
    shown = subprocess.run(["git", "-C", ROOT, "show", f"{options.reference}:{name}"], capture_output=True, text=True)
    if shown.returncode != 0:
        not_proved(f"git show {options.reference}:{name} failed: {shown.stderr.strip()}")
    reference[name] = shown.stdout
modules = [module for text in reference.values() for module in re.findall(r"^module\s+(\w+)", text, re.M)]
if TOP not in modules:
    not_proved(f"no module {TOP} at {options.reference}")
renamed = re.compile(r"\b(" + "|".join(modules) + r")\b")
reference_paths = []
for name, text in reference.items():
    path = os.path.join(out, "reference", os.path.basename(name))
    open(path, "w").write(renamed.sub(r"\1_ref", text))
    reference_paths.append(path)
say(f"reference {options.reference}: {len(reference)} files, modules renamed {', '.join(m + '_ref' for m in modules)}")

# Copy the new unit, with the deliberate fault when asked
new_names = unit_files(os.path.join("rtl", name) for name in os.listdir(os.path.join(ROOT, "rtl")))
new_paths = []
for name in new_names:
    text = open(os.path.join(ROOT, name)).read()
    if options.damage and name == DAMAGE[0]:
        if text.count(DAMAGE[1]) != 1:
            not_proved(f"the damage text is not found once in {name}")
        text = text.replace(DAMAGE[1], DAMAGE[2])
        say(f"damage: {name} drops db_valid from the dwell gate's enable")
    path = os.path.join(out, "new", os.path.basename(name))
    open(path, "w").write(text)
    new_paths.append(path)
if options.damage and DAMAGE[0] not in new_names:
    not_proved(f"no {DAMAGE[0]} to damage")
say(f"new unit: {' '.join(os.path.basename(name) for name in new_names)}")

# Flatten both units, make every flip-flop and clock gate latch an output, and pair them by name
# The clock gates keep the latch model of the unit tests, so a gate passes an edge exactly when its latch is open.
say("building the miter in yosys")
gold = TOP + "_ref"
script = [f"read_slang --top {gold} --top {TOP} {os.path.join(ROOT, GATE_MODEL)} "
          + " ".join(reference_paths + new_paths),
          "proc",
          f"flatten {gold} {TOP}",
          "memory_map",
          "opt_clean"]
for module in (gold, TOP):
    script += [f"select -assert-none {module}/t:$mem*",
               f"select -assert-none {module}/t:$dlatch {module}/w:*enable_latched %ci1:+$dlatch[Q] %d",
               f"expose -dff {module}",
               f"expose {module}/w:*enable_latched"]
script += [f"miter -equiv -make_outputs -flatten {gold} {TOP} miter",
           "hierarchy -top miter",
           "check -assert",
           "tee -q -o ports.txt portlist miter",
           "write_rtlil miter.il"]
open(os.path.join(out, "miter.ys"), "w").write("\n".join(script) + "\n")
if run(["yosys", "-q", "-l", "miter.log", "-s", "miter.ys"], os.path.join(out, "miter.out")) != 0:
    errors = [line.strip() for line in open(os.path.join(out, "miter.log")) if "ERROR" in line]
    not_proved(f"yosys could not build the miter: {errors[0] if errors else 'see ' + out + '/miter.log'}")

# Read the ports of the miter
inputs = []
pairs = []
for line in open(os.path.join(out, "ports.txt")):
    fields = re.fullmatch(r"\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+)\s*", line)
    if not fields:
        if line.strip() and not line.startswith("module miter"):
            not_proved(f"unparsed line in ports.txt: {line.rstrip()}")
        continue
    direction, high, low, name = fields.groups()
    width = int(high) - int(low) + 1 if high else 1
    if direction == "input":
        inputs.append((name, width))
    elif name.startswith("gold_"):
        pairs.append((name[5:], width))
if not inputs or not pairs:
    not_proved("the miter has no inputs or nothing to compare")
say(f"{len(pairs)} signals compared ({sum(width for _, width in pairs)} bits: every output, flip-flop and gate latch), "
    f"{len(inputs)} shared inputs")


# Equal at the first step, from any state, and equal at every later step
def escaped(name):
    return name if re.fullmatch(r"[A-Za-z_]\w*", name) else "\\" + name + " "


lines = ["module equiv_top ("]
lines.append(",\n".join(f"  input [{width - 1}:0] {escaped(name)}" for name, width in inputs))
lines.append(");")
for index, (name, width) in enumerate(pairs):
    lines.append(f"  wire [{width - 1}:0] gold_{index};")
    lines.append(f"  wire [{width - 1}:0] gate_{index};")
lines.append("  wire trigger;")
ports = [f"    .{escaped(name)}({escaped(name)})" for name, _ in inputs]
for index, (name, _) in enumerate(pairs):
    ports.append(f"    .{escaped('gold_' + name)}(gold_{index})")
    ports.append(f"    .{escaped('gate_' + name)}(gate_{index})")
ports.append("    .trigger(trigger)")
lines += ["  miter u_miter (", ",\n".join(ports), "  );", "  always @* begin"]
for index, (name, _) in enumerate(pairs):
    lines.append(f"    if ($initstate) assume (gold_{index} == gate_{index});")
    lines.append(f"    assert (gold_{index} == gate_{index});")
lines += ["  end", "endmodule"]
open(os.path.join(out, "equiv_top.v"), "w").write("\n".join(lines) + "\n")
assert_lines = {}
for number, line in enumerate(open(os.path.join(out, "equiv_top.v")), 1):
    compared = re.search(r"assert \(gold_(\d+) ==", line)
    if compared:
        assert_lines[number] = pairs[int(compared.group(1))][0]

# Prove with SBY on z3 at one thread
sby = f"""[options]
mode prove
depth {options.depth}
multiclock on
timeout {options.timeout}

[engines]
smtbmc z3

[script]
read_rtlil miter.il
read_verilog -formal equiv_top.v
prep -top equiv_top

[files]
{out}/miter.il
{out}/equiv_top.v
"""
open(os.path.join(out, "equiv.sby"), "w").write(sby)
say(f"proving with SBY (smtbmc z3, k-induction depth {options.depth}, time-out {options.timeout} s)")
code = run(["sby", "-f", "equiv.sby"], os.path.join(out, "sby.log"), timeout=options.timeout + 30)
if code is None:
    not_proved(f"SBY did not end within {options.timeout + 30} s")
log = open(os.path.join(out, "sby.log")).read()
status = re.findall(r"DONE \((\w+), rc=(\d+)\)", log)
result = status[-1][0] if status else "no result"
elapsed = re.findall(r"Elapsed clock time \[H:MM:SS \(secs\)\]: \S+ \((\d+)\)", log)
if code == 0 and result == "PASS" and "successful proof by k-induction" in log:
    say(f"base case and induction pass ({elapsed[-1] if elapsed else '?'} s)")
    say("PROVED")
    sys.exit(0)
if result == "FAIL":
    failed = sorted(set(assert_lines.get(int(number), f"line {number}")
                        for number in re.findall(r"Assert failed in equiv_top: equiv_top\.v:(\d+)", log)))
    trace = re.findall(r"Writing trace to VCD file: (\S+)", log)
    if not failed:
        not_proved(f"SBY failed without a named assertion, see {out}/sby.log")
    if "returned FAIL for basecase" not in log:
        not_proved(f"SBY failed outside the base case, see {out}/sby.log")
    step = re.findall(r"failed assertion .* step (\d+)", log)
    say(f"FAIL: counterexample from equal states, {', '.join(failed[:8])} differ at step {step[0] if step else '?'}"
        + (f" (trace {os.path.join(out, 'equiv', trace[-1])})" if trace else ""))
    sys.exit(1)
not_proved(f"SBY ended with {result} (exit {code}), see {out}/sby.log")
