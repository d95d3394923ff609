===================================
rasterizer r11, release 2.0 layouts
===================================

The r11 layouts are the top of release 2.0 on the partition r5: release
1.2's floorplan and constraints, the ribs of the clock tree study (run
record *rasterizer ribs for release 2.0*, V5), power recovery at global
route, and the four row buffer input gates in the RTL. Each ran from the
clock tree stage to GDS on 8 threads, about 45 minutes.

r11: the ribs alone
===================

On the placement estimate the west rib's sinks arrived 3.417 to 4.038 ns
after the port and the partitions' flops 4.919 ns. The run was stopped in
the clock ECO once its balance was known::

    [INFO FLW-9502] clock eco as routed: flops 3.895 to 4.831 ns, ... partitions 4.901 4.901 4.904 4.904, PHY registers 4.648, groups 3.897 to 4.904
    [INFO FLW-9503] clock eco: 202 of 206 groups padded towards 4.904 ns with 410 cells, expected 4.762 to 4.954 ns

Release 1.2's r10c padded 257 of 261 groups with 685 cells towards
5.394 ns.

r11a: a delay at the west rib's root
====================================

The clock trunk put delay cells ahead of the buffer that feeds a rib until
the rib's latest sink was 0.35 ns before the partitions' mean. One
``clkdlybuf4s50_1`` moved the west rib to 3.970 to 4.591 ns on the estimate,
and the east rib (4.251 to 4.794 ns) needed none. Routing then made the west
rib later by more than the margin::

    [INFO FLW-9502] clock eco as routed: flops 4.216 to 5.161 ns, flop groups 4.220 to 5.157, SRAM pins 4.438 to 5.012, partitions 4.882 4.882 4.897 4.895, PHY registers 4.643, groups 4.220 to 5.157
    [INFO FLW-9503] clock eco: 201 of 207 groups padded towards 5.157 ns with 342 cells, expected 4.992 to 5.207 ns

A west leaf (``clkbuf_leaf_8_clk_rib_west``, 5.120 ns) became the latest
group, so the balance padded every group, the partitions' pins included,
to it. The flat clock check then read::

    FIGURE flat_clock_insertion_ns 5.571
    FIGURE flat_clock_skew_ns 0.693
    FIGURE flat_clock_skew_without_derates_ns 0.317
    GOAL flat_clock_insertion_ns 5.571 <=5.50 missed
    GOAL flat_clock_skew_ns 0.693 <=0.62 missed

The skew without derates runs from a bucket read pointer (4.989 ns) to a
flop of partition 3 (5.305 ns), and inside each partition the flops spread
0.284 ns. ``signoff run signoff/rasterizer.toml --record`` on r11a failed
three checks::

    fail slew/func/ss_100C_1v60: 59 pins over; worst place7670/A 1.197 ns (at most 1), partition_input_17810119/A 1.197 ns (at most 1)
    fail slew/func/tt_025C_1v80: 154.19 ps (at most 150), u_stream_ingest/band_count[8]$_DFFE_PN0P_/CLK; 16 of 1993 pins over
    fail pending/own_power_mw: nothing fails under the pending row rasterizer:goals:own_power_mw: remove the row

The data slews follow the power recovery, which sizes drivers down after
the global route's design repair, so long top-level nets were left over the
1.0 ns limit that the routed ECO did not fully mend (71, 55 and 21 pins over
after its three rounds). The 16 clock pins sit on one leaf that the ECO's
trim had sized from ``clkbuf_16`` to ``clkbuf_8`` within 0.16 ns of
estimated slew at ss; routed again it read 0.246 ns at ss. Every other
check passed, and the own-power goal was met:

.. list-table::
   :header-rows: 1

   * - Figure
     - r10c (release 1.2)
     - r11a
   * - ``power_mw``, ``own_power_mw`` (mW)
     - 295.46, 27.79
     - 260.10, 22.74
   * - Clock network in sign-off (``clock_power_mw``)
     - 13.88
     - 9.04
   * - Setup, hold in sign-off (ns)
     - +1.149, +0.045
     - +0.854, +0.062
   * - Cell area (um2)
     - 179,420
     - 173,470
   * - Flat insertion, skew with OCV (ns)
     - 5.781, 0.606
     - 5.571, 0.693

