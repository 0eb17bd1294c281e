# Generates the clkbuf_16 trunk stage table at ss

import argparse
import math
import os
import re
import subprocess
import sys

PDK_ROOT = os.environ.get('PDK_ROOT', '/opt/pdk')
SC_DIR = f'{PDK_ROOT}/sky130A/libs.ref/sky130_fd_sc_hd'
TECH_LEF = f'{SC_DIR}/techlef/sky130_fd_sc_hd__nom.tlef'
LIBERTY = f'{SC_DIR}/lib/sky130_fd_sc_hd__ss_100C_1v60.lib'
RULES = f'{PDK_ROOT}/sky130A/libs.tech/openlane/rules.openrcx.sky130A.max.calibre'
BUFFER = 'sky130_fd_sc_hd__clkbuf_16'

LENGTHS = [250, 500, 750, 1000, 1250, 1500, 1750, 2000, 2250, 2500]
LOADS = [1, 3, 5, 9]
WIRE_RULES = {'default': (0.3, 0.3), 'double': (0.6, 0.6)}
SEGMENT = 10.0
INPUT_SLEW = 0.15
TRUNK = 3300.0
SLEW_LIMIT = 0.30

parser = argparse.ArgumentParser()
parser.add_argument('--out', default='build/trunk_table')
parser.add_argument('--threads', default='2')
arguments = parser.parse_args()
out = os.path.abspath(arguments.out)
os.makedirs(out, exist_ok=True)


def fail(message):
    print(f'[trunk_table] FAIL: {message}')
    sys.exit(1)


def run(command, log):
    with open(log, 'w') as stream:
        status = subprocess.run(command, stdout=stream, stderr=subprocess.STDOUT, cwd=out).returncode
    if status:
        fail(f'{" ".join(command)} ended with status {status}, see {log}')


def number(text, what):
    try:
        value = float(text)
    except ValueError:
        fail(f'{what} is not a number: {text!r}')
    if not math.isfinite(value) or abs(value) > 1e6:
        fail(f'{what} is out of range: {text!r}')
    return value


# Write a probe layout: a 1 mm wire with a neighbour on each side at the rule's spacing
def probe_def(layer, width, spacing, path):
    unit = 1000
    vertical = layer == 'met4'
    length = 1000.0
    nets = {'victim': 100.0, 'left': 100.0 - width - spacing, 'right': 100.0 + width + spacing}
    with open(path, 'w') as stream:
        stream.write('VERSION 5.8 ;\nDIVIDERCHAR "/" ;\nBUSBITCHARS "[]" ;\nDESIGN probe ;\nUNITS DISTANCE MICRONS 1000 ;\n')
        size = (200 * unit, 1200 * unit) if vertical else (1200 * unit, 200 * unit)
        stream.write(f'DIEAREA ( 0 0 ) ( {size[0]} {size[1]} ) ;\n')
        stream.write('NONDEFAULTRULES 1 ;\n- probe')
        for name, minimum in (('li1', 0.17), ('met1', 0.14), ('met2', 0.14), ('met3', 0.3), ('met4', 0.3), ('met5', 1.6)):
            rule_width, rule_spacing = (width, spacing) if name == layer else (minimum, minimum)
            stream.write(f'\n  + LAYER {name} WIDTH {round(rule_width * unit)} SPACING {round(rule_spacing * unit)}')
        stream.write(' ;\nEND NONDEFAULTRULES\n')
        stream.write(f'PINS {len(nets)} ;\n')
        points = {}
        for name, across in nets.items():
            start = (round(across * unit), 100 * unit) if vertical else (100 * unit, round(across * unit))
            end = (start[0], start[1] + round(length * unit)) if vertical else (start[0] + round(length * unit), start[1])
            points[name] = (start, end)
            stream.write(f'- {name} + NET {name} + DIRECTION INPUT + USE SIGNAL\n'
                         f'  + LAYER {layer} ( -100 -100 ) ( 100 100 ) + PLACED ( {start[0]} {start[1]} ) N ;\n')
        stream.write(f'END PINS\nNETS {len(nets)} ;\n')
        for name, (start, end) in points.items():
            stream.write(f'- {name} ( PIN {name} ) + NONDEFAULTRULE probe + ROUTED {layer} '
                         f'( {start[0]} {start[1]} ) ( {end[0]} {end[1]} ) ;\n')
        stream.write('END NETS\nEND DESIGN\n')
    return length


