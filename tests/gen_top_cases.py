#!/usr/bin/env python3
"""Writes the stimulus and expected values that npd_top_tb reads (tests/cases/top_*)."""

import math
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model.npd_model import (  # noqa: E402
    WAKE_FLUSH_CYCLES, LaneModel, commit, correlate, lane_coefficient, level, normalise, update,
    wrap, write,
)

CASES = os.path.join(ROOT, "tests", "cases")

NOISE_LENGTH = 4096
PAIRS = 8
TAPS_RANGE = range(16, 29)

# Engine settings written by every run of the bench
MU_A = 7
MU_B = 10
LEAK = 9
REDUCED_TAPS = 16

# Trajectories of the two constant-noise pairs
DC_PAIRS = (0, 4)
DC_LEVEL = {0: 8, 4: -22}
TRAJECTORY_UPDATES = 16
FIRST_BRANCH = 2
BRANCHES = 5

# Gain (in sixteenths) that the workload applies to pair 5 from its third round
RAMP_PAIR = 5
RAMP_GAIN = 23
RAMP_ROUND = 3

# top_taps<N>.hex holds HEADER_WORDS of expected figures (residuals, raw
# powers, peaks, the last wrong decision after a wake), then the window words of pairs
# 0 and 4 for each branch and update count, TAPS words a row. Branch 0 keeps
# every tap, branch b disables taps above REDUCED_TAPS from update
# FIRST_BRANCH + b - 1 on.
HEADER_WORDS = 64
ROUNDS_SIMULATED = 7
SCHEDULE_SEEDS = (11, 12, 13)


def periodic_filter(white, feedback, passes=4):
    """All-pole filter run round the period until it is periodic itself."""
    state = [0.0] * len(feedback)
    output = [0.0] * len(white)
    for _ in range(passes):
        for index, drive in enumerate(white):
            value = drive + sum(a * s for a, s in zip(feedback, state))
            state = [value] + state[:-1]
            output[index] = value
    return output


def scaled(values, rms):
    power = sum(v * v for v in values) / len(values)
    return [v * rms / math.sqrt(power) for v in values]


def tone(amplitude, cycles, phase):
    return [amplitude * math.cos(2.0 * math.pi * cycles * i / NOISE_LENGTH + phase) for i in range(NOISE_LENGTH)]


def uniform(generator, limit):
    return [generator.randint(-limit, limit) for _ in range(NOISE_LENGTH)]


def clip_round(values, limit=31):
    return [max(-limit, min(limit, math.floor(v + 0.5))) for v in values]


def make_noise():
    generator = random.Random(2024)
    noise = {}
    noise[0] = [DC_LEVEL[0]] * NOISE_LENGTH
    noise[1] = clip_round([t + w for t, w in zip(tone(10.0, 340, 0.4), uniform(generator, 2))])
    white = [generator.gauss(0.0, 1.0) for _ in range(NOISE_LENGTH)]
    noise[2] = clip_round(scaled(periodic_filter(white, [0.85]), 8.0))
    two_tones = [a + b for a, b in zip(tone(6.0, 128, 1.1), tone(6.0, 860, 2.0))]
    noise[3] = clip_round([t + w for t, w in zip(two_tones, uniform(generator, 2))])
    noise[4] = [DC_LEVEL[4]] * NOISE_LENGTH
    noise[5] = clip_round([t + w for t, w in zip(tone(28.0, 616, 0.9), uniform(generator, 2))])
    white = [generator.gauss(0.0, 1.0) for _ in range(NOISE_LENGTH)]
    radius = 0.95
    angle = 2.0 * math.pi * 0.3
    noise[6] = clip_round(scaled(periodic_filter(white, [2.0 * radius * math.cos(angle), -radius * radius]), 14.0))
    noise[7] = clip_round([t + w for t, w in zip(tone(22.0, 1557, 0.2), uniform(generator, 3))])
    return noise


def apply_gain(values, gain):
    return [(v * gain + 8) >> 4 for v in values]


def mu_of(pair):
    return MU_A if pair < 4 else MU_B


def full_enable(taps):
    return (1 << taps) - 1


def reduced_enable():
    return (1 << REDUCED_TAPS) - 1


# Residual of a lane with a fixed set

