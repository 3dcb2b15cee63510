#!/usr/bin/env python3
# Reference model self-test

import argparse
import os
import random
import sys
import time
from contextlib import contextmanager

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import canceller as model
import conventions as cv
import fifo


class CheckFailed(Exception):
    pass


def expect(condition, message):
    if not condition:
        raise CheckFailed(message)


def expect_equal(actual, expected, what):
    if actual != expected:
        raise CheckFailed("%s: got %r, expected %r" % (what, actual, expected))


@contextmanager
def replaced(name, function):
    original = getattr(model, name)
    setattr(model, name, function)
    try:
        yield
    finally:
        setattr(model, name, original)


# Deliberate faults

def prediction_rounding_down(taps, window):
    total = sum(tap * sample for tap, sample in zip(taps, window))
    rounded = (total + model.ROUNDING_BIAS - 1) >> cv.ROUNDING_SHIFT
    return min(max(rounded, cv.PREDICTION_MIN), cv.PREDICTION_MAX)


def outside_bin_strict(code, held_bin, hyst):
    return (code - 4 * held_bin + hyst) % 256 > 4 + 2 * hyst


FAULTS = {
    "truncate": ("error_step", model.truncating_step),
    "rounding": ("prediction", prediction_rounding_down),
    "hysteresis": ("outside_bin", outside_bin_strict),
}


# Stimulus helpers

UP = model.pack_votes([1])
DOWN = model.pack_votes([-1])
FULL_UP = model.pack_votes([1] * cv.VOTES)
FULL_DOWN = model.pack_votes([-1] * cv.VOTES)


class LaneBench:
    def __init__(self, taps=16, word=None, phase=0, **ports):
        self.lane = model.Lane(taps)
        self.word = word or [20] * 16
        self.phase = phase
        self.ports = dict(window=(0,) * taps, bank_ready=1)
        self.ports.update(ports)

    def step(self, **overrides):
        ports = dict(self.ports)
        ports.update(overrides)
        if (self.lane.edge + 1) % cv.FRAME == 0 and "history_load" not in overrides:
            ports.update(history_load=1, history_word=self.word, history_phase=self.phase)
        return self.lane.step(**ports)


def lctrl(adapt=1, mu=4, hyst=1):
    return adapt | mu << 1 | hyst << 4


def run_top(top, edges, codes=None, votes=None, sample=0, log=None):
    for _ in range(edges):
        edge = top.edge + 1
        lane_codes = codes(edge) if callable(codes) else (codes or [0] * 8)
        lane_votes = votes(edge) if callable(votes) else (votes or [0] * 8)
        ripple = sample(edge) if callable(sample) else sample
        outputs = top.step(lane_votes, lane_codes, ripple)
        if log is not None:
            log[edge] = outputs


def settle(top, access, limit=64, log=None, votes=None):
    for _ in range(limit):
        if access.done is not None and access.done <= top.edge:
            return access
        run_top(top, 1, sample=20, votes=votes, log=log)
    raise CheckFailed("ring access to 0x%04X never finished" % access.address)


# Checks

def check_vote_sum():
    expect_equal(model.vote_error(FULL_UP), 56, "56 up votes")
    expect_equal(model.vote_error(FULL_DOWN), -56, "56 down votes")
    expect_equal(model.vote_error(int("11" * 56, 2)), 0, "56 votes of 11")
    expect_equal(model.vote_error(0), 0, "56 votes of 00")
    expect_equal(model.vote_error(0b01), 1, "vote 0 = 01")
    expect_equal(model.vote_error(0b10), -1, "vote 0 = 10")
    expect_equal(model.vote_error(0b11_10_01_01 << 100), 1, "votes 50 to 53")
    return "e from -56 to +56, 00 and 11 count zero"


def check_error_step():
    table = [(1, 1, 0), (-1, 1, 0), (3, 1, 1), (-3, 1, -1), (56, 0, 56), (-56, 0, -56),
             (-56, 3, -7), (5, 2, 1), (-5, 2, -1), (-4, 2, -1), (0, 5, 0), (-56, 7, 0)]
    for error, mu, step in table:
        expect_equal(model.error_step(error, mu), step, "s for e=%d mu=%d" % (error, mu))
    for error, mu, step in [(-1, 1, -1), (-3, 1, -2), (-5, 2, -2)]:
        expect_equal(model.truncating_step(error, mu), step, "truncated s for e=%d mu=%d" % (error, mu))
    return "%d symmetric cases, truncation differs on negative odd errors" % len(table)


