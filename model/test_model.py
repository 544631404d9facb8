import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import waiuku_model as wm  # noqa: E402


def unit_pose(**settings):
    options = dict(origin=(0, 0, 0), max_residual=0xFFFFF, lever_limit=0xFFFFFF, j_shift=0)
    options.update(settings)
    return wm.Pose([[65536, 0, 0], [0, 65536, 0], [0, 0, 65536]], [0, 0, 0], **options)


def flat_brick(distance, weight=5):
    return {(x, y, z): wm.make_voxel(distance(x, y, z), weight)
            for x in range(8) for y in range(8) for z in range(8)}


def filled_pool(slot, voxels):
    pool = wm.BrickPool()
    for beat in wm.fill_packet(slot, voxels):
        assert not pool.accept(beat)
    return pool


class Transform(unittest.TestCase):
    def test_worked_point(self):
        # R = 1.5 on x, 0.25 of y into x, T = 2 voxels; x = 3, y = 4 gives 7.5 voxels
        pose = wm.Pose([[98304, 16384, 0], [0, 65536, 0], [0, 0, 65536]], [131072, 0, -65536],
                       origin=(256, 0, 0))
        moved = wm.transform(pose, 3, 4, -2)
        self.assertEqual(moved.voxel, [1920, 1024, -768])
        self.assertEqual(moved.index, [7, 4, -3])
        self.assertEqual(moved.fraction, [128, 0, 0])
        self.assertEqual(moved.lever, [1664, 1024, -768])

    def test_shift_rounds_down(self):
        # s = -1 gives v = -1 and index -1 with fraction 255
        pose = wm.Pose([[1, 0, 0], [0, 1, 0], [0, 0, 1]], [-1, 0, 0])
        moved = wm.transform(pose, 0, 0, 0)
        self.assertEqual(moved.voxel[0], -1)
        self.assertEqual(moved.index[0], -1)
        self.assertEqual(moved.fraction[0], 255)

    def test_range_limits(self):
        for translation, error in ((8388351 * 256, False), (8388352 * 256, True),
                                   (-8388608 * 256, False), (-8388609 * 256, True)):
            if not -(1 << 31) <= translation < (1 << 31):
                continue
            pose = wm.Pose([[0] * 3] * 3, [translation, 0, 0])
            self.assertEqual(wm.transform(pose, 0, 0, 0).range_error, error, translation)
        # the top voxel of the range, 8388351 = 32766 * 256 + 255
        top = wm.transform(wm.Pose([[0] * 3] * 3, [8388351 * 256 + 255, 0, 0]), 0, 0, 0)
        self.assertEqual((top.index[0], top.fraction[0]), (32766, 255))

    def test_lever_limit(self):
        pose = unit_pose(origin=(0, 0, 0), lever_limit=512)
        self.assertFalse(wm.transform(pose, 2, 0, 0).lever_reject)
        self.assertTrue(wm.transform(pose, 3, 0, 0).lever_reject)
        self.assertTrue(wm.transform(pose, 0, -3, 0).lever_reject)
        # a range error takes precedence over the lever arm
        far = wm.Pose([[0] * 3] * 3, [(1 << 31) - 1, 0, 0], lever_limit=0)
        self.assertTrue(wm.transform(far, 0, 0, 0).range_error)
        self.assertFalse(wm.transform(far, 0, 0, 0).lever_reject)


class Bricks(unittest.TestCase):
    def test_key_and_hash(self):
        key = wm.brick_key(-1, 8, 17)
        self.assertEqual(key, (2 << 26) | (1 << 13) | 0x1FFF)
        # bytes 0xff, 0x3f, 0x00, 0x08, 0x00 fold to 0xc8
        self.assertEqual(wm.directory_hash(key), 0xFF ^ 0x3F ^ 0x00 ^ 0x08 ^ 0x00)
        self.assertEqual(wm.brick_origin(key), (-8, 8, 16))

    def test_corner_bricks_order(self):
        self.assertEqual(len(wm.corner_bricks((3, 3, 3))), 1)
        self.assertEqual(len(wm.corner_bricks((7, 3, 3))), 2)
        self.assertEqual(len(wm.corner_bricks((7, 7, 3))), 4)
        keys = wm.corner_bricks((-1, -1, -1))
        self.assertEqual(len(keys), 8)
        # corner k = a + 2b + 4c, so the order is x first, then y, then z
        self.assertEqual(keys[0], wm.brick_key(-1, -1, -1))
        self.assertEqual(keys[1], wm.brick_key(0, -1, -1))
        self.assertEqual(keys[2], wm.brick_key(-1, 0, -1))
        self.assertEqual(keys[4], wm.brick_key(-1, -1, 0))

    def test_voxel_location(self):
        self.assertEqual(wm.voxel_location(3, 5, 6, 3), (5, 3 * 8 + 3, 6))
        self.assertEqual(wm.voxel_location(0, 0, 0, 0), (0, 0, 0))
        # the eight corners of any point lie in eight different banks
        for base in ((0, 0, 0), (7, 7, 7), (3, 6, 1), (6, 1, 7)):
            banks = set()
            for corner in range(8):
                x, y, z = (base[0] + (corner & 1)) & 7, (base[1] + (corner >> 1 & 1)) & 7, \
                          (base[2] + (corner >> 2)) & 7
                banks.add(wm.voxel_location(0, x, y, z)[0])
            self.assertEqual(len(banks), 8)


