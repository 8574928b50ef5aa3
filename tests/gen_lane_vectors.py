#!/usr/bin/env python3
"""Writes the lane testbench vectors tests/cases/lane_*.hex from the reference model."""

import argparse
import collections
import copy
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT))

from model.npd_model import (  # noqa: E402
    TAPS, WAKE_FLUSH_CYCLES, Capture, Channel, EngineModel, LaneModel, commit, level,
    no_operation, snapshot, wrap, write,
)

MAGIC = 0x4E50_445F_4C4E
FORMAT = 2
HEADER_WORDS = 16
MAX_WORDS = 1 << 16

# Command modes, as the bench reads them
FIXED = 0
ASAP = 1
IGNORED = 2

# A command is answered within this many cycles
DONE_LIMIT = 24

# Symbols taken after each wake in the workload
WAKE_SETTLE = 400

# One clock: pins, how the bench presents the command, the model's symbol and
# the level that was sent (None for a forced sample)
Cycle = collections.namedtuple("Cycle", "sample rst command mode symbol sent flush")

# Samples at the ends of the range and at decision boundaries
EDGE_SAMPLES = (-512, 511, -480, 480, -481, 479, -449, -448, 447, 448, -512, 0, -1, 31, 32,
                -32, -33, -512, -512, 511, -511, 510, -512, 480, -512, -480)


