#!/usr/bin/env python3
# Chetwynd-CRB reference model

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import cycles_to_freq16, freq24_to_cycles, wrap
from slice_model import (LOOP_GAIN, SEARCH_CTRL, SEARCH_SWEEP, SEARCH_THRESH, SEARCH_WINDOW,
                         SLOT_ENABLE, SLOT_QPSK, Slice)
from top import LANE_LATENCY, LANES, Top, slice_address


# Vector words
def encode_in(slot, i, q):
    return (1 << 29) | (slot << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


def decode_in(word):
    if not (word >> 29) & 1:
        return None
    return (word >> 24) & 0x1F, wrap(word >> 12, 12), wrap(word, 12)


def encode_out(output):
    if output is None:
        return 0
    lock, slot, i, q = output
    return (lock << 30) | (1 << 29) | (slot << 24) | ((i & 0xFFF) << 12) | (q & 0xFFF)


# Case files
def write_words(path, header, words):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for word in words:
            handle.write(f"{word:08X}\n")


def read_words(path):
    words = []
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line and not line.startswith("//"):
                words.append(int(line, 16))
    return words


def write_config(path, header, writes, cycles):
    with open(path, "w") as handle:
        for line in header:
            handle.write(f"// {line}\n")
        for address, data in writes:
            handle.write(f"{address:04X}{data:08X}\n")
        handle.write(f"FFFF{cycles:08X}\n")


def read_config(path):
    writes = []
    cycles = None
    for word in read_words(path):
        address = word >> 32
        data = word & 0xFFFFFFFF
        if address == 0xFFFF:
            cycles = data
            break
        writes.append((address, data))
    return writes, cycles


# Test carrier, one symbol a call
class Tone:
    def __init__(self, offset, qpsk, amplitude=700, noise=10, seed=7, rng=None):
        self.rng = rng or random.Random(seed)
        self.offset = offset
        self.qpsk = qpsk
        self.amplitude = amplitude
        self.noise = noise
        self.phase = self.rng.random()
        self.count = 0
        self.sent = []

    def next(self, amplitude=None):
        rng = self.rng
        data = complex(rng.choice((-1, 1)), rng.choice((-1, 1)) if self.qpsk else 0)
        level = self.amplitude if amplitude is None else amplitude
        value = level * data * cmath.exp(2j * math.pi * (self.offset * self.count + self.phase))
        value += complex(rng.gauss(0, self.noise), rng.gauss(0, self.noise))
        self.count += 1
        self.sent.append(data)
        return (max(-2048, min(2047, math.floor(value.real + 0.5))),
                max(-2048, min(2047, math.floor(value.imag + 0.5))))


# Loop gains of the cases and acquisition runs: kp 1, ki 6, kl 3
CASE_LOOP_GAIN = 0x00030601


# One carrier acquired by the searcher on slot 0 of a slice
def acquire(offset, qpsk, first=-0.1, step=0.05, steps=5, centre=0.0, dwell=2, threshold=4000,
            spacing=9, symbols=600, points=32):
    unit = Slice(0, points)
    registers = {
        SLOT_ENABLE: 1,
        SLOT_QPSK: int(qpsk),
        LOOP_GAIN: CASE_LOOP_GAIN,
        SEARCH_SWEEP: (cycles_to_freq16(step) & 0xFFFF) << 16 | (cycles_to_freq16(first) & 0xFFFF),
        SEARCH_CTRL: 1 << 31 | dwell << 8 | steps,
        SEARCH_THRESH: threshold,
        SEARCH_WINDOW: cycles_to_freq16(centre) & 0xFFFF,
    }
    for offset_register, value in registers.items():
        unit.write_register(offset_register, value)
    tone = Tone(offset, qpsk)
    for cycle in range(symbols * spacing):
        symbol = (0,) + tone.next() if cycle % spacing == 0 else None
        unit.tick(symbol)
    log = unit.searcher.log
    decisions = [event for event in log if event[0] == "decide"]
    reseeds = [event for event in log if event[0] == "reseed"]
    context = unit.contexts[0]
    return {
        "claims": sum(1 for event in log if event[0] == "claim"),
        "decisions": decisions,
        "seed": reseeds[0][3] if reseeds else None,
        "locked": context.lock,
        "freq": freq24_to_cycles(context.freq),
    }


ACQUISITION_CASES = (
    (0.08, True, {}),
    (0.11, True, {}),
    (-0.09, True, {}),
    (-0.12, True, {}),
    (0.08, True, {"centre": 0.05}),
    (-0.13, False, {}),
    (0.2, False, {}),
    (0.08, True, {"threshold": 100000}),
)


def acquisition_table():
    print("offset  mod   settings              first decision (step, bin, level)  seed            locked at")
    for offset, qpsk, settings in ACQUISITION_CASES:
        result = acquire(offset, qpsk, **settings)
        step, k, level = result["decisions"][0][3:6]
        seed = result["seed"]
        seed_text = f"{seed & 0xFFFF:#06x} {seed / 65536:+.4f}" if seed is not None else "none"
        locked = f"{result['freq']:+.5f}" if result["locked"] else "not locked"
        text = ", ".join(f"{key} {value}" for key, value in settings.items()) or "-"
        print(f"{offset:+.3f}  {'QPSK' if qpsk else 'BPSK'}  {text:20s}  step {step}, bin {k:2d}, {level:8d}"
              f"         {seed_text}  {locked}  ({result['claims']} claims)")


# Case run at the pins
def run_case(writes, cycles, in_words, points=32, top=None):
    top = top or Top(points)
    for address, data in writes:
        top.write_register(address, data)

    out_words = [0] * (cycles * LANES)
    for cycle in range(cycles + LANE_LATENCY):
        if cycle < cycles:
            symbols = [decode_in(in_words[cycle * LANES + lane]) for lane in range(LANES)]
        else:
            symbols = [None] * LANES
        pins = top.tick(symbols)
        source = cycle - LANE_LATENCY
        for lane, output in enumerate(pins):
            if source < 0:
                if output is not None:
                    raise RuntimeError(f"valid output in cycle {cycle} before any input")
                continue
            out_words[source * LANES + lane] = encode_out(output)
    return out_words, top


def replay(base, points):
    writes, cycles = read_config(base + ".cfg.hex")
    in_words = read_words(base + ".in.hex")
    expected = read_words(base + ".out.hex")
    print(f"replay {base}: {len(writes)} register writes, {cycles} cycles")
    got, top = run_case(writes, cycles, in_words, points)
    mismatches = [n for n, (a, b) in enumerate(zip(got, expected)) if a != b]
    if len(got) != len(expected):
        print(f"FAIL {base}: {len(expected)} expected words, model gives {len(got)}")
        return False
    for n in mismatches[:10]:
        print(f"  cycle {n // LANES} lane {n % LANES}: file {expected[n]:08X} model {got[n]:08X}")
    locked = sum(bin(unit.lock_status).count("1") for unit in top.slices)
    print(f"{'FAIL' if mismatches else 'PASS'} {base}: {len(mismatches)} mismatches, "
          f"{locked} carriers locked at the end")
    return not mismatches


def main():
    parser = argparse.ArgumentParser(description="Replay vector cases through the reference model.")
    parser.add_argument("cases", nargs="*", help="case path without the .cfg.hex suffix")
    parser.add_argument("--points", type=int, default=16, help="FFT_POINTS")
    parser.add_argument("--acquisition", action="store_true", help="print the searcher expectations")
    args = parser.parse_args()
    if args.acquisition:
        acquisition_table()
    results = [replay(base, args.points) for base in args.cases]
    return 0 if all(results) else 1


if __name__ == "__main__":
    sys.exit(main())
