#!/usr/bin/env python3
import argparse
import functools
import math
import random
import sys
import time
import types
from fractions import Fraction
from pathlib import Path

MODEL_FOLDER = Path(__file__).resolve().parents[2] / "model"
sys.path.insert(0, str(MODEL_FOLDER.parent))
sys.path.insert(0, str(Path(__file__).resolve().parent))

from model import fp32, itu, scenes, special_cases, stepless, unit_vectors  # noqa: E402
import reference  # noqa: E402

INFINITY = math.inf
SMALLEST_NORMAL = Fraction(1, 2 ** 126)


class Tally:
    def __init__(self, name, shown=5, quiet=False):
        self.name = name
        self.shown = 0 if quiet else shown
        self.checked = 0
        self.failures = 0

    def fail(self, message):
        self.failures += 1
        if self.failures <= self.shown:
            print("  FAIL %s: %s" % (self.name, message))

    def check(self, condition, message):
        self.checked += 1
        if not condition:
            self.fail(message)
        return condition

    def summary(self):
        state = "pass" if self.failures == 0 else "FAIL"
        print("%-34s %s  %d checked, %d failed" % (self.name, state, self.checked, self.failures))
        return self.failures == 0


def hexes(values):
    return " ".join("%08x" % value for value in values)


# exact intervals

def exact_number(bits):
    number = reference.value(bits)
    if math.isnan(number) or math.isinf(number):
        return number
    return Fraction(number)


def exact_axis(low, high, scale, origin, direction):
    """Exact (entry, exit) of the object-space ray on one axis, or None when
    the exact ray has no slab there (a NaN or infinite component)."""
    o = exact_number(origin)
    d = exact_number(direction)
    if not (isinstance(o, Fraction) and isinstance(d, Fraction)):
        return None
    p_low = fp32.plane_value(low, scale)
    p_high = fp32.plane_value(high, scale)
    if d == 0:
        return (-INFINITY, INFINITY) if p_low <= o <= p_high else (INFINITY, -INFINITY)
    if d > 0:
        return (p_low - o) / d, (p_high - o) / d
    return (p_high - o) / d, (p_low - o) / d


def offset_flushed(origin, inverse):
    """True when -o r is nonzero but below 2^-126, where the specified
    offset flush loses up to 2^-126 in the unsafe direction."""
    o = exact_number(origin)
    r = exact_number(inverse)
    if not (isinstance(o, Fraction) and isinstance(r, Fraction)):
        return False
    return 0 < abs(o * r) < SMALLEST_NORMAL


def limit(bits, nan_value):
    number = reference.value(bits)
    if math.isnan(number):
        return nan_value
    return exact_number(bits)


def containment_failures(ray, record, result):
    """Yield (kind, child, axis, text, known) for every bound of the computed
    slabs and child intervals that fails to contain the exact one. known is
    True when the failure comes from the offset flush."""
    flushed = [offset_flushed(result.origin[axis], result.inv_direction[axis]) for axis in range(3)]
    t_min = limit(ray.t_min, -INFINITY)
    t_max = limit(ray.t_max, INFINITY)
    for child in range(itu.CHILDREN):
        exact_slabs = []
        for axis in range(3):
            low, high = record.planes[child][axis]
            exact = exact_axis(low, high, record.scales[axis], result.origin[axis],
                               result.direction[axis])
            exact_slabs.append(exact)
            if exact is None:
                continue
            entry, exit = (exact_number(bits) for bits in result.slabs[child][axis])
            if not (entry <= exact[0] and exit >= exact[1]):
                text = "child %d axis %d computed [%s, %s] exact [%s, %s]" % (
                    child, axis, float(entry), float(exit), float(exact[0]), float(exact[1]))
                yield "slab", child, axis, text, flushed[axis]
        if any(exact is None for exact in exact_slabs):
            continue

        near = max([exact[0] for exact in exact_slabs] + [t_min])
        far = min([exact[1] for exact in exact_slabs] + [t_max])
        computed_near = exact_number(result.t_near[child])
        computed_far = exact_number(result.t_far[child])
        hit = (result.hit >> child) & 1
        exact_hit = (record.valid >> child) & 1 and near <= far
        good = computed_near <= near and computed_far >= far and (hit or not exact_hit)
        if not good:
            text = "child %d computed [%s, %s] hit %d exact [%s, %s] hit %d" % (
                child, float(computed_near), float(computed_far), hit, float(near), float(far),
                int(bool(exact_hit)))
            yield "child", child, None, text, any(flushed)


