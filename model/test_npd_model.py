"""Self-test of the reference model: python3 -m model.test_npd_model"""

import math
import random

from model.npd_model import (
    WAKE_FLUSH_CYCLES, Channel, EngineModel, LaneModel, commit, correlate, lane_coefficient,
    level, normalise, slice_sum, snapshot, update, wrap, write,
)


def run(lane, channel, cycles, commands=None, reset_cycles=0):
    commands = commands or {}
    symbols = []
    for cycle in range(cycles):
        symbols.append(lane.cycle(channel.next(), rst=cycle < reset_cycles, command=commands.get(cycle)))
    return symbols


def error_power(symbols):
    errors = [wrap(symbol.soft - level(symbol.decision), 10) for symbol in symbols]
    return sum(error * error for error in errors) / len(errors)


def test_slicer_example():
    # Zero coefficients: +9.4 units gives d = 12, level +9, noise +13
    soft, decision = slice_sum((1024 * 301 + 512) % (1 << 20))
    assert soft == 301 and decision == 12 and level(decision) == 288
    soft, decision = slice_sum((1024 * -301 + 512) % (1 << 20))
    assert soft == -301 and decision == 3


def test_correlation_example():
    rho = normalise(correlate([8] * 1024, 4))
    assert rho[0] == 128 and rho[1] == 127


def test_switch_symbols():
    # Commit in cycle c: tap i of symbol t takes the new set from t = c + 1 + i
    taps = 6
    lane = LaneModel(taps)
    channel = Channel(1)
    channel.white_rms = 12.0
    commit_cycle = 80
    commands = {10 + 5 * tap: write(tap, 100 * tap) for tap in range(1, taps + 1)}
    commands[commit_cycle] = commit()
    symbols = run(lane, channel, 120, commands, reset_cycles=2)
    by_index = {symbol.index: symbol for symbol in symbols}
    for index in range(commit_cycle, commit_cycle + taps + 4):
        predicted = 0
        for tap in range(1, taps + 1):
            older = by_index[index - tap]
            value = older.error if tap == 1 else older.noise
            if index >= commit_cycle + 1 + tap:
                predicted += 100 * tap * value
        total = (1024 * by_index[index].sample - predicted + 512) % (1 << 20)
        assert slice_sum(total) == (by_index[index].soft, by_index[index].decision)


def test_flag_rule():
    lane = LaneModel(4)
    channel = Channel(2)
    commands = {4: write(3, 300), 10: commit(), 20: write(1, 200), 30: commit(),
                40: write(3, 500), 50: commit(), 60: write(0, 77), 70: write(5, 88), 80: commit()}
    run(lane, channel, 100, commands, reset_cycles=2)
    assert lane.active == (0, 200, 0, 300, 0)
    assert lane.shadow == [0, 200, 0, 500, 0]
    assert not lane.flag


