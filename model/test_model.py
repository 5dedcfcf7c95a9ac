import bisect
import fractions
import math
import random
import re
import unittest

import dcf_model as model
from dcf_model import LANES

TAPS = model.read_taps()
LSB = 2.0 ** -10


# FLOAT REFERENCES

def cascade_float(v2, b, a):
    w1 = 0.0
    w2 = 0.0
    output = []
    for n in range(len(v2)):
        x = sum(b[i] * v2[n - i] for i in range(len(b)) if n >= i)
        w1 = a * w1 + x
        w2 = a * w2 + w1
        output.append(w2)
    return output


def block_form_float(v2, b, a, p, a8):
    W1 = 0.0
    W2 = 0.0
    output = []
    for m in range(len(v2) // LANES):
        x = []
        for k in range(LANES):
            n = LANES * m + k
            x.append(sum(b[i] * v2[n - i] for i in range(len(b)) if n >= i))

        s1 = [x[0]]
        q = [x[0]]
        for k in range(1, LANES):
            s1.append(a * s1[k - 1] + x[k])
            q.append(a * q[k - 1] + s1[k])

        for k in range(LANES):
            output.append(p[k] * (W2 + (k + 1) * W1) + q[k])

        P = a8 * W1
        W1, W2 = P + s1[7], a8 * W2 + q[7] + 8 * P
    return output


def rounding_bound(b, a, p, a8):
    """Largest distance of the integer w2 from the exact block form, in state codes, per lane.

    x and every shift of the in-block chains round half up and are off by at
    most half a code, and the combine rounds down and drops less than one. A
    block state stays within one code of the same loop driven exactly by its
    integer input, because its residue keeps V = 512 * W + R between the exact
    loop and one code above it. The loops' gain 1 / (1 - A8) then carries the
    input errors into W1 and W2.
    """
    s1 = [0.5]
    q = [0.5]
    for k in range(1, LANES):
        s1.append(abs(a) * s1[k - 1] + 1)
        q.append(abs(a) * q[k - 1] + 0.5 + s1[k])
    gain = 1 / (1 - abs(a8))
    driven = s1[7] * gain
    W1 = driven + 1
    P = abs(a8) * driven + 1
    W2 = (q[7] + 8 * P) * gain + 1
    return [abs(p[k]) * (W2 + (k + 1) * W1) + 1 + q[k] for k in range(LANES)]


def values(coefficients):
    return {
        "b": [tap / 16384 for tap in coefficients.b],
        "a": coefficients.a / 16384,
        "p": [power / 16384 for power in coefficients.p],
        "a8": coefficients.a8 / 512,
    }


def random_codes(generator, count):
    return [generator.randint(-8, 7) for _ in range(count)]


def integer_run(coefficients, v1, v2):
    dcf = model.Filter(len(coefficients.b), coefficients)
    samples = []
    states = []
    for m in range(len(v2) // LANES):
        window = slice(LANES * m, LANES * (m + 1))
        y, w2 = dcf.block(v1[window], v2[window])
        samples += y
        states += w2
    return samples, states, dcf


def half_up(numerator, denominator):
    return math.floor(fractions.Fraction(numerator, denominator) + fractions.Fraction(1, 2))


def modulo_state(value):
    return (value + 2 ** 19) % 2 ** 20 - 2 ** 19


def flat_set(taps, **fields):
    settings = {"b": (0,) * taps, "g": 0, "a": 0, "p": (0,) * LANES, "a8": 0, "d": 0}
    settings.update(fields)
    return model.CoefficientSet(**settings)


# LOOK-AHEAD

class LookAheadTest(unittest.TestCase):
    def test_block_form_equals_cascade(self):
        generator = random.Random(11)
        for taps, a in ((8, 0.9137), (TAPS, 0.62), (16, -0.55), (12, 1.02)):
            with self.subTest(taps=taps, a=a):
                b = [generator.uniform(-2, 2) for _ in range(taps)]
                v2 = random_codes(generator, LANES * 60)
                p = [a ** (k + 1) for k in range(LANES)]
                expected = cascade_float(v2, b, a)
                actual = block_form_float(v2, b, a, p, a ** 8)
                for n, (want, got) in enumerate(zip(expected, actual)):
                    self.assertAlmostEqual(got, want, delta=1e-9 * max(1.0, abs(want)), msg=f"n = {n}")

    def test_integer_within_rounding_bound(self):
        generator = random.Random(12)
        numerator = [400, -300, 900, 200, -700, 150, 600, -100, 50, 300, -250, 120, 80, -60, 40, 20]
        for taps in (8, TAPS, 16):
            coefficients = model.calculate(pole=14746, gain=16500, delay=3,
                                           numerator=numerator[:taps], nominal_gain=0x4000)
            v1 = random_codes(generator, LANES * 200)
            v2 = random_codes(generator, LANES * 200)
            exact = block_form_float(v2, **values(coefficients))
            bound = rounding_bound(**values(coefficients))
            _, states, dcf = integer_run(coefficients, v1, v2)

            with self.subTest(taps=taps):
                self.assertFalse(dcf.wraps)
                for n, state in enumerate(states):
                    self.assertLessEqual(abs(state * LSB - exact[n]), bound[n % LANES] * LSB, msg=f"n = {n}")
                self.assertLess(max(bound) * LSB, 0.125)

    def test_integer_within_rounding_bound_of_cascade(self):
        # With a = 0.5 every stored coefficient is exact, so the bound holds
        # against the per-sample cascade itself.
        generator = random.Random(13)
        coefficients = flat_set(TAPS, b=tuple(generator.randint(-9000, 9000) for _ in range(TAPS)),
                                g=0x4000, a=8192, p=tuple(16384 >> (k + 1) for k in range(LANES)),
                                a8=2)
        v1 = random_codes(generator, LANES * 100)
        v2 = random_codes(generator, LANES * 100)
        cascade = cascade_float(v2, [tap / 16384 for tap in coefficients.b], 0.5)
        bound = rounding_bound(**values(coefficients))
        _, states, _ = integer_run(coefficients, v1, v2)

        for n, state in enumerate(states):
            self.assertLessEqual(abs(state * LSB - cascade[n]), bound[n % LANES] * LSB, msg=f"n = {n}")
        self.assertLess(max(bound) * LSB, 0.01)


# ROUNDING BIAS

def error_gains(coefficients):
    """Change of the mean of w2, in state codes, per code of error at one rounding in every block.

    ("s1", k) stands for x[k] and for the shift into s1[k], which both enter
    s1[k], and ("q", k) for the shift into q[k]. The states then move to the
    loops' new fixed point, W1 by s1[7] / (1 - A8) and W2 by
    (q[7] + 8 * A8 * W1) / (1 - A8).
    """
    a = coefficients.a / 16384
    a8 = coefficients.a8 / 512
    p = [power / 16384 for power in coefficients.p]
    gains = {}
    for j in range(LANES):
        decay = [a ** (k - j) if k >= j else 0.0 for k in range(LANES)]
        entries = {"s1": (decay, [(k - j + 1) * decay[k] for k in range(LANES)]),
                   "q": ([0.0] * LANES, decay)}
        for chain, (s1, q) in entries.items():
            W1 = s1[7] / (1 - a8)
            W2 = (q[7] + 8 * a8 * W1) / (1 - a8)
            gains[chain, j] = sum(p[k] * (W2 + (k + 1) * W1) + q[k] for k in range(LANES)) / LANES
    return gains


def bias_bound(coefficients, tie_means, blocks):
    """Bound on the mean error of w2 over blocks, in state codes, for random codes and three taps.

    Every rounding ahead of the loops is off by at most half a code, and its
    mean is the mean of its ties (tie_means, derived from the codes and taps)
    plus what the other dropped bits leave, which the spread term covers. The
    chains restart in every block, so the errors of block m depend only on the
    codes that its three taps reach, and those of blocks two apart are
    independent. Taking the roundings of one block as fully correlated, the
    mean over the run then has a standard deviation of at most
    sqrt(3 / (4 * blocks)) times the sum of the gains. Two codes are added for
    the combine, which rounds down by less than one code and is not
    integrated, and for the loops, whose residues leave only terms at the
    window's ends, well below one code here.
    """
    gains = error_gains(coefficients)
    expected = sum(gains[site] * mean for site, mean in tie_means.items())
    sites = [("s1", k) for k in range(LANES)] + [(chain, k) for chain in ("s1", "q") for k in range(1, LANES)]
    spread = math.sqrt(3 / (4 * blocks)) * sum(abs(gains[site]) for site in sites)
    return abs(expected) + 5 * spread + 2


def nominal_set(a8, gain):
    numerator = [16384, -32768, 16384] + [0] * (TAPS - 3)
    coefficients = model.calculate(model.nearest_pole(a8), gain, 0, numerator, 0x4000)
    assert coefficients.a8 == a8
    return coefficients


class BiasTest(unittest.TestCase):
    # A8 = 480 puts 1 / (1 - a)^2 near 15,500, so rounding toward minus
    # infinity in the numerator or the chains biases w2 by several units.
    SETTLE = 512
    BLOCKS = 32768

    def mean_error(self, coefficients, seed):
        count = LANES * (self.SETTLE + self.BLOCKS)
        v2 = random_codes(random.Random(seed), count)
        exact = block_form_float(v2, **values(coefficients))
        _, states, dcf = integer_run(coefficients, [0] * count, v2)
        self.assertFalse(dcf.wraps)
        start = LANES * self.SETTLE
        return sum(state - exact[n] / LSB for n, state in enumerate(states) if n >= start) / (count - start)

    def test_nominal_taps(self):
        # Every x is 1024 times a second difference of the codes, and a * 1024
        # is 2^12 times an odd number modulo 2^14. The first shift of each
        # chain therefore drops 0, 1, 2 or 3 quarters of 2^14, each in a
        # quarter of the blocks, and rounds up by 1/8 code on average.
        coefficients = nominal_set(480, 0x4000)
        self.assertEqual(coefficients.a % 8, 4)
        error = self.mean_error(coefficients, seed=17)
        bound = bias_bound(coefficients, {("s1", 1): 1 / 8, ("q", 1): 1 / 8}, self.BLOCKS)
        self.assertLess(abs(error), bound, msg=f"a = {coefficients.a}")

    def test_scaled_taps(self):
        # At gain 0.9 the sum is 14746 times a second difference of the codes,
        # and 14746 is 10 modulo 16. x therefore drops 0, 2, 4 .. 14 sixteenths,
        # each in an eighth of the samples, and rounds up by 1/16 code on
        # average.
        coefficients = nominal_set(480, 14746)
        self.assertEqual(coefficients.b[:3], (14746, -29492, 14746))
        error = self.mean_error(coefficients, seed=18)
        bound = bias_bound(coefficients, {("s1", k): 1 / 16 for k in range(LANES)}, self.BLOCKS)
        self.assertLess(abs(error), bound, msg=f"a = {coefficients.a}")


# REVIEW CASES

class PairingTest(unittest.TestCase):
    def test_float_impulse(self):
        v2 = [1] + [0] * (LANES * 3 - 1)
        b = [1.0] + [0.0] * (TAPS - 1)
        output = block_form_float(v2, b, 0.5, [0.5 ** (k + 1) for k in range(LANES)], 0.5 ** 8)
        self.assertEqual(output[0], 1.0)
        self.assertEqual(output[8], 0.03515625)
        self.assertEqual(round(output[8], 3), 0.035)

    def test_integer_pairs_block_with_previous_states(self):
        coefficients = flat_set(TAPS, b=(16384,) + (0,) * (TAPS - 1), a=8192,
                                p=tuple(16384 >> (k + 1) for k in range(LANES)), a8=2)
        dcf = model.Filter(TAPS, coefficients)
        v2 = [1] + [0] * (LANES - 1)

        _, first = dcf.block([0] * LANES, v2)
        self.assertEqual(first, [(k + 1) * 1024 >> k for k in range(LANES)])
        self.assertEqual((dcf.W1, dcf.W2), (8, 64))

        _, second = dcf.block([0] * LANES, [0] * LANES)
        self.assertEqual(second[0], 36)
        self.assertEqual(second[1], 20)

    def test_impulse_in_each_lane_follows_cascade(self):
        # The per-sample cascade knows nothing of blocks, so a block combined
        # with states of the wrong block shows as an error of hundreds of
        # codes against a bound of about 10.
        coefficients = flat_set(TAPS, b=(16384,) + (0,) * (TAPS - 1), a=8192,
                                p=tuple(16384 >> (k + 1) for k in range(LANES)), a8=2)
        bound = rounding_bound(**values(coefficients))
        for lane in range(LANES):
            v2 = [0] * (LANES * 10)
            v2[LANES * 2 + lane] = 7
            cascade = cascade_float(v2, [1.0], 0.5)
            _, states, _ = integer_run(coefficients, [0] * len(v2), v2)
            with self.subTest(lane=lane):
                self.assertEqual(states[LANES * 2 + lane], 7 * 1024)
                for n, state in enumerate(states):
                    self.assertLessEqual(abs(state * LSB - cascade[n]), bound[n % LANES] * LSB, msg=f"n = {n}")
        self.assertLess(max(bound), 11)


def settling_blocks(a8, state):
    """Blocks after which a block state that starts at state is zero under zero codes.

    With zero codes V = 512 * W + R moves to A8 * W + R at every block, so
    V - 511 shrinks at least by the factor A8 / 512 while W > 0, and V
    likewise while W < 0. W is zero once either has fallen below one.
    """
    if state == 0:
        return 0
    if a8 == 0:
        return 1
    return 1 + math.floor(math.log(512 * abs(state)) / math.log(512 / a8))


def pole_set(a8):
    numerator = [400, -300, 900, 200, -700, 150, 600, -100, 50, 300, -250, 120, 80, -60, 40, 20][:TAPS]
    coefficients = model.calculate(model.nearest_pole(a8), 0x4000, 0, numerator, 0x4000)
    assert coefficients.a8 == a8
    return coefficients


class BlockLoopTest(unittest.TestCase):
    def test_residue_carries_dropped_bits(self):
        dcf = model.Filter(TAPS, pole_set(511))
        dcf.W1 = 1000
        dcf.block([0] * LANES, [0] * LANES)
        self.assertEqual((dcf.W1, dcf.R1), (998, 24))
        dcf.block([0] * LANES, [0] * LANES)
        self.assertEqual((dcf.W1, dcf.R1), (996, 50))

        # A swap changes A8 and keeps the residues.
        dcf.load(pole_set(480))
        dcf.block([0] * LANES, [0] * LANES)
        self.assertEqual((dcf.W1, dcf.R1), (933, 434))

    def test_zero_codes_reach_zero(self):
        # W1 = 1000 at A8 = 511 drives W2 through a wrap on its way, as the
        # exact cascade would, and the states still reach zero.
        largest = settling_blocks(511, 2 ** 19)
        for a8 in (511, 480, 0):
            for W1, W2 in ((1000, 0), (-1000, 0), (0, 300000), (0, -300000)):
                limit = settling_blocks(a8, W1) + (largest if W1 else settling_blocks(a8, W2))
                dcf = model.Filter(TAPS, pole_set(a8))
                dcf.W1 = W1
                dcf.W2 = W2
                zero = None
                first_output = None
                with self.subTest(a8=a8, W1=W1, W2=W2):
                    for m in range(limit + 16):
                        y, w2 = dcf.block([0] * LANES, [0] * LANES)
                        if m == 0:
                            first_output = y
                        if zero is not None:
                            self.assertEqual((y, w2), ([0] * LANES, [0] * LANES), msg=f"block {m}")
                            if m == zero + 16:
                                break
                        if zero is None and (dcf.W1, dcf.W2) == (0, 0):
                            zero = m
                    self.assertNotEqual(first_output, [0] * LANES)
                    self.assertIsNotNone(zero)
                    self.assertLess(zero, limit)
                    self.assertEqual((dcf.W1, dcf.W2), (0, 0))

    def test_constant_input_meets_exact_fixed_point(self):
        # With a = 1.0 no in-block shift drops a bit, so the loop's input is
        # exactly 3 codes a block and its fixed point is 512 * 3 / (512 - A8).
        # V / 512 stays within one code above the exact loop, which is within
        # 1/1,024 code of that point after the settling blocks, so every state
        # is then its floor or its ceiling. In the window V = 512 * W + R
        # changes by less than 1,024 in all, so the window's mean is within
        # 1,024 / (N * (512 - A8)) of the point.
        window = 1024
        codes = {"W1": [0] * 7 + [1], "W2": [1, -1] + [0] * 6}
        for loop, v2 in codes.items():
            for a8 in (300, 480, 511):
                coefficients = flat_set(TAPS, b=(48,) + (0,) * (TAPS - 1), a=16384, a8=a8)
                dcf = model.Filter(TAPS, coefficients)
                fixed = fractions.Fraction(512 * 3, 512 - a8)
                settle = math.ceil(math.log(1024 * fixed) / math.log(512 / a8))
                for _ in range(settle):
                    dcf.block([0] * LANES, v2)
                states = []
                for _ in range(window):
                    dcf.block([0] * LANES, v2)
                    states.append(getattr(dcf, loop))
                with self.subTest(loop=loop, a8=a8):
                    self.assertLessEqual(max(states), math.ceil(fixed))
                    self.assertGreaterEqual(min(states), math.floor(fixed))
                    error = fractions.Fraction(sum(states), window) - fixed
                    self.assertLessEqual(abs(error), fractions.Fraction(1024, window * (512 - a8)))
                    if loop == "W2":
                        self.assertEqual(dcf.W1, 0)


class CalculatorTest(unittest.TestCase):
    @staticmethod
    def reference_pow8(code):
        value = code
        for _ in range(3):
            value = half_up(value * value, 16384)
        return value

    def test_block_power_saturates(self):
        for pole in (16378, 16379, 16380, 16381, 16382, 16383):
            with self.subTest(pole=pole):
                self.assertEqual(model.pow8(pole), self.reference_pow8(pole))
                self.assertEqual(model.block_power(pole), 511)
                self.assertEqual(model.calculate(pole, 0x4000, 0, [0] * TAPS, 0x4000).a, 16380)
        self.assertEqual(half_up(self.reference_pow8(16382), 32), 512)
        self.assertEqual(model.block_power(16377), 510)

    def test_pole_is_nearest_code(self):
        table = [self.reference_pow8(code) for code in range(16384)]
        powers = sorted(set(table))
        for a8 in range(512):
            goal = 32 * a8
            a = model.nearest_pole(a8)
            above = bisect.bisect_left(powers, goal)
            nearest = min(abs(power - goal) for power in powers[max(0, above - 1):above + 1])
            with self.subTest(a8=a8):
                self.assertEqual(abs(table[a] - goal), nearest)
                if table[a] > goal:
                    self.assertNotIn(goal - nearest, table)
                self.assertEqual(min(511, half_up(table[a], 32)), a8)

    def test_pole_examples(self):
        for pole, a8, a in ((16376, 510, 16376), (16000, 424, 16002), (14746, 220, 14742),
                            (6880, 1, 7526), (0, 0, 4466)):
            with self.subTest(pole=pole):
                coefficients = model.calculate(pole, 0x4000, 0, [0] * TAPS, 0x4000)
                self.assertEqual((coefficients.a8, coefficients.a), (a8, a))

    def test_powers_round_once_per_step(self):
        for pole in (16383, 16000, 14746, 9000):
            coefficients = model.calculate(pole, 0x4000, 0, [0] * TAPS, 0x4000)
            a = coefficients.a
            with self.subTest(pole=pole):
                self.assertEqual(coefficients.p[0], a)
                for k in range(1, LANES):
                    self.assertEqual(coefficients.p[k], half_up(coefficients.p[k - 1] * a, 16384))
                    self.assertLessEqual(abs(coefficients.p[k] - a ** (k + 1) / 16384 ** k), k / 2 + 0.5)
        self.assertEqual(model.calculate(16383, 0x4000, 0, [0] * TAPS, 0x4000).p,
                         (16380, 16376, 16372, 16368, 16364, 16360, 16356, 16352))

    def test_taps_gain_and_delay(self):
        numerator = [32767, -32768, 16384, -16384, 1, -1, 3, 0, 100, -100, 7, 8, 9, 10, 11, 12][:TAPS]
        coefficients = model.calculate(14746, 32767, 6, numerator, -1234)
        self.assertEqual(coefficients.b[:8], (32767, -32768, 32767, -32767, 2, -2, 6, 0))
        self.assertEqual(coefficients.b, tuple(max(-32768, min(32767, half_up(32767 * tap, 16384)))
                                               for tap in numerator))
        self.assertEqual((coefficients.g, coefficients.d), (-1234, 6))


class CorrelatorTest(unittest.TestCase):
    def test_equals_direct_sum(self):
        generator = random.Random(14)
        count = LANES * 40
        residuals = [generator.randint(-32768, 32767) for _ in range(count)]
        bits = [generator.randint(0, 1) for _ in range(count)]
        for lag_count in (2, 37, 256):
            direct = []
            for L in range(lag_count):
                total = 0
                for n in range(lag_count, count):
                    total += residuals[n] * (1 if bits[n - L] else -1)
                direct.append(total)
            with self.subTest(lag_count=lag_count):
                self.assertEqual(model.correlate(residuals, bits, lag_count), direct)

    def test_every_lag_has_same_terms(self):
        count = LANES * 64
        for lag_count in (2, 100, 256):
            with self.subTest(lag_count=lag_count):
                self.assertEqual(model.correlate([1] * count, [1] * count, lag_count),
                                 [count - lag_count] * lag_count)
                self.assertEqual(model.correlate([1] * count, [0] * count, lag_count),
                                 [lag_count - count] * lag_count)

    def test_uses_only_stored_bits(self):
        class StoredBits(list):
            def __getitem__(self, index):
                if not 0 <= index < len(self):
                    raise IndexError(f"test bit {index} was never stored")
                return super().__getitem__(index)

        count = LANES * 32
        model.correlate([3] * count, StoredBits([1, 0, 0] * (count // 3) + [1] * (count % 3)), 255)

    def test_short_capture(self):
        self.assertEqual(model.correlate([5] * 16, [1] * 16, 16), [0] * 16)
        self.assertEqual(model.correlate([5] * 8, [1] * 8, 20), [0] * 20)


class FitTest(unittest.TestCase):
    def test_tie_takes_smallest_lag(self):
        correlation = [5, -700, 700, 3, 700, -2, 0, 0, 0, 0]
        result = model.fit(correlation, 10, gain=16384, pole=15000, mu_gain=2, mu_pole=3)
        self.assertEqual(result.peak, 1)
        self.assertEqual(result.delay, 1)
        self.assertEqual(result.gain, 16384 - 175)
        self.assertEqual(result.pole, 15000 + 87)

    def test_peak_limit(self):
        correlation = [10, 99, 9999, 0]
        self.assertEqual(model.fit(correlation[:2], 2, 0, 100, 0, 0).peak, 0)
        self.assertEqual(model.fit(correlation[:3], 3, 0, 100, 0, 0).peak, 1)
        self.assertEqual(model.fit(correlation, 4, 0, 100, 0, 0).peak, 2)
        self.assertEqual(model.fit([0] * 8 + [5000, 1], 256, 0, 100, 0, 0).peak, 0)
        self.assertEqual(model.fit([0] * 7 + [-5000, 1], 256, 0, 100, 0, 0).peak, 7)

    def test_gain_saturates(self):
        self.assertEqual(model.fit([40000, 0], 2, 32000, 100, 0, 0).gain, 32767)
        self.assertEqual(model.fit([-40000, 0], 2, -32000, 100, 0, 0).gain, -32768)
        self.assertEqual(model.fit([-5, 0], 2, 100, 100, 2, 0).gain, 98)

    def test_pole_clamps(self):
        self.assertEqual(model.fit([0, 900], 2, 0, 16000, 0, 0).pole, 16383)
        self.assertEqual(model.fit([0, -900], 2, 0, 100, 0, 0).pole, 0)
        self.assertEqual(model.fit([0, -1], 2, 0, 100, 0, 31).pole, 99)


# POLE CEILING

def ceiling_fit(pole, step, limit):
    return model.fit([0, step], 2, gain=0, pole=pole, mu_gain=0, mu_pole=0, limit=limit)


def calculated(pole):
    coefficients = model.calculate(pole, 0x4000, 0, [0] * TAPS, 0x4000)
    return coefficients.a8, coefficients.a


class PoleCeilingTest(unittest.TestCase):
    def test_whole_sum_is_compared(self):
        # The low 14 bits of 16500 are 116, which is below the limit.
        fitted = ceiling_fit(16000, 500, 12000)
        self.assertEqual((fitted.pole, fitted.pole_limited), (12000, True))

    def test_limit_holds_round_below_it(self):
        fitted = ceiling_fit(11900, 500, 12000)
        self.assertEqual((fitted.pole, fitted.pole_limited), (12000, True))
        self.assertEqual(calculated(fitted.pole), (42, 11986))

        unlimited = ceiling_fit(11900, 500, model.POLE_MAX)
        self.assertEqual((unlimited.pole, unlimited.pole_limited), (12400, False))
        self.assertEqual(calculated(unlimited.pole), (55, 12397))

    def test_flag_compares_with_full_range_clamp(self):
        def outcome(pole, step, limit):
            fitted = ceiling_fit(pole, step, limit)
            return fitted.pole, fitted.pole_limited

        for limit in (0, 6860, 12000, 16382):
            middle = limit // 2
            with self.subTest(limit=limit):
                self.assertEqual(outcome(middle, limit - middle, limit), (limit, False))
                self.assertEqual(outcome(middle, limit - middle + 1, limit), (limit, True))
                self.assertEqual(outcome(middle, -middle - 1, limit), (0, False))
                self.assertEqual(outcome(model.POLE_MAX, 0, limit), (limit, True))
                self.assertEqual(outcome(model.POLE_MAX, 1 << 30, limit), (limit, True))
        self.assertEqual(outcome(16383, -300, 16252), (16083, False))
        self.assertEqual(outcome(16383, -1000, 16000), (15383, False))

    def test_reset_limit_keeps_full_range_clamp(self):
        fitted = ceiling_fit(16300, 200, model.POLE_MAX)
        self.assertEqual((fitted.pole, fitted.pole_limited), (model.POLE_MAX, False))

        generator = random.Random(19)
        steps = [-(1 << 31), -16384, -1, 0, 1, 83, 16384, 1 << 30, (1 << 31) - 1]
        steps += [generator.randint(-20000, 20000) for _ in range(100)]
        for pole in [*range(0, model.POLE_MAX, 97), model.POLE_MAX]:
            for step in steps:
                fitted = ceiling_fit(pole, step, model.POLE_MAX)
                self.assertEqual(fitted, model.fit([0, step], 2, 0, pole, 0, 0))
                self.assertEqual(fitted.pole, max(0, min(model.POLE_MAX, pole + step)), msg=f"{pole} {step}")
                self.assertFalse(fitted.pole_limited, msg=f"{pole} {step}")

    def test_low_limits_give_one_pole(self):
        for limit in range(6861):
            fitted = ceiling_fit(16000, 500, limit)
            self.assertEqual(fitted.pole, limit)
            self.assertEqual(calculated(fitted.pole), (0, 4466), msg=f"limit {limit}")
        self.assertEqual(calculated(ceiling_fit(16000, 500, 6861).pole), (1, 7526))

    def test_pole_may_exceed_limit(self):
        # a is rebuilt from the rounded A8, so it can lie above the ceiling.
        fitted = ceiling_fit(16000, 500, 16000)
        self.assertEqual((fitted.pole, fitted.pole_limited), (16000, True))
        self.assertEqual(calculated(fitted.pole), (424, 16002))

    def test_ceiling_bounds_block_power(self):
        for limit in [*range(0, model.POLE_MAX, 61), 16252, model.POLE_MAX]:
            bound = min(511, (model.pow8(limit) + 16) >> 5)
            with self.subTest(limit=limit):
                self.assertEqual(calculated(ceiling_fit(16000, 500, limit).pole)[0], bound)
                for pole in range(0, model.POLE_MAX + 1, 1021):
                    self.assertLessEqual(calculated(ceiling_fit(pole, 700, limit).pole)[0], bound)
        self.assertEqual(min(511, (model.pow8(16252) + 16) >> 5), 480)


class PoleLimitTableTest(unittest.TestCase):
    FIELDS = {"before": (112, 16), "step": (80, 32), "limit": (64, 16), "after": (48, 16),
              "a8": (32, 16), "a": (16, 16), "limited": (0, 16)}

    def rows(self):
        lines = (model.ROOT / "tests" / "cases" / "pole_limit.table").read_text().splitlines()
        self.assertEqual(lines[0], "// Generated by model/make_vectors.py.")
        rows = []
        for line in lines[1:]:
            self.assertRegex(line, r"^[0-9a-f]{32}$")
            word = int(line, 16)
            row = {name: word >> shift & ((1 << width) - 1) for name, (shift, width) in self.FIELDS.items()}
            row["step"] = model.signed(row["step"], 32)
            rows.append(row)
        return rows

    def test_rows_follow_model(self):
        rows = self.rows()
        self.assertLessEqual(len(rows), 64)
        for row in rows:
            fitted = ceiling_fit(row["before"], row["step"], row["limit"])
            with self.subTest(row=row):
                self.assertEqual((row["after"], row["limited"]), (fitted.pole, int(fitted.pole_limited)))
                self.assertEqual((row["a8"], row["a"]), calculated(fitted.pole))
                self.assertLessEqual(row["after"], row["limit"])

    def test_table_holds_cases(self):
        rows = self.rows()
        found = {(row["before"], row["step"], row["limit"]): (row["after"], row["a8"], row["a"], row["limited"])
                 for row in rows}
        self.assertEqual(found[16000, 500, 12000], (12000, 42, 11986, 1))
        self.assertEqual(found[11900, 500, 12000], (12000, 42, 11986, 1))
        self.assertEqual(found[16300, 200, 16383], (16383, 511, 16380, 0))

        for limit in (0, 6860, 6861, 12000, 16000, 16252, 16383):
            sums = {row["before"] + row["step"] for row in rows if row["limit"] == limit}
            with self.subTest(limit=limit):
                self.assertTrue({limit, limit + 1} <= sums)
                self.assertTrue(any(value < 0 for value in sums))
                self.assertTrue(any(value > 1 << 29 for value in sums))
        written_above = [row for row in rows if row["before"] > row["limit"]]
        self.assertTrue(any(row["step"] == 0 for row in written_above))
        self.assertTrue(any(row["step"] < 0 for row in written_above))


# FILTER LIMITS

class WrapAndSaturationTest(unittest.TestCase):
    def test_states_wrap(self):
        # With a = 1.0, A8 = 0 and p[k] = 1.0 no product after the numerator
        # drops a bit, so the model must equal the unbounded sums taken modulo
        # 2^20.
        coefficients = flat_set(TAPS, b=(32767,) * TAPS, a=16384, p=(16384,) * LANES)
        dcf = model.Filter(TAPS, coefficients)
        W1 = 0
        W2 = 0
        history = []
        largest = 0
        for m in range(4):
            v2 = [7] * LANES
            history += v2
            x = [(sum(32767 * history[LANES * m + k - i] for i in range(TAPS) if LANES * m + k >= i) + 8) >> 4
                 for k in range(LANES)]
            s1 = [sum(x[:k + 1]) for k in range(LANES)]
            q = [sum(s1[:k + 1]) for k in range(LANES)]
            expected = [W2 + (k + 1) * W1 + q[k] for k in range(LANES)]
            W1, W2 = s1[7], q[7]
            largest = max(largest, max(map(abs, expected)))

            _, w2 = dcf.block([0] * LANES, v2)
            self.assertEqual(w2, [modulo_state(value) for value in expected], msg=f"block {m}")
        self.assertGreater(largest, 1 << 20)
        self.assertEqual((dcf.W1, dcf.W2), (modulo_state(W1), modulo_state(W2)))
        self.assertTrue(dcf.wraps["s1"] and dcf.wraps["q"] and dcf.wraps["w2"])

    def test_output_saturates_both_ways(self):
        # Eight full-scale taps on v2 = -8 put D exactly on each limit, and
        # one code of v1 then pushes it past.
        def settle(tap, g, v1):
            coefficients = flat_set(TAPS, b=(tap,) * 8 + (0,) * (TAPS - 8), g=g)
            dcf = model.Filter(TAPS, coefficients)
            for _ in range(3):
                y, _ = dcf.block([v1] * LANES, [-8] * LANES)
            return y, dcf.saturations

        y, saturations = settle(32767, 0, 0)
        self.assertEqual((y, sum(saturations.values())), ([32767] * LANES, 0))
        y, saturations = settle(-32768, 0, 0)
        self.assertEqual((y, sum(saturations.values())), ([-32768] * LANES, 0))

        y, saturations = settle(32767, 0x4000, 1)
        self.assertEqual(y, [32767] * LANES)
        self.assertTrue(all(saturations["high", k] for k in range(LANES)))
        y, saturations = settle(-32768, 0x4000, -1)
        self.assertEqual(y, [-32768] * LANES)
        self.assertTrue(all(saturations["low", k] for k in range(LANES)))

    def test_output_rounds_half_up(self):
        for g, v1, y in ((32, 1, 1), (31, 1, 0), (32, -1, 0), (33, -1, -1), (96, 1, 2), (96, -1, -1)):
            dcf = model.Filter(TAPS, flat_set(TAPS, g=g))
            with self.subTest(D=g * v1):
                self.assertEqual(dcf.block([v1] * LANES, [0] * LANES)[0], [y] * LANES)


# COEFFICIENT SETS AND WORDS

class CoefficientTest(unittest.TestCase):
    def test_default_set_passes_stage1(self):
        generator = random.Random(15)
        v1 = random_codes(generator, LANES * 50)
        v2 = random_codes(generator, LANES * 50)
        samples, states, _ = integer_run(model.default_set(TAPS), v1, v2)
        self.assertEqual(samples, [256 * code for code in v1])
        self.assertEqual(set(states), {0})

    def test_swap_starts_on_tagged_block(self):
        generator = random.Random(16)
        v1_blocks = [random_codes(generator, LANES) for _ in range(6)]
        v2_blocks = [random_codes(generator, LANES) for _ in range(6)]
        changed = flat_set(TAPS, g=0x2000, d=2)
        output = model.run(v1_blocks, v2_blocks, TAPS, swaps=[(3, changed)])
        stream = [code for block in v1_blocks for code in block]
        for m, y in enumerate(output):
            for k in range(LANES):
                n = LANES * m + k
                want = 256 * stream[n] if m < 3 else 128 * stream[n - 2]
                self.assertEqual(y[k], want, msg=f"block {m} lane {k}")

    def test_words_round_trip(self):
        coefficients = model.calculate(15073, 16200, 5, list(range(100, 100 + 50 * TAPS, 50)), 16300)
        words = model.chain_words(coefficients)
        self.assertEqual(len(words), TAPS + 4 + LANES)
        self.assertEqual(words[TAPS:TAPS + 4],
                         [1 << 24 | 16 << 16 | 16300, 1 << 24 | 17 << 16 | coefficients.a,
                          1 << 24 | 19 << 16 | coefficients.a8, 1 << 24 | 20 << 16 | 5])
        self.assertEqual(words[-1], 7 << 21 | 18 << 16 | coefficients.p[7])
        self.assertEqual(model.apply_words(model.default_set(TAPS), words), coefficients)

    def test_word_fields(self):
        start = model.default_set(TAPS)
        loaded = model.apply_words(start, [
            3 << 21 | 18 << 16 | 0x8001,
            1 << 24 | 5 << 21 | 19 << 16 | 0xFFFF,
            1 << 24 | 20 << 16 | 0x000E,
            1 << 24 | 16 << 16 | 0xC000,
            1 << 24 | 15 << 16 | 0x1234,
            1 << 24 | 21 << 16 | 0x1234,
            1 << 24 | 31 << 16 | 0x1234,
        ])
        self.assertEqual(loaded.p, (0, 0, 0, -32767, 0, 0, 0, 0))
        self.assertEqual((loaded.a8, loaded.d, loaded.g), (-1, 6, -16384))
        self.assertEqual(loaded.b, (0,) * (TAPS - 1) + ((0x1234,) if TAPS == 16 else (0,)))
        with self.assertRaises(ValueError):
            model.apply_words(start, [2 << 21 | 16 << 16 | 0x1000])

    def test_package_agrees(self):
        text = model.PACKAGE.read_text()
        found = dict(re.findall(r"localparam\s+int\s+(\w+)\s*=\s*(\d+)\s*;", text))
        self.assertEqual(int(found["TAPS"]), TAPS)
        self.assertEqual(int(found["LANES"]), LANES)
        self.assertEqual(int(found["STATE_WIDTH"]), model.STATE_WIDTH)
        for name in ("INDEX_GAIN", "INDEX_POLE", "INDEX_POWER", "INDEX_BLOCK_POWER", "INDEX_DELAY"):
            self.assertEqual(int(found[name]), getattr(model, name), msg=name)


# TEST SEQUENCE

class TestSequenceTest(unittest.TestCase):
    def test_recurrence_and_period(self):
        sequence = model.TestSequence(0x7FFF)
        bits = []
        for _ in range(32767):
            byte = sequence.byte()
            bits += [byte >> j & 1 for j in range(8)]
        for n in range(15, 500):
            self.assertEqual(bits[n], bits[n - 14] ^ bits[n - 15], msg=f"bit {n}")
        self.assertEqual(bits[:32767], bits[32767:65534])
        self.assertEqual(sum(bits[:32767]), 16384)
        self.assertEqual(sequence.state, 0x7FFF)

    def test_first_bytes_from_seed(self):
        sequence = model.TestSequence(0x0001)
        self.assertEqual([sequence.byte() for _ in range(4)], [0x00, 0x60, 0x00, 0x28])

    def test_zero_seed(self):
        sequence = model.TestSequence(0)
        self.assertEqual({sequence.byte() for _ in range(100)}, {0})


if __name__ == "__main__":
    unittest.main()