def drift_run(cycles, errors, mu=1):
    lane = model.Lane(16)
    window = (20,) * 16
    common = dict(window=window, mu=mu, bank_ready=1, base=2)
    inputs = {}
    for parity, error in enumerate(errors):
        votes = model.pack_votes([1 if error > 0 else -1] * abs(error))
        for load in (0, 1):
            inputs[parity, load] = model.LaneInputs(
                votes=votes, history_load=load, history_word=[20] * 16, **common)
    largest = 0
    adapted = 0
    for edge in range(cycles):
        outputs = lane.step_inputs(inputs[edge % 2, int(edge % cv.FRAME == 0)])
        adapted += outputs.adapted
        largest = max(largest, max(abs(tap) for tap in outputs.taps))
    return list(lane.taps), largest, adapted


def check_drift():
    cycles = 100_000
    taps, largest, adapted = drift_run(cycles, (1, -1))
    expect(adapted > cycles - 64, "lane adapted on only %d of %d edges" % (adapted, cycles))
    expect_equal(taps, [0] * 16, "taps after %d cycles of e = +1, -1 at mu = 1" % cycles)
    expect_equal(largest, 0, "largest tap magnitude")
    taps, largest, adapted = drift_run(20_000, (3, -3))
    expect(max(abs(tap) for tap in taps) <= 1 and largest <= 1,
           "e = +3, -3 at mu = 1 wandered to %d" % largest)
    with replaced("error_step", model.truncating_step):
        truncated, _, _ = drift_run(cycles, (1, -1))
    expect_equal(truncated, [cv.TAP_MIN] * 16, "truncating variant after %d cycles" % cycles)
    return "no drift over %d cycles; truncating variant fails (taps at %d)" % (cycles, truncated[0])


def check_saturation():
    results = []
    for votes, preset, expected in [(FULL_UP, 32700, [32756, 32767, 32767, 32767]),
                                    (FULL_DOWN, -32700, [-32756, -32768, -32768, -32768])]:
        bench = LaneBench(mu=0, votes=votes)
        for _ in range(100):
            bench.step()
        expect(bench.lane.outputs.adapted, "lane not adapting by edge 99")
        write_edge = bench.lane.edge + 1
        captured = bench.step(bank_lwrite=1, bank_ltap=0, bank_rdata=preset & 0xFFFF)
        outputs = bench.step()
        expect(outputs.adapted, "no update at the live-write edge %d" % outputs.edge)
        expect_equal(outputs.taps[0], preset, "tap 0 at edge %d (ring write wins)" % (write_edge + 1))
        step = 56 if votes == FULL_UP else -56
        expect_equal(outputs.taps[1], model.saturate(captured.taps[1] + step), "tap 1 keeps adapting")
        seen = [bench.step().taps[0] for _ in expected]
        expect_equal(seen, expected, "tap 0 after the preset %d" % preset)
        results.append(seen[-1])
    return "held at %d and %d, ring write wins over the update" % tuple(results)


def check_dead_zone():
    table = [(3, 2, 1), (2, 2, 0), (-2, 2, 0), (-3, 2, -1), (1, 0, 1), (0, 0, 0), (-1, 0, -1),
             (127, 127, 0), (-127, 127, 0), (-128, 127, -1)]
    for sample, deadzone, sign in table:
        expect_equal(model.ternary(sample, deadzone), sign, "tern(%d) at DEADZONE %d" % (sample, deadzone))

    # drive DEADZONE 2 only with the loads, 0 elsewhere
    word = [-4, -3, -2, -1, 0, 1, 2, 3, 4, -3, 3, -2, 2, 0, 127, -128]
    bench = LaneBench(word=word, deadzone=0)
    for _ in range(34):
        loading = (bench.lane.edge + 1) % cv.FRAME == 0
        bench.step(deadzone=2 if loading else 0)
    signs = [model.ternary(sample, 2) for sample in word]
    for update in range(34, 50):
        outputs = bench.step()
        expect(outputs.adapted, "no update at edge %d" % update)
        expected = [signs[(update - 34 - k) % 16] for k in range(16)]
        expect_equal(outputs.slice, expected, "sign slice at edge %d" % update)
    return "%d table cases, slice uses the DEADZONE captured with the load" % len(table)


