======================================
Area-coverage rasterizer specification
======================================

The rasterizer turns a sorted stream of straight edge records into gray-level
pixels for one 128-pixel sub-stripe of a multi-beam mask writer. Edges are
collected into bands of four rows. For each band an active-edge table issues
every live edge once on a broadcast bus, four edge units (one for each row of
the band) add the exact dose-weighted area of the edge into a row accumulator,
and the row finish turns each accumulated row into 32 gray levels. Finished
bands wait in a row buffer and leave through the serializer PHY at 32 bits per
cycle. The process is sky130 (sky130hd cells and the kit's SRAM macros) and
the clock is 75 MHz (13.333 ns).

The ports and registers are listed in the interface document (Rasterizer
interface). The reference model (``model/rasterizer_model.py``) follows this
document bit for bit.

Levels and units
================

The top level is ``rasterizer``. The partition ``edge_unit`` is hardened once
and placed four times as ``u_edge_unit0`` to ``u_edge_unit3``. Instance r
computes row r of every band (row 0 is the top row of the band). Because one
netlist serves all four rows, the row number is a static input port
(``row[1:0]``) that the top ties to r, and the partition is timed with that
port unconstrained in value.

.. list-table::
   :header-rows: 1

   * - Unit
     - Level
     - Function
   * - ``stream_ingest``
     - top
     - decodes records and packets, converts records to table entries, writes
       the bucket, holds configuration until the previous stripe has drained
   * - ``edge_bucket``
     - top
     - FIFO of new edges and band markers in two SRAMs side by side
       (``u_bucket_lo``, ``u_bucket_hi``)
   * - ``active_edge_table``
     - top
     - merges survivors with new edges, advances x to the next band, retires
       ended edges, counts passes and issues one edge a cycle, in two SRAMs
       side by side (``u_table_lo``, ``u_table_hi``)
   * - ``band_sequencer``
     - top
     - band count within the stripe, band end, minimum band interval,
       row-buffer credits, stripe end and drain
   * - ``row_buffer``
     - top
     - four SRAMs (``u_row_buffer0`` to ``u_row_buffer3``), SRAM r holding
       row r of 25 bands, 20 words a row
   * - ``phy_feeder``
     - top
     - reads 80 words a band, drives the PHY, stops on ``ready``, waits for
       lock
   * - ``status_block``
     - top
     - sticky status, interrupt mask and interrupt
   * - ``edge_setup``
     - partition
     - row intercepts, slope reciprocal, first, last and interior pixel terms
   * - ``coverage_lane``
     - partition
     - dose-weighted area of the edge in one pixel (``LANES`` copies), and the
       remainder adder for the pixel after the last one crossed
   * - ``row_accumulator``
     - partition
     - two banks of 128 signed 13-bit pixel deltas
   * - ``row_finish``
     - partition
     - prefix sum two pixels a cycle, quantization, packing into 32-bit words,
       clear

SRAMs, clock gates and synchronizers sit behind the wrappers ``sram_32x512``
(``sky130_sram_2kbyte_1rw1r_32x512_8``), ``clock_gate``
(``sky130_fd_sc_hd__sdlclkp_4``), ``sync_2ff`` and ``reset_sync``. In every
SRAM, port 0 only writes and port 1 only reads.

``LANES`` is a parameter of ``edge_unit`` whose value is set in the package
``raster_pkg`` and is not overridden at the instances. The accepted range is 6
to 10, and the delivered value is 8.

Formats
=======

Units
-----

Rows are counted from the top of the stripe. y is given in sixteenths of a row
and x in pixels with binary fractions. Band b covers rows 4b to 4b + 3, that
is y from 64b to 64b + 63 in sixteenths. Within a band, the offset of a y
value is its low six bits.

Stream word
-----------

Every stream word is 64 bits. Bit 63 clear marks an edge record and bit 63 set
a packet.

.. list-table:: Edge record
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 63
     - 0
     -
   * - 62:49
     - ``y_start``
     - unsigned, rows with 4 fraction bits, modulo 1024 rows
   * - 48:41
     - ``height``
     - unsigned, rows with 4 fraction bits (0 to 15 15/16)
   * - 40:26
     - ``x``
     - unsigned, pixels with 7 fraction bits, x at ``y_start``
   * - 25:5
     - ``slope``
     - two's complement, dx/dy in pixels a row with 8 fraction bits
   * - 4
     - ``dir``
     - 0 adds coverage to the right of the edge, 1 subtracts it
   * - 3:0
     - ``dose``
     - index into the dose table

The upstream fracture engine clips segments to the sub-stripe, so both ends of
an edge lie within 0 to 128 pixels. ``x`` above 128.0 is taken as 128.0. A
record with ``height`` 0 has no area and is discarded at ingest without a
report. The slope range of plus or minus 4096 pixels a row covers a segment
1/16 row tall that spans the sub-stripe (2048 pixels a row).

.. list-table:: Packets (bit 63 set, type in bits 62:59)
   :header-rows: 1

   * - Type
     - Packet
     - Fields
     - Handling
   * - 0
     - stripe start
     - bits 15:0 band count (1 to 65535, with 0 taken as 1)
     - held until the previous stripe has drained, then forwarded
   * - 1
     - stripe end
     -
     - accepted at once, written to the bucket as a marker
   * - 2
     - band marker
     - bits 15:0 absolute band number
     - accepted at once
   * - 3
     - dose table entry
     - bits 19:16 index, bits 4:0 dose
     - held until the previous stripe has drained, then forwarded
   * - 4
     - gray threshold
     - bits 20:16 index k (1 to 31, with 0 ignored), bits 11:0 threshold
     - held until the previous stripe has drained, then forwarded
   * - 5
     - interrupt mask
     - bits 7:0 mask, bits 13:8 reserved and written as 0
     - accepted at once
   * - 6
     - status clear
     - bits 7:0 and 13, a one clears the status bit
     - accepted at once
   * - 7 to 15
     - reserved
     -
     - accepted, discarded and reported (``bad_packet``)

Bits that a packet does not name are ignored. Bits 13:8 of the interrupt mask
packet are reserved for mask bits of status bits 13:8 and must be written as
0, because a later release can give them a meaning (from release 1.3).

Table entry
-----------

The bucket and the active-edge table hold 64-bit entries. Bits 31:0 are in the
``_lo`` SRAM and bits 63:32 in the ``_hi`` SRAM at the same address. The
broadcast bus carries the same format.

.. list-table:: Table entry
   :header-rows: 1

   * - Bits
     - Field
     - Format
   * - 20:0
     - ``x_ref``
     - two's complement, pixels with 12 fraction bits, x at the reference
       row, modulo 512 pixels
   * - 41:21
     - ``slope``
     - as in the record
   * - 47:42
     - ``offset``
     - unsigned sixteenths of a row, the reference row's offset in the band
   * - 55:48
     - ``rows_left``
     - unsigned sixteenths of a row below the reference row (1 to 255)
   * - 56
     - ``dir``
     - as in the record
   * - 60:57
     - ``dose``
     - dose index
   * - 63:61
     - 0 in an edge entry
     -

A new edge's entry has ``x_ref`` = ``x`` shifted left by five bits,
``offset`` = ``y_start`` bits 5:0 and ``rows_left`` = ``height``.

An edge ends in its band when ``offset`` + ``rows_left`` is at most 64.
Otherwise it survives into the next band with the reference row moved to that
band's top::

    x_ref'     = (x_ref + slope * (64 - offset)) mod 2**21
    offset'    = 0
    rows_left' = rows_left - (64 - offset)

The product of an 8-fraction-bit slope and a sixteenth-row count has 12
fraction bits, so the advance is exact. The reference row always lies within
the edge's own height, so for records that keep to the clipping rule
``x_ref`` stays within 0 to 128 pixels. The field is 21 bits wide so that
nothing is lost to the 20 bits that those values need.

Bucket marker entries have bit 63 set. Bit 62 set marks the stripe end, and
otherwise bits 15:0 give the absolute band number of the records that follow
it.

Broadcast bus
-------------

The top registers each command once and sends it to the four partitions, which
register it at their pins. There is no back-pressure.

.. list-table::
   :header-rows: 1

   * - ``bc_kind``
     - Command
     - ``bc_data``
   * - 0
     - edge pass ``bc_pass`` of an edge
     - table entry
   * - 1
     - band end
     - 0
   * - 2
     - configuration
     - the stream packet (stripe start, dose table entry or gray threshold)
   * - 3
     - reserved, ignored by the partition
     -

Configuration takes effect for every later command. The partition ignores a
stripe start.

Row arithmetic
==============

The edge unit of row r treats each edge pass as follows. All values are
integers, ``>>`` is an arithmetic right shift and ``wrap21`` keeps 21 bits
and reads them as two's complement.

Row span::

    ya = max(16 r, offset)
    yb = min(16 r + 16, offset + rows_left)
    if ya >= yb: the row is not crossed and nothing is written
    hs = yb - ya                                    (1 to 16 sixteenths)

Intercepts, evaluated only inside the edge's height and then clipped to the
sub-stripe (units of 2**-12 pixel)::

    xa = clip(wrap21(x_ref + slope * (ya - offset)), 0, 524288)
    xb = clip(wrap21(x_ref + slope * (yb - offset)), 0, 524288)
    xl = min(xa, xb);  xr = max(xa, xb)
    pmin = xl >> 12;   pmax = xr >> 12              (0 to 128)

The row's pixel count is ``N = pmax - pmin + 1``, and the pass count of the
edge is the largest ``ceil(N / LANES)`` over the rows that it crosses in the
band. The table computes it with this same arithmetic and sends it as the
number of commands, ``bc_pass`` counting from 0.

Slope reciprocal. With ``m = |slope|`` (1 to 2**20) and ``e`` the position of
its most significant one::

    t = (m >> (e - 11)) if e >= 11 else (m << (11 - e))     (2048 to 4095)
    R = floor(2**24 / t)                                    (4097 to 8192)

so that ``1/m`` is about ``R * 2**(-13 - e)``. The reciprocal is needed only
when ``pmin < pmax``, in which case m is at least 1.

Pixel area ``c(p)`` of the edge inside pixel p within the row span, in units
of 2**-13 pixel-sixteenths (8192 is one pixel a sixteenth of a row tall)::

    if pmin == pmax:
        c(pmin) = hs * (8192 * (pmin + 1) - xl - xr)
    else:
        w1 = 4096 * (pmin + 1) - xl                  (1 to 4096)
        w2 = xr - 4096 * pmax                        (0 to 4095)
        c(pmin) = (w1 * w1 * R) >> (13 + e)
        c(p)    = ((4096 * p - xl + 2048) * R) >> e          pmin < p < pmax
        c(pmax) = 8192 * hs - ((w2 * w2 * R) >> (13 + e))

The first term is the triangle right of the edge in its first pixel, the
interior term is linear in p, so the lanes need only an adder each, and the
last term is the pixel less the triangle left of the edge. Because ``t``
keeps 12 bits of m, ``R`` is within 2**-11 of the true reciprocal, and each
``c(p)`` is within 2**-11 of a full pixel row (8192 * hs) plus one unit of
the exact area.

Dose weighting and rounding, once for each pixel, with D the dose table's
value for the entry's index (0 to 31)::

    q(p) = (D * c(p) + 4096) >> 13

Pixel deltas, with ``s`` = +1 for ``dir`` 0 and -1 for ``dir`` 1, and
``q(pmin - 1)`` = 0::

    delta(p)        = s * (q(p) - q(p - 1))          pmin <= p <= pmax
    delta(pmax + 1) = s * (D * hs - q(pmax))         the remainder adder

The deltas of the row sum to ``s * D * hs`` exactly, so every edge's row total
is exact and a closed figure leaves no residue to its right. Deltas for pixels
128 and above are dropped.

Pass q of the edge writes the lane deltas of pixels ``pmin + q * LANES`` to
``pmin + q * LANES + LANES - 1`` that lie within pmin to pmax, and the
remainder when pmax lies in that window, so one pass writes at most
``LANES + 1`` consecutive pixels. An edge that crosses at most ``LANES``
pixels in each row of the band takes one pass.

Accumulator and row finish
--------------------------

Each pixel delta is added into the accumulator bank of the current band in
13-bit two's complement that wraps. At a band end the banks swap. The row
finish forms the prefix sum ``cov(i)`` over pixels 0 to i, in 13 bits that
wrap, read as two's complement, two pixels a cycle, and clears the bank
behind it. The sum is exact whenever the true coverage lies within -4096 to
4095. A full pixel at full dose is 31 * 16 = 496, so eight overlapping
full-dose figures (3968) fit.

Gray level of pixel i::

    gray(i) = number of k in 1..31 with cov(i) >= thr(k)

with ``thr(k)`` an unsigned 12-bit threshold and a signed comparison. A pixel
whose ``cov(i)`` is negative or above 3968 is reported on ``saturated``. Its
gray level is still given by the rule above, which clamps it to 0 to 31.

The gray row is 640 bits with pixel i in bits 5i + 4 to 5i, and it leaves as
20 words of 32 bits, word w holding bits 32w + 31 to 32w. A band is sent as
row 0 to row 3, 80 words.

After reset every dose table entry is 31 and ``thr(k)`` = 128 k.

Widths and bounds
-----------------

The accumulator width follows from the dose format and the overlap that must
add up. The dose is 5 bits, so a pixel fully covered over a row of 16
sixteenths at full dose is 31 * 16 = 496. Eight overlapping full-dose figures
reach 8 * 496 = 3968, which is below 2**12 = 4096, so signed 13-bit
coverage holds them with 128 to spare. Because the accumulator and the prefix
sum both wrap in 13 bits, the prefix sum equals the true coverage modulo
8192, and it is exact for any order of edges as long as the final coverage
lies within -4096 to 4095. The deltas need no more width than that. Coverage
above 3968 is reported, and the threshold range (0 to 4095) is that of the
positive half.

The pass count is largest for an edge that crosses the whole sub-stripe in one
row. With pmin = 0 and pmax = 128 (an end at exactly 128.0) the row has
N = 129 pixels, so the count is ceil(129 / ``LANES``), which is 22 at six
lanes, 17 at eight and 13 at ten. Twenty-two passes need the 5 bits of ``bc_pass``,
which counts to 31. Note that at eight lanes an edge ending exactly at 128.0
takes one pass more than 128 / 8, because pixel 128 counts in N although its
deltas are dropped.

For records that keep to the clipping rule the intermediate values stay
within these ranges, which fix the widths of the edge setup and the lanes.

.. list-table::
   :header-rows: 1

   * - Value
     - Range
     - Bits
   * - ``hs``
     - 1 to 16
     - 5
   * - ``xa``, ``xb``, ``xl``, ``xr``
     - 0 to 2**19
     - 20
   * - ``pmin``, ``pmax``
     - 0 to 128
     - 8
   * - ``e``
     - 0 to 20
     - 5
   * - ``R``
     - 4097 to 8192
     - 14
   * - ``c(p)``
     - 0 to 8192 * 16
     - 18
   * - ``q(p)``
     - 0 to 496
     - 9
   * - ``delta(p)``
     - -496 to 496
     - 10, added in 13

A record whose ends do not both lie within 0 to 128 pixels breaks the
clipping rule. The formulas then still define its result, but the gray
levels of the rows that it crosses and the ``saturated`` report of its band
are not specified, and the hardware may truncate the values above to their
widths. Every other row, band and status bit is unaffected. A record with
``x`` above 128.0 whose line stays within the sub-stripe from 128.0 keeps to
the rule.

Band and stripe sequencing
==========================

A stripe is a stripe start with its band count, its edge records and a stripe
end. Bands are numbered from 0 within the stripe.

Ingest. The stream is sorted by start row and then by x. Each record's band
is unwrapped against ``last_band``, the band of the previous accepted record
or band marker::

    band = last_band + ((y_start >> 6) - last_band) mod 256

so a record's band may be up to 255 bands after ``last_band``. Before any
record whose band is 256 or more bands after that of the previous accepted
record or band marker, the stream carries a band marker with the absolute band
number, which sets ``last_band``. Note that this is a distance in bands and
not in rows, so a record 1021 rows after the previous one can already be 256
bands further on. A stripe start sets ``last_band`` to 0, and an accepted
record sets it to the record's band. A band marker below ``last_band`` is
discarded and reported (``late``), as is a record whose band is not below the
band count, and neither changes ``last_band``. A band marker at or above the
band count is accepted, so the records behind it are reported. Records, band
markers and stripe ends outside a stripe are discarded and reported
(``no_stripe``). The stripe check comes first, so a record of height 0 is
reported outside a stripe and discarded silently inside one, whatever its
band. When a record's band differs from that of the bucket's last marker,
ingest writes a marker entry with the new band ahead of the record. A band marker packet itself
writes nothing to the bucket. The stripe end is written as a marker entry
that closes every remaining band.

Table. For band k the table half k mod 2 holds the survivors of band k - 1
in the order they were written, and the bucket holds the new edges of band k
behind a marker for band k. The merge compares the two heads' ``x_ref`` as
signed numbers and issues the survivor when it is less than or equal to the
new edge, otherwise the new edge. When one input is used up it issues the
rest of the other. The new-edge input is used up when the bucket's head is a
marker for a later band or the stripe end. Each issued edge is sent for its
pass count, and if it continues past band k and k is not the stripe's last
band, its advanced entry is written to the other half. A half holds 256
entries. A survivor that would be the 257th of its half is discarded and
reported (``table_overflow``).

A survivor of the new half can be written in the last cycles of the band
before, when the next band already reads it. Survivor reads of the new half
therefore stay behind the entries that were written at least one cycle
earlier, or the entry being written is forwarded into the survivor queue, and
no table address is read and written in the same cycle.

Band end. Once every edge of band k has been issued, the band sequencer sends
the band end when the row buffer has a free band slot and at least
``MIN_BAND_INTERVAL`` = 72 cycles have passed since the previous band end,
so that a bank is never reused before the row finish has cleared it. Every
band of the stripe is finished and sent, empty ones too. The bank swap in the
partition takes place when the band end reaches the accumulator, after every
delta of the edges sent before it.

Drain. A stripe has drained when its last band's rows have left the row
finish and been written to the row buffer. Stripe start, dose table and
threshold packets that arrive outside a stripe are taken into the stream
port, which keeps ``s_ready`` low until the previous stripe has drained and
forwards them on the broadcast bus. Words behind a held packet wait. A
threshold packet with index 0 waits and is forwarded like the others, and the
partition ignores it. A dose table or threshold packet that arrives between a
stripe start and its stripe end is discarded at once and reported
(``config_dropped``), so configuration never changes inside a stripe. A
stripe start inside a stripe is discarded and reported (``bad_packet``).
Because every held packet waits for the drain, configuration applies to every
band of the next stripe and to none of the previous one.

A band is finished only when the table knows that it has no more new edges,
that is when the bucket holds a marker for a later band or the stripe end.
The bands of an open stripe up to the band of its last record are therefore
finished and sent, and the rest wait for more records or the stripe end.
``stripe_done`` is set one edge before the PHY takes the last word of a
stripe, and ``busy`` is high while a stripe is open or a band of an earlier
stripe has not yet been sent, and for five cycles while a forwarded
configuration packet passes through the table's pipeline (interface
document, Status register and interrupt).

