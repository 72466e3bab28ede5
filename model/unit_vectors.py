import random
from fractions import Fraction

from model import fp32

POSITIVE_ZERO = fp32.POSITIVE_ZERO
NEGATIVE_ZERO = fp32.NEGATIVE_ZERO
INF = fp32.POSITIVE_INFINITY
NEG_INF = fp32.NEGATIVE_INFINITY
ONE = 0x3F800000
NANS = [0x7FC00000, 0xFFC00000, 0x7F800001, 0x7FFFFFFF, 0xFFA00000]


def power_of_two(exponent, negative=False):
    if not -126 <= exponent <= 127:
        raise ValueError("2^%d is not a normal binary32 value" % exponent)
    return (int(negative) << 31) | ((exponent + 127) << 23)


def exact(value):
    """Encoding of a Fraction that binary32 holds exactly, else None."""
    value = Fraction(value)
    if value == 0:
        return POSITIVE_ZERO
    bits = fp32.round_fraction(value, fp32.NEAREST_EVEN)
    if fp32.is_infinite(bits) or fp32.is_zero(bits) or fp32.to_fraction(bits) != value:
        return None
    return bits


def random_normal(generator, low, high, negative=None):
    exponent = generator.randint(low, high)
    if negative is None:
        negative = generator.random() < 0.5
    return (int(negative) << 31) | ((exponent + 127) << 23) | generator.getrandbits(23)


def exponent_of(bits):
    return ((bits >> 23) & 0xFF) - 127


def _flip(generator, bits):
    return fp32.negate(bits) if generator.random() < 0.5 else bits


# dot product

def _ties(generator, count):
    vectors = []
    while len(vectors) < count:
        exponent = generator.randint(-90, 100)
        c = random_normal(generator, exponent, exponent)
        half = exponent - 24
        odd = generator.randrange(1, 32, 2)
        shift = generator.randint(-10, 10)
        a0 = exact(Fraction(odd) * Fraction(2) ** (half - shift))
        b0 = power_of_two(shift)
        if a0 is None:
            continue
        a0 = _flip(generator, a0)
        vectors.append((a0, POSITIVE_ZERO, POSITIVE_ZERO, b0, ONE, ONE, c))

    while len(vectors) < 2 * count:
        # product of two 13-bit odd numbers with a 25-bit result rounds as a tie
        first = generator.randrange(4097, 8192, 2)
        second = generator.randrange(4097, 8192, 2)
        if (first * second).bit_length() != 25:
            continue
        shift = generator.randint(-50, 50)
        a = exact(Fraction(first) * Fraction(2) ** shift)
        b = exact(Fraction(second) * Fraction(2) ** -generator.randint(-40, 40))
        slots = [POSITIVE_ZERO] * 3
        others = [ONE] * 3
        slot = generator.randrange(3)
        slots[slot] = _flip(generator, a)
        others[slot] = b
        vectors.append(tuple(slots) + tuple(others) + (NEGATIVE_ZERO,))
    return vectors


