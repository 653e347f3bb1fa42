"""Hand-worked checks of the reference model."""

import pathlib
import struct
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))

from kvc_model import (LANES, Row, Slice, dequantize, effective, join_beat, magnitude,
                       offer, quantize, split_beat)

GOLDEN = pathlib.Path(__file__).resolve().parent.parent / "tests" / "cases" / "golden.hex"

ONE = 0x3F80
HOT = [3, 40, 45, 70, 90, 100, 110, 127]


def channels(row):
    beat0, beat1 = row.beats()
    return split_beat(beat0) + split_beat(beat1)


def hot_vector():
    # Hot channel of rank r is 1.0 x 2^13 plus a mantissa that falls with r.
    values = [ONE] * 128
    for rank, channel in enumerate(HOT):
        values[channel] = 140 << 7 | 0x30 - rank
    return values


def write_vector(model, slot, values, kind=0):
    model.write(join_beat(values[:LANES]), slot, kind, 0)
    model.write(join_beat(values[LANES:]), slot, kind, 1)


class Quantization(unittest.TestCase):

    def test_ties_round_to_even(self):
        # 7.75 sets the group scale to 127, so each value is its own code before rounding.
        values = [0] * 128
        values[:10] = [0x40F8, 0x3F00, 0x3FC0, 0x4020, 0x4060, 0x4090, 0x40B0, 0x40D0,
                       0xC020, 0xBFC0]
        row = Row(values, [])
        self.assertEqual(row.scales[0], 127)
        self.assertEqual(row.codes[1:10], [0, 2, 2, 4, 4, 6, 6, -2, -2])
        self.assertEqual(channels(row)[3], 0x4000)
        self.assertEqual(channels(row)[8], 0xC000)

    def test_saturation_at_seven(self):
        # 7.5 rounds to 8 and 7.75 to 8, and both store 7.
        values = [0] * 128
        values[:4] = [0x40F0, 0x40F8, 0xC0F8, 0x4080]
        row = Row(values, [])
        self.assertEqual(row.codes[:4], [7, 7, -7, 4])
        self.assertEqual(channels(row)[:4], [0x40E0, 0x40E0, 0xC0E0, 0x4080])

    def test_scale_clamped_to_one(self):
        # The largest exponent is 2, so the scale would be 0 without the clamp.
        values = [0] * 128
        values[:5] = [0x0140, 0x00C0, 0x0080, 0x007F, 0x8000]
        values[32:34] = [0x0001, 0x8000]
        row = Row(values, [])
        self.assertEqual(row.scales[:2], [1, 1])
        self.assertEqual(row.codes[:5], [3, 2, 1, 0, 0])
        self.assertEqual(channels(row)[:5], [0x0140, 0x0100, 0x0080, 0x0000, 0x0000])
        self.assertEqual(channels(row)[32:34], [0x0000, 0x0000])

    def test_scale_252_reads_back_finite(self):
        values = [0] * 128
        values[64:70] = [0x7F80, 0xFFC1, 0x7F7F, 0xFF7F, 0x7F00, 0x3F80]
        row = Row(values, [])
        self.assertEqual(row.scales[2], 252)
        self.assertEqual(row.codes[64:70], [7, -7, 7, -7, 4, 0])
        self.assertEqual(channels(row)[64:70], [0x7F60, 0xFF60, 0x7F60, 0xFF60, 0x7F00, 0x0000])
        self.assertEqual(dequantize(7, 252), 0x7F60)
        self.assertEqual(dequantize(-3, 127), 0xC040)

    def test_every_value_against_float_arithmetic(self):
        # Python floats hold these values exactly and round() rounds ties to even.
        for value in range(0x10000):
            sign, biased, mantissa = effective(value)
            for scale in {max(biased - 2, 1), max(biased - 5, 1), 252}:
                if biased > scale + 2:
                    continue
                code = quantize(value, scale)
                exact = (1 + mantissa / 128) * 2.0 ** (biased - scale) if biased else 0.0
                self.assertEqual(code, (-1) ** sign * min(round(exact), 7), hex(value))
                wide = struct.pack(">f", code * 2.0 ** (scale - 127))
                self.assertEqual(dequantize(code, scale), int.from_bytes(wide[:2], "big"))
                self.assertEqual(wide[2:], bytes(2))

    def test_outliers_kept_exactly(self):
        values = [ONE] * 128
        values[5] = 0x8000
        values[6] = 0x8003
        values[70] = 0xFFA5
        row = Row(values, [70, 5, 6])
        self.assertEqual(row.codes[5], 0)
        self.assertEqual(channels(row)[5:8], [0x8000, 0x8003, ONE])
        self.assertEqual(channels(row)[70], 0xFFA5)


