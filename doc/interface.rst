=====================
Rasterizer interface
=====================

The rasterizer has one clock, ``clk``, and every synchronous port is sampled
or launched at its rising edge. Edge records and packets enter on a 64-bit
valid/ready stream on the west edge, gray rows leave through the serializer
PHY ``u_phy`` on the east edge, and the status word and interrupt leave on the
north edge. Inside, the top drives the four ``edge_unit`` partitions over a
broadcast bus and collects their gray words. Word formats, the arithmetic
and the sequencing are defined in the Area-coverage rasterizer specification.

Top level
=========

Ports
-----

.. list-table:: ``rasterizer`` ports
   :header-rows: 1
   :widths: 14 8 6 18 54

   * - Port
     - Direction
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
     - 13.333 ns in mode ``func``, 50 ns in mode ``shift``
   * - ``rst_n``
     - in
     - 1
     - asynchronous
     - reset, active low, at least 4 cycles (see Reset)
   * - ``s_data``
     - in
     - 64
     - rising, input delay 5.3 ns
     - stream word
   * - ``s_valid``
     - in
     - 1
     - rising, input delay 5.3 ns
     - ``s_data`` holds a word
   * - ``s_ready``
     - out
     - 1
     - rising, output delay 5.3 ns
     - the port takes a word at the next rising edge at which ``s_valid``
       is high, driven by a flop
   * - ``status``
     - out
     - 16
     - rising, output delay 6.7 ns
     - status register, driven by flops
   * - ``irq``
     - out
     - 1
     - rising, output delay 6.7 ns
     - interrupt, high while a masked-in status bit is set, driven by a flop
   * - ``phy_lane_p``, ``phy_lane_n``
     - out
     - 4 each
     - none
     - serial lane pairs, wired straight from the PHY
   * - ``scan_en``
     - in
     - 1
     - rising (``shift``)
     - scan enable, also the test enable of every clock gate
   * - ``scan_mode``
     - in
     - 1
     - static
     - high for scan, selects the raw ``rst_n`` as the reset
   * - ``scan_in``
     - in
     - 12
     - rising (``shift``)
     - chain inputs, bits 2r + 1 and 2r for ``u_edge_unit<r>`` and bits 11:8
       for the top's own chains
   * - ``scan_out``
     - out
     - 12
     - rising (``shift``)
     - chain outputs, paired as ``scan_in``, with bits 11:8 tied low in the
       RTL and connected when the chains are stitched

``scan_en`` and ``scan_mode`` are low in ``func``.

Stream port
-----------

A word is transferred at a rising edge of ``clk`` at which ``s_valid`` and
``s_ready`` are both high. The sender must keep ``s_valid`` high and
``s_data`` unchanged from the cycle in which it raises ``s_valid`` until the
word is transferred. ``s_ready`` comes from a flop and does not depend on
``s_data`` or ``s_valid`` in the same cycle. Words take effect in the order in
which they are transferred. The formats are given in the specification
(Formats, Stream word).

The port lowers ``s_ready`` when the edge bucket has no room, when a held
packet is waiting and while the logic behind the port is in reset. It is
also low for one cycle in two cases. When a stripe start, dose table entry or
gray threshold inside a stripe is the oldest word that the port holds,
``s_ready`` is low in the first such cycle, and the packet is discarded at the
rising edge after it. When a record that needs a marker entry ahead of it is
the oldest word and another word is taken at the rising edge after the first
such cycle, ``s_ready`` is low in the next cycle, because the record takes two
bucket writes. Edge records,
stripe ends, band markers, interrupt mask and status clear packets are
accepted at once. A stripe start, dose table entry or gray threshold that
arrives outside a stripe is held. It is transferred like any word, and
``s_ready`` then stays low until the previous stripe has drained and the
packet has been forwarded to the partitions, so no word behind it is taken
earlier. A stripe has drained when the rows of its last band have left the
row finish and are in the row buffer. A held packet therefore waits for the
PHY only while that last band waits for a free row-buffer slot, which only
the feeder's reads, paced by the PHY, can free.