Power of the top's own cells by cell class from sign-off's
``power/instances.tsv`` (``scripts/power_groups.py``); the macros row holds
the partitions, SRAMs and PHY at their views:

.. list-table::
   :header-rows: 1

   * - Class
     - r10c cells
     - r10c mW
     - r11a cells
     - r11a mW
   * - scan flops
     - 1,993
     - 7.51
     - 1,993
     - 6.78
   * - clkbuf cells
     - 1,008
     - 11.65
     - 747
     - 8.94
   * - clock gates (sdlclkp)
     - 10
     - 0.05
     - 14
     - 0.07
   * - clkdlybuf cells
     - 299
     - 1.38
     - 124
     - 0.27
   * - clkinv cells
     - 126
     - 0.13
     - 111
     - 0.03
   * - buf cells
     - 3,624
     - 4.94
     - 4,363
     - 5.30
   * - other logic
     - 10,228
     - 2.12
     - 10,091
     - 1.35
   * - macros
     - 13
     - 54.99
     - 13
     - 54.98

The clock cells draw 3.90 mW less: no dummy loads, leaves of up to 25 flops
and 342 balance cells in place of 685. The flops draw 0.73 mW less: 0.41 mW in
the row buffer, behind its new input gates, and 0.29 mW in the active-edge
table, which was not traced further. The ``buf`` cells draw 0.36 mW more, 739 more
of them: 509 more of the design repair's wire buffers (``wire*``, 1,745
against 1,236), 120 of the routed ECO's and 79 more slew buffers.

Fixes for r11b (commit 6fcb4aa): a rib margin of 0.65 ns, the trim's driver
slew bound lowered to 0.13 ns at ss, and the design repair run again after
the power recovery.

r11b: a 0.65 ns margin
======================

r11b is the clean build of release 2.0 (run record *Release 2.0 run*) on the
partition r5a. One ``clkbuf_1`` ahead of the west rib's feed moved its
sinks from 3.331 to 3.995 ns to 3.588 to 4.252 ns on the estimate, against
partitions at 4.912 ns. As routed::

    [INFO FLW-9502] clock eco as routed: flops 4.008 to 5.070 ns, flop groups 4.008 to 5.068, SRAM pins 4.203 to 4.988, partitions 4.959 4.960 4.946 4.945, PHY registers 4.732, groups 4.008 to 5.068
    [INFO FLW-9503] clock eco: 196 of 206 groups padded towards 5.068 ns with 328 cells, expected 4.926 to 5.118 ns

The latest groups are again west leaves, now those of the tree builder with
22 to 25 flops and no ECO split (``clkbuf_leaf_16_clk_rib_west``, 25 flops,
5.060 ns), about 0.8 ns later than the rib's latest sink on the estimate,
so the margin alone does not hold them back. The routed ECO ended with no
slew, capacitance, setup or hold miss, and sign-off passed at 30 checks:

.. list-table::
   :header-rows: 1

   * - Figure
     - r11a
     - r11b
   * - ``power_mw``, ``own_power_mw`` (mW)
     - 260.10, 22.74
     - 259.93, 22.62
   * - Setup, hold in sign-off (ns)
     - +0.854, +0.062
     - +1.233, +0.081
   * - Clock-pin slew at tt, sign-off (ps)
     - 154.19 (fails)
     - 135.16
   * - Pins over the 1.0 ns slew limit
     - 59
     - 0
   * - Flat insertion, skew with OCV (ns)
     - 5.571, 0.693
     - 5.424, 0.660
   * - Skew without derates; top's and partition's spread (ns)
     - 0.317; 0.255, 0.284
     - 0.303; 0.283, 0.278

The insertion goal is met and the skew goal is missed. A balance that pads
every group up to its latest one cannot bring a late group back: the next
attempt splits or resizes late leaves in the routed balance before it sets
its target. The picture ``runs/rasterizer/r11b.png`` shows r11b, drawn by
the scripts of ``make rasterizer-final-image``.

