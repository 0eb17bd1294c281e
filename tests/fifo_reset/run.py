#!/usr/bin/env python3
# Sample FIFO core reset cases

import argparse
import collections
import concurrent.futures
import os
import random
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["ncm_sync_bit.sv", "ncm_reset_sync.sv", "ncm_rxlev_fifo.sv"]
KINDS = ["running", "stopped before the fall", "stops in the reset", "stops and restarts in the reset",
         "stops after the release"]
LATE_STAGES = ["none", "u_rf_rst", "u_rf_clr", "u_core_clr", "u_core_rst"]
LENGTHS = [160000, 173333, 400000]

parser = argparse.ArgumentParser()
parser.add_argument("rtl", help="folder with the FIFO and synchronizer sources")
parser.add_argument("work", help="folder for the build and the case logs")
parser.add_argument("--cases", type=int, default=400)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
options = parser.parse_args()
log_dir = os.path.join(options.work, "cases")
os.makedirs(log_dir, exist_ok=True)
started = time.time()


def finish(passed, message):
    print(f"[fifo_reset] {'PASS' if passed else 'FAIL'}: {message}")
    sys.exit(0 if passed else 1)


# Compile
binary = os.path.join(options.work, "tb_fifo_reset.vvp")
if os.path.exists(binary):
    os.remove(binary)
sources = [os.path.join(options.rtl, name) for name in SOURCES]
missing = [path for path in sources if not os.path.isfile(path)]
if missing:
    finish(False, f"missing {' '.join(missing)}")
print(f"[fifo_reset] compiling with Icarus from {options.rtl}")
result = subprocess.run(["iverilog", "-g2012", "-s", "tb_fifo_reset", "-o", binary] + sources
                        + [os.path.join(HERE, "tb_fifo_reset.sv")],
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
if result.returncode or not os.path.exists(binary):
    print(result.stdout.rstrip())
    finish(False, "the testbench did not compile")


# Draw the cases, all times in ps
def restart_after(release, earliest, draw):
    while True:
        if draw.random() < 0.5:
            start = release + draw.randint(-130000, 130000)
        else:
            start = release + draw.randint(130000, 1000000)
        if start > earliest:
            return start


draw = random.Random(options.seed)
cases = []
for number in range(options.cases):
    kind = draw.choice(KINDS)
    fall = 1000000 + draw.randint(0, 400000)
    length = draw.choice(LENGTHS)
    release = fall + length
    settings = {"core_phase": draw.randint(0, 13332), "rf_phase": draw.randint(0, 38460), "fall": fall,
                "length": length}

    # Stop rf_clk low and restart it at a random phase
    if kind == "stopped before the fall":
        stop = fall - draw.randint(1000, 300000)
        settings.update(rf_stop=stop, rf_start=restart_after(release, stop + 1000, draw))
    elif kind == "stops in the reset":
        stop = fall + draw.randint(0, length)
        settings.update(rf_stop=stop, rf_start=restart_after(release, stop + 1000, draw))
    elif kind == "stops and restarts in the reset":
        stop = fall + draw.randint(0, length - 20000)
        settings.update(rf_stop=stop, rf_start=draw.randint(stop + 1000, release - 1))
    elif kind == "stops after the release":
        stop = release + draw.randint(0, 200000)
        settings.update(rf_stop=stop, rf_start=stop + draw.randint(1000, 600000))

    if "rf_stop" in settings:
        settings["idle"] = draw.choice([0, 200000])
    settings["late"] = draw.choice(LATE_STAGES)
    settings["tear"] = draw.randint(0, 3)
    cases.append((number, kind, [f"+{key}={value}" for key, value in settings.items()]))


# Run one case and read its RESULT line
def run_case(case):
    number, kind, plusargs = case
    log = os.path.join(log_dir, f"case_{number:04d}.log")
    try:
        output = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=60).stdout
    except subprocess.TimeoutExpired:
        output = "ERROR simulation timed out\n"
    with open(log, "w") as file:
        file.write(f"vvp -n {binary} {' '.join(plusargs)}\n{output}")
    lines = output.splitlines()
    result = next((line for line in lines if line.startswith("RESULT ")), None)
    fields = dict(item.split("=", 1) for item in result.split()[2:]) if result else {}
    errors = [line for line in lines if line.startswith("ERROR")]
    passed = result is not None and result.split()[1] == "PASS" and not errors
    return number, kind, plusargs, passed, fields, errors, log


print(f"[fifo_reset] running {len(cases)} cases, seed {options.seed}, {options.jobs} at a time")
outcomes = []
failed = 0
with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
    for outcome in pool.map(run_case, cases):
        outcomes.append(outcome)
        number, kind, plusargs, passed, fields, errors, log = outcome
        if not passed:
            failed += 1
            if failed <= 5:
                reason = errors[0] if errors else "no RESULT line"
                print(f"[fifo_reset] case {number} ({kind}) failed: {reason}")
                print(f"[fifo_reset]   log {log}")
        if len(outcomes) % 50 == 0 or len(outcomes) == len(cases):
            print(f"[fifo_reset] {len(outcomes)}/{len(cases)} cases, {failed} failed")

# Tabulate dropped samples by rf_clk case
drops = collections.defaultdict(collections.Counter)
failures = collections.Counter()
for number, kind, plusargs, passed, fields, errors, log in outcomes:
    dropped = fields.get("dropped", "none")
    drops[kind]["no push" if dropped in ("-1", "none") else f"drop {dropped}"] += 1
    failures[kind] += not passed
columns = sorted({value for counter in drops.values() for value in counter}, key=lambda value: (value == "no push", value))
print()
print(f"{'rf_clk':34s}{'cases':>7s}{'failed':>8s}" + "".join(f"{value:>9s}" for value in columns))
for kind in KINDS:
    if kind in drops:
        print(f"{kind:34s}{sum(drops[kind].values()):7d}{failures[kind]:8d}"
              + "".join(f"{drops[kind][value]:9d}" for value in columns))
print()

# Summarize the failing checks and what the cases reached
checks = collections.Counter()
for number, kind, plusargs, passed, fields, errors, log in outcomes:
    for key, value in fields.items():
        if key not in ("errors", "dropped", "pushes", "samples", "pops_in_reset", "gray_at_fall", "torn"):
            checks[key] += 1
for check, count in sorted(checks.items()):
    print(f"[fifo_reset] {check} failed in {count} cases")
torn = sum(fields.get("torn") == "1" for number, kind, plusargs, passed, fields, errors, log in outcomes)
popped = sum(fields.get("pops_in_reset", "0") != "0" for number, kind, plusargs, passed, fields, errors, log in outcomes)
print(f"[fifo_reset] {torn} cases tore a pointer bit, {popped} cases popped words in reset")
print(f"[fifo_reset] run time {time.time() - started:.1f} s")

if not outcomes:
    finish(False, "no case ran")
missing = sum(not fields for number, kind, plusargs, passed, fields, errors, log in outcomes)
if failed:
    finish(False, f"{failed} of {len(outcomes)} cases failed, {missing} without a RESULT line")
finish(True, f"{len(outcomes)} cases")
