#!/usr/bin/env python3
"""Random vectors with the reference model's results for the long unit
runs of the dot product, the offset multiply and the plane unit. The dot
product draws lean on the cases that a windowed sum gets wrong: term weights
spaced near the gap limit of the compressed accumulator, exact and partial
cancellation, and sums at the flush and overflow limits. The other two lean
on flushes, overflows and near-cancelling offsets."""

import argparse
import random
from fractions import Fraction
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2]))

from model import fp32  # noqa: E402

ONE = 0x3F800000
GAPS = [0, 1, 2, 3, 23, 24, 25, 47, 48, 49, 50, 72, 73, 74, 75, 76, 77, 78, 100,
        147, 148, 149, 150, 151, 152, 153, 200, 224, 225, 226, 227, 300]


def normal(generator, exponent, negative=None):
    exponent = max(-126, min(127, exponent))
    if negative is None:
        negative = generator.random() < 0.5
    return (int(negative) << 31) | ((exponent + 127) << 23) | generator.getrandbits(23)


def exponent_of(bits):
    return ((bits >> 23) & 0xFF) - 127


def split(generator, exponent):
    """Two normal factors whose product has about the given exponent."""
    exponent = max(-252, min(254, exponent))
    first = generator.randint(max(-126, exponent - 127), min(127, exponent + 126))
    return normal(generator, first), normal(generator, exponent - first)


def raw(generator):
    return tuple(generator.getrandbits(32) for _ in range(7))


def narrow(generator):
    base = generator.randint(-60, 60)
    words = [normal(generator, base + generator.randint(-3, 3)) for _ in range(6)]
    c = normal(generator, 2 * base + generator.randint(-4, 4))
    return tuple(words) + (c,)


def spaced(generator):
    """Four terms whose weights step down by gaps around the limit."""
    top = generator.randint(-40, 120)
    weights = [top]
    for _ in range(3):
        weights.append(weights[-1] - generator.choice(GAPS))
    generator.shuffle(weights)
    a = []
    b = []
    for weight in weights[:3]:
        x, y = split(generator, weight)
        a.append(x)
        b.append(y)
    c = normal(generator, weights[3] + 23)
    return tuple(a) + tuple(b) + (c,)


def exact_cancel(generator):
    """Two or three terms cancel exactly and a far term is left."""
    exponent = generator.randint(-50, 90)
    x, y = split(generator, exponent)
    far = exponent - generator.choice(GAPS) - generator.randint(0, 30)
    u, v = split(generator, far)
    kind = generator.randrange(3)
    if kind == 0:
        return (x, fp32.negate(x), u, y, y, v, normal(generator, far + generator.randint(-40, 40)))
    if kind == 1:
        # x + w - (x + w) with the sum exact, the last product decides
        w = normal(generator, exponent_of(x) + generator.randint(-2, 0))
        total = fp32.to_fraction(x) + fp32.to_fraction(w)
        if total == 0:
            return (x, w, u, ONE, ONE, v, fp32.POSITIVE_ZERO)
        bits = fp32.round_fraction(total, fp32.NEAREST_EVEN)
        if fp32.is_infinite(bits) or fp32.is_zero(bits) or fp32.to_fraction(bits) != total:
            return (x, w, u, ONE, ONE, v, fp32.POSITIVE_ZERO)
        return (x, w, u, ONE, ONE, v, fp32.negate(bits))
    return (x, u, fp32.negate(x), y, v, y, fp32.POSITIVE_ZERO | (generator.getrandbits(1) << 31))


def partial_cancel(generator):
    """c removes the rounded product and leaves its low half, with a far
    third term beside it."""
    exponent = generator.randint(-40, 80)
    x, y = split(generator, exponent)
    product = fp32.to_fraction(x) * fp32.to_fraction(y)
    rounded = fp32.round_fraction(product, fp32.NEAREST_EVEN)
    if fp32.is_infinite(rounded) or fp32.is_zero(rounded):
        return narrow(generator)
    low = exponent - 24
    far = low - generator.choice(GAPS) - generator.randint(0, 4)
    u, v = split(generator, far)
    w, z = split(generator, far - generator.choice(GAPS))
    return (x, u, w, y, v, z, fp32.negate(rounded))