# Read the total capacitance and summed resistance of one net from a SPEF
def spef_net(path, wanted):
    names = {}
    capacitance = None
    resistance = 0.0
    section = ''
    with open(path) as stream:
        for line in stream:
            fields = line.split()
            if line.startswith('*NAME_MAP'):
                section = 'map'
            elif line.startswith('*D_NET'):
                section = 'net' if names.get(fields[1], fields[1]) == wanted else ''
                if section:
                    capacitance = number(fields[2], f'capacitance of {wanted}')
            elif section == 'map' and len(fields) == 2 and fields[0].startswith('*'):
                names[fields[0]] = fields[1]
            elif section in ('net', 'res') and line.startswith('*RES'):
                section = 'res'
            elif section == 'res' and line.startswith('*END'):
                break
            elif section == 'res' and len(fields) == 4:
                resistance += number(fields[3], f'resistor of {wanted}')
    if capacitance is None or resistance <= 0:
        fail(f'no parasitics for {wanted} in {path}')
    return capacitance, resistance


# Read a layer's area capacitance from the technology LEF
def area_capacitance(layer):
    text = open(TECH_LEF).read()
    block = re.search(rf'^LAYER {layer}\b(.*?)^END {layer}\b', text, re.S | re.M)
    value = re.search(r'CAPACITANCE\s+CPERSQDIST\s+(\S+)', block.group(1)) if block else None
    if not value:
        fail(f'no CPERSQDIST for {layer} in {TECH_LEF}')
    return number(value.group(1), f'{layer} area capacitance')


# Extract each probe with the slow-corner rules
print(f'[trunk_table] extracting probe wires with {os.path.basename(RULES)}')
per_micron = {}
for layer in ('met3', 'met4'):
    for rule, (width, spacing) in WIRE_RULES.items():
        name = f'probe_{layer}_{rule}'
        length = probe_def(layer, width, spacing, f'{out}/{name}.def')
        with open(f'{out}/{name}.tcl', 'w') as stream:
            stream.write(f'set_thread_count {arguments.threads}\nread_lef {TECH_LEF}\nread_def {name}.def\n'
                         f'define_process_corner -ext_model_index 0 X\nextract_parasitics -ext_model_file {RULES}\n'
                         f'write_spef {name}.spef\n')
        run(['openroad', '-no_init', '-no_splash', '-exit', '-threads', arguments.threads, f'{name}.tcl'],
            f'{out}/{name}.log')
        capacitance, resistance = spef_net(f'{out}/{name}.spef', 'victim')
        per_micron[layer, rule] = [resistance / length, capacitance / length]

# Scale the wide rule by its width, because the rules file holds one width per layer and extraction gives a wide
# wire the resistance and area capacitance of a minimum one
for layer in ('met3', 'met4'):
    extra = WIRE_RULES['double'][0] - WIRE_RULES['default'][0]
    per_micron[layer, 'double'][0] *= WIRE_RULES['default'][0] / WIRE_RULES['double'][0]
    per_micron[layer, 'double'][1] += extra * area_capacitance(layer)
for (layer, rule), (resistance, capacitance) in sorted(per_micron.items()):
    print(f'[trunk_table] {layer} {rule}: {resistance:.4f} ohm/um, {capacitance * 1000:.4f} fF/um')

# Take the worse of met3 and met4 for every wire, since the trunk runs on both
wire = {rule: [max(per_micron[layer, rule][index] for layer in ('met3', 'met4')) for index in (0, 1)]
        for rule in WIRE_RULES}


# Write an RC ladder of 10 um sections from a driver pin to the load pins at its far end
def ladder(stream, net, driver, loads, length, resistance, capacitance):
    sections = max(1, round(length / SEGMENT))
    piece_r = resistance * length / sections
    piece_c = capacitance * length / sections
    stream.write(f'*D_NET {net} {capacitance * length:.6g}\n*CONN\n*I {driver}:X O *D {BUFFER}\n')
    for load in loads:
        stream.write(f'*I {load}:A I *D {BUFFER}\n')
    stream.write('*CAP\n')
    for index in range(sections + 1):
        share = piece_c / 2 if index in (0, sections) else piece_c
        node = f'{driver}:X' if index == 0 else f'{net}:{index}'
        stream.write(f'{index + 1} {node} {share:.6g}\n')
    stream.write('*RES\n')
    for index in range(sections):
        node = f'{driver}:X' if index == 0 else f'{net}:{index}'
        stream.write(f'{index + 1} {node} {net}:{index + 1} {piece_r:.6g}\n')
    for position, load in enumerate(loads):
        stream.write(f'{sections + position + 1} {net}:{sections} {load}:A 0.001\n')
    stream.write('*END\n\n')


