#!/usr/bin/env python3
# Scheduler miter generator

import argparse
import json
import os
import subprocess
import sys

# Registers of the new unit that the reference does not have, each with the invariant that ties it to the state
INVARIANTS = {
    "work_select": "u_new.work_select == (32'd1 << u_new.work_entry)",
}

# Clock gate latches hold the enable, not unit state, and the job gate's enable differs by design
SKIPPED = ("enable_latched",)

FF_TYPES = ("$dff", "$adff", "$aldff", "$sdff", "$dffe", "$adffe", "$aldffe", "$sdffe", "$sdffce", "$dffsr",
            "$dffsre", "$ff", "$dlatch", "$adlatch", "$dlatchsr")


def fail(reason):
    print(f"[equiv sched] NOT PROVED: {reason}")
    sys.exit(1)


# Elaborate one copy of the unit, flattened, and write it as JSON
def elaborate(out, name, top, files, models):
    script = os.path.join(out, f"{name}_list.ys")
    netlist = os.path.join(out, f"{name}.json")
    with open(script, "w") as handle:
        handle.write(f"read_verilog -formal {models['macro']}\n")
        handle.write(f"read_verilog -sv {models['gate']}\n")
        handle.write(f"read_slang --top {top} {' '.join(files)}\n")
        handle.write("proc -norom\nmemory_map\nflatten\nopt_clean\n")
        handle.write(f"write_json {netlist}\n")
    log = os.path.join(out, f"{name}_list.log")
    with open(log, "w") as handle:
        if subprocess.run(["yosys", "-q", "-s", script], stdout=handle, stderr=subprocess.STDOUT).returncode != 0:
            fail(f"yosys could not elaborate the {name} unit, see {log}")
    return json.load(open(netlist))["modules"][top]


# Find every wire whose bits are all register outputs
def registers(module, name):
    owner = {}
    for cell in module["cells"].values():
        if cell["type"] in FF_TYPES:
            for bit in cell["connections"]["Q"]:
                owner[bit] = cell
    named = set()
    covered = set()
    for wire, info in module["netnames"].items():
        if info.get("hide_name") or any(skip in wire for skip in SKIPPED):
            continue
        bits = [bit for bit in info["bits"] if isinstance(bit, int)]
        if bits and len(bits) == len(info["bits"]) and all(bit in owner for bit in bits):
            named.add(wire)
            covered.update(bits)
    for bit, cell in owner.items():
        latch = cell["type"].endswith("latch")
        if bit not in covered and not latch:
            fail(f"a register bit of the {name} unit has no name to compare")
    return named


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--ref", required=True)
    parser.add_argument("--new", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--macro", required=True)
    parser.add_argument("--gate", required=True)
    args = parser.parse_args()
    models = {"macro": args.macro, "gate": args.gate}

    new_files = [os.path.join(args.new, f"{stem}.sv") for stem in
                 ("ncm_sched", "ncm_sched_divide", "ncm_sched_rank", "ncm_sync_bit", "ncm_clock_gate", "ncm_sram_256x32",
                  "ncm_late_select")]
    ref_files = [os.path.join(args.ref, f"{stem}_ref.sv") for stem in
                 ("ncm_sched", "ncm_sched_divide", "ncm_sched_rank", "ncm_sync_bit", "ncm_clock_gate", "ncm_sram_256x32")]
    new = elaborate(args.out, "new", "ncm_sched", new_files, models)
    ref = elaborate(args.out, "ref", "ncm_sched_ref", ref_files, models)

    # Pair the registers by name
    new_registers = registers(new, "new")
    ref_registers = registers(ref, "reference")
    missing = sorted(ref_registers - new_registers)
    if missing:
        fail(f"registers of the reference without a counterpart: {', '.join(missing)}")
    extra = sorted(new_registers - ref_registers)
    unknown = [wire for wire in extra if wire not in INVARIANTS]
    if unknown:
        fail(f"new registers without an invariant: {', '.join(unknown)}")
    shared = sorted(new_registers & ref_registers)

    # Ports of the unit
    ports = new["ports"]
    if sorted(ports) != sorted(ref["ports"]):
        fail("the ports of the two units differ")
    inputs = [port for port, info in ports.items() if info["direction"] == "input"]
    outputs = [port for port, info in ports.items() if info["direction"] == "output"]

    def width(port):
        bits = len(ports[port]["bits"])
        return f"[{bits - 1}:0] " if bits > 1 else ""

    lines = ["// Scheduler miter, written by tests/equiv/sched/miter.py", "module sched_miter ("]
    lines.append(",\n".join(f"  input logic {width(port)}{port}" for port in inputs))
    lines.append(");\n")
    for port in outputs:
        lines.append(f"  logic {width(port)}{port}_new;")
        lines.append(f"  logic {width(port)}{port}_ref;")
    lines.append("  logic first;\n")
    for copy, module in (("new", "ncm_sched"), ("ref", "ncm_sched_ref")):
        connections = [f"    .{port} ({port})" for port in inputs] + [f"    .{port} ({port}_{copy})" for port in outputs]
        lines.append(f"  {module} u_{copy} (\n" + ",\n".join(connections) + "\n  );\n")
    lines.append("  start_marker u_start (\n    .first (first)\n  );\n")

    # Start both copies from one state, with the clock low so that the gate latches follow their enables
    lines.append("  // Start from one state")
    lines.append("  always_comb begin")
    lines.append("    if (first) begin")
    lines.append("      assume (!clk);")
    for wire in shared:
        lines.append(f"      assume (u_new.{wire} == u_ref.{wire});")
    for wire in extra:
        lines.append(f"      assume ({INVARIANTS[wire]});")
    lines.append("    end")
    lines.append("  end\n")

    # The history macro is cut out: both copies read one value, and their accesses must be equal
    lines.append("  // Share the history read data")
    lines.append("  always_comb begin")
    lines.append("    assume (u_new.u_hist.dout0 == u_ref.u_hist.dout0);")
    lines.append("  end\n")

    lines.append("  // Compare every output and register in every step")
    lines.append("  always_comb begin")
    for port in outputs:
        lines.append(f"    assert ({port}_new == {port}_ref);")
    for wire in shared:
        lines.append(f"    assert (u_new.{wire} == u_ref.{wire});")
    for wire in extra:
        lines.append(f"    assert ({INVARIANTS[wire]});")
    lines.append("    assert (u_new.u_hist.cs == u_ref.u_hist.cs);")
    lines.append("    assert (!u_new.u_hist.cs || (u_new.u_hist.we == u_ref.u_hist.we && u_new.u_hist.addr == u_ref.u_hist.addr));")
    lines.append("    assert (!u_new.u_hist.cs || !u_new.u_hist.we || (u_new.u_hist.wdata == u_ref.u_hist.wdata"
                 " && u_new.u_hist.wmask == u_ref.u_hist.wmask));")
    lines.append("  end\n")
    lines.append("endmodule")
    with open(os.path.join(args.out, "sched_miter.sv"), "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"[equiv sched] miter compares {len(outputs)} outputs and {len(shared)} register names, "
          f"with {len(extra)} new register(s) held to an invariant ({', '.join(extra) or 'none'})")


if __name__ == "__main__":
    main()
