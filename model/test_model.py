import random
import sys
import unittest
from fractions import Fraction
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import rasterizer_model as model  # noqa: E402

PIXEL = 4096
FULL = 31 * 16


def entry(x, slope=0, offset=0, rows_left=64, dir=0, dose=0):
    return model.Entry(round(x * PIXEL), slope, offset, rows_left, dir, dose)


def coverage(entries, doses=None, lanes=8):
    """Prefix-summed coverage of the four rows of one band."""
    doses = doses or model.reset_doses()
    rows = []
    for row in range(4):
        deltas = [0] * 128
        for item in entries:
            for pass_index in range(model.pass_count(item, lanes)):
                for pixel, delta in model.row_deltas(item, row, pass_index, doses[item.dose], lanes):
                    if pixel < 128:
                        deltas[pixel] = model.wrap(deltas[pixel] + delta, 13)
        rows.append(model.prefix_coverage(deltas))
    return rows


def exact_area(xa, xb, hs, pixel):
    """Area right of a straight segment inside one pixel column, in pixel-sixteenths."""
    def right(x):
        return min(max(pixel + 1 - x, Fraction(0)), Fraction(1))

    if xa == xb:
        return right(xa) * hs
    cuts = {Fraction(0), Fraction(1)}
    for boundary in (pixel, pixel + 1):
        t = (boundary - xa) / (xb - xa)
        if 0 < t < 1:
            cuts.add(t)
    cuts = sorted(cuts)
    total = Fraction(0)
    for t0, t1 in zip(cuts, cuts[1:]):
        total += (right(xa + (xb - xa) * t0) + right(xa + (xb - xa) * t1)) / 2 * (t1 - t0) * hs
    return total