def _near_ties(generator, count):
    vectors = []
    for a0, a1, a2, b0, b1, b2, c in _ties(generator, count // 2):
        sum_exponent = max(exponent_of(c), exponent_of(a0) + exponent_of(b0))
        distance = generator.choice([1, 2, 10, 24, 40, 60])
        tiny_exponent = sum_exponent - 24 - distance
        if tiny_exponent < -120:
            continue
        tiny = power_of_two(tiny_exponent, generator.random() < 0.5)
        vectors.append((a0, tiny, a2, b0, ONE, b2, c))
        vectors.append((a0, fp32.negate(tiny), a2, b0, ONE, b2, c))
    return vectors


def _cancellation(generator, count):
    vectors = []
    while len(vectors) < count:
        exponent = generator.randint(-60, 60)
        x = power_of_two(generator.randint(-30, 30), generator.random() < 0.5)
        y = random_normal(generator, exponent, exponent)
        z = random_normal(generator, exponent, exponent + generator.randint(0, 2))
        total = fp32.to_fraction(y) + fp32.to_fraction(z)
        w = exact(total * fp32.to_fraction(x))
        if w is None or total == 0:
            continue
        small_exponent = exponent_of(w) - generator.randint(30, 110)
        if small_exponent < -126:
            continue
        small = random_normal(generator, small_exponent, small_exponent)
        kind = generator.randrange(3)
        if kind == 0:
            # x y + x z - x (y + z) cancels, the addend decides
            vectors.append((x, x, fp32.negate(x), y, z, exact(total), small))
        elif kind == 1:
            # x y + x z + c cancels, a small product decides
            vectors.append((x, x, small, y, z, ONE, fp32.negate(w)))
        else:
            # cancellation to an exact zero
            vectors.append((x, x, fp32.negate(x), y, z, exact(total),
                            generator.choice([POSITIVE_ZERO, NEGATIVE_ZERO])))
    return vectors


def _inexact_cancellation(generator, count):
    vectors = []
    while len(vectors) < count:
        exponent = generator.randint(-40, 40)
        a0 = random_normal(generator, exponent, exponent)
        b0 = random_normal(generator, 0, 0)
        product = fp32.to_fraction(a0) * fp32.to_fraction(b0)
        # -RN(a0 b0) leaves the low half of the 48-bit product
        c = fp32.negate(fp32.round_fraction(product, fp32.NEAREST_EVEN))
        a1 = random_normal(generator, exponent - 60, exponent - 20)
        vectors.append((a0, a1, POSITIVE_ZERO, b0, generator.choice([ONE, 0xBF800000]), ONE, c))
    return vectors


def _overflow(generator, count):
    vectors = []
    largest = fp32.LARGEST_FINITE
    for negative in (False, True):
        sign = 0x80000000 if negative else 0
        top = largest | sign
        half_ulp = power_of_two(103, negative)
        quarter = power_of_two(102, negative)
        tiny = power_of_two(-100, negative)
        vectors.append((half_ulp, POSITIVE_ZERO, POSITIVE_ZERO, ONE, ONE, ONE, top))
        vectors.append((half_ulp, tiny, POSITIVE_ZERO, ONE, 0xBF800000, ONE, top))
        vectors.append((half_ulp, tiny, POSITIVE_ZERO, ONE, ONE, ONE, top))
        vectors.append((quarter, POSITIVE_ZERO, POSITIVE_ZERO, ONE, ONE, ONE, top))
        vectors.append((top, top, POSITIVE_ZERO, ONE, ONE, ONE, POSITIVE_ZERO))
        vectors.append((top, fp32.negate(top), half_ulp, ONE, ONE, ONE, top))
    while len(vectors) < count:
        big = generator.randint(64, 127)
        a0 = random_normal(generator, big, big)
        b0 = random_normal(generator, 127 - generator.randint(0, 63), 127, False)
        kind = generator.randrange(3)
        if kind == 0:
            # overflowing products that cancel exactly
            a2 = random_normal(generator, -20, 20)
            vectors.append((a0, fp32.negate(a0), a2, b0, b0, random_normal(generator, -5, 5),
                            random_normal(generator, -20, 20)))
        elif kind == 1:
            # overflowing products that cancel to a residue
            a1 = fp32.negate(a0) ^ generator.randint(1, 255)
            vectors.append((a0, a1, POSITIVE_ZERO, b0, b0, ONE, random_normal(generator, 60, 127)))
        else:
            vectors.append((a0, a0, random_normal(generator, 100, 127), b0, b0,
                            random_normal(generator, 0, 27), random_normal(generator, 100, 127)))
    return vectors


def _flush(generator, count):
    vectors = []
    for negative in (False, True):
        smallest = power_of_two(-126, negative)
        opposite = not negative
        for below in (150, 151, 152):
            step = power_of_two(-75, opposite)
            rest = power_of_two(75 - below)
            vectors.append((step, POSITIVE_ZERO, POSITIVE_ZERO, rest, ONE, ONE, smallest))
            for tiny in (-200, -175):
                vectors.append((step, power_of_two(-100, negative), POSITIVE_ZERO, rest,
                                power_of_two(tiny + 100), ONE, smallest))
                vectors.append((step, power_of_two(-100, opposite), POSITIVE_ZERO, rest,
                                power_of_two(tiny + 100), ONE, smallest))
        vectors.append((power_of_two(-70, negative), POSITIVE_ZERO, POSITIVE_ZERO,
                        power_of_two(-70), ONE, ONE, POSITIVE_ZERO))
        vectors.append((power_of_two(-63, negative), POSITIVE_ZERO, POSITIVE_ZERO,
                        power_of_two(-63), ONE, ONE, NEGATIVE_ZERO))
        vectors.append((power_of_two(-63, negative), POSITIVE_ZERO, POSITIVE_ZERO,
                        power_of_two(-64), ONE, ONE, NEGATIVE_ZERO))
    while len(vectors) < count:
        kind = generator.randrange(4)
        if kind == 0:
            # result near 2^-126 from a small addend and a product
            c = random_normal(generator, -126, -125)
            product_exponent = generator.randint(-160, -124)
            a0 = power_of_two(product_exponent // 2, generator.random() < 0.7)
            b0 = random_normal(generator, product_exponent - product_exponent // 2,
                               product_exponent - product_exponent // 2, False)
            vectors.append((a0, POSITIVE_ZERO, POSITIVE_ZERO, b0, ONE, ONE, c))
        elif kind == 1:
            # subnormal operands read as zero
            subnormal = generator.randint(1, 0x7FFFFF) | (generator.getrandbits(1) << 31)
            operands = [random_normal(generator, -10, 10) for _ in range(7)]
            operands[generator.randrange(7)] = subnormal
            vectors.append(tuple(operands))
        elif kind == 2:
            # products below 2^-126 that add to a normal result
            a = [random_normal(generator, -70, -60) for _ in range(3)]
            b = [random_normal(generator, -70, -60) for _ in range(3)]
            vectors.append(tuple(a) + tuple(b) + (random_normal(generator, -126, -120),))
        else:
            # cancellation that leaves a result just below or above 2^-126
            c = random_normal(generator, -100, -100)
            a0 = fp32.negate(c)
            residue = random_normal(generator, -127, -126)
            vectors.append((a0, residue, POSITIVE_ZERO, ONE, ONE, ONE, c))
    return vectors


def _zero_signs(generator, count):
    vectors = []
    zeros = [POSITIVE_ZERO, NEGATIVE_ZERO]
    values = zeros + [ONE, 0xBF800000]
    for mask in range(128):
        operands = [zeros[(mask >> k) & 1] for k in range(7)]
        vectors.append(tuple(operands))
    while len(vectors) < count:
        operands = [generator.choice(values) for _ in range(7)]
        operands[6] = generator.choice(zeros)
        vectors.append(tuple(operands))
    return vectors


def _specials(generator, count):
    vectors = []
    zero_like = [POSITIVE_ZERO, NEGATIVE_ZERO, 0x00000001, 0x807FFFFF]
    for position in range(7):
        for nan in NANS:
            operands = [ONE] * 7
            operands[position] = nan
            vectors.append(tuple(operands))
    for slot in range(3):
        for infinity in (INF, NEG_INF):
            for zero in zero_like:
                operands = [ONE, ONE, ONE, ONE, ONE, ONE, POSITIVE_ZERO]
                operands[slot] = infinity
                operands[slot + 3] = zero
                vectors.append(tuple(operands))
                operands[slot] = zero
                operands[slot + 3] = infinity
                vectors.append(tuple(operands))
    while len(vectors) < count:
        operands = [random_normal(generator, -20, 20) for _ in range(7)]
        for _ in range(generator.randint(1, 3)):
            operands[generator.randrange(7)] = generator.choice([INF, NEG_INF, INF, NEG_INF,
                                                                 POSITIVE_ZERO, 0x7FC00000])
        vectors.append(tuple(operands))
    return vectors


def _transform_rows(generator, count):
    vectors = []
    while len(vectors) < count:
        row = [fp32.from_float(generator.uniform(-2.0, 2.0) * 2.0 ** generator.randint(-6, 6))
               for _ in range(3)]
        if generator.random() < 0.5:
            direction = [fp32.from_float(generator.gauss(0.0, 1.0)) for _ in range(3)]
            vectors.append(tuple(row) + tuple(direction) + (NEGATIVE_ZERO,))
        else:
            origin = [fp32.from_float(generator.uniform(-500.0, 500.0)) for _ in range(3)]
            translation = fp32.from_float(generator.uniform(-4000.0, 4000.0))
            vectors.append(tuple(row) + tuple(origin) + (translation,))
    return vectors


def _random(generator, count):
    vectors = []
    while len(vectors) < count:
        kind = generator.randrange(3)
        if kind == 0:
            vectors.append(tuple(generator.getrandbits(32) for _ in range(7)))
        elif kind == 1:
            center = generator.randint(-40, 40)
            a = [random_normal(generator, center - 3, center + 3) for _ in range(3)]
            b = [random_normal(generator, -3, 3) for _ in range(3)]
            vectors.append(tuple(a) + tuple(b) + (random_normal(generator, center - 3, center + 3),))
        else:
            vectors.append(tuple(random_normal(generator, -126, 127) for _ in range(7)))
    return vectors


def dot_vectors(seed=1):
    generator = random.Random(seed)
    groups = [
        _ties(generator, 200),
        _near_ties(generator, 400),
        _cancellation(generator, 400),
        _inexact_cancellation(generator, 200),
        _overflow(generator, 250),
        _flush(generator, 300),
        _zero_signs(generator, 200),
        _specials(generator, 300),
        _transform_rows(generator, 200),
        _random(generator, 800),
    ]
    return [vector for group in groups for vector in group]


# reciprocal

def _near_midpoint_mantissas(limit, span):
    """Mantissas whose reciprocal lies closest to a rounding midpoint."""
    scored = []
    for fraction in range(0, span):
        mantissa = 0x800000 | (fraction * 0x7FFFFF // span)
        numerator = 1 << 48
        quotient, remainder = divmod(numerator, mantissa)
        if quotient >> 24:
            quotient, remainder = divmod(numerator >> 1, mantissa)
        distance = abs(2 * remainder - mantissa) * 2 ** 24 // mantissa
        scored.append((distance, mantissa))
    scored.sort()
    return [mantissa for _, mantissa in scored[:limit]]


def reciprocal_vectors(seed=2):
    generator = random.Random(seed)
    vectors = []
    for biased in range(1, 255):
        vectors.append(biased << 23)
        vectors.append((biased << 23) | 0x7FFFFF)
        if biased % 4 == 0:
            vectors.append(0x80000000 | (biased << 23))
            vectors.append(0x80000000 | (biased << 23) | 0x7FFFFF)

    for sign in (0, 0x80000000):
        around = power_of_two(126) | sign
        for step in range(-24, 25):
            vectors.append(around + step)
        for step in range(0, 16):
            vectors.append((power_of_two(-126) | sign) + step)
            vectors.append((power_of_two(-125) | sign) - 1 - step)
        vectors.append(fp32.LARGEST_FINITE | sign)

    vectors += [POSITIVE_ZERO, NEGATIVE_ZERO, INF, NEG_INF] + NANS
    for _ in range(24):
        vectors.append(generator.randint(1, 0x7FFFFF) | (generator.getrandbits(1) << 31))

    for mantissa in _near_midpoint_mantissas(160, 1 << 15):
        exponent = generator.randint(-126, 126)
        vectors.append((generator.getrandbits(1) << 31) | ((exponent + 127) << 23) | (mantissa & 0x7FFFFF))

    while len(vectors) < 2000:
        vectors.append(random_normal(generator, -126, 127))
    return vectors


# offset and planes

def offset_vectors(seed=3):
    generator = random.Random(seed)
    vectors = []
    specials = [POSITIVE_ZERO, NEGATIVE_ZERO, INF, NEG_INF, 0x7FC00000, ONE, 0xBF800000, 0x00000001]
    for o in specials:
        for r in specials:
            vectors.append((o, r))
    while len(vectors) < 1000:
        kind = generator.randrange(4)
        if kind == 0:
            vectors.append((random_normal(generator, -20, 20), random_normal(generator, -20, 20)))
        elif kind == 1:
            high = generator.randint(60, 127)
            vectors.append((random_normal(generator, high, high),
                            random_normal(generator, 127 - high, 127 - high + 2)))
        elif kind == 2:
            low = generator.randint(-126, -60)
            vectors.append((random_normal(generator, low, low),
                            random_normal(generator, -126 - low - 2, -126 - low + 1)))
        else:
            o = exact(Fraction(generator.randint(1, 4095)) * Fraction(2) ** generator.randint(-20, 20))
            vectors.append((_flip(generator, o), power_of_two(generator.randint(-30, 30),
                                                              generator.random() < 0.5)))
    return vectors


def plane_vectors(seed=4):
    """(q, s, r, off, exit) with r finite and nonzero. exit is 0 for an entry
    plane and 1 for an exit plane."""
    generator = random.Random(seed)
    vectors = []
    while len(vectors) < 1500:
        kind = generator.randrange(5)
        q = generator.choice([0, 1, 255, generator.randint(0, 255)])
        s = generator.choice([0, -128, 127, generator.randint(-8, 8), generator.randint(-128, 127)])
        exit = generator.randrange(2)
        if kind == 0:
            r = random_normal(generator, -20, 20)
            o = fp32.from_float(generator.uniform(-300.0, 300.0))
            off = fp32.offset(o, r)[exit]
        elif kind == 1:
            # offset close to -p r so that the sum nearly cancels
            r = random_normal(generator, -20, 20)
            p_r = Fraction(q) * Fraction(2) ** s * fp32.to_fraction(r)
            if p_r == 0:
                continue
            off = fp32.round_fraction(-p_r, fp32.NEAREST_EVEN) + generator.randint(-2, 2)
            if fp32.is_nan(off) or fp32.is_infinite(off):
                continue
        elif kind == 2:
            r = random_normal(generator, -126, 127)
            off = random_normal(generator, -126, 127)
        elif kind == 3:
            r = random_normal(generator, -126, -100)
            off = generator.choice([POSITIVE_ZERO, NEGATIVE_ZERO, random_normal(generator, -126, -110)])
        else:
            r = random_normal(generator, -10, 10)
            off = generator.choice([INF, NEG_INF, 0x7FC00000, fp32.LARGEST_FINITE,
                                    0x80000000 | fp32.LARGEST_FINITE])
        vectors.append((q, s, r, off, exit))
    return vectors


def plane_expected(q, s, r, off, exit):
    if exit:
        return fp32.plane_exit(q, s, r, off)
    return fp32.plane_entry(q, s, r, off)
