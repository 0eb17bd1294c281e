#!/usr/bin/env python3
"""Testbench case generator."""

import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import gsm_tables as tables  # noqa: E402
import ncm_decoder  # noqa: E402
import ncm_mlse  # noqa: E402
import ncm_sync  # noqa: E402
import ncm_system as system  # noqa: E402

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..")
CASES = os.path.join(ROOT, "tests", "cases")
COMMAND = "python3 model/gen_cases.py"

PROFILES = 64
GAINS = 64

# Profile numbers that the bench uses by name
NO_FCCH = 41
NO_SCH = 42
DEROTATION = 48
BCCH = 49
BCCH_NOISY = 50
THRESHOLD = 51
CARRY = 52
BCCH_EDGE = 53
RAW_SCENES = {DEROTATION: 0, BCCH: 1, BCCH_NOISY: 2, CARRY: 3, BCCH_EDGE: 4}

# Carrier levels of the stream profiles 1 to 41, in dB above the RXLEV floor
LEVELS = [12, 20, 27, 33, 38, 41, 44, 47, 50, 52, 54, 56, 58, 60, 30, 25,
          35, 45, 45, 22, 18, 15, 10, 8, 40, 43, 36, 29, 31, 26, 49, 53,
          57, 9, 34, 46, 24, 51, 39, 14, 55, 50]

FCCH_AT = system.LEAD + 200

# BCCH command fields
BCCH_TSC = 5
BCCH_OFFSET = 100


def write(name, width, rows):
    """Write one hex table, with the generating command on its first line."""
    digits = (width + 3) // 4
    with open(os.path.join(CASES, name), "w") as out:
        out.write(f"// {COMMAND}\n")
        for value in rows:
            out.write(f"{value & ((1 << width) - 1):0{digits}x}\n")
    print(f"wrote tests/cases/{name} ({len(rows)} rows)")


def gain_chain(carrier):
    """Gains that the AGC can hold after at least one window, from any tune gain."""
    reached = set()
    for start in range(GAINS):
        gain = start
        for _ in range(6):
            gain = system.window_step(carrier, gain)[0]
            reached.add(gain)
    return reached


def result_word(result):
    return (int(result["fcch"]) << 54 | int(result["sch"]) << 53 | int(result["ok"]) << 52
            | (result["bsic"] & 0x3F) << 46 | (result["fn"] & 0x7FFFF) << 27
            | (result["sch_pos"] & 0x7FF) << 16 | (result["freq"] & 0xFFFF))


def stream_profile(profile, rng):
    """Bits, per-gain carriers and expected reconfirmations of one stream profile."""
    level = LEVELS[profile - 1]
    phase = rng.uniform(0, 2 * math.pi)
    carriers = [system.amplitude(level, gain, phase) for gain in range(GAINS)]
    fcch_at = None if profile == NO_FCCH else FCCH_AT
    bsic = profile & 0x3F
    fn = (profile * 40503 + 1234) & 0x7FFFF
    bits = system.frame_bits(rng, fcch_at, bsic, fn)

    # Keep the FCCH but replace the SCH burst by random data
    if profile == NO_SCH:
        sch_at = FCCH_AT + tables.FRAME_SYMBOLS
        bits[sch_at:sch_at + 148] = [int(bit) for bit in rng.integers(0, 2, 148)]

    # Capture gains the bench accepts: from the settled gain down to one step below
    settled = {gain for gain in range(GAINS) if system.window_step(carriers[gain], gain)[0] == gain}
    candidates = {system.window_step(carriers[gain], gain)[0] for gain in range(GAINS)}
    gains = sorted(settled | {gain for gain in candidates if abs(gain - min(settled, default=gain)) <= 2})
    lowest, highest = gains[0], gains[-1]

    results = []
    for shift in system.SHIFTS:
        seen = set()
        for gain in range(lowest, highest + 1):
            segment = [system.stream_sample(carriers[gain], bit, k) for k, bit in enumerate(bits)]
            result = system.reconfirm(system.capture_samples(segment, shift))
            seen.add(result_word(result))
        if len(seen) != 1:
            raise SystemExit(f"profile {profile}: result depends on the gain in {lowest}..{highest}")
        word = seen.pop()
        if profile not in (NO_FCCH, NO_SCH) and not (word >> 52) & 1:
            raise SystemExit(f"profile {profile}: reconfirmation does not decode")
        results.append(word)
    return bits, carriers, lowest, highest, results, (bsic, fn)


