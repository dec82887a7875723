# =============================================================================
# test_binner_model.py : tests of the reference model and its cases
# =============================================================================

import os
import random
import unittest
from fractions import Fraction

import binner_model as bm
import gen_cases

FULL = (1 << 24) - 1
TOP = (1 << 23) - 1
BOTTOM = -(1 << 23)


def light(center=(0, 0, 0), radius=FULL, enable=True, faces=None):
    return bm.Light(center, radius, enable, faces or bm.Light().faces)


def box_primitive(low, high, draw_id=0, eof=False):
    return bm.Primitive(tuple(gen_cases.box_triangle(low, high)), draw_id, eof)


def rectangle(x0, x1, y0, y1):
    return bm.Rectangle(x0, x1, y0, y1)


# -----------------------------------------------------------------------------
# Reciprocals
# -----------------------------------------------------------------------------

class ReciprocalTest(unittest.TestCase):

    def test_values(self):
        self.assertEqual(bm.near_reciprocal(1), (1024, 0))
        self.assertEqual(bm.far_reciprocal(3), (681, 1))
        self.assertEqual(bm.near_reciprocal(100), (656, 6))
        self.assertEqual(bm.far_reciprocal(100), (654, 6))
        self.assertEqual(bm.far_reciprocal(10), (817, 3))
        self.assertEqual(bm.near_reciprocal(FULL), (513, 23))
        self.assertEqual(bm.far_reciprocal(FULL), (512, 23))

    def test_mantissa_range(self):
        for exponent in range(25):
            for depth in (1 << exponent, (2 << exponent) - 1):
                value, found = bm.mantissa(depth)
                self.assertEqual(found, exponent)
                self.assertTrue(512 <= value <= 1023)

    def test_every_mantissa(self):
        for value in range(512, 1024):
            near, _ = bm.near_reciprocal(value)
            far, _ = bm.far_reciprocal(value)
            self.assertTrue(513 <= near <= 1024)
            self.assertTrue(512 <= far <= 1022)

    def test_bounds(self):
        rng = random.Random(5)
        depths = list(range(1, 5000))
        depths += [rng.randint(1, 1 << 24) for _ in range(20000)]
        depths += [(1 << shift) + delta for shift in range(1, 24) for delta in (-1, 0, 1)]
        for depth in depths:
            near, near_exponent = bm.near_reciprocal(depth)
            far, far_exponent = bm.far_reciprocal(depth)
            self.assertGreaterEqual(Fraction(near, 1 << (10 + near_exponent)), Fraction(1, depth))
            self.assertLessEqual(Fraction(far, 1 << (10 + far_exponent)), Fraction(1, depth))


# -----------------------------------------------------------------------------
# Registers and primitive format
# -----------------------------------------------------------------------------

class FormatTest(unittest.TestCase):

    def test_light_registers(self):
        faces = tuple(bm.Face(face, 31 - face, face + 2) for face in range(6))
        original = bm.Light((-1, TOP, BOTTOM), FULL, True, faces)
        words = original.registers()
        self.assertEqual(words[:4], [0xFFFFFF, 0x7FFFFF, 0x800000, 0x80FFFFFF])
        self.assertEqual(words[4], 0x021F00)
        self.assertEqual(bm.Light.from_registers(words), original)

    def test_scale_six_and_seven(self):
        self.assertEqual(bm.Face(0, 0, 6).size_log2, 5)
        self.assertEqual(bm.Face(0, 0, 7).size_log2, 5)
        config = bm.Face.from_register(0xFFFFFFFF)
        self.assertEqual((config.ox, config.oy, config.size_log2), (31, 31, 5))

    def test_reserved_bits(self):
        decoded = bm.Light.from_registers([0xFF000005, 0, 0, 0x7F000010] + [0] * 6)
        self.assertEqual(decoded.center, (5, 0, 0))
        self.assertEqual((decoded.radius, decoded.enable), (16, False))

    def test_primitive_fields(self):
        primitive = bm.Primitive(((1, 2, 3), (4, 5, 6), (-1, TOP, BOTTOM)), 0x3FFFFF, True)
        word = primitive.pack()
        self.assertEqual(word & 0xFFFFFF, 1)
        self.assertEqual(word >> 24 & 0xFFFFFF, 2)
        self.assertEqual(word >> 144 & 0xFFFFFF, 0xFFFFFF)
        self.assertEqual(word >> 216 & 0x3FFFFF, 0x3FFFFF)
        self.assertEqual(word >> 238, 1)
        self.assertEqual(bm.Primitive.unpack(word), primitive)

    def test_entry_word(self):
        self.assertEqual(bm.Entry(0x123456 & 0x3FFFFF, 0xA5).word, 0xA5 << 22 | 0x123456 & 0x3FFFFF)


