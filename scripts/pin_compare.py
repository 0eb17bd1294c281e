#!/usr/bin/env python3
# Abstract pin comparison

import argparse
import re
import sys
from decimal import Decimal, InvalidOperation

CHECK = "[pin-compare]"


class Unreadable(Exception):
    pass


class Tokens:
    def __init__(self, text):
        text = re.sub(r"#[^\n]*", " ", text)
        self.items = text.replace(";", " ; ").split()
        self.index = 0

    def next(self, what="a statement"):
        if self.index >= len(self.items):
            raise Unreadable(f"the file ends where {what} was expected")
        self.index += 1
        return self.items[self.index - 1]

    def statement(self):
        words = []
        while True:
            word = self.next("the end of a statement")
            if word == ";":
                return words
            words.append(word)

    def expect(self, word):
        found = self.next(word)
        if found != word:
            raise Unreadable(f"expected {word}, found {found}")


def number(word):
    try:
        return Decimal(word).normalize()
    except InvalidOperation:
        raise Unreadable(f"{word} is not a number") from None


def read_port(tokens, pin):
    shapes = []
    layer = None
    while True:
        word = tokens.next(f"END of a port of {pin}")
        if word == "END":
            return shapes
        if word == "LAYER":
            layer = tokens.statement()[0]
        elif word == "RECT":
            values = tokens.statement()
            if values[:1] == ["MASK"]:
                values = values[2:]
            if layer is None or len(values) != 4:
                raise Unreadable(f"RECT {' '.join(values)} of {pin} has no layer or not four numbers")
            shapes.append((layer, *map(number, values)))
        else:
            raise Unreadable(f"{word} in a port of {pin} is not read by this check")


def read_pin(tokens, name):
    pin = {"name": name, "statements": {}, "ports": []}
    while True:
        word = tokens.next(f"END {name}")
        if word == "END":
            tokens.expect(name)
            return pin
        if word == "PORT":
            pin["ports"].append(read_port(tokens, name))
        elif word in ("DIRECTION", "USE", "SHAPE", "MUSTJOIN", "TAPERRULE") or word.startswith("ANTENNA"):
            pin["statements"].setdefault(word, []).append(" ".join(tokens.statement()))
        else:
            raise Unreadable(f"{word} in pin {name} is not read by this check")


def read_lef(path):
    try:
        with open(path) as handle:
            tokens = Tokens(handle.read())
    except OSError as error:
        raise Unreadable(str(error)) from None
    macros = {}
    while True:
        word = tokens.next("END LIBRARY")
        if word in ("VERSION", "BUSBITCHARS", "DIVIDERCHAR", "NAMESCASESENSITIVE"):
            tokens.statement()
        elif word == "UNITS":
            while tokens.next("END UNITS") != "END":
                tokens.statement()
            tokens.expect("UNITS")
        elif word == "MACRO":
            name = tokens.next("a macro name")
            macros[name] = read_macro(tokens, name)
        elif word == "END":
            tokens.expect("LIBRARY")
            break
        else:
            raise Unreadable(f"{word} outside a macro is not read by this check")
    if len(macros) != 1:
        raise Unreadable(f"{len(macros)} macros, expected one")
    return macros.popitem()


def read_macro(tokens, name):
    macro = {"statements": {}, "pins": {}, "obstructions": 0}
    while True:
        word = tokens.next(f"END {name}")
        if word == "END":
            tokens.expect(name)
            break
        if word == "PIN":
            pin_name = tokens.next("a pin name")
            if pin_name in macro["pins"]:
                raise Unreadable(f"pin {pin_name} is given twice")
            macro["pins"][pin_name] = read_pin(tokens, pin_name)
        elif word == "OBS":
            while tokens.next("END of the obstructions") != "END":
                tokens.statement()
                macro["obstructions"] += 1
        elif word in ("CLASS", "FOREIGN", "ORIGIN", "SIZE", "SYMMETRY", "SITE"):
            macro["statements"][word] = " ".join(tokens.statement())
        else:
            raise Unreadable(f"{word} in macro {name} is not read by this check")
    size = macro["statements"].get("SIZE", "").split()
    if len(size) != 3 or size[1] != "BY":
        raise Unreadable(f"macro {name} has no SIZE width BY height")
    macro["width"], macro["height"] = number(size[0]), number(size[2])
    return macro