class Directory(unittest.TestCase):
    def setUp(self):
        self.key = wm.brick_key(16, 24, 32)
        self.head = wm.directory_hash(self.key)
        self.directory = wm.Directory()

    def test_found_at_depth_three(self):
        self.directory.write(0, self.head, wm.directory_entry(1, 0, 7, last=False))
        self.directory.write(1, 7, wm.directory_entry(2, 0, 9, last=False))
        self.directory.write(1, 9, wm.directory_entry(self.key, 12, 0, last=True))
        self.assertEqual(self.directory.walk(self.key, 16), (True, 12, False, 3))
        self.assertEqual(self.directory.walk(self.key, 3), (True, 12, False, 3))
        self.assertEqual(self.directory.walk(self.key, 2), (False, 0, True, 2))

    def test_limit_zero_counts_as_one(self):
        self.directory.write(0, self.head, wm.directory_entry(1, 0, 7, last=False))
        self.assertEqual(self.directory.walk(self.key, 0), (False, 0, True, 1))
        self.assertEqual(self.directory.walk(self.key, 1), (False, 0, True, 1))

    def test_last_and_invalid_end_without_error(self):
        self.directory.write(0, self.head, wm.directory_entry(1, 0, 7, last=True))
        self.assertEqual(self.directory.walk(self.key, 1), (False, 0, False, 1))
        self.directory.write(0, self.head, wm.directory_entry(self.key, 4, 7, last=False,
                                                              valid=False))
        self.assertEqual(self.directory.walk(self.key, 16), (False, 0, False, 1))

    def test_loop_ends_by_limit(self):
        self.directory.write(0, self.head, wm.directory_entry(1, 0, 3, last=False))
        self.directory.write(1, 3, wm.directory_entry(2, 0, 4, last=False))
        self.directory.write(1, 4, wm.directory_entry(3, 0, 3, last=False))
        self.assertEqual(self.directory.walk(self.key, 255), (False, 0, True, 255))


class Fill(unittest.TestCase):
    def test_header(self):
        self.assertTrue(wm.is_header(wm.header_beat(17)))
        self.assertFalse(wm.is_header(wm.header_beat(17, spare=1)))
        self.assertFalse(wm.is_header(wm.header_beat(17) ^ (1 << 127)))

    def test_misframed_beats_are_dropped(self):
        pool = wm.BrickPool()
        self.assertTrue(pool.accept(5))
        self.assertTrue(pool.accept(wm.header_beat(2, spare=4)))
        self.assertFalse(pool.accept(wm.header_beat(2)))
        # a header copy inside a packet is data
        self.assertFalse(pool.accept(wm.header_beat(9)))
        self.assertEqual(pool.banks[0][2 * 8], wm.header_beat(9))
        for j in range(1, 64):
            self.assertFalse(pool.accept(j))
        self.assertEqual(pool.banks[7][2 * 8 + 7], 63)
        self.assertTrue(pool.accept(64))
        self.assertEqual(pool.dropped, 3)

    def test_packet_lays_out_a_brick(self):
        voxels = flat_brick(lambda x, y, z: x + 10 * y - 100 * z)
        pool = filled_pool(6, voxels)
        for x, y, z in ((0, 0, 0), (5, 6, 3), (7, 7, 7), (2, 1, 4)):
            self.assertEqual(pool.voxel(6, x, y, z), voxels[(x, y, z)])


