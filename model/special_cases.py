import random
from dataclasses import dataclass
from fractions import Fraction

from model import fp32, itu

ONE = 0x3F800000
MINUS_ONE = 0xBF800000
INF = fp32.POSITIVE_INFINITY
NEG_INF = fp32.NEGATIVE_INFINITY
NEG_ZERO = fp32.NEGATIVE_ZERO
NAN = fp32.CANONICAL_NAN
FULL = (0, 255)
EMPTY_CHILD = [(0, 0), (0, 0), (0, 0)]


@dataclass
class Case:
    """A directed ray and record. required_hit and required_order, when set,
    are what the model must give, and stepless_miss marks a case that a model
    without the one-ulp step gets wrong."""
    name: str
    record: itu.Record
    ray: itu.Ray
    required_hit: int = None
    stepless_miss: bool = False
    exact_hit: int = None
    required_order: list = None


def bits(value):
    return fp32.from_float(value)


def record(children, scales=(0, 0, 0), valid=None, matrix=None):
    planes = [list(child) for child in children]
    while len(planes) < itu.CHILDREN:
        planes.append(list(EMPTY_CHILD))
    if valid is None:
        valid = (1 << len(children)) - 1
    return itu.Record(matrix=matrix or itu.identity_matrix(), scales=list(scales),
                      valid=valid, planes=planes)


def ray(origin, direction, t_min=0, t_max=INF):
    return itu.Ray(origin=list(origin), direction=list(direction), t_min=t_min, t_max=t_max)


def negative_zero_matrix():
    """Identity with -0 off the diagonal, so that a -0 direction component
    with positive other components stays -0 through its row."""
    rows = []
    for row in range(3):
        entries = [ONE if column == row else NEG_ZERO for column in range(3)]
        rows.append(entries + [0])
    return rows


# design review, finding 1

def reciprocal_rounding_cases():
    cases = []
    direction = [0x3FE771D0, 0x3FE88A9E, ONE]
    child = [(211, 255), (0, 212), FULL]
    for slot in range(4):
        children = [list(EMPTY_CHILD) for _ in range(4)]
        children[slot] = child
        cases.append(Case("reciprocal rounding, zero origin, child %d" % slot,
                          record(children, valid=1 << slot),
                          ray([0, 0, 0], direction),
                          required_hit=1 << slot, stepless_miss=True))

    swapped = [(0, 212), (211, 255), FULL]
    cases.append(Case("reciprocal rounding, zero origin, x and y swapped",
                      record([swapped]), ray([0, 0, 0], [direction[1], direction[0], ONE]),
                      required_hit=1, stepless_miss=True))

    mirrored = [(0, 44), (43, 255), FULL]
    cases.append(Case("reciprocal rounding, negative directions",
                      record([mirrored]),
                      ray([bits(255.0), bits(255.0), 0],
                          [fp32.negate(direction[0]), fp32.negate(direction[1]), ONE]),
                      required_hit=1))

    found = offset_ray_case()
    cases.append(found)
    return cases


def offset_ray_case():
    """Search for an offset ray whose exact x entry lies just below its y
    exit near t = 1.8782, and that a model without the step misses."""
    from model import stepless
    generator = random.Random(18782)
    target = Fraction(18782, 10000)
    while True:
        origin_x = bits(generator.uniform(-60.0, 60.0))
        origin_y = bits(generator.uniform(-60.0, 60.0))
        plane_x = generator.randint(120, 250)
        plane_y = generator.randint(120, 250)
        ox = fp32.to_fraction(origin_x)
        oy = fp32.to_fraction(origin_y)
        direction_x = bits(float((plane_x - ox) / target))
        entry = (plane_x - ox) / fp32.to_fraction(direction_x)
        nearest_y = bits(float((plane_y - oy) / entry))
        for step in range(-2, 3):
            direction_y = nearest_y + step
            exit = (plane_y - oy) / fp32.to_fraction(direction_y)
            if exit < entry:
                continue
            case = Case("reciprocal rounding, offset ray near t = 1.8782",
                        record([[(plane_x, 255), (0, plane_y), FULL]]),
                        ray([origin_x, origin_y, 0], [direction_x, direction_y, ONE]),
                        required_hit=1, stepless_miss=True)
            if stepless.evaluate(case.ray, case.record).hit == 0:
                return case