.. list-table:: Packet outcomes at the stream port
   :header-rows: 1

   * - Packet
     - Outside a stripe
     - Inside a stripe
   * - edge record
     - discarded, ``no_stripe``
     - accepted, or discarded with ``late`` when its band is not below the
       band count. A record with ``height`` 0 is discarded without a report.
   * - stripe start
     - held, then opens a stripe
     - discarded, ``bad_packet``
   * - stripe end
     - discarded, ``no_stripe``
     - accepted, closes the stripe
   * - band marker
     - discarded, ``no_stripe``
     - accepted, or discarded with ``late`` when below the current band
   * - dose table entry, gray threshold
     - held, then takes effect for the next stripe
     - discarded, ``config_dropped``
   * - interrupt mask, status clear
     - accepted
     - accepted
   * - reserved types 7 to 15
     - discarded, ``bad_packet``
     - discarded, ``bad_packet``

A word with ``s_valid`` low is never taken. Once a word has been taken, its
outcome does not depend on the timing of later words.

Status register and interrupt
-----------------------------

.. list-table:: ``status[15:0]``
   :header-rows: 1

   * - Bit
     - Name
     - Kind
     - Set when
   * - 0
     - ``table_overflow``
     - sticky
     - a survivor is discarded because its table half already holds 256
       entries
   * - 1
     - ``saturated``
     - sticky
     - the row finish quantizes a pixel whose coverage is negative or above
       3968
   * - 2
     - ``late``
     - sticky
     - a band marker below the current band, or a record whose band is not
       below the band count, is discarded
   * - 3
     - ``config_dropped``
     - sticky
     - a dose table entry or gray threshold inside a stripe is discarded
   * - 4
     - ``bad_packet``
     - sticky
     - a reserved packet, or a stripe start inside a stripe, is discarded
   * - 5
     - ``no_stripe``
     - sticky
     - a record, band marker or stripe end outside a stripe is discarded
   * - 6
     - ``lock_lost``
     - sticky
     - the synchronized ``lock`` of the PHY falls
   * - 7
     - ``stripe_done``
     - sticky
     - the last word of a stripe is valid at the PHY. The bit is set at edge
       t + 3 for the word's read in cycle t, one edge before the PHY takes
       the word.
   * - 12:8
     - ``bands_waiting``
     - live
     - finished bands in the row buffer that the feeder has not read to the
       end, 0 to 25 (see Band count and underrun)
   * - 13
     - ``underrun``
     - sticky
     - the PHY is ready in the middle of a stripe and no band waits, so the
       feeder has no word to give it (see Band count and underrun)
   * - 14
     - ``lock``
     - live
     - the PHY's ``lock`` after ``sync_2ff``
   * - 15
     - ``busy``
     - live
     - a stripe is open, a band of an earlier stripe has not yet been sent
       to the PHY, or a forwarded dose table entry or gray threshold is in
       the table pipeline (see below). Unless another term holds it, it
       falls one edge after ``stripe_done`` is set.

A status clear packet clears every sticky bit whose position holds a one in
its bits 7:0 and 13. The interrupt mask packet writes the mask, whose reset
value is 0x7F, so ``stripe_done`` does not raise the interrupt after reset.
Either packet acts at the rising edge after the first cycle in which it is the
oldest word that the stream port holds. With no earlier word waiting, that is
the edge after the one at which it is transferred.
``irq`` is the OR of ``status[7:0] & mask[7:0]``, registered, so it follows a
change of the status or the mask one cycle later. ``irq`` stays high until
the bits that cause it are cleared or masked. Up to release 1.3 ``underrun``
has no mask bit and never raises ``irq`` (see Underrun interrupt).

Bits 13:8 of the interrupt mask packet are reserved and must be written as 0.
Release 1.3 ignores them, and a later release can use them as mask bits of
status bits 13:8, so a controller that builds its mask from a status word
(0x20FF, say) must clear them first.

Underrun interrupt
~~~~~~~~~~~~~~~~~~

From release 1.4 the mask has a bit 13, so that ``underrun`` can raise the
interrupt. The interrupt mask packet writes mask bits 7:0 from its bits 7:0
and mask bit 13 from its bit 13, and bits 12:8 stay reserved. Mask bit 13
resets to 0, so after a reset the block behaves as release 1.3, and a mask
packet with bit 13 clear gives the same ``irq`` as on release 1.3.

``irq`` is the OR of ``status[7:0] & mask[7:0]`` and ``status[13] & mask[13]``,
registered. It follows a change of ``underrun`` or of mask bit 13 one cycle
later, as for the other bits.