class Scenario:
    def __init__(self, name, taps, seed):
        self.name = name
        self.taps = taps
        self.model = LaneModel(taps)
        self.channel = Channel(seed)
        self.random = random.Random(seed + 7919)
        self.flush_random = random.Random(seed + 104729)
        self.cycles = []
        self.window = (0, 0)
        self.residual = None
        self.flush_left = 0
        self.flush_chance = 0.0
        self.wakes = []
        self.stale_errors = []

    @property
    def now(self):
        return len(self.cycles)

    def step(self, command=None, mode=FIXED, rst=False, forced=None):
        sample = self.channel.next()
        sent = self.channel.last_decision
        if forced is not None:
            sample = wrap(forced, 10)
            sent = None
        accepted = None if mode == IGNORED else command
        flush = self.flush_left > 0 or self.flush_random.random() < self.flush_chance
        self.flush_left = max(0, self.flush_left - 1)
        symbol = self.model.cycle(sample, rst, accepted, flush)
        self.cycles.append(Cycle(sample, rst, command, mode, symbol, sent, flush))

    def flush(self, count=WAKE_FLUSH_CYCLES):
        self.flush_left = count

    def wake(self, gap):
        """The lane's clock stops for gap samples, then the LPI control's flush."""
        for _ in range(gap):
            self.channel.next()
        self.wakes.append(self.now)
        self.flush()

    def idle(self, count):
        for _ in range(count):
            self.step()

    def edges(self):
        for value in EDGE_SAMPLES:
            self.step(forced=value)

    def reset(self, count, ignored=None):
        ignored = ignored or {}
        for offset in range(count):
            command = ignored.get(offset)
            self.step(command, IGNORED if command else FIXED, rst=True)

    def fixed(self, command):
        self.step(command, FIXED)

    def ignored(self, command):
        self.step(command, IGNORED)

    def send(self, commands):
        """Commands that the bench issues one after another, each after the last cmd_done."""
        for command in commands:
            self.step(command, ASAP)
        self.idle((DONE_LIMIT + 1) * len(commands) - len(commands) + 2)

    def load(self, coefficients):
        """WRITE taps 1 .. TAPS (tap one first), then COMMIT."""
        self.send([write(tap, coefficients[tap - 1]) for tap in range(1, self.taps + 1)])
        self.fixed(commit())

    def wait_command(self):
        self.idle(DONE_LIMIT)

    # Output
    #
    # Words 0 to 15 are the header: magic, format and TAPS, the cycle count,
    # the capture count, the figure window and the R1 residual limits. One word
    # per cycle follows, then 145 words per capture (start and cut, 128 data
    # words, 16 words of byte masks). A cycle word holds, from bit 0: sample
    # (10), rst, command present, op (2), tap (5), coef (12), mode (2), checked,
    # the model's decision (4) and soft sample (10) for this cycle's sample,
    # and flush. Idle cycles carry random command fields with no command present.

    def cycle_word(self, cycle):
        sample, rst, command, mode, symbol = cycle.sample, cycle.rst, cycle.command, cycle.mode, cycle.symbol
        word = sample & 0x3FF
        word |= int(rst) << 10
        if command is None:
            op = self.random.randrange(4)
            tap = self.random.randrange(32)
            coef = self.random.randrange(4096)
        else:
            word |= 1 << 11
            op = command.op
            tap = command.tap
            coef = command.coef & 0xFFF
        word |= op << 12
        word |= tap << 14
        word |= coef << 19
        word |= mode << 31
        word |= int(symbol.checked) << 33
        word |= symbol.decision << 34
        word |= (symbol.soft & 0x3FF) << 38
        word |= int(cycle.flush) << 48
        return word

    def capture_words(self, capture):
        words, masks = capture.words()
        cut_cycle = capture.cut_cycle if capture.cut != Capture.COMPLETE else 0
        info = capture.start | (capture.whole_words() << 24) | (capture.cut << 32) | (cut_cycle << 34)
        data = words + [0] * (128 - len(words))
        masks = masks + [0] * (128 - len(masks))
        packed = []
        for group in range(16):
            value = 0
            for index in range(8):
                value |= masks[8 * group + index] << (8 * index)
            packed.append(value)
        return [info] + data + packed

    def words(self):
        captures = self.model.captures
        header = [0] * HEADER_WORDS
        header[0] = (MAGIC << 16) | (FORMAT << 8) | self.taps
        header[1] = len(self.cycles)
        header[2] = len(captures)
        header[3] = self.window[0]
        header[4] = self.window[1]
        if self.residual is not None:
            before, after, before_min, after_max = self.residual
            header[5] = before[0] | (before[1] << 24)
            header[6] = after[0] | (after[1] << 24)
            header[7] = before_min | (after_max << 16) | (1 << 32)
        body = [self.cycle_word(cycle) for cycle in self.cycles]
        for capture in captures:
            if capture.cut is None:
                raise SystemExit(f"{self.name}: the capture of cycle {capture.start} is still open at the end")
            body += self.capture_words(capture)
        words = header + body
        if len(words) > MAX_WORDS:
            raise SystemExit(f"{self.name}: {len(words)} words, the bench holds {MAX_WORDS}")
        return words

    # Figures the generator checks before writing

    def symbols(self):
        return [cycle.symbol for cycle in self.cycles]

    def decision_errors(self):
        return sum(1 for cycle in self.cycles
                   if cycle.symbol.checked and cycle.sent is not None and cycle.symbol.decision != cycle.sent)

    def last_error_after(self, first, last):
        """Cycles from first to the last wrong decision before last, or -1."""
        latest = -1
        for index in range(first, last):
            cycle = self.cycles[index]
            if cycle.sent is not None and cycle.symbol.decision != cycle.sent:
                latest = index - first
        return latest

    def residual_peak(self, first, last):
        """Largest |soft - L(decision)| on the pins over cycles first .. last-1."""
        peak = 0
        for pins in range(first, last):
            symbol = self.cycles[pins - 3].symbol
            peak = max(peak, abs(wrap(symbol.soft - level(symbol.decision), 10)))
        return peak

    def statistics(self):
        symbols = [symbol for symbol in self.symbols() if symbol.checked]
        wraps = sum(1 for symbol in symbols if not -512 <= symbol.sample - level(symbol.decision) <= 511)
        saturated = sum(1 for symbol in symbols if symbol.noise != symbol.error)
        commands = [cycle for cycle in self.cycles if cycle.command is not None]
        accepted = sum(1 for cycle in commands if cycle.mode != IGNORED and not cycle.rst)
        ignored = len(commands) - accepted
        flushed = sum(1 for cycle in self.cycles if cycle.flush)
        return (f"{self.name}: {len(self.cycles)} cycles, {len(symbols)} checked symbols, "
                f"{self.decision_errors()} decision errors, {wraps} wraps, {saturated} saturated, "
                f"{accepted} commands, {ignored} ignored strobes, {len(self.model.captures)} captures, "
                f"{flushed} flushed, {len(self.wakes)} wakes"
                + (f" (last wrong decision after each without the flush: {self.stale_errors})"
                   if self.stale_errors else ""))

    def write(self, directory, command_line):
        path = directory / f"lane_{self.name}.hex"
        lines = [f"// Generated by tests/gen_lane_vectors.py ({command_line}), do not edit",
                 f"// Lane vectors for +test={self.name}, TAPS = {self.taps}"]
        lines += [f"{word:016x}" for word in self.words()]
        path.write_text("\n".join(lines) + "\n")
        return path


