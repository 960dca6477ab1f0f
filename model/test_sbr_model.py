"""Hand-computed checks of the reference model. Run: python3 -m unittest discover model"""

import os
import sys
import unittest

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import sbr_model as m  # noqa: E402


def settings(**changes):
    return m.replace(m.Settings(), **changes)


def beat_of(pixels):
    return m.pack_beat(pixels + [([0] * 4, [0] * 4)] * (4 - len(pixels)))


def flat_row(pixel=([1000] * 4, [62] * 4)):
    return [m.pack_beat([pixel] * 4)] * m.BEATS_PER_ROW


class PixelFunction(unittest.TestCase):
    def test_scaled_short(self):
        # 100 at a ratio of 16.0 is 1600, 3 at 1.5 is 4.5 rounded down, and the top is clamped
        self.assertEqual(m.scaled_short([100, 3, 4095, 0], 0x1000), [1600, 48, 65520, 0])
        self.assertEqual(m.scaled_short([3], 0x0180), [4])
        self.assertEqual(m.scaled_short([4095], 0xFFFF), [65535])

    def test_one_clipped_sample_rebuilt(self):
        # CLIP_LEVEL 3000: only A0 clips. V0 = max(2500 + 900 - 100, 3200) = 3300.
        # M = 3300, weight index 25, default weight 200. SS = 16 * S.
        # O0 = 3300 + floor(200 * (3200 - 3300) / 256) = 3300 - 79 = 3221
        # O1 = 2500 - 79 = 2421, O2 = 100 + floor(200 * 60 / 256) = 146, O3 = 946
        # D over A90, A180, A270 = 100 + 60 + 60 = 220, not above 256.
        result = m.repair_pixel([3200, 2500, 100, 900], [200, 150, 10, 60], settings(clip_level=3000))
        self.assertEqual(result.code, 1)
        self.assertEqual(result.samples, [3221, 2421, 146, 946])
        self.assertTrue(result.clipped)
        self.assertFalse(result.low)

    def test_rebuild_keeps_the_read_value(self):
        # A180 clipped: L3 + L1 - L0 = 2000 + 3000 - 4000 = 1000 is below what was read
        self.assertEqual(m.rebuild_sample([4000, 3000, 4095, 2000], 2), 4095)

    def test_short_fallback_and_saturation(self):
        s = settings(clip_level=4000, exposure_ratio=0x0800)
        fallback = m.repair_pixel([4095, 4095, 10, 10], [300, 200, 3999, 1], s)
        self.assertEqual(fallback.code, 2)
        self.assertEqual(fallback.samples, [2400, 1600, 31992, 8])
        saturated = m.repair_pixel([4095, 4095, 10, 10], [300, 200, 4000, 1], s)
        self.assertEqual(saturated.code, 3)
        self.assertEqual(saturated.samples, [65535] * 4)

    def test_merge_floor_toward_minus_infinity(self):
        # Weight 255 at level 31: O = 4000 + floor(255 * (0 - 4000) / 256) = 4000 - 3985 = 15
        s = settings(weights=tuple([0] * 31 + [255]))
        result = m.repair_pixel([4000, 4000, 4000, 4000], [0, 0, 0, 0], s)
        self.assertEqual(result.samples, [15] * 4)

    def test_distance_thresholds(self):
        # Ratio 1.0, D = 201 is above MOTION_LOW 200 and not above MOTION_HIGH 201
        s = settings(exposure_ratio=0x100, motion_low=200, motion_high=201)
        result = m.repair_pixel([1000, 1000, 1000, 1000], [1100, 950, 1030, 1021], s)
        self.assertTrue(result.low)
        self.assertFalse(result.high)


