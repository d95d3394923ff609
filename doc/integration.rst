============================
Rasterizer integration notes
============================

The rasterizer is delivered as one hard block, ``rasterizer``, for a sky130
chip (sky130hd cells, the kit's SRAM macros). It holds four instances of the
hardened partition ``edge_unit``, eight ``sky130_sram_2kbyte_1rw1r_32x512_8``
and the serializer PHY ``serdes_phy`` as a black box. Its layout contains the
partitions and the SRAMs. The PHY's layout is not part of it, and the chip
merges the mixed-signal team's GDS into the empty ``serdes_phy`` cell at the
position given below. The block has one clock, ``clk``, at 75 MHz in
operation and 20 MHz for scan shift, and one supply pair, ``vccd1`` (1.8 V)
and ``vssd1``.

The ports and their behaviour are specified in the interface document
(Rasterizer interface), and the constraints and budgets in the constraints
document (Rasterizer constraints). Figures that the layout sets are
taken from the layouts named in each table cell. The current layouts are
the partition's r4 and, for release 1.2, the top's r10c, which is built from
the RTL with release 1.1's status change in it, on the flow, constraints and
floorplan of release 1.1 (run record *rasterizer r10, the 1.2 top from
RTL*). Release 1.1 made the same change as an ECO on release 1.0's routed
top r9c, and its layout p7 is named here only for comparison. The outline,
the macros and the supply straps of r10c are those of p7, while 90 of its
119 signal pins lie elsewhere, where the pin placer put them again. Figures
that rest on the SRAM's typical-only view or on the partition's abstract are
marked as estimates.

Outline and macros
==================

Both levels are rectangles. Coordinates are in um from the southwest corner
of the die.

.. list-table::
   :header-rows: 1

   * - Level
     - Die
     - Core
     - Signal routing
     - Power routing
     - Run
   * - ``rasterizer``
     - 4263.60 x 2842.40 (12.119 mm2)
     - (10.12, 10.88) to (4253.16, 2831.52)
     - met1 to met5
     - met4, met5
     - r10c
   * - ``edge_unit``
     - 1187.905 x 595.955 (0.708 mm2)
     - (2.30, 2.72) to (1185.88, 592.96)
     - met1 to met4
     - met4
     - r4

The outlines follow from the synthesized netlists at the starting
utilization (50% for the partition, 44% for the top, counted over all
instances). The release 1.2 top's netlist gives the same outline as release
1.0's, at 44.00% (r10c), and the partition is at 50.39% (r4), both measured
by ``make utilization``. The four partitions are stacked in one column, all
in orientation R0, with 39.925 um channels between them.

.. list-table:: Hard macros in the top (r10c)
   :header-rows: 1

   * - Instance
     - Cell
     - Origin
     - Orientation
   * - ``u_edge_unit0`` to ``u_edge_unit3``
     - ``edge_unit``
     - (1403.22, 2024.50), (1403.22, 1388.62), (1403.22, 752.74),
       (1403.22, 116.86)
     - R0
   * - ``u_phy``
     - ``serdes_phy`` (300 x 200)
     - (3953.16, 851.36)
     - R0
   * - bucket and table SRAMs, one column
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - x 270.12, y 488.16 to 1937.16
     - R0
   * - row buffer SRAMs, one beside each partition
     - ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - x 2651.125, y 205.26 to 2116.56
     - R0

Every origin and orientation is the same as in p7, and the die and core are
the same to the last digit. The PHY's east side lies on the core's east
edge, 10.44 um inside the die. Its 25 um keep-out is free of cells in r10c,
and the PHY obstructs met1 to met4 over its area, so only met5 crosses it.

Pins
====

Every signal pin of the top is fixed by the pin plan in
``flow/rasterizer/pins.tcl``, so every layout built from it has its pins at
the same coordinates. The plan gives each bus an edge, a layer, the position
of its first bit, a pitch and the bit order. The flow creates the pins as
fixed pins in placement, after the placement without pins that orders the
scan chains, so the pin placer that follows has nothing left to place. The
plan fails the flow when a port has no position, when it names a port that
does not exist, or when a pin lies off its layer's tracks, outside the
core's span of its edge, within two tracks of another pin or, for a lane,
inside the PHY's keep-out.

Pins are on met3 on the west and east edges (0.80 um deep, 0.30 um wide)
and on met2 on the north and south edges (0.485 um deep, 0.14 um wide), the
shapes that the pin placer makes, each centred on a routing track. Positions
below are pin centres in um, y from the die's south edge on the west and east
edges and x from its west edge on the north and south edges. Bit 0 of every
bus comes first, at the lowest coordinate. Neighbouring pins are two tracks
apart (1.36 um on met3, 0.92 um on met2, the placer's minimum), and the p and
n pins of the lanes alternate, so each polarity has a pitch of 2.72 um.

.. list-table:: Top pins (pin plan)
   :header-rows: 1

   * - Pins
     - Edge
     - Layer
     - First
     - Last
     - Pitch
     - Reason
   * - ``clk``
     - west
     - met3
     - 38.42
     -
     -
     - beside the chip's clock buffer at the southwest corner, where the
       clock trunk starts
   * - ``rst_n``
     - west
     - met3
     - 39.78
     -
     -
     - beside ``clk``, asynchronous
   * - ``s_data[63:0]``
     - west
     - met3
     - 1446.02
     - 1531.70
     - 1.36
     - the stream is centred on the ingest logic (in r10c y 1350 to 1640,
       centroid 1490), with the handshake after bit 63
   * - ``s_valid``
     - west
     - met3
     - 1533.06
     -
     -
     -
   * - ``s_ready``
     - west
     - met3
     - 1534.42
     -
     -
     -
   * - ``status[15:0]``
     - north
     - met2
     - 1312.61
     - 1326.41
     - 0.92
     - centred with ``irq`` on ``status_block`` (centroid x 1320 to 1350)
   * - ``irq``
     - north
     - met2
     - 1327.33
     -
     -
     -
   * - ``phy_lane_p[3:0]``
     - east
     - met3
     - 809.54
     - 817.70
     - 2.72
     - just south of the PHY's keep-out (y 826.36), where the lanes turn
       round its south end, lane 0 lowest, the two pins of a pair adjacent
   * - ``phy_lane_n[3:0]``
     - east
     - met3
     - 810.90
     - 819.06
     - 2.72
     -
   * - ``scan_en``
     - south
     - met2
     - 1405.53
     -
     -
     - below the west end of the partition column, beside the partitions'
       own ``scan_en``
   * - ``scan_mode``
     - south
     - met2
     - 1406.45
     -
     -
     -
   * - ``scan_in[11:0]``
     - south
     - met2
     - 1407.37
     - 1417.49
     - 0.92
     - below the west end of the partition column (x 1403.22 to 2591.12),
       where the partitions' chains enter
   * - ``scan_out[11:0]``
     - south
     - met2
     - 2560.13
     - 2570.25
     - 0.92
     - below the east end of the column, where they leave

The scan buses follow the chains. Partition k holds chains 2k and 2k + 1.
Its ``scan_in[0]`` is 14 um from its west edge and its ``scan_out[1]`` 21 um
from its east edge, so its chains cross it from west to east. The top's own
chains 8 to 11 are cut from its flops from west to east, and each runs from
its west end to its east end. With the inputs at the west end of the column
and the outputs at its east end, every chain runs one way, and in each bus
the chains are in order, partition 0's pair first and the top's four last.
The lanes are analog and have no timing at the block's edge.

Layouts built before the plan, release 1.2's r10c and release 2.0's r11b
among them, have the placer's pins, with the bits of a bus out of order, and
their LEF gives the position of each bit. The table compares the plan with
r10c.

.. list-table:: Pins moved against release 1.2 (r10c to the plan)
   :header-rows: 1

   * - Pins
     - Edge
     - r10c
     - Plan
   * - ``s_data[63:0]``, ``s_valid``, ``s_ready``
     - west
     - 1386.18 to 1500.42, out of order
     - 1446.02 to 1534.42
   * - ``status[7:0]``, ``status[15]``, ``irq``
     - north
     - 1167.71 to 1233.95, out of order
     - 1312.61 to 1319.05, 1326.41, 1327.33
   * - ``status[13:8]``, ``status[14]``
     - north
     - 3003.11 to 3107.07, 3122.71
     - 1319.97 to 1324.57, 1325.49 (about 1.7 mm west)
   * - ``scan_en``, ``scan_mode``
     - south
     - 931.27, 3031.63
     - 1405.53, 1406.45
   * - ``scan_in[11:0]``
     - south
     - 934.03 to 2176.03, out of order
     - 1407.37 to 1417.49
   * - ``scan_out[11:0]``
     - south
     - 554.07 to 3682.07, out of order
     - 2560.13 to 2570.25

``clk``, ``rst_n`` and the lanes have not moved. The chip's wiring from chip
control to ``status[14:8]`` must follow them west.

The partition's pins are reached only by the top's own routing. They are
listed for a chip that reuses the partition or checks the top's views. From
release 1.3 they are held by the pin file ``flow/edge_unit/pins.txt``, which
``scripts/pin_file.tcl`` wrote from release 1.2's r4 (``make
edge_unit-pin-file``) as one shape a port in database units, so every
partition layout puts them exactly where r4 has them, and the floorplan
places them before the pin placer, which then has none left to place.

.. list-table:: Partition, west edge (r4)
   :header-rows: 1

   * - Pins
     - Layer
     - Span (y)
   * - ``bc_data[63:0]``, ``bc_pass[4:0]``, ``bc_valid``, ``bc_kind[1:0]``
     - met3
     - 405.62 to 593.30
   * - ``rst_n``, ``clk``, ``row[1:0]``
     - met3
     - 548.42, 551.14, 557.94 and 559.30

.. list-table:: Partition, east edge (r4)
   :header-rows: 1

   * - Pins
     - Layer
     - Span (y)
   * - ``gray_data[31:0]``, ``gray_valid``, ``saturated``
     - met3
     - 545.70 to 590.58

.. list-table:: Partition, south edge (r4)
   :header-rows: 1

   * - Pins
     - Layer
     - x
   * - ``scan_en``
     - met2
     - 3.91
   * - ``scan_in[0]``, ``scan_out[0]``
     - met2
     - 14.03, 761.99
   * - ``scan_in[1]``, ``scan_out[1]``
     - met2
     - 771.19, 1166.79

The partition's north edge carries only the ends of its supply straps.

Power
=====

One supply pair serves the whole block: the cells, the partitions, the SRAMs
and the PHY. Every cell row has met1 rails, which join the met4 straps. The
top's met4 and met5 straps run to the die edge, and their ends are the
block's supply pins.

.. list-table:: Supply straps
   :header-rows: 1

   * - Level
     - Layer
     - Direction
     - Width
     - Pitch of each net
     - Straps of each net
     - Pin ends
   * - ``rasterizer``
     - met4
     - north to south
     - 1.6 um
     - 54.28 um, the nets 27.14 um apart
     - 78
     - north and south edges
   * - ``rasterizer``
     - met5
     - west to east
     - 3.2 um
     - 52.99 um
     - 53
     - west and east edges
   * - ``edge_unit``
     - met4
     - north to south
     - 1.6 um
     - 27.14 um, the nets 13.57 um apart
     - 43 ``vccd1``, 44 ``vssd1``
     - north and south edges

The top's straps in r10c are those of p7 shape for shape (all 660 met4 and
met5 shapes of both nets compared).