def lead_in(rng, carrier):
    """Constant-envelope samples that every window after a strobe can reach."""
    bits = rng.integers(0, 2, system.LEAD)
    return [system.stream_sample(carrier, int(bit), k) for k, bit in enumerate(bits)]


def derotation_scene(rng, carrier):
    """Capture with a run at negative full scale ahead of a real FCCH and SCH."""
    segment = lead_in(rng, carrier)
    bits = system.frame_bits(rng, None, 0, 0)
    fcch_at = system.SETTLE + 400
    bits[fcch_at:fcch_at + 148] = [0] * 148
    coded = ncm_decoder.encode_sch(0x15, 0x2C0DE)
    sch_at = fcch_at + tables.FRAME_SYMBOLS
    bits[sch_at:sch_at + 148] = [0, 0, 0] + coded[:39] + list(tables.SCH_TS) + coded[39:] + [0, 0, 0]
    tone = 2 * math.pi * 700.0 / 270833.0
    for k in range(system.LEAD, system.SEGMENT):
        scale = 700.0
        value = complex(scale * (1 - 2 * bits[k]), 0) * complex(math.cos(0.4), math.sin(0.4))
        if fcch_at <= k < fcch_at + 148:
            value = 900.0 * complex(math.cos(tone * k), math.sin(tone * k))
        value *= 1j ** (k % 4)
        segment.append((system.clip12(round(value.real)), system.clip12(round(value.imag))))

    # Place -2048 on I and Q at every address mod 4
    dc_at = system.SETTLE + 80
    for k in range(dc_at, dc_at + 160):
        segment[k] = (-2048, -2048)
    return segment


def bcch_scene(rng, carrier, data, taps=(600.0, 250.0 * complex(math.cos(1.1), math.sin(1.1))), noise=6.0):
    """Four normal bursts of one BCCH block behind a multipath channel."""
    segment = lead_in(rng, carrier)
    bits = [int(bit) for bit in rng.integers(0, 2, system.SEGMENT)]
    bursts = ncm_decoder.encode_bcch(data)
    for burst in range(4):
        first = system.SETTLE + BCCH_OFFSET + tables.FRAME_SYMBOLS * burst
        bits[first:first + 148] = system.normal_burst_bits(rng, bursts[burst], BCCH_TSC)
    segment += system.multipath(bits, list(taps), noise, rng, system.LEAD, system.SEGMENT)
    return segment


def threshold_bits(rng, carrier):
    """SCH with 12 of its 64 training bits inverted, so that the best lag sits exactly on the 5/8 threshold."""
    bits = system.frame_bits(rng, FCCH_AT, THRESHOLD, 0x0ACE5)
    sch_at = FCCH_AT + tables.FRAME_SYMBOLS + tables.SCH_TS_START
    for m in (17, 19, 21, 24, 28, 39, 47, 51, 53, 57, 61, 62):
        bits[sch_at + m] ^= 1

    # Check the boundary on the derotated capture: 8 times the magnitude equals 5 times the level
    segment = [system.stream_sample(carrier, bit, k) for k, bit in enumerate(bits)]
    data = system.derotated(system.capture_samples(segment, 0))
    corr_i, corr_q = ncm_sync.sch_correlation(data)
    lag = sch_at - system.SETTLE
    magnitude = abs(int(corr_i[lag])) + abs(int(corr_q[lag]))
    if 8 * magnitude != 5 * int(ncm_sync.window_level(data)[lag]):
        raise SystemExit("threshold scene is not on the SCH threshold")
    return bits, segment


