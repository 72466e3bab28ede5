import struct
from fractions import Fraction

NEAREST_EVEN = "nearest_even"
TOWARD_NEGATIVE = "toward_negative"
TOWARD_POSITIVE = "toward_positive"

POSITIVE_ZERO = 0x00000000
NEGATIVE_ZERO = 0x80000000
POSITIVE_INFINITY = 0x7F800000
NEGATIVE_INFINITY = 0xFF800000
LARGEST_FINITE = 0x7F7FFFFF
SMALLEST_NORMAL = 0x00800000
CANONICAL_NAN = 0x7FC00000

FINITE = 0
INFINITE = 1
NAN = 2


# classification

def is_negative(bits):
    return bits >> 31 == 1


def is_nan(bits):
    return bits & 0x7FFFFFFF > 0x7F800000


def is_infinite(bits):
    return bits & 0x7FFFFFFF == 0x7F800000


def is_zero(bits):
    return bits & 0x7F800000 == 0


def negate(bits):
    return bits ^ 0x80000000


def decode(bits):
    """Return (kind, negative, mantissa, exponent), the value being
    mantissa * 2^exponent with the sign applied. Subnormals read as zero."""
    negative = bits >> 31
    biased = (bits >> 23) & 0xFF
    fraction = bits & 0x7FFFFF
    if biased == 0xFF:
        return (NAN if fraction else INFINITE, negative, 0, 0)
    if biased == 0:
        return (FINITE, negative, 0, 0)
    return (FINITE, negative, fraction | 0x800000, biased - 150)


def from_float(value):
    """Nearest binary32 encoding of a Python float (overflow gives an
    infinity)."""
    try:
        return struct.unpack("<I", struct.pack("<f", value))[0]
    except OverflowError:
        return signed_infinity(value < 0)


def to_fraction(bits):
    kind, negative, mantissa, exponent = decode(bits)
    if kind != FINITE:
        raise ValueError("not finite: %08x" % bits)
    value = Fraction(mantissa) * Fraction(2) ** exponent
    return -value if negative else value


def compare_key(bits):
    """Integer that orders non-NaN encodings by value, with -0 equal to +0
    and subnormals read as zero."""
    if is_zero(bits):
        return 0
    if is_negative(bits):
        return -(bits & 0x7FFFFFFF)
    return bits


def signed_zero(negative):
    return NEGATIVE_ZERO if negative else POSITIVE_ZERO


def signed_infinity(negative):
    return NEGATIVE_INFINITY if negative else POSITIVE_INFINITY


# rounding

def overflow(negative, mode):
    if mode == TOWARD_POSITIVE and negative:
        return 0x80000000 | LARGEST_FINITE
    if mode == TOWARD_NEGATIVE and not negative:
        return LARGEST_FINITE
    return signed_infinity(negative)


def round_rational(negative, numerator, denominator, exponent, mode):
    """Round (numerator / denominator) * 2^exponent, with the given sign, to
    binary32. The numerator and denominator are positive integers. The
    rounding is done with an unbounded exponent, and a rounded magnitude
    below 2^-126 then flushes to a zero of the same sign."""
    scale = numerator.bit_length() - denominator.bit_length()
    if scale >= 0:
        below = numerator < denominator << scale
    else:
        below = numerator << -scale < denominator
    if below:
        scale -= 1

    shift = 23 - scale
    if shift >= 0:
        numerator <<= shift
    else:
        denominator <<= -shift
    quotient, remainder = divmod(numerator, denominator)

    if remainder == 0:
        round_up = False
    elif mode == NEAREST_EVEN:
        twice = remainder << 1
        round_up = twice > denominator or (twice == denominator and quotient & 1 == 1)
    elif mode == TOWARD_POSITIVE:
        round_up = not negative
    elif mode == TOWARD_NEGATIVE:
        round_up = bool(negative)
    else:
        raise ValueError("unknown rounding mode %r" % (mode,))
    if round_up:
        quotient += 1
        if quotient >> 24:
            quotient >>= 1
            scale += 1

    scale += exponent
    if scale < -126:
        return signed_zero(negative)
    if scale > 127:
        return overflow(negative, mode)
    return (int(bool(negative)) << 31) | ((scale + 127) << 23) | (quotient & 0x7FFFFF)