The met5 pitch is a whole fraction (one twelfth) of the partition stack step
of 635.88 um, so every partition meets the straps at the same offsets. The
top's met5 straps cross each partition and join its met4 straps, which are
its supply pins, with vias. They land in the same way on the met4 sides of
each SRAM's own rings and on the PHY's rings. Three further ``vssd1`` met5
straps lie in the channels between the partitions.

The PHY draws 12 mA from ``vccd1`` through its met4 rings, ``vssd1`` 5 um
wide and 1 um inside its outline and ``vccd1`` 5 um wide and 8 um inside it.
The met5 straps that cross the PHY (three of ``vccd1`` and four of
``vssd1``) join the ring of their own net, and the PHY's supply is reached
from met5 only.

The chip must feed every strap end on the die edge: for each net the 53 met5
ends on each of the west and east edges and the 78 met4 ends on each of the
north and south edges. The project's shift-mode check takes ideal supplies at
exactly those ends. Sign-off's check in ``func`` takes ideal supplies over
every met5 pin shape, and each met5 strap is a pin shape over its full
length, so its figures understate the drop. Both are static analyses at the
typical corner (tt_025C_1v80, 1.8 V) with each SRAM at 8 mW and the PHY at
21.6 mW. The specification's 3% limit per rail is shared as 1.0% inside the
partition and 2.0% at the top, and the two drops add. The limits are counted
from the strap ends, so any drop in the chip's grid up to them adds to the
block's figures. The results are in the table under PHY window.

