#!/usr/bin/env python3
# Helsingor-WRP reference model checks

import os
import random
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import wrp_model as model


class CoordinateTest(unittest.TestCase):
    def test_cell_setup_level(self):
        # 10.0 to 82.0 texels over one cell
        start, step = model.cell_setup([160, 1312], [160, 1312], 0, 0)
        self.assertEqual(start, 20480)
        self.assertEqual(step, 2047)

    def test_cell_setup_line_8(self):
        start, step = model.cell_setup([160, 1312], [416, 1568], 8, 0)
        self.assertEqual(start, 36864)
        self.assertEqual(step, 2047)

    def test_negative_step_floors(self):
        _, step = model.cell_setup([1312, 160], [1312, 160], 0, 0)
        self.assertEqual(step, -2048)

    def test_last_pixel_of_cell(self):
        accumulators = model.line_accumulators([160, 1312], [160, 1312], 0)
        self.assertEqual(len(accumulators), 72)
        self.assertEqual(accumulators[71], 165817)
        self.assertEqual(model.split(accumulators[71]), (80, 61))

    def test_split_and_clamp(self):
        self.assertEqual(model.split(-1), (0, 0))
        self.assertEqual(model.split(4095 << 11), (4094, 63))
        self.assertEqual(model.split((4094 << 11) + 32), (4094, 1))
        self.assertEqual(model.split((5 << 11) + 64), (5, 2))

    def test_wrap(self):
        self.assertEqual(model.wrap(1 << 23, 24), -(1 << 23))
        self.assertEqual(model.wrap((1 << 24) + 5, 24), 5)

    def test_identity_mesh_lags(self):
        mesh = model.uniform_band(model.identity_position, 0, 144)
        coordinates = model.line_coordinates(mesh, 0)
        self.assertEqual(coordinates[0][71][:2], (70, 61))
        self.assertEqual(coordinates[1][72][:2], (72, 0))


class FilterTest(unittest.TestCase):
    def test_bilinear(self):
        self.assertEqual(model.bilinear(10, 20, 30, 40, 32, 16), 80)
        self.assertEqual(model.bilinear(255, 255, 255, 255, 0, 0), 1020)
        self.assertEqual(model.bilinear(0, 255, 0, 255, 63, 0), 1004)

    def test_pixel_packing(self):
        self.assertEqual(model.pack_pixel(1, 2, 3), 1 | 2 << 10 | 3 << 20)


class CacheTest(unittest.TestCase):
    def test_bank_keys(self):
        keys = model.bank_keys(13, 7)
        self.assertEqual(keys, [(1, 1, 0, 3), (1, 1, 0, 2), (1, 0, 1, 7), (1, 0, 1, 6)])
        self.assertEqual(model.crossbar_banks(13, 7), [(1, 1), (0, 1), (1, 0), (0, 0)])

    def test_fill_lane(self):
        eye = model.EyeBuffer(0x1000, 16)
        beat = eye.beat(eye.beat_address(1, 0, 1, 0))
        word = model.fill_word(beat, 1, 1)
        self.assertEqual((word >> 48) & 0xFF, model.texel_pattern(13, 7, 0))

    def test_keys_read_the_footprint(self):
        eye = model.EyeBuffer(0x1000, 64)
        generator = random.Random(7)
        for _ in range(200):
            u0 = generator.randrange(0, 500)
            v0 = generator.randrange(0, 500)
            color = generator.randrange(3)
            words = {}
            for bank, (tile_x, tile_y, half, lane) in enumerate(model.bank_keys(u0, v0)):
                px, py = bank & 1, bank >> 1
                beat = eye.beat(eye.beat_address(tile_x, tile_y, half, color))
                words[(px, py)] = (model.fill_word(beat, px, py) >> (8 * lane)) & 0xFF
            texels = [words[bank] for bank in model.crossbar_banks(u0, v0)]
            expected = [eye.texel(u0, v0, color), eye.texel(u0 + 1, v0, color),
                        eye.texel(u0, v0 + 1, color), eye.texel(u0 + 1, v0 + 1, color)]
            self.assertEqual(texels, expected)

    def test_eye_beat(self):
        eye = model.EyeBuffer(0x20, 40)
        address = eye.beat_address(3, 2, 1, 2)
        self.assertEqual(address, (0x20 << 8) + (2 * 40 + 3) * 256 + 96 + 64)
        beat = eye.beat(address)
        self.assertEqual(beat[8 * 3 + 5], model.texel_pattern(29, 23, 2))


class MeshTest(unittest.TestCase):
    def test_weights(self):
        meshes, weights = model.select_meshes(13, 22, 2, 2)
        self.assertEqual(meshes, [0, 1, 2, 3])
        self.assertEqual(weights, [190, 130, 418, 286])
        self.assertEqual(model.blend_value([1000, 2000, 3000, 4000], weights), 2781)

    def test_pupil_clamp(self):
        meshes, weights = model.select_meshes(40, 0, 2, 2)
        self.assertEqual(meshes, [0, 1, 2, 3])
        self.assertEqual(weights, [32, 992, 0, 0])
        meshes, _ = model.select_meshes(70, 10, 3, 2)
        self.assertEqual(meshes, [1, 2, 4, 5])

    def test_pose_correct(self):
        pose = {"off_u": 52, "off_v": -24, "rot": 66}
        self.assertEqual(model.pose_correct(20032, 17632, pose, 18432, 18432), (20086, 17611))
        pose = {"off_u": -100, "off_v": 0, "rot": 0}
        self.assertEqual(model.pose_correct(10, 10, pose, 0, 0), (0, 10))

    def test_band_mesh_word(self):
        top = [[[1], [2]], [[3], [4]], [[5], [6]]]
        bottom = [[[7], [8]], [[9], [10]], [[11], [12]]]
        word = model.BandMesh(top, bottom).words()[0]
        for j in range(12):
            self.assertEqual((word >> (16 * j)) & 0xFFFF, j + 1)
        self.assertEqual(word >> 192, 0)

    def test_mesh_record(self):
        record = model.mesh_record([(1, 2, 3, 4, 5, 6), (0x1234, 0, 0, 0, 0, 0xABCD)])
        self.assertEqual(record[0:2], bytes([1, 0]))
        self.assertEqual(record[12:14], bytes([0x34, 0x12]))
        self.assertEqual(record[22:24], bytes([0xCD, 0xAB]))