Capacities
----------

.. list-table::
   :header-rows: 1

   * - Store
     - Capacity
     - When full
   * - edge bucket
     - 512 entries, records and markers together
     - ``s_ready`` is low until the table has read an entry
   * - table half
     - 256 survivors
     - the survivor is discarded, ``table_overflow``
   * - row buffer
     - 25 bands, 20 words a row in each of four SRAMs (500 of 512 words)
     - the band end waits for a free slot
   * - accumulator
     - two banks of 128 deltas of 13 bits
     - the band end waits for the minimum band interval

Rates and latencies
-------------------

The table issues one broadcast command a cycle. A band whose edges need P
passes in all takes P + 1 commands (the last one is the band end) and at most
two idle cycles at the band switch while survivor reads wait for the entries
being written. When every edge needs one pass and the band holds more than
80 edges, the table and not the PHY sets the pace, and the issue rate, 100
times the edges issued over the cycles taken, must be at least 95.

The minimum band interval comes from the row finish. The band end reaches the
bank swap 16 cycles after it is registered at the partition's pins, through
the edge setup, lane and accumulator stages. The row finish then reads and
clears two pixels a cycle, so the last pixel pair of a row of 128 pixels is
cleared 64 cycles after the swap, and the row's last word leaves ``gray_data``
84 cycles after the pins. Every band end takes the same 16 cycles to the swap,
so band ends at least 72 cycles apart at the pins are at least 72 cycles apart
at the swap, and the bank that one band end swaps out is clear when the next
one swaps it back in. The interval of 72 cycles is set in ``raster_pkg`` as
``MIN_BAND_INTERVAL``. Two pixels a cycle make 10 bits a cycle, so the 20
words of a row need 20 of the 64 cycles and the 32-bit ``gray_data`` never
falls behind, even with empty bands at the minimum interval.