# Build one netlist and SPEF holding every single stage and every whole trunk
cells = []
nets = []
wires = []
stages = {}
chains = {}
for rule in WIRE_RULES:
    for length in LENGTHS:
        for loads in LOADS:
            tag = f's_{rule}_{length}_{loads}'
            driver = f'{tag}_drv'
            taps = [f'{tag}_tap{index}' for index in range(loads)]
            cells.append((driver, 'in', f'{tag}_w'))
            cells += [(tap, f'{tag}_w', f'{tap}_x') for tap in taps]
            nets.append(f'{tag}_w')
            wires.append((f'{tag}_w', driver, taps, length, rule))
            stages[rule, length, loads] = taps[0]
    for count in range(1, 15):
        spacing = TRUNK / count
        for loads in LOADS:
            tag = f'c_{rule}_{count}_{loads}'
            source = 'in'
            ends = []
            for stage in range(count):
                driver = f'{tag}_drv{stage}'
                following = f'{tag}_drv{stage + 1}' if stage < count - 1 else f'{tag}_end'
                taps = [following] + [f'{tag}_n{stage}_tap{index}' for index in range(1, loads)]
                cells.append((driver, source, f'{tag}_w{stage}'))
                cells += [(tap, f'{tag}_w{stage}', f'{tap}_x') for tap in taps[1:]]
                nets.append(f'{tag}_w{stage}')
                wires.append((f'{tag}_w{stage}', driver, taps, spacing, rule))
                ends.append(taps[0])
                source = f'{tag}_w{stage}'
            cells.append((ends[-1], source, f'{ends[-1]}_x'))
            chains[rule, count, loads] = ends
with open(f'{out}/stages.v', 'w') as stream:
    stream.write('module stages (in);\n  input in;\n')
    for net in sorted(nets):
        stream.write(f'  wire {net};\n')
    for name, input_net, output_net in cells:
        output_net = output_net if output_net in nets else ''
        stream.write(f'  {BUFFER} {name} (.A({input_net}), .X({output_net}));\n')
    stream.write('endmodule\n')
with open(f'{out}/stages.spef', 'w') as stream:
    stream.write('*SPEF "ieee 1481-1999"\n*DESIGN "stages"\n*DATE "0"\n*VENDOR "none"\n*PROGRAM "trunk_table"\n'
                 '*VERSION "1"\n*DESIGN_FLOW "PIN_CAP NONE"\n*DIVIDER /\n*DELIMITER :\n*BUS_DELIMITER []\n'
                 '*T_UNIT 1 NS\n*C_UNIT 1 PF\n*R_UNIT 1 OHM\n*L_UNIT 1 HENRY\n\n')
    for net, driver, taps, length, rule in wires:
        resistance, capacitance = wire[rule]
        ladder(stream, net, driver, taps, length, resistance, capacitance)
print(f'[trunk_table] {len(cells)} clkbuf_16 cells on {len(wires)} RC ladders written')

# Time every stage and trunk at ss with OpenSTA, input slew 0.15 ns at every driver
pins = sorted(set(stages.values()) | {end for ends in chains.values() for end in ends})
with open(f'{out}/stages.tcl', 'w') as stream:
    stream.write(f'read_liberty {LIBERTY}\nread_verilog stages.v\nlink_design stages\nread_spef stages.spef\n'
                 f'create_clock -name virtual -period 20\nset_input_delay 0 -clock virtual [get_ports in]\n'
                 f'set_input_transition {INPUT_SLEW} [get_ports in]\n'
                 'report_parasitic_annotation -report_unannotated\n'
                 'set report [open stages.txt w]\n'
                 f'foreach pin {{{" ".join(f"{pin}/A" for pin in pins)}}} {{\n'
                 '  set values {}\n'
                 '  foreach property {arrival_max_rise arrival_max_fall slew_max_rise slew_max_fall} {\n'
                 '    lappend values [get_property [get_pins $pin] $property]\n'
                 '  }\n'
                 '  puts $report "$pin $values"\n'
                 '}\nclose $report\n')
