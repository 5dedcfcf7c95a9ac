import collections
import dataclasses
import pathlib
import re

LANES = 8
STATE_WIDTH = 20
MIN_TAPS = 8
MAX_TAPS = 16
HISTORY = 16

INDEX_GAIN = 16
INDEX_POLE = 17
INDEX_POWER = 18
INDEX_BLOCK_POWER = 19
INDEX_DELAY = 20

POLE_MAX = 16383
BLOCK_POWER_MAX = 511

ROOT = pathlib.Path(__file__).resolve().parent.parent
PACKAGE = ROOT / "rtl" / "dcf_pkg.sv"


def read_taps(path=PACKAGE):
    text = pathlib.Path(path).read_text()
    match = re.search(r"^\s*localparam\s+int\s+TAPS\s*=\s*(\d+)\s*;", text, re.MULTILINE)
    if match is None:
        raise ValueError(f"{path}: no 'localparam int TAPS = N;'")
    taps = int(match.group(1))
    if not MIN_TAPS <= taps <= MAX_TAPS:
        raise ValueError(f"{path}: TAPS = {taps} is outside {MIN_TAPS} to {MAX_TAPS}")
    return taps


# ARITHMETIC

def signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def wrap(value):
    return signed(value, STATE_WIDTH)


def sat16(value):
    return max(-32768, min(32767, value))


def rnd(value):
    return (value + 8192) >> 14


# COEFFICIENT SETS

@dataclasses.dataclass(frozen=True)
class CoefficientSet:
    b: tuple
    g: int
    a: int
    p: tuple
    a8: int
    d: int

    def check(self, taps):
        if len(self.b) != taps or len(self.p) != LANES:
            raise ValueError("coefficient set has the wrong number of taps or lanes")
        for value in (*self.b, self.g, self.a, *self.p):
            if not -32768 <= value <= 32767:
                raise ValueError(f"coefficient {value} does not fit Q2.14")
        if not -512 <= self.a8 <= 511:
            raise ValueError(f"A8 = {self.a8} does not fit Q1.9")
        if not 0 <= self.d <= 7:
            raise ValueError(f"d = {self.d} is outside 0 to 7")


def default_set(taps):
    return CoefficientSet(b=(0,) * taps, g=0x4000, a=0, p=(0,) * LANES, a8=0, d=0)


def coefficient_word(index, data, tile=None):
    broadcast = 1 if tile is None else 0
    return broadcast << 24 | (tile or 0) << 21 | index << 16 | (data & 0xFFFF)


def chain_words(coefficients):
    words = [coefficient_word(i, tap) for i, tap in enumerate(coefficients.b)]
    words.append(coefficient_word(INDEX_GAIN, coefficients.g))
    words.append(coefficient_word(INDEX_POLE, coefficients.a))
    words.append(coefficient_word(INDEX_BLOCK_POWER, coefficients.a8))
    words.append(coefficient_word(INDEX_DELAY, coefficients.d))
    for k, power in enumerate(coefficients.p):
        words.append(coefficient_word(INDEX_POWER, power, tile=k))
    return words


def apply_words(coefficients, words):
    """Load COEF_WRITE values into a set as the eight tiles would together."""
    taps = len(coefficients.b)
    b = list(coefficients.b)
    p = list(coefficients.p)
    common = {"g": coefficients.g, "a": coefficients.a, "a8": coefficients.a8, "d": coefficients.d}

    for word in words:
        broadcast = word >> 24 & 1
        tile = word >> 21 & 7
        index = word >> 16 & 31
        data = word & 0xFFFF

        if index == INDEX_POWER:
            for k in range(LANES) if broadcast else [tile]:
                p[k] = signed(data, 16)
            continue

        # The model keeps one value of b, g, a, A8 and d for all lanes, so a
        # word that would load one of them into a single tile is refused.
        loads = index < taps or INDEX_GAIN <= index <= INDEX_DELAY
        if loads and not broadcast:
            raise ValueError(f"word {word:07x} loads a common coefficient into tile {tile} only")
        if index < taps:
            b[index] = signed(data, 16)
        elif index == INDEX_GAIN:
            common["g"] = signed(data, 16)
        elif index == INDEX_POLE:
            common["a"] = signed(data, 16)
        elif index == INDEX_BLOCK_POWER:
            common["a8"] = signed(data, 10)
        elif index == INDEX_DELAY:
            common["d"] = data & 7

    return CoefficientSet(b=tuple(b), p=tuple(p), **common)


# FILTER