def random_set(rng, taps, spread):
    return [rng.randint(-spread, spread) for _ in range(taps)]


def trained_set(scenario, engine, mu):
    engine.update_pair(0, scenario.model.captures[-1].samples, mu_a=mu)
    return [command.coef for command in engine.commands(0)[:-1]]


def workload(taps, seed):
    scenario = Scenario("workload", taps, seed)
    channel = scenario.channel
    channel.tone(0.0917, 18.0)
    channel.filtered(4.0, 0.85)
    channel.white_rms = 1.5
    engine = EngineModel(taps)
    scenario.reset(10)
    scenario.idle(60)

    # One engine update per capture, with the interferer growing and then
    # drifting. The step is 11 rather than the reset value 18 of STEP, so that
    # the set converges within five updates.
    for round_index in range(5):
        if round_index == 2:
            channel.tone_amplitude = 30.0
        if round_index == 4:
            channel.tone_frequency = 0.105
        scenario.fixed(snapshot())
        scenario.idle(1024 + 80)
        scenario.load(trained_set(scenario, engine, mu=11))
        scenario.idle(200)
    scenario.idle(400)
    scenario.window = (60, scenario.now)

    # Wakes from quiet periods of several lengths on the trained set. The
    # flush must end every run of wrong decisions within TAPS symbols, where
    # the same wake without it may not.
    for gap in (187, 561, 1309, 2431):
        stale = copy.deepcopy(scenario)
        stale.wake(gap)
        stale.flush(0)
        stale.idle(WAKE_SETTLE)
        scenario.wake(gap)
        scenario.idle(WAKE_SETTLE)
        latest = scenario.last_error_after(scenario.wakes[-1], scenario.now)
        assert latest < taps, (gap, latest)
        scenario.stale_errors.append(stale.last_error_after(stale.wakes[-1], stale.now))
    return scenario


def r1(taps, seed):
    scenario = Scenario("r1", taps, seed)
    channel = scenario.channel
    channel.tone(0.25, 24.0, 0.3)
    channel.white_rms = 1.0
    scenario.reset(10)
    scenario.idle(300)
    scenario.send([write(1, 0), write(2, -1024)])
    scenario.fixed(commit())
    commit_cycle = scenario.now - 1
    scenario.idle(2000)
    before = (60, 300)
    after = (commit_cycle + 40, scenario.now)
    before_min = 16
    after_max = 8
    scenario.residual = (before, after, before_min, after_max)
    assert scenario.residual_peak(*before) >= before_min
    assert scenario.residual_peak(*after) <= after_max
    return scenario


