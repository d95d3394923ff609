=================================================
rasterizer r11c and r12, third top clock attempt
=================================================

Release 2.0's clean build (r11b on the partition r5a) met the insertion goal
and missed the skew goal: 5.424 ns and 0.660 ns with on-chip variation
against 5.5 and 0.62 ns, 0.303 ns without derates. The third attempt read
the flat clock check's worst pair by kind of sink on r11b, each pair with
its common path removed (an sta session on the flat netlists and
extraction of ``make flat-clock``, with the pair search of the check limited
to one kind of late sink and one kind of early sink):

.. list-table::
   :header-rows: 1

   * - Late sink, early sink
     - r11b with OCV (ns)
     - r11b without derates (ns)
   * - top flop, partition flop
     - 0.660
     - 0.303
   * - partition flop, partition flop
     - 0.647
     - 0.290
   * - partition flop, top flop
     - 0.628
     - 0.271
   * - top flop, top flop
     - 0.616
     - 0.283
   * - SRAM pin, partition flop
     - 0.598
     - 0.244

Every worst pair parts at the hub (``clock_stem_18``, 1.51 ns after the port
late), so the derates on the unshared paths below it add 0.36 ns to every
pair, and the pairs without derates must come to about 0.26 ns for the goal.
Two pairs bind: the top's latest routed groups 0.10 ns after the partitions'
mean, and two partitions whose flops spread 0.278 ns each and whose feeds
part at the hub, because the hub drives one half buffer for partitions 0 and
1 and one for 2 and 3.

The fixes put into the attempt:

1. One buffer at the hub feeds all four partition pin buffers in place of the
   two half buffers, so the partitions' paths part a stage later and the
   derates on that stage fall out of the partition pairs.
2. The routed balance pads every group to the partitions' mean as routed,
   not to the latest group, and resizes one stage of each group past it.
3. The balance's new cells are legalized with every unchanged cell held in
   place, their nets are estimated from placement while every other net
   keeps its extraction, and one stage of each group off the target is
   resized. In r11b the groups padded through a delay cell came out
   0.046 ns late on average and up to 0.204 ns against the estimate that set
   them, because the chain's new nets had no wire.
4. The next round balances once more on the routed padding, and the one
   after it trims.

r11c: the balance on r11b's routing
===================================

r11c ran fixes 2 to 4 on r11b's routed database, with one more step: each
rib delay cell was resized first, to the slowest master that brought the
top's latest group to the target. That step is in no commit, because of
what it did::

    [INFO FLW-9502] clock eco as routed: flops 4.008 to 5.070 ns, flop groups 4.008 to 5.068, SRAM pins 4.203 to 4.988, partitions 4.959 4.960 4.946 4.945, PHY registers 4.732, groups 4.008 to 5.068
    [INFO FLW-9518] clock eco: rib delay clock_rib_delay_96 from sky130_fd_sc_hd__clkbuf_1 to sky130_fd_sc_hd__clkbuf_16, latest group 5.068 ns to 5.022 ns, target 4.952 ns
    [INFO FLW-9503] clock eco: 162 of 206 groups padded towards 4.952 ns with 276 cells, expected 4.815 to 5.014 ns
    [INFO FLW-9502] clock eco padded and legalized: flops 4.835 to 5.076 ns, ...
    [INFO FLW-9502] clock eco as balanced: flops 4.732 to 5.067 ns, flop groups 4.738 to 5.065, SRAM pins 4.838 to 4.949, partitions 5.074 5.075 4.905 4.904, PHY registers 4.885, groups 4.738 to 5.075

The resized rib delay cell sits on the hub's net, which was routed again,
and the new route clocked partitions 0 and 1 0.17 ns after partitions 2
and 3. The flat clock check read::

    FIGURE flat_clock_insertion_ns 5.499
    FIGURE flat_clock_skew_ns 0.826
    FIGURE flat_clock_skew_without_derates_ns 0.466
    FAIL flat clock func slow: skew 0.826 ns over 0.70

The top's flops spread 0.276 ns without derates (4.771 to 5.047 ns), no
tighter than r11b's 0.283 ns. The balance keeps every rib delay cell as the
clock tree stage set it since.

r12: one partition feed
=======================

