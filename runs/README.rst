====
Runs
====

Each run that decided something has a record in this folder. Figures are
from the flow's own reports at the slow corner (ss_100C_1v60) for setup and
the fast corner (ff_n40C_1v95) for hold. Up to placement the clocks are
ideal, so those hold figures are informative only. From the clock tree on
they are propagated, with placement parasitics after the tree and
global-route parasitics after global routing. Rows marked sign-off are the
figures of ``signoff run`` on the final GDS, with its own extraction and 5%
OCV, over both modes and all corners, and ``runs/signoff.csv`` is written by
``signoff run --record``. The DRC count waits for detailed routing. Cell area
leaves out the well taps and, after global routing, the antenna diodes.
Figures that rest on the SRAM's typical-only view or on the partition's
abstract are estimates.

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold ff (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - ``edge_unit``
     - r1, ``-noabc``
     - placement
     - +1.155
     - 0
     - -0.070
     - not routed
     - not routed
     - 480,854
     - *edge_unit placement runs*
   * - ``edge_unit``
     - r2, ``-noabc``, ``scan_en`` buffered
     - placement
     - +1.526
     - 0
     - +0.108
     - not routed
     - not routed
     - 482,781
     - *edge_unit placement runs*
   * - ``edge_unit``
     - r3, ABC, stock adder map
     - placement
     - -4.532
     - -2715.373
     - -0.057
     - not routed
     - not routed
     - 436,704
     - *edge_unit placement runs*
   * - ``edge_unit``
     - r4, ABC, lookahead adders
     - placement
     - +0.310
     - 0
     - +0.076
     - not routed
     - not routed
     - 410,993
     - *edge_unit placement runs*
   * - ``edge_unit``
     - r7, ABC, lookahead adders, fixed RTL
     - placement
     - +0.113
     - 0
     - +0.104
     - not routed
     - not routed
     - 395,036
     - *edge_unit placement runs*
   * - ``edge_unit``
     - cts r1, stock tree, repair after the tree
     - clock tree
     - +0.117
     - 0
     - +0.088
     - not routed
     - not routed
     - 435,184
     - *edge_unit clock tree and global route, r1*
   * - ``edge_unit``
     - cts r1, global route
     - global route
     - -0.439
     - -1.350
     - +0.107
     - 0
     - not routed
     - 438,334
     - *edge_unit clock tree and global route, r1*
   * - ``edge_unit``
     - r2, product stage split
     - placement
     - +0.426
     - 0
     - -0.055
     - not routed
     - not routed
     - 352,011 (synthesized)
     - *edge_unit to GDS and full sign-off, r2*
   * - ``edge_unit``
     - r2, routed, sign-off
     - GDS
     - -0.006
     - -0.007
     - +0.101
     - 0
     - 0
     - 447,748
     - *edge_unit to GDS and full sign-off, r2*
   * - ``edge_unit``
     - r3, root buffer at the clock pin and ECO, sign-off
     - GDS
     - +0.383
     - 0
     - +0.103
     - 0
     - 0
     - 447,130
     - *edge_unit r3, root buffer at the clock pin and the routed-database ECO*
   * - ``edge_unit``
     - r4, flow-built clock tree, first final stage
     - ECO round two
     - +0.415
     - 0
     - +0.087
     - 0
     - 0
     - not measured
     - *edge_unit r4, flow-built clock tree, to GDS and sign-off*
   * - ``edge_unit``
     - r4, flow-built clock tree, sign-off
     - GDS
     - +0.415
     - 0
     - +0.082
     - 0
     - 0
     - 424,272
     - *edge_unit r4, flow-built clock tree, to GDS and sign-off*
   * - ``edge_unit``
     - V7, release 2.0's tree on release 1.1's placement
     - clock tree
     - +0.330
     - 0
     - +0.102
     - not routed
     - not routed
     - not measured
     - *edge_unit clock tree for release 2.0*
   * - ``edge_unit``
     - G3, release 2.0's tree on the gated netlist
     - clock tree
     - +0.205
     - 0
     - +0.100
     - not routed
     - not routed
     - not measured
     - *edge_unit clock tree for release 2.0*
   * - ``rasterizer``
     - r1, first partition abstract
     - placement
     - +1.714
     - 0
     - -0.935
     - not routed
     - not routed
     - 146,875
     - *rasterizer placement, run r1*
   * - ``rasterizer``
     - r2, partition abstract of r7
     - placement
     - +1.591
     - 0
     - -1.022
     - not routed
     - not routed
     - 142,739
     - *rasterizer placement, run r1*
   * - ``rasterizer``
     - r3, clock trunk
     - placement
     - +1.666
     - 0
     - -1.047
     - not routed
     - not routed
     - not measured
     - *rasterizer to GDS and full sign-off, r3*
   * - ``rasterizer``
     - r3, routed, sign-off
     - GDS
     - +0.291
     - 0
     - +0.023
     - 0
     - 0
     - 179,248
     - *rasterizer to GDS and full sign-off, r3*
   * - ``rasterizer``
     - r4, lanes without port buffers, sign-off
     - GDS
     - +1.038
     - 0
     - +0.078
     - 0
     - 0
     - 179,790
     - *rasterizer to GDS and full sign-off, r3*
   * - ``rasterizer``
     - r5, hub trunk and register ribs, sign-off
     - GDS
     - +1.491
     - 0
     - +0.025
     - 0
     - 0
     - not measured
     - *rasterizer r5, trunk with a hub and two register ribs*
   * - ``rasterizer``
     - r6, partition inputs buffered, sign-off
     - GDS
     - +1.410
     - 0
     - +0.067
     - 0
     - 0
     - 174,980
     - *rasterizer r5, trunk with a hub and two register ribs*
   * - ``rasterizer``
     - r7, SRAM clock pins on leaf buffers of their own, sign-off
     - GDS
     - +1.397
     - 0
     - +0.082
     - 0
     - 0
     - 176,110
     - *rasterizer r5, trunk with a hub and two register ribs*
   * - ``rasterizer``
     - r8b, ABC, two-stage stem, routed clock ECO, sign-off
     - GDS
     - +0.888
     - 0
     - +0.015
     - 0
     - 0
     - 178,950
     - *rasterizer r8, ABC synthesis, a shorter stem and the routed clock ECO*
   * - ``rasterizer``
     - r8d, clock nets mended at far loads, antenna buffer
     - ECO round four (RSZ-0074)
     - +0.937
     - 0
     - -0.021
     - 0
     - not measured
     - not measured
     - *rasterizer r8, ABC synthesis, a shorter stem and the routed clock ECO*
   * - ``rasterizer``
     - r9a, leaf clusters, PHY hold cells, sign-off subset
     - GDS
     - +0.888
     - 0
     - +0.043
     - 0
     - not run
     - not measured
     - *rasterizer r9, leaf clusters, a routed trim and PHY hold cells*
   * - ``rasterizer``
     - r9b, routed trim, sign-off subset
     - GDS
     - +1.045
     - 0
     - +0.066
     - 0
     - not run
     - not measured
     - *rasterizer r9, leaf clusters, a routed trim and PHY hold cells*
   * - ``rasterizer``
     - r9c, clean clone, trim with the 0.16 ns driver limit, sign-off
     - GDS
     - +1.041
     - 0
     - +0.068
     - 0
     - 0
     - 178,542
     - *rasterizer r9, leaf clusters, a routed trim and PHY hold cells*
   * - ``rasterizer``
     - p4, status patch on r9c, repair at the flow's margins
     - GDS
     - +1.016
     - 0
     - +0.068
     - 0
     - 0
     - 180,680
     - *rasterizer p1 to p7, the status patch on the routed 1.0 top*
   * - ``rasterizer``
     - p7, status patch, registers by their module on the least-slew leaf,
       sign-off
     - GDS
     - +1.009
     - 0
     - +0.068
     - 0
     - 0
     - 180,603
     - *rasterizer p1 to p7, the status patch on the routed 1.0 top*;
       release run in *Release 1.1 run*
   * - ``rasterizer``
     - r10a, 1.2 RTL on the 1.1 flow
     - routed ECO round 3 (RSZ-0074)
     - +1.159
     - 0
     - +0.029
     - 0
     - not run
     - not measured
     - *rasterizer r10, the 1.2 top from RTL*
   * - ``rasterizer``
     - r10b, lock net on a clkbuf_16, second repair past RSZ-0074, sign-off
     - GDS
     - +1.151
     - 0
     - +0.045
     - 0
     - 0
     - 179,264
     - *rasterizer r10, the 1.2 top from RTL* (electrical fails)
   * - ``rasterizer``
     - r10c, SRAM output net buffered, clean clone, sign-off
     - GDS
     - +1.149
     - 0
     - +0.045
     - 0
     - 0
     - 179,420
     - *rasterizer r10, the 1.2 top from RTL*; release run in *Release 1.2
       run*
   * - ``rasterizer``
     - V5, release 2.0's ribs on r10's placement
     - clock tree
     - not measured
     - not measured
     - not measured
     - not routed
     - not routed
     - not measured
     - *rasterizer ribs for release 2.0*
   * - ``edge_unit``
     - G4 to G6, release 2.0's tree on the gated placement
     - clock tree
     - +0.288 (G6)
     - 0
     - +0.100
     - not routed
     - not routed
     - not measured
     - *edge_unit clock tree for release 2.0*
   * - ``edge_unit``
     - r5, G6 tree and power recovery, sign-off
     - GDS
     - +0.212
     - 0
     - +0.097
     - 0
     - 0
     - 421,788
     - *edge_unit r5, release 2.0 layout*
   * - ``edge_unit``
     - r5a, design repair after the recovery, clean clone, sign-off
     - GDS
     - +0.172
     - 0
     - +0.101
     - 0
     - 0
     - 420,854
     - *edge_unit r5, release 2.0 layout*; *Release 2.0 run*
   * - ``edge_unit``
     - r5b, routed balance of r5a's tree, stopped in its second round
     - routed
     - +0.295
     - 0
     - +0.100
     - 0
     - not recorded
     - not measured
     - *edge_unit r5, release 2.0 layout* (spread 0.273 ns)
   * - ``rasterizer``
     - r11, release 2.0's ribs on r5, stopped in the clock ECO
     - routed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not measured
     - *rasterizer r11, release 2.0 layouts*
   * - ``rasterizer``
     - r11a, delay at the west rib's feed, 0.35 ns margin, sign-off
     - GDS
     - +0.854
     - 0
     - +0.062
     - 0
     - 0
     - 173,470
     - *rasterizer r11, release 2.0 layouts* (electrical and clocks fail)
   * - ``rasterizer``
     - r11b, 0.65 ns margin, clean clone, sign-off
     - GDS
     - +1.233
     - 0
     - +0.081
     - 0
     - 0
     - 177,698
     - *rasterizer r11, release 2.0 layouts*; *Release 2.0 run*
   * - ``rasterizer``
     - r11c, r11b's routing balanced to the partitions' mean, rib delay resized
     - GDS
     - +1.617
     - 0
     - +0.064
     - 0
     - 223
     - 173,290
     - *rasterizer r11c and r12, third top clock attempt* (flat skew 0.826 ns)
   * - ``rasterizer``
     - r12, first run: one partition feed, stopped by GRT-0703 in the ECO
     - routed
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not recorded
     - not measured
     - *rasterizer r11c and r12, third top clock attempt*
   * - ``rasterizer``
     - r12, one partition feed, east rib margin 0.15 ns, two balances
     - GDS
     - +1.623
     - 0
     - +0.067
     - 0
     - 0
     - 172,628
     - *rasterizer r11c and r12, third top clock attempt* (flat skew 0.737 ns)
   * - ``edge_unit``
     - r6, release 1.3: pin file, spares, second clean build
     - sign-off
     - +0.479
     - 0
     - +0.080
     - 0
     - 0
     - 430,210
     - *Release 1.3 run* (electrical failed: five pins at 1.092 ns)
   * - ``edge_unit``
     - r6a, r6's routed database through the ECO with drivers sized up
     - sign-off
     - +0.493
     - 0
     - +0.080
     - 0
     - 0
     - 430,300
     - *Release 1.3 run* (every check but record passed)
   * - ``rasterizer``
     - r13, release 1.3: pin plan, spares, clean port, second clean build
     - sign-off
     - +1.825
     - 0
     - +0.040
     - 0
     - 0
     - 190,610
     - *Release 1.3 run* (flat skew 0.727 ns, limit missed)
   * - ``edge_unit``
     - r7a, r6's routed database, tree trimmed as extracted, changed nets routed again
     - detailed route
     - not extracted
     - not extracted
     - not extracted
     - 0
     - 1,931
     - not measured
     - *Release 1.3 run* (shorts the router did not clear)
   * - ``edge_unit``
     - r7c, r6's routed database, leaves trimmed as extracted, every net but the unchanged clock nets routed again
     - sign-off
     - +0.462
     - 0
     - +0.071
     - 0
     - 0
     - 431,518
     - *Release 1.3 run* (flops spread 0.186 ns; every check but record passed)
   * - ``edge_unit``
     - r7, release 1.3, record run at 377adba
     - sign-off
     - +0.462
     - 0
     - +0.071
     - 0
     - 0
     - 431,518
     - *Release 1.3 run*, Release runs
   * - ``rasterizer``
     - r14, release 1.3, record run at 377adba
     - sign-off
     - +1.661
     - 0
     - +0.059
     - 0
     - 0
     - 190,898
     - *Release 1.3 run*, Release runs (flat skew 0.604 ns)
   * - ``rasterizer``
     - ECO on r14, mask bit 13, record run at e34aed7
     - sign-off
     - +1.661
     - 0
     - +0.059
     - 0
     - 0
     - 190,898
     - *Release 1.4 run* (sign-off passed; the own workload run failed to compile the patched bench)
   * - ``rasterizer``
     - ECO on r14, release 1.4, record run at 1de8682
     - sign-off
     - +1.661
     - 0
     - +0.059
     - 0
     - 0
     - 190,898
     - *Release 1.4 run*, Release runs
   * - ``edge_unit``
     - r7, release 1.5, first record run at e16763c
     - sign-off
     - +0.462
     - 0
     - +0.071
     - 0
     - 0
     - 431,518
     - *Release 1.5 run* (release 1.3's r7 built again)
   * - ``rasterizer``
     - r15, release 1.5, first record run at e16763c
     - sign-off
     - +1.480
     - 0
     - +0.054
     - 0
     - 0
     - 192,456
     - *Release 1.5 run* (``clocks`` failed, 183.16 ps at a flop's clock pin at tt; flat skew 0.794 ns)
   * - ``rasterizer``
     - r15a, r15's routed database, final stage with the balance fix of 19f70f2, working build
     - sign-off
     - +1.459
     - 0
     - +0.052
     - 0
     - 0
     - 192,522
     - *Release 1.5 run* (flat skew 0.644 ns, ``clocks`` passed; without the partition's sign-off, so ``lvs``, ``levels`` and ``record`` failed)
   * - ``edge_unit``
     - r7, release 1.5, record run at 8b1f5a8
     - sign-off
     - +0.462
     - 0
     - +0.071
     - 0
     - 0
     - 431,518
     - *Release 1.5 run*, Record run at 8b1f5a8 and Release runs
   * - ``rasterizer``
     - r15a, release 1.5, record run at 8b1f5a8
     - sign-off
     - +1.459
     - 0
     - +0.052
     - 0
     - 0
     - 192,522
     - *Release 1.5 run*, Record run at 8b1f5a8 and Release runs (the same layout as the working build's r15a)

The partition's synthesized cells by module at 6, 8 and 10 lanes, and the
choice of eight lanes, are in *edge_unit synthesis, cells by module*. The
top's hold figures at placement are at the PHY's ``data`` pins, the
shortfall that design review R9 predicts, and wait for the PHY's clock
branch and hold repair.