class Rows(unittest.TestCase):
    def test_motion_chain(self):
        # Column 39 high, 40 low only, 41 neither: motion at 39 and 40, not at 41 or 42
        s = settings(exposure_ratio=0x100, motion_low=200, motion_high=800)
        calm = ([1000] * 4, [1000] * 4)
        low = ([1000] * 4, [1100] * 4)
        high = ([1000] * 4, [1300] * 4)
        pixels = [calm] * m.COLUMNS
        pixels[39] = high
        pixels[40] = low
        pixels[42] = low
        beats = [m.pack_beat(pixels[4 * c:4 * c + 4]) for c in range(m.BEATS_PER_ROW)]
        out, _, motions = m.repair_row(beats, None, None, s)
        flags = [m.unpack_output_pixel(out[x // 4] >> (68 * (x % 4)))[3] for x in (39, 40, 41, 42)]
        self.assertEqual(flags, [1, 1, 0, 0])
        self.assertEqual(motions, 2)

    def test_bloom_window(self):
        # One clipped pixel at column 4 of the row above: columns 3, 4 and 5 bloom
        s = settings()
        above = [False] * m.COLUMNS
        above[4] = True
        out, clips, _ = m.repair_row(flat_row(), above, None, s)
        blooms = [m.unpack_output_pixel(out[x // 4] >> (68 * (x % 4)))[2] for x in range(8)]
        self.assertEqual(blooms, [0, 0, 0, 1, 1, 1, 0, 0])
        self.assertEqual(clips, 0)

    def test_clipped_pixel_is_no_victim(self):
        clipped = ([4095, 1000, 1000, 1000], [62] * 4)
        row = flat_row()
        row[0] = m.pack_beat([clipped, clipped] + [([1000] * 4, [62] * 4)] * 2)
        out, clips, _ = m.repair_row(row, None, None, settings())
        blooms = [m.unpack_output_pixel(out[0] >> (68 * lane))[2] for lane in range(4)]
        self.assertEqual(blooms, [0, 0, 1, 0])
        self.assertEqual(clips, 2)


class Framing(unittest.TestCase):
    def unit(self, rows=2):
        unit = m.Sbr()
        unit.write(m.FRAME_ROWS, rows)
        unit.write(m.CONTROL, 1)
        return unit

    def test_beats_before_start_of_frame(self):
        unit = m.Sbr()
        unit.beat(False, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.NO_SOF))
        self.assertEqual(unit.out, [])

    def test_complete_frame(self):
        unit = self.unit()
        for row in range(2):
            for c, data in enumerate(flat_row()):
                unit.beat(row == 0 and c == 0, c == 0, data)
        self.assertEqual(len(unit.out), 512)
        self.assertTrue(unit.out[0].sof and unit.out[256].sor and not unit.out[256].sof)
        self.assertEqual(unit.read(m.FRAME_COUNT), (m.OKAY, 1))
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, 0))

    def test_early_start_of_frame_on_a_partial_row(self):
        unit = self.unit(rows=3)
        for c, data in enumerate(flat_row()):
            unit.beat(c == 0, c == 0, data)
        for c, data in enumerate(flat_row()[:10]):
            unit.beat(False, c == 0, data)
        unit.beat(True, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH | m.FRAME_LENGTH))
        self.assertEqual(len(unit.out), 256)

    def test_long_row(self):
        unit = self.unit()
        for c, data in enumerate(flat_row()):
            unit.beat(c == 0, c == 0, data)
        unit.beat(False, False, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH))


    def test_beats_after_the_last_row(self):
        unit = self.unit(rows=1)
        for c, data in enumerate(flat_row()):
            unit.beat(c == 0, c == 0, data)
        unit.beat(False, False, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH))
        unit.write(m.STATUS, 7)
        unit.beat(False, False, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH))
        unit.beat(False, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH | m.FRAME_LENGTH))
        unit.write(m.STATUS, 7)
        unit.beat(False, False, 0)
        unit.beat(False, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, 0))
        self.assertEqual(len(unit.out), 256)

    def test_beats_after_a_short_row_set_nothing(self):
        unit = self.unit(rows=3)
        for c, data in enumerate(flat_row()):
            unit.beat(c == 0, c == 0, data)
        unit.beat(False, True, 0)
        unit.beat(False, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH))
        unit.write(m.STATUS, 7)
        unit.beat(False, False, 0)
        unit.beat(False, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, 0))
        self.assertEqual(len(unit.out), 256)