def r4(taps, seed):
    scenario = Scenario("r4", taps, seed)
    scenario.channel.levels = (0, 15)
    scenario.reset(10)
    scenario.idle(50)

    # Large steps of c1 and c2, tap one first as the engine sends them
    changes = [(512, -700, 0), (-2048, 2047, 1500), (2047, -2048, 2047), (0, 0, 0), (1500, 1500, 900), (-1024, 1024, 0)]
    for c1, c2, spread in changes:
        rest = random_set(scenario.random, taps - 2, spread)
        scenario.send([write(1, c1), write(2, c2)] + [write(tap, rest[tap - 3]) for tap in range(3, taps + 1)])
        scenario.fixed(commit())
        scenario.idle(60)

    # COMMIT straight after the tap-one WRITE, and tap one written twice.
    # With no noise the prediction is zero whenever the sets are consistent,
    # so the outputs do not depend on when the bench presents these commands.
    for c1 in (-1536, 1024, 2047):
        scenario.send([write(2, -c1), write(1, c1 // 2), write(1, c1), commit(), write(1, -c1), commit()])
        scenario.idle(60)
    scenario.idle(100)
    assert scenario.decision_errors() == 0
    assert all(symbol.soft == symbol.sample for symbol in scenario.symbols() if symbol.checked)
    return scenario


def commands(taps, seed):
    scenario = Scenario("commands", taps, seed)
    channel = scenario.channel
    channel.tone(0.13, 10.0)
    channel.white_rms = 6.0
    rng = scenario.random
    scenario.reset(10)
    scenario.idle(40)
    scenario.edges()

    # COMMIT with the flag clear, straight after reset and after writes without tap one
    scenario.fixed(commit())
    scenario.wait_command()
    first = random_set(rng, taps, 220)
    scenario.send([write(tap, first[tap - 1]) for tap in range(2, taps + 1)])
    scenario.fixed(commit())
    scenario.idle(60)

    # Tap one arms the flag, with a flush over the table build and the commit
    scenario.flush(40)
    scenario.send([write(1, first[0])])
    scenario.fixed(commit())
    scenario.idle(60)

    # A second COMMIT without a new tap-one WRITE copies nothing
    scenario.send([write(5, -900)])
    scenario.fixed(commit())
    scenario.idle(60)

    # Strobes while a command is in progress are ignored
    scenario.fixed(write(1, -300))
    scenario.ignored(commit())
    scenario.ignored(write(1, 1700))
    scenario.wait_command()
    scenario.fixed(write(0, 1000))
    scenario.ignored(snapshot())
    scenario.wait_command()
    scenario.fixed(write(taps + 1, -1500))
    scenario.ignored(write(3, 2047))
    scenario.wait_command()
    scenario.fixed(write(31, 1999))
    scenario.wait_command()
    scenario.fixed(commit())
    scenario.ignored(commit())
    scenario.ignored(write(7, -2048))
    scenario.ignored(write(1, 5))
    scenario.wait_command()
    scenario.idle(60)

    # No operation, one cycle to cmd_done
    scenario.fixed(no_operation())
    scenario.wait_command()
    scenario.send([no_operation(), no_operation(), write(9, 400)])
    scenario.fixed(commit())
    scenario.idle(60)

    # Commands during a capture
    scenario.fixed(snapshot())
    scenario.ignored(snapshot())
    scenario.ignored(write(1, -1800))
    scenario.wait_command()
    second = random_set(rng, taps, 180)
    second[1] = -600
    scenario.load(second)
    scenario.idle(40)
    scenario.send([write(tap, 0) for tap in range(2, taps + 1)])
    scenario.fixed(commit())
    scenario.idle(40)
    scenario.send([write(1, 0)])
    scenario.fixed(commit())
    scenario.idle(60)
    scenario.send([write(0, -700)])
    scenario.fixed(commit())
    scenario.idle(1024)

    # Back to back, every tap, then WRITEs straight after the COMMIT, which
    # must not reach the active set
    # A random flush pattern throughout.
    third = random_set(rng, taps, 250)
    scenario.flush_chance = 0.3
    scenario.load(third)
    scenario.send([write(tap, -third[tap - 1]) for tap in (3, taps, 2, 1)])
    scenario.idle(80)
    scenario.fixed(commit())
    scenario.idle(120)
    scenario.flush_chance = 0.0
    scenario.idle(60)
    return scenario


def snapshots(taps, seed):
    scenario = Scenario("snapshot", taps, seed)
    channel = scenario.channel
    channel.tone(0.05, 14.0)
    channel.white_rms = 6.0
    scenario.reset(10)
    scenario.idle(40)

    # Plain capture, then snap_ready held
    scenario.fixed(snapshot())
    scenario.idle(300)
    scenario.flush()
    scenario.idle(1024 + 150 - 300)

    # A feedback-heavy set so that the noise saturates
    harsh = [0] * taps
    harsh[0] = 1800
    harsh[1] = -900
    harsh[5] = 400
    scenario.load(harsh)
    scenario.idle(50)

    # Restart in the middle of word 50, with a flush from the restart on
    scenario.fixed(snapshot())
    scenario.idle(8 * 50 + 2)
    scenario.flush()
    scenario.fixed(snapshot())
    scenario.idle(1024 + 150)

    # Restart early, three words in
    scenario.load([0] * taps)
    scenario.idle(50)
    scenario.fixed(snapshot())
    scenario.idle(26)
    scenario.fixed(snapshot())
    scenario.idle(1024 + 150)
    return scenario


def resets(taps, seed):
    scenario = Scenario("reset", taps, seed)
    channel = scenario.channel
    channel.tone(0.11, 10.0)
    channel.white_rms = 5.0
    rng = scenario.random
    scenario.reset(10)
    scenario.idle(40)
    scenario.edges()
    scenario.load(random_set(rng, taps, 200))
    scenario.idle(40)

    # Mid-traffic, mid-command and mid-snapshot, with strobes during rst
    scenario.fixed(snapshot())
    scenario.idle(290)
    scenario.flush(20)
    scenario.idle(10)
    scenario.fixed(write(1, 1200))
    scenario.reset(8, {1: write(1, 1500), 3: snapshot(), 5: commit()})
    scenario.fixed(no_operation())
    scenario.idle(40)
    scenario.edges()
    scenario.fixed(commit())
    scenario.idle(40)
    scenario.edges()
    scenario.idle(40)

    # The shadow set is cleared as well: taps 2 .. TAPS written before a one-cycle rst
    scenario.load(random_set(rng, taps, 200))
    scenario.idle(60)
    scenario.fixed(snapshot())
    scenario.idle(1024 + 100)
    scenario.send([write(tap, rng.randint(-300, 300)) for tap in range(2, taps + 1)])
    scenario.send([write(1, 700)])
    scenario.fixed(commit())
    scenario.reset(1)
    scenario.fixed(write(1, -500))
    scenario.idle(40)
    scenario.edges()
    scenario.fixed(commit())
    scenario.idle(80)

    # SNAPSHOT in the first cycle after rst, then rst in the middle of its capture
    scenario.load(random_set(rng, taps, 150))
    scenario.idle(40)
    scenario.reset(3)
    scenario.fixed(snapshot())
    scenario.idle(1024 + 100)
    scenario.fixed(snapshot())
    scenario.idle(600)
    scenario.reset(2)
    scenario.idle(200)
    return scenario


TESTS = {
    "workload": workload,
    "r1": r1,
    "r4": r4,
    "commands": commands,
    "snapshot": snapshots,
    "reset": resets,
}


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--taps", type=int, default=TAPS)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--out", type=pathlib.Path, default=ROOT / "tests" / "cases")
    arguments = parser.parse_args()
    command_line = f"--taps {arguments.taps} --seed {arguments.seed}"
    arguments.out.mkdir(parents=True, exist_ok=True)
    for index, (name, build) in enumerate(TESTS.items()):
        scenario = build(arguments.taps, arguments.seed * 100 + index)
        path = scenario.write(arguments.out, command_line)
        print(f"{scenario.statistics()} -> {path.relative_to(ROOT) if path.is_relative_to(ROOT) else path}")


if __name__ == "__main__":
    main()