def round_integer(value, exponent, mode):
    """Round the nonzero value * 2^exponent (value a signed integer)."""
    return round_rational(value < 0, abs(value), 1, exponent, mode)


def round_fraction(value, mode):
    """Round a nonzero Fraction."""
    return round_rational(value < 0, abs(value.numerator), value.denominator, 0, mode)


def flush(bits):
    if is_zero(bits):
        return bits & 0x80000000
    return bits


# one-ulp steps among zero and the normal numbers

def next_down(bits):
    if is_nan(bits) or is_infinite(bits):
        return bits
    if is_zero(bits):
        return 0x80000000 | SMALLEST_NORMAL
    if is_negative(bits):
        return bits + 1
    if bits == SMALLEST_NORMAL:
        return POSITIVE_ZERO
    return bits - 1


def next_up(bits):
    if is_nan(bits) or is_infinite(bits):
        return bits
    if is_zero(bits):
        return SMALLEST_NORMAL
    if not is_negative(bits):
        return bits + 1
    if bits == 0x80000000 | SMALLEST_NORMAL:
        return NEGATIVE_ZERO
    return bits - 1


# exact sums of dyadic terms

def _exact_sum(terms):
    """Sum (negative, mantissa, exponent) terms exactly. Returns (value,
    exponent) with value a signed integer."""
    live = [term for term in terms if term[1] != 0]
    if not live:
        return 0, 0
    base = min(term[2] for term in live)
    total = 0
    for negative, mantissa, exponent in live:
        part = mantissa << (exponent - base)
        total += -part if negative else part
    return total, base


# dot product

def dot(a0, a1, a2, b0, b1, b2, c):
    """a0 b0 + a1 b1 + a2 b2 + c, exact, rounded once to nearest even."""
    operands = [decode(bits) for bits in (a0, a1, a2, b0, b1, b2, c)]
    if any(operand[0] == NAN for operand in operands):
        return CANONICAL_NAN

    terms = []
    infinite_signs = set()
    for a, b in zip(operands[0:3], operands[3:6]):
        negative = a[1] ^ b[1]
        if a[0] == INFINITE or b[0] == INFINITE:
            if (a[0] == FINITE and a[2] == 0) or (b[0] == FINITE and b[2] == 0):
                return CANONICAL_NAN
            infinite_signs.add(negative)
        else:
            terms.append((negative, a[2] * b[2], a[3] + b[3]))
    addend = operands[6]
    if addend[0] == INFINITE:
        infinite_signs.add(addend[1])
    else:
        terms.append((addend[1], addend[2], addend[3]))

    if len(infinite_signs) == 2:
        return CANONICAL_NAN
    if infinite_signs:
        return signed_infinity(infinite_signs.pop())

    value, exponent = _exact_sum(terms)
    if value == 0:
        return signed_zero(all(term[0] for term in terms))
    return round_integer(value, exponent, NEAREST_EVEN)


# reciprocal

def reciprocal(d):
    kind, negative, mantissa, exponent = decode(d)
    if kind == NAN:
        return CANONICAL_NAN
    if kind == INFINITE:
        return signed_zero(negative)
    if mantissa == 0:
        return signed_infinity(negative)
    return round_rational(negative, 1, mantissa, -exponent, NEAREST_EVEN)


# offset

def _product(x, y, mode):
    """IEEE product of two encodings, one rounding in the given mode."""
    kx, nx, mx, ex = decode(x)
    ky, ny, my, ey = decode(y)
    negative = nx ^ ny
    if kx == NAN or ky == NAN:
        return CANONICAL_NAN
    if kx == INFINITE or ky == INFINITE:
        if (kx == FINITE and mx == 0) or (ky == FINITE and my == 0):
            return CANONICAL_NAN
        return signed_infinity(negative)
    if mx == 0 or my == 0:
        return signed_zero(negative)
    return round_rational(negative, mx * my, 1, ex + ey, mode)


