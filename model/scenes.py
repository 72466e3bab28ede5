import math
from dataclasses import dataclass

from model import fp32, itu, unit_vectors


@dataclass
class Instance:
    number: int
    record: itu.Record
    rotation: list
    scale: float
    position: list
    extents: list


# transforms

def quaternion_matrix(w, x, y, z):
    norm = math.sqrt(w * w + x * x + y * y + z * z)
    w, x, y, z = w / norm, x / norm, y / norm, z / norm
    return [
        [1 - 2 * (y * y + z * z), 2 * (x * y - z * w), 2 * (x * z + y * w)],
        [2 * (x * y + z * w), 1 - 2 * (x * x + z * z), 2 * (y * z - x * w)],
        [2 * (x * z - y * w), 2 * (y * z + x * w), 1 - 2 * (x * x + y * y)],
    ]


def random_rotation(generator):
    """Object-to-world rotation from a random unit quaternion."""
    return quaternion_matrix(*(generator.gauss(0.0, 1.0) for _ in range(4)))


def world_to_object(rotation, scale, position):
    """Rows (mr0, mr1, mr2, tr) as encodings for o = R^T (w - P) / scale."""
    rows = []
    for row in range(3):
        entries = [rotation[column][row] / scale for column in range(3)]
        translation = -sum(entry * shift for entry, shift in zip(entries, position))
        rows.append([fp32.from_float(entry) for entry in entries] + [fp32.from_float(translation)])
    return rows


def object_to_world(instance, point):
    return [instance.position[row]
            + instance.scale * sum(instance.rotation[row][column] * point[column]
                                   for column in range(3))
            for row in range(3)]


# boxes

def scale_exponent(extent):
    """Smallest s with 255 * 2^s covering the extent."""
    return math.ceil(math.log2(extent / 255.0))


def split_boxes(generator, extents):
    boxes = [([0.0] * 3, list(extents))]
    for _ in range(2):
        halves = []
        for low, high in boxes:
            axis = max(range(3), key=lambda a: high[a] - low[a])
            cut = low[axis] + (high[axis] - low[axis]) * generator.uniform(0.35, 0.65)
            first_high = list(high)
            first_high[axis] = cut
            second_low = list(low)
            second_low[axis] = cut
            halves += [(low, first_high), (second_low, high)]
        boxes = halves

    shrunk = []
    for low, high in boxes:
        size = [high[a] - low[a] for a in range(3)]
        shrunk.append(([low[a] + size[a] * generator.uniform(0.0, 0.25) for a in range(3)],
                       [high[a] - size[a] * generator.uniform(0.0, 0.25) for a in range(3)]))
    generator.shuffle(shrunk)
    return shrunk


def quantize(boxes, scales):
    planes = []
    for low, high in boxes:
        child = []
        for axis in range(3):
            step = 2.0 ** scales[axis]
            child.append((max(0, min(255, math.floor(low[axis] / step))),
                          max(0, min(255, math.ceil(high[axis] / step)))))
        planes.append(child)
    return planes


def make_instance(generator, number, like=None):
    """A random instance, or with like given, one at the same place and size
    with a slightly different rotation and new children."""
    if like is None:
        extents = [generator.uniform(100.0, 480.0) for _ in range(3)]
        rotation = random_rotation(generator)
        scale = generator.uniform(0.005, 0.05)
        position = [generator.uniform(-200.0, 200.0) for _ in range(3)]
    else:
        extents = list(like.extents)
        rotation = multiply(like.rotation, small_rotation(generator))
        scale = like.scale * generator.uniform(0.9, 1.1)
        position = list(like.position)
    scales = [scale_exponent(extent) for extent in extents]
    valid = 0xF if generator.random() < 0.85 else generator.randint(1, 14)
    record = itu.Record(matrix=world_to_object(rotation, scale, position),
                        scales=scales, valid=valid,
                        planes=quantize(split_boxes(generator, extents), scales))
    return Instance(number=number, record=record, rotation=rotation, scale=scale,
                    position=position, extents=extents)


def small_rotation(generator):
    angle = generator.uniform(0.05, 0.2)
    axis = [generator.gauss(0.0, 1.0) for _ in range(3)]
    norm = math.sqrt(sum(value * value for value in axis))
    x, y, z = (value / norm * math.sin(angle / 2) for value in axis)
    return quaternion_matrix(math.cos(angle / 2), x, y, z)


def multiply(first, second):
    return [[sum(first[row][k] * second[k][column] for k in range(3)) for column in range(3)]
            for row in range(3)]


