import math
import struct
from fractions import Fraction

import numpy

# A plain reference that shares no code with the model. Values are read with
# struct, rounded by choosing between numpy's binary32 neighbours with exact
# Fraction comparisons, and special operands go through Python floats.

NAN_BITS = 0x7FC00000
SMALLEST_NORMAL = Fraction(1, 2 ** 126)
OVERFLOW = Fraction(2 ** 128)
LARGEST = Fraction(2 ** 24 - 1) * 2 ** 104


def value(bits):
    """Python float of an encoding, with subnormals read as signed zeros."""
    number = struct.unpack("<f", struct.pack("<I", bits))[0]
    if number != 0 and abs(number) < 2.0 ** -126:
        return math.copysign(0.0, number)
    return number


def encode(number):
    return struct.unpack("<I", struct.pack("<f", number))[0]


def _neighbours(candidate):
    below = numpy.nextafter(candidate, numpy.float32(0))
    above = numpy.nextafter(candidate, numpy.float32(4))
    return [below, candidate, above]


def round_exact(exact, mode):
    """Round a nonzero Fraction. mode is 'nearest', 'down' or 'up'."""
    negative = exact < 0
    magnitude = abs(exact)
    scale = 0
    while magnitude >= 2:
        magnitude /= 2
        scale += 1
    while magnitude < 1:
        magnitude *= 2
        scale -= 1

    candidates = _neighbours(numpy.float32(float(magnitude)))
    lower = max(c for c in candidates if Fraction(float(c)) <= magnitude)
    upper = min(c for c in candidates if Fraction(float(c)) >= magnitude)
    if lower == upper:
        chosen = lower
    elif mode == "nearest":
        low_gap = magnitude - Fraction(float(lower))
        high_gap = Fraction(float(upper)) - magnitude
        if low_gap != high_gap:
            chosen = lower if low_gap < high_gap else upper
        else:
            chosen = lower if int(lower.view(numpy.uint32)) % 2 == 0 else upper
    elif (mode == "up") != negative:
        chosen = upper
    else:
        chosen = lower

    result = Fraction(float(chosen)) * Fraction(2) ** scale
    sign = 0x80000000 if negative else 0
    if result < SMALLEST_NORMAL:
        return sign
    if result >= OVERFLOW:
        if mode == "nearest" or (mode == "up") != negative:
            return sign | 0x7F800000
        return sign | 0x7F7FFFFF
    return sign | encode(float(result))


def dot(a0, a1, a2, b0, b1, b2, c):
    a = [value(x) for x in (a0, a1, a2)]
    b = [value(x) for x in (b0, b1, b2)]
    addend = value(c)
    numbers = a + b + [addend]
    if any(math.isnan(x) for x in numbers):
        return NAN_BITS
    if any(math.isinf(x) for x in numbers):
        total = a[0] * b[0] + a[1] * b[1] + a[2] * b[2] + addend
        if math.isnan(total):
            return NAN_BITS
        return 0x7F800000 if total > 0 else 0xFF800000

    exact = sum(Fraction(x) * Fraction(y) for x, y in zip(a, b)) + Fraction(addend)
    if exact == 0:
        signs = [math.copysign(1.0, x * y) for x, y in zip(a, b)] + [math.copysign(1.0, addend)]
        every_zero = all(x * y == 0 for x, y in zip(a, b)) and addend == 0
        return 0x80000000 if every_zero and all(s < 0 for s in signs) else 0
    return round_exact(exact, "nearest")


def reciprocal(d):
    number = value(d)
    if math.isnan(number):
        return NAN_BITS
    if number == 0:
        return 0xFF800000 if math.copysign(1.0, number) < 0 else 0x7F800000
    with numpy.errstate(all="ignore"):
        result = numpy.float32(1.0) / numpy.float32(number)
    bits = int(result.view(numpy.uint32))
    if bits & 0x7F800000 == 0:
        return bits & 0x80000000
    return bits


def offset(o, r):
    """(down, up) of -o r."""
    x = -value(o)
    y = value(r)
    if math.isnan(x) or math.isnan(y):
        return NAN_BITS, NAN_BITS
    product = x * y
    if math.isinf(x) or math.isinf(y):
        if math.isnan(product):
            return NAN_BITS, NAN_BITS
        bits = 0x7F800000 if product > 0 else 0xFF800000
        return bits, bits
    exact = Fraction(x) * Fraction(y)
    if exact == 0:
        bits = 0x80000000 if math.copysign(1.0, product) < 0 else 0
        return bits, bits
    down = round_exact(exact, "down")
    up = round_exact(exact, "up")
    if abs(exact) < SMALLEST_NORMAL:
        if exact < 0:
            return 0x80800000, 0x80000000
        return 0, 0x00800000
    return down, up


def _step(bits, upward):
    if bits & 0x7FFFFFFF >= 0x7F800000:
        return bits
    number = numpy.uint32(bits).view(numpy.float32)
    smallest = numpy.float32(2.0 ** -126)
    if number == 0:
        return encode(float(smallest if upward else -smallest))
    if number == (-smallest if upward else smallest):
        return 0x80000000 if upward else 0
    target = numpy.float32(numpy.inf if upward else -numpy.inf)
    with numpy.errstate(over="ignore"):
        return int(numpy.nextafter(number, target).view(numpy.uint32))


def plane(q, s, r, off, exit):
    """Entry (exit = 0) or exit (exit = 1) distance of the plane q 2^s, for a
    finite nonzero r, after the step."""
    rate = value(r)
    shift = value(off)
    if math.isnan(rate) or math.isnan(shift):
        return NAN_BITS
    if math.isinf(rate) or rate == 0:
        raise ValueError("plane reference takes a finite nonzero r")
    if math.isinf(shift):
        rounded = encode(shift)
    else:
        exact = Fraction(q) * Fraction(2) ** s * Fraction(rate) + Fraction(shift)
        rounded = 0 if exact == 0 else round_exact(exact, "up" if exit else "down")
    return _step(rounded, bool(exit))
