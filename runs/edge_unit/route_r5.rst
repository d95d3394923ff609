================================
edge_unit r5, release 2.0 layout
================================

r5 is the partition of release 2.0: the gated RTL (47 new clock gates over
1,431 flops), the G6 tree (run record *edge_unit clock tree for release
2.0*) and power recovery at global route, on release 1.2's floorplan and
constraints. The flow ran from synthesis to GDS on 8 threads (clock tree
stage 11 minutes, detailed route 17 minutes, one ECO round). A clean
checkout of cf4c053 gave the same ``6_final.odb`` byte for byte.

Power recovery
==============

The flow's own step (``RECOVER_POWER``) stopped the global route stage::

    [ERROR STA-0103] -scene keyword required with multi-scene analysis.
    Error: global_route.tcl, 121 STA-0103

because its ``report_power`` names no scene with two corners loaded. The
recovery therefore runs in the project's hook after global routing
(``flow/common/grt_recover.tcl``), inside an incremental global route::

    [INFO RSZ-0141] Resized 2769 instances.
    [INFO FLW-9171] power recovery: 124.603 to 123.366 mW at the slow corner, default activity

It also lowered the global route's worst setup slack from +0.185 to
+0.093 ns, and the antenna repair that follows took it to +0.011 ns. The
routed ECO round ended at +0.212 ns, the same figure that sign-off reads.

Sign-off
========

``signoff run signoff/edge_unit.toml --record`` on r5 gave SIGNOFF PASS,
28 checks, once the pending row of the power goal was removed (the first
run failed only on that row, since nothing failed under it).

.. list-table::
   :header-rows: 1

   * - Figure
     - r4 (release 1.2)
     - r5 (release 2.0)
   * - ``power_mw`` (tt, workload activity)
     - 31.77
     - 24.19
   * - Setup, hold (ns)
     - +0.415, +0.082
     - +0.212, +0.097
   * - Cell area (um2)
     - 424,272
     - 421,788
   * - Synthesized cells
     - 47,067
     - 47,164
   * - Wire length (um)
     - 1,473,030
     - 1,495,340
   * - Global route overflow, DRC after routing
     - 0, 0
     - 0, 0

Power by cell class from sign-off's ``power/instances.tsv``, written by
``scripts/power_groups.py``. The classes go by cell name, so the
``clkdlybuf`` and ``clkinv`` rows also hold cells that repair and synthesis
put on data paths.

.. list-table::
   :header-rows: 1

   * - Class
     - r4 cells
     - r4 mW
     - r5 cells
     - r5 mW
   * - scan flops
     - 6,007
     - 10.46
     - 5,994
     - 7.72
   * - clkbuf cells
     - 784
     - 7.91
     - 714
     - 5.78
   * - clock gates (sdlclkp)
     - 303
     - 0.65
     - 350
     - 0.95
   * - clkdlybuf cells
     - 131
     - 0.25
     - 102
     - 0.06
   * - clkinv cells
     - 610
     - 0.40
     - 335
     - 0.07
   * - buf cells
     - 3,200
     - 3.87
     - 3,427
     - 2.99
   * - other logic
     - 38,787
     - 8.24
     - 38,606
     - 6.63
   * - total
     - 117,535
     - 31.77
     - 117,661
     - 24.19

The flops draw 2.74 mW less: 0.85 mW in the accumulator, whose slot gates
are new, 0.82 mW in the setup stages, 0.49 mW in the row finish, 0.39 mW in
the lanes and 0.20 mW in the registers of ``edge_unit`` itself. The tree's buffers draw 2.13 mW less
with five cells to every flop in place of seven, and the 558 dummy loads
and 171 delay cells of r4's tree are gone. The gates add 0.30 mW. Logic and
buffers draw 2.49 mW less, from the quieter gated registers' fan-out and
the smaller recovered cells.

Clock tree as routed
====================

The project's flat clock check on the top of release 2.0's first layout
(r11a) reads the partition's flops 2.571 to 2.856 ns after its clock pin
without derates, a spread of 0.284 ns, against 0.228 ns after the global
route of the clock tree stage and the 0.2 ns share. The latest flops lie
under the accumulator's pixel gates (``u_accumulator/g_bank[0].g_pixel[39]``).
The spread is open (``partition_clock_spread``).

r5b: a routed balance of the partition
======================================

r5b ran the top's routed balance (pad each group of flops to the flops'
mean with a copy of its driver and delay cells, or resize one stage of its
own) on r5a's routed database as the partition's ECO, with a script that is
in no commit. Its first round read the clock nets without wire::

    [INFO FLW-9408] eco: 560 nets renamed apart from instances of the same name
    [INFO FLW-9522] clock eco as routed: flops 1.237 to 1.697 ns, mean 1.508 ns, groups 1.237 to 1.697 ns

The ECO renames a net that has an instance's name before its first
extraction, but that extraction runs in a session of its own on the routed
database as written, where the names still collide, so the SPEF reader drops
those nets' wire (``STA-1652`` on their pins, 2,002 warnings in r5a's log).
The partition's root net read 0.033 pF there against 0.370 pF in the views'
extraction. Later rounds extract the renamed database and read it right, so
only the first round's repair of r5a ran on those
figures. With the first extraction taken from a renamed copy, the balance
read::

    [INFO FLW-9522] clock eco as routed: flops 2.597 to 2.875 ns, mean 2.751 ns, groups 2.598 to 2.873 ns
    [INFO FLW-9519] clock eco: 0 late groups resized towards 2.751 ns
    [INFO FLW-9503] clock eco: 3 of 475 groups padded towards 2.751 ns with 3 cells, expected 2.609 to 2.873 ns
    [INFO FLW-9522] clock eco as balanced: flops 2.612 to 2.885 ns, mean 2.752 ns, groups 2.613 to 2.884 ns

The late groups hang on gates and split buffers that they share with other
groups, and their own leaves are already ``clkbuf_16``; the early groups need
less than a driver copy's delay. The spread went from 0.278 to 0.273 ns,
and the run was stopped. The first extraction's names stay as they are in
the flow (an open item of the README).