class Scene:
    def __init__(self, generator, count, numbers=None, like=None):
        if numbers is None:
            numbers = list(range(count))
        if like is None:
            self.instances = [make_instance(generator, number) for number in numbers]
        else:
            self.instances = [make_instance(generator, instance.number, instance)
                              for instance in like.instances]

    def ray(self, generator, index, tag=0):
        """A camera ray aimed near the instance's root box."""
        instance = self.instances[index]
        spread = (0.05, 0.95) if generator.random() < 0.75 else (-0.3, 1.3)
        target_object = [extent * generator.uniform(*spread) for extent in instance.extents]
        target = object_to_world(instance, target_object)
        size = instance.scale * max(instance.extents)
        away = [generator.gauss(0.0, 1.0) for _ in range(3)]
        length = math.sqrt(sum(value * value for value in away))
        distance = size * generator.uniform(1.5, 8.0)
        camera = [target[a] + away[a] / length * distance for a in range(3)]
        direction = [target[a] - camera[a] for a in range(3)]
        norm = math.sqrt(sum(value * value for value in direction))
        if generator.random() < 0.8:
            direction = [value / norm for value in direction]

        t_min = generator.choice([0, 0, fp32.from_float(1e-4)])
        if generator.random() < 0.7:
            t_max = fp32.POSITIVE_INFINITY
        else:
            t_max = fp32.from_float(generator.uniform(0.3, 1.5) * norm / math.sqrt(
                sum(value * value for value in direction)))
        return itu.Ray(origin=[fp32.from_float(value) for value in camera],
                       direction=[fp32.from_float(value) for value in direction],
                       t_min=t_min, t_max=t_max, tag=tag, instance=instance.number)


# unstructured records and rays

def random_matrix(generator):
    random_normal = unit_vectors.random_normal
    kind = generator.randrange(3)
    if kind == 0:
        return world_to_object(random_rotation(generator),
                               2.0 ** generator.uniform(-8, 8),
                               [generator.uniform(-1000, 1000) for _ in range(3)])
    if kind <= 1:
        rows = []
        for _ in range(3):
            row = [random_normal(generator, -20, 20) if generator.random() < 0.8
                   else generator.choice([0, fp32.NEGATIVE_ZERO]) for _ in range(3)]
            rows.append(row + [random_normal(generator, -10, 12)])
        return rows
    return [[random_normal(generator, -126, 127) for _ in range(4)] for _ in range(3)]


def random_record(generator):
    planes = []
    for _ in range(itu.CHILDREN):
        child = []
        for _ in range(3):
            low, high = generator.randint(0, 255), generator.randint(0, 255)
            if generator.random() < 0.9 and low > high:
                low, high = high, low
            child.append((low, high))
        planes.append(child)
    if generator.random() < 0.9:
        scales = [generator.randint(-8, 8) for _ in range(3)]
    else:
        scales = [generator.randint(-128, 127) for _ in range(3)]
    valid = 0xF if generator.random() < 0.7 else generator.getrandbits(4)
    return itu.Record(matrix=random_matrix(generator), scales=scales, valid=valid, planes=planes)


def random_direction(generator):
    direction = [generator.gauss(0.0, 1.0) for _ in range(3)]
    kind = generator.randrange(4)
    if kind == 1:
        for axis in generator.sample(range(3), generator.randint(1, 2)):
            direction[axis] *= 2.0 ** -generator.randint(8, 60)
    elif kind == 2:
        for axis in generator.sample(range(3), generator.randint(1, 2)):
            direction[axis] = generator.choice([0.0, -0.0])
    elif kind == 3:
        return [unit_vectors.random_normal(generator, -126, 127) for _ in range(3)]
    return [fp32.from_float(value) for value in direction]


def random_limits(generator):
    t_min = generator.choice([0, 0, fp32.NEGATIVE_INFINITY, fp32.CANONICAL_NAN,
                              fp32.from_float(generator.uniform(-100, 100))])
    t_max = generator.choice([fp32.POSITIVE_INFINITY, fp32.POSITIVE_INFINITY, fp32.CANONICAL_NAN,
                              fp32.from_float(generator.uniform(0, 3000))])
    return t_min, t_max


def random_ray(generator, raw=False):
    """A ray with random origin, near-axis or zero direction components and
    random limits. raw gives random bit patterns throughout."""
    if raw:
        words = [generator.getrandbits(32) for _ in range(8)]
        return itu.Ray(origin=words[0:3], direction=words[3:6], t_min=words[6], t_max=words[7])
    origin = [fp32.from_float(generator.uniform(-1, 1) * 2.0 ** generator.randint(-10, 12))
              for _ in range(3)]
    t_min, t_max = random_limits(generator)
    return itu.Ray(origin=origin, direction=random_direction(generator), t_min=t_min, t_max=t_max)