Clock
=====

``clk`` enters on the west edge at y = 38.42 um, at the southwest corner
where the chip's clock buffer sits. The constraints assume a
``sky130_fd_sc_hd__buf_4`` driving every input, the clock included, and the
top's clock pin is 39.4 fF in its slow view (r10c, against 29.5 fF in
p7). From release 1.3 the port drives the trunk's first stage alone, since
the tree builder's long-wire repair buffers are taken off the port net before
the stem is built, and the pin is 11.3 fF in the slow view (r13, r14 of release 1.3's record run, and r15a of release 1.5's). One trunk of ``clkbuf_16`` stages runs from the corner along the south
channel to a hub west of the partition column, from where it branches to the
four partition pins, the register ribs on each side of the column, the SRAMs
and the PHY.

The port budgets of both levels count from the mean clock arrival at the
block's registers, so the chip must clock its own registers that talk to the
block's ports at the arrival at the ``clk`` pin plus that mean.

.. list-table:: Latency to balance, ``func``
   :header-rows: 1

   * - Corner
     - Mean arrival at the top's port registers (sign-off, r10c)
     - Clock tree path in the top's view, min and max (r10c)
     - Top's sinks in flat timing, earliest and latest (r10c)
   * - ss_100C_1v60
     - 5.404 ns
     - 5.157 ns, 5.372 ns
     - 5.290 ns, 5.506 ns
   * - tt_025C_1v80
     - 3.031 ns
     - 2.859 ns, 3.353 ns
     - 2.939 ns, 3.433 ns
   * - ff_n40C_1v95
     - 2.003 ns
     - 1.869 ns, 2.527 ns
     - 1.926 ns, 2.584 ns

The top's views (``make rasterizer-abstract``, one corner per session) are
written from each corner's own extraction, without the constraints' port
drivers, whose delay the chip counts itself, and with the slews that those
drivers give (0.186 ns at ``clk`` at ss in r10c). Their clock tree paths
are the whole latency of the earliest and latest sink, the partitions' flops
and the PHY's registers counted with their internal insertion. The view
session reads partition views written the same way, because the partition's
views of the flow have no slew on their clock pin and would put its flops
0.024 ns early (p7). Timed through the view with a ``buf_4`` driving ``clk``
(0.138 ns at ss, 0.081 ns at tt, 0.058 ns at ff), the paths of r10c match
the flat sinks within 0.005 ns at every corner (``make top-views``), and
setup, hold and clock-to-output arcs of the stream and status ports within
0.003 ns. Release 1.0's views gave a minimum above the maximum (4.994 ns and
2.247 ns at ss), because the writer took only the network latency to the
latest sink's pin. The chip balances its registers that talk to the block's
ports to the mean arrival, which is what the port budgets count from.

