#!/usr/bin/env python3
# Sync read-count mutants for the equivalence proof

import sys

# Reload value of the count at a search start, for each mutant
MUTANTS = {
    # Mutant 103 of release 2.0: read_left loses its reset
    "hold": "12'd2048",
    # A search start loads one read too few
    "load": "12'd2047",
}

REQUEST = "  assign rd_req      = (state == SCAN || state == REFILL) && read_left != 12'd0 && outstanding < 3'd4;\n"

COPIES = """  logic [11:0] read_left_held;
  logic [11:0] read_left_free;
  logic        rd_req_held;
  logic        rd_req_free;

  assign rd_req_held = (state == SCAN || state == REFILL) && read_left_held != 12'd0 && outstanding < 3'd4;
  assign rd_req_free = (state == SCAN || state == REFILL) && read_left_free != 12'd0 && outstanding < 3'd4;
"""

# Two readings of a lost reset: the register holds while rst_n is low, or it keeps clocking its next state
SHADOW_ANCHOR = "  // Window register\n"

SHADOW = """  always_ff @(posedge control_clk) begin
    if (rst_n) begin
      if (rd_req_held && rd_gnt) begin
        read_left_held <= read_left_held - 12'd1;
      end
      if (state == IDLE && sync_start) begin
        read_left_held <= START_LOAD;
      end else if (pass_start) begin
        read_left_held <= 12'd64;
      end
    end
  end

  always_ff @(posedge control_clk) begin
    if (rd_req_free && rd_gnt) begin
      read_left_free <= read_left_free - 12'd1;
    end
    if (state == IDLE && sync_start) begin
      read_left_free <= START_LOAD;
    end else if (pass_start) begin
      read_left_free <= 12'd64;
    end
  end

  logic first;
  logic differed;
  logic scanning;

  assign scanning = state == SCAN || state == REFILL;

  start_marker u_start (
    .first (first)
  );

  // Start from any state in which the copies agree during a pass
  always_comb begin
    if (first) begin
      assume (!scanning || (read_left_held == read_left && read_left_free == read_left));
      assume (!differed);
    end
  end

  // Remember a difference in the count
  always_ff @(posedge clk) begin
    if (read_left_held != read_left || read_left_free != read_left) begin
      differed <= 1'b1;
    end
  end

  // The count is read only through rd_req, and only in SCAN and REFILL
  always_comb begin
    assert (rd_req_held == rd_req);
    assert (rd_req_free == rd_req);
    assert (!scanning || (read_left_held == read_left && read_left_free == read_left));
  end

  // Show counts that differ and a later read that they govern
  always_comb begin
    cover (read_left_held != read_left);
    cover (read_left_free != read_left);
    cover (differed && rd_req && rd_gnt);
  end

"""


def edit(text, old, new, source):
    count = text.count(old)
    if count != 1:
        sys.exit(f"read_mutant.py: FAIL, {count} matches in {source} for {old.splitlines()[0].strip()!r}")
    return text.replace(old, new)


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: read_mutant.py {{{','.join(MUTANTS)}}} SOURCE OUTPUT")
    name, source, output = sys.argv[1:]
    text = open(source).read()

    # Put both mutant copies of the count and the checks into sync
    text = edit(text, REQUEST, REQUEST + COPIES, source)
    text = edit(text, SHADOW_ANCHOR, SHADOW.replace("START_LOAD", MUTANTS[name]) + SHADOW_ANCHOR, source)
    with open(output, "w") as handle:
        handle.write(text)
    print(f"read_mutant.py: mutant '{name}' written to {output}")


if __name__ == "__main__":
    main()