def test_snapshot_packing():
    lane = LaneModel(4)
    channel = Channel(3)
    channel.white_rms = 10.0
    symbols = run(lane, channel, 1200, {40: snapshot()}, reset_cycles=2)
    capture = lane.captures[0]
    assert capture.complete and capture.start == 40
    words, masks = capture.words()
    assert len(words) == 128 and all(mask == 0xFF for mask in masks)
    by_index = {symbol.index: symbol for symbol in symbols}
    for m in range(1024):
        byte = (words[m // 8] >> (8 * (m % 8))) & 0xFF
        assert byte == by_index[41 + m].noise & 0xFF


def test_flush_terms():
    # Flushed symbols enter taps two onwards as zero, tap one keeps e[t-1],
    # and a capture during the flush still takes the true noise
    taps = 6
    lane = LaneModel(taps)
    channel = Channel(7)
    channel.white_rms = 20.0
    coefficients = {tap: 150 * tap - 500 for tap in range(1, taps + 1)}
    commands = {10 + 5 * tap: write(tap, coefficients[tap]) for tap in range(1, taps + 1)}
    commands[60] = commit()
    commands[95] = snapshot()
    flushed = range(100, 110)
    symbols = []
    for cycle in range(1200):
        symbols.append(lane.cycle(channel.next(), rst=cycle < 2, command=commands.get(cycle),
                                  flush=cycle in flushed))
    by_index = {symbol.index: symbol for symbol in symbols}
    assert all(by_index[cycle + 1].flushed == (cycle in flushed) for cycle in range(90, 130))
    for index in range(80, 130):
        predicted = coefficients[1] * by_index[index - 1].error
        for tap in range(2, taps + 1):
            older = by_index[index - tap]
            predicted += 0 if older.index - 1 in flushed else coefficients[tap] * older.noise
        total = (1024 * by_index[index].sample - predicted + 512) % (1 << 20)
        assert slice_sum(total) == (by_index[index].soft, by_index[index].decision)
    capture = lane.captures[0]
    assert capture.complete
    assert capture.samples[:20] == [by_index[96 + m].noise for m in range(20)]
    assert any(by_index[cycle + 1].noise != 0 for cycle in flushed)


def wake_outputs(flush_cycles, history_seed):
    """Outputs after a wake of two lanes that differ only in what they saw before it."""
    taps = 24
    lane = LaneModel(taps)
    before = Channel(history_seed)
    before.tone(0.09, 20.0)
    before.white_rms = 8.0
    after = Channel(99)
    after.tone(0.09, 20.0, 1.0)
    after.white_rms = 8.0
    commands = {4 + tap: write(tap, 0 if tap == 1 else 900 - 70 * tap) for tap in range(1, taps + 1)}
    commands[taps + 6] = commit()
    for cycle in range(300):
        lane.cycle(before.next(), rst=cycle < 2, command=commands.get(cycle))
    outputs = []
    for cycle in range(200):
        symbol = lane.cycle(after.next(), flush=cycle < flush_cycles)
        outputs.append((symbol.soft, symbol.decision))
    return outputs


def test_wake_flush_clears_history():
    # With c1 = 0 the outputs from symbol TAPS after the wake on depend only
    # on what the lane took after it, once the flush has covered the history
    taps = 24
    flushed = [wake_outputs(WAKE_FLUSH_CYCLES, seed) for seed in (21, 22)]
    assert flushed[0][taps:] == flushed[1][taps:]
    assert flushed[0][:taps] != flushed[1][:taps]
    short = [wake_outputs(taps - 8, seed) for seed in (21, 22)]
    assert short[0][taps:] != short[1][taps:]
    stale = [wake_outputs(0, seed) for seed in (21, 22)]
    assert stale[0][taps:] != stale[1][taps:]


def tone_wake_errors(amplitude, stop, flush_cycles):
    """Wrong decisions after a wake on a pair with an fs/4 tone and c2 = -1."""
    rng = random.Random(1)
    lane = LaneModel(28)
    commands = {4: write(1, 0), 5: write(2, -1024), 6: commit()}
    phase = 0
    before = 0
    for cycle in range(600):
        tone = amplitude * min(1.0, cycle / 400) * math.cos(math.pi * phase / 2)
        data = rng.randrange(16)
        symbol = lane.cycle(level(data) + round(tone), rst=cycle < 2, command=commands.get(cycle))
        before += cycle >= 500 and symbol.decision != data
        phase += 1
    phase += stop
    after = 0
    for cycle in range(400):
        tone = amplitude * math.cos(math.pi * phase / 2)
        data = rng.randrange(16)
        symbol = lane.cycle(level(data) + round(tone), flush=cycle < flush_cycles)
        after += cycle >= 100 and symbol.decision != data
        phase += 1
    return before, after


def test_wake_tone_limit():
    # Within the reach of a zero history the flush recovers where the stale
    # history does not. Beyond it (a tone over half a level spacing) the
    # flush locks as a reset would, which the interface states as a limit.
    assert tone_wake_errors(20, 2, 0) == (0, 150)
    assert tone_wake_errors(20, 2, WAKE_FLUSH_CYCLES) == (0, 0)
    assert tone_wake_errors(40, 2, WAKE_FLUSH_CYCLES) == (0, 150)
    assert tone_wake_errors(40, 4, 0) == (0, 0)


class MixedTapOne(LaneModel):
    """A lane whose tap-one table switches with c1 on one edge (the R4 fault)."""

    def tap_one(self, previous):
        table_part = previous.sample - previous.error
        return previous.coefficients[1] * previous.sample - self.active[1] * table_part


def r4_errors(lane_class):
    lane = lane_class(24)
    channel = Channel(4, levels=(0, 15))
    commands = {}
    cycle = 20
    for c1, c2 in ((512, -700), (-2048, 2047), (2047, -2048), (0, 0)):
        commands[cycle] = write(1, c1)
        commands[cycle + 25] = write(2, c2)
        commands[cycle + 50] = commit()
        cycle += 200
    symbols = run(lane, channel, cycle, commands, reset_cycles=2)
    return sum(1 for symbol in symbols if symbol.checked and symbol.error != 0)


def test_r4_commit_rule():
    assert r4_errors(LaneModel) == 0
    assert r4_errors(MixedTapOne) > 0


class LateTapTwo(LaneModel):
    """A lane that multiplies c2 by n[t-3] (the R1 fault)."""

    def tap_term(self, tap, older):
        if tap == 2:
            older = self.history[2]
        return older.coefficients[tap] * older.noise


def r1_power(lane_class):
    lane = lane_class(24)
    channel = Channel(5)
    channel.tone(0.25, 24.0, 0.3)
    channel.white_rms = 1.0
    commands = {40: write(1, 0), 70: write(2, -1024), 100: commit()}
    symbols = run(lane, channel, 1200, commands, reset_cycles=2)
    before = error_power([symbol for symbol in symbols[40:100]])
    after = error_power([symbol for symbol in symbols[200:]])
    return before, after


def test_r1_quarter_rate_tone():
    before, after = r1_power(LaneModel)
    assert after < before / 20
    late_before, late_after = r1_power(LateTapTwo)
    assert late_after > 1.5 * late_before


def test_engine_removes_tone():
    taps = 24
    lane = LaneModel(taps)
    engine = EngineModel(taps)
    channel = Channel(6)
    channel.tone(0.071, 22.0)
    channel.filtered(3.0, 0.9)
    channel.white_rms = 1.0
    for _ in range(10):
        lane.cycle(channel.next(), rst=True)
    powers = []
    for round_index in range(8):
        lane.cycle(channel.next(), command=snapshot())
        symbols = [lane.cycle(channel.next()) for _ in range(1100)]
        powers.append(error_power(symbols[100:]))
        engine.update_pair(0, lane.captures[-1].samples, mu_a=12)
        for command in engine.commands(0):
            lane.cycle(channel.next(), command=command)
    assert engine.valid[0]
    assert powers[-1] < powers[0] / 4, powers


def test_update_rules():
    rho = [400, 300, 200, 100, 50]
    weights = update([0] * 5, rho, mu=10)
    assert weights[1] > 0
    disabled = update([0, 5000, 5000, 5000, 5000], rho, mu=10, enable=0b1011)
    assert disabled[3] == 0
    invalid = update([0, 9999, 9999, 9999, 9999], rho, mu=10, valid=False)
    assert invalid == weights
    leaky = update([0, 16384, 0, 0, 0], [0] * 5, mu=10, leak=2)
    assert leaky[1] == 16384 - 4096
    assert lane_coefficient(-16) == -1 and lane_coefficient(32767) == 2047


if __name__ == "__main__":
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    for test in tests:
        test()
        print(f"pass {test.__name__}")
    print(f"{len(tests)} model tests passed")
