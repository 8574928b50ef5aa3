"""Bit-exact reference model of the NPD lane and block-LMS engine.

The lane is modelled per symbol rather than per register. Every noise sample
keeps the coefficient set that was active when it was formed, which is the
commit rule of the block specification (Lane, Coefficient sets) in its
simplest form, so no pipeline detail of the RTL appears here. A symbol taken
with flush high enters taps two onwards as zero noise.
"""

import math
import random

TAPS = 28

OP_NONE = 0
OP_SNAPSHOT = 1
OP_WRITE = 2
OP_COMMIT = 3

SNAPSHOT_SAMPLES = 1024
SAMPLES_PER_WORD = 8

# Outputs are defined from this many cycles after rst falls
RESET_FLUSH_CYCLES = 32

# The LPI control holds a lane's flush high for this many cycles after a wake
WAKE_FLUSH_CYCLES = 32


def wrap(value, bits):
    mask = (1 << bits) - 1
    value &= mask
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def saturate(value, low, high):
    return max(low, min(high, value))


def level(decision):
    return 64 * decision - 480


def slice_sum(total):
    """Soft sample and decision index from the 20-bit sum V."""
    soft_bits = (total >> 10) & 0x3FF
    decision = (((soft_bits >> 9) ^ 1) << 3) | ((soft_bits >> 6) & 7)
    return wrap(soft_bits, 10), decision


class Command:
    def __init__(self, op, tap=0, coef=0):
        self.op = op
        self.tap = tap & 0x1F
        self.coef = wrap(coef, 12)

    def __repr__(self):
        names = {OP_NONE: "NOP", OP_SNAPSHOT: "SNAPSHOT", OP_WRITE: "WRITE", OP_COMMIT: "COMMIT"}
        if self.op == OP_WRITE:
            return f"WRITE(tap={self.tap}, coef={self.coef})"
        return names[self.op]


def write(tap, coef):
    return Command(OP_WRITE, tap, coef)


def commit():
    return Command(OP_COMMIT)


def snapshot():
    return Command(OP_SNAPSHOT)


def no_operation():
    return Command(OP_NONE)


class Symbol:
    """One symbol t: its sample, results and the set its noise is multiplied by.

    defined is false where the specification leaves the value open after a
    reset, and shown is false where only the output register may have been
    cleared. A bench compares the outputs of checked symbols only.
    """

    def __init__(self, index, sample, soft, decision, coefficients, defined, flushed=False):
        self.index = index
        self.sample = sample
        self.soft = soft
        self.decision = decision
        self.error = wrap(sample - level(decision), 10)
        self.noise = saturate(self.error, -128, 127)
        self.flushed = flushed
        self.history_noise = 0 if flushed else self.noise
        self.coefficients = coefficients
        self.defined = defined
        self.shown = True

    @property
    def checked(self):
        return self.defined and self.shown


class Capture:
    """Noise samples n[c+1] .. n[c+1024] of a SNAPSHOT presented in cycle c."""

    COMPLETE = 0
    RESTARTED = 1
    RESET = 2

    def __init__(self, start):
        self.start = start
        self.symbols = []
        self.cut = None
        self.cut_cycle = None

    @property
    def complete(self):
        return len(self.symbols) == SNAPSHOT_SAMPLES

    @property
    def samples(self):
        return [symbol.noise for symbol in self.symbols]

    def whole_words(self):
        """Words whose eight samples were all formed before the capture ended."""
        return len(self.symbols) // SAMPLES_PER_WORD

    def words(self):
        """Packed words and byte masks (bit b set when byte b is defined)."""
        words = []
        masks = []
        for word in range(self.whole_words()):
            value = 0
            mask = 0
            for byte in range(SAMPLES_PER_WORD):
                symbol = self.symbols[SAMPLES_PER_WORD * word + byte]
                value |= (symbol.noise & 0xFF) << (8 * byte)
                if symbol.defined:
                    mask |= 1 << byte
            words.append(value)
            masks.append(mask)
        return words, masks


class LaneModel:
    """Cycle model of one lane.

    Call cycle() once per clock with what is on the pins in that cycle. It
    returns symbol t = cycle + 1, whose sample is the one just given and whose
    decision and soft sample are on the pins three cycles later.

    After a reset the symbols up to the 32nd cycle after rst falls are marked
    undefined, and so is every later one whose prediction multiplies such a
    noise sample by a nonzero coefficient.
    """

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.cycle_index = -1
        zero = (0,) * (taps + 1)
        self.zero_set = zero
        self.shadow = list(zero)
        self.active = zero
        self.flag = False
        self.history = [Symbol(-1 - k, 0, 0, 0, zero, False) for k in range(taps)]
        self.undefined_until = math.inf
        self.captures = []
        self.capture = None

    # Terms of the prediction

    def tap_one(self, previous):
        return previous.coefficients[1] * previous.error

    def tap_term(self, tap, older):
        return older.coefficients[tap] * older.history_noise

    def prediction(self):
        total = self.tap_one(self.history[0])
        defined = self.history[0].defined or self.history[0].coefficients[1] == 0
        for tap in range(2, self.taps + 1):
            older = self.history[tap - 1]
            total += self.tap_term(tap, older)
            if older.coefficients[tap] != 0 and not older.defined and not older.flushed:
                defined = False
        return total, defined

    # One clock

    def cycle(self, sample, rst=False, command=None, flush=False):
        self.cycle_index += 1
        now = self.cycle_index
        if rst:
            self._reset(now)
        elif command is not None:
            self._command(now, command)
        return self._symbol(now + 1, wrap(sample, 10), flush)

    def _reset(self, now):
        self.shadow = list(self.zero_set)
        self.active = self.zero_set
        self.flag = False
        self._end_capture(now, Capture.RESET)
        self.undefined_until = now + RESET_FLUSH_CYCLES - 2

        # Symbol now is still in the pipeline, and the output register of
        # symbol now - 1 may be cleared
        self.history[0].defined = False
        self.history[1].shown = False

    def _command(self, now, command):
        if command.op == OP_WRITE:
            if 1 <= command.tap <= self.taps:
                self.shadow[command.tap] = command.coef
                if command.tap == 1:
                    self.flag = True
        elif command.op == OP_COMMIT:
            if self.flag:
                self.active = tuple(self.shadow)
                self.flag = False
        elif command.op == OP_SNAPSHOT:
            self._end_capture(now, Capture.RESTARTED)
            self.capture = Capture(now)
            self.captures.append(self.capture)

    def _end_capture(self, now, cause):
        if self.capture is not None:
            self.capture.cut = cause
            self.capture.cut_cycle = now
            self.capture = None

    def _symbol(self, index, sample, flush):
        predicted, defined = self.prediction()
        total = (1024 * sample - predicted + 512) % (1 << 20)
        soft, decision = slice_sum(total)
        if index <= self.undefined_until:
            defined = False
        symbol = Symbol(index, sample, soft, decision, self.active, defined, flush)
        self.history.insert(0, symbol)
        self.history.pop()
        if self.capture is not None:
            self.capture.symbols.append(symbol)
            if self.capture.complete:
                self.capture.cut = Capture.COMPLETE
                self.capture = None
        return symbol