.. list-table:: Collisions of the underrun interrupt
   :header-rows: 1

   * - Case
     - Outcome
   * - a mask packet and a new underrun act at the same edge
     - both take effect at that edge: ``underrun`` is set and mask bit 13
       takes the packet's bit 13, and ``irq`` reads their AND one cycle
       later
   * - a status clear of bit 13 while mask bit 13 is set
     - ``underrun`` clears at the clear's edge and ``irq`` falls one cycle
       later, unless another masked-in bit is set
   * - a status clear of bit 13 and a new underrun at the same edge
     - the new underrun wins, ``underrun`` stays set and ``irq`` stays high
   * - a mask packet that clears bit 13 while ``underrun`` is set
     - ``underrun`` stays set and ``irq`` falls one cycle later, unless
       another masked-in bit is set
   * - reset
     - mask bit 13, ``underrun`` and ``irq`` are 0 from the reset's
       assertion

A dose table entry or gray threshold taken outside a stripe passes through
the active-edge table's pipeline when it is forwarded, and ``busy`` is high
for exactly five cycles while it does. When the previous stripe has drained,
a packet transferred at edge t is forwarded at edge t + 1 and ``busy`` reads
high after edges t + 2 to t + 6. Interrupt mask, status clear and discarded
packets leave ``busy`` low.

Release 1.0 reads ``status[13:8]`` as 0. Bits 13:8 were added in release 1.1
as an ECO on the routed layout, and from release 1.2 they are built from the
RTL.

Band count and underrun
~~~~~~~~~~~~~~~~~~~~~~~

The feeder counts the finished bands that wait in the row buffer. Cycle t
below is the clock period that begins with rising edge t.

* A band joins the count at edge t + 3 when the last of its 80 gray words is
  valid at the partition outputs (``gray_valid``) in cycle t. The four rows
  of a band may end in different cycles, and the latest of them counts.
* A band leaves the count at edge t + 1 when the feeder reads its 80th word
  in cycle t. That word is valid at the PHY in cycle t + 3, so the count falls
  two cycles before the band's last word reaches the PHY.
* A band that joins and a band that leaves at one edge leave the count
  unchanged.

``status[12:8]`` is the count registered once more, so it shows a change at
the edge after the count changes (edge t + 4 for a band that joins, edge
t + 2 for one that leaves). It reads 0 from reset until the first band
joins.

A stripe is in flight at the feeder from the cycle after the first word of
its first band is read until the cycle in which the 80th word of its last
band is read, both included. In PHY terms, it starts two cycles before the
stripe's first word is valid at the PHY and ends three cycles before its last
word is. ``underrun`` is set at edge t + 1 when, in cycle t, all of these hold:

* a stripe is in flight,
* the count is 0,
* the feeder's registered ``ready`` is high (the PHY's ``ready`` in cycle
  t - 1), and
* the synchronized ``lock`` (``status[14]``) is high.

These are the cycles in which the PHY would take a word and the feeder has
none. The lanes idle only once the PHY's own buffer runs empty, which the
feeder does not see, so after a stall of ``ready`` the bit can be set while the
PHY still sends words that it took before. While a band is being read
it is still in the count, so a stripe of one band never sets ``underrun``,
and neither do the cycles between two stripes or a stall of ``ready`` or
``lock`` inside a band. A status clear packet with bit 13 set clears
``underrun`` by the same rule as bits 7:0, and a new underrun in the cycle of
the clear keeps the bit set. The reset clears the count, the stripe in flight
and ``underrun``.

Serializer PHY
==============

``u_phy`` (``serdes_phy``) takes 32-bit words from the feeder and serializes
them on four lane pairs. It is a black box with the pins below, all on met3
along its west side, and with ``vccd1`` and ``vssd1`` on its met4 ring. It
draws 12 mA at 1.8 V (21.6 mW).

.. list-table:: ``serdes_phy`` pins
   :header-rows: 1
   :widths: 14 8 6 26 46

   * - Pin
     - Direction
     - Width
     - Timing at the pin
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock, 0.9 ns internal insertion
     - the PHY's clock, from the top's tree
   * - ``data``
     - in
     - 32
     - setup 0.1 ns, hold 1.2 ns
     - word to send
   * - ``valid``
     - in
     - 1
     - setup 0.1 ns, hold 1.2 ns
     - the PHY takes ``data`` at this rising edge
   * - ``ready``
     - out
     - 1
     - 3.5 ns after the rising edge
     - low as a stop request (see below)
   * - ``lock``
     - out
     - 1
     - asynchronous
     - the serial link is locked
   * - ``lane_p``, ``lane_n``
     - out
     - 4 each
     - none
     - lane pairs, wired to ``phy_lane_p`` and ``phy_lane_n``