class Interpolation(unittest.TestCase):
    def test_constant_field(self):
        distance = [[[300, 300], [300, 300]], [[300, 300], [300, 300]]]
        self.assertEqual(wm.interpolate((77, 13, 200), distance), (300 * 256, 0, 0, 0))

    def test_ramp_in_x(self):
        # D = 10 + 4a: d = (10 + 4 * 64 / 256) * 256 = 2816 at f = 64, gx = 4 * 256
        distance = [[[10, 10], [10, 10]], [[14, 14], [14, 14]]]
        self.assertEqual(wm.interpolate((64, 0, 0), distance), (2816, 1024, 0, 0))

    def test_negative_rounding(self):
        # one corner at -1: d = -(156 * 256 * 100) / 65536 = -60.9, which rounds to -61;
        # gx = 256 * 100 / 256 = 100, gy = 156 * 100 / 256 = 60.9 to 60, gz = -156
        distance = [[[0, -1], [0, 0]], [[0, 0], [0, 0]]]
        self.assertEqual(wm.interpolate((100, 0, 100), distance), (-61, 100, 60, -156))


class Jacobian(unittest.TestCase):
    def test_worked_products(self):
        # l = (2, 0, 0) voxels, g = (0, 0, 256): e = (0, -512, 0, 0, 0, 256, 100)
        products, overflow, jac, q = wm.jacobian_products((512, 0, 0), (0, 0, 256), 100, 0)
        self.assertEqual(jac, [0, -512, 0, 0, 0, 256])
        self.assertEqual(q, 100)
        self.assertFalse(overflow)
        self.assertEqual(len(products), 28)
        self.assertEqual(products[6], 512 * 512)          # (1,1)
        self.assertEqual(products[10], -512 * 256)        # (1,5)
        self.assertEqual(products[20], 256 * 256)         # (5,5)
        self.assertEqual(products[22], -512 * 100)        # J1 * q
        self.assertEqual(products[27], 100 * 100)

    def test_shift_and_clamp(self):
        _, overflow, jac, q = wm.jacobian_products((0, 0, 0), (-1, 3, 0), -1, 1)
        self.assertEqual(jac[3:], [-1, 1, 0])
        self.assertEqual(q, -1)
        self.assertFalse(overflow)
        _, overflow, jac, q = wm.jacobian_products((1 << 23, 0, 0), (0, 1 << 20, 0), 0, 0)
        self.assertEqual(jac[2], wm.J_LIMIT)
        self.assertTrue(overflow)
        _, overflow, jac, _ = wm.jacobian_products((1 << 23, 0, 0), (0, 1 << 20, 0), 0, 21)
        self.assertEqual(jac[2], (1 << 35) >> 21)
        self.assertFalse(overflow)
        _, overflow, jac, _ = wm.jacobian_products((0, 0, 0), (-(1 << 21) + 1, 0, 0), 0, 0)
        self.assertEqual(jac[3], -wm.J_LIMIT)
        self.assertFalse(overflow)


class Totals(unittest.TestCase):
    def accepted(self, products, overflow=False):
        outcome = wm.Outcome()
        outcome.accepted = True
        outcome.products = products
        outcome.overflow_flag = overflow
        return outcome

    def test_saturation_is_ordered(self):
        totals = wm.PassTotals()
        totals.totals[0] = wm.TOTAL_MAX - 5
        totals.add(self.accepted([10] + [0] * 27))
        self.assertEqual(totals.totals[0], wm.TOTAL_MAX)
        self.assertTrue(totals.overflow_flag)
        totals.add(self.accepted([-10] + [0] * 27))
        self.assertEqual(totals.totals[0], wm.TOTAL_MAX - 10)
        totals.totals[1] = wm.TOTAL_MIN + 1
        totals.add(self.accepted([0, -2] + [0] * 26))
        self.assertEqual(totals.totals[1], wm.TOTAL_MIN)

    def test_inlier_limit(self):
        totals = wm.PassTotals()
        totals.accepted = wm.INLIER_LIMIT - 1
        totals.add(self.accepted([0] * 28))
        self.assertFalse(totals.overflow_flag)
        totals.add(self.accepted([0] * 28))
        self.assertTrue(totals.overflow_flag)

    def test_result_beats(self):
        totals = wm.PassTotals()
        totals.add(self.accepted(list(range(-14, 14))))
        rejected = wm.Outcome()
        rejected.range_flag = True
        totals.add(rejected)
        beats = totals.beats(0x1234, 5)
        self.assertEqual(beats[0], (-14) & wm.MASK64)
        self.assertEqual(beats[27], 13)
        self.assertEqual(beats[28], (1 << 32) | 1)
        self.assertEqual(beats[29], (0x1234 << 48) | (5 << 16) | 0b100)


