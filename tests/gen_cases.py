#!/usr/bin/env python3
"""Writes the stream and expected PHY words of every test case into tests/cases/."""

import argparse
import random
import sys
from dataclasses import dataclass
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))

import rasterizer_model as model  # noqa: E402

HEADER = "// written by tests/gen_cases.py\n"
X_PIXEL = 128
SLOPE_PIXEL = 256
X_END_LIMIT = 128 << 12
SLOPE_LIMIT = 1 << 20


@dataclass
class Edge:
    y: int
    height: int
    x: int
    slope: int
    dir: int = 0
    dose: int = 0

    def end(self):
        return min(self.x, 128 * X_PIXEL) * 32 + self.slope * self.height

    def valid(self):
        return (0 < self.height < 256 and 0 <= self.x < 1 << 15
                and -SLOPE_LIMIT <= self.slope < SLOPE_LIMIT and 0 <= self.end() <= X_END_LIMIT)

    def word(self):
        return model.encode_record(self.y & 0x3FFF, self.height, self.x, self.slope, self.dir, self.dose)


def edge(y, height, x, slope, dir=0, dose=0):
    result = Edge(y, height, x, slope, dir, dose)
    if not result.valid():
        raise ValueError("edge breaks the clipping rule: %r" % (result,))
    return result


def slope_between(x0, x1, height):
    """Slope from x0 to about x1 (record units) over height sixteenths, kept inside the sub-stripe."""
    slope = round((x1 - x0) * 32 / height)
    slope = max(-SLOPE_LIMIT, min(SLOPE_LIMIT - 1, slope))
    while x0 * 32 + slope * height > X_END_LIMIT:
        slope -= 1
    while x0 * 32 + slope * height < 0:
        slope += 1
    return slope


def figure(y, height, left0, left1, right0, right1, dose=0, reverse=False):
    """A closed figure between a left and a right edge over the same rows (x in record units)."""
    left = edge(y, height, left0, slope_between(left0, left1, height), 1 if reverse else 0, dose)
    right = edge(y, height, right0, slope_between(right0, right1, height), 0 if reverse else 1, dose)
    if left.end() > right.end() or left.x > right.x:
        raise ValueError("figure edges cross")
    return [left, right]


def rectangle(y, height, x0, x1, dose=0):
    return figure(y, height, x0, x0, x1, x1, dose)


def record_words(edges, last_band=0):
    """Records sorted by start row and x, with a band marker ahead of every jump of 256 bands or more."""
    words = []
    for item in sorted(edges, key=lambda e: (e.y, e.x)):
        band = item.y >> 6
        if band - last_band >= model.RECORD_BAND_REACH:
            words.append(model.band_marker(band))
        last_band = band
        words.append(item.word())
    return words


def stripe(band_count, edges):
    return [model.stripe_start(band_count)] + record_words(edges) + [model.stripe_end()]


def thresholds(values):
    return [model.threshold_packet(k, values[k - 1]) for k in range(1, 32)]


def linear_thresholds(step):
    return thresholds([step * k for k in range(1, 32)])


def doses(values):
    return [model.dose_packet(index, dose) for index, dose in values.items()]


