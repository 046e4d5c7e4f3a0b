#!/usr/bin/env python3
# Reference model self-check

import cmath
import math
import os
import sys

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from arith import HOLD, SEARCH, SINE_TABLE, TRACK, cycles_to_freq16, derotate, freq24_to_cycles, sin_cos
from crb_model import CASE_LOOP_GAIN, Tone, acquire, read_config, read_words, run_case
from slice_model import (LOCK_COUNT, LOCK_THRESH, LOOP_GAIN, SEARCH_CTRL, SEARCH_SWEEP, SEARCH_THRESH,
                         SEARCH_TIMEOUT, SEARCH_WINDOW, SLOT_ENABLE, SLOT_QPSK, Seed, Slice)
from spectrum import (bin_offset, fft_block, output_bins, peak, power_sample, reseed_frequency,
                      step_frequencies)
from top import (CONTROL, ID, LANE_LATENCY, MBIST_CTRL, MBIST_CYCLES, MBIST_FAIL, STATUS, Top,
                 march_c_minus, slice_address)


# One slice, carriers by slot, one symbol every `spacing` cycles in slot order
class Bench:
    def __init__(self, carriers, registers, spacing=10):
        self.slice = Slice()
        for offset, value in registers.items():
            self.slice.write_register(offset, value)
        self.carriers = carriers
        self.order = sorted(carriers)
        self.spacing = spacing
        self.cycle = 0
        self.outputs = {slot: [] for slot in carriers}
        self.aid = {}

    def add_carrier(self, slot, tone):
        self.carriers[slot] = tone
        self.order = sorted(self.carriers)
        self.outputs[slot] = []

    def run(self, cycles):
        for _ in range(cycles):
            symbol = None
            frame, position = divmod(self.cycle, self.spacing)
            if position == 0:
                slot = self.order[frame % len(self.order)]
                symbol = (slot,) + self.carriers[slot].next()
            output = self.slice.tick(symbol, self.aid.pop(self.cycle, None))
            if output is not None:
                self.outputs[output[1]].append(output)
            self.cycle += 1


def check(condition, text):
    if not condition:
        raise AssertionError(text)


# Sine and cosine table
def test_sine_table():
    check(len(SINE_TABLE) == 256, "table has 256 entries")
    check((SINE_TABLE[0], SINE_TABLE[1], SINE_TABLE[128], SINE_TABLE[255]) == (3, 9, 726, 1023),
          f"table spot values {SINE_TABLE[0]} {SINE_TABLE[1]} {SINE_TABLE[128]} {SINE_TABLE[255]}")
    for bin_index in range(1024):
        angle = 2 * math.pi * (bin_index + 0.5) / 1024
        expected = (int(math.copysign(math.floor(abs(1023 * math.sin(angle)) + 0.5), math.sin(angle))),
                    int(math.copysign(math.floor(abs(1023 * math.cos(angle)) + 0.5), math.cos(angle))))
        got = sin_cos(bin_index << 12)
        check(got == expected, f"bin {bin_index}: sin/cos {got}, expected {expected}")
    print("  1024 phase bins match 1023 sin and cos at the bin centre")


def test_derotation_rounding():
    check(derotate(1000, 0, 0) == (999, -3), f"derotate(1000, 0, 0) = {derotate(1000, 0, 0)}")
    check(derotate(2047, 2047, 0x080000) == (2047, -10), "saturation at 45 degrees")
    check(derotate(-2048, -2048, 0x080000) == (-2048, 10), "negative saturation at 45 degrees")
    print("  rounding and saturation of the derotator")


