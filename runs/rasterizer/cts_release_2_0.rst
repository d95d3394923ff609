==========================================
rasterizer ribs for release 2.0
==========================================

These runs measured the top's rebuilt ribs at the clock tree stage on release
1.2's placement, before any layout run (design review P2 and P3). Each ran
the flow's clock tree stage on 4 threads, about 2.5 minutes, with a copy of
the partition's slow view whose clock tree paths were set to the new
partition tree's 2.52 and 2.64 ns, and was measured at ss with placement
parasitics, met4 wire values on the clock nets and no derates. The first run
reproduced release 1.2's clock tree database exactly. The partitions' flops
are then planned at 4.822 to 4.953 ns (mean 4.887 ns), so every top group and
SRAM pin must arrive by 4.837 ns and the PHY's pin near 3.99 ns.

V1 set the tree builder's clusters to 25 flops within 150 um, without dummy
loads, and delayed the PHY branch: its latest group, a gated leaf of the row
buffer, came at 4.808 ns. V2 and V3 hung the SRAM pin buffers on the nearest
branch driver, which made the east rib 0.23 ns later. V4 took out the tree
builder's root buffer beside each rib root after the gates were lifted, which
left the gates matched to the slower free flops. V5 takes it out before, where
the rib's flops then arrive more than 0.02 ns earlier, which held on both
sides (west 4.298 to 4.095 ns, east 4.761 to 4.561 ns).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - V5
   * - Free leaves, flops a leaf
     - 142, median 9 (west) and 8 (east)
     - 64, median 25 and 16.5
   * - Gated leaves
     - 95
     - 77
   * - Cells below a rib root
     - 4
     - 2
   * - Dummy loads
     - 221
     - 0
   * - Latest top group, latest SRAM pin (ns)
     - 4.726, 4.680
     - 4.523, 4.528
   * - PHY pin (ns)
     - 3.341
     - 4.023
   * - Clock cells at this stage
     - 570
     - 233
   * - Clock power at tt at this stage (mW)
     - 9.19
     - 5.95

V5 is in the flow. On this estimate it meets P2 with 0.31 ns to spare, but
release 1.2's tree also met it on the estimate and missed once routed. On
release 1.2's routed database before the clock ECO, routing made the west
groups 0.26 to 0.35 ns later, the east groups 0.06 to 0.20 ns, the SRAM pins
0.07 to 0.35 ns and the PHY's pin 0.20 ns earlier. Moved by the same amounts,
V5 would bring the groups before the target and the SRAM pins to about
4.88 ns, at the target, and the PHY's registers about 0.2 ns early. The east
rib, about 1,800 um tall, gets only two branches of 0.57 to 0.77 ns with
0.75 to 0.80 ns of slew, 24 of 142 groups exceed 0.20 ns of clock-pin slew
before the routed ECO mends them, and one SRAM pin buffer's input reaches
1.03 ns. The clock ECO does not yet make the balance as one delay at each
rib's root.
