===================
Release 1.3 run
===================

Release 1.3 keeps release 1.2's RTL, function, constraints and targets and
builds both levels again with a committed top pin plan, the partition's pins
from a pin file, spare cell groups at both levels, a clean clock port and an
ECO whose first extraction reads the renamed nets with their wire
(specification, Spare cells; integration notes, Pins, Spare cells and
Clock). The runs below decided the flow. Those named *scratch* were made in
working copies of the build, on release 1.2's partition views where the top
was concerned, and are not layouts of the release.

Spare cells at global placement
===============================

The first partition run made the groups with flops in the skip-io hook, on
free sites, FIRM, before the stitcher, and the rest after placement repair.
It placed 32 groups on the 8 by 4 grid (512 cells, 4,284.1 um2) and every
logic cell lay within 150 um of a group (farthest 148.0 um after repair).
Its routed sign-off passed every check but one::

    FAIL  clocks       8 of 10 items passed
            fail slew/func/tt_025C_1v80: 158.18 ps (at most 150), u_accumulator/slot_delta[61]$_DFF_PN0_/CLK; 13 of 6071 pins over

The pin sits on a free-flop leaf whose 13 flops spread over 218 by 174 um
(393 um of half-perimeter), two of them spare flops, against 376 um for the
widest leaf of release 1.2 (138.65 ps). The free flops lie sparse among the
gated ones, and the spare flops' fixed places moved the partition tree's
count-balanced cuts. A leaf over 250 um of half-perimeter is now halved until
it fits, which gave 185 leaves of 3 to 14 flops against 176.

A top run in scratch stopped in detailed placement::

    [WARNING DPL-0005] Overlap check failed (1).
     spare_011_flop_0 (sky130_fd_sc_hd__sdfrtp_4) overlaps TAP_TAPCELL_ROW_519_1_17624 (sky130_fd_sc_hd__tapvpwrvgnd_1)
    [ERROR DPL-0033] detailed placement checks failed.

Repair had resized a FIRM spare flop in place. Making the flops dont_touch
stopped the stitcher (``ODB-0369`` on the scan connection), since the
stitcher, the tree builders and repair all move flop pins. The flops stay
free of dont_touch, and from placement repair on (PRE_RESIZE_TCL) they are
placed like other cells, so that a resized flop is legalized. The other
spares stay dont_touch and FIRM.

A scratch top run then placed 21 groups with flops, all in the merge, at the
row buffer and at the feeder, and 109 without. The ingest had none with
flops: in the placement without pins its registers lie beside the merge, and
they move to the west edge only once the pins are in (``held_word`` at x 17
um in the routed top). The top's skip-io hook now fixes the pins from the
plan and places the cells again around them before the groups and chains are
made (37 s more). The same scratch run then put seven of the 21 groups with
flops in the ingest strip (x 71 to 245 um), ten in the merge and four at the
row buffer and feeder, and 109 groups without flops covered the rest, every
one of 15,054 logic cells within 150 um (farthest 147.0 um).

Clock port and pins
===================

On release 1.2's flow with the pin plan and the port fix, global route had no
overflow, and the port's load at ss went from 52.5 to 13.6 fF at placement
(one load, the stem). Port slack at ss in ``func``, global route, before and
after: stream in +1.053 and +1.008 ns, ``s_ready`` +6.330 and +7.170 ns,
north +3.363 and +2.757 ns, since ``status[14:8]`` now cross to the status
block's pins at x 1325 um.

ECO's first extraction
======================

On release 1.2's routed partition, the first extraction of the renamed
database read 0 routed nets without parasitics at either corner, against
730 before, and the first round read slow setup +0.416 ns and hold
+0.266 ns (+0.609 and +0.390 ns before, on nets without wire). The final
figures did not change (+0.669 and +0.075 ns). The ECO now stops when a routed
net has no parasitics after its first extraction (FLW-9416), which it did on
the old input with 730 nets.

First clean build
=================