def random_figure(rng, y, height, dose, max_width=24 * X_PIXEL, max_shift=None):
    while True:
        width0 = rng.randint(X_PIXEL // 8, max_width)
        width1 = rng.randint(X_PIXEL // 8, max_width)
        left0 = rng.randint(0, 128 * X_PIXEL - width0)
        if max_shift is None:
            left1 = rng.randint(0, 128 * X_PIXEL - width1)
        else:
            shift = rng.randint(-max_shift, max_shift)
            left1 = min(max(left0 + shift, 0), 128 * X_PIXEL - width1)
        try:
            return figure(y, height, left0, left1, left0 + width0, left1 + width1, dose)
        except ValueError:
            continue


# cases

def case_random():
    rng = random.Random(1)
    words = linear_thresholds(16)
    for band_count, figures in ((10, 14), (16, 20), (6, 8)):
        words += doses({index: rng.randint(8, 31) for index in range(16)})
        edges = []
        for _ in range(figures):
            y = rng.randint(0, band_count * 64 - 1)
            height = rng.randint(1, 255)
            shift = rng.choice((0, 2 * X_PIXEL, 16 * X_PIXEL, None))
            edges += random_figure(rng, y, height, rng.randint(0, 15), max_shift=shift)

        # a figure inside one row of its band, and a shallow one of several passes
        band = rng.randint(0, band_count - 1)
        row = rng.randint(0, 3)
        edges += random_figure(rng, band * 64 + row * 16 + 2, 12, rng.randint(0, 15), max_shift=4 * X_PIXEL)
        edges += figure(rng.randint(0, band_count * 64 - 9), 8, 20 * X_PIXEL, 70 * X_PIXEL, 90 * X_PIXEL,
                        110 * X_PIXEL, rng.randint(0, 15))
        words += stripe(band_count, edges)
    return words


def case_packets():
    rng = random.Random(2)
    words = [model.status_clear_packet(0xFF)]
    words += linear_thresholds(16) + doses({1: 20, 2: 12})

    def some_edges(band):
        return random_figure(rng, band * 64 + rng.randint(0, 40), rng.randint(4, 60), rng.randint(0, 2))

    # packets at the start of a stripe
    words.append(model.stripe_start(6))
    words.append(model.dose_packet(1, 5))
    words.append(model.threshold_packet(3, 1))
    words.append(model.status_clear_packet(1 << model.STATUS_CONFIG_DROPPED))
    words.append(model.band_marker(0))
    words.append(model.irq_mask_packet(0x3F))
    words.append(model.encode_packet(9, 0x1234))
    words.append(model.stripe_start(3))
    words += record_words(some_edges(0) + some_edges(1))

    # packets in the middle
    words.append(model.threshold_packet(5, 7))
    words.append(model.band_marker(2))
    words.append(model.band_marker(1))
    words.append(model.status_clear_packet(1 << model.STATUS_BAD_PACKET))
    words.append(model.encode_packet(15))
    words += record_words(some_edges(2) + some_edges(3), last_band=2)
    words.append(model.stripe_start(9))
    words.append(model.encode_record(0, 0, 10 * X_PIXEL, 0, 0, 0))
    words += record_words(some_edges(4) + some_edges(5), last_band=3)

    # packets at the end, then a record beyond the band count
    words.append(model.encode_record(6 * 64, 16, 20 * X_PIXEL, 0, 0, 1))
    words.append(model.dose_packet(2, 31))
    words.append(model.irq_mask_packet(0x7F))
    words.append(model.stripe_end())

    # outside a stripe
    words.append(model.encode_record(0, 16, 20 * X_PIXEL, 0, 0, 1))
    words.append(model.band_marker(4))
    words.append(model.stripe_end())
    words.append(model.encode_packet(7))
    words += doses({2: 31, 3: 25})
    words.append(model.threshold_packet(0, 4000))
    words.append(model.threshold_packet(31, 480))
    words.append(model.status_clear_packet(1 << model.STATUS_LATE))

    # the next stripe runs with the new doses and threshold 31
    edges = []
    for band in range(4):
        edges += random_figure(rng, band * 64 + 5, 50, 2 + band % 2)
    edges += rectangle(8, 200, 100 * X_PIXEL, 110 * X_PIXEL, 3)
    edges.append(edge(0, 16, 125 * X_PIXEL, 0, 0, 3))
    edges.append(edge(20, 16, 200 * X_PIXEL, 0, 0, 3))
    words += stripe(4, edges)
    return words


def case_long_tail():
    rng = random.Random(3)
    words = linear_thresholds(16)
    edges = []
    for band in (0, 1, 37, 99):
        edges += random_figure(rng, band * 64 + 10, 40, 0)
    edges += rectangle(100 * 64 + 3, 20, 60 * X_PIXEL, 61 * X_PIXEL)
    words += stripe(500, edges)
    words += stripe(2, rectangle(70, 20, 5 * X_PIXEL, 9 * X_PIXEL))
    return words


def case_bands():
    rng = random.Random(4)
    words = linear_thresholds(16)
    edges = []

    # 30 empty bands, then one-edge bands between empty ones
    for band in range(30, 70, 2):
        x = rng.randint(0, 127 * X_PIXEL)
        edges.append(edge(band * 64 + rng.randint(0, 60), rng.randint(1, 4), x, rng.randint(-64, 64), 0,
                          rng.randint(0, 3)))

    # bands of a few small figures, faster than the PHY drains them
    for band in range(70, 130):
        for _ in range(rng.randint(1, 2)):
            edges += random_figure(rng, band * 64 + rng.randint(0, 40), rng.randint(1, 23), rng.randint(0, 3),
                                   max_width=4 * X_PIXEL, max_shift=2 * X_PIXEL)
    words += stripe(130, edges)
    words += stripe(1, [])
    words += stripe(3, [edge(64, 64, 64 * X_PIXEL, 0)])
    return words


def case_wide_edges():
    lanes = model.LANES
    words = thresholds(list(range(1, 32)))
    edges = []

    # full width, across all 128 pixels in one row and in one sixteenth
    edges += figure(0, 16, 0, 128 * X_PIXEL, 128 * X_PIXEL, 128 * X_PIXEL)
    edges += figure(64 + 16, 1, 0, 128 * X_PIXEL, 128 * X_PIXEL, 128 * X_PIXEL)
    edges += figure(128 + 32, 1, 128 * X_PIXEL, 0, 128 * X_PIXEL, 128 * X_PIXEL)
    edges.append(edge(192 + 2, 1, 0, 1 << 19, 0))
    edges.append(edge(192 + 20, 1, 128 * X_PIXEL, -(1 << 19), 0))

    # 1/16 row spanning 64 pixels, both ways
    edges += figure(256 + 40, 1, 10 * X_PIXEL, 74 * X_PIXEL, 100 * X_PIXEL, 100 * X_PIXEL)
    edges += figure(320 + 7, 1, 90 * X_PIXEL, 26 * X_PIXEL, 120 * X_PIXEL, 120 * X_PIXEL)

    # crossings around multiples of the lane count
    y = 384
    for count in (lanes - 1, lanes, lanes + 1, 2 * lanes, 2 * lanes + 1, 3 * lanes - 1, 64, 127):
        for height in (16, 5):
            left = X_PIXEL // 4
            edges += figure(y, height, left, left + (count - 1) * X_PIXEL + X_PIXEL // 2, 128 * X_PIXEL,
                            128 * X_PIXEL)
            y += 23
    words += stripe(y // 64 + 2, edges)
    return words


def case_marker():
    rng = random.Random(6)
    words = linear_thresholds(16)
    words.append(model.stripe_start(300))
    early = []
    for band in range(4):
        early += random_figure(rng, band * 64 + rng.randint(0, 20), 40, 0)
    words += record_words(early)
    words.append(model.band_marker(262))
    late = []
    for band in range(262, 266):
        late += random_figure(rng, band * 64 + rng.randint(0, 20), 40, 0)
    words += record_words(late, last_band=262)
    words.append(model.band_marker(20))
    words += record_words(rectangle(290 * 64 + 6, 30, 30 * X_PIXEL, 40 * X_PIXEL), last_band=265)
    words.append(model.stripe_end())

    # a record whose band unwraps past 65535 behind a band marker at or above the band count, after a clear of
    # late: (4 - 65530) mod 256 = 10 gives band 65540, which a 16-bit sum would take for band 4
    words.append(model.status_clear_packet(1 << model.STATUS_LATE))
    words.append(model.stripe_start(10))
    words.append(edge(5, 8, 30 * X_PIXEL, 0).word())
    words.append(model.band_marker(65530))
    words.append(edge(4 * 64 + 5, 8, 30 * X_PIXEL, 0).word())
    words.append(model.stripe_end())
    return words


def case_far_band():
    """A record in band 16384, the last of its stripe, behind a band marker; the run is cut after a few bands."""
    band = 1 << 14
    words = [model.stripe_start(band + 1), model.band_marker(band)]
    words += record_words(rectangle(band * 64 + 20, 16, 40 * X_PIXEL, 50 * X_PIXEL), last_band=band)
    words.append(model.stripe_end())
    return words


def case_vertical():
    rng = random.Random(7)
    lanes = model.LANES
    words = linear_thresholds(16)
    edges = []

    # vertical edges
    for index, x in enumerate((0, 10.5, 17.25, 33 + 1 / 128, 64, 99.75, 127.5, 128)):
        edges.append(edge(index * 8, 8, round(x * X_PIXEL), 0, 0, 0))
        edges.append(edge(index * 8, 8, min(128 * X_PIXEL, round(x * X_PIXEL) + 2 * X_PIXEL), 0, 1, 0))

    # edges crossing exactly LANES pixels in every row, one after the other
    for index in range(40):
        left = (index * 3 + 1) * X_PIXEL // 2
        slope = (lanes - 1) * SLOPE_PIXEL
        if left * 32 + slope * 64 > X_END_LIMIT:
            continue
        candidate = edge(64, 64, left, slope, index % 2, 0)
        if one_pass(candidate, lanes):
            edges.append(candidate)

    # closed figures at many slopes
    y = 128
    for index in range(48):
        height = rng.choice((1, 3, 16, 37, 64, 100, 255))
        edges += random_figure(rng, y, height, rng.randint(0, 3), max_width=10 * X_PIXEL)
        y += rng.randint(4, 30)

    # eight full-dose rectangles over each other reach 3968 without saturation
    for _ in range(8):
        edges += rectangle(y + 64, 64, 40 * X_PIXEL, 60 * X_PIXEL)
    band_count = (y + 128) // 64 + 1
    words += stripe(band_count, edges)
    return words


def case_overflow():
    words = linear_thresholds(4) + doses({1: 4})
    for survivors in (256, 300):
        edges = []
        for index in range(survivors // 2):
            x = 1 + index * 120 * X_PIXEL // (survivors // 2)
            edges += figure(20, 100, x, x + 32, x + 48, x + 80, 1)
        edges += rectangle(64 + 30, 40, 5 * X_PIXEL, 6 * X_PIXEL, 1)
        words += stripe(3, edges)

    # a clear of another bit behind a held dose entry, once table_overflow is set
    words += doses({1: 4}) + [model.status_clear_packet(1 << model.STATUS_UNDERRUN)]
    return words


def case_saturation():
    words = linear_thresholds(128) + doses({1: 1})
    edges = []
    for _ in range(8):
        edges += rectangle(0, 64, 10 * X_PIXEL, 50 * X_PIXEL)
    edges += rectangle(64, 64, 10 * X_PIXEL, 20 * X_PIXEL)
    words += stripe(2, edges)

    edges = []
    for _ in range(9):
        edges += rectangle(0, 64, 10 * X_PIXEL, 30 * X_PIXEL)
    for _ in range(8):
        edges += rectangle(64, 64, 10 * X_PIXEL, 50 * X_PIXEL)
    edges += rectangle(64 + 16, 32, 30 * X_PIXEL + 64, 40 * X_PIXEL, 1)
    edges += figure(128, 64, 60 * X_PIXEL, 70 * X_PIXEL, 80 * X_PIXEL, 90 * X_PIXEL, reverse=True)
    words += stripe(3, edges)

    # a clear of another bit behind a held dose entry, once saturated is set
    words += doses({1: 1}) + [model.status_clear_packet(1 << model.STATUS_BAD_PACKET)]
    return words


def case_survivors():
    rng = random.Random(10)
    words = thresholds(list(range(4, 128, 4)))
    edges = []

    # one-edge bands whose edge continues into the next band
    for band in range(0, 12, 2):
        edges.append(edge(band * 64 + 60, 8, rng.randint(0, 120) * X_PIXEL, rng.randint(-200, 200), 0, 0))

    # bands that leave one and then two survivors
    edges.append(edge(12 * 64 + 50, 30, 40 * X_PIXEL, 300, 0, 0))
    edges.append(edge(14 * 64 + 50, 30, 40 * X_PIXEL, 300, 0, 0))
    edges.append(edge(14 * 64 + 50, 30, 60 * X_PIXEL, -300, 1, 0))
    edges.append(edge(16 * 64 + 63, 2, 10 * X_PIXEL, 0, 0, 0))
    edges.append(edge(16 * 64 + 63, 2, 12 * X_PIXEL, 0, 1, 0))

    # a survivor on the same x as a new edge, and one that crosses three band tops
    edges.append(edge(18 * 64 + 40, 40, 50 * X_PIXEL, 0, 0, 0))
    edges.append(edge(19 * 64 + 0, 16, 50 * X_PIXEL, 0, 1, 0))
    edges.append(edge(20 * 64 + 1, 255, 5 * X_PIXEL, 500, 0, 0))
    edges.append(edge(20 * 64 + 1, 255, 70 * X_PIXEL, -400, 1, 0))
    words += stripe(25, edges)
    return words


def case_workload():
    rng = random.Random(11)
    lanes = model.LANES
    words = linear_thresholds(16) + doses({index: 16 + index for index in range(16)})
    band_count = 40
    edges = []
    for band in range(band_count - 4):
        for _ in range(16):
            y = band * 64 + rng.randint(0, 63)
            height = 255
            while True:
                pair = random_figure(rng, y, height, rng.randint(0, 15), max_width=3 * X_PIXEL,
                                     max_shift=(lanes - 2) * 16 * X_PIXEL // 4)
                if all(one_pass(item, lanes) for item in pair):
                    break
            edges += pair

    # then bands of short edges that the stream feeds as they are issued, each with a figure on the right
    # that starts in the band's last sixteenth, so that its edges are issued last and continue and the next
    # band reads them as they are written
    short_bands = 12
    for band in range(band_count, band_count + short_bands):
        for _ in range(44):
            offset = rng.randint(0, 56)
            height = rng.randint(1, 64 - offset)
            while True:
                left0 = rng.randint(0, 94 * X_PIXEL)
                left1 = left0 + rng.randint(-2 * X_PIXEL, 2 * X_PIXEL)
                width = rng.randint(X_PIXEL // 4, 2 * X_PIXEL)
                try:
                    pair = figure(band * 64 + offset, height, left0, max(left1, 0), left0 + width,
                                  max(left1, 0) + width, rng.randint(0, 15))
                except ValueError:
                    continue
                if all(one_pass(item, lanes) for item in pair):
                    break
            edges += pair
        right = (100 + 2 * (band - band_count)) * X_PIXEL
        edges += rectangle(band * 64 + 63, 8, right, right + X_PIXEL + X_PIXEL // 2, rng.randint(0, 15))
    words += stripe(band_count + short_bands, edges)
    return words


def case_full_buffer():
    """A stripe one band longer than the row buffer, for a PHY stopped until the last band waits for a slot."""
    rng = random.Random(12)
    words = linear_thresholds(16)
    edges = []
    for band in range(26):
        edges += random_figure(rng, band * 64 + rng.randint(0, 40), rng.randint(4, 23), rng.randint(0, 3),
                               max_width=6 * X_PIXEL, max_shift=2 * X_PIXEL)
    words += stripe(26, edges)
    words += doses({0: 20})
    words += stripe(1, rectangle(10, 30, 50 * X_PIXEL, 60 * X_PIXEL))
    return words


def slow_stripe(rng):
    """A stripe of 16 bands whose bands 3 to 12 take longer on the bus than the PHY takes to drain a band."""
    lanes = model.LANES
    edges = []
    for band in range(16):
        if not 3 <= band < 13:
            edges += random_figure(rng, band * 64 + rng.randint(0, 40), rng.randint(4, 23), 1,
                                   max_width=6 * X_PIXEL, max_shift=2 * X_PIXEL)
            continue

        # shallow figures inside one row, about 300 passes a band
        passes = 0
        while passes < 300:
            row = rng.randint(0, 3)
            offset = rng.randint(0, 8)
            left0 = rng.randint(0, 20) * X_PIXEL
            left1 = rng.randint(80, 100) * X_PIXEL
            if rng.randint(0, 1):
                left0, left1 = left1, left0
            pair = figure(band * 64 + row * 16 + offset, 16 - offset, left0, left1, left0 + 24 * X_PIXEL,
                          left1 + 24 * X_PIXEL, 1)
            edges += pair
            passes += sum(model.pass_count(model.record_entry(model.decode_record(item.word())), lanes)
                          for item in pair)

    # a band marker for the current band behind the first record of band 15, which waits a cycle for its
    # bucket marker, so the band marker is held in the second word of the port
    records = record_words(edges)
    first = next(index for index, word in enumerate(records) if model.decode_record(word).y_start >> 6 == 15)
    words = [model.stripe_start(16)] + records[:first + 1] + [model.band_marker(15)] + records[first + 1:]
    words.append(model.stripe_end())
    return words


def one_band_tail():
    """A one-band stripe whose held start is followed by a status clear of underrun and bad_packet."""
    words = [model.stripe_start(1)]
    words.append(model.status_clear_packet(1 << model.STATUS_UNDERRUN | 1 << model.STATUS_BAD_PACKET))
    words += record_words(rectangle(10, 30, 50 * X_PIXEL, 60 * X_PIXEL, 1))
    words.append(model.stripe_end())
    return words


def case_underrun():
    """A stripe whose middle bands take longer on the bus than the PHY takes to drain a band, and status clears."""
    words = linear_thresholds(16) + doses({1: 4})
    words.append(model.encode_packet(7))
    words.append(model.band_marker(3))
    words += slow_stripe(random.Random(13))

    # three clears of underrun, which the testbench sends at chosen moments while the stripe is sent, and a
    # last one behind the held start of a one-band stripe, together with bad_packet
    words += [model.status_clear_packet(1 << model.STATUS_UNDERRUN)] * 3
    return words + one_band_tail()


def case_irq_compatible():
    """The underrun case's stripe under interrupt masks whose bits 13:8 are clear."""
    underrun = 1 << model.STATUS_UNDERRUN
    words = linear_thresholds(16) + doses({1: 4})

    # a controller's mask built from the status word 0x20FF, with the reserved bits cleared
    words.append(model.irq_mask_packet(0x20FF & ~0x3F00))
    words += slow_stripe(random.Random(13))

    # the testbench holds the three clears of underrun as in the underrun case; the first also clears the
    # lock_lost of its lock phase, and each is followed by a write of 0xFF
    for bits in (underrun | 1 << model.STATUS_LOCK_LOST, underrun, underrun):
        words += [model.status_clear_packet(bits), model.irq_mask_packet(0xFF)]

    # The last stripe's held start is followed by a clear of underrun and a mask from the status word 0x2051,
    # which leaves out the late, config_dropped and saturated that the stripe then sets with a dose entry, a
    # record in band 2 and nine full-dose rectangles. A clear of saturated alone behind a held dose entry must
    # leave late set.
    words.append(model.stripe_start(1))
    words.append(model.status_clear_packet(underrun | 1 << model.STATUS_BAD_PACKET))
    words.append(model.irq_mask_packet(0x2051 & ~0x3F00))
    words.append(model.dose_packet(1, 4))
    words.append(model.encode_record(2 * 64, 16, 20 * X_PIXEL, 0, 0, 1))
    edges = []
    for _ in range(9):
        edges += rectangle(10, 30, 50 * X_PIXEL, 60 * X_PIXEL)
    words += record_words(edges) + [model.stripe_end()]
    words += doses({1: 4}) + [model.status_clear_packet(1 << model.STATUS_SATURATED)]

    # no_stripe, which the mask also leaves out for three words, and then a mask of stripe_done alone
    words += [model.stripe_end(), model.band_marker(0), model.band_marker(0)]
    words.append(model.irq_mask_packet(0x2080 & ~0x3F00))
    return words


def timed_mask(mask):
    """A mask write behind a reserved packet and a clear of its bad_packet, whose fall fixes the mask's edge."""
    words = [model.encode_packet(7), model.status_clear_packet(1 << model.STATUS_BAD_PACKET)]
    words.append(model.irq_mask_packet(mask))
    return words


def case_irq_underrun():
    """The underrun case's stripe with mask bit 13 set and cleared around underruns, in steps that the testbench
    sends one at a time."""
    underrun = 1 << model.STATUS_UNDERRUN

    # bits 7:0 of the mask leave out bad_packet, lock_lost and stripe_done, which the run sets
    low_bits = 0x2F
    words = linear_thresholds(16) + doses({1: 4})
    words += slow_stripe(random.Random(13))
    words += timed_mask(underrun | low_bits) + timed_mask(low_bits) + timed_mask(underrun | low_bits)

    # with lock low, a clear of bad_packet alone leaves underrun set, and a clear of underrun clears it
    words += timed_mask(underrun | low_bits)
    words.append(model.status_clear_packet(underrun))
    words += timed_mask(low_bits) + timed_mask(underrun | low_bits)
    words.append(model.status_clear_packet(underrun))
    return words + one_band_tail()


def case_bucket():
    """A stripe of 560 two-pass figures, one sixteenth tall, that fills the edge bucket faster than the table
    drains it, with a run of 16-pass figures that stalls the drain as the stripe end arrives, then a one-band
    stripe."""
    words = linear_thresholds(16) + doses({1: 1})
    edges = []
    for index in range(560):
        x = (index * 7 % 110) * X_PIXEL
        if 280 <= index < 330:
            edges += figure(index, 1, 0, 127 * X_PIXEL, X_PIXEL, 128 * X_PIXEL, 1)
        else:
            edges += figure(index, 1, x, x + 12 * X_PIXEL, x + X_PIXEL, x + 13 * X_PIXEL, 1)
    words += stripe(9, edges)
    words += stripe(1, rectangle(10, 30, 50 * X_PIXEL, 60 * X_PIXEL, 1))
    return words


def case_idle():
    """Every packet kind with no stripe open, which the testbench sends one at a time."""
    words = [model.status_clear_packet(0xFF)]
    words.append(model.stripe_end())
    words.append(model.band_marker(3))
    words.append(model.encode_record(0, 16, 20 * X_PIXEL, 0, 0, 1))
    words.append(model.status_clear_packet(1 << model.STATUS_NO_STRIPE))
    words += [model.encode_packet(kind, 0x155) for kind in range(7, 16)]
    words.append(model.irq_mask_packet(0x6F))
    words.append(model.dose_packet(1, 9))
    words.append(model.threshold_packet(5, 300))
    words.append(model.irq_mask_packet(0x7F))
    return words


def one_pass(item, lanes):
    entry = model.record_entry(model.decode_record(item.word()))
    while True:
        if model.pass_count(entry, lanes) != 1:
            return False
        if not model.continues(entry):
            return True
        entry = model.advance(entry)


def case_shallow_boundary():
    words = thresholds(list(range(1, 32)))
    edges = [
        edge(2 * 64 + 63, 2, 0, 1024 * SLOPE_PIXEL, 0, 0),
        edge(5 * 64 + 63, 2, 128 * X_PIXEL, -1024 * SLOPE_PIXEL, 0, 0),
        edge(8 * 64 + 62, 4, 0, 512 * SLOPE_PIXEL, 0, 0),
    ]
    words += stripe(10, edges)
    return words


def case_packets_and_tail():
    return case_packets() + case_long_tail()


def case_wide():
    return case_wide_edges() + case_shallow_boundary()


CASES = {
    "random": case_random,
    "packets": case_packets_and_tail,
    "bands": case_bands,
    "wide": case_wide,
    "marker": case_marker,
    "far": case_far_band,
    "vertical": case_vertical,
    "survivors": case_survivors,
    "overflow": case_overflow,
    "saturation": case_saturation,
    "workload": case_workload,
    "full": case_full_buffer,
    "underrun": case_underrun,
    "irq_compatible": case_irq_compatible,
    "irq_underrun": case_irq_underrun,
    "bucket": case_bucket,
    "idle": case_idle,
}


# cases that a reset cuts after their first bands, because the whole stripe takes too long to simulate
CUT_BANDS = {
    "far": 4,
}


# files

def hex_lines(values, digits):
    return HEADER + "".join("%0*x\n" % (digits, value) for value in values)


def busy_section(result, minimum=80):
    """First and last band of the longest run of bands with more than minimum edge issues."""
    best = None
    start = None
    bands = result.bands
    for index in range(len(bands) + 1):
        busy = index < len(bands) and bands[index].edge_issues > minimum
        if busy and start is None:
            start = index
        if not busy and start is not None:
            if best is None or index - start > best[1] - best[0] + 1:
                best = (start, index - 1)
            start = None
    return best


def write_case(directory, name, words, lanes):
    result = model.run(words, lanes)
    if result.status_unknown & model.STICKY_MASK:
        raise RuntimeError("%s: status bits 0x%02x depend on timing" % (name, result.status_unknown))
    irq = result.irq
    bands = result.bands
    phy_words = result.phy_words
    cut = CUT_BANDS.get(name)
    if cut is not None:
        bands = bands[:cut]
        phy_words = phy_words[:cut * model.BAND_WORDS]
    meta = {
        "words": len(words),
        "phy_words": len(phy_words),
        "stripes": len(result.stripes),
        "bands": len(bands),
        "status": "0x%04x" % result.status,
        "status_unknown": "0x%04x" % result.status_unknown,
        "mask": "0x%02x" % result.mask,
        "irq": "x" if irq is None else str(irq),
        "edge_issues": sum(b.edge_issues for b in bands),
        "passes": sum(b.passes for b in bands),
        "lanes": lanes,
    }
    if cut is not None:
        meta["cut_bands"] = cut
    section = busy_section(result) if cut is None else None
    if section:
        first, last = section
        meta["section_first_band"] = first
        meta["section_last_band"] = last
        meta["section_edge_issues"] = sum(b.edge_issues for b in result.bands[first:last + 1])
        meta["section_passes"] = sum(b.passes for b in result.bands[first:last + 1])
    (directory / (name + ".stream.hex")).write_text(hex_lines(words, 16))
    (directory / (name + ".phy.hex")).write_text(hex_lines(phy_words, 8))
    (directory / (name + ".bands.hex")).write_text(
        hex_lines([(b.edge_issues & 0xFFFF) << 16 | (b.passes & 0xFFFF) for b in bands], 8))
    (directory / (name + ".meta")).write_text(HEADER + "".join("%s=%s\n" % item for item in meta.items()))
    return meta


def main(argv=None):
    parser = argparse.ArgumentParser(description="write the test cases")
    parser.add_argument("--out", default=str(ROOT / "tests" / "cases"))
    parser.add_argument("--lanes", type=int, default=model.LANES)
    parser.add_argument("cases", nargs="*", help="case names, default all")
    args = parser.parse_args(argv)

    model.LANES = args.lanes
    directory = Path(args.out)
    directory.mkdir(parents=True, exist_ok=True)
    for name in args.cases or CASES:
        meta = write_case(directory, name, CASES[name](), args.lanes)
        print("%-18s %6d stream words %6d PHY words status %s issues %d passes %d" % (
            name, meta["words"], meta["phy_words"], meta["status"], meta["edge_issues"], meta["passes"]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
