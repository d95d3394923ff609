#!/usr/bin/env python3
import argparse
import re
import sys
from dataclasses import dataclass, field
from pathlib import Path

PIXELS = 128
ROWS = 4
ROW_WORDS = 20
BAND_WORDS = 80
TABLE_ENTRIES = 256
DELTA_BITS = 13
COVERAGE_MAX = 3968
X_LIMIT = PIXELS << 12
RECORD_BAND_REACH = 256

PACKET_STRIPE_START = 0
PACKET_STRIPE_END = 1
PACKET_BAND_MARKER = 2
PACKET_DOSE = 3
PACKET_THRESHOLD = 4
PACKET_IRQ_MASK = 5
PACKET_STATUS_CLEAR = 6

STATUS_TABLE_OVERFLOW = 0
STATUS_SATURATED = 1
STATUS_LATE = 2
STATUS_CONFIG_DROPPED = 3
STATUS_BAD_PACKET = 4
STATUS_NO_STRIPE = 5
STATUS_LOCK_LOST = 6
STATUS_STRIPE_DONE = 7
STATUS_UNDERRUN = 13

STICKY_MASK = 0x3F
CLEAR_MASK = 0xFF | 1 << STATUS_UNDERRUN
IRQ_MASK_BITS = 0xFF | 1 << STATUS_UNDERRUN
BACKEND_BITS = (STATUS_TABLE_OVERFLOW, STATUS_SATURATED)
INGEST_BITS = (STATUS_LATE, STATUS_CONFIG_DROPPED, STATUS_BAD_PACKET, STATUS_NO_STRIPE)
MASK_RESET = 0x7F


def package_lanes(default=8):
    package = Path(__file__).resolve().parent.parent / "rtl" / "common" / "raster_pkg.sv"
    try:
        text = package.read_text()
    except OSError:
        return default
    match = re.search(r"localparam\s+int\s+LANES\s*=\s*(\d+)\s*;", text)
    return int(match.group(1)) if match else default


LANES = package_lanes()


# bit fields

