#!/usr/bin/env python3
# =============================================================================
# gen_cases.py : test cases of the top-level testbench
# =============================================================================

import argparse
import os
import random
import sys
from dataclasses import dataclass, field

import binner_model as bm

COORD_MIN = -(1 << 23)
COORD_MAX = (1 << 23) - 1
RADIUS_MAX = (1 << 24) - 1
ALL_LIGHTS = (1 << bm.LIGHT_COUNT) - 1
ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))


# -----------------------------------------------------------------------------
# Case container
# -----------------------------------------------------------------------------

@dataclass
class Case:
    name: str
    summary: str
    lights: list
    limits: list = field(default_factory=lambda: [bm.POOL_LIMIT_RESET])
    face_units: int = 0
    primitives: list = field(default_factory=list)
    measured: list = field(default_factory=list)

    def add(self, vertices, eof=False, measured=False, draw_id=None):
        if draw_id is None:
            draw_id = self.primitives[-1].draw_id + 1 if self.primitives else 0
        vertices = tuple(tuple(vertex) for vertex in vertices)
        for vertex in vertices:
            for value in vertex:
                if not COORD_MIN <= value <= COORD_MAX:
                    raise ValueError(f"{self.name}: coordinate {value} out of range")
        primitive = bm.Primitive(vertices, draw_id, eof)
        self.primitives.append(primitive)
        self.measured.append(measured)
        return primitive

    def end_frame(self):
        last = self.primitives[-1]
        self.primitives[-1] = bm.Primitive(last.vertices, last.draw_id, True)

    def model(self):
        return bm.run(self.lights, self.primitives, self.limits)


def moved(vertices, offset):
    return [tuple(value + offset[axis] for axis, value in enumerate(vertex)) for vertex in vertices]


def box_triangle(low, high, rng=None):
    """Three vertices whose bounding box is exactly low to high."""
    (x0, y0, z0), (x1, y1, z1) = low, high
    vertices = [(x0, y0, z0), (x1, y1, z0), (x1, y0, z1)]
    if rng:
        vertices[1] = (x1, y1, rng.randint(z0, z1))
        vertices[2] = (rng.randint(x0, x1), rng.randint(y0, y1), z1)
        rng.shuffle(vertices)
    return vertices


def uniform_faces(ox, oy, scale):
    return (bm.Face(ox, oy, scale),) * bm.FACE_COUNT


def alike(light):
    return [light] * bm.LIGHT_COUNT


def touched_faces(lights, primitive):
    return [bm.bin_light(light, primitive).faces for light in lights]


# -----------------------------------------------------------------------------
# Shapes relative to a light center
# -----------------------------------------------------------------------------