# -----------------------------------------------------------------------------
# Directed geometry
# -----------------------------------------------------------------------------

class GeometryTest(unittest.TestCase):

    def hits(self, subject, low, high):
        return bm.bin_light(subject, box_primitive(low, high))

    def faces_of(self, hits):
        return {bm.FACE_NAMES[face] for face in hits.faces}

    def test_single_face(self):
        subject = light(faces=bm.Light().faces[:4] + (bm.Face(0, 0, 5), bm.Face()))
        primitive = bm.Primitive(((0, 0, 512), (256, 0, 512), (0, 256, 512)), 0)
        hits = bm.bin_light(subject, primitive)
        self.assertEqual(self.faces_of(hits), {"+Z"})
        self.assertEqual(hits.rectangles, (rectangle(16, 24, 16, 24),))
        self.assertEqual(len(hits.bins), 81)

    def test_box_around_light(self):
        faces = (bm.Face(0, 0, 5), bm.Face(30, 28, 3), bm.Face(4, 20, 2),
                 bm.Face(31, 31, 0), bm.Face(12, 3, 7), bm.Face(16, 16, 1))
        wholes = (rectangle(0, 31, 0, 31), rectangle(30, 31, 28, 31), rectangle(4, 7, 20, 23),
                  rectangle(31, 31, 31, 31), rectangle(12, 31, 3, 31), rectangle(16, 17, 16, 17))
        subject = light(faces=faces)
        for low, high in (((-10, -10, -10), (10, 10, 10)), ((0, 0, 0), (5, 4, 3)),
                          ((0, 0, 0), (0, 0, 0)), ((-7, 0, -1), (0, 9, 0))):
            hits = self.hits(subject, low, high)
            self.assertEqual(hits.faces, tuple(range(6)))
            self.assertEqual(hits.rectangles, wholes)

    def test_box_across_face_plane(self):
        box = ((-10, 10), (2, 30), (-5, 5))
        touched = {bm.FACE_NAMES[face] for face in range(6) if bm.is_touched(box, face)}
        self.assertEqual(touched, {"+X", "-X", "+Y", "+Z", "-Z"})
        plus_x = bm.project(box, 0)
        self.assertEqual((plus_x.near, plus_x.far), (2, 10))
        self.assertEqual((plus_x.pu0, plus_x.pu1, plus_x.pv0, plus_x.pv1), (204, 1024, -1024, 1024))
        plus_z = bm.project(box, 4)
        self.assertEqual((plus_z.near, plus_z.far, plus_z.pv0), (2, 5, 408))
        subject = light(faces=(bm.Face(0, 0, 3),) * 6)
        hits = self.hits(subject, (-10, 2, -5), (10, 30, 5))
        self.assertEqual(hits.rectangles[0], rectangle(4, 7, 0, 7))

    def test_boundary_x_equals_y(self):
        box = ((100, 100), (0, 100), (0, 50))
        touched = [face for face in range(6) if bm.is_touched(box, face)]
        self.assertEqual(touched, [0, 2])
        plus_x = bm.project(box, 0)
        self.assertEqual((plus_x.pu0, plus_x.pu1, plus_x.pv0, plus_x.pv1), (0, 1024, 0, 513))
        plus_y = bm.project(box, 2)
        self.assertEqual((plus_y.pu0, plus_y.pu1, plus_y.pv0, plus_y.pv1), (1021, 1024, 0, 513))
        hits = self.hits(light(faces=(bm.Face(0, 0, 5),) * 6), (100, 0, 0), (100, 100, 50))
        self.assertEqual(hits.rectangles, (rectangle(16, 31, 16, 24), rectangle(31, 31, 16, 24)))

    def test_boundary_x_equals_minus_y(self):
        box = ((100, 100), (-100, 0), (0, 50))
        touched = [face for face in range(6) if bm.is_touched(box, face)]
        self.assertEqual(touched, [0, 3])
        plus_x = bm.project(box, 0)
        self.assertEqual((plus_x.pu0, plus_x.pu1), (-1024, 0))
        minus_y = bm.project(box, 3)
        self.assertEqual((minus_y.pu0, minus_y.pu1), (1021, 1024))

    def test_depth_zero(self):
        self.assertFalse(bm.is_touched(((-5, 0), (3, 6), (-1, 1)), 0))
        box = ((0, 5), (1, 4), (-1, 1))
        self.assertFalse(bm.is_touched(box, 1))
        self.assertTrue(bm.is_touched(box, 0))
        self.assertEqual(bm.project(box, 0).near, 1)
        self.assertEqual(self.hits(light(), (0, 0, 0), (5, 4, 3)).faces, tuple(range(6)))

    def test_minabs_equal_to_depth(self):
        self.assertTrue(bm.is_touched(((10, 20), (20, 30), (0, 0)), 0))
        self.assertFalse(bm.is_touched(((10, 20), (21, 30), (0, 0)), 0))
        self.assertTrue(bm.is_touched(((10, 20), (21, 30), (0, 0)), 2))
        self.assertEqual([bm.minabs(*pair) for pair in ((-3, 4), (2, 9), (-9, -2), (0, 0))],
                         [0, 2, 2, 0])

    def test_one_lsb_near_depth(self):
        bounds = bm.project(((-3, 3), (1, 4), (-1, 1)), 0)
        self.assertEqual((bounds.near, bounds.near_reciprocal, bounds.near_exponent), (1, 1024, 0))
        self.assertEqual((bounds.far, bounds.far_reciprocal, bounds.far_exponent), (3, 681, 1))
        self.assertEqual((bounds.pu0, bounds.pu1, bounds.pv0, bounds.pv1), (340, 1024, -1024, 1024))

    def test_extreme_coordinates(self):
        corner = light(center=(BOTTOM, BOTTOM, BOTTOM), faces=(bm.Face(0, 0, 5),) * 6)
        primitive = bm.Primitive(((TOP, BOTTOM, BOTTOM),) * 3, 0)
        hits = bm.bin_light(corner, primitive)
        self.assertEqual(hits.box, ((FULL, FULL), (0, 0), (0, 0)))
        self.assertEqual(hits.faces, (0,))
        self.assertEqual(hits.rectangles, (rectangle(16, 16, 16, 16),))

        primitive = bm.Primitive(((TOP, BOTTOM, BOTTOM), (TOP, TOP, BOTTOM), (TOP, BOTTOM, TOP)), 0)
        hits = bm.bin_light(corner, primitive)
        self.assertEqual(hits.faces, (0, 2, 4))
        plus_x = bm.project(hits.box, 0)
        self.assertEqual((plus_x.pu0, plus_x.pu1), (0, 1024))
        plus_y = bm.project(hits.box, 2)
        self.assertEqual((plus_y.pu0, plus_y.pu1), (1023, 1024))

        opposite = light(center=(TOP, TOP, TOP), faces=(bm.Face(0, 0, 5),) * 6)
        hits = bm.bin_light(opposite, bm.Primitive(((BOTTOM, BOTTOM, BOTTOM),) * 3, 0))
        self.assertEqual(hits.box, ((-FULL, -FULL),) * 3)
        self.assertEqual(hits.faces, (1, 3, 5))
        minus_x = bm.project(hits.box, 1)
        self.assertEqual((minus_x.pu0, minus_x.pu1), (-1024, -1023))
        self.assertEqual(hits.rectangles[0], rectangle(0, 0, 0, 0))

    def test_radius_culling(self):
        subject = light(radius=100)
        for axis in range(3):
            for edge, culled in ((100, False), (101, True)):
                low, high = [-5, -5, -5], [5, 5, 5]
                low[axis], high[axis] = edge, edge + 20
                self.assertEqual(self.hits(subject, low, high).culled, culled)
                low[axis], high[axis] = -edge - 20, -edge
                self.assertEqual(self.hits(subject, low, high).culled, culled)
        self.assertFalse(self.hits(light(radius=0), (0, 0, 0), (0, 0, 0)).culled)

    def test_enable(self):
        hits = self.hits(light(enable=False), (-1, -1, -1), (1, 1, 1))
        self.assertTrue(hits.culled)
        self.assertEqual(hits.bins, frozenset())

    def test_saturation(self):
        self.assertEqual(bm.face_bin(1024, 5), 31)
        self.assertEqual(bm.face_bin(1023, 5), 31)
        self.assertEqual(bm.face_bin(-1024, 5), 0)
        self.assertEqual(bm.face_bin(960, 5), 31)
        self.assertEqual(bm.face_bin(959, 5), 30)
        bounds = bm.project(((-(1 << 21), 1 << 21), (-3, 3), (1 << 20, 1 << 20)), 4)
        self.assertEqual((bounds.pu0, bounds.pu1), (-1024, 1024))

    def test_scales(self):
        box = ((-(1 << 19), 1 << 19), (-(1 << 19), 1 << 19), (1 << 20, 1 << 20))
        for scale, expected in ((0, rectangle(3, 3, 7, 7)), (1, rectangle(3, 4, 7, 8)),
                                (5, rectangle(11, 27, 15, 31)), (7, rectangle(11, 27, 15, 31))):
            self.assertEqual(bm.face_rectangle(bm.Face(3, 7, scale), box, 4), expected)

    def test_offsets_clip_and_empty(self):
        box = ((-(1 << 19), 1 << 19), (1 << 18, 1 << 19), (1 << 20, 1 << 20))
        self.assertEqual(bm.face_rectangle(bm.Face(28, 20, 3), box, 4), rectangle(30, 31, 24, 26))
        self.assertEqual(bm.face_rectangle(bm.Face(31, 31, 0), box, 4), rectangle(31, 31, 31, 31))
        self.assertIsNone(bm.face_rectangle(bm.Face(10, 31, 3), box, 4))
        self.assertIsNone(bm.face_rectangle(bm.Face(31, 10, 3), ((1 << 18, 1 << 19),) + box[1:], 4))

    def test_repeated_bins(self):
        subject = light(faces=(bm.Face(9, 9, 0),) * 6)
        hits = self.hits(subject, (-3, -3, -3), (3, 3, 3))
        self.assertEqual(len(hits.faces), 6)
        self.assertEqual(hits.bins, frozenset({bm.bin_index(9, 9)}))

    def test_mask_merging(self):
        lights = [light(faces=(bm.Face(4, 4, 0),) * 6),
                  light(enable=False),
                  light(faces=(bm.Face(4, 4, 0),) * 6),
                  light(faces=(bm.Face(5, 4, 0),) * 6)]
        masks = bm.primitive_masks(lights, box_primitive((1, 1, 1), (2, 2, 2)))
        self.assertEqual(masks, {bm.bin_index(4, 4): 0b0101, bm.bin_index(5, 4): 0b1000})