# FFT engine
def test_fft_against_numpy():
    rng = np.random.default_rng(5)
    for points in (16, 32, 64):
        stages = points.bit_length() - 1
        worst = 0.0
        for _ in range(50):
            samples = rng.integers(-20000, 20000, size=(points, 2))
            outputs = fft_block([tuple(s) for s in samples])
            got = np.zeros(points, complex)
            for n, k in enumerate(output_bins(points)):
                got[k] = complex(*outputs[n])
            reference = np.fft.fft(samples[:, 0] + 1j * samples[:, 1]) / points * (32767 / 32768) ** stages
            worst = max(worst, np.max(np.abs(got - reference)))
        check(worst < stages + 1, f"N={points}: error {worst:.2f} LSB")
        print(f"  N={points}: worst error against numpy {worst:.2f} LSB")


def test_bit_reversed_order():
    for points in (16, 32, 64):
        bins = output_bins(points)
        for w in range(points // 2):
            check(bins[2 * w + 1] == bins[2 * w] + points // 2, f"N={points} word {w}")
            check(bins[2 * w] < points // 2, f"N={points} word {w} low bin")
    tone = [(round(8000 * math.cos(2 * math.pi * 5 * n / 32)), round(8000 * math.sin(2 * math.pi * 5 * n / 32)))
            for n in range(32)]
    outputs = fft_block(tone)
    best = max(range(32), key=lambda n: outputs[n][0] ** 2 + outputs[n][1] ** 2)
    check(output_bins(32)[best] == 5, f"tone at bin 5 found in output {best}")
    print("  outputs 2w and 2w+1 hold bins k and k+N/2, a bin-5 tone peaks at bin 5")


def test_power_and_peak():
    check(power_sample(512, 0, False) == (2048, 0), "square of (512, 0)")
    check(power_sample(512, 0, True) == (128, 0), "fourth power of (512, 0)")
    check(power_sample(-2048, -2048, True) == (-32767, 0), "square saturates")
    check(power_sample(0, -2048, True) == (32767, 0), "fourth power saturates")
    check(peak([3, 9, 9, 1]) == 1, "first of equal peaks wins")
    print("  square, fourth power and the tie rule")


def test_reseed_wrap():
    first = cycles_to_freq16(-0.1)
    step = cycles_to_freq16(0.05)
    check(step_frequencies(first, step, 5) == [first + n * step for n in range(5)], "step sequence")
    check(step_frequencies(first, step, 0) == [first], "0 steps count as 1")
    check(bin_offset(23, 32, True) == -9 * 512, "QPSK offset of bin 23")
    check(bin_offset(9, 32, False) == 9 * 1024, "BPSK offset of bin 9")
    seed = reseed_frequency(first, 23, 32, True, 0)
    check(abs(seed / 65536 - 0.08) < 0.001, f"seed {seed / 65536:.4f}, expected about +0.08")
    raw = first + bin_offset(23, 32, True)
    check(abs(raw / 65536 + 0.17) < 0.001, "unwrapped seed is a quarter off")
    print(f"  peak bin 23 at step -0.1 reseeds at {seed / 65536:+.4f}, not {raw / 65536:+.4f}")


# Loop
def test_loop_locks_at_offset():
    for qpsk, offset in ((False, 0.0015), (True, -0.0012)):
        tone = Tone(offset, qpsk)
        bench = Bench({3: tone}, {SLOT_ENABLE: 1 << 3, SLOT_QPSK: int(qpsk) << 3, LOOP_GAIN: CASE_LOOP_GAIN})
        bench.run(10 * 400)
        context = bench.slice.contexts[3]
        error = freq24_to_cycles(context.freq) - offset
        locked_at = next(n for n, out in enumerate(bench.outputs[3]) if out[0])
        check(context.lock == 1, "carrier locks")
        check(abs(error) < 5e-5, f"frequency error {error:.2e}")
        print(f"  {'QPSK' if qpsk else 'BPSK'} at {offset:+.4f}: locked at symbol {locked_at}, "
              f"NCO {freq24_to_cycles(context.freq):+.6f}")


def test_default_gains_lock():
    tone = Tone(0.001, False)
    bench = Bench({0: tone}, {SLOT_ENABLE: 1})
    bench.run(10 * 600)
    check(bench.slice.contexts[0].lock == 1, "locks with the reset gains")
    locked_at = next(n for n, out in enumerate(bench.outputs[0]) if out[0])
    print(f"  BPSK at +0.001 with reset gains locked at symbol {locked_at}")


def test_hold_slot():
    tone = Tone(0.0, False)
    bench = Bench({4: tone}, {SLOT_ENABLE: 0})
    bench.run(10 * 100)
    context = bench.slice.contexts[4]
    check(context.state == HOLD and context.lock == 0 and context.freq == 0, "disabled slot is held")
    check(all(out[0] == 0 for out in bench.outputs[4]), "never locked")
    print("  a disabled slot stays in hold and never locks")


# Searcher
def search_bench(offset, qpsk, spacing=9, steps=5, dwell=2):
    registers = {
        SLOT_ENABLE: 1,
        SLOT_QPSK: int(qpsk),
        LOOP_GAIN: CASE_LOOP_GAIN,
        SEARCH_SWEEP: (cycles_to_freq16(0.05) & 0xFFFF) << 16 | (cycles_to_freq16(-0.1) & 0xFFFF),
        SEARCH_CTRL: 1 << 31 | dwell << 8 | steps,
        SEARCH_THRESH: 4000,
        SEARCH_WINDOW: 0,
    }
    return Bench({0: Tone(offset, qpsk, seed=11)}, registers, spacing)


def test_quarter_ambiguity():
    bench = search_bench(0.08, True)
    bench.run(9 * 400)
    reseeds = [event for event in bench.slice.searcher.log if event[0] == "reseed"]
    check(len(reseeds) == 1, f"one reseed, got {reseeds}")
    seed = reseeds[0][3] / 65536
    check(abs(seed - 0.08) < 0.002, f"seeded at {seed:+.4f}")
    context = bench.slice.contexts[0]
    check(context.lock == 1, "locks after the reseed")
    check(abs(freq24_to_cycles(context.freq) - 0.08) < 2e-4, "locks at +0.08")

    # Derotated symbols against the sent data must keep one rotation
    tone = bench.carriers[0]
    turns = []
    for n, (_, _, i, q) in enumerate(bench.outputs[0][-40:]):
        sent = tone.sent[len(bench.outputs[0]) - 40 + n]
        turns.append(cmath.phase(complex(i, q) / sent))
    spread = max(abs(cmath.phase(cmath.exp(1j * (t - turns[0])))) for t in turns)
    check(spread < 0.3, f"constellation turns by up to {spread:.2f} rad")
    print(f"  QPSK at +0.08, sweep from -0.1: seeded at {seed:+.4f}, locked at "
          f"{freq24_to_cycles(context.freq):+.5f}, constellation fixed within {spread:.2f} rad")


def test_bpsk_search():
    bench = search_bench(-0.13, False, spacing=12)
    bench.run(12 * 600)
    reseeds = [event for event in bench.slice.searcher.log if event[0] == "reseed"]
    context = bench.slice.contexts[0]
    check(reseeds and abs(reseeds[-1][3] / 65536 + 0.13) < 0.004, f"BPSK reseed {reseeds}")
    check(context.lock == 1 and abs(freq24_to_cycles(context.freq) + 0.13) < 2e-4, "BPSK locks at -0.13")
    print(f"  BPSK at -0.13: seeded at {reseeds[-1][3] / 65536:+.4f} and locked")


def test_sweep_without_peak():
    result = acquire(0.08, True, threshold=100000, symbols=1500)
    steps = [event[3] for event in result["decisions"]]
    check(result["seed"] is None and result["claims"] == 1, "no reseed, position kept")
    check(steps[:7] == [0, 1, 2, 3, 4, 0, 1], f"step sequence {steps[:7]}")
    check(acquire(0.08, True)["seed"] == 0x1466, "seed of the +0.08 example")
    print(f"  below threshold the sweep runs steps {steps[:7]} and never reseeds")


def test_settle_blocks_reclaim():
    bench = search_bench(0.08, True)
    bench.run(9 * 400)
    claims = [event for event in bench.slice.searcher.log if event[0] == "claim"]
    check(len(claims) == 1, f"claimed once, got {len(claims)}")
    print("  a reseeded carrier is not claimed again while it settles and locks")


def test_timeout_frees_position():
    bench = search_bench(0.08, True)
    bench.slice.write_register(SEARCH_TIMEOUT, 200)
    bench.run(9 * 3)
    for _ in range(300):
        bench.slice.tick(None)
    frees = [event for event in bench.slice.searcher.log if event[0] == "free"]
    check(frees and frees[-1][3] == "timeout", f"freed by timeout, got {frees}")
    check(bench.slice.searcher.busy_mask() == 0, "no position busy")
    print("  a position whose carrier stops is freed by the timeout")


# Outcomes where requests meet
def quiet_slice(enable=0xFFFFFFFF, registers=None):
    unit = Slice()
    unit.write_register(SLOT_ENABLE, enable)
    unit.write_register(LOOP_GAIN, CASE_LOOP_GAIN)
    for offset, value in (registers or {}).items():
        unit.write_register(offset, value)
    return unit


def test_seed_waits_for_update_in_flight():
    unit = quiet_slice()
    unit.tick((5, 700, 0))
    for cycle in range(1, 25):
        symbol = (5, 700, 0) if cycle == 12 else None
        aid = (5, 0x1234) if cycle == 8 else None
        unit.tick(symbol, aid)
        if cycle == 9:
            check(unit.contexts[5].freq != 0x123400, "update in flight is not replaced")
    check(unit.contexts[5].freq == 0x123400, "seed lands at the next symbol")
    print("  a seed posted behind an update in flight lands at the next symbol")


def test_seed_posted_at_e6():
    unit = quiet_slice()
    unit.pending[5] = Seed(0x0100, TRACK, "aid")
    unit.tick((5, 700, 0))
    for _ in range(1, 7):
        unit.tick(None)
    unit.tick(None, (5, 0x0200))
    unit.tick(None)
    check(unit.contexts[5].freq == 0x010000, "the older seed lands with this symbol")
    check(unit.pending[5].freq == 0x0200, "the new seed stays pending")
    print("  a seed posted as the symbol passes e6 waits for the next symbol")


def test_newer_seed_replaces():
    unit = quiet_slice()
    unit.tick(None, (5, 0x0100))
    unit.tick(None, (5, 0x0300))
    unit.apply_posts(None, [(6, 0x0010, SEARCH), (6, 0x0020, SEARCH)])
    check(unit.pending[5].freq == 0x0300, "newer aid seed replaces")
    check(unit.pending[6].freq == 0x0020, "newer step seed replaces")
    print("  a newer seed of one source replaces the pending one")


def test_aid_beats_step_seed():
    registers = {SEARCH_CTRL: 1 << 31 | 1 << 8 | 1, SEARCH_SWEEP: 0x01000100}
    same_cycle = quiet_slice(registers=registers)
    same_cycle.tick((5, 700, 0))
    for cycle in range(1, 9):
        same_cycle.tick(None, (5, 0x0777) if cycle == 8 else None)
    check(any(event[0] == "claim" for event in same_cycle.searcher.log), "slot claimed in that cycle")
    check(any(event[0] == "step dropped" for event in same_cycle.events), "step seed dropped")
    check(same_cycle.pending[5].source == "aid" and same_cycle.pending[5].freq == 0x0777, "aid seed wins")
    check(same_cycle.searcher.busy_mask() == 0, "aid seed frees the position")

    later = quiet_slice()
    later.tick(None, (5, 0x0777))
    later.apply_posts(None, [(5, 0x0100, SEARCH)])
    check(later.pending[5].source == "aid", "later step seed is dropped")
    print("  the aid seed wins in the same cycle and against a later step seed")


def lock_bench():
    unit = quiet_slice(registers={LOCK_COUNT: 0x4004})
    cycle = 0

    # Stop before the symbol whose update declares lock
    while True:
        context = unit.contexts[5]
        about_to_lock = (not context.lock and context.level > unit.config.lock_thresh
                         and context.count + 1 >= unit.config.lock_count)
        if cycle % 10 == 0 and about_to_lock:
            return unit
        unit.tick((5, 700, 0) if cycle % 10 == 0 else None)
        cycle += 1
        check(cycle < 2000, "carrier never came close to lock")


def test_seed_meets_lock():
    unit = lock_bench()
    unit.tick((5, 700, 0))
    for n in range(1, 10):
        unit.tick(None, (5, 0x0500) if n == 6 else None)
    check(unit.contexts[5].lock == 0 and unit.contexts[5].freq == 0x050000,
          "seed landing on the update that would lock stops the lock")

    unit = lock_bench()
    unit.tick((5, 700, 0))
    for n in range(1, 20):
        unit.tick((5, 700, 0) if n == 10 else None, (5, 0x0500) if n == 7 else None)
    events = [e for e in unit.events if e[0] == "seed"]
    check(unit.contexts[5].lock == 1 and events[-1][3] == "discarded", "seed taken by a locked carrier is discarded")
    print("  a seed stops a lock on its landing update and is discarded on a locked carrier")


def test_aid_dropped_when_disabled_or_locked():
    unit = quiet_slice(enable=0x1)
    unit.tick(None, (5, 0x0100))
    check(unit.pending[5] is None, "disabled slot drops the aid seed")
    unit.lock_status = 1
    unit.tick(None, (0, 0x0100))
    check(unit.pending[0] is None, "locked slot drops the aid seed")
    print("  aid seeds to a disabled or locked slot are dropped")


def test_aid_cancels_block_in_engine():
    bench = search_bench(0.08, True)
    bench.slice.write_register(SLOT_ENABLE, 0x3)
    bench.add_carrier(1, Tone(-0.05, True, seed=3))
    for _ in range(20000):
        bench.run(1)
        if bench.slice.searcher.engine is not None:
            break
    position = bench.slice.searcher.engine[0]
    slot = position.slot
    bench.aid[bench.cycle] = (slot, 0x0100)
    bench.run(1)
    check(position.cancelled, "position is cancelled")
    bench.run(200)
    reseeds = [e for e in bench.slice.searcher.log if e[0] == "reseed"]
    check(all(e[2] != slot for e in reseeds), "cancelled block reseeds nobody")
    print(f"  an aid seed for slot {slot} with its block in the engine cancels the block")


# Top
def test_lane_latency_and_registers():
    top = Top()
    check(top.read_register(ID) == 0x43520120, "ID")
    check(top.read_register(slice_address(2, LOOP_GAIN)) == 0x00030601, "LOOP_GAIN reset")
    check(top.read_register(slice_address(2, LOCK_THRESH)) == 0x01000200, "LOCK_THRESH reset")
    check(top.read_register(slice_address(2, LOCK_COUNT)) == 0x00004010, "LOCK_COUNT reset")
    check(top.read_register(slice_address(2, SEARCH_TIMEOUT)) == 0x00001000, "SEARCH_TIMEOUT reset")
    check(top.read_register(0x0FF) == 0 and top.read_register(0x120) == 0, "unlisted addresses read 0")
    top.write_register(slice_address(1, SLOT_ENABLE), 0xFFFFFFFF)
    seen = None
    for cycle in range(20):
        symbols = [None] * 8
        if cycle == 3:
            symbols[1] = (7, 100, -100)
        pins = top.tick(symbols)
        if pins[1] is not None:
            seen = cycle
    check(seen == 3 + LANE_LATENCY, f"output in cycle {seen}")
    print("  register reset values and the 11-cycle lane latency")


def test_lock_reports_meet():
    top = Top()
    top.write_register(CONTROL, 1)
    top.write_register(0x100, 0x3 << 4 | 0x3)
    top.write_register(0x104, 0x3)
    top.write_register(0x108, 0x5)
    top.reports = [[] for _ in range(8)]
    top.reports[1] = [(0, 1, 0x1111)]
    top.reports[0] = [(1, 1, 0x0AAA)]
    top.reports[2] = [(0, 1, 0x2222)]
    top.aid_tick()
    check(top.read_register(0x123) == (1 << 31) | 0x0AAA, "lowest slice wins within one group")
    check(top.read_register(0x125) == (1 << 31) | 0x2222, "other group is stored too")

    # A new report in the middle of a walk
    top.reports = [[] for _ in range(8)]
    for _ in range(5):
        top.aid_tick()
    top.reports[0] = [(1, 1, 0x0BBB)]
    seeds = []
    for _ in range(80):
        seeds.append(top.aid_tick()[0])
        top.reports = [[] for _ in range(8)]
    sent = [s for s in seeds if s is not None]
    check(sent[-1] == (1, 0x0BBB) and (0, 0x0BBB) in sent, "the group is walked again with the new frequency")
    print("  lock reports in one cycle and a report during a walk")


def test_march_results():
    check(march_c_minus() == 0, "clean march passes")
    check(march_c_minus((3, 3, 5, 1)) == 1 << 15, "stuck-at-1 in slice 3 u_bin_mem")
    check(march_c_minus((0, 0, 45, 0)) == 1, "stuck-at-0 in slice 0 u_ctx_nco")
    check(march_c_minus((7, 1, 5, 1)) == 1 << 29, "stuck-at-1 in slice 7 u_ctx_track")
    print("  a stuck bit fails exactly its own macro")


def test_mbist_under_traffic():
    top = Top()
    top.write_register(slice_address(0, SLOT_ENABLE), 0xFFFFFFFF)
    tone = Tone(0.0, False)
    for cycle in range(400):
        top.tick([(cycle % 32, *tone.next())] + [None] * 7)
    top.write_register(MBIST_CTRL, 1)
    cycles = top.read_register(MBIST_CYCLES)
    top.write_register(MBIST_CTRL, 1)
    check(top.read_register(MBIST_CYCLES) == cycles, "second start is ignored")
    valid_during = 0
    for cycle in range(cycles + 5):
        pins = top.tick([(cycle % 32, *tone.next())] + [None] * 7)
        if cycle > LANE_LATENCY and top.mbist_busy and pins[0] is not None:
            valid_during += 1
    check(valid_during == 0, "no valid output during the march")
    check(top.read_register(STATUS) == 0xD and top.read_register(MBIST_FAIL) == 0, "march passed")
    check(cycles < 5000, f"march takes {cycles} cycles")
    unit = top.slices[0]
    check(all(c.freq == 0 and c.phase == 0 and c.level == 0 for c in unit.contexts), "contexts cleared")
    check(all(p is None for p in unit.pending), "pending seeds cleared")
    print(f"  MBIST under traffic: outputs invalid, {cycles} cycles, contexts cleared after")


# Committed vector cases against the model as it stands
def test_cases_match_model():
    cases = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")
    names = sorted(name[:-8] for name in os.listdir(cases) if name.endswith(".cfg.hex"))
    check(names, "no vector cases found")
    for name in names:
        base = os.path.join(cases, name)
        writes, cycles = read_config(base + ".cfg.hex")
        expected = read_words(base + ".out.hex")
        got, _ = run_case(writes, cycles, read_words(base + ".in.hex"))
        check(got == expected, f"{name}: model and .out.hex differ")
        print(f"  {name}: {cycles} cycles match")


def main():
    tests = [(name, value) for name, value in globals().items() if name.startswith("test_")]
    failed = 0
    for name, function in tests:
        print(f"{name}")
        try:
            function()
        except (AssertionError, StopIteration) as error:
            failed += 1
            print(f"  FAIL: {error}")
    print(f"{len(tests) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