def field_of(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def clip(value, low, high):
    return max(low, min(high, value))


# stream words

@dataclass
class Record:
    y_start: int
    height: int
    x: int
    slope: int
    dir: int
    dose: int


def decode_record(word):
    return Record(
        y_start=field_of(word, 62, 49),
        height=field_of(word, 48, 41),
        x=field_of(word, 40, 26),
        slope=wrap(field_of(word, 25, 5), 21),
        dir=field_of(word, 4, 4),
        dose=field_of(word, 3, 0),
    )


def encode_record(y_start, height, x, slope, dir, dose):
    return ((y_start & 0x3FFF) << 49
            | (height & 0xFF) << 41
            | (x & 0x7FFF) << 26
            | (slope & 0x1FFFFF) << 5
            | (dir & 1) << 4
            | (dose & 0xF))


def encode_packet(kind, payload=0):
    return 1 << 63 | (kind & 0xF) << 59 | payload


def stripe_start(band_count):
    return encode_packet(PACKET_STRIPE_START, band_count & 0xFFFF)


def stripe_end():
    return encode_packet(PACKET_STRIPE_END)


def band_marker(band):
    return encode_packet(PACKET_BAND_MARKER, band & 0xFFFF)


def dose_packet(index, dose):
    return encode_packet(PACKET_DOSE, (index & 0xF) << 16 | (dose & 0x1F))


def threshold_packet(index, threshold):
    return encode_packet(PACKET_THRESHOLD, (index & 0x1F) << 16 | (threshold & 0xFFF))


def irq_mask_packet(mask):
    return encode_packet(PACKET_IRQ_MASK, mask & IRQ_MASK_BITS)


def status_clear_packet(bits):
    return encode_packet(PACKET_STATUS_CLEAR, bits & CLEAR_MASK)


def irq_level(status, mask):
    """irq one cycle after a cycle with this status and mask."""
    return int(status & mask & IRQ_MASK_BITS != 0)


# table entries

@dataclass
class Entry:
    x_ref: int
    slope: int
    offset: int
    rows_left: int
    dir: int
    dose: int

    def pack(self):
        return ((self.x_ref & 0x1FFFFF)
                | (self.slope & 0x1FFFFF) << 21
                | (self.offset & 0x3F) << 42
                | (self.rows_left & 0xFF) << 48
                | (self.dir & 1) << 56
                | (self.dose & 0xF) << 57)


def unpack_entry(word):
    return Entry(
        x_ref=wrap(field_of(word, 20, 0), 21),
        slope=wrap(field_of(word, 41, 21), 21),
        offset=field_of(word, 47, 42),
        rows_left=field_of(word, 55, 48),
        dir=field_of(word, 56, 56),
        dose=field_of(word, 60, 57),
    )


def as_entry(entry):
    return unpack_entry(entry) if isinstance(entry, int) else entry


def record_entry(record):
    x = min(record.x, PIXELS << 7)
    return Entry(
        x_ref=x << 5,
        slope=record.slope,
        offset=record.y_start & 0x3F,
        rows_left=record.height,
        dir=record.dir,
        dose=record.dose,
    )


def continues(entry):
    entry = as_entry(entry)
    return entry.offset + entry.rows_left > 64


def advance(entry):
    entry = as_entry(entry)
    step = 64 - entry.offset
    return Entry(
        x_ref=wrap(entry.x_ref + entry.slope * step, 21),
        slope=entry.slope,
        offset=0,
        rows_left=entry.rows_left - step,
        dir=entry.dir,
        dose=entry.dose,
    )


def bucket_marker(band):
    return 1 << 63 | (band & 0xFFFF)


def bucket_stripe_end():
    return 1 << 63 | 1 << 62


# row arithmetic

@dataclass
class RowSpan:
    ya: int
    yb: int
    hs: int
    xa: int
    xb: int
    xl: int
    xr: int
    pmin: int
    pmax: int


def row_span(entry, row):
    """Intercepts of an entry on one row of its band, or None when the row is not crossed."""
    entry = as_entry(entry)
    ya = max(16 * row, entry.offset)
    yb = min(16 * row + 16, entry.offset + entry.rows_left)
    if ya >= yb:
        return None
    xa = clip(wrap(entry.x_ref + entry.slope * (ya - entry.offset), 21), 0, X_LIMIT)
    xb = clip(wrap(entry.x_ref + entry.slope * (yb - entry.offset), 21), 0, X_LIMIT)
    xl = min(xa, xb)
    xr = max(xa, xb)
    return RowSpan(ya, yb, yb - ya, xa, xb, xl, xr, xl >> 12, xr >> 12)


def slope_reciprocal(slope):
    """Exponent e and 13-bit reciprocal R with 1/|slope| close to R * 2**(-13 - e)."""
    m = abs(slope)
    if m == 0:
        raise ValueError("the reciprocal of slope 0 is never used")
    e = m.bit_length() - 1
    t = m >> (e - 11) if e >= 11 else m << (11 - e)
    return e, (1 << 24) // t


def pixel_areas(entry, row):
    """Areas c(p) for p = pmin..pmax in 2**-13 pixel-sixteenths, with the row span."""
    entry = as_entry(entry)
    span = row_span(entry, row)
    if span is None:
        return None, []
    xl, xr, pmin, pmax, hs = span.xl, span.xr, span.pmin, span.pmax, span.hs
    if pmin == pmax:
        return span, [hs * (8192 * (pmin + 1) - xl - xr)]
    e, reciprocal = slope_reciprocal(entry.slope)
    w1 = 4096 * (pmin + 1) - xl
    w2 = xr - 4096 * pmax
    areas = [(w1 * w1 * reciprocal) >> (13 + e)]
    for p in range(pmin + 1, pmax):
        areas.append(((4096 * p - xl + 2048) * reciprocal) >> e)
    areas.append(8192 * hs - ((w2 * w2 * reciprocal) >> (13 + e)))
    return span, areas


def weighted_areas(areas, dose):
    return [(dose * c + 4096) >> 13 for c in areas]


def row_pixel_deltas(entry, row, dose):
    """Every delta that the edge writes in one row as a list of (pixel, delta), pixel 128 and above included."""
    entry = as_entry(entry)
    span, areas = pixel_areas(entry, row)
    if span is None:
        return []
    sign = -1 if entry.dir else 1
    weighted = weighted_areas(areas, dose)
    deltas = []
    previous = 0
    for index, value in enumerate(weighted):
        deltas.append((span.pmin + index, sign * (value - previous)))
        previous = value
    deltas.append((span.pmax + 1, sign * (dose * span.hs - previous)))
    return deltas


def row_passes(entry, row, lanes=None):
    lanes = LANES if lanes is None else lanes
    span = row_span(entry, row)
    if span is None:
        return 0
    return -(-(span.pmax - span.pmin + 1) // lanes)


def pass_count(entry, lanes=None):
    return max(row_passes(entry, row, lanes) for row in range(ROWS))


def row_deltas(entry, row, pass_index, dose, lanes=None):
    """Deltas that pass pass_index of the edge writes in one row, as (pixel, delta).

    Pixels 128 and above are listed as the lanes produce them, and the
    accumulator drops them."""
    lanes = LANES if lanes is None else lanes
    span = row_span(entry, row)
    if span is None:
        return []
    first = span.pmin + pass_index * lanes
    last = first + lanes - 1
    result = []
    for pixel, delta in row_pixel_deltas(entry, row, dose):
        if pixel <= span.pmax and first <= pixel <= last:
            result.append((pixel, delta))
        elif pixel == span.pmax + 1 and first <= span.pmax <= last:
            result.append((pixel, delta))
    return result


# row finish

def prefix_coverage(deltas):
    coverage = []
    total = 0
    for delta in deltas:
        total = wrap(total + delta, DELTA_BITS)
        coverage.append(total)
    return coverage


def gray_level(coverage, thresholds):
    return sum(1 for k in range(1, 32) if coverage >= thresholds[k])


def out_of_range(coverage):
    return coverage < 0 or coverage > COVERAGE_MAX


def finish_row(deltas, thresholds):
    """Gray levels of one accumulated row and whether any pixel saturated."""
    coverage = prefix_coverage(deltas)
    grays = [gray_level(value, thresholds) for value in coverage]
    return grays, any(out_of_range(value) for value in coverage)


def pack_row(grays):
    bits = 0
    for index, gray in enumerate(grays):
        bits |= (gray & 0x1F) << (5 * index)
    return [(bits >> (32 * w)) & 0xFFFFFFFF for w in range(ROW_WORDS)]


# configuration

def reset_doses():
    return [31] * 16


def reset_thresholds():
    return [0] + [128 * k for k in range(1, 32)]


@dataclass
class Config:
    doses: list = field(default_factory=reset_doses)
    thresholds: list = field(default_factory=reset_thresholds)

    def copy(self):
        return Config(list(self.doses), list(self.thresholds))

    def apply(self, word):
        kind = field_of(word, 62, 59)
        if kind == PACKET_DOSE:
            self.doses[field_of(word, 19, 16)] = field_of(word, 4, 0)
        elif kind == PACKET_THRESHOLD:
            index = field_of(word, 20, 16)
            if index:
                self.thresholds[index] = field_of(word, 11, 0)


# band processing

@dataclass
class BandResult:
    stripe: int
    band: int
    edge_issues: int
    passes: int
    new_edges: int
    survivors_in: int
    survivors_out: int
    dropped: int
    saturated: bool
    words: list


def merge(survivors, new_edges):
    order = []
    i = j = 0
    while i < len(survivors) and j < len(new_edges):
        if survivors[i].x_ref <= new_edges[j].x_ref:
            order.append(survivors[i])
            i += 1
        else:
            order.append(new_edges[j])
            j += 1
    order.extend(survivors[i:])
    order.extend(new_edges[j:])
    return order


def render_band(edges, config, lanes):
    """Accumulate the edges of one band and finish its four rows."""
    rows = [[0] * PIXELS for _ in range(ROWS)]
    passes = 0
    for entry in edges:
        count = pass_count(entry, lanes)
        passes += count
        dose = config.doses[entry.dose]
        for row in range(ROWS):
            accumulator = rows[row]
            for pass_index in range(count):
                for pixel, delta in row_deltas(entry, row, pass_index, dose, lanes):
                    if pixel < PIXELS:
                        accumulator[pixel] = wrap(accumulator[pixel] + delta, DELTA_BITS)
    words = []
    saturated = False
    for row in range(ROWS):
        grays, row_saturated = finish_row(rows[row], config.thresholds)
        saturated = saturated or row_saturated
        words.extend(pack_row(grays))
    return words, passes, saturated


def run_bands(stripe_index, band_count, bucket, closed, config, lanes):
    """Band results of one stripe from its bucket contents (entries and markers in order)."""
    new_by_band = {}
    current = None
    last_marker = None
    for item in bucket:
        if isinstance(item, Entry):
            new_by_band.setdefault(current, []).append(item)
        else:
            current = item
            last_marker = item
    if closed:
        finished = band_count
    else:
        finished = last_marker if last_marker is not None else 0
    results = []
    survivors = []
    for band in range(finished):
        new_edges = new_by_band.get(band, [])
        edges = merge(survivors, new_edges)
        next_survivors = []
        dropped = 0
        for entry in edges:
            if continues(entry) and band != band_count - 1:
                if len(next_survivors) < TABLE_ENTRIES:
                    next_survivors.append(advance(entry))
                else:
                    dropped += 1
        words, passes, saturated = render_band(edges, config, lanes)
        results.append(BandResult(stripe_index, band, len(edges), passes, len(new_edges),
                                  len(survivors), len(next_survivors), dropped, saturated, words))
        survivors = next_survivors
    return results


# stream processing

@dataclass
class Stripe:
    index: int
    band_count: int
    start_position: int
    config: Config
    bucket: list = field(default_factory=list)
    end_position: int = None
    drain_position: int = None
    bands: list = field(default_factory=list)


@dataclass
class Result:
    phy_words: list
    status: int
    status_unknown: int
    mask: int
    stripes: list
    bands: list
    ingest_events: list

    @property
    def edge_issues(self):
        return sum(band.edge_issues for band in self.bands)

    @property
    def passes(self):
        return sum(band.passes for band in self.bands)

    @property
    def irq(self):
        if irq_level(self.status & ~self.status_unknown, self.mask):
            return 1
        if irq_level(self.status_unknown, self.mask):
            return None
        return 0


class Rasterizer:
    def __init__(self, lanes=None):
        self.lanes = LANES if lanes is None else lanes
        self.config = Config()
        self.mask = MASK_RESET
        self.ingest_status = 0
        self.clears = []
        self.stripes = []
        self.open_stripe = None
        self.last_band = 0
        self.bucket_band = None
        self.position = 0
        self.events = []

    def report(self, bit, reason):
        self.ingest_status |= 1 << bit
        self.events.append((self.position, bit, reason))

    def drain_all(self):
        for stripe in self.stripes:
            if stripe.end_position is not None and stripe.drain_position is None:
                stripe.drain_position = self.position

    def take(self, word):
        word &= (1 << 64) - 1
        if word >> 63:
            self.take_packet(word)
        else:
            self.take_record(word)
        self.position += 1

    def take_record(self, word):
        stripe = self.open_stripe
        if stripe is None:
            self.report(STATUS_NO_STRIPE, "record outside a stripe")
            return
        record = decode_record(word)
        if record.height == 0:
            return
        band = self.last_band + ((record.y_start >> 6) - self.last_band) % RECORD_BAND_REACH
        if band >= stripe.band_count:
            self.report(STATUS_LATE, "record band %d beyond band count %d" % (band, stripe.band_count))
            return
        self.last_band = band
        if self.bucket_band != band:
            stripe.bucket.append(band)
            self.bucket_band = band
        stripe.bucket.append(record_entry(record))

    def take_packet(self, word):
        kind = field_of(word, 62, 59)
        stripe = self.open_stripe
        if kind == PACKET_STRIPE_START:
            if stripe is not None:
                self.report(STATUS_BAD_PACKET, "stripe start inside a stripe")
                return
            self.drain_all()
            band_count = field_of(word, 15, 0) or 1
            stripe = Stripe(len(self.stripes), band_count, self.position, self.config.copy())
            self.stripes.append(stripe)
            self.open_stripe = stripe
            self.last_band = 0
            self.bucket_band = None
        elif kind == PACKET_STRIPE_END:
            if stripe is None:
                self.report(STATUS_NO_STRIPE, "stripe end outside a stripe")
                return
            stripe.end_position = self.position
            self.open_stripe = None
        elif kind == PACKET_BAND_MARKER:
            if stripe is None:
                self.report(STATUS_NO_STRIPE, "band marker outside a stripe")
                return
            band = field_of(word, 15, 0)
            if band < self.last_band:
                self.report(STATUS_LATE, "band marker %d below band %d" % (band, self.last_band))
                return
            self.last_band = band
        elif kind in (PACKET_DOSE, PACKET_THRESHOLD):
            if stripe is not None:
                self.report(STATUS_CONFIG_DROPPED, "configuration inside a stripe")
                return
            self.drain_all()
            self.config.apply(word)
        elif kind == PACKET_IRQ_MASK:
            self.mask = word & IRQ_MASK_BITS
        elif kind == PACKET_STATUS_CLEAR:
            bits = word & CLEAR_MASK
            self.ingest_status &= ~bits
            self.clears.append((self.position, bits))
        else:
            self.report(STATUS_BAD_PACKET, "reserved packet type %d" % kind)

    def finish(self):
        phy_words = []
        bands = []
        for stripe in self.stripes:
            closed = stripe.end_position is not None
            stripe.bands = run_bands(stripe.index, stripe.band_count, stripe.bucket, closed,
                                     stripe.config, self.lanes)
            bands.extend(stripe.bands)
            for band in stripe.bands:
                phy_words.extend(band.words)
        status = self.ingest_status & sum(1 << bit for bit in INGEST_BITS)
        unknown = 0
        for bit in BACKEND_BITS:
            value, ambiguous = self.backend_bit(bit)
            status |= value << bit
            unknown |= ambiguous << bit
        value, ambiguous = self.stripe_done_bit()
        status |= value << STATUS_STRIPE_DONE
        unknown |= ambiguous << STATUS_STRIPE_DONE
        value, ambiguous = self.underrun_bit()
        status |= value << STATUS_UNDERRUN
        unknown |= ambiguous << STATUS_UNDERRUN
        return Result(phy_words, status, unknown, self.mask, self.stripes, bands, self.events)

    def backend_bit(self, bit):
        # a stripe's table and row finish raise their reports somewhere between its start and
        # its drain, so a clear inside that window leaves the bit unknown
        def raised(stripe):
            if bit == STATUS_TABLE_OVERFLOW:
                return any(band.dropped for band in stripe.bands)
            return any(band.saturated for band in stripe.bands)

        ambiguous = 0
        value = 0
        for stripe in self.stripes:
            if not raised(stripe):
                continue
            window_end = stripe.drain_position if stripe.drain_position is not None else float("inf")
            cleared_after = False
            for position, bits in self.clears:
                if not bits >> bit & 1 or position < stripe.start_position:
                    continue
                if position < window_end:
                    ambiguous = 1
                else:
                    cleared_after = True
            if not cleared_after:
                value = 1
        return value, ambiguous

    def stripe_done_bit(self):
        # stripe_done follows the PHY, which the stream cannot pace, so a clear after a
        # stripe end leaves the bit unknown unless a later stripe ends behind the clear
        ends = [s.end_position for s in self.stripes if s.end_position is not None]
        if not ends:
            return 0, 0
        clears = [position for position, bits in self.clears if bits >> STATUS_STRIPE_DONE & 1]
        last_clear = max(clears) if clears else -1
        if max(ends) > last_clear:
            return 1, 0
        return 0, 1

    def underrun_bit(self):
        # Whether a stripe of two or more bands underruns depends on the PHY's ready and lock, so the bit is
        # never certain to be set. A clear behind a packet held for the stripe's drain comes after its last
        # band has joined the count, which then keeps the stripe from setting the bit again.
        ambiguous = 0
        for stripe in self.stripes:
            if stripe.band_count < 2 or not stripe.bands:
                continue
            cleared_after = stripe.drain_position is not None and any(
                bits >> STATUS_UNDERRUN & 1 and position > stripe.drain_position for position, bits in self.clears)
            if not cleared_after:
                ambiguous = 1
        return 0, ambiguous


def run(words, lanes=None):
    model = Rasterizer(lanes)
    for word in words:
        model.take(word)
    return model.finish()


# hex files

def read_hex(path):
    values = []
    for line in Path(path).read_text().splitlines():
        line = line.split("//", 1)[0].strip()
        if line:
            values.append(int(line, 16))
    return values


def main(argv=None):
    parser = argparse.ArgumentParser(description="rasterizer reference model")
    parser.add_argument("stream", help="stream words, one 64-bit hex word a line")
    parser.add_argument("--lanes", type=int, default=LANES)
    parser.add_argument("--phy", help="write the PHY words here")
    parser.add_argument("--bands", action="store_true", help="print edge issues and passes of every band")
    args = parser.parse_args(argv)

    result = run(read_hex(args.stream), args.lanes)

    if args.phy:
        Path(args.phy).write_text("".join("%08x\n" % word for word in result.phy_words))
    if args.bands:
        for band in result.bands:
            print("stripe %d band %d issues %d passes %d" % (band.stripe, band.band, band.edge_issues, band.passes))
    print("words %d" % len(result.phy_words))
    print("status 0x%04x" % result.status)
    print("edge_issues %d" % result.edge_issues)
    print("passes %d" % result.passes)
    return 0


if __name__ == "__main__":
    sys.exit(main())