The PHY takes one 32-bit word a cycle, so a band of four 640-bit rows, 80
words, drains in 80 cycles. Bands that arrive faster than that, down to the
minimum interval of 72 cycles, fill the row buffer, which holds 25 bands
because 25 bands of 20 words a row fill 500 of the 512 words of each row
SRAM. When the buffer is full the band sequencer holds the band end, so a
long run of empty bands proceeds at the PHY's 80 cycles a band.

PHY output
==========

The feeder sends each band's 80 words in row order as soon as the band's rows
are in the row buffer. ``u_phy`` takes every word that arrives with
``valid`` high. It lowers ``ready`` while six words of space are left, as a
stop request and not as a handshake. ``ready`` is registered next to the PHY
and the feeder issues no read in the cycle after it sees ``ready`` low, so at
most five words follow the fall of ``ready``. While the synchronized ``lock``
is low the feeder issues no read, and words already read still leave. A fall
of ``lock`` sets ``lock_lost``. The pin timing of the PHY and the counting of
words after ``ready`` falls are given in the interface document (Rasterizer
interface, Serializer PHY).

The feeder counts the finished bands in ``bands_ready``. A band joins at the
edge after ``band_written`` and leaves at the edge after its 80th word is read,
so a band that is being read still counts. The feeder reads only while the
count is above 0, the registered ``ready`` is high and the synchronized
``lock`` is high. Its ``in_flight`` flop marks a stripe whose words are being
read. Every read loads it, with 0 when the word is the 80th of a band whose
slot is marked as the stripe's last (``stripe_last``, the same condition that
raises ``stripe_done``) and with 1 otherwise, and it holds between reads. The
feeder raises ``underrun`` in every cycle in which ``in_flight`` is 1, the
count is 0 and the registered ``ready`` and the synchronized ``lock`` are
high. These are the cycles in which a read is lost inside a stripe.
The signal comes from flops only and is registered in the status block. The
cycle timing of the count and of ``underrun`` is given in the interface
document (Rasterizer interface, Band count and underrun).

.. list-table:: Feeder registers added in release 1.1
   :header-rows: 1
   :widths: 16 8 8 68

   * - Register
     - Bits
     - Reset
     - Next state
   * - ``in_flight``
     - 1
     - 0
     - on a read, 0 for the 80th word of the stripe's last band and 1 for
       any other word, otherwise held

Errors and status
=================

No error stops the block. Every error discards what caused it, sets a sticky
status bit and lets the stream go on. The status bits and the interrupt are
listed in the interface document (Rasterizer interface, Status register and
interrupt). The outcomes are these.

.. list-table::
   :header-rows: 1
   :widths: 40 40 20

   * - Case
     - Outcome
     - Status bit
   * - record, band marker or stripe end outside a stripe
     - discarded
     - ``no_stripe``
   * - record whose band is not below the band count
     - discarded, ``last_band`` unchanged
     - ``late``
   * - band marker below ``last_band``
     - discarded, ``last_band`` unchanged
     - ``late``
   * - record of height 0 inside a stripe
     - discarded
     - none
   * - dose table or threshold packet inside a stripe
     - discarded, configuration unchanged
     - ``config_dropped``
   * - stripe start inside a stripe
     - discarded, the open stripe goes on
     - ``bad_packet``
   * - packet type 7 to 15
     - discarded
     - ``bad_packet``
   * - survivor beyond 256 in a table half
     - discarded from the next band on, complete in its current band
     - ``table_overflow``
   * - finished pixel with coverage below 0 or above 3968
     - gray level by the threshold rule (0 to 31)
     - ``saturated``
   * - fall of the synchronized PHY ``lock``
     - reads stop until ``lock`` is high again, no word is lost
     - ``lock_lost``
   * - PHY ready and locked inside a stripe with no band in the row buffer
     - the feeder has no word for the PHY until the next band is written, no
       word is lost
     - ``underrun``
   * - record that breaks the clipping rule
     - its own rows are not specified
     - none

A status clear packet clears the sticky bits at the positions of the ones in
its bits 7:0 and 13. When a clear and a new event for the same bit meet in one
cycle, the event wins and the bit stays set. The ingest bits (``late``,
``config_dropped``, ``bad_packet``, ``no_stripe``) are set at the rising edge
at which a mask or clear packet in the same place of the stream would act,
the edge after the first cycle in which the word is the oldest that the port
holds, so their order against a clear is the stream order. The table and the
row finish set ``table_overflow`` and ``saturated`` while the stripe is
processed, which can be long after its words were taken, so a clear of those
bits is ordered against them only once the stripe has drained, for example
behind the next held packet. ``stripe_done`` and ``underrun``
follow the PHY and are never ordered against the stream.

Status bits 12:8 are a registered copy of the feeder's band count, and bit 13
is ``underrun``. Both were added in release 1.1 as an ECO on the routed top
and are part of the RTL from release 1.2. Release 1.0 reads bits 13:8 as 0. The ingest passes bits 13:0 of a status
clear or interrupt mask packet to the status block, which uses bits 7:0 for
the sticky bits and the mask and bit 13 for ``underrun``. Up to release 1.3
``underrun`` has no mask bit and never raises ``irq``, and release 1.4 gives it
mask bit 13 (interface document, Underrun interrupt). Every 1.0 register keeps its name and its
next state, and the new registers are plain flops without a clock gate.

.. list-table:: Status block registers added in release 1.1
   :header-rows: 1
   :widths: 16 8 8 68

   * - Register
     - Bits
     - Reset
     - Next state
   * - ``waiting``
     - 5
     - 0
     - the feeder's ``bands_ready``, shown as ``status[12:8]``
   * - ``underrun``
     - 1
     - 0
     - set by the feeder's ``underrun``, otherwise cleared by a status clear
       with bit 13 set, otherwise held, shown as ``status[13]``

Resets
======

``rst_n`` is asynchronous at the port. In ``func`` its assertion and its
release pass through ``reset_sync``, two flops clocked by ``clk``, so the
reset reaches every flop at a clock edge and is timed as recovery and
removal. The first stage drives only the second. The flops that drive the
PHY's ``data`` and ``valid`` have no reset of their own, so nothing that the
PHY samples changes outside a clock edge, and ``valid`` is loaded low from the
feeder's reset state at the next edge. In ``shift`` (``scan_mode`` high) the
port drives the reset directly.

``rst_n`` must be held low for at least 4 cycles of a running ``clk``. One
cycle can be lost when ``rst_n`` falls close to an edge and the first stage
of ``reset_sync`` misses it or resolves late, two cycles carry the assertion
through both stages, and one more cycle holds the synchronized reset low at
every flop, which also loads the unreset PHY flops with ``valid`` low before
the release can start. The PHY itself is not reset by ``rst_n``, and its
``ready`` and ``lock`` go on as the PHY drives them.

A reset clears every flop of both levels except the flops that drive the PHY's
``data`` and ``valid``, which have no reset and are loaded with ``valid`` low
through their D input instead. After a reset the bucket and both table halves
are empty, the stripe is closed, the row buffer has no band, both accumulator
banks are zero, configuration returns to its reset values, the sticky status
bits are 0 and the interrupt mask is 0x7F. Words taken before the reset are
lost, and a band that was being sent to the PHY is cut short. ``s_ready`` is
low from the second rising edge after ``rst_n`` falls, the edge after the
first stage has sampled it low, and ``valid`` at the PHY is low from the
third, so one more word can be sent at the second edge and taken by the PHY at
the third. After ``rst_n`` rises, ``s_ready`` is low until the third rising
edge of ``clk`` and rises at that edge, so the first word is taken at the
fourth rising edge if ``s_valid`` is high. When ``rst_n`` changes within the
recovery window of the first stage, everything happens one edge later. SRAM
contents are not cleared and are never read before they are written.