# design review, finding 2

def flushed_reciprocal_cases():
    cases = []
    huge = 0x7F000000
    cases.append(Case("flushed reciprocal, origin -2^127, direction 2^127",
                      record([[FULL, FULL, FULL]]),
                      ray([0xFF000000, bits(2.0), bits(2.0)], [huge, 0, 0], t_min=bits(0.5)),
                      required_hit=1))
    cases.append(Case("flushed reciprocal, origin 2^127, direction -2^127",
                      record([[FULL, FULL, FULL]]),
                      ray([huge, bits(2.0), bits(2.0)], [0xFF000000, 0, 0], t_min=bits(0.5)),
                      required_hit=1))
    just_above = 0x7E800001
    cases.append(Case("flushed reciprocal, direction just above 2^126",
                      record([[FULL, FULL, FULL]]),
                      ray([fp32.negate(just_above), bits(2.0), bits(2.0)],
                          [just_above, 0, 0], t_min=bits(0.5)),
                      required_hit=1))
    cases.append(Case("reciprocal not flushed, direction 2^126",
                      record([[FULL, FULL, FULL]]),
                      ray([0xFE800000, bits(2.0), bits(2.0)], [0x7E800000, 0, 0],
                          t_min=bits(0.5))))
    cases.append(Case("flushed reciprocal, largest finite direction",
                      record([[FULL, FULL, FULL]]),
                      ray([bits(3.0), bits(2.0), bits(2.0)],
                          [fp32.LARGEST_FINITE, 0, 0], t_min=bits(0.5)),
                      required_hit=1))
    return cases


# design review, finding 3