r12 ran all four fixes from the clock tree stage on r11b's placement, on 8
threads. With the hub driving one partition buffer in place of two, the hub
itself got faster and the east rib's sinks came 0.34 ns earlier on the
estimate (3.898 to 4.429 ns against 4.235 to 4.766 ns), below the 0.65 ns
margin that needs no rib delay. The first run's hold repair at global
routing then put three ``dlygate4sd3_1`` cells on the path from
``u_phy_feeder/phy_data[12]`` to ``scan_out[11]`` (setup +0.339 ns at ss on
the global-route estimate), and in the routed ECO the setup repair of that
path stopped the flow::

    [INFO RSZ-0094] Found 1 endpoints with setup violations.
    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.
    Error: density_fill.tcl, 18 GRT-0703

Each rib then got a margin of its own from what routing added to its latest
group in r11b: 0.81 ns in the west rib, whose leaves of up to 25 flops were
routed over the slew limit, and 0.07 ns in the east rib. The west keeps its
0.65 ns margin and the east takes 0.15 ns, which put two delay cells at the
east rib's feed (4.255 to 4.786 ns against partitions at 4.899 ns). The
second run routed and balanced::

    [INFO FLW-9502] clock eco as routed: flops 3.875 to 4.984 ns, flop groups 3.875 to 4.983, SRAM pins 4.086 to 4.899, partitions 4.963 4.946 4.914 4.930, PHY registers 4.665, groups 3.875 to 4.983
    [INFO FLW-9503] clock eco: 177 of 203 groups padded towards 4.938 ns with 298 cells, expected 4.793 to 4.988 ns
    [INFO FLW-9502] clock eco padded and legalized: flops 4.794 to 5.097 ns, ...
    [INFO FLW-9502] clock eco padded and trimmed: flops 4.794 to 5.035 ns, ...
    [INFO FLW-9502] clock eco as balanced: flops 4.790 to 5.146 ns, ...
    [INFO FLW-9503] clock eco: 26 of 203 groups padded towards 4.938 ns with 26 cells, expected 4.792 to 5.035 ns
    [INFO FLW-9502] clock eco padded and trimmed: flops 4.763 to 5.024 ns, ...
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 0 hold violations

and the flat clock check read::

    FIGURE flat_clock_insertion_ns 5.386
    FIGURE flat_clock_skew_ns 0.737
    FIGURE flat_clock_skew_without_derates_ns 0.361
    FAIL flat clock func slow: skew 0.737 ns over 0.70

.. list-table::
   :header-rows: 1

   * - Late sink, early sink (ns, with OCV)
     - r11b
     - r12
   * - top flop, partition flop
     - 0.660
     - 0.597
   * - partition flop, partition flop
     - 0.647
     - 0.644
   * - partition flop, top flop
     - 0.628
     - 0.737
   * - top flop, top flop
     - 0.616
     - 0.626
   * - Partition pins without derates, spread
     - 0.012
     - 0.049
   * - Top's flops without derates
     - 4.882 to 5.165
     - 4.768 to 5.026
   * - Partitions' flops without derates
     - 4.863 to 5.152
     - 4.802 to 5.129

The one partition feed took 0.04 ns of derates out of the partition pairs,
and the four pins, on one net of about 1,900 um, spread 0.049 ns in place of
0.012 ns, so the partition pair stayed at 0.644 ns. The balance's target,
the partitions' pins plus the mean of their view's shortest and longest
tree path (2.669 ns), lies about 0.05 ns before the mean of their flops, and
the top's earliest groups stayed 0.17 ns before the target after two
balances, where a group needs less than a driver copy's own delay and no
stage of its own can be resized within the slew bounds. The top's flops
spread 0.258 ns. r12 was not signed off, and its power was not measured.

What limits the goal
====================

Three designs of the top's routed balance (r11a, r11b, r12) left the top's
flops spread 0.26 to 0.28 ns without derates. Three partition trees (G1, G3
and G6) did not bring the partition's spread under its 0.2 ns share, and G6
spreads 0.278 ns as routed. Every worst pair parts at the hub, with 0.32 to
0.36 ns of derates below it. Half of each spread and the derates add up to
0.59 to 0.63 ns, so the goal holds only with the top centred on the
partitions within about 0.02 ns and the four partition pins within about
0.01 ns, which no balance here reached as routed. Release 1.2 met the figure
(0.606 ns) with both spreads under 0.19 ns, on a partition tree with the
dummy loads and delay cells that release 2.0's power goal removed. The skew
goal stays open with r11b's 0.660 ns as its best figure (``tb/pending``).