# -----------------------------------------------------------------------------
# Lists, chunks and frames
# -----------------------------------------------------------------------------

class ChunkTest(unittest.TestCase):

    def setUp(self):
        self.lights = [light(faces=(bm.Face(2, 3, 0),) * 6),
                       light(faces=(bm.Face(2, 3, 0),) * 5 + (bm.Face(7, 0, 0),))]
        self.front = ((1, 1, 10), (2, 2, 12))
        self.back = ((1, 1, -12), (2, 2, -10))

    def test_four_per_chunk(self):
        primitives = [box_primitive(*self.front, draw_id=10 + n) for n in range(9)]
        primitives[-1] = box_primitive(*self.front, draw_id=18, eof=True)
        model = bm.run(self.lights, primitives)
        frame = model.ended_frames()[0]
        chunks = frame.chunks
        self.assertEqual([chunk.count for chunk in chunks], [4, 4, 1])
        self.assertEqual([chunk.previous for chunk in chunks], [None, 0, 1])
        self.assertEqual(chunks[1].entries[0], bm.Entry(14, 0b11))
        self.assertEqual(chunks[2].words(), [bm.Entry(18, 0b11).word, 0, 0, 0])

    def test_partial_chunks_and_frames(self):
        primitives = [box_primitive(*self.front, draw_id=1),
                      box_primitive(*self.back, draw_id=2, eof=True),
                      box_primitive(*self.back, draw_id=3),
                      box_primitive(*self.back, draw_id=4, eof=True)]
        model = bm.run(self.lights, primitives)
        first, second = model.ended_frames()
        target, other = bm.bin_index(2, 3), bm.bin_index(7, 0)
        self.assertEqual(first.lists, {target: [bm.Entry(1, 3), bm.Entry(2, 1)],
                                       other: [bm.Entry(2, 2)]})
        self.assertEqual(second.lists[target], [bm.Entry(3, 1), bm.Entry(4, 1)])
        self.assertEqual([(chunk.bin, chunk.count) for chunk in first.chunks],
                         [(other, 1), (target, 2)])
        self.assertEqual([chunk.number for chunk in second.chunks], [0, 0])
        self.assertEqual(model.frame.primitives, 0)

    def test_culled_end_of_frame(self):
        primitives = [box_primitive(*self.front, draw_id=1),
                      box_primitive((TOP, TOP, TOP), (TOP, TOP, TOP), draw_id=2, eof=True)]
        shadow = [light(radius=1000, faces=(bm.Face(2, 3, 0),) * 6)]
        model = bm.run(shadow, primitives)
        frame = model.ended_frames()[0]
        self.assertEqual(frame.entry_count(), 1)
        self.assertEqual(frame.chunk_count(), 1)

    def test_open_frame_keeps_open_chunks(self):
        model = bm.run(self.lights, [box_primitive(*self.front, draw_id=n) for n in range(5)])
        self.assertEqual(model.ended_frames(), [])
        self.assertEqual(model.frame.chunk_count(), 1)

    def test_limits_per_frame(self):
        primitives = [box_primitive(*self.front, eof=True)] * 3
        model = bm.run(self.lights, primitives, [8, 64])
        self.assertEqual([frame.limit for frame in model.ended_frames()], [8, 64, 64])

    def test_discard_bounds(self):
        self.assertEqual(bm.discard_bounds(60, 8), (52, 55))
        self.assertEqual(bm.discard_bounds(5, 8), (0, 0))
        self.assertEqual(bm.discard_bounds(61, 64), (0, 0))
        self.assertEqual(bm.discard_bounds(62, 64), (0, 1))
        self.assertEqual(bm.discard_bounds(240, 64), (176, 179))
        self.assertEqual(bm.discard_bounds(3, 0), (3, 3))