def edges(macro, shape):
    _, x1, y1, x2, y2 = shape
    found = []
    if x1 == 0:
        found.append("west")
    if x2 == macro["width"]:
        found.append("east")
    if y1 == 0:
        found.append("south")
    if y2 == macro["height"]:
        found.append("north")
    return found or ["none"]


def describe(shape):
    layer, x1, y1, x2, y2 = shape
    return f"{layer} ({x1} {y1}) ({x2} {y2})"


def pin_summary(macro, pin):
    shapes = sorted(shape for port in pin["ports"] for shape in port)
    return {
        "attributes": " ".join(
            f"{key} {' '.join(values)}" for key, values in sorted(pin["statements"].items())),
        "ports": len(pin["ports"]),
        "layers": " ".join(sorted({shape[0] for shape in shapes})),
        "edges": " ".join(sorted({edge for shape in shapes for edge in edges(macro, shape)})),
        "shapes": shapes,
    }


def edge_order(macro):
    order = {}
    for name, pin in macro["pins"].items():
        if pin["statements"].get("USE", ["SIGNAL"])[0] != "SIGNAL":
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        if not shapes:
            continue
        edge = edges(macro, shapes[0])[0]
        along = shapes[0][2] if edge in ("west", "east") else shapes[0][1]
        order.setdefault(edge, []).append((along, name))
    return {edge: [name for _, name in sorted(pins)] for edge, pins in order.items()}


def compare(new, reference):
    differences = []
    for key in sorted(set(new["statements"]) | set(reference["statements"])):
        if new["statements"].get(key) != reference["statements"].get(key):
            differences.append(f"macro {key}: {new['statements'].get(key)} against {reference['statements'].get(key)}")

    for name in sorted(set(reference["pins"]) - set(new["pins"])):
        differences.append(f"pin {name} is missing")
    for name in sorted(set(new["pins"]) - set(reference["pins"])):
        differences.append(f"pin {name} is new")

    for name in sorted(set(new["pins"]) & set(reference["pins"])):
        ours = pin_summary(new, new["pins"][name])
        theirs = pin_summary(reference, reference["pins"][name])
        for key in ("attributes", "ports", "layers", "edges"):
            if ours[key] != theirs[key]:
                differences.append(f"pin {name} {key}: {ours[key]} against {theirs[key]}")
        if ours["shapes"] != theirs["shapes"]:
            gone = [shape for shape in theirs["shapes"] if shape not in ours["shapes"]]
            added = [shape for shape in ours["shapes"] if shape not in theirs["shapes"]]
            listed = [f"lost {describe(shape)}" for shape in gone[:3]] + \
                     [f"has {describe(shape)}" for shape in added[:3]]
            more = len(gone) + len(added) - len(listed)
            differences.append(f"pin {name} position: {', '.join(listed)}" + (f" and {more} more" if more else ""))

    ours, theirs = edge_order(new), edge_order(reference)
    for edge in sorted(set(ours) | set(theirs)):
        if ours.get(edge) != theirs.get(edge):
            differences.append(f"signal pin order on the {edge} edge differs")
    return differences


def power_summary(macro):
    lines = []
    for name, pin in sorted(macro["pins"].items()):
        use = pin["statements"].get("USE", [""])[0]
        if use not in ("POWER", "GROUND"):
            continue
        shapes = [shape for port in pin["ports"] for shape in port]
        counts = {}
        for shape in shapes:
            key = f"{shape[0]} {edges(macro, shape)[0]}"
            counts[key] = counts.get(key, 0) + 1
        lines.append(f"{name} ({use.lower()}): {len(shapes)} feed points, "
                     + ", ".join(f"{count} on {key}" for key, count in sorted(counts.items())))
    return lines


# Damage helpers for the demonstration target

def layer_pitch(tech_lef, layer):
    with open(tech_lef) as handle:
        text = handle.read()
    block = re.search(rf"^LAYER {layer}\b(.*?)^END {layer}\b", text, re.S | re.M)
    pitch = block and re.search(r"^\s*PITCH\s+([0-9.]+)", block.group(1), re.M)
    if not pitch:
        raise Unreadable(f"no PITCH of {layer} in {tech_lef}")
    return Decimal(pitch.group(1))