def zero_direction_cases():
    cases = []
    box = [(0, 8), (0, 8), (0, 8)]
    outside = [bits(200.0), bits(0.5), MINUS_ONE]
    cases.append(Case("zero direction, origin outside in x",
                      record([box]), ray(outside, [0, 0, ONE]), required_hit=0))
    cases.append(Case("zero direction, origin inside",
                      record([box]), ray([bits(4.0), bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=1))
    for name, value in (("low", 0), ("high", bits(8.0))):
        cases.append(Case("zero direction, origin on %s x plane" % name,
                          record([box]), ray([value, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                          required_hit=1))
    cases.append(Case("zero direction, origin -0 on low x plane",
                      record([box]), ray([NEG_ZERO, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=1))
    cases.append(Case("zero direction, origin one ulp above high x plane",
                      record([box]), ray([bits(8.0) + 1, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=0))
    cases.append(Case("zero direction, origin one ulp below low x plane",
                      record([box]),
                      ray([0x80800000, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=0))

    signed = negative_zero_matrix()
    cases.append(Case("negative zero direction, origin outside in x",
                      record([box], matrix=signed),
                      ray(outside, [NEG_ZERO, 0, ONE]), required_hit=0))
    cases.append(Case("negative zero direction, origin inside",
                      record([box], matrix=signed),
                      ray([bits(4.0), bits(0.5), MINUS_ONE], [NEG_ZERO, 0, ONE]),
                      required_hit=1))
    cases.append(Case("negative zero direction, origin on high x plane",
                      record([box], matrix=signed),
                      ray([bits(8.0), bits(0.5), MINUS_ONE], [NEG_ZERO, 0, ONE]),
                      required_hit=1))

    scaled = [(3, 9), (0, 8), (0, 8)]
    cases.append(Case("zero direction, scaled planes, origin on low plane",
                      record([scaled], scales=(-3, 0, 0)),
                      ray([bits(0.375), bits(0.5), MINUS_ONE], [0, 0, ONE]), required_hit=1))
    cases.append(Case("zero direction, scaled planes, origin just outside high plane",
                      record([scaled], scales=(-3, 0, 0)),
                      ray([bits(1.125) + 1, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=0))
    cases.append(Case("subnormal direction reads as zero, origin outside",
                      record([box]), ray(outside, [0x00000001, 0, ONE]), required_hit=0))
    cases.append(Case("zero direction on two axes, origin inside",
                      record([box]), ray([bits(4.0), bits(8.0), MINUS_ONE], [0, 0, ONE]),
                      required_hit=1))
    cases.append(Case("zero direction, NaN origin",
                      record([box]), ray([NAN, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=0))
    cases.append(Case("zero direction, infinite origin",
                      record([box]), ray([INF, bits(0.5), MINUS_ONE], [0, 0, ONE]),
                      required_hit=0))
    return cases


# other special operands

def special_operand_cases():
    cases = []
    box = [(16, 32), (16, 32), (16, 32)]
    toward = [bits(1.0), bits(1.0), bits(1.0)]
    start = [0, 0, 0]

    cases.append(Case("NaN direction component", record([box]),
                      ray(start, [NAN, ONE, ONE]), required_hit=1))
    cases.append(Case("signalling NaN direction component", record([box]),
                      ray(start, [0x7F800001, ONE, ONE]), required_hit=1))
    cases.append(Case("NaN origin component", record([box]),
                      ray([NAN, 0, 0], toward), required_hit=1))
    cases.append(Case("negative NaN origin component", record([box]),
                      ray([0xFFC00001, 0, 0], toward), required_hit=1))
    cases.append(Case("NaN matrix entry", record([box], matrix=_matrix_with(0, 1, NAN)),
                      ray(start, toward)))
    cases.append(Case("infinite direction component", record([box]),
                      ray(start, [INF, ONE, ONE]), required_hit=1))
    cases.append(Case("negative infinite direction component", record([box]),
                      ray(start, [NEG_INF, ONE, ONE]), required_hit=1))
    cases.append(Case("infinite origin component", record([box]),
                      ray([NEG_INF, 0, 0], toward)))
    cases.append(Case("origin overflows in the transform",
                      record([box], matrix=_matrix_with(0, 0, 0x7F000000)),
                      ray([bits(4.0), 0, 0], toward)))
    cases.append(Case("direction overflows in the transform",
                      record([box], matrix=_matrix_with(0, 0, 0x7F000000)),
                      ray(start, [bits(4.0), ONE, ONE]), required_hit=1))
    cases.append(Case("infinity times zero in the transform",
                      record([box], matrix=_matrix_with(0, 1, INF)),
                      ray(start, [ONE, 0, ONE])))
    cases.append(Case("opposite infinite terms in the transform",
                      record([box], matrix=_matrix_with(0, 1, INF, 0, 2, NEG_INF)),
                      ray(start, toward)))

    cases.append(Case("NaN t_min and t_max", record([box]),
                      ray(start, toward, t_min=NAN, t_max=0xFFC00000), required_hit=1))
    cases.append(Case("infinite t_min", record([box]),
                      ray(start, toward, t_min=INF), required_hit=0))
    cases.append(Case("t_min of -inf and t_max of +inf", record([box]),
                      ray(start, toward, t_min=NEG_INF), required_hit=1))
    cases.append(Case("t_min above t_max", record([box]),
                      ray(start, toward, t_min=bits(20.0), t_max=bits(18.0)), required_hit=0))
    cases.append(Case("t_min equal to t_max inside the box", record([box]),
                      ray(start, toward, t_min=bits(20.0), t_max=bits(20.0)), required_hit=1))
    cases.append(Case("t_max before the box", record([box]),
                      ray(start, toward, t_max=bits(15.0)), required_hit=0))
    cases.append(Case("t_min after the box", record([box]),
                      ray(start, toward, t_min=bits(33.0)), required_hit=0))
    cases.append(Case("subnormal t_min and t_max read as zero",
                      record([[(0, 8), (0, 8), (0, 8)]]),
                      ray([bits(-1.0), 0, 0], [ONE, 0, 0], t_min=0x00000001, t_max=0x80000001),
                      required_hit=0))
    cases.append(Case("negative zero t_max at the entry",
                      record([[(0, 8), (0, 8), (0, 8)]]),
                      ray([0, bits(1.0), bits(1.0)], [ONE, 0, 0], t_max=NEG_ZERO)))

    cases.append(Case("no valid child", record([box, box, box, box], valid=0),
                      ray(start, toward), required_hit=0))
    cases.append(Case("alternate valid children", record([box, box, box, box], valid=0b1010),
                      ray(start, toward), required_hit=0b1010))
    cases.append(Case("reserved record bits set",
                      _with_reserved(record([box, box], valid=0b01)),
                      ray(start, toward), required_hit=1))
    return cases


def order_cases():
    cases = []
    near = [(8, 16), (8, 16), (8, 16)]
    middle = [(20, 30), (20, 30), (20, 30)]
    far = [(40, 50), (40, 50), (40, 50)]
    toward = [ONE, ONE, ONE]
    cases.append(Case("order far to near in index", record([far, middle, near, middle]),
                      ray([0, 0, 0], toward), required_hit=0b1111, required_order=[2, 1, 3, 0]))
    cases.append(Case("order ties broken by index", record([near, near, near, near]),
                      ray([0, 0, 0], toward), required_hit=0b1111, required_order=[0, 1, 2, 3]))
    cases.append(Case("order ties at t_min inside every box",
                      record([far, [FULL, FULL, FULL], [FULL, FULL, FULL], middle]),
                      ray([bits(25.0), bits(25.0), bits(25.0)], toward, t_min=bits(1.0)),
                      required_hit=0b1111, required_order=[1, 2, 3, 0]))
    cases.append(Case("order with misses between hits",
                      record([far, [(100, 110), (0, 1), (0, 1)], near, [(0, 1), (100, 110), (0, 1)]]),
                      ray([0, 0, 0], toward), required_hit=0b0101, required_order=[2, 0, 1, 3]))
    cases.append(Case("order with misses first in index",
                      record([[(100, 110), (0, 1), (0, 1)], far, [(0, 1), (100, 110), (0, 1)], near]),
                      ray([0, 0, 0], toward), required_hit=0b1010, required_order=[3, 1, 0, 2]))
    # child 0 enters at +0 (2^-126 stepped down), child 1 takes t_min = -0
    cases.append(Case("order ties between zero and negative zero t_near",
                      record([[(1, 255), FULL, FULL], [(0, 255), FULL, FULL]],
                             scales=(-126, 0, 0)),
                      ray([0, bits(2.0), bits(2.0)], [ONE, 0, 0], t_min=NEG_ZERO),
                      required_hit=0b11, required_order=[0, 1, 2, 3]))
    cases.append(Case("order with a negative infinite t_near",
                      record([near, [(0, 255), (0, 255), (0, 255)], middle]),
                      ray([bits(60.0), bits(60.0), bits(60.0)], [0, 0, 0], t_min=NEG_INF),
                      required_hit=0b0010, required_order=[1, 0, 2, 3]))
    cases.append(Case("backward ray, boxes behind the origin",
                      record([near, far]), ray([bits(60.0), bits(60.0), bits(60.0)], toward),
                      required_hit=0))
    cases.append(Case("backward ray with t_min of -inf",
                      record([near, far]),
                      ray([bits(60.0), bits(60.0), bits(60.0)], toward, t_min=NEG_INF),
                      required_hit=0b11, required_order=[0, 1, 2, 3]))
    return cases


def scale_cases():
    cases = []
    toward = [ONE, ONE, ONE]
    cases.append(Case("largest scale exponent", record([[(1, 2), (1, 2), (1, 2)]], scales=(127, 127, 127)),
                      ray([0, 0, 0], toward), required_hit=1))
    cases.append(Case("largest plane value beyond the binary32 range",
                      record([[(254, 255), (254, 255), (254, 255)]], scales=(127, 127, 127)),
                      ray([0, 0, 0], toward), required_hit=1))
    cases.append(Case("smallest scale exponent",
                      record([[(0, 255), (0, 255), (0, 255)]], scales=(-128, -128, -128)),
                      ray([0, 0, 0], toward), required_hit=1))
    cases.append(Case("mixed scale exponents",
                      record([[(10, 20), (40, 80), (5, 10)]], scales=(1, -1, 2)),
                      ray([0, 0, 0], [bits(1.0), bits(1.5), bits(0.8)]), required_hit=1))
    cases.append(Case("negative scale exponent with rotation",
                      record([[(10, 200), (10, 200), (10, 200)]], scales=(-4, -4, -4),
                             matrix=_rotation_matrix()),
                      ray([bits(-3.0), bits(2.0), bits(5.0)], [bits(0.6), bits(0.3), bits(0.2)])))
    return cases


def flush_corner_case():
    """An offset below 2^-126 flushed toward zero would move the exit below
    the exact one. Here the exact ray hits at t near 2^-126."""
    direction = 0x4E800000
    origin = 0x8D800000
    t_min = 0x00840000
    case = Case("offset flush near 2^-126",
                record([[(0, 1), FULL, FULL]], scales=(-96, 0, 0)),
                ray([origin, bits(1.0), bits(1.0)], [direction, 0, 0], t_min=t_min),
                exact_hit=1)
    return case


def outward_flush_case():
    """A negative offset of -0.75 x 2^-126 rounded down flushes to -2^-126.
    Flushed to zero instead, the x entry would rise to just under 2^-124 and
    pass the y exit at 0.875 x 2^-124, and the child would be missed."""
    direction = bits(2.0 ** 124)
    return Case("negative offset below 2^-126 flushed outward",
                record([[(64, 128), (0, 56), FULL]], scales=(-6, -6, -6)),
                ray([bits(0.1875), 0, bits(1.0)], [direction, direction, 0]),
                required_hit=1, exact_hit=1)


def exit_plane_cases():
    """Origins on an exit plane, where p r + off_up is an exact zero that
    steps up to +2^-126. Every child holds the same box, so that each plane
    unit meets the zero sum."""
    cases = []
    box = [(4, 8), (0, 8), (0, 8)]
    inside = bits(4.0)
    cases.append(Case("origin on the low x plane, moving down x",
                      record([box] * 4), ray([inside, inside, inside], [MINUS_ONE, 0, 0]),
                      required_hit=0b1111, required_order=[0, 1, 2, 3]))
    cases.append(Case("origin on the high x plane, moving up x",
                      record([box] * 4), ray([bits(8.0), inside, inside], [ONE, 0, 0]),
                      required_hit=0b1111, required_order=[0, 1, 2, 3]))
    cases.append(Case("origin on a zero low y plane, moving down y",
                      record([box] * 4), ray([inside, 0, inside], [0, bits(-2.0), 0]),
                      required_hit=0b1111, required_order=[0, 1, 2, 3]))
    return cases


def rounding_tie_cases():
    """Origin rows whose exact sum lies halfway between two binary32 values,
    with two negative products and a translation of positive sign."""
    cases = []
    box = [(0, 255), (0, 255), (0, 255)]
    toward = [ONE, ONE, ONE]
    cases.append(Case("origin row tie rounds down to even",
                      record([box], matrix=itu.identity_matrix((ONE, 0, 0))),
                      ray([bits(2.0 ** 24), MINUS_ONE, MINUS_ONE], toward)))
    cases.append(Case("negative origin row tie rounds away to even",
                      record([box], matrix=itu.identity_matrix((ONE, 0, 0))),
                      ray([bits(-(2.0 ** 24 + 4)), MINUS_ONE, ONE], toward)))
    summing = itu.identity_matrix()
    summing[0] = [ONE, ONE, ONE, 0]
    cases.append(Case("origin row tie from three products",
                      record([box], matrix=summing),
                      ray([bits(2.0 ** 24 + 4), MINUS_ONE, bits(-2.0)], toward)))
    return cases


def _matrix_with(*entries):
    matrix = itu.identity_matrix()
    for index in range(0, len(entries), 3):
        row, column, value = entries[index:index + 3]
        matrix[row][column] = value
    return matrix


def _rotation_matrix():
    rows = [[0.36, 0.48, -0.8], [-0.8, 0.6, 0.0], [0.48, 0.64, 0.6]]
    translation = [4.0, 1.0, 2.0]
    return [[bits(value) for value in row] + [bits(shift)] for row, shift in zip(rows, translation)]


def _with_reserved(record_value):
    record_value.reserved_words = 0x7FC00000FFFFFFFF7F80000012345678
    record_value.reserved_bits = (1 << 36) - 1
    return record_value


def all_cases():
    return (reciprocal_rounding_cases() + flushed_reciprocal_cases() + zero_direction_cases()
            + special_operand_cases() + order_cases() + scale_cases() + [flush_corner_case(), outward_flush_case()]
            + exit_plane_cases() + rounding_tie_cases())
