from dataclasses import dataclass, field

from model import fp32

AXES = 3
CHILDREN = 4


@dataclass
class Record:
    """matrix[r] is (mr0, mr1, mr2, tr) as encodings. planes[c][a] is the
    (low, high) byte pair of child c on axis a. scales are signed exponents."""
    matrix: list
    scales: list
    valid: int
    planes: list
    reserved_words: int = 0
    reserved_bits: int = 0


@dataclass
class Ray:
    origin: list
    direction: list
    t_min: int
    t_max: int
    tag: int = 0
    instance: int = 0


@dataclass
class Result:
    tag: int
    origin: list
    inv_direction: list
    t_min: int
    t_max: int
    hit: int
    order: int
    direction: list = field(default_factory=list)
    slabs: list = field(default_factory=list)
    t_near: list = field(default_factory=list)
    t_far: list = field(default_factory=list)


# record layout

def _word(value, index):
    return (value >> (32 * index)) & 0xFFFFFFFF


def _signed_byte(value):
    return value - 256 if value & 0x80 else value


def encode_record(record):
    """The 768-bit record {beat2, beat1, beat0}."""
    beat0 = 0
    for index, word in enumerate(list(record.matrix[0]) + list(record.matrix[1])):
        beat0 |= word << (32 * index)
    beat1 = 0
    for index, word in enumerate(record.matrix[2]):
        beat1 |= word << (32 * index)
    beat1 |= record.reserved_words << 128

    beat2 = 0
    for child in range(CHILDREN):
        for axis in range(AXES):
            low, high = record.planes[child][axis]
            beat2 |= low << (48 * child + 16 * axis)
            beat2 |= high << (48 * child + 16 * axis + 8)
    for axis in range(AXES):
        beat2 |= (record.scales[axis] & 0xFF) << (192 + 8 * axis)
    beat2 |= (record.valid & 0xF) << 216
    beat2 |= record.reserved_bits << 220

    return (beat2 << 512) | (beat1 << 256) | beat0


def decode_record(bits):
    beat0 = bits & ((1 << 256) - 1)
    beat1 = (bits >> 256) & ((1 << 256) - 1)
    beat2 = bits >> 512
    matrix = [
        [_word(beat0, k) for k in range(4)],
        [_word(beat0, k) for k in range(4, 8)],
        [_word(beat1, k) for k in range(4)],
    ]
    planes = []
    for child in range(CHILDREN):
        pairs = []
        for axis in range(AXES):
            low = (beat2 >> (48 * child + 16 * axis)) & 0xFF
            high = (beat2 >> (48 * child + 16 * axis + 8)) & 0xFF
            pairs.append((low, high))
        planes.append(pairs)
    scales = [_signed_byte((beat2 >> (192 + 8 * axis)) & 0xFF) for axis in range(AXES)]
    valid = (beat2 >> 216) & 0xF
    return Record(matrix=matrix, scales=scales, valid=valid, planes=planes,
                  reserved_words=beat1 >> 128, reserved_bits=beat2 >> 220)


# the unit on one ray

def transform(ray, record):
    """Object-space (origin, direction) as the dot-product rows give them."""
    direction = [fp32.dot(*record.matrix[row][0:3], *ray.direction, fp32.NEGATIVE_ZERO)
                 for row in range(AXES)]
    origin = [fp32.dot(*record.matrix[row][0:3], *ray.origin, record.matrix[row][3])
              for row in range(AXES)]
    return origin, direction


def evaluate(ray, record):
    origin, direction = transform(ray, record)
    inv_direction = [fp32.reciprocal(d) for d in direction]
    offsets = [fp32.offset(o, r) for o, r in zip(origin, inv_direction)]

    slabs = []
    t_near = []
    t_far = []
    hits = []
    for child in range(CHILDREN):
        child_slabs = []
        for axis in range(AXES):
            low, high = record.planes[child][axis]
            off_down, off_up = offsets[axis]
            child_slabs.append(fp32.slab(low, high, record.scales[axis], origin[axis],
                                         inv_direction[axis], off_down, off_up))
        near, far, hit = fp32.box_test(child_slabs, ray.t_min, ray.t_max,
                                       (record.valid >> child) & 1)
        slabs.append(child_slabs)
        t_near.append(near)
        t_far.append(far)
        hits.append(hit)

    hit_mask = sum(1 << child for child in range(CHILDREN) if hits[child])
    order = fp32.pack_order(fp32.child_order(t_near, hits))
    return Result(tag=ray.tag, origin=origin, inv_direction=inv_direction,
                  t_min=ray.t_min, t_max=ray.t_max, hit=hit_mask, order=order,
                  direction=direction, slabs=slabs, t_near=t_near, t_far=t_far)


def identity_matrix(translation=(0, 0, 0)):
    one = 0x3F800000
    rows = []
    for row in range(AXES):
        entries = [one if column == row else fp32.POSITIVE_ZERO for column in range(AXES)]
        rows.append(entries + [translation[row]])
    return rows