def check_rounding():
    cases = [([16384], [2], 1), ([-16384], [2], 0), ([16384], [6], 2), ([-16384], [6], -1),
             ([16383], [2], 0), ([16385], [2], 1), ([-16385], [2], -1),
             ([32767] * 16, [127] * 16, 127), ([32767] * 16, [-128] * 16, -128),
             ([-32768] * 16, [-128] * 16, 127)]
    for taps, window, expected in cases:
        expect_equal(model.prediction(taps, window), expected, "P for %d x %d" % (taps[0], window[0]))
    for total, expected in [(8355840, 127), (8290304, 127), (-8421376, -128), (-8454144, -128),
                            (-8355841, -128), (-8355840, -127)]:
        expect_equal(model.prediction([total], [1]), expected, "P for sum %d" % total)
    for base, predicted, code in [(0, 127, 129), (200, -128, 72), (5, 5, 0), (3, 5, 254)]:
        expect_equal(model.corrected_code(base, predicted), code, "c for B=%d P=%d" % (base, predicted))

    # through the lane, with the code at t + 4
    bench = LaneBench(adapt=0)
    bench.step()
    bench.step(bank_lwrite=1, bank_ltap=0, bank_rdata=16384)
    bench.step()
    window = (2,) + (0,) * 15
    written = {}
    for edge, base in [(3, 10), (4, 11)]:
        outputs = bench.step(base=base, window=window)
        expect_equal(outputs.prediction, 1, "P at edge %d" % edge)
        written[edge] = outputs.corrected
    bench.step(bank_lwrite=1, bank_ltap=0, bank_rdata=(-16384) & 0xFFFF)
    bench.step()
    outputs = bench.step(base=10, window=window)
    expect_equal(outputs.prediction, 0, "P at edge 7 for -1/2")
    for edge in range(8, 12):
        outputs = bench.step()
        if edge - cv.CODE_LATENCY in written:
            expect_equal(outputs.code, written[edge - cv.CODE_LATENCY], "code written at edge %d" % edge)
    expect_equal(written, {3: 9, 4: 10}, "corrected codes")
    return "half values round up, clamps at -128 and 127, code written at t + 4"


def check_config_timing():
    bench = LaneBench()
    for _ in range(60):
        bench.step()

    # ADAPT low in one capture stops the update two edges later
    first = bench.lane.edge + 1
    seen = [bench.step(adapt=0 if edge == first else 1).adapted for edge in range(first, first + 5)]
    expect_equal(seen, [True, True, False, True, True], "updates around ADAPT = 0 captured at %d" % first)

    # bank_ready captured at 40 allows the update at 42
    bench = LaneBench(bank_ready=0)
    for _ in range(40):
        bench.step()
    seen = [bench.step(bank_ready=int(edge == 40)).adapted for edge in range(40, 44)]
    expect_equal(seen, [False, False, True, True], "updates after bank_ready captured at 40")
    return "ADAPT and bank_ready act on the update two edges after their capture"


def check_hysteresis():
    for hyst in range(4):
        for code in range(256):
            inside = 20 - hyst <= code <= 23 + hyst
            expect_equal(not model.outside_bin(code, 5, hyst), inside,
                         "code %d against bin 5 at HYST %d" % (code, hyst))

        # lane from reset, held bin 0, HYST captured one edge ahead of the code
        for code, leaves in [(3 + hyst, False), (4 + hyst, True), ((256 - hyst) % 256, False),
                             (255 - hyst, True)]:
            lane = model.Lane(16)
            lane.step(base=0, hyst=hyst)
            lane.step(base=code, hyst=3 - hyst)
            outputs = lane.step(base=0, hyst=3 - hyst)
            expect_equal(bool(outputs.bank_swap), leaves, "bank_swap for code %d at HYST %d" % (code, hyst))
            if leaves:
                expect_equal(outputs.bank_bin, code >> 2, "bank_bin for code %d" % code)
    return "HYST 0 to 3, bin 5 and bin 0 across the wrap, HYST of t - 1"


def swap_top():
    top = model.Top()
    top.access(0x0100, True, lctrl(adapt=1, mu=0, hyst=1))
    log = {}
    run_top(top, cv.READY_EDGE, sample=20, votes=[UP] * 8, log=log)

    # fill bin 10 of lane 0 through the ring
    for tap in range(16):
        access = top.access(0x8000 + 16 * 10 + tap, True, 1000 * (tap + 1))
        settle(top, access, log=log, votes=[UP] * 8)

    # let the last merge reach the SRAM, one edge after its answer
    run_top(top, 1, sample=20, votes=[UP] * 8, log=log)
    expect_equal(top.controllers[0].bin_taps(10), [1000 * (k + 1) for k in range(16)], "bin 10 in SRAM")
    return top, log


