=====================================================
rasterizer r5, trunk with a hub and two register ribs
=====================================================

The top was taken from synthesis to GDS with the RTL in which the reset
synchronizer's first stage feeds only its second stage, on the partition's
abstract of ``edge_unit`` r2, and signed off in both modes at every corner
(``signoff run signoff/rasterizer.toml``, without ``--record``). The runs
used 8 threads, and CTS to GDS took 27 minutes.

Clock tree
==========

In r4 the tree builder clocked all of the top's sinks as one tree. Its root
sat at the centre of the die, over the partition column where the top has no
flops, so 14 levels of buffers reached sinks in two clusters 1.2 mm apart,
the SRAM clock pins hung on level-4 nets up to 2 mm long, and the flops
spread by 1.18 ns. Every branch also left the port on its own, so no pair of
sinks shared any clock path.

For r5 the sinks are split at the partition column, and
``flow/rasterizer/clock_detach.tcl`` roots a rib at the centroid of each
side (921 and 291 sinks). The tree builder gets the two ribs and the ten
gated nets as ``-clk_nets``. ``flow/rasterizer/clock_trunk.tcl`` then builds:

- a stem from the corner port along the south channel and north to a hub
  west of the partition column, between partitions 1 and 2 (three
  clkbuf_16, 1,400 um apart at most)
- from the hub, two half buffers that drive the four partition pins, a head
  for the west rib, and a head that crosses the channel between partitions 1
  and 2 to heads for the east rib and the PHY
- a tap buffer beside each clock gate, fed from the net that feeds its rib,
  with delay cells until its flops meet the free flops of that rib (the
  tree builder hangs gates on leaves, one gate and a subtree late)
- each SRAM clock pin on the nearest ungated leaf of its side
- delay cells at the heads until every branch meets the latest mean.

::

    [INFO FLW-9246] clock: 10 gates, 10 on taps, 12 delay cells ahead of gates
    [INFO FLW-9244] clock: balanced, west flops 5.729, east flops 5.757 (5.245 to 6.068), partition flops 5.766
                    (5.760 5.760 5.772 5.772), PHY registers 5.714, SRAM pins 5.660 to 6.129 ns

Routed and extracted (``make flat-clock``, no derates), the top's flops
averaged 5.018 ns and the PHY's registers 4.662 ns against the partitions'
5.704 to 5.901 ns. The trunk's stages were each about 25% faster than the
placement estimate, which takes the platform's met3 values for clock wires.
With met4's values the same database read within 0.1 ns of the routed
arrivals at the hub, the ribs, the partition pins and the PHY. The
partitions' internal mean was 2.9 ns from their pins against the 2.41 ns of
their view, because the pin net inside the partition was 1,000 um of wire
with 0.23 pF that the top's buffer drove with a slow edge.

Sign-off
========

::

    SIGNOFF FAIL rasterizer (not signed off): 25 passed; failed: crossings, antenna, record; open: clocks,
    electrical, levels

.. list-table::
   :header-rows: 1

   * - Check
     - r4
     - r5
   * - crossings
     - reset_sync's first stage feeds the PHY's valid
     - pass (fails only on its pending row, which has nothing under it)
   * - antenna
     - 3 nets into ``u_edge_unit3/bc_data``
     - pass (fails only on its pending row)
   * - slack
     - +1.038 ns setup, +0.078 ns hold
     - +1.4905 ns setup, +0.025 ns hold
   * - clocks, port skew
     - 0.631 ns on one register
     - pass
   * - clocks, clock-pin slew at tt
     - 320.57 ps on 21 flops
     - 258.37 ps on 36 flops (``u_phy_feeder/phy_data[8]``), with four SRAM
       clock pins on one leaf net 1,300 um tall
   * - electrical, SRAM clock pins and read data
     - 1.267 ns, 32.38 fF
     - pass
   * - electrical, slew at ss
     - 
     - 193 pins over, worst 1.101 ns, from up to 67 antenna diodes on each
       of 20 nets into partition inputs (``bc_data``)
   * - record
     - 
     - fails against the figures recorded for r4, as expected without
       ``--record``

Flat figures (both levels, r2 partition)
========================================

.. list-table::
   :header-rows: 1

   * - Figure
     - r4
     - r5
   * - largest insertion, ss with OCV
     - 6.764 ns
     - 6.408 ns
   * - skew with OCV, common path removed
     - 2.261 ns
     - 1.923 ns
   * - skew without derates
     - 1.702 ns
     - 1.579 ns
   * - top flops, spread without derates
     - 1.184 ns
     - 0.767 ns
   * - flat setup and hold (func)
     - +0.043 / +0.101 ns
     - +0.039 / +0.025 ns

Fixes for r6
============

- The trunk balances on estimates with met4's wire values.
- At most one SRAM clock pin on a leaf.
- ``flow/rasterizer/partition_inputs.tcl`` (before global routing) puts a
  buf_4 beside each partition input, so the long wires end on a real gate.
