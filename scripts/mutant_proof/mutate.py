#!/usr/bin/env python3
# RXLEV mutants for the equivalence proof

import sys

# Each mutant is a list of edits that must each match exactly once
MUTANTS = {
    # Mutant 93: bit 1 of the window count is cleared while idle without a start
    "hold": [
        ("              meas_ok   <= 1'b0;\n"
         "            end\n"
         "          end\n"
         "        end\n\n"
         "        SETTLE: begin\n",
         "              meas_ok   <= 1'b0;\n"
         "            end\n"
         "          end else begin\n"
         "            windows_left[1] <= 1'b0;\n"
         "          end\n"
         "        end\n\n"
         "        SETTLE: begin\n"),
    ],
    # Bit 1 of the window count is loaded as 0 at a start, which changes the number of windows
    "load": [
        ("            windows_left  <= cfg_windows;\n",
         "            windows_left  <= {1'b0, cfg_windows[0]};\n"),
    ],
}


def main():
    if len(sys.argv) != 4 or sys.argv[1] not in MUTANTS:
        sys.exit(f"usage: mutate.py {{{','.join(MUTANTS)}}} SOURCE OUTPUT")
    name, source, output = sys.argv[1:]
    text = open(source).read()

    # Rename the module so that both copies can stand in one design
    edits = [("module ncm_rxlev (\n", "module ncm_rxlev_mutant (\n")] + MUTANTS[name]
    for old, new in edits:
        count = text.count(old)
        if count != 1:
            sys.exit(f"mutate.py: FAIL, {count} matches in {source} for {old.splitlines()[0].strip()!r}")
        text = text.replace(old, new)

    with open(output, "w") as handle:
        handle.write(text)
    print(f"mutate.py: mutant '{name}' written to {output}")


if __name__ == "__main__":
    main()