def octant_shape(rng, signs, depth, spread):
    """Box around the diagonal of one octant, across the three face planes."""
    low = []
    high = []
    for sign in signs:
        width = int(depth * spread)
        a = depth - width + rng.randint(0, width // 4)
        b = depth + width - rng.randint(0, width // 4)
        low.append(a if sign > 0 else -b)
        high.append(b if sign > 0 else -a)
    return low, high


def two_face_shape(rng, depth, sign):
    """Box on the x = y plane at small z, for +X and +Y or for -X and -Y."""
    width = depth // 4
    a = depth - rng.randint(width // 2, width)
    b = depth + rng.randint(width // 2, width)
    z = rng.randint(1, a // 2)
    low, high = (a, a, -z), (b, b, z)
    if sign < 0:
        low, high = (-b, -b, -z), (-a, -a, z)
    return low, high


def four_face_shape(rng, depth, sign):
    """Box across the x = 0 plane on one yz diagonal: +X, -X and two more faces."""
    half = depth
    b0 = rng.randint(depth // 3, depth // 2)
    b1 = rng.randint(depth, 2 * depth)
    c0 = rng.randint(depth // 3, depth // 2)
    c1 = rng.randint(depth, 2 * depth)
    if sign > 0:
        return (-half, b0, c0), (half, b1, c1)
    return (-half, -b1, -c1), (half, -b0, -c0)


def five_face_shape(rng, depth):
    """Box over the light, across the x = 0 and y = 0 planes: all but -Z."""
    half = depth
    near = rng.randint(depth // 4, depth // 2)
    far = rng.randint(depth, 2 * depth)
    return (-half, -half, near), (half, half, far)


def six_face_shape(rng, depth):
    """Box around the light."""
    return (tuple(-rng.randint(1, depth) for _ in range(3)),
            tuple(rng.randint(1, depth) for _ in range(3)))


# -----------------------------------------------------------------------------
# Geometry
# -----------------------------------------------------------------------------

def geometry_case():
    mixed = (bm.Face(0, 0, 5), bm.Face(30, 28, 3), bm.Face(4, 20, 2),
             bm.Face(31, 31, 2), bm.Face(12, 3, 7), bm.Face(16, 16, 0))
    lights = [
        bm.Light((0, 0, 0), RADIUS_MAX, True, mixed),
        bm.Light((COORD_MIN, COORD_MIN, COORD_MIN), RADIUS_MAX, True, uniform_faces(0, 0, 5)),
        bm.Light((COORD_MAX, COORD_MAX, COORD_MAX), RADIUS_MAX, True, uniform_faces(0, 0, 5)),
        bm.Light((0, 0, 0), RADIUS_MAX, False, uniform_faces(0, 0, 5)),
        bm.Light((0, 0, 0), 100, True, uniform_faces(0, 0, 5)),
        bm.Light((0, 0, 0), RADIUS_MAX, True, uniform_faces(9, 9, 0)),
        bm.Light((0, 0, 0), RADIUS_MAX, True, (bm.Face(0, 0, 5),) + mixed[1:4] +
                 (bm.Face(12, 3, 5), bm.Face(20, 20, 1))),
        bm.Light((3, -2, 1), RADIUS_MAX, True, tuple(bm.Face(5 * f, 2 * f + 1, 1)
                                                     for f in range(bm.FACE_COUNT))),
    ]
    case = Case("geometry", "Directed projection cases through eight light configurations.", lights)
    d = 1 << 20

    # around the light
    case.add(box_triangle((-10, -10, -10), (10, 10, 10)))
    case.add(box_triangle((0, 0, 0), (5, 4, 3)))
    case.add([(0, 0, 0)] * 3)
    case.add(box_triangle((0, -5, -5), (7, 5, 0)))

    # across a face plane
    case.add(box_triangle((-10, 2, -5), (10, 30, 5)))
    case.add(box_triangle((-d, d // 8, -d // 4), (d, d, d // 4)))

    # face boundaries and depth zero
    case.add(box_triangle((100, 0, 0), (100, 100, 50)))
    case.add(box_triangle((100, -100, 0), (100, 0, 50)))
    case.add(box_triangle((-300, -300, -7), (-300, -300, 7)))
    case.add(box_triangle((-5, 3, -1), (0, 6, 1)))
    case.add(box_triangle((0, 1, -1), (5, 4, 1)))
    case.add(box_triangle((10, 20, 0), (20, 30, 0)))
    case.add(box_triangle((10, 21, 0), (20, 30, 0)))

    # one LSB of near depth
    case.add(box_triangle((-3, 1, -1), (3, 4, 1)))
    case.add(box_triangle((1, 1, 1), (1, 1, 1)))

    # extreme coordinates
    case.add([(COORD_MAX, COORD_MIN, COORD_MIN)] * 3)
    case.add([(COORD_MAX, COORD_MIN, COORD_MIN), (COORD_MAX, COORD_MAX, COORD_MIN),
              (COORD_MAX, COORD_MIN, COORD_MAX)])
    case.add([(COORD_MIN, COORD_MIN, COORD_MIN)] * 3)
    case.add([(COORD_MIN, COORD_MIN, COORD_MIN), (COORD_MAX, COORD_MAX, COORD_MAX),
              (COORD_MIN, COORD_MAX, COORD_MIN)])
    case.add([(COORD_MIN, 0, 0), (COORD_MIN, COORD_MAX, 0), (COORD_MIN, 0, COORD_MIN)])
    case.end_frame()

    # radius culling at the edge
    for edge in (100, 101):
        for axis in range(3):
            low = [-5, -5, -5]
            high = [5, 5, 5]
            low[axis], high[axis] = edge, edge + 20
            case.add(box_triangle(low, high))
            low[axis], high[axis] = -edge - 20, -edge
            case.add(box_triangle(low, high))

    # saturation and scales
    case.add(box_triangle((-d, -d, d), (d, d, d)))
    case.add(box_triangle((-d // 2, -d // 2, d), (d // 2, d // 2, d)))
    case.add(box_triangle((d // 64, d // 64, d), (d // 32, d // 32, d)))
    case.add(box_triangle((-2 * d, -3, 4), (2 * d, 3, 2 * d)))

    # empty and clipped rectangles
    case.add(box_triangle((d // 2, -d // 2, -d // 2), (d, -d // 4, -d // 4)))
    case.add(box_triangle((-d // 2, d // 2, -d // 2), (-d // 4, d, -d // 4)))

    # chunking on one bin, with a partial chunk at frame end
    for count in range(11):
        case.add(box_triangle((-d // 2, -d // 2, d), (d // 2, d // 2, d + count)))
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Peak workload
# -----------------------------------------------------------------------------

def workload_case(seed=11, count=1800):
    """Every light touches three faces and the primitive makes two entries.

    The faces are placed so that, in every octant, the Y and Z faces land on
    one bin and the X face on a bin of the other lane. Each primitive then
    gives one entry per lane, so every tile can take one primitive per cycle.
    The sign of x alternates and the sign of z follows those of x and y, so
    that consecutive primitives append to the two bank pairs in turn and the
    banks can retire two appends per cycle.
    """
    rng = random.Random(seed)
    column = rng.randint(0, 30)
    row = rng.randint(0, 29)
    plus_row, minus_row = rng.randint(0, 31), rng.randint(0, 31)
    faces = (bm.Face((2 * rng.randint(0, 15) + column) % 32, plus_row, 0),
             bm.Face((2 * rng.randint(0, 15) + column + 1) % 32, minus_row, 0),
             bm.Face(column, row + 1, 1),
             bm.Face(column, row, 1),
             bm.Face(column, row + 1, 1),
             bm.Face(column, row, 1))
    cluster = [rng.randint(-(1 << 20), 1 << 20) for _ in range(3)]
    lights = []
    for _ in range(bm.LIGHT_COUNT):
        center = tuple(value + rng.randint(-2048, 2048) for value in cluster)
        lights.append(bm.Light(center, RADIUS_MAX, True, faces))
    case = Case("workload", "Peak workload: back-to-back primitives on three faces of all eight lights.",
                lights)

    # shared bin row parity wanted for each sign of x
    wanted = {1: (1 - minus_row) % 2, -1: (1 - plus_row) % 2}
    while len(case.primitives) < count:
        sign_x = -1 if len(case.primitives) % 2 else 1
        sign_y = rng.choice((-1, 1))
        z_positive = (wanted[sign_x] - row - (sign_y > 0)) % 2
        signs = (sign_x, sign_y, 1 if z_positive else -1)
        depth = rng.randint(1 << 14, 1 << 21)
        low, high = octant_shape(rng, signs, depth, rng.uniform(0.15, 0.3))
        vertices = moved(box_triangle(low, high, rng), cluster)
        primitive = bm.Primitive(tuple(vertices), 0)
        if all(len(faces) == 3 for faces in touched_faces(lights, primitive)):
            masks = bm.primitive_masks(lights, primitive)
            lanes = {index & 1 for index in masks}
            if len(masks) == 2 and lanes == {0, 1} and set(masks.values()) == {ALL_LIGHTS}:
                case.add(vertices)
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Face-local shapes
# -----------------------------------------------------------------------------

def oriented(face, u_range, v_range, depth_range):
    """Box of a face's own u, v and depth ranges in light-relative x, y, z."""
    axis, sign, u_axis, v_axis = bm.FACES[face]
    low = [0, 0, 0]
    high = [0, 0, 0]
    low[u_axis], high[u_axis] = u_range
    low[v_axis], high[v_axis] = v_range
    if sign > 0:
        low[axis], high[axis] = depth_range
    else:
        low[axis], high[axis] = -depth_range[1], -depth_range[0]
    return tuple(low), tuple(high)


def square_shape(rng, face, column, row, scale, depth):
    """Box that projects onto a 2 x 2 square of face bins at one depth."""
    width = 1 << (11 - scale)
    margin = width // 4

    def window(first):
        low = first * width - bm.FACE_EDGE + rng.randint(margin, 2 * margin)
        high = (first + 2) * width - bm.FACE_EDGE - rng.randint(margin, 2 * margin)
        return low * depth // bm.FACE_EDGE, -(-high * depth // bm.FACE_EDGE)

    far = depth + rng.randint(0, depth >> 8)
    return oriented(face, window(column), window(row), (depth, far))


def point_shape(rng, face, column, row, depth):
    """Small box that projects into one bin of a scale-5 face."""
    middle = (column * 64 - bm.FACE_EDGE + 32, row * 64 - bm.FACE_EDGE + 32)
    u, v = (value * depth // bm.FACE_EDGE for value in middle)
    half = rng.randint(0, 8) * depth // bm.FACE_EDGE
    far = depth + rng.randint(0, depth >> 10)
    return oriented(face, (u - half, u + half), (v - half, v + half), (depth, far))


# -----------------------------------------------------------------------------
# Append rate
# -----------------------------------------------------------------------------

def throughput_case(seed=21, count=1200):
    rng = random.Random(seed)
    center = tuple(rng.randint(-(1 << 20), 1 << 20) for _ in range(3))
    lights = alike(bm.Light(center, RADIUS_MAX, True, uniform_faces(0, 0, 5)))
    case = Case("throughput", "Primitives of one face that append to a 2 x 2 square of bins.",
                lights)
    while len(case.primitives) < count:
        face = rng.randrange(bm.FACE_COUNT)
        column, row = rng.randint(0, 30), rng.randint(0, 30)
        depth = rng.randint(1 << 12, 1 << 22)
        low, high = square_shape(rng, face, column, row, 5, depth)
        vertices = moved(box_triangle(low, high, rng), center)
        primitive = bm.Primitive(tuple(vertices), 0)
        masks = bm.primitive_masks(lights, primitive)
        square = {bm.bin_index(column + dx, row + dy) for dx in (0, 1) for dy in (0, 1)}
        faces = touched_faces(lights, primitive)
        if set(masks) == square and set(masks.values()) == {ALL_LIGHTS} and \
                all(len(touched) == 1 for touched in faces):
            case.add(vertices)
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Tile rate
# -----------------------------------------------------------------------------

def pick_bins(rng):
    first = (rng.randint(0, 30), rng.randint(0, 30))
    while True:
        second = (rng.randint(0, 30), rng.randint(0, 30))
        if (first[0] ^ second[0]) & 1 or (first[1] ^ second[1]) & 1:
            return first, second


def tile_rate_case(faces_touched, seed, count=1000):
    """All lights alike, each primitive on one bin, two banks in turn."""
    rng = random.Random(seed)
    if faces_touched == 4:
        ox, oy = rng.randint(0, 29), rng.randint(0, 29)
        first, second = (ox + 1, oy + 1), (ox, oy)
    else:
        first, second = pick_bins(rng)
    plus = bm.Face(first[0], first[1], 0)
    minus = bm.Face(second[0], second[1], 0)
    if faces_touched == 4:
        faces = (bm.Face(ox, oy, 1), bm.Face(ox, oy, 1), plus, minus, plus, minus)
    else:
        faces = (plus, minus) * 3
    center = tuple(rng.randint(-(1 << 20), 1 << 20) for _ in range(3))
    lights = alike(bm.Light(center, RADIUS_MAX, True, faces))
    case = Case(f"tile_rate_f{faces_touched}",
                f"Primitives on {faces_touched} faces of every light, one bin, banks alternating.",
                lights, face_units=faces_touched)
    targets = (bm.bin_index(*first), bm.bin_index(*second))

    while len(case.primitives) < count:
        turn = len(case.primitives) % 2
        sign = -1 if turn else 1
        depth = rng.randint(1 << 10, 1 << 21)
        if faces_touched == 2:
            low, high = two_face_shape(rng, depth, sign)
        elif faces_touched == 3:
            low, high = octant_shape(rng, (sign,) * 3, depth, rng.uniform(0.1, 0.3))
        else:
            low, high = four_face_shape(rng, depth, sign)
        vertices = moved(box_triangle(low, high, rng), center)
        primitive = bm.Primitive(tuple(vertices), 0)
        masks = bm.primitive_masks(lights, primitive)
        faces = touched_faces(lights, primitive)
        if masks == {targets[turn]: ALL_LIGHTS} and \
                all(len(touched) == faces_touched for touched in faces):
            case.add(vertices)
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Latency
# -----------------------------------------------------------------------------

def turned(rng, low, high):
    """The same box with its axes permuted and mirrored at random."""
    order = rng.sample(range(3), 3)
    low, high = [low[axis] for axis in order], [high[axis] for axis in order]
    for axis in range(3):
        if rng.random() < 0.5:
            low[axis], high[axis] = -high[axis], -low[axis]
    return tuple(low), tuple(high)


def shape_of(rng, faces, depth):
    """Box that touches the given number of faces of a light at the origin."""
    if faces == 1:
        face = rng.randrange(bm.FACE_COUNT)
        half = rng.randint(0, depth // 3)
        u = rng.randint(-depth // 2, depth // 2)
        v = rng.randint(-depth // 2, depth // 2)
        far = depth + rng.randint(0, depth // 8)
        return oriented(face, (u - half, u + half), (v - half, v + half), (depth, far))
    if faces == 2:
        return turned(rng, *two_face_shape(rng, depth, 1))
    if faces == 3:
        signs = [rng.choice((-1, 1)) for _ in range(3)]
        return octant_shape(rng, signs, depth, rng.uniform(0.1, 0.3))
    if faces == 4:
        return turned(rng, *four_face_shape(rng, depth, 1))
    if faces == 5:
        return turned(rng, *five_face_shape(rng, depth))
    return six_face_shape(rng, depth)


def add_shape(case, rng, center, faces, target, measured=False, attempts=1000):
    for _ in range(attempts):
        low, high = shape_of(rng, faces, rng.randint(1 << 8, 1 << 20))
        vertices = moved(box_triangle(low, high, rng), center)
        primitive = bm.Primitive(tuple(vertices), 0)
        touched = touched_faces(case.lights, primitive)
        if all(len(light_faces) == faces for light_faces in touched) and \
                set(bm.primitive_masks(case.lights, primitive)) == target:
            return case.add(vertices, measured=measured)
    raise RuntimeError(f"{case.name}: no primitive of {faces} faces")


def latency_case(seed=31):
    rng = random.Random(seed)
    column, row = rng.randint(0, 31), rng.randint(0, 31)
    center = tuple(rng.randint(-(1 << 21), 1 << 21) for _ in range(3))
    lights = alike(bm.Light(center, 1 << 22, True, uniform_faces(column, row, 0)))
    case = Case("latency", "Single primitives of one to six faces, each completing a chunk.",
                lights)
    target = {bm.bin_index(column, row)}
    for faces in list(range(1, 7)) + list(range(6, 0, -1)):
        for _ in range(3):
            add_shape(case, rng, center, 1, target)
        add_shape(case, rng, center, faces, target, measured=True)
    case.add([tuple(value + (1 << 22) + 1 for value in center)] * 3, eof=True)
    return case


# -----------------------------------------------------------------------------
# End of frame
# -----------------------------------------------------------------------------

def add_point(case, rng, center, column, row, face=4):
    depth = rng.randint(1 << 12, 1 << 20)
    low, high = point_shape(rng, face, column, row, depth)
    return case.add(moved(box_triangle(low, high, rng), center))


def eof_case(seed=41):
    rng = random.Random(seed)
    far_away = [(COORD_MAX, COORD_MAX, COORD_MAX)] * 3
    lights = [
        bm.Light((0, 0, 0), 1 << 22, True, uniform_faces(0, 0, 5)),
        bm.Light((0, 0, 0), 1 << 22, True, (bm.Face(6, 6, 2),) * 4 +
                 (bm.Face(2, 2, 0), bm.Face(9, 4, 3))),
        bm.Light((1 << 22, 0, 0), 1 << 20, True, uniform_faces(17, 3, 3)),
        bm.Light((0, 0, 0), 1 << 22, False, uniform_faces(0, 0, 5)),
        bm.Light((-(1 << 21), 1 << 21, 0), 1 << 21, True, uniform_faces(24, 24, 2)),
        bm.Light((0, 0, 0), 0, True, uniform_faces(1, 1, 0)),
        bm.Light((5, 5, 5), 1 << 22, False, uniform_faces(30, 30, 1)),
        bm.Light((0, -(1 << 21), 1 << 20), 1 << 21, True, uniform_faces(3, 27, 4)),
    ]
    case = Case("eof", "Frames that end in culled, back-to-back and unbalanced ways.", lights)
    origin = (0, 0, 0)

    # mixed traffic, then a culled end of frame
    for _ in range(40):
        faces = rng.choice((1, 1, 2, 3))
        low, high = shape_of(rng, faces, rng.randint(1 << 8, 1 << 20))
        case.add(moved(box_triangle(low, high, rng), rng.choice(
            (origin, lights[2].center, lights[4].center, lights[7].center))))
    case.add(far_away, eof=True)

    # a frame of one primitive, then an empty frame
    low, high = octant_shape(rng, (1, 1, 1), 1 << 16, 0.25)
    case.add(box_triangle(low, high, rng), eof=True)
    case.add(far_away, eof=True)

    # open bins in bank 0 alone, and one in bank 3
    for row in range(0, 32, 2):
        for column in range(0, 32, 2):
            for _ in range(rng.randint(1, 3)):
                add_point(case, rng, origin, column, row)
    add_point(case, rng, origin, 7, 9)
    case.end_frame()

    # open bins in bank 3 beside full chunks in bank 1
    for index in range(128):
        add_point(case, rng, origin, 2 * (index % 16) + 1, 2 * (index // 16) + 1)
    for _ in range(20):
        add_point(case, rng, origin, 13, 20)
    case.end_frame()

    # traffic straight after the flush, ending in a large primitive
    for _ in range(10):
        add_point(case, rng, origin, rng.randint(0, 31), rng.randint(0, 31))
    case.add(box_triangle((-1000, -1000, 1 << 16), (1000, 1000, 1 << 17)), eof=True)
    return case


# -----------------------------------------------------------------------------
# Pool overflow
# -----------------------------------------------------------------------------

def square_lights():
    return ([bm.Light((0, 0, 0), RADIUS_MAX, True, uniform_faces(0, 0, 5))] * 4 +
            [bm.Light((0, 0, 0), RADIUS_MAX, True, uniform_faces(1, 0, 5))] * 4)


def add_square(case, rng, squares):
    column, row = rng.choice(squares)
    face = rng.randrange(bm.FACE_COUNT)
    low, high = square_shape(rng, face, column, row, 5, rng.randint(1 << 12, 1 << 21))
    return case.add(box_triangle(low, high, rng))


def frame_chunks(case):
    model = case.model()
    return model.frame.chunk_count() + sum(
        1 for entries in model.frame.lists.values() if len(entries) % bm.CHUNK_ENTRIES)


def overflow_case(seed=51):
    rng = random.Random(seed)
    case = Case("overflow", "A frame far beyond a pool limit of 8, then one within a larger limit.",
                square_lights(), limits=[8, 256])
    squares = [(column, row) for column in (4, 10, 16) for row in (5, 11, 17)]
    for _ in range(60):
        add_square(case, rng, squares)
    case.end_frame()
    for _ in range(30):
        add_square(case, rng, squares)
    case.end_frame()
    return case


def frame_reuse_case(seed=61):
    rng = random.Random(seed)
    case = Case("frame_reuse", "About 100 chunks under a limit of 128, then a long frame under 64.",
                square_lights(), limits=[128, 64])
    squares = [(column, row) for column in range(2, 30, 5) for row in range(3, 30, 6)]
    while frame_chunks(case) < 96:
        add_square(case, rng, squares)
    case.end_frame()
    while frame_chunks(case) < 240:
        add_square(case, rng, squares)
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Pool edges
# -----------------------------------------------------------------------------

# The pool cases, written to tests/pool_cases. The bench's overflow run plays
# the cases named overflow and frame_reuse of the folder that +cases gives, so
# these two carry those names.
POOL_CHUNKS = 16


def one_bank_lights():
    return [bm.Light((0, 0, 0), 1 << 22, True, uniform_faces(0, 0, 5))] + \
           [bm.Light((0, 0, 0), 1 << 22, False, uniform_faces(0, 0, 5))] * (bm.LIGHT_COUNT - 1)


def one_bank_case(name, summary, seed, frames):
    """Frames whose chunks all fall in one bin, each under its own limit.

    The three banks that send nothing keep the indices that they hold in
    advance, so each frame discards the most that the Interface allows,
    POOL_CHUNKS - limit + 3 chunks.
    """
    rng = random.Random(seed)
    origin = (0, 0, 0)
    case = Case(name, summary, one_bank_lights(), limits=[limit for limit, _, _ in frames])
    for _, column, row in frames:
        for _ in range(bm.CHUNK_ENTRIES * POOL_CHUNKS - 2):
            add_point(case, rng, origin, column, row)
        case.end_frame()
    return case


def pool_cases():
    return [
        one_bank_case("overflow", "Frames of 16 chunks in one bin of bank 3, under pool limits of 4 to 8.",
                      seed=111, frames=[(4, 1, 1), (5, 3, 5), (6, 31, 31), (7, 9, 1), (8, 1, 1)]),
        one_bank_case("frame_reuse", "Frames of 16 chunks in one bin of banks 0, 1, 2 and 3 in turn, "
                      "under pool limits of 8 to 12.",
                      seed=112, frames=[(8, 0, 0), (9, 1, 0), (10, 0, 1), (11, 3, 3), (12, 2, 4)]),
    ]


# -----------------------------------------------------------------------------
# Many faces
# -----------------------------------------------------------------------------

def manyface_case(seed=71, count=160):
    rng = random.Random(seed)
    centers = [(0, 0, 0), (0, 0, -150), (0, 0, -1000), (-1000, 0, 0),
               (0, 1000, 0), (0, 0, 150), (40, -30, 20), (1000, 1000, 1000)]
    lights = []
    for center in centers:
        faces = tuple(bm.Face(rng.randint(6, 14), rng.randint(6, 14), rng.choice((0, 1, 1, 2)))
                      for _ in range(bm.FACE_COUNT))
        lights.append(bm.Light(center, 1 << 16, True, faces))
    case = Case("manyface", "Five- and six-face primitives beside lights with one face.", lights)
    for number in range(count):
        half = rng.randint(60, 120)
        jitter = [rng.randint(-40, 40) for _ in range(3)]
        low = [value - half for value in jitter]
        high = [value + half for value in jitter]
        case.add(box_triangle(low, high, rng))
        if number == count // 2:
            case.end_frame()
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Same-bin runs
# -----------------------------------------------------------------------------

def same_bin_case(seed=91):
    """Back-to-back appends to one bin of each bank, forwarded in the bank.

    Runs of one-bin primitives give one append per cycle to one bank, and
    runs on one 2 x 2 square give one append every two cycles to all four
    banks at once. Each run is long enough to complete several chunks of its
    bin, so that a chunk port held back meets a completing append.
    """
    rng = random.Random(seed)
    center = tuple(rng.randint(-(1 << 20), 1 << 20) for _ in range(3))
    lights = alike(bm.Light(center, RADIUS_MAX, True, uniform_faces(0, 0, 5)))
    case = Case("same_bin", "Long runs of appends to one bin in each bank, and to one 2 x 2 square.",
                lights)

    def bin_of_bank(bank):
        return 2 * rng.randint(0, 15) + (bank & 1), 2 * rng.randint(0, 15) + (bank >> 1)

    def add_on(target, shape):
        for _ in range(1000):
            low, high = shape()
            vertices = moved(box_triangle(low, high, rng), center)
            masks = bm.primitive_masks(lights, bm.Primitive(tuple(vertices), 0))
            if set(masks) == target and set(masks.values()) == {ALL_LIGHTS}:
                return case.add(vertices)
        raise RuntimeError(f"{case.name}: no primitive on bins {sorted(target)}")

    def add_bin(column, row):
        face = rng.randrange(bm.FACE_COUNT)
        add_on({bm.bin_index(column, row)},
               lambda: point_shape(rng, face, column, row, rng.randint(1 << 12, 1 << 20)))

    def add_block(column, row):
        face = rng.randrange(bm.FACE_COUNT)
        square = {bm.bin_index(column + dx, row + dy) for dx in (0, 1) for dy in (0, 1)}
        add_on(square, lambda: square_shape(rng, face, column, row, 5, rng.randint(1 << 12, 1 << 21)))

    # one bin at a time, each bank in turn
    for _ in range(3):
        for bank in range(bm.BANK_COUNT):
            column, row = bin_of_bank(bank)
            for _ in range(rng.randint(13, 40)):
                add_bin(column, row)

    # one square, so one bin in every bank
    for _ in range(4):
        column, row = rng.randint(0, 30), rng.randint(0, 30)
        for _ in range(rng.randint(13, 30)):
            add_block(column, row)
    case.end_frame()

    # two bins of one bank, in turn and in pairs
    for bank in range(bm.BANK_COUNT):
        first = bin_of_bank(bank)
        second = first
        while second == first:
            second = bin_of_bank(bank)
        for column, row in [first, second] * 12 + [first, first, second, second] * 6:
            add_bin(column, row)

    # runs broken now and then by a bin of another bank
    for bank in range(bm.BANK_COUNT):
        column, row = bin_of_bank(bank)
        for _ in range(30):
            add_bin(column, row)
            if rng.random() < 0.3:
                add_bin(*bin_of_bank((bank + rng.randint(1, 3)) % bm.BANK_COUNT))
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Random traffic
# -----------------------------------------------------------------------------

def random_lights(rng):
    cluster = [rng.randint(-(1 << 21), 1 << 21) for _ in range(3)]
    lights = []
    disabled = set(rng.sample(range(bm.LIGHT_COUNT), rng.randint(1, 2)))
    for number in range(bm.LIGHT_COUNT):
        if number and rng.random() < 0.25:
            center = lights[rng.randrange(number)].center
        else:
            spread = 1 << rng.randint(4, 20)
            center = tuple(value + rng.randint(-spread, spread) for value in cluster)
        radius = rng.choice((RADIUS_MAX, 1 << rng.randint(8, 23), rng.randint(0, 1 << 12)))
        faces = tuple(bm.Face(rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 7))
                      for _ in range(bm.FACE_COUNT))
        if number and rng.random() < 0.4:
            faces = lights[rng.randrange(number)].faces
        lights.append(bm.Light(center, radius, number not in disabled, faces))
    return lights, cluster


def clamp(value):
    return max(COORD_MIN, min(COORD_MAX, value))


def random_case(name, seed, count, frames, max_entries=200):
    rng = random.Random(seed)
    lights, cluster = random_lights(rng)
    case = Case(name, "Random lights and primitives of all sizes over several frames.", lights)
    ends = set(sorted(rng.sample(range(count // 8, count - 1), frames - 1)))
    draw_id = rng.randint(0, 1 << 12)
    while len(case.primitives) < count:
        anchor = rng.choice([light.center for light in lights] + [cluster])
        choice = rng.random()
        if choice < 0.35:
            low, high = shape_of(rng, rng.randint(1, 6), 1 << rng.randint(2, 20))
            vertices = [tuple(clamp(value) for value in vertex)
                        for vertex in moved(box_triangle(low, high, rng), anchor)]
        else:
            reach = 1 << rng.randint(0, 22)
            middle = [clamp(value + rng.randint(-reach, reach)) for value in anchor]
            size = 1 << rng.randint(0, 21)
            vertices = [tuple(clamp(value + rng.randint(-size, size)) for value in middle)
                        for _ in range(3)]
        if choice > 0.95:
            vertices = [vertices[0]] * 3
        elif choice > 0.92:
            vertices = [tuple(rng.choice((COORD_MIN, COORD_MAX, value)) for value in vertex)
                        for vertex in vertices]
        if len(bm.primitive_masks(lights, bm.Primitive(tuple(vertices), 0))) > max_entries:
            continue
        draw_id = (draw_id + rng.choice((1, 1, 1, 2, 7, 300))) % (1 << bm.ID_BITS)
        case.add(vertices, eof=len(case.primitives) in ends, draw_id=draw_id)
    case.end_frame()
    return case


# -----------------------------------------------------------------------------
# Case list
# -----------------------------------------------------------------------------

def all_cases():
    return [
        geometry_case(),
        workload_case(),
        throughput_case(),
        tile_rate_case(2, seed=81),
        tile_rate_case(3, seed=82),
        tile_rate_case(4, seed=83),
        latency_case(),
        eof_case(),
        overflow_case(),
        manyface_case(),
        random_case("random1", seed=101, count=600, frames=3),
        random_case("random2", seed=102, count=900, frames=4),
        frame_reuse_case(),
        same_bin_case(),
    ]


# -----------------------------------------------------------------------------
# Files
# -----------------------------------------------------------------------------

def case_files(case):
    """Contents of each file of a case folder, keyed by file name."""
    model = case.model()
    frames = model.ended_frames()
    if model.frame.primitives:
        raise ValueError(f"{case.name}: primitives after the last end of frame")

    lights = [f"{word:08x}" for word in bm.light_table(case.lights)]
    lights.append(f"{case.limits[0]:08x}")

    prims = [f"{primitive.pack():060x}" for primitive in case.primitives]

    expect = []
    chunks = 0
    for frame in frames:
        for index in sorted(frame.lists):
            for entry in frame.lists[index]:
                expect.append(f"{frame.number << 40 | index << 30 | entry.word:012x}")
        chunks += frame.chunk_count()

    meta = [len(case.primitives), len(expect), len(frames), chunks, case.face_units]
    files = {
        "lights.hex": lights,
        "prims.hex": prims,
        "expect.hex": expect,
        "meta.hex": [f"{value:08x}" for value in meta],
    }

    if len(case.limits) > 1:
        files["limits.hex"] = [f"{frame.limit:08x}" for frame in frames]

    marks = []
    for primitive, measured in zip(case.primitives, case.measured):
        faces = max(len(touched) for touched in touched_faces(case.lights, primitive))
        marks.append(f"{faces << 4 | int(measured):02x}")
    files["marks.hex"] = marks

    readme = [case.name, "=" * len(case.name), "", case.summary, "",
              "The files in this folder are generated by model/gen_cases.py. Regenerate",
              "them from the project root with ``python3 model/gen_cases.py``."]
    files["README.rst"] = readme
    return files


def write_case(case, root):
    folder = os.path.join(root, case.name)
    os.makedirs(folder, exist_ok=True)
    files = case_files(case)
    for name, lines in files.items():
        with open(os.path.join(folder, name), "w") as handle:
            handle.write("\n".join(lines) + "\n")
    return files


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--out", default=os.path.join(ROOT, "tests", "cases"),
                        help="folder that receives one folder per case")
    parser.add_argument("--pool-out", default=os.path.join(ROOT, "tests", "pool_cases"),
                        help="folder that receives the pool cases")
    parser.add_argument("names", nargs="*", help="cases to write, all when none")
    args = parser.parse_args()

    sets = [(all_cases(), args.out), (pool_cases(), args.pool_out)]
    known = {case.name for cases, _ in sets for case in cases}
    unknown = set(args.names) - known
    if unknown:
        parser.error("unknown case " + ", ".join(sorted(unknown)))
    for cases, out in sets:
        for case in cases:
            if args.names and case.name not in args.names:
                continue
            files = write_case(case, out)
            meta = [int(line, 16) for line in files["meta.hex"]]
            print(f"{os.path.relpath(os.path.join(out, case.name), ROOT):<28} {meta[0]:6d} primitives "
                  f"{meta[1]:7d} entries {meta[2]:3d} frames {meta[3]:6d} chunks")


if __name__ == "__main__":
    sys.exit(main())