def check_swap_timeline():
    top, log = swap_top()
    run_top(top, 400 - top.edge - 1, sample=20, votes=[UP] * 8, log=log)
    codes = lambda edge: [40 if edge == 400 else 0] + [0] * 7
    run_top(top, 40, codes=codes, sample=20, votes=[UP] * 8, log=log)
    lane = {edge: outputs[0] for edge, outputs in log.items()}

    # adaptation starts at 259 (bank_ready registered at 256, captured at 257)
    expect_equal([lane[edge].adapted for edge in (258, 259)], [False, True], "adaptation start")
    grant = top.controllers[0].grants[0]
    expect_equal(grant, 403, "G for a code captured at 400")
    expect_equal([lane[edge].bank_swap for edge in (400, 401, 403, 404)], [0, 1, 1, 0], "bank_swap")

    # expected taps edge by edge, up to the next grant at G + 9
    bin10 = [1000 * (k + 1) for k in range(16)]
    expected = {}
    for edge in range(380, grant + 10):
        if edge <= grant:
            taps = [edge - 258] * 16
        elif edge <= grant + 2:
            taps = expected[edge - 1]
        elif edge <= grant + 6:
            taps = list(expected[edge - 1])
            word = edge - grant - 3
            taps[4 * word:4 * word + 4] = bin10[4 * word:4 * word + 4]
        else:
            taps = [value + 1 for value in expected[edge - 1]]
        expected[edge] = taps
        expect_equal(list(lane[edge].taps), taps, "taps after edge %d" % edge)
        expect_equal(lane[edge].prediction, model.prediction(taps, [20] * 16), "P at edge %d" % edge)
    paused = [edge for edge in range(380, grant + 10) if not lane[edge].adapted]
    expect_equal(paused, list(range(grant + 1, grant + 7)), "edges without update")

    # write-back of the old bin, zeros after the fourth word
    old = model.pack_word([grant - 258] * 4)
    wdata = [lane[edge].bank_wdata for edge in range(grant + 1, grant + 10)]
    expect_equal(wdata, [old] * 5 + [0] * 4, "bank_wdata after G + 1")
    expect_equal(top.controllers[0].bin_taps(0), [grant - 258] * 16, "bin 0 in SRAM after the swap")
    expect_equal([lane[edge].stat_bin for edge in (grant, grant + 1)], [0, 10], "stat_bin")

    # end at Z = G + 6, where word 3 is loaded after the fourth bank_wnext
    expect_equal([lane[edge].stat_swaps for edge in (grant + 6, grant + 7)], [0, 1], "stat_swaps")
    return top, log, "G = 403, no update at 404 to 409, words at 406 to 409, old bin written at 407 to 410"


def check_back_to_back():
    top, log, _ = check_swap_timeline()
    lane = {edge: outputs[0] for edge, outputs in log.items()}
    first, second = top.controllers[0].grants

    # code 0 captured at Z = G + 6 raises bank_swap at G + 7; the one at G + 5 is not evaluated
    expect_equal([lane[edge].bank_swap for edge in (first + 6, first + 7)], [0, 1], "bank_swap after the end")
    expect_equal(second, first + 9, "second G right after the first swap ends")
    copied = [first - 258] * 16
    expect_equal(list(lane[second + 6].taps), copied, "taps after loading bin 0 again")
    run_top(top, 12, sample=20, votes=[UP] * 8)
    expect_equal(top.controllers[0].bin_taps(10), list(lane[second].taps), "bin 10 written back")
    return "bin 0 written at %d to %d, read back from G = %d" % (first + 4, first + 7, second)