.. list-table:: Clock tree across both levels (``make flat-clock``, ss with OCV)
   :header-rows: 1

   * - Figure
     - Limit
     - Measured
     - Run
   * - largest insertion, port to any flop or the PHY's ``clk`` pin
     - 6.0 ns
     - 5.781 ns (5.506 ns without derates)
     - r10c, r4
   * - skew over all sinks, the PHY at its pin plus 0.9 ns, common path
       removed
     - 0.7 ns
     - 0.606 ns (0.216 ns without derates)
     - r10c, r4
   * - spread inside a partition, without derates
     - 0.2 ns share
     - 0.182 ns
     - r10c, r4
   * - spread of the top's flops, without derates
     - 0.25 ns share
     - 0.185 ns (release 1.1, p7: 0.236 ns)
     - r10c
   * - PHY's ``clk`` pin against the mean of the top's flops, without
       derates
     -
     - 0.93 ns early
     - r10c
   * - PHY's registers (pin plus 0.9 ns) against the same mean
     -
     - 0.03 ns early
     - r10c
   * - clock-pin slew at tt (sign-off)
     - 150 ps
     - 106.29 ps
     - r10c

The insertion, skew and spread limits are met. Without derates the top's
flops arrive from 5.314 ns to 5.499 ns, against 5.268 ns to 5.504 ns in
release 1.1's p7 and 5.240 ns to 5.492 ns in release 1.0's r9c, whose spread
missed its share by 2 ps. The skew is set by a flop of ``u_edge_unit0`` and
one of ``u_edge_unit3``, whose clock pins the tree reaches 0.034 ns apart
(2.363 ns and 2.329 ns without derates). The chip's own insertion up to the
``clk`` pin comes on top of these figures.

Reset
=====

``rst_n`` is asynchronous and active low. In ``func`` both its assertion and
its release pass through ``reset_sync`` (two flops on ``clk``), and the
synchronized reset reaches every flop of both levels at a clock edge, timed
as recovery and removal. The port is bounded to 5.0 ns up to the first stage
and has no hold check. The chip must hold ``rst_n`` low for at least 4 cycles
of a running ``clk``.

A reset clears every flop of both levels except the flops that drive the
PHY's ``data`` and ``valid``, which are loaded with ``valid`` low from the
feeder's cleared state. ``s_ready`` is low from the second rising edge after
``rst_n`` falls, and after ``rst_n`` rises it goes high at the third rising
edge, so the first word is taken at the fourth. Words taken before the reset
are lost and a band being sent to the PHY is cut short. SRAM contents are not
cleared. The PHY is not reset by ``rst_n``. The full outcome is given in the
specification (Area-coverage rasterizer specification, Resets).

Before the block's first reset has acted, the PHY can take words of
undefined data (specification, Resets). The chip must discard what the PHY sends before the
block's first band, or bring up the PHY's serial link only after the block's
first reset.

With ``scan_mode`` high, ``rst_n`` bypasses ``reset_sync`` and drives every
flop's reset directly, as an ordinary input with the scan budget.

Scan
====

Every flop is a scan flop, 26,021 in all in r10c and r4 as in release 1.1
(26,014 in release 1.0), on twelve chains. From release 1.3 the spare flops
(Spare cells) are on the chains as well, 64 in each partition and 42 at the
top, 26,319 flops in all, and from release 1.5, with 46 spare flops and the
mask register at the top, 26,324. ``scan_mode`` is
static: high for the whole test, low in operation. ``scan_en`` is high while
shifting and is also the test enable of every clock gate. Both are held low
by case analysis in ``func`` and high in ``shift``. No capture mode is
constrained. A tester that captures with ``scan_mode`` high and ``scan_en``
low uses the paths that ``func`` times, except the reset, which then comes
from ``rst_n`` directly as in ``shift``.