def lane_residual(weights, noise, taps, warm_up=None):
    """Mean square and peak of soft minus the sent level, over one noise period.

    The set is loaded while the lane sees the warm-up noise, as the bench raises
    the ramped pair only once it has been trained.
    """
    warm_up = warm_up or noise
    lane = LaneModel(taps)
    generator = random.Random(5)
    commands = {4 + tap: write(tap, lane_coefficient(weights[tap])) for tap in range(1, taps + 1)}
    commands[taps + 6] = commit()
    sent = {}
    total = 0
    peak = 0
    count = 0
    length = len(noise)
    settle = 2 * taps + 40
    for index in range(length + settle):
        symbol_level = generator.randrange(16)
        source = warm_up if index < settle else noise
        sample = wrap(level(symbol_level) + source[index % length], 10)
        symbol = lane.cycle(sample, rst=index < 2, command=commands.get(index))
        sent[symbol.index] = symbol_level
        if index >= settle:
            error = wrap(symbol.soft - level(sent[symbol.index]), 10)
            total += error * error
            peak = max(peak, abs(error))
            count += 1
    return total / count, peak


# Engine over a few rounds, snapshots taken at a schedule of our own

def snapshot(noise, start):
    return [max(-128, min(127, noise[(start + m) % NOISE_LENGTH])) for m in range(1024)]


def train(pair, noise_by_round, taps, enables, seed):
    generator = random.Random(seed)
    weights = [0] * (taps + 1)
    valid = False
    sets = []
    for round_index, noise in enumerate(noise_by_round):
        start = generator.randrange(NOISE_LENGTH)
        rho = normalise(correlate(snapshot(noise, start), taps))
        weights = update(weights, rho, mu_of(pair), LEAK, enables[round_index], valid)
        valid = True
        sets.append(list(weights))
    return sets


def expected_residuals(noise, taps):
    """Worst mean square over schedules and over the rounds that the bench measures."""
    results = {}
    rounds = ROUNDS_SIMULATED
    full = [full_enable(taps)] * rounds
    reduced = [full_enable(taps)] * FIRST_BRANCH + [reduced_enable()] * (rounds - FIRST_BRANCH)
    for pair in range(PAIRS):
        nominal = noise[pair]
        worst = {"full": 0.0, "reduced": 0.0, "ramp": 0.0, "peak": 0}
        for seed in SCHEDULE_SEEDS:
            for name, enables, first in (("full", full, RAMP_ROUND - 1), ("reduced", reduced, FIRST_BRANCH + 1)):
                sets = train(pair, [nominal] * rounds, taps, enables, seed)
                for weights in sets[first:]:
                    power, peak = lane_residual(weights, nominal, taps)
                    worst[name] = max(worst[name], power)
                    worst["peak"] = max(worst["peak"], peak)
            if pair == RAMP_PAIR:
                ramped = apply_gain(nominal, RAMP_GAIN)
                by_round = [nominal] * (RAMP_ROUND - 1) + [ramped] * (rounds - RAMP_ROUND + 1)
                sets = train(pair, by_round, taps, full, seed)
                for weights in sets[RAMP_ROUND:]:
                    power, peak = lane_residual(weights, ramped, taps, nominal)
                    worst["ramp"] = max(worst["ramp"], power)
                    worst["peak"] = max(worst["peak"], peak)
        results[pair] = worst
    return results


def errors_after_gap(weights, noise, taps, gap, seed, flush_cycles=WAKE_FLUSH_CYCLES):
    """Symbols from the wake to the last wrong decision, or -1, when the lane
    clock stops for a number of cycles while the samples go on, and the LPI
    control flushes the lane on the wake."""
    lane = LaneModel(taps)
    generator = random.Random(seed)
    commands = {4 + tap: write(tap, lane_coefficient(weights[tap])) for tap in range(1, taps + 1)}
    commands[taps + 6] = commit()
    stop = 600
    last = -1
    position = 0
    for index in range(stop + 3500):
        if stop <= index < stop + gap:
            position += 1
            continue
        symbol_level = generator.randrange(16)
        sample = wrap(level(symbol_level) + noise[position % NOISE_LENGTH], 10)
        flush = stop + gap <= index < stop + gap + flush_cycles
        symbol = lane.cycle(sample, rst=index < 2, command=commands.get(index), flush=flush)
        position += 1
        if index > 2 * taps + 40 and symbol.decision != symbol_level:
            last = index - stop - gap
    return last