# -----------------------------------------------------------------------------
# No covered bin lost
# -----------------------------------------------------------------------------

def exact_bin(u, depth, scale):
    bound = Fraction(u, 1) / depth * bm.FACE_EDGE
    return min(int((bound + bm.FACE_EDGE) * (1 << scale) // 2048), (1 << scale) - 1)


def samples(rng, low, high, count):
    values = [low, high]
    if high > low:
        values += [low + (high - low) * Fraction(rng.randint(0, 1 << 16), 1 << 16)
                   for _ in range(count)]
    return values


class EnclosureTest(unittest.TestCase):

    def random_box(self, rng):
        size = 1 << rng.randint(0, 23)
        reach = 1 << rng.randint(0, 24)
        box = []
        for _ in range(3):
            values = [rng.randint(-reach, reach) + rng.randint(-size, size) for _ in range(3)]
            values = [max(-FULL, min(FULL, value)) for value in values]
            box.append((min(values), max(values)))
        return tuple(box)

    def check_face(self, rng, box, face, config):
        (d0, d1), (u0, u1), (v0, v1) = bm.face_ranges(box, face)
        nearest = max(d0, bm.minabs(u0, u1), bm.minabs(v0, v1))
        if d1 <= 0 or d1 < nearest:
            return 0
        self.assertTrue(bm.is_touched(box, face))
        rectangle = bm.face_rectangle(config, box, face)
        scale = config.size_log2
        checked = 0
        for depth in samples(rng, max(nearest, 0), d1, 4):
            if depth <= 0:
                continue
            for u in samples(rng, max(u0, -depth), min(u1, depth), 3):
                for v in samples(rng, max(v0, -depth), min(v1, depth), 3):
                    x = config.ox + exact_bin(u, depth, scale)
                    y = config.oy + exact_bin(v, depth, scale)
                    if x > bm.ATLAS_LAST or y > bm.ATLAS_LAST:
                        continue
                    self.assertIsNotNone(rectangle, (box, face))
                    self.assertTrue(rectangle.x0 <= x <= rectangle.x1, (box, face, u, depth))
                    self.assertTrue(rectangle.y0 <= y <= rectangle.y1, (box, face, v, depth))
                    checked += 1
        return checked

    def test_random_boxes(self):
        rng = random.Random(7)
        checked = 0
        for _ in range(1500):
            box = self.random_box(rng)
            for face in range(6):
                config = bm.Face(rng.randint(0, 31), rng.randint(0, 31), rng.randint(0, 5))
                checked += self.check_face(rng, box, face, config)
        self.assertGreater(checked, 50000)

    def test_projection_invariants(self):
        rng = random.Random(8)
        for _ in range(5000):
            box = self.random_box(rng)
            for face in range(6):
                if not bm.is_touched(box, face):
                    continue
                bounds = bm.project(box, face)
                self.assertTrue(1 <= bounds.near <= bounds.far <= FULL)
                self.assertLessEqual(bounds.pu0, bounds.pu1)
                self.assertLessEqual(bounds.pv0, bounds.pv1)
                self.assertGreaterEqual(Fraction(bounds.near_reciprocal, 1 << (10 + bounds.near_exponent)),
                                        Fraction(1, bounds.near))
                self.assertLessEqual(Fraction(bounds.far_reciprocal, 1 << (10 + bounds.far_exponent)),
                                     Fraction(1, bounds.far))


# -----------------------------------------------------------------------------
# Generated cases
# -----------------------------------------------------------------------------

class CaseTest(unittest.TestCase):

    @classmethod
    def setUpClass(cls):
        cls.cases = {case.name: case for case in gen_cases.all_cases()}
        cls.files = {name: gen_cases.case_files(case) for name, case in cls.cases.items()}

    def read_case(self, name):
        folder = os.path.join(gen_cases.ROOT, "tests", "cases", name)
        files = {}
        for file_name in sorted(os.listdir(folder)):
            with open(os.path.join(folder, file_name)) as handle:
                files[file_name] = handle.read().splitlines()
        return files

    def test_committed_cases_current(self):
        for name, files in self.files.items():
            self.assertEqual(self.read_case(name), files, name)

    def test_files_decode(self):
        for name, files in self.files.items():
            words = [int(line, 16) for line in files["lights.hex"]]
            lights = [bm.Light.from_registers(words[10 * number:10 * number + 10])
                      for number in range(bm.LIGHT_COUNT)]
            limits = [int(line, 16) for line in files.get("limits.hex", files["lights.hex"][80:])]
            primitives = [bm.Primitive.unpack(int(line, 16)) for line in files["prims.hex"]]
            model = bm.run(lights, primitives, limits)
            expect = [int(line, 16) for line in files["expect.hex"]]
            found = [frame.number << 40 | index << 30 | entry.word
                     for frame in model.ended_frames()
                     for index in sorted(frame.lists)
                     for entry in frame.lists[index]]
            self.assertEqual(found, expect, name)

    def test_names(self):
        names = {"geometry", "workload", "throughput", "tile_rate_f2", "tile_rate_f3",
                 "tile_rate_f4", "latency", "eof", "overflow", "manyface", "random1",
                 "random2", "frame_reuse", "same_bin"}
        self.assertTrue(names <= set(self.cases))

    def test_deterministic(self):
        again = gen_cases.workload_case()
        self.assertEqual(again.primitives, self.cases["workload"].primitives)
        again = gen_cases.random_case("random1", seed=101, count=600, frames=3)
        self.assertEqual(gen_cases.case_files(again), self.files["random1"])

    def test_file_format(self):
        for files in self.files.values():
            self.assertEqual(len(files["lights.hex"]), 81)
            self.assertTrue(all(len(line) == 60 for line in files["prims.hex"]))
            self.assertTrue(all(len(line) == 12 for line in files["expect.hex"]))
            meta = [int(line, 16) for line in files["meta.hex"]]
            self.assertEqual(meta[0], len(files["prims.hex"]))
            self.assertEqual(meta[1], len(files["expect.hex"]))
            self.assertEqual(len(files["marks.hex"]), meta[0])
            expect = [int(line, 16) for line in files["expect.hex"]]
            keys = [value >> 30 for value in expect]
            self.assertEqual(keys, sorted(keys))
            self.assertTrue(all(value >> 40 < meta[2] for value in expect))
            counts = {}
            for key in keys:
                counts[key] = counts.get(key, 0) + 1
            self.assertEqual(meta[3], sum(-(-count // 4) for count in counts.values()))

    def test_workload(self):
        case = self.cases["workload"]
        self.assertTrue(1500 <= len(case.primitives) <= 2000)
        banks = []
        for primitive in case.primitives:
            self.assertTrue(all(len(faces) == 3 for faces in gen_cases.touched_faces(case.lights, primitive)))
            masks = bm.primitive_masks(case.lights, primitive)
            self.assertEqual(sorted(index & 1 for index in masks), [0, 1])
            banks.append({bm.bin_bank(index) for index in masks})
        for first, second in zip(banks, banks[1:]):
            self.assertEqual(first | second, {0, 1, 2, 3})

    def test_throughput(self):
        case = self.cases["throughput"]
        self.assertGreaterEqual(len(case.primitives), 1000)
        for primitive in case.primitives:
            masks = bm.primitive_masks(case.lights, primitive)
            self.assertEqual(sorted(bm.bin_bank(index) for index in masks), [0, 1, 2, 3])

    def test_tile_rate(self):
        for faces in (2, 3, 4):
            case = self.cases[f"tile_rate_f{faces}"]
            self.assertEqual(case.face_units, faces)
            banks = []
            for primitive in case.primitives:
                touched = gen_cases.touched_faces(case.lights, primitive)
                self.assertTrue(all(len(light_faces) == faces for light_faces in touched))
                masks = bm.primitive_masks(case.lights, primitive)
                self.assertEqual(len(masks), 1)
                banks.append(bm.bin_bank(next(iter(masks))))
            self.assertTrue(all(first != second for first, second in zip(banks, banks[1:])))

    def test_latency(self):
        case = self.cases["latency"]
        model = bm.BinnerModel(case.lights)
        measured_faces = []
        for primitive, measured in zip(case.primitives, case.measured):
            before = model.frame.chunk_count()
            model.accept(primitive)
            if measured:
                self.assertEqual(model.frame.chunk_count(), before + 1)
                touched = gen_cases.touched_faces(case.lights, primitive)
                measured_faces.append(len(touched[0]))
        self.assertEqual(sorted(set(measured_faces)), [1, 2, 3, 4, 5, 6])

    def test_pool_cases(self):
        overflow = self.cases["overflow"].model().ended_frames()
        self.assertEqual(overflow[0].limit, 8)
        self.assertGreater(overflow[0].chunk_count(), 8 * 4)
        self.assertLess(overflow[1].chunk_count(), overflow[1].limit - 4)
        reuse = self.cases["frame_reuse"].model().ended_frames()
        self.assertTrue(90 <= reuse[0].chunk_count() <= reuse[0].limit - 4)
        self.assertEqual(reuse[1].limit, 64)
        self.assertGreater(reuse[1].chunk_count(), 104)

    def test_eof(self):
        frames = self.cases["eof"].model().ended_frames()
        self.assertGreaterEqual(len(frames), 5)
        self.assertIn(0, [frame.entry_count() for frame in frames])
        self.assertIn(1, [frame.primitives for frame in frames])
        spreads = []
        for frame in frames:
            open_bins = [0] * 4
            for index, entries in frame.lists.items():
                if len(entries) % 4:
                    open_bins[bm.bin_bank(index)] += 1
            spreads.append(max(open_bins) - min(open_bins))
        self.assertGreater(max(spreads), 100)

    def test_manyface(self):
        case = self.cases["manyface"]
        counts = set()
        for primitive in case.primitives:
            counts.update(len(faces) for faces in gen_cases.touched_faces(case.lights, primitive))
        self.assertTrue({1, 5, 6} <= counts)


class PoolCaseTest(unittest.TestCase):
    """The pool cases of tests/pool_cases, which the overflow run also plays."""

    @classmethod
    def setUpClass(cls):
        cls.cases = {case.name: case for case in gen_cases.pool_cases()}

    def test_committed_cases_current(self):
        for name, case in self.cases.items():
            folder = os.path.join(gen_cases.ROOT, "tests", "pool_cases", name)
            files = {}
            for file_name in sorted(os.listdir(folder)):
                with open(os.path.join(folder, file_name)) as handle:
                    files[file_name] = handle.read().splitlines()
            self.assertEqual(files, gen_cases.case_files(case), name)

    def test_names(self):
        self.assertEqual(set(self.cases), {"overflow", "frame_reuse"})

    def test_one_bin_per_frame(self):
        # All chunks of a frame in one bin, so the other three banks keep
        # their held indices and the discards reach the Interface's bound
        for case in self.cases.values():
            for frame in case.model().ended_frames():
                self.assertEqual(len(frame.lists), 1)
                self.assertGreater(frame.chunk_count(), frame.limit - 3)

    def test_limits(self):
        # Limits of 4 to 7 at a frame start, and the count of indices left
        # passing 4 within frames of every bank
        frames = [frame for case in self.cases.values() for frame in case.model().ended_frames()]
        self.assertEqual(sorted({frame.limit for frame in frames}), list(range(4, 13)))
        banks = {bm.bin_bank(index) for frame in frames if frame.limit >= 8 for index in frame.lists}
        self.assertEqual(banks, {0, 1, 2, 3})
        starts = {frame.limit for frame in frames for index in frame.lists if bm.bin_bank(index) == 3}
        self.assertTrue({4, 5, 6, 7} <= starts)


if __name__ == "__main__":
    unittest.main()