Timing window
-------------

The PHY's registers are clocked 0.9 ns after its ``clk`` pin and need 1.0 ns
setup and 0.3 ns hold there. Against the pin this is a window from 0.1 ns
before to 1.2 ns after the rising edge in which ``data`` and ``valid`` must be
stable. The internal 0.9 ns does not scale with the corner while the clock
tree does.

.. list-table:: PHY clock against the mean of the top's flops (estimates from
   the clock plan)
   :header-rows: 1

   * - Corner
     - ``clk`` pin
     - PHY registers
     - Consequence
   * - ss
     - about 0.9 ns early
     - at the mean
     - hold met by clock-to-output
   * - ff
     - about 0.35 ns early
     - about 0.55 ns late
     - ``data`` and ``valid`` need hold delay

Stop rule
---------

The PHY takes every word that is present at a rising edge with ``valid``
high. ``ready`` is not a handshake. The PHY lowers it as a stop request when
six words of space are left. ``ready`` is registered in the top next to the
PHY, and the feeder issues no row-buffer read in the cycle after it sees the
registered ``ready`` low. Counting from the first rising edge at which
``ready`` is low, at most five words arrive with ``valid`` high while it stays
low. Words already read when ``ready`` falls are sent and never dropped or
repeated. When ``ready`` rises again the feeder resumes with the next word
of the band.

Lock
----

``lock`` is asynchronous and enters through ``sync_2ff``. While the
synchronized ``lock`` is low the feeder issues no read. Words already read
still leave with ``valid`` high, at most five of them. A fall of the
synchronized ``lock`` sets ``lock_lost``. A rise sets nothing, so the first
lock after reset is not reported.

Words
-----

Each band leaves as 80 words, 20 for each row from row 0 to row 3, with word 0
of a row first. Bands leave in band order, and stripes in stream order.
``valid`` is low between words that are not yet in the row buffer. The packing
is given in the specification (Row arithmetic, Accumulator and row finish).

Partition
=========

``edge_unit`` is instantiated four times as ``u_edge_unit0`` to
``u_edge_unit3``. The broadcast inputs (``bc_*``) are registered at its pins,
and ``gray_valid``, ``gray_data`` and ``saturated`` come straight from flops,
so a partition port budget can leave most of the period to the top's wires.

.. list-table:: ``edge_unit`` ports
   :header-rows: 1
   :widths: 14 8 6 14 58

   * - Port
     - Direction
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     - clock
     - same clock as the top
   * - ``rst_n``
     - in
     - 1
     - synchronized by the top
     - reset, active low
   * - ``row``
     - in
     - 2
     - static
     - the row of the band that this instance computes, tied to r
   * - ``bc_valid``
     - in
     - 1
     - rising
     - a broadcast command is present
   * - ``bc_kind``
     - in
     - 2
     - rising
     - 0 edge pass, 1 band end, 2 configuration, 3 ignored
   * - ``bc_pass``
     - in
     - 5
     - rising
     - pass number of an edge command, from 0
   * - ``bc_data``
     - in
     - 64
     - rising
     - table entry, zero or stream packet, by ``bc_kind``
   * - ``gray_valid``
     - out
     - 1
     - rising
     - ``gray_data`` holds the next word of the row
   * - ``gray_data``
     - out
     - 32
     - rising
     - gray word
   * - ``saturated``
     - out
     - 1
     - rising
     - a finished pixel was out of range
   * - ``scan_en``
     - in
     - 1
     - rising (``shift``)
     - scan enable
   * - ``scan_in``
     - in
     - 2
     - rising (``shift``)
     - chain inputs
   * - ``scan_out``
     - out
     - 2
     - rising (``shift``)
     - chain outputs, tied low in the RTL

Broadcast bus
-------------

The top sends at most one command a cycle and the partition takes every
command with ``bc_valid`` high. There is no back-pressure. The commands are
listed in the specification (Formats, Broadcast bus). An edge that needs P
passes is sent as P consecutive edge commands with ``bc_pass`` 0 to P - 1 and
the same ``bc_data``. Each pass is complete in itself, so the partition never
needs an earlier pass to compute a later one. A band end follows every pass
of its band. A configuration command is sent only while no band is being
accumulated or finished, and it takes effect for every later command.