Before the first reset after power-up has acted, the PHY can take up to
three words of undefined data at the first three rising edges of ``clk``,
because the flops that drive its ``data`` and ``valid`` have no reset and the
synchronized reset loads ``valid`` low only at the third rising edge with
``rst_n`` low. An asynchronous reset on those flops would move ``valid`` off
a clock edge when a reset starts, so they have none.

Floorplan
=========

The sizes below are estimates from the planned cell counts, made before the
first synthesis. A sky130hd scan flop (``sdfrtp``) is 31.3 um2 and the other
cells of a datapath like this one average about 7.8 um2. A partition of
16,000 cells with about 4,000 flops (the two banks are 3,328 of them) is
therefore about 0.22 mm2 of cells, and at 50% utilization and an aspect ratio
of 2:1 its outline is about 0.93 x 0.47 mm. The four partitions are stacked
in one column, all in orientation R0, with 40 um channels, 2.0 mm in all.

The top's core is sized from a starting utilization of 44%, counted as the
area of every instance over the core area, as the flow and the sign-off
placement figure count it.

.. list-table::
   :header-rows: 1

   * - Instances
     - Each
     - Area (mm2)
   * - four ``edge_unit`` outlines
     - 0.93 x 0.47 mm
     - 1.75
   * - eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - 683.1 x 416.54 um
     - 2.28
   * - ``serdes_phy``
     - 300 x 200 um
     - 0.06
   * - top standard cells, about 16,000
     - about 13.7 um2
     - 0.22
   * - total
     -
     - 4.30

At 44% the core is 9.8 mm2, which at 3:2 gives a core of about 3.83 x 2.55
mm. The bucket and table SRAMs form one column of four in R0 or mirrored,
4 x 416.54 um plus three gaps of at least 60 um, about 1.85 mm, which fits
the core's height, whereas rotated they would need 2.73 mm. Each row-buffer
SRAM (416.54 um tall) sits east of its partition within the partition's pitch
of 0.51 mm. From west to east the ingest strip, the SRAM column (0.68 mm),
the merge, the partitions (0.93 mm), the row buffer (0.68 mm) and the feeder
with the PHY (0.30 mm and its 25 um keep-out) leave about 1 mm of the 3.83 mm
width for the logic strips and channels.

Measured sizes
--------------

The first syntheses put the partition far above the planned 16,000 cells at
every lane count from 6 to 10 (43,209, 46,724 and 49,375 cells), so the
planned size is corrected to about 47,000 cells and 352,000 um2 at eight
lanes, and the partition is neither padded nor cut. With the product stage of
the edge setup split in two, the partition synthesizes to 47,067 cells
(352,011 um2), and its 2:1 outline at 50% is 1187.905 x 595.955 um
(0.708 mm2). 44% over all instances then gives the top a die of
4263.60 x 2842.40 um (12.119 mm2). The top's own logic is 13,538 synthesized
cells. The run records give the figures and the runs that made them.

RTL freeze
----------

The RTL of both levels is frozen at commit 1c3f0c4, the change in which the
reset synchronizer's first stage feeds only its second. The partition's RTL
has not changed since commit 7945c68. On the frozen netlists the starting
utilization gives the partition an outline of 1187.905 x 595.955 um
(0.708 mm2) at 50.39% and the top a die of 4263.60 x 2842.40 um
(12.119 mm2) at 44.04% over all instances.

The RTL changed once after the freeze, for release 1.1, whose status bits
13:8 were first made as an ECO on the routed 1.0 top (Late changes). Release
1.2 takes that change into the RTL of the top (the feeder, the status block,
the ingest and the top module) and its testbench change into the testbench,
and builds both levels again with the flow, constraints and floorplan of
release 1.1. The partition's RTL is unchanged.

Spare cells
===========

Both levels carry groups of spare cells, so that a late change can be made in
metal only. A group is a tie cell (``conb_1``), two each of ``nand2_1``,
``nor2_1`` and ``inv_2``, one each of ``mux2_1``, ``and2_1``, ``or2_1``,
``xor2_1``, ``a21oi_1`` and ``o21ai_1``, and an antenna diode (``diode_2``),
71.3 um2 in all. A group among registers also holds two scan flops with reset
(``sdfrtp_1``, 62.6 um2), the kind that the design uses. Every gate input and
both flops' D are tied to the group's tie-low net, and the outputs are left
open. The flops have their scan enable on ``scan_en``, their reset on the
synchronized reset and their clock on the free clock net. They are made just
before the scan chains are stitched and are stitched like every other flop, so
a used spare flop needs only its D and its functional loads wired, and they
are sinks of the clock tree, balanced like the others. Every spare cell except
the flops, and each tie-low net, is dont_touch and fixed in place, so that
repair, resizing and power recovery keep them. The flops stay free, because
the stitcher, the tree builders and repair move their pins, and from
placement repair on they are legalized like other cells, so that a flop that
repair resizes stays legal.

The reach of a group is 150 um, measured as the Manhattan distance from its
centre to the centre of a logic cell.