# random draws for containment

def tight_case(generator):
    """Identity record and a ray whose x entry and y exit nearly coincide."""
    planes = [[(generator.randint(100, 255), 255), (0, generator.randint(100, 255)), (0, 255)]]
    planes += [[(0, 0)] * 3] * 3
    record = itu.Record(matrix=itu.identity_matrix(), scales=[0, 0, 0], valid=1, planes=planes)
    ox = fp32.from_float(generator.uniform(-50, 50))
    oy = fp32.from_float(generator.uniform(-50, 50))
    dx = fp32.from_float(generator.uniform(0.5, 200))
    entry = (planes[0][0][0] - fp32.to_fraction(ox)) / fp32.to_fraction(dx)
    dy = fp32.from_float(float((planes[0][1][1] - fp32.to_fraction(oy)) / entry))
    dy += generator.randint(-2, 2)
    ray = itu.Ray(origin=[ox, oy, 0], direction=[dx, dy, 0x3F800000], t_min=0,
                  t_max=fp32.POSITIVE_INFINITY)
    return ray, record


def containment_draws(count, seed):
    generator = random.Random(seed)
    scene = scenes.Scene(generator, 16)
    for index in range(count):
        kind = index % 4
        if kind == 0:
            yield tight_case(generator)
        elif kind == 1:
            instance = generator.randrange(len(scene.instances))
            yield scene.ray(generator, instance), scene.instances[instance].record
        else:
            yield scenes.random_ray(generator), scenes.random_record(generator)


def run_containment(model, count, seed, tally, known_tally):
    for ray, record in containment_draws(count, seed):
        result = model.itu.evaluate(ray, record)
        tally.checked += 1
        known_tally.checked += 1
        for kind, child, axis, text, known in containment_failures(ray, record, result):
            message = "%s; ray %s record %0192x" % (
                text, hexes(ray.origin + ray.direction + [ray.t_min, ray.t_max]),
                itu.encode_record(record))
            if known:
                known_tally.fail(message)
            tally.fail(message)


# directed cases

directed_cases = functools.lru_cache(special_cases.all_cases)


def run_directed(model, tally):
    for case in directed_cases():
        result = model.itu.evaluate(case.ray, case.record)
        if case.required_hit is not None:
            tally.check(result.hit == case.required_hit,
                        "%s: hit %x, required %x" % (case.name, result.hit, case.required_hit))
        if case.required_order is not None:
            order = model.fp32.pack_order(case.required_order)
            tally.check(result.order == order,
                        "%s: order %02x, required %02x" % (case.name, result.order, order))
        if case.stepless_miss:
            without = stepless.evaluate(case.ray, case.record)
            tally.check(without.hit != result.hit,
                        "%s: the model without the step gets it right too" % case.name)
        if case.exact_hit is None:
            failures = list(containment_failures(case.ray, case.record, result))
            tally.check(not failures, "%s: %s" % (case.name, failures[:1]))


def run_known_misses(model, tally, quiet=False):
    """The offset flush corners. A flush of a tiny offset toward zero would
    miss these children, which the exact rays hit."""
    for case in (special_cases.flush_corner_case(), special_cases.outward_flush_case()):
        result = model.itu.evaluate(case.ray, case.record)
        failures = list(containment_failures(case.ray, case.record, result))
        tally.check(result.hit == case.exact_hit and not failures,
                    "%s: hit %x, exact hit %x, %s" % (case.name, result.hit, case.exact_hit,
                                                      failures[:1]))


# arithmetic against the plain reference