class Registers(unittest.TestCase):
    def test_frame_rows_range(self):
        unit = m.Sbr()
        self.assertEqual(unit.write(m.FRAME_ROWS, 0), m.SLVERR)
        self.assertEqual(unit.write(m.FRAME_ROWS, 1025), m.SLVERR)
        self.assertEqual(unit.write(m.FRAME_ROWS, 1), m.OKAY)
        self.assertEqual(unit.read(m.FRAME_ROWS), (m.OKAY, 1))

    def test_strobes_and_unlisted_bits(self):
        unit = m.Sbr()
        self.assertEqual(unit.write(m.EXPOSURE_RATIO, 0xABCD1234, strobe=0b0010), m.OKAY)
        self.assertEqual(unit.read(m.EXPOSURE_RATIO), (m.OKAY, 0x1200))
        unit.write(m.MOTION_HIGH, 0xFFFFFFFF)
        self.assertEqual(unit.read(m.MOTION_HIGH), (m.OKAY, 0x3FFFF))

    def test_errors(self):
        unit = m.Sbr()
        self.assertEqual(unit.read(0x00C), (m.SLVERR, 0))
        self.assertEqual(unit.write(m.ID, 0), m.SLVERR)
        self.assertEqual(unit.read(m.ID), (m.OKAY, 0x53425201))
        self.assertEqual(unit.read(m.weight_address(31)), (m.OKAY, 248))

    def test_commit_takes_the_settings_at_the_start_of_frame(self):
        unit = m.Sbr()
        unit.write(m.CLIP_LEVEL, 100)
        unit.write(m.CONTROL, 1)
        unit.write(m.CLIP_LEVEL, 200)
        self.assertEqual(unit.read(m.CONTROL), (m.OKAY, 1))
        unit.beat(True, True, 0)
        unit.write(m.CLIP_LEVEL, 300)
        self.assertEqual(unit.read(m.CONTROL), (m.OKAY, 0))
        self.assertEqual(unit.active.clip_level, 200)

    def test_unaligned_addresses(self):
        unit = m.Sbr()
        for address in (0x001, 0x005, 0x009, 0x011, 0x022, 0x033, 0x081, 0x0FF):
            self.assertEqual(unit.write(address, 0xFFFFFFFF), m.SLVERR)
            self.assertEqual(unit.read(address), (m.SLVERR, 0))
        self.assertEqual(unit.read(m.CONTROL), (m.OKAY, 0))
        self.assertEqual(unit.read(m.CLIP_LEVEL), (m.OKAY, 4095))

    def test_frame_rows_judged_after_strobes(self):
        # Bits above [10:0] are not part of the value: 0xFFFF0004 is 4
        unit = m.Sbr()
        self.assertEqual(unit.write(m.FRAME_ROWS, 0xFFFF0004), m.OKAY)
        self.assertEqual(unit.read(m.FRAME_ROWS), (m.OKAY, 4))
        # Byte 1 alone: 0x400 | 0x04 is 1028, out of range
        self.assertEqual(unit.write(m.FRAME_ROWS, 0x0400, strobe=0b0010), m.SLVERR)
        self.assertEqual(unit.write(m.FRAME_ROWS, 0x0000, strobe=0b0001), m.SLVERR)
        self.assertEqual(unit.write(m.FRAME_ROWS, 0xFFFF0000, strobe=0b1100), m.OKAY)
        self.assertEqual(unit.read(m.FRAME_ROWS), (m.OKAY, 4))


class Counters(unittest.TestCase):
    def test_full_frame_counts_need_21_bits(self):
        # Every pixel has one clipped long sample and D = 3 * 500 above MOTION_HIGH 10
        unit = m.Sbr()
        unit.write(m.EXPOSURE_RATIO, 0x100)
        unit.write(m.MOTION_HIGH, 10)
        unit.write(m.CONTROL, 1)
        row = flat_row(([4095, 1000, 1000, 1000], [0, 1500, 1500, 1500]))
        for r in range(1024):
            for c, data in enumerate(row):
                unit.beat(r == 0 and c == 0, c == 0, data)
        self.assertEqual(unit.read(m.CLIP_COUNT), (m.OKAY, 0x100000))
        self.assertEqual(unit.read(m.MOTION_COUNT), (m.OKAY, 0x100000))
        self.assertEqual(len(unit.out), 1024 * 256)