.. list-table:: Spare groups
   :header-rows: 1

   * - Level
     - Placement
     - Groups
     - Cells and area
   * - ``edge_unit``
     - an 8 by 4 grid over the core, made at global placement; a cell of the
       grid is 148.0 x 147.6 um, so no point is more than 147.8 um from its
       group's target
     - 32, all with flops
     - 512 cells, 64 of them flops, 4,284.1 um2 (0.6% of the core)
   * - ``rasterizer``
     - with flops in each square of 150 um that holds 20 of the top's flops,
       at their centroid, made at global placement after the pins are fixed
       and the cells placed around them; then, after placement repair,
       groups without flops by a greedy cover until every logic cell
       (port, repair and clock buffers among them) is within 150 um
     - 138, 23 of them with flops (release 1.5's top)
     - 1,978 cells, 46 of them flops, 11,290.8 um2 (0.09% of the core)

The partition's count is fixed by its grid. The top's follows from its layout,
since its logic reaches every edge: the ingest at the west edge, the merge,
the partition column's inputs and outputs, the row buffer, the feeder and the
port buffers. Only register clusters get flops, so that no remote spare flop
becomes the top's latest clock sink. With the spare flops on them, the
partition's chains hold 3,036 and 3,035 flops and the top's 510 each. The
integration notes list where the groups lie.

Clocks and power
================

There is one clock, ``clk``, at 13.333 ns in ``func`` and 50 ns in
``shift``, with 0.4 ns of setup and 0.05 ns of hold uncertainty. It enters at
the southwest corner. The insertion delay from the port to any flop or to the
PHY's clock pin is at most 6.0 ns, and the skew across both levels, the PHY
included, at most 0.7 ns. The skew is split as 0.2 ns inside the partition,
0.25 ns of balance at the top and 0.25 ns for on-chip variation on the
unshared paths. For skew the PHY counts as a sink at its pin arrival plus its
0.9 ns internal insertion, so its branch reaches the pin about 0.9 ns before
the mean of the flops at the slow corner. At the fast corner the buffers are
about 2.6 times faster and the 0.9 ns is not, so there the PHY's registers
clock after the flops and ``data`` and ``valid`` need hold delay.

Insertion is measured at the slow corner with the late derate of 1.05 on the
whole path. Skew is the largest late arrival at one sink less the early
arrival at another, over every pair of sinks, less the difference between the
late and early arrival at the last clock pin that both paths share, so the
0.95 and 1.05 derates count only on the unshared parts of the two paths. The
flat clock check finds that pin by tracing each sink's clock path back to the
``clk`` port through buffers, clock gates and the partition pins, and fails
on any sink that cannot be traced or has no arrival.

Partition tree
--------------

The partition's clock tree is built by the flow rather than by the tree
builder, so that every flop sits the same number of cells below the ``clk``
pin. A clkbuf_16 beside the pin drives a root at the centre of the
partition. The root drives three levels of branch buffers (4, 16 and 64
drivers), each placed at the centroid of the loads it serves, and the last
level drives 474 leaves of about eight each. A leaf is either a clock gate
followed by a clkbuf_8 or clkbuf_16 at the centroid of the gate's flops, or a
delay cell followed by a buffer of the same sizes that drives a cluster of 13
or 14 ungated flops. A gate cannot drive its flops directly, because an
sdlclkp_4 reaches the 0.15 ns slew limit at tt with about 50 fF, less than a
gate's flops and their wire. The delay cell ahead of a free leaf stands in for
the gate's own delay, so a flop is seven cells below the pin.

At ss each stage takes 0.35 to 0.6 ns: 0.42 ns for the pin buffer, 0.60 ns
for the root, 0.40 to 0.55 ns for each branch level, and about 0.72 ns for a
leaf. The insertion from the pin is therefore about 3.15 ns, not the 2.0 ns
that the plan assumed. After the tree is built, every driver and a dummy load
beside it (a clock inverter with no load of its own) are sized level by level
towards the latest arrival that the fastest sizes allow, with a slew limit of
0.20 ns at ss, which keeps every clock pin under 0.15 ns at tt. The tree
builder is still called, on the pin's net alone, and finds no sink to build.

From release 1.3 the routed layout's first ECO round trims the leaves again,
on the parasitics extracted from the routed layout: each leaf's gate or
delay cell, dummy load and buffer step to the sizes whose delay brings its
flops' mean to the 97th percentile of the leaves' earliest means, so that
the leaves make up the spread that routing gives the upper levels (0.174 ns
at the third level in release 1.3's second clean build, where placement
estimates had trimmed the leaves to other figures). The round then routes
every net again but the clock nets whose pins stayed, and the next round's
extraction measures the result (run record *Release 1.3 run*, Partition
tree trimmed as routed). Release 1.3's partition r7 spreads its flops
0.177 ns without derates in the flat clock check, against 0.309 ns before
the routed trim.

The partition's timing view gives its flops' shortest and longest tree paths
as ``min_clock_tree_path`` and ``max_clock_tree_path`` of the ``clk`` pin. The
slow view is written from parasitics extracted with the maximum-RC rules, as
sign-off extracts them, and the flat clock check fails when the view and the
partition's flops in the flat run differ by more than 0.1 ns.

Top trunk
---------

The top's flops and clock gates are split at the partition column into two
ribs, each rooted at the centroid of its sinks, and the tree builder builds
the ribs and the gated nets below them. A trunk of clkbuf_16 buffers then
runs from the corner port east along the south channel and north to a hub
west of the partition column, between partitions 1 and 2. A buffer beside the
port drives the whole stem, 2,680 um of wire, to the hub's buffer, because
a repeater halfway added more cell delay than it took off the wire. Every
other trunk path has a repeater at most every 1,400 um. From the hub, two half buffers feed the four partition
pins, each through a buffer of its own beside the pin, so the pin sees the
sharp edge with which the partition's view was written. Two heads feed the
west rib and, across the channel between partitions 1 and 2, the east rib
and the PHY. Each clock gate hangs on a tap buffer fed from its rib's input
net, and each SRAM clock pin on a buffer of its own beside it.

Each trunk stage takes about 0.5 ns at ss, because each buffer drives about
0.25 pF of wire. Routed (top r9c), the partition pins are reached 2.39 ns
after the port and the partitions' flops 2.96 to 3.14 ns after their pins,
so the latest flop arrives at 5.54 ns without derates and 5.81 ns with the
1.05 late derate, within the 6.0 ns cap. The derates add about 0.38 ns to
the skew, because everything below the hub is unshared, which leaves
0.32 ns for the spread of all sinks without derates.

The branches are balanced on the routed database, not on placement
estimates, which were 0.3 ns off on the leaf nets. After detailed routing the
final stage extracts both corners and groups every clock sink by the cell
that drives it (a leaf buffer, a clock gate's buffer, a macro pin's own
buffer). A partition pin counts at its arrival plus the mean of its view's
tree paths, and the PHY's pin at its arrival plus 0.9 ns. The ECO runs in
three rounds, each ending with the touched nets placed and routed again, a
fresh extraction and timing repair at both corners.

1. Mending. The resizer leaves clock nets alone, so a clock net over the
   slew or capacitance limit as routed, or with a flop or macro clock pin
   over 0.20 ns of slew at ss (which keeps it under 0.15 ns at tt), is
   mended first. A leaf buffer whose loads spread over more than 150 um, or
   lie more than 150 um from it, gives way to one copy of itself at the
   centroid of each cluster of its loads, clusters spanning at most 150 um
   in x and in y, all on its own input net, so the number of stages stays.
   Any other clock buffer gets a copy on its own input net at the centroid
   of the half of its loads that lies lowest or furthest west, and a
   macro's output pin a clkbuf_4 10 um outside the macro. The tree builder
   had put the row buffer's gated leaves up to 430 um from flops that
   spread over 600 um (r8b: 385 ps at tt).
2. Balance. Each group gets a copy of its driver, which takes the group's
   sinks, and delay cells ahead of the copy until the group's mean reaches
   the latest group's within 0.05 ns. The delay a chain adds is read from
   the chain's input, because a splice drops the extracted wire of the net
   that it cuts. A group that needs less than a copy's own delay gets its
   driver resized instead, where the driver clocks only that group.
3. Trim. The chains' new nets have no wire until they are routed, so the
   chains come out up to 0.25 ns later than estimated (r9a). On the fresh
   extraction, each group more than 0.05 ns off the target gets one stage
   resized, its driver or a stage of its chain, to the size that brings its
   mean nearest the target. A resized driver keeps its sinks within
   0.16 ns at ss, since its net is routed again after the estimate.

Routed (r9c), the top's flops spread 0.252 ns without derates, the SRAM
clock pins lie inside that window and the PHY's registers 0.02 ns before the
flops' mean. The earliest group is a leaf of the row buffer that also clocks
two clock gates, which neither a copy (0.2 ns, more than its 0.16 ns need)
nor a resize (which would move the gated branches) can bring up. The skew
with on-chip variation and the common path removed is 0.681 ns.

After the ECO's last timing repair, each PHY ``data`` and ``valid`` pin with
less than 0.15 ns of hold slack at ff on the resizer's estimate gets a delay
cell (``dlygate4sd3_1``) beside the pin, because the routed extraction read
up to 0.07 ns less slack there than the estimate.

The static IR drop limit of 3% per rail is split as 1.0% inside the
partition and 2.0% at the top, which also holds the PHY's supply pins within
2%. Each SRAM is taken as 8 mW and the PHY as 21.6 mW (12 mA at 1.8 V).

Every flop is a scan flop. Each partition has two chains, reached through
``scan_in[2r + 1:2r]`` and ``scan_out[2r + 1:2r]`` for row r, and the top has
four chains of its own on bits 11:8. No chain is longer than 3,500 flops, so
a load takes at most 175 us at 20 MHz, and no chain ends on the first stage
of a synchronizer.

Power budget
============

Release 2.0 was not signed off, because its flat clock skew missed the goal
of Clock goals, and the sources here build release 1.2. This section and
the three after it describe release 2.0 as its commit (2a043eb) builds it.

Release 2.0 keeps the function, the targets and the limits of release 1.2 and
draws less power in the clock network and the registers of both levels. The
budget starts from release 1.1's sign-off ``power`` check (workload run of the
testbench, tt, 13.333 ns), grouped by cell and module from its per-instance
table. The partition's activity in that check is that of row 0
(``u_edge_unit0``). Release 1.2 builds the same partition as release 1.1, so
its partition figures are the same.

The sign-off ``power`` and ``ir`` checks add the limits' ``[power]`` figure
of each macro to the power that the macro's own view gives. They therefore
count the PHY at 43.2 mW (21.6 mW of leakage in its view and 21.6 mW from
the limits) and each SRAM at about 12.2 mW (4.2 mW from its view and 8 mW).
The project's own IR check takes the requirements' figures, 21.6 mW for the
PHY and 8.0 mW for each SRAM. The goals below are for the standard cells,
which neither way of counting changes.

Partition
---------

The partition drew 31.77 mW. Its flops clocked in every cycle are 37% of
its 6,007 flops and take 96% of the flop power: an ungated flop draws about
4.5 uW, of which 3.5 uW charges its clock pin, and its leaf buffer about
1.8 uW more, against 0.1 uW for a gated flop. The goal of release 2.0 is
28.6 mW, 10% below release 1.1. Each cell is counted in one row.

.. list-table:: Partition power, release 1.1, and the plan for release 2.0
   :header-rows: 1
   :widths: 28 9 33 11 19

   * - Group
     - mW
     - Plan
     - Saving, mW
     - Figure it rests on
   * - 757 flops of the pin registers, setup stages 1 to 7 and the
       reciprocal, on the free clock
     - 3.44
     - unchanged, because they hold a valid edge in most cycles
     - 0
     - stage valid 0.930 to 0.944
   * - 1,021 flops of setup stages 8 to 11 and the area and level stages of
       ``edge_unit`` and the lanes, on the free clock
     - 4.75
     - clock gates on each stage's valid
     - 1.0
     - clock pins 3.62 mW, valid 0.703
   * - 208 flops of the accumulator's slot data, on the free clock
     - 0.90
     - a clock gate on each slot's load
     - 0.65
     - clock pins 0.74 mW, slot load 0.116
   * - 222 flops of the row finish pipeline, on the free clock
     - 0.90
     - clock gates on the finish's busy and valid bits
     - 0.4
     - clock pins 0.79 mW, busy 0.453
   * - 19 other flops on the free clock, 3,780 gated flops
     - 0.47
     - unchanged
     - 0
     -
   * - clock tree above the leaves, with 175 delay cells and 558 dummy
       loads
     - 4.24
     - five cells from pin to flop, no delay cells, no dummy loads (Partition
       tree for release 2.0)
     - 2.3
     - the tree's estimate on the gated netlist, 6.93 against 9.26 mW
   * - 171 leaf buffers of the free flops
     - 4.08
     - fewer, fuller leaves, and about 1,450 flops behind gates
     - in the row above
     -
   * - 303 clock gates and their leaf buffers
     - 0.75
     - about 50 more gates
     - -0.15
     - about 3 uW a gate
   * - 3,200 repair and wire buffers
     - 3.87
     - buffers that timing does not need removed or made smaller, with
       every corner still met
     - not estimated
     - the recovery's own report
   * - other logic
     - 8.38
     - unchanged
     - 0
     -

The gates' savings are the gated flops' clock-pin power over their idle
fraction, less the new gates. The tree's estimate on the gated netlist
already counts the gated leaves at their gates' duties. The planned savings
add up to about 4.2 mW, or 27.6 mW.

Top
---