class Filter:
    def __init__(self, taps, coefficients=None):
        if not MIN_TAPS <= taps <= MAX_TAPS:
            raise ValueError(f"T = {taps} is outside {MIN_TAPS} to {MAX_TAPS}")
        self.taps = taps
        self.coefficients = default_set(taps)
        if coefficients is not None:
            self.load(coefficients)
        self.v1_history = [0] * LANES
        self.v2_history = [0] * HISTORY
        self.W1 = 0
        self.W2 = 0
        self.R1 = 0
        self.R2 = 0
        self.wraps = collections.Counter()
        self.saturations = collections.Counter()

    def load(self, coefficients):
        coefficients.check(self.taps)
        self.coefficients = coefficients

    def wrap(self, value, site):
        result = wrap(value)
        if result != value:
            self.wraps[site] += 1
        return result

    def saturate(self, value, lane):
        if value > 32767:
            self.saturations["high", lane] += 1
        elif value < -32768:
            self.saturations["low", lane] += 1
        return sat16(value)

    def block(self, v1, v2):
        if len(v1) != LANES or len(v2) != LANES:
            raise ValueError("a block holds eight codes per stage")
        if not all(-8 <= code <= 7 for code in (*v1, *v2)):
            raise ValueError("codes are 4-bit signed")
        c = self.coefficients
        stage1 = self.v1_history + list(v1)
        stage2 = self.v2_history + list(v2)

        # NUMERATOR
        x = []
        for k in range(LANES):
            n = HISTORY + k
            x.append((sum(c.b[i] * stage2[n - i] for i in range(self.taps)) + 8) >> 4)

        # PARTIAL STATES
        s1 = [x[0]]
        q = [x[0]]
        for k in range(1, LANES):
            s1.append(self.wrap(self.wrap(rnd(c.a * s1[k - 1]), "s1") + x[k], "s1"))
            q.append(self.wrap(self.wrap(rnd(c.a * q[k - 1]), "q") + s1[k], "q"))

        # COMBINE WITH THE STATES OF BLOCK m-1
        w2 = []
        for k in range(LANES):
            u = self.wrap(self.W2 + (k + 1) * self.W1, "u")
            w2.append(self.wrap(((c.p[k] * u) >> 14) + q[k], "w2"))

        # BLOCK UPDATE
        # The residues carry the bits that each shift drops into the next
        # block, so that with zero codes the states reach exactly zero.
        T1 = c.a8 * self.W1 + self.R1
        P = self.wrap(T1 >> 9, "W1")
        Z = self.wrap(q[7] + 8 * P, "W2")
        T2 = c.a8 * self.W2 + self.R2
        self.W1 = self.wrap(P + s1[7], "W1")
        self.R1 = T1 & 511
        self.W2 = self.wrap(self.wrap(T2 >> 9, "W2") + Z, "W2")
        self.R2 = T2 & 511

        # DIFFERENCE
        y = []
        for k in range(LANES):
            D = c.g * stage1[LANES + k - c.d] - 16 * w2[k]
            y.append(self.saturate((D + 32) >> 6, k))

        self.v1_history = stage1[LANES:]
        self.v2_history = stage2[LANES:]
        return y, w2


def run(v1_blocks, v2_blocks, taps, swaps=()):
    """Output blocks of a run from reset. swaps lists (block index, set) pairs."""
    dcf = Filter(taps)
    sets = dict(swaps)
    output = []
    for m, (v1, v2) in enumerate(zip(v1_blocks, v2_blocks, strict=True)):
        if m in sets:
            dcf.load(sets[m])
        y, _ = dcf.block(v1, v2)
        output.append(y)
    return output


# TEST SEQUENCE

class TestSequence:
    def __init__(self, seed):
        self.state = seed & 0x7FFF

    def byte(self):
        value = 0
        for j in range(8):
            f = (self.state >> 14 ^ self.state >> 13) & 1
            self.state = (self.state << 1 & 0x7FFF) | f
            value |= f << j
        return value


# CORRELATION AND FIT

def correlate(residuals, test_bits, lag_count):
    """c[L] for L below lag_count, over n = lag_count .. N-1."""
    count = len(residuals)
    if not 2 <= lag_count <= 256:
        raise ValueError(f"lag count {lag_count} is outside 2 to 256")
    if len(test_bits) != count:
        raise ValueError("residuals and test bits differ in length")
    if count <= lag_count:
        return [0] * lag_count

    # A term is +r for a set bit and -r for a clear one, so c[L] is twice
    # the sum over set bits less the sum over all terms.
    total = sum(residuals[lag_count:])
    correlation = []
    for L in range(lag_count):
        selected = sum(residuals[n] for n in range(lag_count, count) if test_bits[n - L])
        correlation.append(2 * selected - total)
    return correlation


Fit = collections.namedtuple("Fit", "peak gain pole delay pole_limited")


def fit(correlation, lag_count, gain, pole, mu_gain, mu_pole, limit=POLE_MAX):
    if not 0 <= limit <= POLE_MAX:
        raise ValueError(f"pole limit {limit} is outside 0 to {POLE_MAX}")
    peak_limit = min(7, lag_count - 2)
    peak = 0
    for L in range(1, peak_limit + 1):
        if abs(correlation[L]) > abs(correlation[peak]):
            peak = L

    gain = sat16(gain + (correlation[peak] >> mu_gain))

    # POLE CEILING
    # The flag compares with release 1.1's clamp, not with the sum, so that
    # a fit saturating at 16383 under the reset limit leaves it clear.
    total = pole + (correlation[peak + 1] >> mu_pole)
    limited = max(0, min(POLE_MAX, total)) > limit
    pole = max(0, min(limit, total))
    return Fit(peak=peak, gain=gain, pole=pole, delay=peak, pole_limited=limited)


# COEFFICIENT CALCULATOR

def pow8(code):
    s2 = rnd(code * code)
    s4 = rnd(s2 * s2)
    return rnd(s4 * s4)


def block_power(pole):
    return min(BLOCK_POWER_MAX, (pow8(pole) + 16) >> 5)


def nearest_pole(a8):
    goal = 32 * a8
    c = 0
    for bit in range(13, -1, -1):
        if pow8(c + (1 << bit)) <= goal:
            c += 1 << bit
    if c < POLE_MAX and pow8(c + 1) - goal < goal - pow8(c):
        return c + 1
    return c


def calculate(pole, gain, delay, numerator, nominal_gain):
    a8 = block_power(pole)
    a = nearest_pole(a8)

    p = [a]
    for k in range(1, LANES):
        p.append(rnd(p[k - 1] * a))

    b = tuple(sat16(rnd(gain * tap)) for tap in numerator)
    return CoefficientSet(b=b, g=nominal_gain, a=a, p=tuple(p), a8=a8, d=delay)