def lowest_bit(generator):
    """A product and c cancel down to the lowest bit of the product, and two
    large products of the other sign lie just past the gap limit. A gap cut
    below 74 lets them move the rounded sum."""
    x = generator.getrandbits(23) | 0x800001
    y = pow(x, -1, 1 << 24)
    if y < 0x800000:
        return narrow(generator)
    ex = generator.randint(-40, 40)
    ey = generator.randint(-40, 40)
    lowest = ex + ey - 46
    product = x * y
    c = fp32.negate(fp32.round_fraction(Fraction((product >> 24) << 24) * Fraction(2) ** lowest,
                                        fp32.NEAREST_EVEN))
    gap = generator.randint(72, 110)
    pair = lowest - gap + 46
    first = generator.randint(max(-126, pair - 127), min(127, pair + 126))
    second = pair - first
    if not -126 <= second <= 127:
        return narrow(generator)
    negative = 0x80000000
    a1 = negative | ((first + 127) << 23) | generator.choice([0x7FFFFF, 0x7FFFFE, 0x7FF000])
    b1 = ((second + 127) << 23) | 0x7FFFFF
    a0 = ((ex + 127) << 23) | (x & 0x7FFFFF)
    b0 = ((ey + 127) << 23) | (y & 0x7FFFFF)
    if generator.random() < 0.5:
        a0, a1, c = fp32.negate(a0), fp32.negate(a1), fp32.negate(c)
    return (a0, a1, a1, b0, b1, b1, c)


def limits(generator):
    """Sums near 2^-126 and near the overflow threshold."""
    if generator.random() < 0.5:
        c = normal(generator, -126 + generator.randint(0, 2))
        x, y = split(generator, -126 + generator.randint(-30, 1))
        u, v = split(generator, -150 + generator.randint(-30, 20))
        return (x, u, fp32.POSITIVE_ZERO, y, v, ONE, c)
    c = normal(generator, 127)
    x, y = split(generator, 127 - generator.randint(0, 30))
    u, v = split(generator, 127 + generator.randint(-10, 100))
    return (x, u, fp32.negate(u), y, v, v, c)


DRAWS = [raw, narrow, narrow, spaced, spaced, spaced, exact_cancel, exact_cancel,
         partial_cancel, partial_cancel, lowest_bit, lowest_bit, limits]


def dot_line(generator):
    operands = generator.choice(DRAWS)(generator)
    if generator.random() < 0.1:
        # a zero or subnormal operand in a random place
        place = generator.randrange(7)
        operands = list(operands)
        operands[place] = generator.choice([0, 0x80000000, 1, 0x807FFFFF])
        operands = tuple(operands)
    return operands + (fp32.dot(*operands),)


def offset_line(generator):
    kind = generator.randrange(5)
    if kind == 0:
        o = generator.getrandbits(32)
        r = generator.getrandbits(32)
    elif kind == 1:
        # products near 2^-126
        o, r = split(generator, -127 + generator.randint(-3, 1))
    elif kind == 2:
        # products near the overflow threshold
        o, r = split(generator, 127 + generator.randint(-1, 2))
    else:
        o, r = split(generator, generator.randint(-150, 150))
    down, up = fp32.offset(o, r)
    return (o, r, down, up)


def plane_line(generator):
    q = generator.choice([0, 1, 255, generator.randrange(256), generator.randrange(256)])
    s = generator.randint(-128, 127)
    r = normal(generator, generator.randint(-126, 127))
    exit = generator.randrange(2)
    kind = generator.randrange(6)
    product = fp32.plane_value(q, s) * fp32.to_fraction(r)
    if kind <= 2 and product != 0:
        # an offset near -p r, rounded either way and nudged by a few ulps
        mode = generator.choice([fp32.TOWARD_NEGATIVE, fp32.TOWARD_POSITIVE, fp32.NEAREST_EVEN])
        off = fp32.negate(fp32.round_fraction(product, mode))
        if not (fp32.is_infinite(off) or fp32.is_zero(off)):
            off = (off + generator.randint(-3, 3)) & 0xFFFFFFFF
    elif kind == 3:
        off = normal(generator, generator.randint(-126, 127))
    elif kind == 4:
        off = generator.choice([0, 0x80000000, fp32.POSITIVE_INFINITY, fp32.NEGATIVE_INFINITY,
                                0x7FC00000, 0x00800000, 0x80800000, 0x7F7FFFFF, 0xFF7FFFFF])
    else:
        off = generator.getrandbits(32)
    if exit:
        expected = fp32.plane_exit(q, s, r, off)
    else:
        expected = fp32.plane_entry(q, s, r, off)
    return (q, s & 0xFF, r, off, exit, expected)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--unit", choices=["dot", "offset", "plane"], required=True)
    parser.add_argument("--count", type=int, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    with open(arguments.output, "w") as output:
        output.write("# generated by tests/unit/random_vectors.py --unit %s --seed %d\n"
                     % (arguments.unit, arguments.seed))
        output.write("%d\n" % arguments.count)
        for _ in range(arguments.count):
            if arguments.unit == "dot":
                words = dot_line(generator)
                output.write(" ".join("%08x" % word for word in words) + "\n")
            elif arguments.unit == "offset":
                words = offset_line(generator)
                output.write(" ".join("%08x" % word for word in words) + "\n")
            else:
                q, s, r, off, exit, expected = plane_line(generator)
                output.write("%02x %02x %08x %08x %d %08x\n" % (q, s, r, off, exit, expected))


if __name__ == "__main__":
    main()