def damage_text(text, kind, tech_lef):
    lines = text.split("\n")
    starts = [index for index, line in enumerate(lines) if re.match(r"\s*PIN \S+\s*$", line)]
    if kind == "unreadable":
        cut = starts[len(starts) // 2] + 3
        return "\n".join(lines[:cut]) + "\n", f"cut after line {cut}, inside pin {lines[starts[len(starts) // 2]].split()[1]}"

    wanted = "POWER" if kind == "feed" else "SIGNAL"
    for start in starts:
        end = next(index for index in range(start, len(lines)) if re.match(r"\s*END \S+\s*$", lines[index])
                   and lines[index].split()[1] == lines[start].split()[1])
        block = lines[start:end]
        if not any(re.match(rf"\s*USE {wanted}\b", line) for line in block):
            continue
        name = lines[start].split()[1]
        layer_index = next(index for index in range(start, end) if lines[index].strip().startswith("LAYER "))
        layer = lines[layer_index].split()[1]
        rect_index = next(index for index in range(start, end) if lines[index].strip().startswith("RECT "))
        if kind == "layer":
            swapped = "met4" if layer != "met4" else "met3"
            lines[layer_index] = lines[layer_index].replace(f"LAYER {layer}", f"LAYER {swapped}")
            return "\n".join(lines), f"pin {name} moved from {layer} to {swapped}"
        pitch = layer_pitch(tech_lef, layer)
        x1, y1, x2, y2 = lines[rect_index].split()[1:5]
        moved = f"RECT  {x1} {Decimal(y1) + pitch} {x2} {Decimal(y2) + pitch}"
        lines[rect_index] = re.sub(r"RECT .*;", moved + " ;", lines[rect_index])
        return "\n".join(lines), f"pin {name} moved up by one {layer} track ({pitch} um)"
    raise Unreadable(f"no {wanted.lower()} pin to damage")


def main():
    parser = argparse.ArgumentParser(description="Compare the pins of an abstract with a reference abstract")
    parser.add_argument("lef")
    parser.add_argument("reference")
    parser.add_argument("--damage", choices=("move", "layer", "feed", "unreadable"))
    parser.add_argument("--damaged-copy", help="where the damaged copy of the first abstract is written")
    parser.add_argument("--tech-lef", help="technology LEF that gives the track pitch for --damage")
    arguments = parser.parse_args()

    lef = arguments.lef
    if arguments.damage:
        if not arguments.damaged_copy or not arguments.tech_lef:
            parser.error("--damage needs --damaged-copy and --tech-lef")
        try:
            with open(lef) as handle:
                text, what = damage_text(handle.read(), arguments.damage, arguments.tech_lef)
        except (OSError, Unreadable) as error:
            print(f"{CHECK} FAIL: cannot damage {lef}: {error}")
            return 2
        with open(arguments.damaged_copy, "w") as handle:
            handle.write(text)
        print(f"{CHECK} damage {arguments.damage}: {what}, written to {arguments.damaged_copy}")
        lef = arguments.damaged_copy

    # Read both abstracts
    read = {}
    for role, path in (("new", lef), ("reference", arguments.reference)):
        try:
            name, macro = read_lef(path)
        except Unreadable as error:
            print(f"{CHECK} FAIL: cannot read {path}: {error}")
            return 2
        pins = macro["pins"].values()
        signals = sum(1 for pin in pins if pin["statements"].get("USE", ["SIGNAL"])[0] == "SIGNAL")
        print(f"{CHECK} {role} {path}: macro {name}, SIZE {macro['statements']['SIZE']}, "
              f"{signals} signal pins, {len(pins) - signals} supply pins, {macro['obstructions']} obstruction statements")
        read[role] = (name, macro)

    # Compare macro, pins and feed points
    differences = compare(read["new"][1], read["reference"][1])
    if read["new"][0] != read["reference"][0]:
        differences.insert(0, f"macro name {read['new'][0]} against {read['reference'][0]}")
    for edge, names in sorted(edge_order(read["new"][1]).items()):
        ends = ("south", "north") if edge in ("west", "east") else ("west", "east")
        print(f"{CHECK} {edge} edge: {len(names)} signal pins, {names[0]} at the {ends[0]} end, {names[-1]} at the {ends[1]} end")
    for line in power_summary(read["new"][1]):
        print(f"{CHECK} {line}")
    if not power_summary(read["new"][1]):
        print(f"{CHECK} the abstract has no supply pins")

    for difference in differences:
        print(f"DIFF {difference}")
    if differences:
        count = f"{len(differences)} difference" + ("s" if len(differences) > 1 else "")
        print(f"{CHECK} FAIL: {count} from {arguments.reference}")
        return 1
    print(f"{CHECK} PASS: macro statements, {len(read['new'][1]['pins'])} pins and their feed points equal "
          f"{arguments.reference} (obstructions not compared)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