print(f'[trunk_table] timing {len(pins)} pins with sta')
run(['sta', '-no_init', '-threads', arguments.threads, '-exit', 'stages.tcl'], f'{out}/stages.log')
log = open(f'{out}/stages.log').read()
annotation = re.search(r'Found (\d+) unannotated drivers\.\n((?:\s+\S+\n)*)', log)
unannotated = annotation.group(2).split() if annotation else None
ladder_drivers = {f'{driver}/X' for _, driver, _, _, _ in wires}
if re.search(r'^(Error|Warning)', log, re.M) or unannotated is None or ladder_drivers & set(unannotated):
    fail(f'sta warned, failed or left a ladder without parasitics, see {out}/stages.log')
timing = {}
for line in open(f'{out}/stages.txt'):
    fields = line.split()
    if len(fields) != 5:
        fail(f'unparsed line in stages.txt: {line.strip()!r}')
    rise, fall, slew_rise, slew_fall = (number(value, fields[0]) for value in fields[1:])
    timing[fields[0][:-2]] = (max(rise, fall), max(slew_rise, slew_fall))
missing = [pin for pin in pins if pin not in timing]
if missing:
    fail(f'{len(missing)} pins without timing, first {missing[0]}')

# Write the stage table
lines = ['Rule     Length  Loads  Delay(ns)  Slew(ns)']
for rule in WIRE_RULES:
    for length in LENGTHS:
        for loads in LOADS:
            delay, slew = timing[stages[rule, length, loads]]
            lines.append(f'{rule:8s} {length:6d} {loads:6d} {delay:10.3f} {slew:9.3f}')
open(f'{out}/stage_table.txt', 'w').write('\n'.join(lines) + '\n')

# Write the same table as one list-table per wire rule, delay and slew in each cell
lines = []
for rule, (width, spacing) in WIRE_RULES.items():
    resistance, capacitance = wire[rule]
    lines += [f'.. list-table:: {width:.1f} um wide at {spacing:.1f} um spacing, {resistance:.3f} ohm/um and '
              f'{capacitance * 1000:.3f} fF/um, delay / slew in ns',
              '   :header-rows: 1', '', '   * - Length (um)']
    lines += [f'     - {loads} load{"s" if loads > 1 else ""}' for loads in LOADS]
    for length in LENGTHS:
        lines.append(f'   * - {length:,}')
        lines += ['     - {:.3f} / {:.3f}'.format(*timing[stages[rule, length, loads]]) for loads in LOADS]
    lines.append('')
open(f'{out}/stage_table.rst', 'w').write('\n'.join(lines))
print(f'[trunk_table] stage table in {out}/stage_table.txt and stage_table.rst')

# Find the fastest trunk of each rule and load per stage with every node under the slew limit
lines = ['Rule     Loads  Stages  Spacing(um)  Farthest tap(ns)  Worst slew(ns)  Best']
best = {}
for rule in WIRE_RULES:
    for loads in LOADS:
        for count in range(1, 15):
            ends = chains[rule, count, loads]
            delay = timing[ends[-1]][0]
            slew = max(timing[end][1] for end in ends)
            if slew <= SLEW_LIMIT and ((rule, loads) not in best or delay < best[rule, loads][1]):
                best[rule, loads] = (count, delay, slew)
        for count in range(1, 15):
            ends = chains[rule, count, loads]
            delay = timing[ends[-1]][0]
            slew = max(timing[end][1] for end in ends)
            mark = '*' if best.get((rule, loads), (0,))[0] == count else ''
            lines.append(f'{rule:8s} {loads:5d} {count:7d} {TRUNK / count:12.0f} {delay:17.3f} {slew:15.3f}  {mark}')
open(f'{out}/trunk_chains.txt', 'w').write('\n'.join(lines) + '\n')
for (rule, loads), (count, delay, slew) in sorted(best.items()):
    print(f'[trunk_table] {rule} wire, {loads} loads per stage: {count} stages of {TRUNK / count:.0f} um, '
          f'{delay:.3f} ns to the farthest tap, worst slew {slew:.3f} ns')
if not best:
    fail(f'no trunk keeps every node under {SLEW_LIMIT} ns')
print(f'[trunk_table] trunk search in {out}/trunk_chains.txt')