- The partition gets a root buffer at its clock pin (``edge_unit`` r3), so
  its view's clock tree path holds the whole internal tree.

r6
==

Run r6 is r5 with those fixes, on the partition's abstract of ``edge_unit``
r3. The first global route of r6 stopped in antenna repair with GRT-0232,
because a gated clock root with the tree builder's double-width rule, beside
the east face of a table SRAM, took 200 tracks of a gcell with 9. The rule is
now taken off the top's clock nets before global routing, and the second run
routed with no overflow.

::

    [INFO FLW-9244] clock: balanced, west flops 5.341, east flops 5.322 (5.196 to 5.563), partition flops 5.346
                    (5.342 5.342 5.350 5.350), PHY registers 5.294, SRAM pins 5.238 to 5.623 ns
    [INFO FLW-9261] partition inputs: 304 buffers beside the pins
    SIGNOFF FAIL rasterizer (not signed off): 25 passed; failed: crossings, antenna, levels; open: clocks,
    electrical; not applicable: frozen, rebuilt, faults, record

The crossings, antenna and levels checks failed only on pending rows under
which nothing failed, and those rows were removed after this run. Two misses
were real:

- clock-pin slew at tt, 188.82 ps against 150 ps on 35 flops
  (``u_row_buffer/input_data[117]``), because the SRAM clock pins still hang
  on leaf nets, one to a leaf, and a pin on a macro's face stretched such a
  net to 906 um
- ``u_table_lo`` ``dout1[28]``, 27.97 fF against 27.56 fF at ss

.. list-table::
   :header-rows: 1

   * - Figure
     - r5
     - r6
   * - setup ss / hold ff (sign-off)
     - +1.4905 / +0.025 ns
     - +1.4104 / +0.067 ns
   * - slew over at ss
     - 193 pins
     - none
   * - clock-pin slew at tt
     - 258.37 ps on 36 flops
     - 188.82 ps on 35 flops
   * - flat insertion, ss with OCV
     - 6.408 ns
     - 6.222 ns
   * - flat skew with OCV, common path removed
     - 1.923 ns
     - 1.083 ns
   * - flat skew without derates
     - 1.579 ns
     - 0.756 ns
   * - means without derates (top flops, partitions, PHY)
     - 5.018, 5.704 to 5.901, 4.662 ns
     - 5.618, 5.677 to 5.718, 5.200 ns
   * - flat setup / hold (func)
     - +0.039 / +0.025 ns
     - +0.502 / +0.081 ns

The flat figures of r6 are on the partition r3. Routed, the top's flops came
0.3 ns later than the met4 estimate (their leaf nets run on the lower
layers) while the PHY's trunk matched it, so the PHY's registers are about
0.4 ns ahead of the flops' mean and set the early side of the skew.

r7
==

Run r7 is r6 with each SRAM clock pin on a leaf buffer of its own beside the
pin, fed from the net above the nearest ungated leaf, and a capacitance
margin of 30% in the repair after global routing (20% in r6).

::

    [INFO FLW-9248] clock: 16 SRAM clock pins on leaf buffers of their own
    [INFO FLW-9244] clock: balanced, west flops 5.357, east flops 5.306 (5.052 to 5.548), partition flops 5.346
                    (5.342 5.342 5.351 5.350), PHY registers 5.300, SRAM pins 5.037 to 5.494 ns

In a first sign-off run, clocks and electrical failed only on their pending
rows (clock-pin slew and every capacitance now within limits), so the rows
were removed and the run was repeated with ``--record``:

::

    SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, rebuilt, faults, record

Setup +1.397 ns (func, ss), hold +0.082 ns (ff), DRC and LVS clean.

.. list-table::
   :header-rows: 1

   * - Figure
     - r6
     - r7
   * - clock-pin slew at tt
     - 188.82 ps on 35 flops
     - within 150 ps
   * - SRAM read data at ss
     - 27.97 fF on one pin
     - within 27.56 fF
   * - flat insertion, ss with OCV
     - 6.222 ns
     - 6.273 ns
   * - flat skew with OCV, common path removed
     - 1.083 ns
     - 1.266 ns
   * - flat skew without derates
     - 0.756 ns
     - 0.903 ns
   * - top flops, spread without derates
     - 0.684 ns
     - 0.882 ns
   * - flat setup / hold (func)
     - +0.502 / +0.081 ns
     - +0.502 / +0.082 ns

The flat skew is worse than in r6, because an SRAM pin on a buffer of its own
is clocked earlier than the flops on the loaded leaves beside it, and the
worst pair is now a gated stage flop of the table against a row buffer SRAM's
``clk0``. The SRAM buffers are balanced on the estimate like the rest, which
reads the leaves' lower-layer wires as met4.