def wake_errors_end(pair, noise, taps):
    """The last wrong decision after a wake, over gaps and trained sets.

    The bench checks every decision from WAKE_FLUSH_CYCLES + TAPS symbols after
    a wake on, so the model must have every pair right from there."""
    latest = -1
    for seed in SCHEDULE_SEEDS[:2]:
        sets = train(pair, [noise] * ROUNDS_SIMULATED, taps, [full_enable(taps)] * ROUNDS_SIMULATED, seed)
        for weights in (sets[RAMP_ROUND - 1], sets[-1]):
            latest = max([latest] + [errors_after_gap(weights, noise, taps, gap, gap) for gap in range(13, 3000, 374)])
    if latest >= WAKE_FLUSH_CYCLES + taps:
        raise SystemExit(f"TAPS {taps}, pair {pair}: a wrong decision {latest} symbols after a wake")
    return latest


def raw_power(values):
    return sum(v * v for v in values) / len(values)


def dc_trajectories(taps):
    """Window words of the constant-noise pairs after each update, for every branch."""
    words = []
    for pair in DC_PAIRS:
        rho = normalise(correlate([DC_LEVEL[pair]] * 1024, taps))
        for branch in range(BRANCHES):
            switch = math.inf if branch == 0 else FIRST_BRANCH + branch - 1
            weights = [0] * (taps + 1)
            rows = [list(weights)]
            for count in range(1, TRAJECTORY_UPDATES + 1):
                enable = reduced_enable() if count >= switch else full_enable(taps)
                weights = update(weights, rho, mu_of(pair), LEAK, enable, count > 1)
                rows.append(list(weights))
                total = sum(lane_coefficient(w) for w in weights[1:]) / 1024
                if abs(DC_LEVEL[pair] * (1.0 - total)) >= 16:
                    raise SystemExit(f"pair {pair}: constant noise no longer sliced safely")
            # The bench reads taps 1 to 3 once a round and expects a change
            for before, after in zip(rows[1:], rows[2:]):
                if before[1:4] == after[1:4]:
                    raise SystemExit(f"pair {pair}: an update left taps 1 to 3 unchanged")
            for row in rows:
                words.extend(row[1:])
    return words


def write_words(path, words, digits):
    mask = (1 << (4 * digits)) - 1
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & mask:0{digits}x}\n")


def main():
    os.makedirs(CASES, exist_ok=True)
    noise = make_noise()
    stamp = "// generated by tests/gen_top_cases.py, do not edit\n"

    samples = []
    for pair in range(PAIRS):
        samples.extend(noise[pair])
    write_words(os.path.join(CASES, "top_noise.hex"), samples, 2)

    setup = [MU_A, MU_B, LEAK, REDUCED_TAPS, FIRST_BRANCH, TRAJECTORY_UPDATES, BRANCHES,
             DC_LEVEL[0], DC_LEVEL[4], RAMP_GAIN, RAMP_PAIR, RAMP_ROUND]
    write_words(os.path.join(CASES, "top_setup.hex"), setup, 8)

    for taps in TAPS_RANGE:
        results = expected_residuals(noise, taps)
        header = [0] * HEADER_WORDS
        for pair in range(PAIRS):
            header[pair] = math.ceil(16 * results[pair]["full"])
            header[8 + pair] = math.ceil(16 * results[pair]["reduced"])
            header[16 + pair] = math.ceil(16 * raw_power(noise[pair]))
            header[32 + pair] = results[pair]["peak"]
        wake_ends = [wake_errors_end(pair, noise[pair], taps) for pair in range(PAIRS)]
        for pair in range(PAIRS):
            header[40 + pair] = wake_ends[pair] + 1
        header[24] = math.ceil(16 * results[RAMP_PAIR]["ramp"])
        header[25] = math.ceil(16 * raw_power(apply_gain(noise[RAMP_PAIR], RAMP_GAIN)))
        write_words(os.path.join(CASES, f"top_taps{taps}.hex"), header + dc_trajectories(taps), 8)
        summary = " ".join(f"{results[p]['full']:.1f}/{results[p]['reduced']:.1f}" for p in range(PAIRS))
        print(f"TAPS {taps}: residual full/reduced {summary}, ramp {results[RAMP_PAIR]['ramp']:.1f}, "
              f"peak {max(results[p]['peak'] for p in range(PAIRS))}, last wrong decision after a wake {wake_ends}")

    for name in os.listdir(CASES):
        if name.startswith("top_") and name.endswith(".hex"):
            path = os.path.join(CASES, name)
            with open(path) as handle:
                body = handle.read()
            if not body.startswith("//"):
                with open(path, "w") as handle:
                    handle.write(stamp + body)


if __name__ == "__main__":
    main()