def known_answer_dots(arithmetic, tally):
    one = 0x3F800000
    half_ulp = 0x33800000
    cases = [
        ("tie to even stays", (half_ulp, 0, 0, one, 0, 0, one), one),
        ("tie to even rounds up", (0x34400000, 0, 0, one, 0, 0, one), 0x3F800002),
        ("just above a tie", (half_ulp, 0x1F800000, 0, one, one, 0, one), 0x3F800001),
        ("just below a tie", (half_ulp, 0x9F800000, 0, one, one, 0, one), one),
        ("exact cancellation", (one, 0xBF800000, 0, one, one, 0, fp32.NEGATIVE_ZERO), 0),
        ("negative zeros", (fp32.NEGATIVE_ZERO, fp32.NEGATIVE_ZERO, 0, one, one, one,
                            fp32.NEGATIVE_ZERO), 0),
        ("all negative zeros", (fp32.NEGATIVE_ZERO, fp32.NEGATIVE_ZERO, fp32.NEGATIVE_ZERO,
                                one, one, one, fp32.NEGATIVE_ZERO), fp32.NEGATIVE_ZERO),
        ("overflow at the tie above the largest", (0x73000000, 0, 0, one, 0, 0, 0x7F7FFFFF),
         fp32.POSITIVE_INFINITY),
        ("below the tie above the largest", (0x73000000, 0x9F800000, 0, one, one, 0, 0x7F7FFFFF),
         0x7F7FFFFF),
        ("flush below 2^-126", (0x1A000000, 0, 0, 0x9A000000, 0, 0, 0x00800000), 0),
        ("round up to 2^-126", (0x19800000, 0, 0, 0x99800000, 0, 0, 0x00800000), 0x00800000),
        ("flushed product keeps its sign", (0x1C800000, 0, 0, 0x9C800000, 0, 0, 0), 0x80000000),
        ("infinity times zero", (fp32.POSITIVE_INFINITY, 0, 0, 0, 0, 0, 0), fp32.CANONICAL_NAN),
        ("subnormal times infinity", (fp32.POSITIVE_INFINITY, 0, 0, 0x00000001, 0, 0, 0),
         fp32.CANONICAL_NAN),
        ("opposite infinities", (fp32.POSITIVE_INFINITY, 0, 0, one, 0, 0, fp32.NEGATIVE_INFINITY),
         fp32.CANONICAL_NAN),
        ("overflowing products cancel", (0x7F000000, 0xFF000000, one, 0x7F000000, 0x7F000000, one,
                                         0), one),
    ]
    for name, operands, expected in cases:
        got = arithmetic.dot(*operands)
        tally.check(got == expected, "%s: %s gives %08x, expected %08x" % (
            name, hexes(operands), got, expected))
        plain = reference.dot(*operands)
        tally.check(plain == expected, "reference %s: %08x, expected %08x" % (name, plain, expected))


_expected = {}
dot_vectors = functools.lru_cache(unit_vectors.dot_vectors)
reciprocal_vectors = functools.lru_cache(unit_vectors.reciprocal_vectors)
offset_vectors = functools.lru_cache(unit_vectors.offset_vectors)
plane_vectors = functools.lru_cache(unit_vectors.plane_vectors)


def expected(function, *operands):
    """Reference results, kept so that mutant runs compute each only once."""
    key = (function.__name__,) + operands
    if key not in _expected:
        _expected[key] = function(*operands)
    return _expected[key]


def run_arithmetic(model, tallies, extra_draws=True):
    dot_tally, reciprocal_tally, offset_tally, plane_tally = tallies
    arithmetic = model.fp32
    known_answer_dots(arithmetic, dot_tally)

    generator = random.Random(7)
    extra = []
    if extra_draws:
        extra = [tuple(unit_vectors.random_normal(generator, -30, 30) for _ in range(7))
                 for _ in range(3000)]
    for operands in dot_vectors() + extra:
        got = arithmetic.dot(*operands)
        want = expected(reference.dot, *operands)
        dot_tally.check(got == want, "%s gives %08x, reference %08x" % (
            hexes(operands), got, want))

    extra = [generator.getrandbits(32) for _ in range(20000 if extra_draws else 0)]
    for d in reciprocal_vectors() + extra:
        got = arithmetic.reciprocal(d)
        want = expected(reference.reciprocal, d)
        reciprocal_tally.check(got == want, "1/%08x gives %08x, reference %08x" % (d, got, want))

    for o, r in offset_vectors():
        got = arithmetic.offset(o, r)
        want = expected(reference.offset, o, r)
        offset_tally.check(got == want, "-%08x * %08x gives %s, reference %s" % (
            o, r, hexes(got), hexes(want)))

    for q, s, r, off, exit in plane_vectors():
        if exit:
            got = arithmetic.plane_exit(q, s, r, off)
        else:
            got = arithmetic.plane_entry(q, s, r, off)
        want = expected(reference.plane, q, s, r, off, exit)
        plane_tally.check(got == want, "q %d s %d r %08x off %08x exit %d gives %08x, "
                          "reference %08x" % (q, s, r, off, exit, got, want))