def check_live_write_before_grant():
    summary = []
    for arrival, first_grant in [(401, 405), (402, 403)]:
        top, log = swap_top()
        run_top(top, 400 - top.edge - 1, sample=20, votes=[UP] * 8, log=log)
        codes = lambda edge: [40 if edge < 420 else 0] + [0] * 7
        run_top(top, arrival - 400, codes=codes, sample=20, votes=[UP] * 8, log=log)

        # ring write to bin 0 at R (waits, goes first) or R + 1 (after the swap)
        access = top.access(0x8000 + 5, True, 12345)
        expect_equal(access.arrival, arrival, "ring access arrival")
        run_top(top, 18, codes=codes, sample=20, votes=[UP] * 8, log=log)
        grant = top.controllers[0].grants[0]
        expect_equal(grant, first_grant, "G with the ring access at %d" % arrival)
        if arrival == 401:
            expect_equal(access.start, 403, "live write start")
            expect_equal(log[grant][0].taps[5], 12345, "tap 5 at G")
        else:
            expect_equal(access.start, grant + 7, "merge start after the swap")
            expect(log[grant][0].taps[5] != 12345, "tap 5 written before the grant")
        expect_equal(top.controllers[0].bin_taps(0)[5], 12345, "tap 5 of bin 0 in SRAM")
        read = settle(top, top.access(0x8000 + 5))
        expect_equal(read.data, 12345, "ring read of bin 0 tap 5")

        # return to bin 0
        run_top(top, 40, codes=codes, sample=20, votes=[UP] * 8, log=log)
        back = top.controllers[0].grants[1]
        expect_equal(log[back + 6][0].taps[5], 12345, "tap 5 after swapping back")
        summary.append("%s at %d with G = %d" % ("live write" if arrival == 401 else "merge", access.start, grant))
    return ", ".join(summary)


def check_flush():
    top, log = swap_top()
    run_top(top, 400 - top.edge - 1, sample=20, votes=[UP] * 8, log=log)
    access = top.access(0x8000 + 3)
    run_top(top, 16, sample=20, votes=[UP] * 8, log=log)

    # start at 402, F = 403, answer at F + 5, SRAM writes at F + 3 to F + 6
    expect_equal((access.start, access.done), (402, 408), "flush start and answer")
    expect_equal(access.data, 403 - 258, "ring read of the held bin")
    expect(all(log[edge][0].adapted for edge in range(400, 416)), "flush paused adaptation")
    expect_equal(top.controllers[0].bin_taps(0), [403 - 258] * 16, "bin 0 in SRAM after the flush")
    return "returns W[F] with F = 403, no pause"


def ideal_slices(top, log, lane_index, first, last, deadzone=2):
    checked = 0
    delay = top.delay[lane_index]
    for edge in range(first, last + 1):
        outputs = log[edge][lane_index]
        if not outputs.adapted:
            continue
        newest = edge - cv.STEP_LATENCY + cv.WINDOW_INDEX_OFFSET - delay
        expected = [model.ternary(top.aligned[newest - k], deadzone) if newest >= k else 0 for k in range(16)]
        expect_equal(outputs.slice, expected, "lane %d slice at edge %d (D %d)" % (lane_index, edge, delay))
        checked += 1
    return checked


def check_history():
    generator = random.Random(7)
    checked = 0
    phases = set()
    for delays, edges in [([64 + 2 * n for n in range(8)], 700),
                          ([72 + 2 * n for n in range(8)], 700),
                          ([4000] + [n + 19 for n in range(1, 8)], 4400)]:
        top = model.Top()
        for n, delay in enumerate(delays):
            top.access(0x0102 + 16 * n, True, delay)
        log = {}
        run_top(top, edges, sample=lambda edge: generator.randint(-128, 127), log=log)
        for n in range(8):
            count = ideal_slices(top, log, n, 0, edges - 1)
            expect(count > 100, "lane %d at D %d adapted only %d times" % (n, delays[n], count))
            checked += count
            phases |= {phase for _, _, phase in top.loads[n]}
    expect_equal(phases, set(range(16)), "history phases seen")

    # one below the minimum
    top = model.Top()
    top.access(0x0102 + 16 * 7, True, 25)
    try:
        run_top(top, 64)
    except model.ModelError:
        pass
    else:
        raise CheckFailed("D = 25 on lane 7 was accepted")
    return "%d updates match tern(d[n(u-4)-D-k]), all 16 phases, D = N+19 to 4000" % checked