.. list-table:: Chains (``make scan-shift``, r10c and r4; release 1.3 from the stitcher's log of its clean build at 354ab26, release 1.5 from its record runs, r15 and r15a)
   :header-rows: 1

   * - Chains
     - Ports
     - Level
     - Flops per chain
   * - 2r and 2r + 1, r = 0 to 3
     - ``scan_in[2r+1:2r]``, ``scan_out[2r+1:2r]``
     - ``u_edge_unit<r>``
     - 3,004 and 3,003 (3,036 and 3,035 from release 1.3)
   * - 8 to 11
     - ``scan_in[11:8]``, ``scan_out[11:8]``
     - top
     - 499, 499, 499 and 496 (497, 497, 504 and 495 in release 1.1's p7,
       whose chain 10 ended on the seven registers that the patch added;
       509, 509, 509 and 508 in release 1.3, 510 each from release 1.5)

Shift runs at 20 MHz (50 ns). The longest chain takes 3,004 cycles, 150.2 us
a load. In ``shift`` the top's scan ports, ``rst_n``, ``scan_en`` and
``scan_mode`` have budgets of 10 ns in and out. The gate-level shift
simulation passes a pattern through every chain of the final netlists.

Spare cells
===========

Both levels hold groups of spare cells for a metal-only change
(specification, Spare cells). Each group is named ``spare_NNN``, its cells
``spare_NNN_<cell>_<k>`` (``nand2_0``, ``nand2_1``, ``nor2_0``, ``nor2_1``,
``inv_0``, ``inv_1``, ``mux2_0``, ``and2_0``, ``or2_0``, ``xor2_0``,
``a21oi_0``, ``o21ai_0``), its tie cell ``spare_NNN_tie``, its diode
``spare_NNN_diode`` and, in a group with flops, ``spare_NNN_flop_0`` and
``spare_NNN_flop_1``. The gates' inputs and the flops' D are on the group's
``spare_NNN_tie_low`` net, and no output is connected. A change connects a
spare's inputs to its nets, which takes them off the tie net, and connects
its output. A spare flop is already on a scan chain, on ``scan_en``, the
synchronized reset and its tree's leaf, so it needs only its D and its
functional loads. ``runs/edge_unit/spares_r7.csv`` and
``runs/rasterizer/spares_r15a.csv`` (written by ``make spare-tables`` with
``scripts/spare_table.tcl`` from the final databases) list every group with its centre, its cells, its
flops and the unit of the logic around it.

.. list-table:: Spare groups (r7 and r15a)
   :header-rows: 1

   * - Level
     - Groups with flops
     - Groups without flops
     - Cells
     - Area
     - Farthest logic cell
   * - ``edge_unit``
     - 32 (13 in the edge setup, 18 in the accumulator, 1 in the row finish)
     - none
     - 512, 64 of them flops
     - 4,284.1 um2
     - 148.0 um
   * - ``rasterizer``
     - 23 (6 in the ingest strip, 12 in the merge and beside the bucket, 5 at
       the row buffer and feeder)
     - 115 (along the bucket and table SRAMs, the merge channel, the
       partition column's inputs and outputs, the row buffer, the feeder and
       the port buffers of every edge)
     - 1,978, 46 of them flops
     - 11,290.8 um2
     - 151.0 um (one cell; 15,007 of 15,008 within 150 um)

The partition's figures are those of release 1.3's record run at 377adba,
which release 1.5 builds again unchanged, and the top's those of release
1.5's layout, as placed (the farthest logic cell after placement repair, by
Manhattan distance between cell centres). The unit of a group is the one with
most cells among the 30 logic cells nearest it, so a group in the merge
channel beside the status block counts as the merge's. Repair had sized four
of the top's 46 spare flops up (two ``sdfrtp_2`` and two ``sdfrtp_4``), which
a change can use as they are.

Mask bit 13
===========

From release 1.4 the interrupt mask has a bit 13, so that ``underrun``
(``status[13]``) can raise ``irq`` (interface document, Underrun interrupt).
The mask packet's bit 13 writes it, it resets to 0, and a controller that
leaves bit 13 clear sees release 1.3's ``irq``. Bits 12:8 stay reserved.
Release 1.4 made the change as a metal-only ECO on release 1.3's routed top
with spare cells (run record *Release 1.4 run*). From release 1.5 the mask
register and its gates are in the RTL and both levels are laid out from it,
so every spare cell is free again.

PHY window
==========

The PHY clocks its registers 0.9 ns after its ``clk`` pin and needs 1.0 ns of
setup and 0.3 ns of hold there, so ``data`` and ``valid`` must be stable from
0.1 ns before to 1.2 ns after the rising edge at the pin. The internal 0.9 ns
does not scale with the corner while the clock tree does. At ss the PHY's
branch reaches its pin early, so that its registers clock near the mean of the
top's flops (see Clock). At ff the tree is about 2.6 times faster and the
PHY's registers clock after the flops, so ``data`` and ``valid`` carry hold
delay between the feeder and the PHY. The window is derived in the constraints
document (Rasterizer constraints, PHY window).

The flat timing links both levels as logic on parasitics extracted from both
layouts, so its figures rest on no abstract. The last column names the make
target that measures each figure.

.. list-table:: PHY pin timing and IR drop (``make checks`` in the working build, layouts r10c and r4)
   :header-rows: 1
   :widths: 30 8 8 10 22 10 12

   * - Figure
     - Mode
     - Corner
     - Limit
     - Measured
     - Run
     - Target
   * - ``data``, ``valid`` setup slack
     - ``func``
     - ss
     - 0
     - +6.426 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` hold slack
     - ``func``
     - ss
     - 0
     - +3.180 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` setup slack
     - ``func``
     - ff
     - 0
     - +10.598 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` hold slack
     - ``func``
     - ff
     - 0
     - +0.201 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` setup slack
     - ``shift``
     - ss
     - 0
     - +43.093 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` hold slack
     - ``shift``
     - ss
     - 0
     - +3.180 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` setup slack
     - ``shift``
     - ff
     - 0
     - +47.265 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` hold slack
     - ``shift``
     - ff
     - 0
     - +0.201 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` stable window after the clock edge at the PHY pin, earliest and latest change
     - both
     - ss
     - 1.25 ns to 12.833 ns (``func``), 49.5 ns (``shift``)
     - 4.430 ns to 6.407 ns
     - r10c, r4
     - ``phy-window``
   * - ``data``, ``valid`` stable window after the clock edge at the PHY pin, earliest and latest change
     - both
     - ff
     - as at ss
     - 1.451 ns to 2.235 ns
     - r10c, r4
     - ``phy-window``
   * - ``ready`` into the feeder's register, setup / hold slack
     - ``func``
     - ss, ff
     - 0
     - +8.285 / +2.839 ns (ss), +8.800 / +3.011 ns (ff)
     - r10c, r4
     - ``phy-window``
   * - ``ready`` into the feeder's register, setup / hold slack
     - ``shift``
     - ss, ff
     - 0
     - +44.952 / +2.839 ns (ss), +45.467 / +3.011 ns (ff)
     - r10c, r4
     - ``phy-window``
   * - IR drop at the PHY's supply pins, ``vccd1`` / ``vssd1``
     - ``func``
     - tt
     - 2%
     - 0.090% / 0.118%
     - r10c
     - ``func-ir``
   * - IR drop at the PHY's supply pins, ``vccd1`` / ``vssd1``
     - ``shift``
     - tt
     - 2%
     - 0.082% / 0.107%
     - r10c
     - ``shift-ir``
   * - IR drop, top, ``vccd1`` / ``vssd1``
     - ``func``
     - tt
     - 2.0%
     - 0.617% (11.10 mV) / 0.594% (10.70 mV)
     - r10c
     - ``func-ir``
   * - IR drop, top, ``vccd1`` / ``vssd1``
     - ``shift``
     - tt
     - 2.0%
     - 0.410% / 0.403%
     - r10c, r4
     - ``shift-ir``
   * - IR drop, partition, ``vccd1`` / ``vssd1``, worst instance
     - ``func``
     - tt
     - 1.0%
     - 0.085% (1.53 mV) / 0.082% (1.47 mV)
     - r4 in r10c
     - ``func-ir``
   * - IR drop, partition, ``vccd1`` / ``vssd1``
     - ``shift``
     - tt
     - 1.0%
     - 0.042% (0.75 mV) / 0.039% (0.71 mV)
     - r4
     - ``shift-ir``
   * - IR drop, both levels added, ``vccd1`` / ``vssd1``
     - ``func``
     - tt
     - 3%
     - 0.690% / 0.675%
     - r10c, r4
     - ``func-ir``
   * - IR drop, both levels added, ``vccd1`` / ``vssd1``
     - ``shift``
     - tt
     - 3%
     - 0.452% / 0.442%
     - r10c, r4
     - ``shift-ir``