def carry_scene(rng, carrier, noise):
    """SCH through one clean tap of (1025, -1025), with noise on every symbol outside the FCCH and the training."""
    segment = lead_in(rng, carrier)
    bits = system.frame_bits(rng, None, 0, 0)
    fcch_at = system.SETTLE + 400
    bits[fcch_at:fcch_at + 148] = [0] * 148
    coded = ncm_decoder.encode_sch(0x2A, 0x1D00F)
    sch_at = fcch_at + tables.FRAME_SYMBOLS
    bits[sch_at:sch_at + 148] = [0, 0, 0] + coded[:39] + list(tables.SCH_TS) + coded[39:] + [0, 0, 0]
    training = range(sch_at + tables.SCH_TS_START, sch_at + tables.SCH_TS_START + 64)
    tone = 2 * math.pi * 700.0 / 270833.0
    for k in range(system.LEAD, system.SEGMENT):
        value = complex(carrier[0], carrier[1]) * (1 - 2 * bits[k])
        if fcch_at <= k < fcch_at + 148:
            value = 900.0 * complex(math.cos(tone * k), math.sin(tone * k))
        elif k not in training:
            value += noise * complex(rng.standard_normal(), rng.standard_normal())
        value *= 1j ** (k % 4)
        segment.append((system.clip12(round(value.real)), system.clip12(round(value.imag))))

    # Check that a scaled Q sum lies in the 128 counts above -2^16
    # There the scaling adder's low byte carries past an all-ones middle byte.
    data = system.derotated(system.capture_samples(segment, 0))
    burst = data[sch_at - system.SETTLE:sch_at - system.SETTLE + tables.BURST_SYMBOLS]
    _, corr_q = ncm_mlse.correlate(burst, True, 0)
    sums = [ncm_mlse.pattern_sum(corr_q, pattern, True) for pattern in range(16)]
    if not any(-65536 <= value < -65408 for value in sums):
        raise SystemExit("carry scene does not reach the scaling carry")
    return segment


def bcch_rows(profile, segment, data, decodes):
    """Expected type-3 words at every capture start; decodes says whether the exact start passes the Fire check."""
    rows = []
    for shift in system.SHIFTS:
        ok, bits = system.bcch_decode(system.bcch_capture(segment, BCCH_OFFSET, shift), BCCH_TSC)
        if shift == 0 and (ok != decodes or (decodes and bits != data)):
            raise SystemExit(f"profile {profile}: Fire check of the BCCH scene is {ok}, expected {decodes}")
        words = ncm_decoder.message(3, {"ok": ok, "ba_index": 0, "arfcn": 0, "bits": bits})
        rows += [int(ok)] + words[1:] + [0]
        print(f"profile {profile}: BCCH scene, tsc {BCCH_TSC} offset {BCCH_OFFSET}, capture shift {shift}, Fire check {ok}")
    return rows


def raw_results(profile, segment):
    results = []
    for shift in system.SHIFTS:
        result = system.reconfirm(system.capture_samples(segment, shift))
        if not result["ok"]:
            raise SystemExit(f"profile {profile}: capture shift {shift} does not decode")
        results.append(result_word(result))
    return results