def run_record_layout(tally):
    generator = random.Random(11)
    for _ in range(200):
        record = scenes.random_record(generator)
        record.reserved_words = generator.getrandbits(128)
        record.reserved_bits = generator.getrandbits(36)
        bits = itu.encode_record(record)
        tally.check(bits >> 768 == 0 and itu.decode_record(bits) == record,
                    "record does not survive encoding")
    record = special_cases.record([[(1, 2), (3, 4), (5, 6)]], scales=(-1, 2, -128), valid=0b1001)
    bits = itu.encode_record(record)
    beat2 = bits >> 512
    tally.check(beat2 & 0xFFFFFFFFFFFF == 0x060504030201, "child 0 planes misplaced")
    tally.check((beat2 >> 192) & 0xFFFFFF == 0x8002FF, "scales misplaced")
    tally.check((beat2 >> 216) & 0xF == 0b1001, "valid mask misplaced")
    tally.check(bits & 0xFFFFFFFF == 0x3F800000 and (bits >> 160) & 0xFFFFFFFF == 0x3F800000,
                "matrix words misplaced")


# mutants of the arithmetic, each of which some check above must catch

MUTANTS = [
    ("ties away from zero",
     "round_up = twice > denominator or (twice == denominator and quotient & 1 == 1)",
     "round_up = twice >= denominator"),
    ("flush one binade low", "    if scale < -126:\n", "    if scale < -127:\n"),
    ("overflow to infinity in every mode",
     "    if mode == TOWARD_POSITIVE and negative:\n        return 0x80000000 | LARGEST_FINITE\n", ""),
    ("exact zero sum always positive", "return signed_zero(all(term[0] for term in terms))",
     "return POSITIVE_ZERO"),
    ("infinity times zero is infinite",
     "if (a[0] == FINITE and a[2] == 0) or (b[0] == FINITE and b[2] == 0):\n"
     "                return CANONICAL_NAN", "if False:\n                return CANONICAL_NAN"),
    ("subnormal operands kept", "        return (FINITE, negative, 0, 0)\n    return (FINITE,",
     "        return (FINITE, negative, fraction, -149)\n    return (FINITE,"),
    ("reciprocal rounded up", "return round_rational(negative, 1, mantissa, -exponent, NEAREST_EVEN)",
     "return round_rational(negative, 1, mantissa, -exponent, TOWARD_POSITIVE)"),
    ("offset roundings swapped",
     "    down = _product(negate(o), r, TOWARD_NEGATIVE)\n    up = _product(negate(o), r, TOWARD_POSITIVE)",
     "    down = _product(negate(o), r, TOWARD_POSITIVE)\n    up = _product(negate(o), r, TOWARD_NEGATIVE)"),
    ("tiny offset flushed toward zero", "    if nonzero and down & 0x7FFFFFFF == 0:",
     "    if False:"),
    ("exit plane rounded down", "next_up(plane_distance(q, s, r, off_up, TOWARD_POSITIVE))",
     "next_up(plane_distance(q, s, r, off_up, TOWARD_NEGATIVE))"),
    ("zero direction takes the whole line",
     "return WHOLE_LINE if origin_inside(q_low, q_high, s, o) else EMPTY", "return WHOLE_LINE"),
    ("flushed reciprocal uses the planes", "    if is_nan(r) or is_zero(r):\n        return WHOLE_LINE",
     "    if is_nan(r):\n        return WHOLE_LINE"),
    ("origin on a plane is outside", "return plane_value(q_low, s) <= value <= plane_value(q_high, s)",
     "return plane_value(q_low, s) < value < plane_value(q_high, s)"),
    ("NaN t_min kept", "    if is_nan(t_min):\n        t_min = NEGATIVE_INFINITY\n", ""),
    ("negative zero below zero", "    if is_zero(bits):\n        return 0\n",
     "    if is_zero(bits):\n        return -1 if is_negative(bits) else 0\n"),
    ("order ties by higher index", "key=lambda c: (compare_key(t_near[c]), c)",
     "key=lambda c: (compare_key(t_near[c]), -c)"),
    ("entry plane from the sign of the origin", "    if is_negative(r):\n        q_entry, q_exit",
     "    if is_negative(o):\n        q_entry, q_exit"),
]