class WholePoint(unittest.TestCase):
    def test_point_through_every_stage(self):
        # plane D = 64 * (z - 4) in brick (0, 0, 0); the point sits half a voxel above it
        key = wm.brick_key(0, 0, 0)
        voxels = flat_brick(lambda x, y, z: 64 * (z - 4))
        pool = filled_pool(9, voxels)
        directory = wm.Directory()
        directory.write(0, wm.directory_hash(key), wm.directory_entry(key, 9))
        pose = wm.Pose([[256, 0, 0], [0, 256, 0], [0, 0, 256]], [0, 0, 0],
                       origin=(512, 512, 1024), max_residual=0xFFFFF, lever_limit=0xFFFFFF)
        outcome = wm.point_outcome(pose, directory, pool, 16, wm.make_point(768, 512, 1152))
        # d = 64 * 0.5 * 256 = 8192, g = (0, 0, 64 * 256), lever = (256, 0, 128)
        self.assertTrue(outcome.accepted)
        self.assertEqual(outcome.residual, 8192)
        self.assertEqual(outcome.gradient, (0, 0, 16384))
        self.assertEqual(outcome.jacobian, [0, -16384, 0, 0, 0, 16384])
        self.assertEqual(outcome.q, 8192)
        # rejected once the residual limit is one below
        tight = wm.Pose(pose.rotation, pose.translation, pose.origin, 8191, 0xFFFFFF, 0)
        self.assertFalse(wm.point_outcome(tight, directory, pool, 16,
                                          wm.make_point(768, 512, 1152)).accepted)

    def test_zero_weight_rejects(self):
        key = wm.brick_key(0, 0, 0)
        voxels = flat_brick(lambda x, y, z: 0)
        voxels[(3, 3, 4)] = wm.make_voxel(0, 0)
        pool = filled_pool(1, voxels)
        directory = wm.Directory()
        directory.write(0, wm.directory_hash(key), wm.directory_entry(key, 1))
        pose = wm.Pose([[256, 0, 0], [0, 256, 0], [0, 0, 256]], [0, 0, 0])
        self.assertEqual(wm.point_outcome(pose, directory, pool, 16,
                                          wm.make_point(800, 800, 1000)).reason, "weight")
        self.assertEqual(wm.point_outcome(pose, directory, pool, 16,
                                          wm.make_point(300, 300, 300)).reason, "accepted")

    def test_missing_brick_stops_the_look_up(self):
        key = wm.brick_key(0, 0, 0)
        directory = wm.Directory()
        directory.write(0, wm.directory_hash(key), wm.directory_entry(key, 1))
        other = wm.brick_key(8, 0, 0)
        directory.write(0, wm.directory_hash(other), wm.directory_entry(0, 0, valid=False))
        pool = filled_pool(1, flat_brick(lambda x, y, z: 0))
        pose = wm.Pose([[256, 0, 0], [0, 256, 0], [0, 0, 256]], [0, 0, 0])
        outcome = wm.point_outcome(pose, directory, pool, 16, wm.make_point(7 * 256 + 5, 256, 256))
        self.assertEqual(outcome.reason, "missing")
        self.assertEqual(outcome.bricks, [key, other])

    def test_limit_change_inside_a_pass(self):
        # the brick is third in its chain; the second point walks again under a limit of 2
        key = wm.brick_key(0, 0, 0)
        directory = wm.Directory()
        directory.write(0, wm.directory_hash(key), wm.directory_entry(1, 0, 7, last=False))
        directory.write(1, 7, wm.directory_entry(2, 0, 9, last=False))
        directory.write(1, 9, wm.directory_entry(key, 1))
        pool = filled_pool(1, flat_brick(lambda x, y, z: 0))
        pose = wm.Pose([[256, 0, 0], [0, 256, 0], [0, 0, 256]], [0, 0, 0],
                       max_residual=0xFFFFF, lever_limit=0xFFFFFF)
        points = [wm.make_point(300, 300, 300), wm.make_point(400, 400, 400, last=True)]
        _, totals = wm.pass_result(pose, directory, pool, [16, 2], points, 0)
        self.assertEqual((totals.accepted, totals.rejected, totals.walk_errors), (1, 1, 1))
        _, totals = wm.pass_result(pose, directory, pool, 16, points, 0)
        self.assertEqual((totals.accepted, totals.walk_errors), (2, 0))


if __name__ == "__main__":
    unittest.main()