def main():
    rng = np.random.default_rng(2024)
    profile_rows = [0] * PROFILES
    radio_rows = [0] * (PROFILES * GAINS)
    stream_rows = [0] * (PROFILES * system.SEGMENT // 32)
    raw_rows = [0] * (len(RAW_SCENES) * system.SEGMENT)
    expect_rows = [0] * (PROFILES * 4)

    def fill_radio(profile, carriers):
        for gain in range(GAINS):
            step, level = system.window_step(carriers[gain], gain)
            i, q = carriers[gain]
            radio_rows[profile * GAINS + gain] = level << 30 | step << 24 | (q & 0xFFF) << 12 | (i & 0xFFF)

    # Build the stream profiles
    for profile in range(1, len(LEVELS) + 1):
        bits, carriers, lowest, highest, results, (bsic, fn) = stream_profile(profile, rng)
        profile_rows[profile] = 1 << 18 | profile << 12 | lowest << 6 | highest
        fill_radio(profile, carriers)
        for word in range(system.SEGMENT // 32):
            stream_rows[profile * system.SEGMENT // 32 + word] = sum(bits[32 * word + b] << b for b in range(32))
        for index, word in enumerate(results):
            expect_rows[profile * 4 + index] = word
        print(f"profile {profile:2d}: level {LEVELS[profile - 1]:2d} capture gains {lowest}..{highest}"
              f" bsic {bsic:02x} fn {fn:05x} sch_pos {(results[1] >> 16) & 0x7FF}")

    # Build the derotation scene and show that a 12-bit read would change its result
    carrier = system.amplitude(40, system.GAIN_INIT, 0.3)
    segment = derotation_scene(rng, carrier)
    results = raw_results(DEROTATION, segment)
    for shift in system.SHIFTS:
        wrapped = system.reconfirm(system.capture_samples(segment, shift), wide=False)
        if result_word(wrapped) == results[system.SHIFTS.index(shift)]:
            raise SystemExit("derotation scene does not expose a 12-bit read")
    scenes = {DEROTATION: segment}
    print(f"profile {DEROTATION}: derotation scene, freq {results[1] & 0xFFFF} sch_pos {(results[1] >> 16) & 0x7FF}")
    for index, word in enumerate(results):
        expect_rows[DEROTATION * 4 + index] = word
    fill_radio(DEROTATION, [carrier] * GAINS)

    # Build the BCCH scene and decode it at every capture start
    carrier = system.amplitude(36, system.GAIN_INIT, 1.9)
    data = [int(bit) for bit in rng.integers(0, 2, ncm_decoder.BCCH_DATA_BITS)]
    segment = bcch_scene(rng, carrier, data)
    scenes[BCCH] = segment
    fill_radio(BCCH, [carrier] * GAINS)
    # Only the exact capture start decodes, because eq_base is fixed and the soft value needs the first tap
    expect_bcch = bcch_rows(BCCH, segment, data, True)

    # Build a block near full scale that noise keeps from decoding
    # Its decoded bits still go out and depend on every soft value, so they expose small equalizer faults.
    noisy_rng = np.random.default_rng(BCCH_NOISY)
    data = [int(bit) for bit in noisy_rng.integers(0, 2, ncm_decoder.BCCH_DATA_BITS)]
    taps = (1300.0, 500.0 * complex(math.cos(0.4), math.sin(0.4)))
    segment = bcch_scene(noisy_rng, carrier, data, taps, 600.0)
    scenes[BCCH_NOISY] = segment
    fill_radio(BCCH_NOISY, [carrier] * GAINS)
    expect_bcch += bcch_rows(BCCH_NOISY, segment, data, False)

    # Put an SCH exactly on the detection threshold, so that it is not found
    # Its samples of 1025 reach bit 9 of the Q correlator's carry rows, where a lost carry lifts the lag over it.
    carrier = (1025, -1025)
    bits, segment = threshold_bits(np.random.default_rng(43), carrier)
    results = []
    for shift in system.SHIFTS:
        result = system.reconfirm(system.capture_samples(segment, shift))
        if not result["fcch"] or result["sch"]:
            raise SystemExit(f"profile {THRESHOLD}: capture shift {shift} does not find the FCCH alone")
        results.append(result_word(result))
    profile_rows[THRESHOLD] = 1 << 18 | THRESHOLD << 12 | 63
    fill_radio(THRESHOLD, [carrier] * GAINS)
    for word in range(system.SEGMENT // 32):
        stream_rows[THRESHOLD * system.SEGMENT // 32 + word] = sum(bits[32 * word + b] << b for b in range(32))
    for index, word in enumerate(results):
        expect_rows[THRESHOLD * 4 + index] = word
    print(f"profile {THRESHOLD}: SCH on the threshold, not found")

    # Build an SCH whose estimate reaches the carry of the 64/56 scaling, and whose noisy data then decodes only
    # with the exact estimate
    segment = carry_scene(np.random.default_rng(1002), carrier, 700.0)
    results = raw_results(CARRY, segment)
    scenes[CARRY] = segment
    fill_radio(CARRY, [carrier] * GAINS)
    for index, word in enumerate(results):
        expect_rows[CARRY * 4 + index] = word
    print(f"profile {CARRY}: scaling carry scene, sch_pos {(results[1] >> 16) & 0x7FF}")

    # Build a noisy BCCH block behind four taps in which the first sample of each burst changes the decoded bits
    # The bench captures it right after the carry scene, so a first sample left unwritten reads the carry scene.
    edge_rng = np.random.default_rng(5014)
    data = [int(bit) for bit in edge_rng.integers(0, 2, ncm_decoder.BCCH_DATA_BITS)]
    taps = (700.0, 500.0 * complex(math.cos(1.1), math.sin(1.1)), 400.0 * complex(math.cos(2.0), math.sin(2.0)),
            300.0 * complex(math.cos(-0.7), math.sin(-0.7)))
    segment = bcch_scene(edge_rng, system.amplitude(36, system.GAIN_INIT, 1.9), data, taps, 600.0)
    for shift in (-1, 0):
        bursts = system.bcch_capture(segment, BCCH_OFFSET, shift)
        exact = system.bcch_decode(bursts, BCCH_TSC)
        for previous in (-1, 0):
            stale = system.capture_samples(scenes[CARRY], previous)
            if system.bcch_decode([[stale[512 * k]] + burst[1:] for k, burst in enumerate(bursts)], BCCH_TSC) == exact:
                raise SystemExit("BCCH edge scene does not depend on the first sample of its bursts")
    scenes[BCCH_EDGE] = segment
    fill_radio(BCCH_EDGE, [system.amplitude(36, system.GAIN_INIT, 1.9)] * GAINS)
    expect_bcch += bcch_rows(BCCH_EDGE, segment, data, False)

    for profile, scene in RAW_SCENES.items():
        profile_rows[profile] = 2 << 18 | scene << 12 | 63
        for k, (i, q) in enumerate(scenes[profile]):
            raw_rows[scene * system.SEGMENT + k] = (q & 0xFFF) << 12 | (i & 0xFFF)

    # Check vectors for the bench's own average and ranking
    check_rows = []
    for _ in range(64):
        counts = [int(c) for c in rng.integers(0, 9, 32)]
        levels = [[int(v) for v in rng.integers(0, 64, count)] for count in counts]
        averages = [system.average(values) for values in levels]
        ranked = system.rank(averages, counts)
        for entry in range(32):
            sums = sum(levels[entry])
            check_rows.append(counts[entry] << 16 | averages[entry] << 10 | sums)
        for position in range(6):
            check_rows.append(1 << 5 | ranked[position] if position < len(ranked) else 0)
        check_rows += [0, 0]

    os.makedirs(CASES, exist_ok=True)
    write("profiles.hex", 20, profile_rows)
    write("radio.hex", 36, radio_rows)
    write("streams.hex", 32, stream_rows)
    write("raw.hex", 24, raw_rows)
    write("sch_expect.hex", 55, expect_rows)
    write("bcch_expect.hex", 32, expect_bcch)
    write("rank_check.hex", 20, check_rows)
    print("cases: all written")


if __name__ == "__main__":
    main()
