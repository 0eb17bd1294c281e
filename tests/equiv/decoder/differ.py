#!/usr/bin/env python3
"""List the miter's compared signals that differ in the first step where any does, from a counterexample trace"""
import re
import sys


def main():
    names = {}
    values = {}
    time = None
    differ = {}
    scopes = []
    for line in open(sys.argv[1]):
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scopes.append(fields[2])
        elif fields[0] == "$upscope":
            scopes.pop()
        elif fields[0] == "$var":
            # Dotted port names of the miter arrive as nested scopes
            inner = scopes[scopes.index("u_miter") + 1:] if "u_miter" in scopes else []
            name = ".".join(inner + [fields[4]])
            if re.match(r"(gold|gate)_", name):
                names[name] = fields[3]
        elif fields[0].startswith("#"):
            if time is not None:
                differ[time] = check(names, values)
            time = int(fields[0][1:])
        elif fields[0][0] in "01xz" and len(fields) == 1:
            values[fields[0][1:]] = fields[0][0]
        elif fields[0][0] == "b" and len(fields) == 2:
            values[fields[1]] = fields[0][1:]
    if time is not None:
        differ[time] = check(names, values)
    # The trace writer gives each solver step ten time units
    for number in sorted(differ):
        if differ[number]:
            print(f"step {number // 10}: {' '.join(differ[number])}")
            return
    print("no compared signal differs")


def check(names, values):
    found = []
    for name, code in names.items():
        if name.startswith("gold_"):
            partner = names.get("gate_" + name[5:])
            if partner is not None and values.get(code, "").lstrip("0") != values.get(partner, "").lstrip("0"):
                found.append(name[5:])
    return sorted(found)


if __name__ == "__main__":
    main()