``make ir`` runs both IR targets. The ``func`` runs take their activity from
the gate-level workload simulation at 75 MHz, each partition instance at its
own activity (32.85 to 32.96 mW in r10c). The ``shift`` runs take theirs
from the gate-level scan shift simulation at 20 MHz, the top with each
partition at the power of the partition's own shift run (20.955 mW). The
partition's drop is counted from its own straps and the top's up to them,
and the two are added at each partition for the 3% limit. The PHY's views
are written from the mixed-signal team's figures and are not a
characterization, so every PHY figure holds only as far as those figures do.

Port budgets
============

The top's ports are budgeted against the mean register arrival of the
block's clock (see Clock). The chip must meet these delays outside the block.

.. list-table:: Top port budgets
   :header-rows: 1

   * - Ports
     - Edge
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``s_data``, ``s_valid`` in
     - west
     - 5.3 ns, 0 ns
     - 5.3 ns, 0 ns
   * - ``s_ready`` out
     - west
     - 5.3 ns, 0 ns
     - 5.3 ns, 0 ns
   * - ``status``, ``irq`` out
     - north
     - 6.7 ns, 0 ns
     - 6.7 ns, 0 ns
   * - ``rst_n`` in
     - west
     - asynchronous, 5.0 ns to ``reset_sync``
     - 10 ns, 0 ns
   * - ``scan_in`` in, ``scan_out`` out
     - south
     - 6.0 ns, 0 ns
     - 10 ns, 0 ns
   * - ``scan_en``, ``scan_mode`` in
     - south
     - held low
     - 10 ns, 0 ns, held high
   * - ``phy_lane_p``, ``phy_lane_n`` out
     - east
     - none (analog)
     - none (analog)

The partition's budgets are derived from the top's paths in the constraints
document (Rasterizer constraints, Partition budgets), from slow-corner delays
with a 5% late derate. They are summarized here.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - Ports
     - Side
     - ``func`` (max, min)
     - Outside, derived
     - ``shift`` (max, min)
   * - ``bc_valid``, ``bc_kind``, ``bc_pass``, ``bc_data`` in
     - west
     - 6.0 ns, 0 ns
     - about 3.1 ns
     - as in ``func``
   * - ``rst_n`` in
     - west
     - 7.0 ns, 0 ns
     - about 3.5 ns
     - 15 ns, 0 ns
   * - ``row`` in
     - west
     - 6.0 ns, 0 ns
     - static
     - as in ``func``
   * - ``gray_valid``, ``gray_data``, ``saturated`` out
     - east
     - 6.0 ns, 0 ns
     - about 2.5 ns
     - as in ``func``
   * - ``scan_in``, ``scan_en`` in, ``scan_out`` out
     - south
     - 6.0 ns, 0 ns (``scan_en`` held low)
     - no data in ``func``
     - 15 ns, 0 ns

The SDC files of both levels source the sign-off package's ``sdc.tcl``
(``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which sets each port
delay against the register whose clock arrival is nearest the mean at every
corner. A chip that times the block from its Liberty views does not need the
SDC files.

Metal fill and density
======================

The block has no metal fill, and its metal density has not been checked.
The flow's fill shapes are not streamed into the GDS, so fill is switched off
at both levels, and sign-off's DRC ran without density rules. Filler and tap
cells are placed in every row. Metal fill and the density check over the
block's area are left to the chip.

Sign-off
========

Release 1.0 (partition r4, top r9c) passed the sign-off command at both
levels in both modes and at every corner, with the release bars, and every
check of the project's own, in one ``make signoff`` run in a clean clone (the
README gives how that run was made).

