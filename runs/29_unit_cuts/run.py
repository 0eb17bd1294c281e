#!/usr/bin/env python3
"""Isolated synthesis and timing of three adder cuts"""
import os
import re
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
LIB = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                   "sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
PERIOD = 11.111
DELAY_PS = 8900


def run(command, log):
    with open(log, "w") as handle:
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    if result.returncode != 0:
        sys.exit(f"[cuts] FAIL: {' '.join(command)} exited {result.returncode}, see {log}")


# Synthesize with the flow's mapping steps and time every register input at ss without wires
def time_case(out, name, top, files, groups):
    netlist = os.path.join(out, f"{name}.v")
    script = os.path.join(out, f"{name}.ys")
    with open(script, "w") as handle:
        handle.write(f"read_liberty -lib {LIB}\n")
        handle.write(f"read_slang --top {top} {' '.join(files)}\n")
        handle.write(f"hierarchy -check -top {top}\n")
        handle.write(f"synth -top {top} -flatten -noabc -extra-map +/choices/kogge-stone.v\n")
        handle.write("opt -fast -purge\n")
        handle.write(f"dfflibmap -liberty {LIB}\n")
        handle.write(f"abc -liberty {LIB} -D {DELAY_PS}\n")
        handle.write("opt_clean -purge\n")
        handle.write(f"write_verilog -noattr {netlist}\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, f"{name}.yosys.log"))

    report = os.path.join(out, f"{name}.end.rpt")
    tcl = os.path.join(out, f"{name}.sta.tcl")
    with open(tcl, "w") as handle:
        handle.write(f"read_liberty {LIB}\nread_verilog {netlist}\nlink_design {top}\n")
        handle.write(f"create_clock -period {PERIOD} [get_ports clk]\n")
        handle.write("report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 "
                     f"-format end -digits 3 > {report}\n")
    run(["sta", "-no_init", "-exit", tcl], os.path.join(out, f"{name}.sta.log"))

    # Name each flip-flop by the net on its Q pin
    text = open(netlist).read()
    q_net = {}
    for cell, body in re.findall(r"sky130_fd_sc_hd__\w*df\w*\s+(\S+)\s*\((.*?)\);", text, re.S):
        found = re.search(r"\.Q\(([^)]*)\)", body)
        if not found:
            sys.exit(f"[cuts] FAIL: {netlist}: flip-flop {cell} without a Q pin")
        q_net[cell.strip("\\ ")] = found.group(1).strip()

    worst = {}
    for line in open(report):
        if "/D " not in line:
            continue
        fields = line.split()
        if len(fields) < 5 or not fields[0].endswith("/D"):
            sys.exit(f"[cuts] FAIL: {report}: unexpected line: {line.rstrip()}")
        cell = fields[0][:-2]
        net = q_net.get(cell)
        if net is None:
            sys.exit(f"[cuts] FAIL: {report}: {cell} is not a flip-flop of the netlist")
        arrival = float(fields[3])
        slack = float(fields[4])
        for group in groups:
            if net.startswith(group):
                if group not in worst or slack < worst[group][1]:
                    worst[group] = (arrival, slack)
    for group in groups:
        if group not in worst:
            sys.exit(f"[cuts] FAIL: {name}: no timed register input in group {group}")
        arrival, slack = worst[group]
        print(f"[cuts] {name:22s} {group:14s} arrival {arrival:7.3f} ns  slack {slack:7.3f} ns at {PERIOD} ns")
    return worst


# Prove that two forms of a module give the same outputs for all inputs
def prove_equal(out, name, gold, gold_top, gate, gate_top):
    script = os.path.join(out, f"{name}.equal.ys")
    with open(script, "w") as handle:
        handle.write(f"read_slang --top {gold_top} {gold}\nrename {gold_top} gold\ndesign -stash gold\n")
        handle.write(f"read_slang --top {gate_top} {gate}\nrename {gate_top} gate\ndesign -stash gate\n")
        handle.write("design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n")
        handle.write("miter -equiv -flatten -make_outputs gold gate miter\nhierarchy -top miter\n")
        handle.write("sat -verify -prove trigger 0 -show-ports miter\n")
    run(["yosys", "-q", "-s", script], os.path.join(out, f"{name}.equal.log"))
    print(f"[cuts] {name}: equal outputs for all inputs (SAT)")


def main():
    out = sys.argv[1] if len(sys.argv) > 1 else os.path.join(ROOT, "build", "unit_cuts")
    os.makedirs(out, exist_ok=True)
    rtl = os.path.join(ROOT, "rtl")

    # Decoder add-compare-select, release 2.0 and the compare beside the sums
    before = time_case(out, "decoder_acs_2_0", "decoder_acs_top",
                       [os.path.join(rtl, "ncm_decoder_acs.sv"), os.path.join(HERE, "decoder_acs_top.sv")],
                       ["metric_q", "decision_q"])
    after = time_case(out, "decoder_acs_cut", "decoder_acs_top",
                      [os.path.join(HERE, "decoder_acs_cut.sv"), os.path.join(HERE, "decoder_acs_top.sv")],
                      ["metric_q", "decision_q"])
    prove_equal(out, "decoder_acs", os.path.join(rtl, "ncm_decoder_acs.sv"), "ncm_decoder_acs",
                os.path.join(HERE, "decoder_acs_cut.sv"), "ncm_decoder_acs")

    # Drop one carry-in of the cut, which breaks ties, and the proof must fail
    cut = open(os.path.join(HERE, "decoder_acs_cut.sv")).read()
    damaged = cut.replace("(~metric_zero[10:0] & branch_one[10:0]), 1'b1};", "(~metric_zero[10:0] & branch_one[10:0]), 1'b0};")
    if damaged == cut:
        sys.exit("[cuts] FAIL: the carry-in to damage was not found in decoder_acs_cut.sv")
    damaged_file = os.path.join(out, "decoder_acs_damaged.sv")
    open(damaged_file, "w").write(damaged)
    try:
        prove_equal(out, "decoder_acs_damaged", os.path.join(rtl, "ncm_decoder_acs.sv"), "ncm_decoder_acs",
                    damaged_file, "ncm_decoder_acs")
    except SystemExit:
        if "proof did fail" not in open(os.path.join(out, "decoder_acs_damaged.equal.log")).read():
            sys.exit("[cuts] FAIL: the proof of the damaged cut ended without a counterexample")
        print("[cuts] decoder_acs_damaged: the proof fails on a cut without one carry-in, as it must")
    else:
        sys.exit("[cuts] FAIL: the proof passed on a damaged cut")

    # Window sum, carry-select blocks against a plain addition
    sums = time_case(out, "window_sum", "window_sum_top", [os.path.join(HERE, "window_sum.sv")],
                     ["power_blocks", "power_plain"])

    # Equalizer add-compare-select, its carry-select adder against a plain addition
    original = open(os.path.join(rtl, "ncm_mlse_acs.sv")).read()
    plain = original.replace("difference = split_add(sum2, carry2);", "difference = sum2 + carry2;")
    if plain == original:
        sys.exit("[cuts] FAIL: the equalizer's difference adder was not found in rtl/ncm_mlse_acs.sv")
    plain_file = os.path.join(out, "ncm_mlse_acs_plain.sv")
    open(plain_file, "w").write(plain)
    eq_before = time_case(out, "equalizer_acs_2_0", "ncm_mlse_acs", [os.path.join(rtl, "ncm_mlse_acs.sv")], ["metric"])
    eq_after = time_case(out, "equalizer_acs_plain", "ncm_mlse_acs", [plain_file], ["metric"])

    print(f"[cuts] decoder add-compare-select: {before['metric_q'][0] - after['metric_q'][0]:+.3f} ns earlier")
    print(f"[cuts] window sum: {sums['power_blocks'][0] - sums['power_plain'][0]:+.3f} ns earlier")
    print(f"[cuts] equalizer add-compare-select: {eq_before['metric'][0] - eq_after['metric'][0]:+.3f} ns earlier")
    print("[cuts] PASS")


if __name__ == "__main__":
    main()