The top's own cells drew 27.80 mW (``power_mw`` less ``macro_power_mw``).
Its clock network drew 13.66 mW, and only 1.22 mW of that charges the clock
pins of its flops, gates, SRAMs, partitions and PHY (5.03 pF at tt), which no
change of the tree removes. The goal of release 2.0 is 23.0 mW.

.. list-table:: Top power, release 1.1, and the plan for release 2.0
   :header-rows: 1
   :widths: 28 9 33 11 19

   * - Group
     - mW
     - Plan
     - Saving, mW
     - Figure it rests on
   * - 526 balance copies and delay cells (``clock_pad``) and the 138 rib
       leaves that drive only a balance chain
     - 8.23
     - the partitions reached about 0.55 ns earlier, the ribs built with
       fewer levels and fuller leaves, and the rest of the balance made once
       at each rib's root
     - 1.7 to 4.3
     - the rebuilt ribs' arrivals at the clock tree stage (design review P2)
   * - 218 dummy loads of the tree builder
     - 0.94
     - the ribs built without dummy loads
     - 0.9
     - cell power
   * - 16 clock cells that clock nothing
     - 0.32
     - removed by the balance
     - 0.3
     - cell power
   * - trunk, rib roots and branches, gated branches, gate taps, SRAM pin
       buffers and the leaves that drive sinks
     - 4.17
     - unchanged in kind
     - 0
     -
   * - 128 flops of the row buffer's input word, on the free clock
     - 0.49
     - a clock gate on each row's ``gray_valid``
     - 0.4
     - clock pins 0.45 mW, input valid 0.141
   * - other 1,865 flops
     - 7.04
     - unchanged
     - 0
     - enables of the queue entries are frequent
   * - 3,806 repair and wire buffers
     - 5.13
     - buffers that timing does not need removed or made smaller
     - not estimated
     - the recovery's own report
   * - other logic
     - 1.48
     - unchanged
     - 0
     -

The top's own tree is nearly as late as the partitions: without the balance
cells its flop groups arrive 4.36 to 5.33 ns after the port at ss, its SRAM
pins 4.52 to 5.20 ns and the partitions' flops 5.42 ns on average. With only
the partitions earlier, every top group later than the new target would
still need its chain, and the saving would be about 0.1 mW. A delay at each
rib's root alone, with release 1.2's ribs, saves about 1.7 mW. The ribs are
therefore rebuilt as well, with leaves of 20 to 30 flops and one branch level
between a rib's root and its leaves, in place of groups of about 8 flops four
levels below the root. The goal of 23.0 mW needs 4.8 mW, so it holds only if
the rebuilt ribs bring every top group before the partitions (design review
P2), which saves up to 4.3 mW.

Clock gating
------------

Each new gate is a ``clock_gate`` with the register group's own load
condition as its enable, ORed with the reset as the existing gates are, and
``scan_en`` as its test enable, so every gate passes the clock in shift and
``scan_mode`` works as before. A register may go behind a gate only where
its value is never read while the gate holds it: a data register whose
stage valid stays on the free clock and falls to 0, or a register that
already holds its value under an enable, whose multiplexer the gate then
replaces. Valid, band-end and control bits stay on the free clock. No gate
sits behind another, and every gated net drives only flops, as the
partition's tree requires.

.. list-table:: Gates of release 2.0
   :header-rows: 1
   :widths: 34 34 12 20

   * - Registers
     - Enable
     - Duty
     - Flops
   * - setup stage 8 data (``u_setup/u_s8_gate``)
     - stage 7's valid
     - 0.930
     - 127
   * - setup stages 9, 10 and 11 data, one gate each
     - the previous stage's valid
     - 0.703
     - 241, 161 and 156
   * - area and level fields in ``edge_unit``, one gate each
     - the setup output's and the area stage's valid
     - 0.703
     - 32 and 27
   * - ``area_q`` and ``level`` of each lane, one gate each
     - the same two valids
     - 0.703
     - 22 and 9 a lane, 9 lanes
   * - each accumulator slot's delta and group, 16 gates
     - the slot's load (the next value of its enable)
     - 0.116
     - 13 a slot
   * - row finish read sequence
     - ``start`` or busy
     - 0.453
     - 7
   * - row finish pixel pair, coverage, compare, level and packing stages,
       one gate each
     - each stage's incoming valid
     - 0.453
     - 27, 26, 62, 10 and 36
   * - row finish output word
     - the word's completion (the next value of ``gray_valid``)
     - 0.141
     - 32
   * - row buffer input word, one gate for each row
     - ``gray_valid`` of that row
     - 0.141
     - 32 a row

The partition has 47 new gates over 1,431 flops, 350 gates in all, and
5,211 gated and 798 free flops (3,780 and 2,242 in release 1.2). It
synthesizes to 47,163 cells (47,067).

The enable reaches the gate's latch, which is transparent while the clock is
low, and is timed at the gate's clock pin as a clock gating check. A gate's
clock pin leads its flops by the gate and its leaf, 0.61 to 0.83 ns at ss,
and a gate that drives several leaves through a branch buffer leads them by
1.05 to 1.41 ns, so an enable has that much less than the period. Every
enable is therefore a flop output or one gate of flop outputs, never the
next value of a valid that a compare decides in the same cycle (design
review P1). Stage 8's gate therefore takes stage 7's valid flop rather than
the pass window check that stage 8's valid loads, at a duty of 0.930
instead of 0.703, which gives up about 0.1 mW. The slot loads and the
finish's word completion are shallow functions of flops.
The row buffer's gates take ``gray_valid`` from the partitions' pins, with
more than 5 ns of setup slack.

Each gated module is proved equal to its release 1.2 form by k-induction
(``make formal-gating``, in ``make test``), with ``scan_en`` low and the run
starting in reset. The release 1.2 forms are kept beside the proofs under
their own module names.

.. list-table:: Gating proofs
   :header-rows: 1
   :widths: 20 50 30

   * - Proof
     - What is compared
     - Broken copy that must fail
   * - ``finish_gating``
     - every port in every cycle
     - word gate on the level stage's valid
   * - ``buffer_gating``
     - every port and every SRAM pin; the SRAM read data of both copies is
       tied together, since the model has no contents
     - input gate one cycle late
   * - ``accumulator_gating``
     - every port in every cycle after a reset
     - slot gate one cycle late
   * - ``lane_gating``
     - all nine lanes' level, delta and remainder while the level stage holds
       an edge
     - level gate one cycle early
   * - ``setup_gating``
     - ``edge_write`` and ``band_end`` in every cycle, every other output
       while ``edge_write`` is set
     - stage 10's gate one cycle late

The setup proof assumes that the product registers of stage 2, and of stages
8 and 9 while their edge bit is set, match in both copies, because without
that cut the induction ran for over 40 minutes without a result. Both copies
compute them with the same expressions from operands that the proof shows
equal, and ``make formal-gating`` checks that those lines equal release 1.2's
before it runs. ``edge_unit`` itself has no proof, because two copies would
hold about 12,000 flops. Its own gates load the area and level fields, which
the lane proof and the bench cover.

The sign-off draws on the gated RTL leave these survivors in changed
modules. Each fails the proof named when it is applied to a copy of the
source.

.. list-table:: Surviving mutants in gated modules
   :header-rows: 1
   :widths: 46 54

   * - Mutant
     - Covered by
   * - ``coverage_lane``, area bit 21 stuck at 0
     - ``lane_gating`` (``same_level``, 1 s)
   * - ``row_buffer``, bit 4 of the word counter stuck at 1
     - ``buffer_gating`` (``same_band_written`` at step 42)
   * - ``edge_setup``, bit 3 of the stage 8 dose-height product inverted
     - ``setup_gating`` without the cut, and the check of the product lines
   * - ``edge_setup``, dose gate 15 with ``command_data[19]`` stuck at 0
     - ``setup_gating`` (the invariant ``doses_match``)
   * - ``edge_setup``, bit 16 of the stage 10 product stuck at 0
     - ``setup_gating`` (``same_fields``)
   * - ``edge_setup``, ``command_kind == KIND_EDGE`` stuck at 1
     - ``setup_gating`` (``same_edge_write``)
   * - ``row_finish``, ``range_odd`` with ``coverage_valid`` inverted
     - ``finish_gating`` (``same_saturated``)

Partition tree for release 2.0
------------------------------

The tree keeps release 1.2's approach, built by the flow so that every flop
sits the same number of cells below the ``clk`` pin, but with five cells
instead of seven, no delay cell ahead of a leaf and no dummy load. A gate
that holds more flops than one leaf drives within the slew limit (about 18
at ``clkbuf_16`` within 0.20 ns at ss) drives its leaves itself where it has
two within 60 um of each other, and otherwise sits one level higher, on a
quadrant driver, with split buffers below it, so that its flops keep five
cells to the pin. The stage list below was measured on a placement of
release 2.0's gated netlist at ss with placement parasitics, each stage's
delay from its driver's output.