Release 1.1 (partition r4, top p7, release 1.0's r9c with the status ECO)
passed the sign-off command at both levels with ``--record`` and
``--release``, and every check of the project's own, in one ``make signoff``
run in a clean clone of its release commit 1e2c29b (run record *Release 1.1
run*).

Release 1.2 (partition r4, top r10c) passed the sign-off command at both
levels with ``--record`` and ``--release``, and every check of the project's
own, in one ``make signoff`` run in a clean clone of commit c37cdec; its
record is commit a291f98, at which the release runs and the hand-off were
made (run record *Release 1.2 run*). The top's timing figures in sign-off
are estimates, because the partitions are timed by their abstract and the
SRAMs by a typical-only view. The flat runs time both levels from their
layouts and pass as well.

.. list-table::
   :header-rows: 1

   * - Level
     - Result
     - Layout
   * - ``edge_unit``
     - SIGNOFF PASS, 28 checks with ``--record``, 30 with ``--release``; setup
       +0.415 ns (ss), hold +0.082 ns (ff)
     - r4
   * - ``rasterizer``
     - SIGNOFF PASS, 30 checks with ``--record``, 32 with ``--release``; setup
       +1.149 ns (ss), hold +0.045 ns (ff), clock-pin slew 106.29 ps (tt),
       port register skew at most 0.077 ns (``func``, ss)
     - r10c
   * - both levels flat, clock (``make flat-clock``)
     - pass: insertion 5.781 ns, skew 0.606 ns, the top's flops spread
       0.185 ns
     - r10c, r4
   * - both levels flat, timing (``make flat-timing``)
     - pass in both modes at both corners, setup +0.415 ns (``func``, ss),
       hold +0.045 ns (ff), no unconstrained endpoint
     - r10c, r4
   * - PHY window, IR, scan shift, four-state reset, workload, utilization,
       views against flat timing (``make checks``)
     - pass
     - r10c, r4

The RTL of both levels was frozen at commit 1c3f0c4. Release 1.2 takes
release 1.1's status change into the top's RTL, and the partition's RTL is
unchanged (specification, RTL freeze). Not checked, or not checked inside:
metal density at both levels, the PHY's layout (a black box with no
transistors drawn in the GDS), and the SRAMs inside (the kit's own macros).
The first line of the hand-off's ``MANIFEST`` gives the commit from which
the hand-off was built, and whether the working tree differed from it.

Release 2.0 layouts
===================

Release 2.0 (the partition r5a and the top r11b, run record *Release 2.0
run*) is built at 2a043eb and passes sign-off at both levels, with
``--release`` as well, but it misses its flat skew goal and is not signed
off, so the sources here and the sections above are release 1.2. Its
hand-off, from the same layouts, is ``make handoff`` at 2a043eb.
This section gives what a chip that takes release 2.0 must change from
them. Every figure is from that run.

The partition's outline is 1188.37 x 596.185 um (0.708 mm2, core (2.30,
2.72) to (1186.34, 592.96)), 0.465 um wider and 0.230 um taller than r4, at
a starting utilization of 50.41%. The top's die, core, straps and SRAM and
PHY origins are those of r10c, and the partitions' origins are (1403.22,
2025.26), (1403.22, 1389.14), (1403.22, 753.02) and (1403.22, 116.90), with
39.94 um channels, at 44.02%.

.. list-table:: Pins moved against release 1.2 (r10c to r11b, r4 to r5a)
   :header-rows: 1

   * - Pins
     - Edge
     - Release 2.0
     - Moved
   * - ``s_data[63:0]``, ``s_valid``, ``s_ready``
     - top, west
     - 1376.66 to 1473.22
     - 66 of 66 pins, -31.28 to +8.16 um
   * - ``status[7:0]``, ``status[15]``, ``irq``
     - top, north
     - 1181.51 to 1234.87
     - 7 of 10 pins, -1.84 to +13.80 um
   * - ``status[13:8]``, ``status[14]``
     - top, north
     - 3009.55 to 3131.91, 3146.63
     - 7 of 7 pins, +6.44 to +33.12 um
   * - ``scan_en``, ``scan_mode``
     - top, south
     - 934.03, 3006.79
     - +2.76 um, -24.84 um
   * - ``scan_in[11:0]``, ``scan_out[11:0]``
     - top, south
     - 955.19 to 2189.83, 554.07 to 3682.07
     - 21 of 24 pins, -8.28 to +21.16 um
   * - ``bc_data[63:0]``, ``bc_pass[4:0]``, ``bc_valid``, ``bc_kind[1:0]``
     - partition, west
     - 325.38 to 594.66
     - 72 of 72 pins, -259.76 to +155.04 um
   * - ``rst_n``, ``clk``, ``row[1:0]``
     - partition, west
     - 587.86, 583.78, 519.86 and 526.66
     - +39.44, +32.64, -38.08 and -32.64 um
   * - ``gray_data[31:0]``, ``gray_valid``, ``saturated``
     - partition, east
     - 545.70 to 591.94
     - 32 of 34 pins, -36.72 to +40.80 um
   * - ``scan_in[1:0]``, ``scan_out[1:0]``
     - partition, south
     - 11.27, 784.99; 769.35, 1173.23
     - -2.76 to +13.80 um

``clk``, ``rst_n`` and the lanes of the top have not moved. The top's clock
pin is 11.9 fF in its slow view (39.4 fF in r10c), because the chain of
repair buffers on ``clk`` is gone.

