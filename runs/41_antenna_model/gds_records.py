"""Compare two GDS files record by record and count the differing records by record type.

Used for run 41's make signoff from a clean checkout (run 41's record, section "make signoff
from a clean checkout"): python3 gds_records.py A.gds B.gds
"""
import struct
import sys


def records(path):
    """Return the (record type, payload) pairs of a GDS stream file."""
    data = open(path, 'rb').read()
    result = []
    offset = 0
    while offset < len(data):
        length, kind = struct.unpack('>HH', data[offset:offset + 4])
        if length < 4:
            break
        result.append((kind >> 8, data[offset + 4:offset + length]))
        offset += length
    return result


first, second = records(sys.argv[1]), records(sys.argv[2])
print('records', len(first), len(second))
counts = {}
for (kind_a, body_a), (kind_b, body_b) in zip(first, second):
    if kind_a != kind_b or body_a != body_b:
        counts[(kind_a, kind_b)] = counts.get((kind_a, kind_b), 0) + 1
# Record type 0x01 is BGNLIB and 0x05 is BGNSTR; both carry dates
print('differing records by type:', {f'{a:#04x}/{b:#04x}': n for (a, b), n in counts.items()})
sys.exit(0 if len(first) == len(second) else 1)