class PoseTest(unittest.TestCase):
    def sample(self, **fields):
        sample = {name: 0 for name, _, _, _ in model.POSE_FIELDS}
        sample.update(fields)
        return sample

    def test_extrapolate(self):
        result = model.extrapolate(self.sample(off_u=100, off_u_rate=64, age=10), 1188, 500, 100000)
        self.assertEqual(result["off_u"], 127)
        result = model.extrapolate(self.sample(off_u=100, off_u_rate=-64, age=10), 1188, 500, 100000)
        self.assertEqual(result["off_u"], 72)

    def test_extrapolate_saturates(self):
        result = model.extrapolate(self.sample(off_u_rate=2047, age=65535), 1188, 0, 0)
        self.assertEqual(result["off_u"], 8187)
        result = model.extrapolate(self.sample(off_u=32000, off_u_rate=2047, age=65535), 1188, 0, 0)
        self.assertEqual(result["off_u"], 32767)
        result = model.extrapolate(self.sample(pupil_x=250, pupil_x_rate=31, age=65535), 1188, 0, 0)
        self.assertEqual(result["pupil_x"], 255)

    def test_fields(self):
        self.assertEqual(model.pack_pose(self.sample(pupil_x=0xFF)), 0xFF << 100)
        self.assertEqual(model.pack_pose(self.sample(pupil_y_rate=-1)), 0x3F << 122)
        word = model.pack_pose(self.sample(age=5, off_v=-24, rot_rate=-3, pupil_y=22))
        self.assertEqual(model.unpack_pose(word)["off_v"], -24)
        self.assertEqual(model.unpack_pose(word)["rot_rate"], -3)
        self.assertEqual(model.unpack_pose(word)["pupil_y"], 22)


class LinkTest(unittest.TestCase):
    def test_lane_word(self):
        self.assertEqual(model.lane_word(0x3FF, 1), 0x7FF)
        self.assertEqual(model.lane_unit_intervals(0x7FF), (0x1F, 0x3F))
        self.assertEqual(model.lane_word(0x155, 0), 0x155)
        self.assertEqual(model.lane_unit_intervals(0x155), (0x05, 0x15))
        self.assertEqual(model.lane_word(0x154, 0), 0x954)
        self.assertEqual(model.lane_unit_intervals(0x954), (0x25, 0x14))

    def test_idle_word(self):
        self.assertEqual(model.lane_word(0, 0), 0x800)
        self.assertEqual(model.lane_unit_intervals(0x800), (0x20, 0x00))

    def test_lane_parity_odd(self):
        for sync in (0, 1):
            for value in range(1024):
                self.assertEqual(bin(model.lane_word(value, sync)).count("1") % 2, 1)

    def test_line_checksum(self):
        self.assertEqual(model.line_checksum([1, 2, 3]), 10 << 32 | 6)


class WalkerTest(unittest.TestCase):
    def test_span_halves(self):
        footprint = [(13, 20, 7, 7), (13, 20, 7, 7), (40, 47, 2, 2)]
        expected = [
            ((1, 0), [(1, 0), (1, 1)]),
            ((1, 1), [(0, 0), (0, 1)]),
            ((2, 0), [(1, 0), (1, 1)]),
            ((2, 1), [(0, 0), (0, 1)]),
            ((5, 0), [(0, 2)]),
            ((6, 0), [(0, 2)]),
        ]
        self.assertEqual(model.span_halves(footprint), expected)
        table = model.TagTable(64)
        self.assertEqual(len(table.walk_span(0, expected)), 10)
        self.assertEqual(len(table.walk_span(1, expected)), 0)

    def test_release_and_budget(self):
        table = model.TagTable(8)
        for span in range(5):
            tiles = [((2 * span, 0), [(0, 0)]), ((2 * span + 1, 0), [(0, 0)])]
            self.assertEqual(len(table.walk_span(span, tiles)), 2)
        self.assertNotIn((0, 0), table.resident)
        with self.assertRaises(model.DeadlockError):
            table.walk_span(5, [((20, 0), [(0, 0)]), ((21, 0), [(0, 0)]), ((22, 0), [(0, 0)])])

    def test_level_band_beats(self):
        # 18 tile columns by 5 halves, each read once because 54 tiles fit
        mesh = model.uniform_band(model.identity_position, 0, 144)
        beats, most = model.band_walk(mesh, 64)
        self.assertEqual(most, 4)
        self.assertEqual(len(beats), 3 * 18 * 5)


if __name__ == "__main__":
    unittest.main(verbosity=2)