def offset(o, r):
    """Return (off_down, off_up), the product -o r rounded toward minus and
    toward plus infinity."""
    down = _product(negate(o), r, TOWARD_NEGATIVE)
    up = _product(negate(o), r, TOWARD_POSITIVE)

    # a tiny product flushes in its rounding direction, because a flush
    # toward zero would move the offset by up to 2^-126 the unsafe way
    ko, no, mo, eo = decode(o)
    kr, nr, mr, er = decode(r)
    nonzero = ko == FINITE and kr == FINITE and mo != 0 and mr != 0
    if nonzero and down & 0x7FFFFFFF == 0:
        negative = (not no) ^ nr
        down = (0x80000000 | SMALLEST_NORMAL) if negative else 0
        up = SMALLEST_NORMAL if not negative else 0x80000000
    return down, up


# plane distances

def plane_value(q, s):
    """The plane byte q (0 to 255) on an axis with scale exponent s
    (-128 to 127) as an exact Fraction."""
    return Fraction(q) * Fraction(2) ** s


def plane_distance(q, s, r, off, mode):
    """The exact value q 2^s r + off, rounded once in the given mode."""
    kr, nr, mr, er = decode(r)
    ko, no, mo, eo = decode(off)
    if kr == NAN or ko == NAN:
        return CANONICAL_NAN

    if kr == INFINITE:
        if q == 0:
            return CANONICAL_NAN
        if ko == INFINITE and no != nr:
            return CANONICAL_NAN
        return signed_infinity(nr)
    if ko == INFINITE:
        return signed_infinity(no)

    product = (nr, q * mr, s + er)
    value, exponent = _exact_sum([product, (no, mo, eo)])
    if value == 0:
        product_zero = product[1] == 0
        offset_zero = mo == 0
        if product_zero and offset_zero and nr == no:
            return signed_zero(nr)
        return signed_zero(mode == TOWARD_NEGATIVE)
    return round_integer(value, exponent, mode)


def plane_entry(q, s, r, off_down):
    return next_down(plane_distance(q, s, r, off_down, TOWARD_NEGATIVE))


def plane_exit(q, s, r, off_up):
    return next_up(plane_distance(q, s, r, off_up, TOWARD_POSITIVE))


# slabs

WHOLE_LINE = (NEGATIVE_INFINITY, POSITIVE_INFINITY)
EMPTY = (POSITIVE_INFINITY, NEGATIVE_INFINITY)


def origin_inside(q_low, q_high, s, o):
    """low <= o <= high on exact values. A NaN origin compares false."""
    if is_nan(o) or is_infinite(o):
        return False
    value = to_fraction(o)
    return plane_value(q_low, s) <= value <= plane_value(q_high, s)


def slab(q_low, q_high, s, o, r, off_down, off_up):
    """Return (entry, exit) of one axis of one child."""
    if is_nan(r) or is_zero(r):
        return WHOLE_LINE
    if is_infinite(r):
        return WHOLE_LINE if origin_inside(q_low, q_high, s, o) else EMPTY

    if is_negative(r):
        q_entry, q_exit = q_high, q_low
    else:
        q_entry, q_exit = q_low, q_high
    entry = plane_entry(q_entry, s, r, off_down)
    exit = plane_exit(q_exit, s, r, off_up)
    if is_nan(entry):
        entry = NEGATIVE_INFINITY
    if is_nan(exit):
        exit = POSITIVE_INFINITY
    return entry, exit


# box test and order

def box_test(slabs, t_min, t_max, valid):
    """slabs holds one (entry, exit) pair per axis. Returns (t_near, t_far,
    hit) with t_near and t_far as encodings."""
    if is_nan(t_min):
        t_min = NEGATIVE_INFINITY
    if is_nan(t_max):
        t_max = POSITIVE_INFINITY
    t_near = t_min
    t_far = t_max
    for entry, exit in slabs:
        if compare_key(entry) > compare_key(t_near):
            t_near = entry
        if compare_key(exit) < compare_key(t_far):
            t_far = exit
    hit = bool(valid) and compare_key(t_near) <= compare_key(t_far)
    return t_near, t_far, hit


def child_order(t_near, hit):
    """Child indices, hit children by ascending t_near (ties by index)
    followed by the missed children by index."""
    children = range(len(hit))
    hits = sorted((c for c in children if hit[c]), key=lambda c: (compare_key(t_near[c]), c))
    misses = [c for c in children if not hit[c]]
    return hits + misses


def pack_order(order):
    packed = 0
    for place, child in enumerate(order):
        packed |= child << (2 * place)
    return packed