def check_delay_raise():
    generator = random.Random(11)
    choices = [model.pack_votes([sign] * count) for sign in (1, -1) for count in (3, 17, 56)]
    votes = lambda edge: [generator.choice(choices) for _ in range(8)]
    sample = lambda edge: generator.randint(-128, 127)
    top = model.Top()
    log = {}
    run_top(top, 400, votes=votes, sample=sample, log=log)

    # raise D early with ADAPT low, lane 5 also at DEADZONE 0
    raised = {1: (4095, 2, 2), 5: (1003, 0, 0)}
    for lane, (delay, mu, deadzone) in raised.items():
        top.access(0x0100 + 16 * lane, True, lctrl(adapt=0))
        top.access(0x0101 + 16 * lane, True, deadzone)
        top.access(0x0102 + 16 * lane, True, delay)
    run_top(top, 80, votes=votes, sample=sample, log=log)
    for lane, (delay, mu, deadzone) in raised.items():
        top.access(0x0100 + 16 * lane, True, lctrl(mu=mu))
    run_top(top, 4300 - top.edge - 1, votes=votes, sample=sample, log=log)

    # zero signs until the samples at the new D exist, taps held meanwhile
    summary = []
    for lane, (delay, mu, deadzone) in raised.items():
        checked = ideal_slices(top, log, lane, 410, top.edge, deadzone)
        updates = [edge for edge in range(410, top.edge + 1) if log[edge][lane].adapted]
        real = [edge for edge in updates if any(log[edge][lane].slice)]
        expect(len(updates) > 3000 and real, "lane %d: %d updates, %d with history signs" % (lane, len(updates), len(real)))
        expect(real[0] >= delay + 5, "lane %d used history at edge %d with D %d" % (lane, real[0], delay))
        expect_equal(log[real[0] - 1][lane].taps, log[updates[0] - 1][lane].taps,
                     "lane %d taps from edge %d to %d" % (lane, updates[0], real[0] - 1))
        summary.append("D %d from edge %d, first history sign at %d (%d updates)" % (delay, updates[0], real[0], checked))
    return ", ".join(summary)


def check_history_ring():
    top = model.Top()
    run_top(top, 16 * 20 + 7, sample=lambda edge: (37 * edge) % 256 - 128)

    # arrival at 327 takes the slot at 329 and answers at 332
    written = settle(top, top.access(0x4000 + 100))
    expect_equal((written.start, written.done), (329, 332), "HIST slot and answer")
    expect_equal(model.signed(written.data, 16), top.aligned[100], "HIST sample 100")

    # arrival at 344 misses the slot at 345, and word 22 is written at 369
    run_top(top, 16 * 21 + 8 - top.edge - 1)
    early = settle(top, top.access(0x4000 + 16 * 22 + 3))
    expect_equal((early.start, early.done, early.data), (361, 364, 0), "HIST sample 355 before its write")
    late = settle(top, top.access(0x4000 + 16 * 22 + 3))
    expect_equal(late.start, 377, "next HIST slot")
    expect_equal(model.signed(late.data, 16), top.aligned[16 * 22 + 3], "HIST sample 355 after its write")

    # DELAY reaches the read at E = 161 from a write at 158, not 159
    words = {}
    for arrival in (158, 159):
        top = model.Top()
        run_top(top, arrival)
        top.access(0x0102, True, 81)
        run_top(top, 10)
        words[arrival] = [load for load in top.loads[0] if load[0] == 165]
    expect_equal(words, {158: [(165, 6, 1)], 159: [(165, 7, 2)]}, "load of lane 0 captured at 165")
    return "slot 9 at least two edges after arrival, answer three edges later, unwritten word reads 0"


def check_delay_line():
    top = model.Top()
    top.access(0x0001, True, 3)
    window = {}
    for edge in range(130):
        top.step(sample=77 if edge == 100 else 0)
        window[edge] = list(top.window)
    for k in range(16):
        edge = 100 + 1 + 3 + k
        expect_equal(window[edge][k], 77, "window sample %d after edge %d" % (k, edge))
        expect_equal(sum(window[edge - 1]) if k == 0 else window[edge][k - 1], 0, "window before it")
    expect_equal(top.sample_index(105), 104, "n captured at edge 105")
    return "sample sent at 100 is X_0 of the capture at 105 with ALIGN 3"


def expect_slips(result, slip, ppm, reads, headroom):
    count = result.drops if slip == "drop" else result.repeats
    other = result.repeats if slip == "drop" else result.drops
    nominal = round(reads * abs(ppm) * 1e-6)
    expect(nominal - headroom - 1 <= count <= nominal + 1 and other == 0,
           "%+d ppm gave %d repeats and %d drops, expected about %d %ss"
           % (ppm, result.repeats, result.drops, nominal, slip))
    return "%d %ss at %+d ppm" % (count, slip, ppm)