.. list-table:: Partition tree stages for release 2.0
   :header-rows: 1
   :widths: 8 30 28 10 16

   * - Depth
     - Stage
     - Cells
     - Count
     - Delay at ss (ns)
   * - 1
     - pin buffer, beside the ``clk`` pin
     - clkbuf_16
     - 1
     - 0.620
   * - 2
     - quadrant drivers
     - clkbuf_16
     - 4
     - 0.790 to 0.891
   * - 3
     - branch drivers, each with at most 0.15 pF of pins and wire; gates
       of four leaves or more (setup stages 8 to 11, the finish's compare)
       and of two leaves more than 60 um apart
     - clkbuf_8 or clkbuf_16; sdlclkp_2 or sdlclkp_4
     - 42; 13
     - 0.409 to 0.637; 0.459 to 0.682
   * - 4
     - clock gates; free buffers that stand in for a gate's delay; split
       buffers below the gates of depth 3
     - sdlclkp_4 or sdlclkp_2; clkbuf_4 to 16; clkbuf_4 to 16
     - 337; 15; 23
     - 0.337 to 0.538; 0.387 to 0.528; 0.382 to 0.472
   * - 5
     - leaves of up to 18 flops
     - clkbuf_16 (a few clkbuf_8 and clkbuf_4)
     - 475
     - 0.235 to 0.442

The insertion from the pin is 2.66 to 2.91 ns at placement and 2.52 to
2.75 ns after a global route (mean 2.63 ns), against 3.09 to 4.21 ns for
release 1.2's scripts on the same gated placement, which give each gate one
leaf and so drive 241 flops from one leaf. The tree's power estimate at tt
on the workload is 6.92 mW after a global route, with the new gates'
enables at the tool's default activity because the workload had not been
simulated on the gated netlist, against 8.67 mW for release 1.2's scripts
on the gated netlist and 9.26 mW for release 1.2's tree on its own netlist
by the same method (9.07 mW in sign-off). Without dummy loads the balance
works on the sizes of the branch drivers, gates, free and split buffers and
leaves, and on the place of a gate or buffer between its driver and its
leaves. Each cell to be trimmed is timed over its choices, with the cells of
the other kind held in place, and the branch drivers are set so that every
group's mean meets one target. A global route inside the clock tree stage
then times every cell's sizes again on the routed estimate, and the cells
step once more, because free leaves routed about 0.04 ns earlier than gated
ones that placement parasitics showed level.

The flops spread 0.245 ns at placement and 0.228 ns after the global route,
over the 0.2 ns share (design review P4); the 1st to 99th percentile spans
0.167 ns. The same trim on release 1.2's netlist reached 0.120 and 0.175 ns.
The latest flops sit under one large gate's split buffer and one free
buffer, and the earliest under a free leaf of two flops. As routed in
release 2.0's layout the flops spread 0.278 ns without derates, with the
latest under the accumulator's slot gates and some pixel gates, so the
routed spread misses the share as well. Every new gate's
enable had at least +0.363 ns of setup slack at ss on the first form of this
tree, and those launched by flops at least +5.6 ns, because the worst enable
path is the reset that each enable takes in.

Top tree for release 2.0
------------------------

The trunk and the partition branches stay as in release 1.2. The PHY
branch is built to reach the PHY's pin 0.9 ns before the partitions' mean,
about 4.0 ns after the port at ss instead of 4.47 ns, so that the PHY's
registers meet the new target and clock about 0.55 ns after the flops' mean
at ff, as in release 1.2 (design review P3). Three more things change.

1. The ribs are built by the tree builder with sink clusters of up to 25
   flops within 150 um and without dummy loads, in place of about 8 flops a
   leaf four levels below each rib's root. Release 1.1's flops need 66 to
   100 such leaves, about 53 to 79 in the west rib and 14 to 21 in the east
   rib, with one branch level between a rib's root and its leaves. The SRAM
   pin buffers hang on the rebuilt ribs. The rebuilt ribs are measured at
   the clock tree stage on release 1.2's placement before a layout run:
   every top group and SRAM pin must arrive at least 0.05 ns before the
   partitions' mean (design review P2). If they do not, the target is the
   latest sink and the 5.5 ns goal is listed as missed.
2. The partition's tree becomes about 0.55 ns shorter (Partition tree for
   release 2.0), so the partitions' flops, the latest sinks, arrive about
   4.9 ns after the port at ss instead of 5.4 ns. The new target is the
   partitions' mean as routed, as before.
3. Delay cells go ahead of the trunk buffer that feeds each rib's input net,
   which also feeds the rib's gate taps, at the clock tree stage and on the
   placement estimate, until the rib's latest sink arrives 0.65 ns before
   the partitions' mean. In release 2.0's first layout a margin of 0.35 ns
   let routing move a west group 0.53 ns later than the estimate, past the
   partitions, so that the balance padded every group to it. The routed
   balance then pads each group by what is left, with a copy of its driver
   and delay cells, or with one resize.

Release 1.1's routed balance added 0.47 to 1.11 ns to the west rib's 193
groups with 418 cells and 0 to 0.96 ns to the east rib's 61 groups with 104
cells. A delay of 0.50 ns at the west rib's root alone would have left 0 to
0.56 ns for its groups and saved about 250 cells. The balance also removes
the clock cells that clock no sink once it has moved the sinks (16 cells in
release 1.1: six repeaters on a net without a load, nine copies and a leaf
that drove only dummy loads).

Clock goals
-----------

Release 2.0 also aims at a flat insertion of at most 5.5 ns and a skew of at
most 0.62 ns with on-chip variation, as goals of the flat clock check beside
its limits of 6.0 and 0.7 ns, which stay. Both follow from a partition tree
about 0.55 ns shorter: the latest partition flop then arrives about 5.0 ns
after the port without derates (5.3 ns with the 1.05 derate). The derates
on the unshared paths below the hub, which is about 1.5 ns after the port,
add 0.39 ns to release 1.2's skew (0.625 ns with them, 0.234 ns without)
and about 0.34 ns on the shorter paths, which with release 1.2's spread
gives about 0.58 ns. Both goals hold only with the top's groups and the PHY
brought before the new target (design review P2 and P3).

From release 1.3 the flat clock check's goal lines hold release 1.2's
margins instead: insertion at most 5.85 ns and skew at most 0.66 ns, against
release 1.2's 5.781 and 0.606 ns and the same flow's scatter of 0.606 to
0.681 ns over four layouts. The top's tree stage plans its latest sink for
the insertion goal: it takes the latest estimated sink with the late derate
of 1.05 and reports it against 5.85 ns, with each rib's latest flop against
the partitions' mean, since the routed clock ECO pads every group to the
latest one. The ECO's own bound stays 5.71 ns without derates, the 6.0 ns
limit over the derate.

Late changes
============

A change to the function after the freeze is made first as an ECO on the
routed database of the release it changes, so that every cell and wire of
that release keeps its place and the change can be signed off without a new
layout. Releases 1.1 and 1.4 were made this way, and their scripts and
patches stand at their release commits (1e2c29b and 7133f36). The next
release takes the change into the RTL and builds the layout again, as
releases 1.2 and 1.5 did. Release 1.5 keeps release 1.4's patches and ECO
script in ``eco/`` and ``flow/eco``, outside the build.

The RTL change and the testbench change are kept as patches in ``eco/`` and
applied to a copy of the sources, so the frozen sources and ``make`` still
build the released databases. The patched copy is synthesized with the top's
own settings. The patch script then runs as the only edit of one round of
the common routed-database ECO (``flow/common/eco.tcl``), in a work folder of
its own whose routed database is the released top's final one, with a
sign-off configuration of its own that carries the same limits and a
``[frozen]`` table against the released database. Release 1.1's script took
these steps.

1. Register match. Each register of the patched netlist is matched to a
   released register by its name where synthesis took the name from the RTL,
   and otherwise by the name of its output net, because synthesis numbers
   unnamed registers afresh on every run and names a register after a port
   that it drives. A released register without a counterpart, or one matched
   twice, stops the patch. The registers left over are the new ones.
2. Cones. Each new register's inputs are traced back through the patched
   netlist to a released register, a port or a macro pin. A net that also
   feeds a pin of a released register (of the register that it matches) is
   that pin's net in the layout, which the flow has only buffered, so it is
   read where it already runs. Every gate on the way is copied.
3. Ports. Each output listed as changed gets a ``buf_4`` at its pin, as the
   flow gives every port, and the tie cell that held it is removed with any
   gate left without a load.
4. Places. A new register sits at the centroid of its module's registers, so
   that the leaf clocking them is close. A copied gate sits at the mean of
   the cells on its nets.
5. Clock, reset and scan enable. A new register is clocked from the leaf of
   the existing tree with the least slew at ss among those that clock a flop
   within 100 um of it, because the nearest leaf went over the clock-pin slew
   limit at tt in release 1.1's first attempts. Its reset comes from the
   nearest register on the same reset net, and its scan enable is the
   nearest net of the scan enable's buffer tree.
6. Scan. The new registers join the end of the top chain whose end lies
   nearest to them, and a buffer of their own drives the chain's port buffer.
7. Taps. A new gate more than 50 um from the nearest pin of a released net
   that it reads gets a buffer beside that pin, so that the long wire is a
   new net.
8. Legalization. Every released cell is locked while the new cells are
   placed.
9. Repair. With every released cell and net held (dont_touch), the resizer
   repairs slew, capacitance, setup and hold on the new nets at the flow's
   margins (50% on slew, 30% on capacitance).

The common ECO round then takes the wires off every net whose pins changed
and routes them again, repairs antennas and fills, and extracts both corners.
The detailed router also takes up and lays again released nets beside the
patch where it needs their tracks (about 100 in release 1.1), so the timing
checks, not ``[frozen]``, guard those wires. A second round runs only when
the extraction shows a violation. Release 1.1's patch added 128 cells,
removed 6 and moved none.

Reference model
===============

