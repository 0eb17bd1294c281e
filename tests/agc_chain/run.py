#!/usr/bin/env python3
# AGC gain latency chain sweep

import argparse
import collections
import concurrent.futures
import csv
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
SOURCES = ["ncm_sync_bit.sv", "ncm_reset_sync.sv", "ncm_clock_gate.sv", "ncm_rxlev_fifo.sv", "ncm_rxlev_power.sv",
           "ncm_rxlev.sv"]
GATE_MODEL = os.path.join(HERE, "..", "unit", "models", "sky130_fd_sc_hd__sdlclkp_1.sv")
RF_PERIOD_PS = 38461
DELAYS_PS = [2000, 15400]
STAGES = ["write", "stage1", "stage2", "pop", "squares", "energy", "sum", "lead", "lookup", "gain"]

# Edge of each stage after the first synchronizer stage: the squares take the FIFO word at the edge that pops it, so
# the chain from the first stage to the gain word is eight edges long
CHAIN = {"stage2": 1, "pop": 2, "squares": 2, "energy": 3, "sum": 4, "lead": 5, "lookup": 6, "gain": 7}

parser = argparse.ArgumentParser()
parser.add_argument("rtl", help="folder with the RXLEV sources")
parser.add_argument("work", help="folder for the build, the logs and the table of runs")
parser.add_argument("--period", type=float, action="append", help="core_clk period in ns (11.111 and 13.333 unless given)")
parser.add_argument("--step-ps", type=int, default=50, help="rf_clk phase step")
parser.add_argument("--offset-ps", type=int, default=7, help="first rf_clk phase, off the grid where edges coincide")
parser.add_argument("--late-ps", type=int, default=1000,
                    help="first stage resolves late when its edge is this close after the write edge (0: no late sweep)")
parser.add_argument("--limit", type=int, default=12)
parser.add_argument("--jobs", type=int, default=2, choices=[1, 2])
parser.add_argument("--break", dest="broken", choices=["period", "stage", "read"],
                    help="period: hand the testbench a period 1 ns off; stage: add a third synchronizer flop; "
                         "read: put the FIFO read register back")
options = parser.parse_args()
periods_ps = [round(period * 1000) for period in (options.period or [11.111, 13.333])]
os.makedirs(options.work, exist_ok=True)
started = time.time()


def say(text):
    print(f"[agc_chain] {text}", flush=True)


def finish(passed, message):
    say(f"{'PASS' if passed else 'FAIL'}: {message}")
    sys.exit(0 if passed else 1)


# Copy the sources and any other RXLEV submodule, with a third flop in every synchronizer when asked
rtl = os.path.join(options.work, "rtl")
shutil.rmtree(rtl, ignore_errors=True)
os.makedirs(rtl)
SOURCES += sorted(set(name for name in os.listdir(options.rtl) if re.fullmatch(r"ncm_rxlev_\w+\.sv", name)) - set(SOURCES))
for name in SOURCES:
    source = os.path.join(options.rtl, name)
    if not os.path.isfile(source):
        finish(False, f"missing {source}")
    shutil.copy(source, rtl)
if options.broken == "stage":
    path = os.path.join(rtl, "ncm_sync_bit.sv")
    text = open(path).read()
    changed = text.replace("  logic stage1;\n", "  logic stage1;\n  logic stage0;\n")
    changed = changed.replace("    stage1 <= d;\n", "    stage0 <= d;\n    stage1 <= stage0;\n")
    if changed.count("stage0") != 3:
        finish(False, "could not add the third synchronizer flop")
    open(path, "w").write(changed)
    say("break: every ncm_sync_bit has a third flop, so the chain takes a cycle more")
if options.broken == "read":
    path = os.path.join(rtl, "ncm_rxlev_fifo.sv")
    text = open(path).read()
    wires = ("  assign sample_valid = rst_n && pop;\n"
             "  assign sample_i     = storage[read_bin[1:0]][11:0];\n"
             "  assign sample_q     = storage[read_bin[1:0]][23:12];\n")
    register = ("  always_ff @(posedge clk or negedge rst_n) begin\n"
                "    if (!rst_n) sample_valid <= 1'b0;\n"
                "    else sample_valid <= pop;\n"
                "  end\n"
                "  always_ff @(posedge clk) begin\n"
                "    if (pop) begin\n"
                "      sample_i <= storage[read_bin[1:0]][11:0];\n"
                "      sample_q <= storage[read_bin[1:0]][23:12];\n"
                "    end\n"
                "  end\n")
    if text.count(wires) != 1:
        finish(False, "could not find the FIFO outputs to register")
    open(path, "w").write(text.replace(wires, register))
    say("break: the FIFO read register is back, so the squares take the sample an edge after the pop")

# Compile
binary = os.path.join(options.work, "tb_agc_chain.vvp")
if os.path.exists(binary):
    os.remove(binary)
