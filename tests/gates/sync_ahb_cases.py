#!/usr/bin/env python3
# Sync gate test captures

import argparse
import os
import sys

import numpy as np

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "model"))

import ncm_sync  # noqa: E402

TAPS = 8

parser = argparse.ArgumentParser()
parser.add_argument("--out", required=True, help="folder for the case files")
options = parser.parse_args()
os.makedirs(options.out, exist_ok=True)

# Build the captures as sync reads them, after derotation
rng = np.random.default_rng(2024)
scenes = [
    ("fcch at 100, +600 Hz, 15 dB", ncm_sync.make_capture(rng, 100, 600.0, 15.0)),
    ("fcch at 0, -900 Hz, 10 dB", ncm_sync.make_capture(rng, 0, -900.0, 10.0)),
    ("fcch at 600, +300 Hz, 8 dB", ncm_sync.make_capture(rng, 600, 300.0, 8.0)),
    ("fcch at 700, sch cut off", ncm_sync.make_capture(rng, 700, -200.0, 20.0)),
    ("fcch at 350, clipped", ncm_sync.make_capture(rng, 350, 0.0, 30.0, amplitude=2000.0)),
    ("random bursts", ncm_sync.random_capture(rng)),
    ("random bursts, loud", ncm_sync.random_capture(rng, amplitude=1800.0)),
    ("full scale", [(-2048, -2048)] * ncm_sync.CAPTURE),
]

# Write one line per sample and the model's result of each capture
with open(os.path.join(options.out, "sync_scenes.hex"), "w") as samples_file, \
        open(os.path.join(options.out, "sync_results.hex"), "w") as results_file:
    for name, samples in scenes:
        for i, q in samples:
            samples_file.write(f"{(q & 0x1FFF) << 13 | (i & 0x1FFF):07x}\n")
        fcch_found, fcch_pos, fcch_freq = ncm_sync.fcch_search(samples)
        sch_found, sch_pos, _ = ncm_sync.sch_search(samples, TAPS)
        word = int(fcch_found) << 55 | fcch_pos << 44 | (fcch_freq & 0xFFFF) << 28 | int(sch_found) << 27 | sch_pos << 16
        results_file.write(f"{word:016x}\n")
        print(f"scene '{name}': fcch {fcch_found} at {fcch_pos} freq {fcch_freq & 0xFFFF}, sch {sch_found} at {sch_pos}")
print(f"{len(scenes)} captures written to {options.out}")