def check_code_fifo():
    writes = [10 * k for k in range(20)]
    codes = [100 + k for k in range(20)]
    reads = [5, 15, 25, 35, 45, 65, 75, 85, 105, 115, 125, 130, 131, 132, 133, 134, 135, 145, 155, 165]
    result = fifo.code_fifo(writes, codes, reads)
    expect_equal(result.values, [0, 0, 100, 101, 102, 103, 104, 105, 106, 107, 109, 110, 111, 112,
                                 113, 113, 113, 113, 113, 114], "hand case codes")
    expect_equal(result.actions, ["idle"] * 2 + ["read"] * 8 + ["drop"] + ["read"] * 4
                 + ["repeat"] * 4 + ["read"], "hand case actions")
    expect_equal((result.repeats, result.drops), (4, 1), "hand case counts")

    # a first edge with fill 4 drops without counting
    result = fifo.code_fifo(writes, codes, [31, 41, 51, 61, 71, 81])
    expect_equal(result.values, [0, 0, 101, 103, 104, 105], "late start codes")
    expect_equal((result.actions[2:4], result.drops), (["drop", "drop"], 1), "late start drops")

    # nine codes outstanding overflow the eight entries
    try:
        fifo.code_fifo(list(range(20)), codes, [9.5, 10.5, 11.5])
    except fifo.FifoError:
        pass
    else:
        raise CheckFailed("code FIFO accepted nine outstanding codes")

    # lane_clk at -200 and +200 ppm against a nominal core_clk
    cycles = 60_000
    steps = {"read": 1, "drop": 2, "repeat": 0}
    summary = []
    for ppm, slip in [(200, "drop"), (-200, "repeat")]:
        result = fifo.code_fifo(fifo.edge_times(cycles + 10), [k & 0xFF for k in range(cycles + 10)],
                                fifo.edge_times(cycles - 20, ppm=ppm, start_fs=300_000))
        for index in range(3, len(result.values)):
            action = result.actions[index]
            expect_equal((result.values[index] - result.values[index - 1]) & 0xFF, steps[action],
                         "code step at read %d (%s)" % (index, action))
            expect(0 <= result.fills[index] <= cv.CODE_DROP_FILL, "fill %d" % result.fills[index])
        headroom = cv.CODE_DROP_FILL - 1 if slip == "drop" else 1
        summary.append(expect_slips(result, slip, -ppm, cycles, headroom))

    # lane 0 codes of the top at nominal rates
    top = model.Top()
    log = {}
    run_top(top, 400, codes=lambda edge: [(7 * edge) & 0xFF] * 8, log=log)
    written = [log[edge][0].code for edge in range(400)]
    expect_equal(written[4:], [(7 * edge) & 0xFF for edge in range(396)], "codes written at t + 4")
    result = fifo.code_fifo(fifo.edge_times(400), written, fifo.edge_times(390, start_fs=300_000))
    expect_equal(result.values[2:], written[:388], "fe_code at nominal rates")

    # counter wrap
    result = fifo.code_fifo(fifo.edge_times(40_000), list(range(40_000)),
                            fifo.edge_times(30_000, ppm=-100_000))
    expect(result.repeats > 256, "only %d repeats at +10%%" % result.repeats)
    expect_equal(result.counters(), (result.repeats % 256, 0), "wrapped counters")
    return "hand case, " + ", ".join(summary)


def check_ripple_fifo():
    writes = [20 * k for k in range(12)]
    pairs = [(10 + 2 * k, 11 + 2 * k) for k in range(12)]
    reads = [5, 15, 25, 35, 45, 55, 65, 66, 67, 68, 69, 70, 150, 160, 170, 180, 190, 200]
    result = fifo.ripple_fifo(writes, pairs, reads)
    expect_equal(result.values, [0, 0, 10, 11, 12, 13, 14, 15, 16, 17, 17, 17, 17, 17, 19, 21, 23, 24],
                 "hand case samples")
    expect_equal(result.actions, ["idle"] * 2 + ["read"] * 8 + ["repeat"] * 4 + ["drop"] * 3 + ["read"],
                 "hand case actions")

    # a first edge with fill 6 drops and counts
    result = fifo.ripple_fifo(writes, pairs, [45, 55, 65, 75])
    expect_equal((result.values, result.drops), ([0, 0, 11, 12], 1), "late start samples and drops")

    # rs_clk at +200 and -200 ppm against a nominal core_clk
    cycles = 60_000
    steps = {"read": 1, "drop": 2, "repeat": 0}
    summary = []
    for ppm, slip in [(-200, "drop"), (200, "repeat")]:
        words = cycles // 2 + 10
        result = fifo.ripple_fifo(fifo.edge_times(words, period_ns=2.0, ppm=ppm),
                                  [((2 * k) & 0x7F, (2 * k + 1) & 0x7F) for k in range(words)],
                                  fifo.edge_times(cycles - 20, start_fs=700_000))
        for index in range(3, len(result.values)):
            action = result.actions[index]
            expect_equal((result.values[index] - result.values[index - 1]) & 0x7F, steps[action],
                         "sample step at read %d (%s)" % (index, action))
        headroom = cv.RIPPLE_DROP_FILL - 1 if slip == "drop" else 2
        expect(result.occupancy <= cv.RIPPLE_WORDS, "occupancy %d words" % result.occupancy)
        summary.append(expect_slips(result, slip, -ppm, cycles, headroom))
    return "hand case, " + ", ".join(summary)