.. list-table:: Latency to balance, ``func``, release 2.0
   :header-rows: 1

   * - Corner
     - Mean arrival at the top's port registers (sign-off)
     - Clock tree path in the top's view, min and max
     - Top's sinks in flat timing, earliest and latest
   * - ss_100C_1v60
     - 5.040 ns
     - 4.805 ns, 5.116 ns
     - 4.863 ns, 5.165 ns
   * - tt_025C_1v80
     - 2.804 ns
     - 2.672 ns, 3.232 ns
     - 2.705 ns, 3.260 ns
   * - ff_n40C_1v95
     - 1.843 ns
     - 1.752 ns, 2.446 ns
     - 1.774 ns, 2.466 ns

The partition's views give its clock tree path from its pin as 2.559 to
2.836 ns at ss, 1.398 to 1.556 ns at tt and 0.908 to 1.016 ns at ff, about
0.55 ns shorter at ss than r4's. Each view was written in a session with its
one corner loaded (``make edge_unit-abstract``, ``make rasterizer-abstract``),
and the top's views match flat timing at all three corners (``make
top-views``).

.. list-table:: Release 2.0 against its limits and goals
   :header-rows: 1

   * - Figure
     - Limit or goal
     - Release 2.0
   * - flat insertion, ss with OCV
     - 6.0 ns limit, 5.5 ns goal
     - 5.424 ns
   * - flat skew, ss with OCV
     - 0.7 ns limit, 0.62 ns goal
     - 0.660 ns (0.303 ns without derates), goal missed
   * - spread without derates, partition and top
     - 0.2 and 0.25 ns shares
     - 0.278 and 0.283 ns, both over
   * - PHY hold at ff, both modes
     - 0 or better
     - +0.224 ns
   * - clock-pin slew at tt (sign-off)
     - 150 ps
     - 135.16 ps
   * - chains
     - at most 3,500 flops
     - partition 2,997 and 2,997 (25,969 scan flops in all); top 499, 499,
       499 and 496
   * - power (sign-off, tt, workload)
     -
     - partition 24.18 mW; top 259.93 mW with its macros at their views,
       its own cells 22.62 mW
   * - IR, ``func`` (own check)
     - 1.0% partition, 2.0% top and PHY pins, 3% summed
     - top 0.515%, PHY pins 0.111%, partition 0.085%, summed 0.599% (worst rail)
   * - IR, ``shift`` (own check)
     - as ``func``
     - top 0.402%, PHY pins 0.106%, partition 0.040%, summed 0.442%

The sign-off ``power`` and ``ir`` figures add the limits' ``[power]``
figures to each macro's own view, so they count the PHY at 43.2 mW and each
SRAM at about 12.2 mW, while the project's IR check takes the
specification's 21.6 mW and 8.0 mW.

Hand-off files
==============

``make handoff`` builds both layouts if they are out of date, writes the
top's views, extracts the parasitics, runs the flat timing and collects the
files below under ``build/handoff`` with a ``MANIFEST`` of their sizes and
sha256 sums. The hand-offs of releases 1.0 and 1.1 are built by ``make
handoff`` at their release commits, 1b498ec and 1e2c29b, and release 2.0's
at 2a043eb. Slow, typical and
fast are ss_100C_1v60 with maximum RC, tt_025C_1v80 with nominal RC and
ff_n40C_1v95 with minimum RC.

.. list-table::
   :header-rows: 1

   * - Files
     - Contents
     - Built by
   * - ``rasterizer/rasterizer.gds``
     - the top with the partitions and SRAMs merged, ``serdes_phy`` empty
     - ``make rasterizer-final``
   * - ``rasterizer/rasterizer.lef``, ``rasterizer_{slow,typical,fast}.lib``
     - the top's abstract and timing views
     - ``make rasterizer-abstract``
   * - ``rasterizer/rasterizer.v``, ``rasterizer_{slow,fast}.spef``
     - netlist written from the final database with its physical cells (the
       antenna diodes that the SPEF's nets pass through, taps and fill), and
       its parasitics
     - ``make flat-extract``
   * - ``rasterizer/rasterizer_typical.spef``
     - parasitics with the kit's nominal rules
     - ``make handoff``
   * - ``rasterizer/rasterizer_{func,shift}.sdc``
     - constraints by mode
     - committed
   * - ``edge_unit/edge_unit.gds``
     - the partition
     - ``make edge_unit-final``
   * - ``edge_unit/edge_unit.lef``, ``edge_unit_{slow,typical,fast}.lib``
     - the partition's abstract and timing views
     - ``make edge_unit-abstract``
   * - ``edge_unit/edge_unit.v``, ``edge_unit_{slow,typical,fast}.spef``
     - as for the top
     - ``make flat-extract``, ``make handoff``
   * - ``edge_unit/edge_unit_{func,shift}.sdc``
     - the partition's budgets by mode
     - committed
   * - ``serdes_phy/serdes_phy.lef``, ``serdes_phy_{ss,tt,ff}.lib``
     - the PHY's views as written from the mixed-signal team's figures
     - committed, ``make views`` writes them again
   * - ``doc/``
     - these notes, the interface and the constraints documents
     - committed
   * - ``flat_timing/``
     - flat timing of both levels in both modes at both corners, with its
       verdict
     - ``make flat-timing``
