#!/usr/bin/env python3
"""Write a run-time copy of a kit LEF with the antenna areas that the antenna checker needs.

Every signal input pin without ANTENNAGATEAREA gets one of 0.06 um2 (the SRAMs' LEFs state none, so nets into them
would be judged without a gate). The pins of an antenna cell (CLASS CORE ANTENNACELL) lose their ANTENNAGATEAREA:
the kit gives sky130_fd_sc_hd__diode_2's DIODE pin a gate area equal to its diffusion, and the checker then counts
each diode as a gate, so that repair_antennas mends a net by diodes that in the GDS add only diffusion. A pin with
neither kind of area after the copy, or a LEF that this script cannot read, fails.

usage: lef_antenna.py KIT_LEF OUT_LEF
"""
import re
import sys

GATE_AREA = 0.06


def main(kit_lef, out_lef):
    lines = open(kit_lef).read().split('\n')
    out = []
    macro = None
    antenna_cell = False
    pin = None
    pin_lines = []
    added = removed = kept = 0

    def close_pin():
        nonlocal added, removed, kept
        text = '\n'.join(pin_lines)
        direction = re.search(r'^\s*DIRECTION\s+(\w+)\s*;', text, re.M)
        use = re.search(r'^\s*USE\s+(\w+)\s*;', text, re.M)
        if direction is None:
            raise SystemExit(f'lef_antenna: {macro}/{pin} has no DIRECTION')
        signal = use is None or use.group(1) not in ('POWER', 'GROUND')
        has_gate = re.search(r'^\s*ANTENNAGATEAREA\b', text, re.M) is not None
        body = pin_lines
        if signal and direction.group(1) == 'INPUT':
            if antenna_cell:
                if not re.search(r'^\s*ANTENNADIFFAREA\b', text, re.M):
                    raise SystemExit(f'lef_antenna: antenna cell pin {macro}/{pin} has no ANTENNADIFFAREA')
                if has_gate:
                    body = [line for line in pin_lines if not re.match(r'\s*ANTENNAGATEAREA\b', line)]
                    removed += 1
            elif not has_gate:
                body = []
                for line in pin_lines:
                    body.append(line)
                    if re.match(r'\s*DIRECTION\s+INPUT\s*;', line):
                        indent = re.match(r'(\s*)', line).group(1)
                        body.append(f'{indent}ANTENNAGATEAREA {GATE_AREA} ;')
                added += 1
            else:
                kept += 1
        out.extend(body)

    for line in lines:
        if pin is not None:
            pin_lines.append(line)
            if re.match(rf'\s*END\s+{re.escape(pin)}\s*$', line):
                close_pin()
                pin = None
            continue
        match = re.match(r'\s*MACRO\s+(\S+)', line)
        if match:
            macro = match.group(1)
            antenna_cell = False
        elif macro and re.match(r'\s*CLASS\s+CORE\s+ANTENNACELL\s*;', line):
            antenna_cell = True
        elif macro and re.match(rf'\s*END\s+{re.escape(macro)}\s*$', line):
            macro = None
        match = re.match(r'\s*PIN\s+(\S+)', line)
        if match and macro:
            pin = match.group(1)
            pin_lines = [line]
            continue
        out.append(line)
    if pin is not None or macro is not None:
        raise SystemExit(f'lef_antenna: {kit_lef} ends inside {macro}/{pin}')
    with open(out_lef, 'w') as handle:
        handle.write('\n'.join(out))
    print(f'[lef_antenna] {out_lef}: gate area added on {added} input pins, removed from {removed} antenna cell pins, '
          f'kept on {kept}')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        raise SystemExit(__doc__)
    main(sys.argv[1], sys.argv[2])
