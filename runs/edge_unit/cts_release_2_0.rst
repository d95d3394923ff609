=========================================
edge_unit clock tree for release 2.0
=========================================

These runs designed the partition's tree for release 2.0 (specification,
Partition tree for release 2.0). Each ran only the flow's clock tree stage, on
4 threads, on a fixed placement, and was measured at ss with placement
parasitics and again after a global route, without derates. Power is the
clock network's at tt with the workload activity of release 1.1's sign-off,
each gated net at its gate's duty. The same method gave 9.26 mW for release
1.2's tree, against 9.07 mW in sign-off on the routed partition.

On release 1.1's placement
==========================

Release 1.2's tree has seven cells from pin to flop: a pin buffer, a root,
three branch levels of fanout four, a gate or a delay cell, and a leaf,
with a dummy load beside each driver for its sizing. V4 took out the root,
one branch level, the 171 delay cells and the 558 dummy loads: the gate or a
free buffer that stands in for it drives the leaves. Its flops spread
0.292 ns, because its 44 branch drivers arrived 1.749 to 1.967 ns and the
sizing could not take that out. V5 to V7 time each trimmed cell over its
choices (sizes and a move towards its driver) with the cells of the other
kind held, then set the branch drivers so that every group's mean meets one
target. V7 also dropped ``sdlclkp_1`` and the branch ``clkbuf_4``, which
legalization moved by tens of picoseconds.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - V4
     - V7
   * - Cells pin to flop
     - 7
     - 5
     - 5
   * - Insertion at ss (ns)
     - 3.105 to 3.213
     - 2.541 to 2.833
     - 2.518 to 2.637
   * - Spread at ss, placement / global route (ns)
     - 0.109 / 0.177
     - 0.292 / 0.293
     - 0.120 / 0.175
   * - Flop clock-pin slew at ss, global route (ns)
     - 0.240
     - 0.211
     - 0.195
   * - Clock power at tt, placement (mW)
     - 9.261
     - 6.848
     - 7.752
   * - Setup at ss, hold at ff after the tree's repair (ns)
     - +0.410, +0.089
     - +0.269, +0.099
     - +0.330, +0.102

On the gated netlist
====================

Release 2.0's gates hold up to 241 flops, and release 1.2's scripts give each
gate one leaf, so one leaf drove 241 flops at 1.6 ns of slew. G1 put every
gate of more than 18 flops on a quadrant driver with split buffers of up to
four leaves: the split buffers of the large gates lay up to 500 um apart,
their gates took 0.81 to 0.94 ns, and the flops spread 0.594 ns. G3 leaves
the gates of two leaves on the branch drivers, driving both leaves, and puts
only the five gates of four leaves or more on the quadrant drivers, with
their split buffers a quarter of the way towards their leaves. The placement
of the gated netlist took 6.6 minutes.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2's scripts
     - G1
     - G3
   * - Clock cells, gates included
     - 1,403
     - 915
     - 901
   * - Insertion at ss, placement (ns)
     - 3.094 to 4.205
     - 2.699 to 3.294
     - 2.599 to 2.827
   * - Spread at ss, placement / global route (ns)
     - 1.110 / 1.163
     - 0.594 / not run
     - 0.228 / 0.252
   * - Flop clock-pin slew at ss, global route (ns)
     - 1.632
     - not run
     - 0.186
   * - Clock power at tt, placement (mW)
     - 8.492
     - 7.039
     - 6.932
   * - Setup at ss, hold at ff after the tree's repair (ns)
     - +0.224, +0.080
     - +0.182, +0.098
     - +0.205, +0.100

G3 misses the 0.2 ns share. Its latest flops sit under two
gates of two leaves that are already at their fastest size, the split groups
of one large gate differ by up to 0.09 ns, and free leaves route earlier than
gated ones. The power figures of the gated netlist take the new gates'
enables at the tool's default activity, because the workload has not been
simulated on that netlist. Every new gate's enable had at least +0.363 ns of
setup slack at ss on G3, the worst path being the reset that each enable
takes in, and those launched by flops at least +5.6 ns.

G4 to G6
========

The third attempt took G3's two causes one at a time, on the same placement
and 4 threads. G4 moved each gate whose two leaves lie more than 60 um apart
(eight gates, among them ``u_pair_gate`` and ``u_coverage_gate``) up to a
quadrant driver with one split buffer, as the large gates are, because a
late unit can only be slowed and not sped up, and added a last trim on
global-route parasitics: a global route inside the clock tree stage and one
more step by size. That step reused the placement tables and the placement
target (2.717 ns) while every unit read about 0.12 ns earlier on the routed
estimate, so it spread the unit means from 0.243 to 0.273 ns. G5 took the
target from the routed estimate (2.650 ns): 0.230 ns of unit means, but a
free buffer that stepped from ``clkbuf_16`` to ``clkbuf_4`` on its placement
table overshot by 0.1 ns and became the latest group. G6 times every unit's
sizes again on the routed estimate before it steps, and steps twice with
legalization between.

.. list-table::
   :header-rows: 1

   * - Figure
     - G3
     - G6
   * - Clock cells, gates included
     - 901
     - 911
   * - Spread at ss, placement / global route (ns)
     - 0.228 / 0.252
     - 0.245 / 0.228
   * - 1st to 99th percentile at ss, global route (ns)
     - 0.175
     - 0.167
   * - Spread at tt, global route (ns)
     - 0.125
     - 0.145
   * - Flop clock-pin slew at ss, global route (ns)
     - 0.186
     - 0.185
   * - Clock power at tt, global route (mW)
     - 6.989
     - 6.921
   * - Setup at ss, hold at ff after the tree's repair (ns)
     - +0.205, +0.100
     - +0.288, +0.100

G6 is in the flow. Its latest flops are again one large gate's split group
(``u_s9_gate``, 2.726 to 2.732 ns) and the leaves of one free buffer left at
``clkbuf_4`` (2.729 to 2.746 ns), and its earliest a free leaf of two flops
(2.519 ns), so the spread stays over the 0.2 ns share at ss. It is the third
attempt on the partition's spread and is listed as open with its routed
figure.