def check_ring():
    top = model.Top(taps=12)
    unmapped = (0x0004, 0x0106, 0x0180, 0x5000, 0xA000)
    reads = {address: top.access(address) for address in (0x0000, 0x0100, 0x0101, 0x0102) + unmapped}
    run_top(top, 1)
    expect_equal([reads[a].data for a in (0x0000, 0x0100, 0x0101, 0x0102)],
                 [0x4A43, 0x0019, 2, 64], "reset values")
    expect_equal([reads[a].status for a in unmapped], [0x02] * len(unmapped), "unmapped status")
    run_top(top, cv.READY_EDGE, votes=[FULL_UP] * 8, sample=20)
    expect_equal(settle(top, top.access(0x0002)).data, 0xFF, "READY")

    # other bin, read-modify-write
    settle(top, top.access(0x8000 + 1024 * 2 + 16 * 7 + 9, True, 0xFFFE))
    expect_equal(settle(top, top.access(0x8000 + 1024 * 2 + 16 * 7 + 9)).data, 0xFFFE, "bin 7 tap 9")
    expect_equal(top.controllers[2].bin_taps(7), [0] * 9 + [-2, 0, 0], "rest of bin 7")

    # taps at and above TAPS
    settle(top, top.access(0x8000 + 16 * 3 + 13, True, 5))
    expect_equal(settle(top, top.access(0x8000 + 16 * 3 + 13)).data, 0, "tap 13 of 12")
    expect_equal(top.controllers[0].memory[4 * 3 + 3], 0, "word 3 of bin 3")

    # flush with 12 taps leaves word 3 zero
    run_top(top, 120, votes=[FULL_UP] * 8, sample=20)
    access = settle(top, top.access(0x8000 + 11))
    run_top(top, 4, votes=[FULL_UP] * 8, sample=20)
    live = top.controllers[0].bin_taps(0)
    expect(access.data != 0 and live == [model.signed(access.data, 16)] * 12, "flush of 12 taps")
    expect_equal(top.controllers[0].memory[3], 0, "word 3 of the held bin")
    return "reset values, 0x02, READY, merge, TAPS 12 limits"


CHECKS = [
    ("vote sum", check_vote_sum),
    ("error step", check_error_step),
    ("drift at mu 1", check_drift),
    ("saturation", check_saturation),
    ("dead zone", check_dead_zone),
    ("prediction rounding", check_rounding),
    ("configuration timing", check_config_timing),
    ("hysteresis", check_hysteresis),
    ("swap timeline", lambda: check_swap_timeline()[2]),
    ("swap A to B to A", check_back_to_back),
    ("live write before grant", check_live_write_before_grant),
    ("held-bin read", check_flush),
    ("history ring read", check_history_ring),
    ("delay line", check_delay_line),
    ("history and sign buffer", check_history),
    ("delay raised after reset", check_delay_raise),
    ("code FIFO", check_code_fifo),
    ("ripple FIFO", check_ripple_fifo),
    ("ring registers and banks", check_ring),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--inject", choices=sorted(FAULTS), help="run against a deliberately broken model")
    arguments = parser.parse_args()
    if arguments.inject:
        name, function = FAULTS[arguments.inject]
        setattr(model, name, function)
        print("injected fault: %s" % arguments.inject)

    failures = 0
    started = time.time()
    for title, check in CHECKS:
        begin = time.time()
        try:
            detail = check()
        except (CheckFailed, model.ModelError, fifo.FifoError) as error:
            failures += 1
            print("FAIL %-26s %s" % (title, error), flush=True)
        except Exception as error:
            failures += 1
            print("FAIL %-26s %s: %s" % (title, type(error).__name__, error), flush=True)
        else:
            print("ok   %-26s %s (%.1f s)" % (title, detail, time.time() - begin), flush=True)

    elapsed = time.time() - started
    if failures:
        print("FAIL: %d of %d checks failed (%.1f s)" % (failures, len(CHECKS), elapsed))
        return 1
    print("PASS: %d checks (%.1f s)" % (len(CHECKS), elapsed))
    return 0


if __name__ == "__main__":
    sys.exit(main())