class RowArithmetic(unittest.TestCase):
    def test_areas_match_exact_geometry(self):
        # the truncated reciprocal costs at most 2**-11 of the pixel row, and the shift one unit
        rng = random.Random(3)
        for _ in range(400):
            x = rng.randint(0, 1 << 19)
            rows_left = rng.randint(1, 255)
            offset = rng.randint(0, 63)
            span = min(rows_left, 64 - offset)
            slope = rng.randint(max(-x // span, -(1 << 20)), min(((1 << 19) - x) // span, (1 << 20) - 1))
            if rng.random() < 0.3:
                slope //= rng.choice((16, 256, 4096))
            item = model.Entry(x, slope, offset, rows_left, 0, 0)
            for row in range(4):
                span, areas = model.pixel_areas(item, row)
                if span is None:
                    continue
                xa = Fraction(span.xa, PIXEL)
                xb = Fraction(span.xb, PIXEL)
                for index, area in enumerate(areas):
                    exact = exact_area(xa, xb, span.hs, span.pmin + index) * 8192
                    self.assertLessEqual(abs(area - exact), 8192 * span.hs / 2048 + 1)

    def test_vertical_edge_splits_pixel(self):
        deltas = model.row_pixel_deltas(entry(10.5), 0, 31)
        self.assertEqual(deltas, [(10, 248), (11, 248)])
        rows = coverage([entry(10.5)])
        self.assertEqual(rows[2][9], 0)
        self.assertEqual(rows[2][10], 248)
        self.assertEqual(rows[2][11], FULL)

    def test_full_pixel_at_full_dose(self):
        rows = coverage([entry(10), entry(20, dir=1)])
        for row in rows:
            self.assertEqual(row[9], 0)
            self.assertEqual(row[15], 496)
            self.assertEqual(row[20], 0)

    def test_closed_figures_leave_no_residue(self):
        rng = random.Random(5)
        for _ in range(300):
            height = rng.randint(1, 64)
            offset = rng.randint(0, 64 - height)
            left0 = rng.uniform(0, 60)
            right0 = rng.uniform(left0, 100)
            left1 = rng.uniform(0, 60)
            right1 = rng.uniform(max(left1, 60), 128)
            left_slope = round((left1 - left0) * PIXEL / height)
            right_slope = round((right1 - right0) * PIXEL / height)
            left = model.Entry(round(left0 * PIXEL), left_slope, offset, height, 0, 0)
            right = model.Entry(round(right0 * PIXEL), right_slope, offset, height, 1, 0)
            edge_right = max(model.row_span(right, r).xr for r in range(4) if model.row_span(right, r))
            for row in coverage([left, right]):
                for pixel in range((edge_right >> 12) + 1, 128):
                    self.assertEqual(row[pixel], 0)

    def test_row_total_is_exact(self):
        rng = random.Random(6)
        for _ in range(500):
            x = rng.randint(0, 128 * PIXEL)
            rows_left = rng.randint(1, 255)
            offset = rng.randint(0, 63)
            span = min(rows_left, 64 - offset)
            slope = rng.randint(-x, 128 * PIXEL - x) // span
            item = model.Entry(x, slope, offset, rows_left, rng.randint(0, 1), 0)
            dose = rng.randint(0, 31)
            for row in range(4):
                found = model.row_span(item, row)
                deltas = model.row_pixel_deltas(item, row, dose)
                total = sum(delta for _, delta in deltas)
                expected = 0 if found is None else (1 - 2 * item.dir) * dose * found.hs
                self.assertEqual(total, expected)

    def test_passes_cover_each_pixel_once(self):
        item = entry(0.3, slope=round(100.2 * 256 / 16), rows_left=64)
        for lanes in (6, 8, 10):
            for row in range(4):
                written = []
                for pass_index in range(model.pass_count(item, lanes)):
                    part = model.row_deltas(item, row, pass_index, 31, lanes)
                    self.assertLessEqual(len(part), lanes + 1)
                    written += part
                self.assertEqual(written, model.row_pixel_deltas(item, row, 31))

    def test_full_width_pass_counts(self):
        item = entry(0, slope=128 * 256 * 16, rows_left=1)
        self.assertEqual(model.pass_count(item, 6), 22)
        self.assertEqual(model.pass_count(item, 8), 17)
        self.assertEqual(model.pass_count(item, 10), 13)
        self.assertLess(model.pass_count(item, 6), 32)

    def test_slope_reciprocal(self):
        self.assertEqual(model.slope_reciprocal(1), (0, 8192))
        self.assertEqual(model.slope_reciprocal(-(1 << 20)), (20, 8192))
        self.assertEqual(model.slope_reciprocal(4095), (11, 4097))
        self.assertEqual(model.slope_reciprocal(3), (1, 5461))

    def test_shallow_edge_crossing_band_boundary(self):
        record = model.decode_record(model.encode_record(2 * 64 + 63, 2, 0, 1024 * 256, 0, 0))
        first = model.record_entry(record)
        self.assertTrue(model.continues(first))
        second = model.advance(first)
        self.assertEqual(second.x_ref, 64 * PIXEL)
        self.assertEqual((second.offset, second.rows_left), (0, 1))
        self.assertEqual(model.row_span(first, 3).pmax, 64)
        self.assertEqual(model.row_span(second, 0).pmin, 64)


class RowFinish(unittest.TestCase):
    def test_packing(self):
        words = model.pack_row([31] * 128)
        self.assertEqual(words, [0xFFFFFFFF] * 20)
        words = model.pack_row([1] + [0] * 126 + [2])
        self.assertEqual(words[0], 1)
        self.assertEqual(words[19], 2 << 27)

    def test_gray_levels_and_saturation(self):
        thresholds = model.reset_thresholds()
        self.assertEqual(model.gray_level(3968, thresholds), 31)
        self.assertEqual(model.gray_level(3967, thresholds), 30)
        self.assertEqual(model.gray_level(-5, thresholds), 0)
        grays, saturated = model.finish_row([3969] + [0] * 127, thresholds)
        self.assertTrue(saturated)
        grays, saturated = model.finish_row([3968] + [0] * 127, thresholds)
        self.assertFalse(saturated)

    def test_wrapping_accumulation(self):
        nine = [entry(10, dose=0), entry(20, dir=1)] * 9
        rows = coverage(nine)
        self.assertEqual(rows[0][15], 9 * FULL - 8192)


def stripe_words(band_count, records):
    return [model.stripe_start(band_count)] + records + [model.stripe_end()]


class Stream(unittest.TestCase):
    def test_bands_and_words(self):
        result = model.run(stripe_words(3, []) + stripe_words(0, []))
        self.assertEqual(len(result.phy_words), 4 * 80)
        self.assertEqual(len(result.bands), 4)
        self.assertEqual(result.status, 1 << model.STATUS_STRIPE_DONE)

    def test_record_unwrap_and_marker(self):
        near = model.encode_record(255 * 64, 16, 10 * 128, 0, 0, 0)
        far = model.encode_record((300 * 64) & 0x3FFF, 16, 10 * 128, 0, 0, 0)
        result = model.run(stripe_words(400, [near, model.band_marker(300), far]))
        bands = [band.band for band in result.bands if band.edge_issues]
        self.assertEqual(bands, [255, 300])
        result = model.run(stripe_words(400, [near, far]))
        bands = [band.band for band in result.bands if band.edge_issues]
        self.assertEqual(bands, [255, 300])
        wrapped = model.encode_record((256 * 64) & 0x3FFF, 16, 10 * 128, 0, 0, 0)
        result = model.run(stripe_words(400, [model.encode_record(0, 16, 0, 0, 0, 0), wrapped]))
        self.assertEqual([band.band for band in result.bands if band.edge_issues], [0])

    def test_reports(self):
        words = [model.encode_record(0, 16, 0, 0, 0, 0), model.band_marker(1), model.stripe_end()]
        self.assertEqual(model.run(words).status, 1 << model.STATUS_NO_STRIPE)
        words = stripe_words(2, [model.band_marker(1), model.band_marker(0)])
        self.assertEqual(model.run(words).status & 0x3F, 1 << model.STATUS_LATE)
        words = stripe_words(2, [model.encode_record(2 * 64, 16, 0, 0, 0, 0)])
        self.assertEqual(model.run(words).status & 0x3F, 1 << model.STATUS_LATE)
        words = stripe_words(2, [model.dose_packet(0, 3), model.stripe_start(5), model.encode_packet(12)])
        result = model.run(words)
        self.assertEqual(result.status & 0x3F, 1 << model.STATUS_CONFIG_DROPPED | 1 << model.STATUS_BAD_PACKET)
        self.assertEqual(len(result.bands), 2)
        words = stripe_words(2, [model.encode_packet(12), model.status_clear_packet(0x10)])
        self.assertEqual(model.run(words).status & 0x3F, 0)

    def test_configuration_between_stripes(self):
        vertical = model.encode_record(0, 64, 10 * 128, 0, 0, 5)
        words = [model.dose_packet(5, 16), model.threshold_packet(1, 0)]
        words += stripe_words(1, [vertical]) + [model.dose_packet(5, 2)] + stripe_words(1, [vertical])
        result = model.run(words)
        first = result.phy_words[:20]
        second = result.phy_words[80:100]
        self.assertNotEqual(first, second)
        self.assertEqual(result.status, 1 << model.STATUS_STRIPE_DONE)

    def test_table_overflow(self):
        records = [model.encode_record(10, 100, 128 * i // 3, 0, 0, 0) for i in range(257)]
        result = model.run(stripe_words(2, records))
        self.assertEqual(result.bands[0].dropped, 1)
        self.assertEqual(result.bands[1].edge_issues, 256)
        self.assertTrue(result.status & 1 << model.STATUS_TABLE_OVERFLOW)
        result = model.run(stripe_words(2, records[:256]))
        self.assertFalse(result.status & 1 << model.STATUS_TABLE_OVERFLOW)

    def test_last_band_keeps_no_survivors(self):
        records = [model.encode_record(10, 200, 20 * 128, 0, 0, 0)]
        result = model.run(stripe_words(2, records))
        self.assertEqual([band.edge_issues for band in result.bands], [1, 1])
        self.assertEqual(result.bands[1].survivors_out, 0)

    def test_open_stripe_finishes_closed_bands(self):
        records = [model.encode_record(3 * 64, 16, 20 * 128, 0, 0, 0)]
        result = model.run([model.stripe_start(10)] + records)
        self.assertEqual(len(result.bands), 3)

    def test_underrun_clear_bit(self):
        word = model.status_clear_packet(1 << model.STATUS_UNDERRUN | 0x10)
        self.assertEqual(word & 0xFFFF, 0x2010)
        self.assertEqual(model.status_clear_packet(0x1F00) & 0xFFFF, 0)
        words = stripe_words(2, [model.encode_packet(12), word])
        self.assertEqual(model.run(words).status & 0x3F, 0)

    def test_underrun_known_only_where_the_stream_decides(self):
        underrun = 1 << model.STATUS_UNDERRUN
        clear = model.status_clear_packet(underrun)
        record = model.encode_record(64 + 10, 16, 20 * 128, 0, 0, 0)
        cases = (
            (stripe_words(1, []) + stripe_words(1, [record]), 0),
            (stripe_words(2, []), underrun),
            (stripe_words(2, []) + [clear], underrun),
            (stripe_words(2, []) + [clear] + stripe_words(1, []), underrun),
            (stripe_words(2, []) + [model.stripe_start(1), clear, model.stripe_end()], 0),
            (stripe_words(2, []) + [model.dose_packet(0, 3), clear] + stripe_words(2, []), underrun),
            (stripe_words(2, []) + [model.dose_packet(0, 3), clear], 0),
            (stripe_words(2, []) + [model.dose_packet(0, 3), model.status_clear_packet(0xFF)], underrun),
            ([model.stripe_start(5), record], underrun),
            ([model.stripe_start(5)], 0),
        )
        for words, unknown in cases:
            result = model.run(words)
            self.assertEqual(result.status & underrun, 0)
            self.assertEqual(result.status_unknown & underrun, unknown)
            self.assertEqual(result.status & 0x1F00, 0)

    def test_irq_mask_bit13(self):
        underrun = 1 << model.STATUS_UNDERRUN
        self.assertEqual(model.irq_mask_packet(0x20FF) & 0xFFFF, 0x20FF)
        self.assertEqual(model.irq_mask_packet(0x3FFF) & 0xFFFF, 0x20FF)
        self.assertEqual(model.irq_mask_packet(0x20FF & ~0x3F00) & 0xFFFF, 0xFF)
        self.assertEqual(model.run([]).mask & underrun, 0)
        self.assertEqual(model.run([model.encode_packet(model.PACKET_IRQ_MASK, 0x3F3C)]).mask, 0x203C)
        self.assertEqual(model.irq_level(underrun, 0xFF), 0)
        self.assertEqual(model.irq_level(underrun, 0x20FF), 1)
        self.assertEqual(model.irq_level(underrun | 0x1F00 | 0xC000, 0x1F00), 0)
        self.assertEqual(model.irq_level(0xDF00, 0xFFFF), 0)
        self.assertEqual(model.irq_level(0x10, 0x10), 1)

    def test_irq_follows_underrun_only_under_mask_bit13(self):
        underrun = 1 << model.STATUS_UNDERRUN
        clear = model.status_clear_packet(0xFF)
        drained_clear = [model.stripe_start(1), clear, model.status_clear_packet(underrun)]
        cases = (
            ([model.irq_mask_packet(0x203F & ~0x3F00)] + stripe_words(2, []) + [clear], 0),
            ([model.irq_mask_packet(0x203F)] + stripe_words(2, []) + [clear], None),
            ([model.irq_mask_packet(underrun)] + stripe_words(2, []) + drained_clear, 0),
            ([model.irq_mask_packet(underrun)] + stripe_words(1, []), 0),
            ([model.irq_mask_packet(underrun)] + stripe_words(1, []) + [model.irq_mask_packet(0x80)], 1),
            (stripe_words(2, []) + [clear], 0),
        )
        for words, irq in cases:
            self.assertEqual(model.run(words).irq, irq)

    def test_merge_order(self):
        survivors = [entry(5), entry(50)]
        new_edges = [entry(5, dir=1), entry(20)]
        order = model.merge(survivors, new_edges)
        self.assertIs(order[0], survivors[0])
        self.assertEqual([item.x_ref for item in order], [x * PIXEL for x in (5, 5, 20, 50)])


if __name__ == "__main__":
    unittest.main()
