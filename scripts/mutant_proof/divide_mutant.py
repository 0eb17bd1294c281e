#!/usr/bin/env python3
# Scheduler divider mutants for the equivalence proof

import sys

# Each mutant is a list of edits that must each match exactly once
MUTANTS = {
    # Mutant 7 of release 2.0: bit 0 of the step count is set while idle, so an idle count of 0 becomes 1
    "hold": [
        ("    end else begin\n"
         "      done <= 1'b0;\n"
         "    end\n",
         "    end else begin\n"
         "      done <= 1'b0;\n"
         "      steps_left <= {steps_left[2:1], 1'b1};\n"
         "    end\n"),
    ],
    # A start loads 7 steps, which changes the quotient
    "load": [
        ("      steps_left    <= 3'd6;\n",
         "      steps_left    <= 3'd7;\n"),
    ],
}

# The mutant divider stands beside the original on the same clock and inputs, and its outputs are compared
# whenever the scheduler could read them
SHADOW_ANCHOR = "  // Result tables, averaging pass and period counters on a gated clock\n"

SHADOW = """  logic       divide_done_mutant;
  logic [5:0] average_mutant;

  ncm_sched_divide_mutant u_divide_mutant (
    .clk     (table_clk),
    .rst_n   (rst_n),
    .start   (divide_start),
    .sum     (level_sum),
    .count   (average_count),
    .done    (divide_done_mutant),
    .average (average_mutant)
  );

`define SAME(path) (u_divide.path == u_divide_mutant.path)
  logic divider_same;
  logic first;
  logic differed;

  assign divider_same = `SAME(divisor) && `SAME(remainder) && `SAME(numerator_low) && `SAME(quotient)
                     && `SAME(steps_left) && `SAME(empty) && `SAME(done)
                     && (u_divide.steps_left != 3'd0 || u_divide.done);

  start_marker u_start (
    .first (first)
  );

  // Start from any state in which the copies agree during a division
  always_comb begin
    if (first) begin
      assume (state != AVERAGE_DIVIDE || divider_same);
      assume (!differed);
    end
  end

  // Remember a difference in the step count
  always_ff @(posedge clk) begin
    if (u_divide.steps_left != u_divide_mutant.steps_left) begin
      differed <= 1'b1;
    end
  end

  // Every reader of done and average is qualified by AVERAGE_DIVIDE
  always_comb begin
    assert (state != AVERAGE_DIVIDE || (divide_done == divide_done_mutant && average == average_mutant));
    assert (state != AVERAGE_DIVIDE || divider_same);
  end

  // Show a step count that differs and a later division that is read
  always_comb begin
    cover (u_divide.steps_left != u_divide_mutant.steps_left);
    cover (differed && state == AVERAGE_DIVIDE && divide_done);
  end

"""


def edit(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"divide_mutant.py: FAIL, {count} matches in {source} for {old.splitlines()[0].strip()!r}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: divide_mutant.py {{{','.join(MUTANTS)}}} RTL_DIR OUTPUT_DIR")
    name, rtl, output = sys.argv[1:]

    # Rename the mutant divider so that both copies can stand in one design
    source = f"{rtl}/ncm_sched_divide.sv"
    text = open(source).read()
    text = edit(text, "module ncm_sched_divide (\n", "module ncm_sched_divide_mutant (\n", source)
    for old, new in MUTANTS[name]:
        text = edit(text, old, new, source)
    with open(f"{output}/ncm_sched_divide_{name}.sv", "w") as handle:
        handle.write(text)

    # Put the mutant divider and the checks into the scheduler
    source = f"{rtl}/ncm_sched.sv"
    text = open(source).read()
    text = edit(text, SHADOW_ANCHOR, SHADOW + SHADOW_ANCHOR, source)
    with open(f"{output}/ncm_sched_shadow.sv", "w") as handle:
        handle.write(text)
    print(f"divide_mutant.py: mutant '{name}' written to {output}/ncm_sched_divide_{name}.sv, "
          f"scheduler with both dividers to {output}/ncm_sched_shadow.sv")


if __name__ == "__main__":
    main()