``model/rasterizer_model.py`` implements this document in plain Python
without cycles. From the stream words it gives the ordered PHY words, the
final sticky status bits and, for every band, the edge issues and passes for a
``LANES`` value given as an argument (by default the one in ``raster_pkg``).
Each step is also a function of its own, so that units can be compared alone:
``row_span`` gives the intercepts, ``slope_reciprocal`` gives e and R,
``pixel_areas`` the areas c(p), ``row_deltas(entry, row, pass, dose, lanes)``
the deltas of one pass in one row, ``pass_count`` the number of passes,
``advance`` the survivor entry, ``merge`` the issue order and ``finish_row``
and ``pack_row`` the gray words. When a status bit depends on timing that the
stream does not fix (a clear against ``table_overflow``, ``saturated`` or
``stripe_done`` as above), the model marks it as unknown. The model's own
checks are in ``model/test_model.py`` and run with ``make model-test``.

Test plan
=========

The testbench is self-checking and is written from this document and the
interface document, not from the RTL. It sends the
stream words of a test case, compares every word that reaches the PHY with
the reference model's list, and compares the final status and ``irq``. The
cases are generated with fixed seeds into ``tests/cases`` and described
there. Each run ends with ``BENCH PASS`` only if every word matched and no
check failed.

.. list-table::
   :header-rows: 1
   :widths: 12 18 56 14

   * - Run
     - Cases
     - Traffic and what it covers
     - Review finding
   * - ``random``
     - ``random``
     - random closed figures over three stripes with new configuration
       between them, a figure inside one row of its band and shallow
       figures of several passes, then the same with gaps on the stream and
       drain stalls at the PHY: row arithmetic, merge, every row of every
       partition
     - S1
   * - ``packets``
     - ``packets``
     - every packet kind at the start, middle and end of a stripe and
       outside one, then a stripe of 500 bands whose last record is in band
       100: held and accepted packets, every ingest error, drain
     - R1
   * - ``bands``
     - ``bands``, ``full``
     - empty and one-edge bands back to back from an empty row buffer, then
       a stripe one band longer than the row buffer with the PHY stopped
       until its last band waits for a slot: minimum band interval,
       row-buffer credits, gray output rate
     - R2
   * - ``wide``
     - ``wide``
     - edges across all 128 pixels, the largest valid slopes, 1/16 row over
       64 pixels, and the shallow edge whose intercept at the next band's top
       is 64 pixels: pass counting, ``bc_pass`` width, survivor advance
     - R3, R4, S2
   * - ``marker``
     - ``far``, ``marker``
     - a record in band 16,384 of a 16,385-band stripe behind a band marker,
       whose words must all be taken within 200 cycles before a reset cuts
       the stripe, then a stripe over 1024 rows long with a wider empty
       stretch behind a band marker, and a late marker, then a stripe of 10
       bands whose record unwraps to band 65,540 behind a band marker at
       65,530: band unwrap, band numbers from 16,384 on, a band past 65,535
       reported late
     - R5
   * - ``vertical``
     - ``vertical``
     - vertical edges, edges crossing exactly ``LANES`` pixels every cycle,
       closed figures at many slopes, eight overlapping full-dose figures:
       remainder adder, residue-free figures, coverage limit
     - R7
   * - ``survivors``
     - ``survivors``
     - alternating one-edge bands whose edges continue, bands leaving one and
       two survivors: table reads at a band switch
     - R12
   * - ``overflow``
     - ``overflow``, ``saturation``
     - 256 and then 300 survivors of one band, and eight, nine and
       eight-and-a-bit overlapping figures and a reversed figure: table
       capacity, wrapping, ``table_overflow`` and ``saturated``
     -
   * - ``workload``
     - ``workload``
     - bands of more than 80 one-pass edges, with ``FIGURE issue_rate_pct``
       printed for the longest run of them, then busy bands of short edges
       fed by the stream whose last edges continue: issue rate of at least
       95, at most two idle cycles at every switch between busy bands,
       activity for power
     - R12
   * - ``ready``
     - ``bands``
     - ``ready`` falling at every offset within a band: at most five words
       after the fall, no word lost or repeated
     - R6
   * - ``lock``
     - ``random``
     - ``lock`` falling in mid-band: reads stop, no word lost, ``lock_lost``
     -
   * - ``reset``
     - several
     - reset of 4 cycles in mid-traffic and from a random state, an access in
       the first cycle after reset, then a case from the start, and a last
       case with ``scan_mode`` high, where the port reset acts at once:
       reset outcome, ``s_ready`` low from the second edge after ``rst_n``
       falls and ``valid`` from the third (the word sent at the second edge
       must be the next word of the band being cut), ``s_ready`` high at the
       third edge after it rises
     - S3

In every run the testbench also checks ``irq`` against the status and the
mask in every cycle, and that ``stripe_done`` rises with the last word of a
stripe and at no other time. The issue rate is measured at the PHY. In a run
of bands of more than 80 edge issues each band reaches the PHY a fixed time
after its band end, so the time between the first words of two bands is the
time that the table took for the second of them.

The ``wide`` case is also simulated with ``LANES`` at 6 and at 10, in a copy
of ``raster_pkg`` and against cases generated for that lane count, because
the testbench cannot override the parameter. Outside the bench, a four-state
simulation checks that no control output is unknown after reset, and a scan
shift simulation passes a pattern through every chain.

Four mutants of the sign-off draw survive every run, because no input that
keeps to this document reaches the condition that they change. Each such
condition is an assertion in ``tb/rasterizer_assertions.sv``, which is bound
into the RTL modules and compiled with the testbench outside sign-off, since
the sign-off testbench may not reach inside the design. Every run passes
with it, and each assertion fails when its condition is forced.

.. list-table::
   :header-rows: 1
   :widths: 22 22 36 20

   * - Place
     - Mutant
     - Why no input reaches it
     - Assertion
   * - ``coverage_lane``, interior term
     - bit 21 of the area stuck at 0
     - ``c(p)`` of a pixel before ``pmax`` lies within 0 to 8192 * 16 for
       records that keep to the clipping rule
     - ``interior_area_bit21``
   * - ``prefetch_queue`` of the survivors
     - bit 62 of an entry stuck at 0
     - a table entry has bits 63:61 at 0, and a survivor is read only after
       it has been written
     - ``survivor_bit62``
   * - ``rasterizer``, ``busy``
     - ``stripe_open || band_open`` stuck at 0
     - a stripe start opens the band sequence in the same cycle, the last
       band ends only after the stripe end, and an open band keeps
       ``drained`` low
     - ``busy_open_covered``
   * - ``stream_ingest``, dose or threshold packet inside a stripe
     - forwarded as if outside a stripe
     - the table takes configuration only while no band is open
     - ``dropped_config_not_ready``

A fifth mutant of the draw, bit 14 of the band of the last marker that the
ingest wrote into the bucket stuck at 0, stops the stream at the first record
from band 16,384 on, and the ``far`` case of the ``marker`` run catches it.

Release 1.1 changed the runs as follows, and the later releases keep them. The
``survivors`` case runs inside ``vertical`` and ``reset``, and the
``underrun`` run takes its place. Every run compares ``status[13:8]`` with the
interface document's rules in every cycle. The ``packets`` run starts with the
``idle`` case, which sends each packet kind alone outside a stripe and checks
``busy`` in every cycle, and the ``overflow`` run ends with the ``bucket``
case, which fills the edge bucket so that a stripe end must wait for a free
entry.

A mutant of release 1.1's draw that lets the ingest take a held dose or
threshold packet once the stripe has drained, without ``config_ready``,
survives every run. A k-induction proof on the ingest, table, band sequencer
and feeder (``make formal``) shows that such a packet never finds the stripe
drained while the table is not ready, and the same property fails on a copy
of the band sequencer whose ``drained`` ignores the unwritten bands. The proof
assumes that ``band_written`` comes only after the table has sent that band's
end, which is not proved and is checked in simulation instead by the
assertion ``written_after_end`` in every run of ``make bench-assert``.

Mask bit 13 (from release 1.4) changes the runs as follows. The testbench in
``tb/`` stays as it was locked, and ``make bench-src`` applies
``bench/irq_mask_13.patch`` to a copy that every run reads. Every run checks
``irq`` in every cycle against the rule of the interface document (Status
register and interrupt, Underrun interrupt), mask bit 13 included. A mask
packet acts within eight cycles of its transfer, and until then ``irq`` may
follow the mask in effect or a later write that can have acted, in stream
order. Where the word before a mask packet is a status clear of an ingest bit
that is set, the mask acts at the edge after that bit falls, or after its own
transfer if that comes later, and ``irq`` is held to that edge. The
``packets`` run ends with the ``irq_compatible`` case, whose mask packets
leave bits 13:8 clear (design review Q3). At release 1.4 (7133f36) ``make
eco-bench-compatible`` ran it, with every other run that leaves mask bit 13
clear, on release 1.3's RTL as well. The ``underrun`` run ends with the
``irq_underrun`` case twice. The first is cut by reset with ``underrun``, mask
bit 13 and ``irq`` set. The second starts with an underrun under the mask of
the reset and then steps through every collision of the interface document's
table, timing one mask write to act at the edge at which a rise of ``lock``
sets ``underrun``. Both cases also run alone, as ``irq_compatible`` and
``irq_underrun``.

At release 1.4 mutants were also drawn on the status block alone (``make
eco-test-status-mutants`` at 7133f36), where every module that the top instantiates is
kept as written and the top, which cannot be kept, shares the draw. Such
draws leave ``bands_pending`` or ``!drained`` stuck at 0 in the top's
``busy``, which no input reaches. The row buffer slots in use are always the
bands granted and not yet written plus the bands that the feeder has not read
to the end, so unwritten bands hold a slot and a slot in use keeps
``drained`` low or the feeder busy. The assertions ``busy_pending_covered``
and ``busy_unwritten_covered`` check this in every run of ``make
bench-assert``.