class Statistics(unittest.TestCase):

    def test_magnitude(self):
        self.assertEqual(magnitude(0xC123), 0x4123)
        self.assertEqual(magnitude(0x007F), 0)
        self.assertEqual(magnitude(0xFF80), 0x7F7F)
        self.assertEqual(magnitude(0x7FC1), 0x7F7F)

    def test_decay_and_lone_beat1(self):
        model = Slice()
        write_vector(model, 0, [0x4000] * 128)
        model.write(join_beat([0x3F80] * LANES), 0, 0, 1)
        write_vector(model, 1, [0x3F80] * 128)
        self.assertEqual(model.kinds[0].stats[0], 0x4000 - 16)
        self.assertEqual(model.kinds[0].stats[127], 0x4000 - 16)
        self.assertTrue(model.lone_beat1)


class Selection(unittest.TestCase):

    def test_ties_keep_lower_channel(self):
        ranked = []
        for channel in range(128):
            offer(ranked, channel, 500 if channel % 10 == 0 and channel < 100 else 100)
        self.assertEqual([c for _, c in ranked], [0, 10, 20, 30, 40, 50, 60, 70])

        ranked = []
        for channel in range(128):
            stat = 600 if channel == 101 else 500 if channel in (9, 4, 50) else 100
            offer(ranked, channel, stat)
        self.assertEqual([c for _, c in ranked[:4]], [101, 4, 9, 50])
        self.assertEqual([c for _, c in ranked[4:]], [0, 1, 2, 3])

    def test_new_mask_at_vector_96(self):
        model = Slice()
        for slot in range(97):
            write_vector(model, slot, hot_vector())
        self.assertEqual(model.kinds[0].mask, HOT)

        before = channels(model.rows[0, 95])
        after = channels(model.rows[0, 96])
        self.assertEqual(before[3], 0x4640)
        self.assertEqual(before[0], 0x0000)
        self.assertEqual([after[c] for c in HOT], [hot_vector()[c] for c in HOT])
        self.assertEqual(after[0], ONE)

    def test_outlier_count(self):
        model = Slice()
        for slot in range(96):
            write_vector(model, slot, hot_vector())
        model.write(3 << 16 | 16, cfg=True)
        write_vector(model, 96, hot_vector())
        model.write(12 << 16 | 16, cfg=True)
        write_vector(model, 97, hot_vector())
        model.write(0 << 16 | 16, cfg=True)
        write_vector(model, 98, hot_vector())
        self.assertEqual(list(model.rows[0, 96].outliers), HOT[:3])
        self.assertEqual(list(model.rows[0, 97].outliers), HOT)
        self.assertEqual(list(model.rows[0, 98].outliers), [])

    def test_abandoned_beat0_steps_the_scan(self):
        # One abandoned beat 0 puts step 63 on the beat 0 of vector 95, which keeps the old mask.
        for abandoned, first in ((0, 96), (1, 96), (2, 95)):
            model = Slice()
            for slot in range(96):
                if slot == 70:
                    for _ in range(abandoned):
                        model.write(join_beat(hot_vector()[:LANES]), 0, 0, 0)
                write_vector(model, slot, hot_vector())
            write_vector(model, 96, hot_vector())
            with_outliers = [slot for slot in (94, 95, 96) if model.rows[0, slot].outliers]
            self.assertEqual(with_outliers[0], first, "abandoned %d" % abandoned)
            self.assertEqual(model.rows[0, 0].codes, Row(hot_vector(), []).codes)

    def test_abandoned_vector_keeps_row(self):
        model = Slice()
        write_vector(model, 5, [ONE] * 128)
        old = model.read(5, 0)
        model.write(join_beat([0x4000] * LANES), 5, 0, 0)
        model.write(0x10, kind=0, cfg=True)
        model.write(join_beat([0x4000] * LANES), 5, 0, 1)
        self.assertEqual(model.read(5, 0), old)
        self.assertEqual(model.error_flags(), 0b101)
        self.assertIsNone(model.read(6, 0))


class Golden(unittest.TestCase):

    def test_golden_file_replays(self):
        model = Slice()
        lines = GOLDEN.read_text().splitlines()
        self.assertLessEqual(len(lines), 4096)
        expected = []
        for number, line in enumerate(lines, 1):
            self.assertEqual(len(line), 264, "line %d" % number)
            entry = int(line, 16)
            op = entry >> 1052
            cfg = entry >> 1051 & 1
            kind = entry >> 1050 & 1
            beat = entry >> 1049 & 1
            slot = entry >> 1042 & 0x7F
            data = entry & (1 << 1024) - 1
            self.assertEqual(entry >> 1024 & 0x3FFFF, 0, "line %d" % number)
            if op == 1:
                model.write(data, slot, kind, beat, cfg)
            elif op == 2:
                self.assertEqual(expected, [], "line %d" % number)
                expected = list(model.read(slot, kind))
            elif op == 3:
                self.assertEqual(data, expected.pop(0), "line %d" % number)
                self.assertEqual(beat, 1 - len(expected), "line %d" % number)
            else:
                self.assertEqual(op, 0, "line %d" % number)
                self.assertEqual(number, len(lines))
        self.assertEqual(op, 0)
        self.assertEqual(expected, [])


if __name__ == "__main__":
    unittest.main()
