#!/usr/bin/env python3
"""Read the report of scripts/antenna_gds.drc: pass only with all six metals and a total of 0 nets.

A missing report, a missing layer line or total, or a line that this reader does not know fails.
usage: antenna_gds_report.py REPORT
"""
import re
import sys

METALS = ['li1', 'met1', 'met2', 'met3', 'met4', 'met5']


def main(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        print(f'[antenna-gds] FAIL: no report ({error})')
        return 1
    layers, total, violations, status = {}, None, [], 0
    for line in lines:
        if line.startswith('# antenna_gds:'):
            continue
        match = re.fullmatch(r'layer (\S+): (\d+) nets over the limit', line)
        if match:
            layers[match.group(1)] = int(match.group(2))
            continue
        match = re.fullmatch(r'total: (\d+) nets over the limit', line)
        if match:
            total = int(match.group(1))
            continue
        if re.fullmatch(r'violation \S+ at [-\d.]+ [-\d.]+: side-area ratio \d+ against \d+ '
                        r'\(gate [\d.]+ um2, diffusion [\d.]+ um2\)', line):
            violations.append(line)
            continue
        print(f'[antenna-gds] FAIL: unread line: {line}')
        status = 1
    for metal in METALS:
        if metal not in layers:
            print(f'[antenna-gds] FAIL: no result for {metal}')
            status = 1
    if total is None:
        print('[antenna-gds] FAIL: no total')
        return 1
    if total != sum(layers.values()):
        print(f'[antenna-gds] FAIL: the total {total} is not the sum of the layers')
        status = 1
    for line in violations[:20]:
        print(f'[antenna-gds] {line}')
    counts = ', '.join(f'{metal} {layers.get(metal, "?")}' for metal in METALS)
    print(f'[antenna-gds] nets over the side-area limit: {counts}; total {total}')
    if total:
        status = 1
    print(f'[antenna-gds] {"PASS" if status == 0 else "FAIL"}')
    return status


if __name__ == '__main__':
    if len(sys.argv) != 2:
        raise SystemExit(__doc__)
    sys.exit(main(sys.argv[1]))