say(f"compiling with Icarus from {options.rtl}")
result = subprocess.run(["iverilog", "-g2012", "-s", "tb_agc_chain", "-o", binary]
                        + [os.path.join(rtl, name) for name in SOURCES]
                        + [GATE_MODEL, os.path.join(HERE, "tb_agc_chain.sv")],
                        stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
with open(os.path.join(options.work, "compile.log"), "w") as file:
    file.write(result.stdout)
if result.returncode or not os.path.exists(binary):
    print(result.stdout.rstrip())
    finish(False, "the testbench did not compile")

# List the runs: every period, both ends of the input window, the phase sweep, then the late first stage
runs = []
for period in periods_ps:
    for delay in DELAYS_PS:
        for late in [0] + ([options.late_ps] if options.late_ps > 0 else []):
            for phase in range(options.offset_ps, period, options.step_ps):
                runs.append((period, delay, late, phase))


# Run one case and read its CHAIN and RESULT lines
def run_case(case):
    period, delay, late, phase = case
    handed = period + 1000 if options.broken == "period" else period
    plusargs = [f"+period_ps={handed}", f"+rf_delay_ps={delay}", f"+phase_ps={phase}", f"+late_ps={late}"]
    try:
        output = subprocess.run(["vvp", "-n", binary] + plusargs, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                text=True, timeout=60).stdout
    except subprocess.TimeoutExpired:
        output = "ERROR simulation timed out\n"
    chain = next((line for line in output.splitlines() if line.startswith("CHAIN ")), None)
    fields = {key: int(value) for key, value in re.findall(r"(\w+)=(-?\d+)", chain)} if chain else {}
    problems = [line for line in output.splitlines() if line.startswith("ERROR")]
    if not re.search(r"^RESULT PASS", output, re.M):
        problems.append("no RESULT PASS line")
    if fields:
        problems += check_chain(period, late, fields)
    return case, fields, problems, output


# Hold a run to the documented chain and to the clocks that were asked for
def check_chain(period, late, fields):
    problems = []
    if fields["core_spacing_ps"] != period:
        problems.append(f"core_clk edges {fields['core_spacing_ps']} ps apart, {period} ps asked for")
    if fields["rf_spacing_ps"] != RF_PERIOD_PS:
        problems.append(f"rf_clk edges {fields['rf_spacing_ps']} ps apart, {RF_PERIOD_PS} ps expected")
    first = fields["write"] + 1 + fields["late"]
    if fields["stage1"] != first:
        problems.append(f"first stage on edge {fields['stage1']}, expected {first}")
    for stage, offset in CHAIN.items():
        if fields[stage] != fields["stage1"] + offset:
            problems.append(f"{stage} on edge {fields[stage]}, expected {fields['stage1'] + offset} "
                            f"({offset} after the first stage)")
            break
    return problems


say(f"{len(runs)} runs: core_clk {', '.join(f'{period / 1000:.3f}' for period in periods_ps)} ns, samples "
    f"{' and '.join(f'{delay / 1000:.1f}' for delay in DELAYS_PS)} ns after rf_clk, phase step {options.step_ps} ps, "
    f"late first stage within {options.late_ps} ps, {options.jobs} at a time")
outcomes = []
failed = 0
with concurrent.futures.ThreadPoolExecutor(options.jobs) as pool:
    for case, fields, problems, output in pool.map(run_case, runs):
        outcomes.append((case, fields, problems))
        if problems:
            failed += 1
            if failed <= 5:
                period, delay, late, phase = case
                log = os.path.join(options.work, f"failed_{period}_{delay}_{late}_{phase}.log")
                with open(log, "w") as file:
                    file.write(output)
                say(f"run at {period} ps, {delay} ps, late {late} ps, phase {phase} ps failed: {problems[0]}")
                say(f"  log {log}")
        if len(outcomes) % 250 == 0 or len(outcomes) == len(runs):
            say(f"{len(outcomes)}/{len(runs)} runs, {failed} failed")

# Keep every run in a table
table = os.path.join(options.work, "chain.csv")
with open(table, "w", newline="") as file:
    writer = csv.writer(file)
    writer.writerow(["period_ps", "rf_delay_ps", "late_ps", "phase_ps", "wait_ps", "phi_ps", "late"] + STAGES + ["problem"])
    for (period, delay, late, phase), fields, problems in outcomes:
        writer.writerow([period, delay, late, phase] + [fields.get(key, "") for key in ["wait_ps", "phi_ps", "late"] + STAGES]
                        + [problems[0] if problems else ""])
say(f"table of runs in {table}")

# Summarize each case by its worst phase
groups = collections.defaultdict(list)
for (period, delay, late, phase), fields, problems in outcomes:
    if fields and not problems:
        groups[(period, delay, late)].append(fields)
print()
print(f"{'core_clk':>9s}{'sample':>8s}{'late':>6s}{'runs':>6s}{'min':>5s}{'max':>5s}  {'worst phi (ns)':16s}"
      + "".join(f"{stage:>8s}" for stage in STAGES))
worst = collections.defaultdict(int)
for key in sorted(groups):
    period, delay, late = key
    rows = groups[key]
    latencies = [row["gain"] for row in rows]
    high = max(latencies)
    worst_rows = [row for row in rows if row["gain"] == high]
    spread = f"{min(row['phi_ps'] for row in worst_rows) / 1000:.2f} to {max(row['phi_ps'] for row in worst_rows) / 1000:.2f}"
    worst[period] = max(worst[period], high)
    print(f"{period / 1000:9.3f}{delay / 1000:8.1f}{late:6d}{len(rows):6d}{min(latencies):5d}{high:5d}  {spread:16s}"
          + "".join(f"{worst_rows[0][stage]:8d}" for stage in STAGES))
print()
say(f"run time {time.time() - started:.1f} s")

if not outcomes:
    finish(False, "no run")
if failed:
    finish(False, f"{failed} of {len(outcomes)} runs failed their checks")
over = [period for period in periods_ps if worst[period] > options.limit]
best = {period: min(row["gain"] for key, rows in groups.items() if key[0] == period for row in rows)
        for period in periods_ps if any(key[0] == period for key in groups)}
for period in periods_ps:
    say(f"core_clk {period / 1000:.3f} ns: gain word at most {worst[period]} (at best {best.get(period, '-')}) core "
        f"cycles after the last sample, limit {options.limit}")
if over:
    finish(False, "over the limit at " + ", ".join(f"{period / 1000:.3f} ns" for period in over))
finish(True, f"{len(outcomes)} runs within {options.limit} core cycles")
