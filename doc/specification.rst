=====================================
Area-coverage rasterizer specification
=====================================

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
interface). This document gives the formats, the arithmetic, the sequencing and
the implementation plan. The reference model (``model/rasterizer_model.py``)
follows this document bit for bit.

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
       ended edges, counts passes and issues one edge a cycle; two SRAMs side
       by side (``u_table_lo``, ``u_table_hi``)
   * - ``band_sequencer``
     - top
     - band count within the stripe, band end, minimum band interval,
       row-buffer credits, stripe end and drain
   * - ``row_buffer``
     - top
     - four SRAMs (``u_row_buffer0`` to ``u_row_buffer3``); SRAM r holds row r
       of 25 bands, 20 words a row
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
to 10.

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
     - bits 15:0 band count (1 to 65535; 0 is taken as 1)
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
     - bits 20:16 index k (1 to 31; 0 is ignored), bits 11:0 threshold
     - held until the previous stripe has drained, then forwarded
   * - 5
     - interrupt mask
     - bits 7:0 mask
     - accepted at once
   * - 6
     - status clear
     - bits 7:0, a one clears the status bit
     - accepted at once
   * - 7 to 15
     - reserved
     -
     - accepted, discarded and reported (``bad_packet``)

Bits that a packet does not name are ignored.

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

Bucket marker entries have bit 63 set: bit 62 set marks the stripe end, and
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
integers; ``>>`` is an arithmetic right shift and ``wrap21`` keeps 21 bits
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
last term is the pixel less the triangle left of the edge.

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
whose ``cov(i)`` is negative or above 3968 is reported on ``saturated``; its
gray level is still given by the rule above, which clamps it to 0 to 31.

The gray row is 640 bits with pixel i in bits 5i + 4 to 5i, and it leaves as
20 words of 32 bits, word w holding bits 32w + 31 to 32w. A band is sent as
row 0 to row 3, 80 words.

Reset values: every dose table entry is 31 and ``thr(k)`` = 128 k.

Band and stripe sequencing
==========================

A stripe is a stripe start with its band count, its edge records and a stripe
end. Bands are numbered from 0 within the stripe.

Ingest. The stream is sorted by start row and then by x. Each record's band
is unwrapped against the band of the previous record::

    band = last_band + ((y_start >> 6) - last_band) mod 256

so a record may be up to 1023 rows after the previous one. Before any record
1024 or more rows after the previous one, the stream carries a band marker
with the absolute band number, which sets ``last_band``. A stripe start sets
``last_band`` to 0. A band marker below ``last_band`` is discarded and
reported (``late``), as is a record whose band is not below the band count.
Records and markers outside a stripe are discarded and reported
(``no_stripe``). When a record's band differs from that of the bucket's last
marker, ingest writes a marker entry with the new band ahead of the record.
The stripe end is written as a marker entry that closes every remaining band.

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
band of the stripe is finished and sent, empty ones too.

Drain. A stripe has drained when its last band's rows have left the row
finish and been written to the row buffer. Stripe start, dose table and
threshold packets wait at the stream port (``s_ready`` low) until the
previous stripe has drained, and are then forwarded on the broadcast bus. A
dose table or threshold packet that arrives between a stripe start and its
stripe end is discarded and reported (``config_dropped``). A stripe start
inside a stripe is discarded and reported (``bad_packet``).

PHY output
==========

The feeder sends each band's 80 words in row order as soon as the band's rows
are in the row buffer. ``u_phy`` takes every word that arrives with
``valid`` high. It lowers ``ready`` while six words of space are left, as a
stop request and not as a handshake. ``ready`` is registered next to the PHY
and the feeder issues no read in the cycle after it sees ``ready`` low, so at
most five words follow the fall of ``ready``. While the synchronized ``lock``
is low the feeder issues no read, and words already read still leave. A fall
of ``lock`` sets ``lock_lost``.

Resets
======

``rst_n`` is asynchronous at the port. In ``func`` its assertion and its
release pass through ``reset_sync``, two flops clocked by ``clk``, so the
reset reaches every flop at a clock edge and is timed as recovery and
removal. The first stage is also used to force the PHY's ``valid`` low, and
the flops that drive the PHY's ``data`` and ``valid`` have no reset of their
own, so nothing that the PHY samples changes outside a clock edge. In
``shift`` (``scan_mode`` high) the port drives the reset directly.

``rst_n`` must be held low for at least 4 cycles of a running ``clk``. A
reset clears every flop of both levels: the bucket and both table halves are
empty, the stripe is closed, the row buffer has no band, configuration
returns to its reset values, status is 0 and the interrupt mask is 0x7F.
``s_ready`` and ``valid`` at the PHY are low throughout the reset and rise
no earlier than the third rising edge of ``clk`` after ``rst_n`` rises.
SRAM contents are not cleared and are never read before they are written.
