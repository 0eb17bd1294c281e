#!/usr/bin/env python3
# Registers changed by the patch
import re
import sys

CELL = re.compile(r'^\s*(sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\($')
PIN = re.compile(r'^\s*\.(\w+)\((.*)\),?$')


def read_registers(path):
    registers = {}
    cell = None
    with open(path) as netlist:
        for line in netlist:
            match = CELL.match(line)
            if match:
                cell = (match.group(1), match.group(2).lstrip('\\'), {})
                continue
            if cell is None:
                continue
            match = PIN.match(line)
            if match:
                cell[2][match.group(1)] = match.group(2).strip().lstrip('\\').strip()
            elif line.strip() == ');':
                kind, name, pins = cell
                if re.match(r'sky130_fd_sc_hd__s?df', kind):
                    registers[pins['Q']] = (kind, name, pins)
                cell = None
    return registers


# Match registers by their output net, as the equivalence check does, and stop on anything but a swap in place
def family(kind):
    # Compare the function, not the scan mux or the drive
    return re.sub(r'_\d+$', '', kind.replace('__sdf', '__df'))


release, patched, out = sys.argv[1:4]
old = read_registers(release)
new = read_registers(patched)
print(f'[eco1_changes] {len(old)} registers in the release netlist, {len(new)} in the patched one')
added = sorted(set(new) - set(old))
removed = sorted(set(old) - set(new))
if added or removed:
    sys.exit(f'[eco1_changes] FAIL: registers added {added[:5]} or removed {removed[:5]}; only swaps are handled')

lines = []
for q_net in sorted(new):
    old_kind, old_name, old_pins = old[q_net]
    new_kind, new_name, new_pins = new[q_net]
    if family(old_kind) == family(new_kind) and set(old_pins) == set(new_pins):
        continue
    if new_pins.get('CLK') != old_pins.get('CLK'):
        sys.exit(f'[eco1_changes] FAIL: {new_name} changes its clock')
    scan_kind = new_kind.replace('__df', '__sdf')
    extra = {pin: net for pin, net in new_pins.items() if pin not in old_pins}
    lines.append('\t'.join([old_name, new_name, scan_kind] + [f'{pin}={net}' for pin, net in sorted(extra.items())]))
    print(f'[eco1_changes] {old_name} ({old_kind}) becomes {new_name} ({new_kind}, {scan_kind} with scan), '
          f'new pins {extra}')

with open(out, 'w') as table:
    table.write(''.join(line + '\n' for line in lines))
print(f'[eco1_changes] {len(lines)} registers change')
if not lines:
    sys.exit('[eco1_changes] FAIL: the patch changes no register')