A clean ``make signoff SIGNOFF_FLAGS=--record`` of 86e8d88 built the
partition in about 40 minutes. Its sign-off failed one check::

    FAIL  electrical   11 of 13 items passed
            fail slew/func/ss_100C_1v60: 5 pins over; worst u_accumulator/_17987_/A2 1.092 ns (at most 1), u_accumulator/_21913_/A 1.092 ns (at most 1)
    SIGNOFF FAIL edge_unit (not signed off): 27 passed; failed: electrical

The ECO's first round left five slew misses, and the second, its last, found
two and then stopped its design repair on a stale global route (RSZ-0074,
caught as FLW-9414), so the five stayed. The partition's ECO now has up to
three rounds; the third runs only where the second leaves a violation. The
top's tree stage in that build planned its latest sink at 5.276 ns, 5.539 ns
with the late derate (goal 5.85 ns), with the west rib's latest flop 1.091 ns
and the east rib's 0.368 ns before the partitions' 5.270 ns. The build was
stopped in the top's final stage for the commit that moves the top's spare
flops to the pinned placement, so it has no top layout.

Second clean build
==================

A clean ``make signoff SIGNOFF_FLAGS=--record`` of 354ab26 (three ECO rounds
at the partition, the top's spare flops on the pinned placement) started at
14:31:39 UTC with every flow step on 8 threads. The partition's layout (r6)
was ready at about 15:17 and the top's (r13) at 16:05.

The partition's ECO again ended with the same five pins at 1.092 ns::

    [INFO FLW-9402] eco after round 1: 5 slew, 0 capacitance, 0 setup and 0 hold violations
    [INFO FLW-9402] eco after round 2: 5 slew, 0 capacitance, 0 setup and 0 hold violations
    [INFO FLW-9402] eco after round 3: 5 slew, 0 capacitance, 0 setup and 0 hold violations

and its sign-off failed the electrical check as before. The five pins are
the two loads of ``u_accumulator/_02083_``, a 98 um net driven by an
``o221ai_1``, and design repair, which reads placement estimates for the nets
it changes, found nothing to do on it in any round. The ECO's repair now
sizes up, before design repair, each driver (registers aside) whose load pins
read over 0.95 ns as extracted. On a copy of r6's routed database the final
stage with that change sized up 33 drivers, the ``o221ai_1`` to
``o221ai_2`` among them, ended its first round with no violation and ran
one round. Sign-off of that layout (r6a) passed every check but ``record``,
whose power figure (32.618 mW against the recorded 31.771 mW of release 1.2,
outside the 0.635 mW band) is rewritten by the release's record run:
setup +0.493 ns, hold +0.080 ns, cell area 430,300 um2.

The top's tree stage planned::

    [INFO FLW-9271] clock plan: west rib latest flop 4.007 ns, 1.260 ns before the partitions' 5.267 ns
    [INFO FLW-9271] clock plan: east rib latest flop 4.563 ns, 0.704 ns before the partitions' 5.267 ns
    [INFO FLW-9273] clock plan: latest sink 5.272 ns, 5.536 ns with the late derate, goal 5.85 ns, met

Its clock ECO balanced the top's flops to 5.279 to 5.542 ns without derates
(partitions 5.379 to 5.396 ns, PHY registers 5.379 ns), against 5.312 to
5.498 ns in release 1.2's r10c, and its last round read setup +1.870 ns and
hold +0.050 ns at ff with no violation.

.. image:: r13.png

r13 with its 137 spare groups in red (written by ``flow/rasterizer/layout_shapes.tcl`` and
``layout_picture.py`` with the spare cells as the highlighted list): groups
with flops in the ingest strip at the west edge and in the merge beside the
SRAM column, and groups without flops along the SRAMs' and the partitions'
faces, the row buffer, the feeder and the port buffers.

The top's sign-off passed 29 checks and failed only ``levels``, which reads
the partition's failed report::

    PASS  drc          3 of 3 items passed, 1092 s
    FAIL  levels       0 of 1 items passed, 0 s
            fail edge_unit: build/signoff/edge_unit/report.json says FAIL
    figures: ... cell_area_um2=1.9061e+05 ... power_mw=300.13 period_ns=13.333 setup_slack_ns=1.8246 hold_slack_ns=0.039526 ...
    SIGNOFF FAIL rasterizer (not signed off): 29 passed; failed: levels; not applicable: frozen, rebuilt, faults, record

Setup +1.825 ns and hold +0.040 ns (release 1.2: +1.149 and +0.045 ns), cell
area 190,610 um2 (179,420) and ``power_mw`` 300.13 mW (295.46 mW), the
difference being the spare cells, their leakage and the 42 more clock sinks.

Own checks of the second clean build
====================================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ss and ff, both modes
     - pass: setup +0.899 ns (``func``, ss), hold +0.026 ns (ff)
   * - flat clock, ss with OCV
     - **fail**: insertion 5.854 ns (limit 6.0, goal 5.85), skew 0.727 ns
       (limit 0.7, goal 0.66), 0.327 ns without derates
   * - spread without derates
     - top's flops 0.253 ns (0.25 ns share), each partition 0.309 ns
       (0.2 ns)
   * - PHY window
     - pass, hold +0.112 ns at ff
   * - scan shift
     - pass, 12 chains: 3,036 and 3,035 flops in each partition, 509, 509,
       509 and 508 at the top, 26,319 scan flops all on a chain
   * - four-state reset
     - pass
   * - starting utilization
     - partition 50.39%, top 44.00%
   * - top views against flat, three corners
     - pass
   * - ``clk`` pin in the top's slow view
     - 11.3 fF (39.4 fF in release 1.2's r10c)
   * - own IR, top
     - **fail** in the build, on the script's parasitic coverage guard:
       ``FAIL parasitics: 2321 drivers without and 0 with partial parasitics
       (at most 5% of 18178)``, since the 1,918 open spare outputs and the
       tie cells' unused outputs count as drivers without parasitics. The
       script now leaves out outputs without a net (2,065 here) and counts
       the rest against its 5% allowance (256). Run again on r13 with the
       fixed script: ``func`` top 0.617%, PHY pins 0.118%, summed 0.707%;
       ``shift`` summed 0.455%, all passing
   * - own IR, partition
     - pass, ``func`` 0.088% (u_edge_unit0)

The whole run took 2 h 8 min (127 min 59 s) and ended with::

    checks: failed: flat-clock ir
    signoff: failed: signoff-edge_unit signoff-rasterizer checks

The flat clock report's worst pair lies inside the partitions::

    skew over all sinks, PHY at its pin plus 0.90 ns, common path removed: 0.727 ns
      late u_edge_unit0/u_accumulator/g_bank[1].g_pixel[55].value[10]$_DFF_PN0_/CLK
      early u_edge_unit2/u_setup/u_reciprocal/stage_quotient[40]$_DFF_PN0_/CLK
      parting at clock_stem_18/X
    inside a partition at most 0.851 ns, between partition means 0.018 ns

The early flop hangs on a 13-flop free leaf behind its delay cell and a
level-3 branch buffer with 16 loads, the late one on a gated leaf behind an
``sdlclkp_1``. The partition's tree stage trims its leaves to within
0.073 ns of each other, and legalization then widens the flop means:

.. list-table::
   :header-rows: 1

   * - Partition tree
     - Leaves
     - Flop means, trimmed
     - After legalization
   * - release 1.2 (r4)
     - 171 of 13 to 14
     - 3.138 to 3.210 ns
     - 3.121 to 3.232 ns
   * - spares, whole leaves (first partition run)
     - 176 of 13 to 14
     - 3.166 to 3.239 ns
     - 3.150 to 3.286 ns
   * - spares, long leaves halved (r6)
     - 185 of 3 to 14
     - 3.182 to 3.257 ns
     - 3.160 to 3.296 ns

So the halved leaves did not widen the spread at this stage. The routed
spread grew from 0.182 to 0.309 ns, more than this stage shows. A dump of
every sink of the flat clock run, grouped by the partition leaf that drives
it (u_edge_unit0, mean of early and late), shows where::

    leaves 488 min 5.267 max 5.574
    gated 303 5.299-5.574  free 185 5.267-5.520
    5.267 clock_leaf_61   clkbuf_16 n=13     (earliest free leaves)
    5.574 clock_gated_96  clkbuf_16 n=13     (latest gated leaves)

The gated leaves are late and the free leaves early, and the leaf buffers'
distance from their flops' centroid (legalization) explains none of it (six
leaves over 30 um, mean 5.427 ns against 5.397 ns). The tree's trim chose
slower cells than in release 1.2, because its target rose (level 3 trimmed
to 2.508 ns against 2.466, leaves to 3.220 against 3.173 ns):

.. list-table::
   :header-rows: 1

   * - Cells in the partition tree
     - release 1.2 (r4)
     - release 1.3 (r6)
   * - ``sdlclkp_1``, ``_2``, ``_4`` gates
     - 93, 125, 85
     - 167, 82, 54
   * - ``clkdlybuf4s15_1``, ``_2`` delay cells
     - 1, 25
     - 48, 67

The weaker gates and the slow delay cells react more to the routed wire than
the placement estimate that trimmed them, and the gated leaves end later.
What raised the target, the one leaf that is latest at the fastest sizes,
was not found. The next attempt caps the trim target at a high percentile of
the leaves instead of the latest one, and keeps ``sdlclkp_1`` out of the
trim. This is the first attempt at the skew with spares; it stands in
``tb/pending``.

Partition tree trimmed as routed
================================

The skew miss was taken apart on r6's routed partition, alone, with its own
extraction at ss, the SDC's 5% derates and an ideal clock at the pin
(scratch scripts, not committed; the same measure gives 0.191 ns on release
1.2's r4 and 0.325 ns on r6). Set against the placement estimate of the tree
stage's last database, the routed arrivals moved by about the same amount
everywhere, but unevenly from leaf to leaf (0.061 ns sd on r6, 0.047 ns on
r4), almost all of it ahead of the leaf buffers, in the upper levels:

.. list-table::
   :header-rows: 1

   * - Spread of the outputs as routed (ns)
     - release 1.2 (r4)
     - release 1.3 (r6)
   * - level 1 (4 drivers)
     - 0.007
     - 0.061
   * - level 2 (16)
     - 0.031
     - 0.127
   * - level 3 (64)
     - 0.091
     - 0.174
   * - leaf means (488)
     - 0.189
     - 0.322

The leaves were trimmed against level arrivals that routing moved, so a cap
on the trim's target or other gate sizes at the tree stage would not reach
the cause. The partition's ECO now trims the tree again on the extracted
parasitics (``flow/edge_unit/clock_trim_routed.tcl``), with the tree stage's
table method (``clock_trim.tcl``): each leaf's gate or delay cell, leaf
buffer and dummy load step to the sizes whose timed delay brings its flops'
mean to the target, the 97th percentile of the leaves' earliest means.
Timed on r6's extraction, that left the leaf means 0.078 ns apart (0.132 ns
aiming at the latest). Three trials on a copy of r6's routed database:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trim
     - Routing after it
     - Result
   * - r7a
     - every level, then the leaves, in every round (673 cells resized)
     - the changed nets only (1,047)
     - 1,931 shorts left by the detailed router (the rerouted leaf nets
       against flop pins and wires that stayed); round 2's router crashed
       writing its report
   * - r7b
     - r7a's first round
     - every signal net again from a new global route (scratch session)
     - 0 violations; leaf means 3.216 to 3.466 ns (0.250), 0.034 ns (sd)
       from their timed values, 0.031 ns of it ahead of the leaf buffers
   * - r7c
     - the leaves only, in the first round (621 cells resized)
     - every net but the unchanged clock nets, so the upper levels keep
       their wires
     - 0 violations, a second round for 10 slew misses, then none; flops
       3.244 to 3.430 ns (0.186 ns), setup +0.478 ns, hold +0.140 / +0.068 ns

r7c is the flow now (377adba). Its sign-off, on the copy, passed every
check but ``record`` (power 32.741 mW against release 1.2's recorded
31.771 mW): setup +0.462 ns, hold +0.071 ns. The upper levels are no better
balanced as routed (level 3 spreads 0.184 ns on r7c); the leaves make up
for them.

Release runs
============

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 377adba
(the routed partition trim, r7c's flow), held at that commit, with ``build``
a fresh folder and every flow step on 8 threads, ran from 18:30:45 UTC to
its end in 2 h 8 min 17 s (``real 128m16.653s``) and printed::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: every own check passed
    signoff: every level and every own check passed

The partition r7 is r7c to the figure (its ECO read setup +0.478 ns and
hold +0.140 / +0.068 ns after round 2, as r7c did). The top r14's tree
stage planned its latest sink at 5.267 ns, 5.531 ns with the late derate
(goal 5.85 ns), and its clock ECO ended its second round at setup
+1.710 ns and hold +0.039 ns at ff with no violation. The flat clock check::

    group              sinks  early_ns   late_ns spread_ns   mean_ns     (without derates)
    top                 2035     5.237     5.466     0.229     5.358
    sram                  16     5.286     5.380     0.094     5.334
    u_edge_unit0        6071     5.270     5.447     0.177     5.346
    largest insertion (flops and PHY pin) 5.739 ns with OCV
    skew over all sinks, PHY at its pin plus 0.90 ns, common path removed: 0.604 ns with OCV
      parting at clock_stem_18/X

The record was committed in that clone as 372d690 (``runs/signoff.csv``,
and ``tb/pending`` without the flat clock row). There ``signoff run
--release`` passed both levels, the top's after the partition's, since the
top's ``levels`` check reads the partition's report::

    SIGNOFF PASS edge_unit: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS rasterizer: 32 passed; not applicable: frozen, rebuilt

``make handoff`` there then wrote release 1.3's hand-off, 46 files under
``build/handoff`` with a MANIFEST whose first line is ``commit
372d690bd7ffe31a44cf7464c12e5561944125e3`` (no modified file); its flat
timing passed at every mode and corner.

.. image:: r14.png

r14 with its 131 spare groups in red (``flow/rasterizer/layout_shapes.tcl``
and ``layout_picture.py`` with the spare cells as the highlighted list).
``runs/edge_unit/spares_r7.csv`` and ``runs/rasterizer/spares_r14.csv``
list the groups (``scripts/spare_table.tcl`` on the record run's final
databases); the partition's are r6's, and the top has 110 groups without
flops against r13's 116, since its placement moved with the new partition
views.

Release 1.4 in scratch
======================

The metal-only ECO script ran in scratch on the top of a release 1.2-based
scratch build with spares (not a release layout). It took the group nearest
the ``irq`` register (``spare_018``, 111 um away) for the mask register, its
hold mux, the and2 and the or2, and rerouted nine nets::

    function,spare,output_net,wire_um
    underrun_mask hold mux,spare_018_mux2_0,eco_underrun_mask_next,14.5
    underrun_mask register,spare_018_flop_0,spare_018_flop_0_scan_q,69.8
    underrun & underrun_mask,spare_018_and2_0,eco_underrun_masked,0.5
    irq next state OR,spare_018_or2_0,eco_irq_next,119.9

The packet's bit 13 comes from ``held_word[13]`` at the west edge (x 17 um),
1.26 mm away, and its net broke the antenna side-area rule on met3 until six
spare diodes were on it (two rounds). The patched layout read setup
+1.372 ns and hold +0.070 ns, but 18 slew and 2 capacitance misses on the
long nets to the ingest and the underrun register at the feeder; the script
took 507 s. A mapping that splits the change between a group with flops in
the ingest strip and the group beside ``irq``, with spare inverters on the
long net, is the next step. Sign-off of the ECO was not run.