# Engine arithmetic

def correlate(samples, taps=TAPS):
    """r(j) for j = 0 .. taps over one 1,024-sample snapshot."""
    return [sum(samples[m] * samples[m - lag] for m in range(lag, len(samples))) for lag in range(taps + 1)]


def normalise(correlation):
    return [saturate(value >> 9, -32768, 32767) for value in correlation]


def leak_term(weight, leak):
    return 0 if leak == 0 else weight >> leak


def update(weights, rho, mu, leak=0, enable=None, valid=True):
    """One Gauss-Seidel pass. weights[0] is unused, taps are 1 .. len-1."""
    taps = len(weights) - 1
    if enable is None:
        enable = (1 << taps) - 1
    if not valid:
        weights = [0] * (taps + 1)
    weights = list(weights)
    for tap in range(1, taps + 1):
        if not (enable >> (tap - 1)) & 1:
            weights[tap] = 0
    for tap in range(1, taps + 1):
        if not (enable >> (tap - 1)) & 1:
            continue
        gradient = rho[tap] << 14
        for other in range(1, taps + 1):
            gradient -= weights[other] * rho[abs(other - tap)]
        step = gradient >> mu
        weights[tap] = saturate(weights[tap] - leak_term(weights[tap], leak) + step, -32768, 32767)
    return weights


def lane_coefficient(weight):
    return wrap(weight >> 4, 12)


class EngineModel:
    """Coefficient store of eight pairs and the per-pair update."""

    PAIRS = 8

    def __init__(self, taps=TAPS):
        self.taps = taps
        self.store = [[0] * (taps + 1) for _ in range(self.PAIRS)]
        self.valid = [False] * self.PAIRS

    def clear(self):
        self.valid = [False] * self.PAIRS

    def update_pair(self, pair, samples, mu_a=18, mu_b=18, leak=0, enable=None):
        rho = normalise(correlate(samples, self.taps))
        mu = mu_a if pair < 4 else mu_b
        self.store[pair] = update(self.store[pair], rho, mu, leak, enable, self.valid[pair])
        self.valid[pair] = True
        return self.store[pair]

    def commands(self, pair):
        """WRITE for taps 1 .. TAPS, tap one first, then COMMIT."""
        weights = self.store[pair]
        return [write(tap, lane_coefficient(weights[tap])) for tap in range(1, self.taps + 1)] + [commit()]


# Channel helper for stimulus

class Channel:
    """PAM16 symbols folded by the precoder, plus noise, as FFE samples.

    A sample is wrap10(L(d) + noise), where L(d) = 32 * (2d - 15) sample LSBs.
    The noise is the sum of a tone, a DC offset, AR(1) filtered noise and white
    noise, and every part can be changed between samples.
    """

    def __init__(self, seed, levels=tuple(range(16))):
        self.random = random.Random(seed)
        self.levels = levels
        self.tone_frequency = 0.0
        self.tone_amplitude = 0.0
        self.tone_phase = 0.0
        self.dc = 0.0
        self.filtered_rms = 0.0
        self.filtered_pole = 0.0
        self.white_rms = 0.0
        self.filtered_state = 0.0
        self.time = 0
        self.last_decision = None

    def tone(self, frequency, amplitude, phase=0.0):
        self.tone_frequency = frequency
        self.tone_amplitude = amplitude
        self.tone_phase = phase

    def filtered(self, rms, pole):
        self.filtered_rms = rms
        self.filtered_pole = pole

    def noise(self):
        value = self.dc
        if self.tone_amplitude:
            angle = 2.0 * math.pi * self.tone_frequency * self.time + self.tone_phase
            value += self.tone_amplitude * math.cos(angle)
        if self.filtered_rms:
            drive = self.filtered_rms * math.sqrt(1.0 - self.filtered_pole ** 2)
            self.filtered_state = self.filtered_pole * self.filtered_state + self.random.gauss(0.0, drive)
            value += self.filtered_state
        if self.white_rms:
            value += self.random.gauss(0.0, self.white_rms)
        return value

    def next(self):
        decision = self.random.choice(self.levels)
        self.last_decision = decision
        value = level(decision) + math.floor(self.noise() + 0.5)
        self.time += 1
        return wrap(value, 10)