class TwoLanes(unittest.TestCase):
    def columns(self, beats, lanes):
        """Output pixels of a row in column order."""
        mask = (1 << m.OUT_PIXEL_BITS) - 1
        return [(beat >> (m.OUT_PIXEL_BITS * lane)) & mask for beat in beats for lane in range(lanes)]

    def test_bloom_across_beats(self):
        # Column 2 clipped in the row above: columns 1, 2 and 3 bloom, which are lane 1 of
        # beat 0 and lanes 0 and 1 of beat 1
        above = [False] * m.COLUMNS
        above[2] = True
        row = [m.pack_beat([([1000] * 4, [62] * 4)] * 2)] * 512
        out, _, _ = m.repair_row(row, above, None, settings(), lanes=2)
        self.assertEqual(len(out), 512)
        blooms = [m.unpack_output_pixel(out[x // 2] >> (68 * (x % 2)))[2] for x in range(6)]
        self.assertEqual(blooms, [0, 1, 1, 1, 0, 0])

    def test_same_frame_at_both_lane_counts(self):
        # A pixel per column that differs from its neighbours, some clipped, some moving
        pixels = []
        for x in range(m.COLUMNS):
            long = [(x * 37 + 400 * k) % 3000 + 500 for k in range(4)]
            if x % 97 == 5:
                long[x % 4] = 4095
            if x % 211 == 7:
                long = [4095, 4095, 200, 300]
            short = [value // 16 + (x % 5) * 3 for value in long]
            pixels.append((long, short))
        units = {}
        for lanes in (4, 2):
            unit = m.Sbr(lanes)
            unit.write(m.FRAME_ROWS, 3)
            unit.write(m.CLIP_LEVEL, 4000)
            unit.write(m.MOTION_LOW, 40)
            unit.write(m.CONTROL, 1)
            for row in range(3):
                shifted = pixels[5 * row:] + pixels[:5 * row]
                beats = [m.pack_beat(shifted[lanes * c:lanes * c + lanes])
                         for c in range(m.COLUMNS // lanes)]
                for c, data in enumerate(beats):
                    unit.beat(row == 0 and c == 0, c == 0, data)
            units[lanes] = unit
        four, two = units[4], units[2]
        self.assertEqual(len(four.out), 3 * 256)
        self.assertEqual(len(two.out), 3 * 512)
        self.assertEqual([b.sor for b in two.out].count(True), 3)
        self.assertTrue(two.out[0].sof and two.out[512].sor and not two.out[512].sof)
        for row in range(3):
            self.assertEqual(self.columns([b.data for b in four.out[256 * row:256 * row + 256]], 4),
                             self.columns([b.data for b in two.out[512 * row:512 * row + 512]], 2))
        for address in (m.CLIP_COUNT, m.MOTION_COUNT, m.FRAME_COUNT, m.STATUS):
            self.assertEqual(four.read(address), two.read(address))
        self.assertGreater(two.read(m.CLIP_COUNT)[1], 0)

    def test_row_length_counts_beats_of_two_pixels(self):
        unit = m.Sbr(2)
        unit.write(m.FRAME_ROWS, 2)
        unit.write(m.CONTROL, 1)
        row = [m.pack_beat([([1000] * 4, [62] * 4)] * 2)] * 512
        for c, data in enumerate(row):
            unit.beat(c == 0, c == 0, data)
        for c, data in enumerate(row[:300]):
            unit.beat(False, c == 0, data)
        unit.beat(True, True, 0)
        self.assertEqual(unit.read(m.STATUS), (m.OKAY, m.ROW_LENGTH | m.FRAME_LENGTH))
        self.assertEqual(len(unit.out), 512)


if __name__ == "__main__":
    unittest.main()