Gray output
-----------

After each band end the partition sends exactly 20 words with ``gray_valid``
high, word 0 first, not necessarily in consecutive cycles. The last of them
leaves 84 cycles after the band end was registered at the pins.
``saturated`` is high for at least one cycle when a pixel of the row being
finished has coverage below 0 or above 3968, no later than one cycle after
that row's last word. The top ORs the four ``saturated`` outputs into
status bit 1.

Reset
=====

``rst_n`` is asynchronous at the port and must be held low for at least 4
cycles of a running ``clk``. Its assertion and release both pass through
``reset_sync``, so the logic enters and leaves reset at clock edges. The first
stage samples ``rst_n`` low at one rising edge, and from the next rising edge
on ``s_ready`` and ``irq`` are low and ``status`` reads 0, the live bits
included, because ``sync_2ff`` is reset as well. ``valid`` at the PHY is low
one edge later, because its flop has no reset and is loaded low from the
feeder's cleared state. The word sent at the edge before is a word of the band
that was being sent, and the PHY takes it.

After ``rst_n`` rises, ``s_ready`` rises at the third rising edge of ``clk``
and the first word can be transferred at the fourth. ``status[14]`` first
shows the PHY's ``lock`` at that fourth edge, the edge after ``s_ready``
rises. No word is taken at an earlier edge, whatever ``s_valid`` does. The
state that the reset clears is listed in the specification (Resets). Words
that were taken before the reset are lost, and a band that was being sent to
the PHY is cut short.

``rst_n`` of the partitions is the top's synchronized reset, so the
partitions and the top leave reset at the same edge.

Shared resources
================

Wherever two requests can meet on one address or resource, the outcome is
fixed as follows.

.. list-table::
   :header-rows: 1
   :widths: 24 36 40

   * - Resource
     - Requests that can meet
     - Outcome
   * - every SRAM
     - a write on port 0 and a read on port 1
     - port 0 only writes and port 1 only reads, and the same address is
       never written and read in one cycle
   * - edge bucket
     - ingest writes the tail, the table reads the head
     - an entry is read no earlier than the cycle after it is written. A
       full bucket lowers ``s_ready`` and an empty one stalls the merge.
   * - table half at a band switch
     - a survivor of band k written while band k + 1 reads the same half
     - survivor reads stay behind the entries written at least one cycle
       earlier, or the entry being written is forwarded. The edge is issued
       once in band k + 1 in its written order, at a cost of at most two idle
       cycles.
   * - table half, 257th survivor
     - a survivor written to a full half
     - the survivor is discarded and ``table_overflow`` is set, and the 256
       entries already written are kept
   * - row-buffer slot
     - the partitions write band n + 25 while the feeder reads band n
     - a slot is reused only after all 80 words of its band have been read.
       The band end waits for a free slot.
   * - accumulator bank
     - band k + 2 accumulates into the bank that the row finish clears for
       band k
     - the band end of band k + 1 comes no earlier than 72 cycles after that
       of band k, so the bank is clear before it is used
   * - broadcast bus
     - edge passes, band ends and configuration
     - one command a cycle in table order, with configuration only between
       stripes
   * - stream port, held packets
     - a held packet and later packets that are accepted at once
     - words keep their order. A status clear or mask behind a held packet
       waits for it.
   * - configuration inside a stripe
     - dose or threshold packet and the open stripe
     - the packet is dropped and ``config_dropped`` is set, and the stripe
       keeps its configuration
   * - PHY stop
     - ``ready`` falling and words already read
     - at most five words follow, all taken by the PHY
   * - lock loss
     - ``lock`` falling and words already read
     - reads stop, words already read still leave, ``lock_lost`` is set
   * - PHY stop and lock loss together
     - ``ready`` low and ``lock`` low in overlapping cycles
     - reads resume only when the registered ``ready`` and the synchronized
       ``lock`` are both high
   * - stream port at the end of a reset
     - a word presented from the first cycle after ``rst_n`` rises
     - the word waits and is taken at the fourth rising edge, as the first
       word after the reset
   * - status bit
     - a status clear and a new event for the same bit in one cycle
     - the new event wins and the bit stays set
   * - status bit
     - events from several units in one cycle
     - the bit is set once
   * - interrupt mask
     - a mask packet and a new event in one cycle
     - both take effect, and ``irq`` follows one cycle later