def mutant_model(old, new):
    source = (MODEL_FOLDER / "fp32.py").read_text()
    if source.count(old) != 1:
        raise RuntimeError("mutation text not found exactly once: %r" % old)
    arithmetic = types.ModuleType("fp32_mutant")
    exec(compile(source.replace(old, new), "fp32_mutant", "exec"), arithmetic.__dict__)
    unit = stepless._load("itu_mutant", MODEL_FOLDER / "itu.py")
    unit.fp32 = arithmetic
    return types.SimpleNamespace(fp32=arithmetic, itu=unit)


def run_mutants():
    survivors = 0
    for name, old, new in MUTANTS:
        model = mutant_model(old, new)
        tallies = [Tally(group, quiet=True) for group in
                   ("containment", "offset flush", "directed", "offset flush corner", "dot product",
                    "reciprocal", "offset", "plane distance")]
        containment, known, directed, misses = tallies[0:4]
        run_containment(model, 300, 9, containment, known)
        run_directed(model, directed)
        run_known_misses(model, misses, quiet=True)
        run_arithmetic(model, tallies[4:8], extra_draws=False)
        caught = [tally.name for tally in tallies if tally.failures and tally is not known]
        if caught:
            print("mutant %-42s caught by %s" % (name, ", ".join(caught)))
        else:
            survivors += 1
            print("mutant %-42s SURVIVED" % name)
    print("RESULT mutants=%d survived=%d" % (len(MUTANTS), survivors))
    return 1 if survivors else 0


def run_without_step(draws, start):
    model = types.SimpleNamespace(fp32=stepless.fp32, itu=stepless.itu)
    tally = Tally("containment, model without step")
    known = Tally("containment, offset flush")
    run_containment(model, draws, 5, tally, known)
    for case in special_cases.reciprocal_rounding_cases():
        result = model.itu.evaluate(case.ray, case.record)
        tally.check(not list(containment_failures(case.ray, case.record, result)),
                    "%s is not contained" % case.name)
    tally.summary()
    print("RESULT model=without_step containment_failures=%d seconds=%.1f"
          % (tally.failures, time.time() - start))
    return 1 if tally.failures else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--without-step", action="store_true",
                        help="run the containment check on the model without the one-ulp step")
    parser.add_argument("--mutants", action="store_true",
                        help="run the checks on mutants of the arithmetic")
    parser.add_argument("--draws", type=int, default=6000)
    parser.add_argument("--seed", type=int, default=5)
    arguments = parser.parse_args()
    start = time.time()

    if arguments.without_step:
        return run_without_step(arguments.draws, start)
    if arguments.mutants:
        return run_mutants()

    model = types.SimpleNamespace(fp32=fp32, itu=itu)
    tallies = [Tally("containment"), Tally("containment, offset flush"),
               Tally("directed cases"), Tally("offset flush corner"),
               Tally("dot product"), Tally("reciprocal"), Tally("offset"), Tally("plane distance"),
               Tally("record layout")]
    containment, known, directed, misses = tallies[0:4]
    run_containment(model, arguments.draws, arguments.seed, containment, known)
    run_directed(model, directed)
    run_known_misses(model, misses)
    run_arithmetic(model, tallies[4:8])
    run_record_layout(tallies[8])

    print()
    passed = [tally.summary() for tally in tallies if tally is not known]
    print("%-34s %d draws, %d failures listed as known" % (known.name, known.checked,
                                                          known.failures))
    print("RESULT model=normal failures=%d seconds=%.1f" % (
        sum(tally.failures for tally in tallies if tally is not known), time.time() - start))
    return 0 if all(passed) else 1


if __name__ == "__main__":
    sys.exit(main())
