===============================
rasterizer placement, run r1
===============================

Run r1 is the first placement of the top on its designed floorplan, with the
committed ``func`` constraints, through synthesis, floorplan, scan insertion,
timing-driven global placement, detailed placement and setup repair
(``make rasterizer-place``). Clocks are ideal at this stage, so hold figures
are not yet meaningful. Its final pass, r1c, used the partition abstract
written at 17:55 (outline 1177.985 x 590.99 um). Two earlier passes are kept
below for what they decided. Every figure rests on an abstract partition and
on the typical-only SRAM model, so all of them are estimates.

Settings
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - ``SYNTH_HDL_FRONTEND = slang``, ``SYNTH_HIERARCHICAL = 1``,
       ``SYNTH_ARGS = -noabc``, ``ABC_AREA = 1``, empty ``ADDER_MAP_FILE``,
       ``edge_unit`` and ``serdes_phy`` as black boxes
   * - corners
     - ``slow`` (ss_100C_1v60) and ``fast`` (ff_n40C_1v95), with the SRAMs
       on their typical view in both, without its 0.04 ns pin slew limit
   * - floorplan
     - ``CORE_UTILIZATION = 44`` over every instance, ``DIE_ASPECT = 1.5``,
       ``CORE_MARGIN = 10``, ``MAX_ROUTING_LAYER = met5``,
       ``PARTITION_CHANNEL = 40``, ``SRAM_GAP_MIN = 60``, ``PHY_KEEPOUT = 25``
   * - pins
     - ``s_*`` west, ``clk`` and ``rst_n`` at 10 to 40 um up the west edge,
       ``status*`` and ``irq`` north, ``phy_lane_*`` east below the PHY
       keep-out, ``scan_*`` south
   * - power
     - met1 rails, met4 straps 1.6 um at 54.28 um, met5 straps 3.2 um at a
       whole fraction of the partition step, macro grids met4 to met5
   * - scan
     - every flop swapped to its ``sdf`` twin after floorplan, and four chains
       on ``scan_in[11:8]`` and ``scan_out[11:8]`` stitched by location after
       the first global placement (``SCAN_FIRST_CHAIN = 8``), none ending on
       the lock synchronizer's first stage or a ``reset_sync`` flop
   * - placement
     - ``PLACE_DENSITY = 0.60``, timing- and routability-driven,
       ``repair_design`` after global placement, ``repair_timing -setup``
       after detailed placement, 6 threads

Core derivation
===============

The core is the area of every instance of the synthesized netlist over 0.44,
in a 3:2 die, rounded to whole rows::

    [INFO FLW-9201] core size: cells 102577 um2, macros 5121017 um2, target core 11871805 um2 at 44%
    [INFO FLW-9202] core size: die 4247.28 x 2831.52 um, core 4227.04 x 2809.76 um (1033 rows), starting utilization 43.98%

The macro area is four partitions of 1177.985 x 590.99 um, eight SRAMs of
683.1 x 416.54 um and the PHY of 300 x 200 um. The partition stack is
3 x 630.96 + 590.99 = 2483.9 um in a core 2809.76 um high, with channels of
39.97 um, and the partition step is eleven met5 pitches of 57.36 um. The rows
are then trimmed to the site grid, so the placed core is 4226.94 um wide.

Macro positions
===============

All macros are in R0. Positions are the lower-left corner in um.

.. list-table::
   :header-rows: 1

   * - Instance
     - x
     - y
   * - ``u_edge_unit0`` to ``u_edge_unit3``
     - 1403.22
     - 2018.48, 1387.52, 756.56, 125.60
   * - ``u_row_buffer0`` to ``u_row_buffer3`` SRAMs
     - 2641.205
     - 2102.76, 1474.86, 846.96, 212.16
   * - ``u_bucket_lo``, ``u_bucket_hi`` SRAMs
     - 270.12
     - 1930.26, 1447.26
   * - ``u_table_lo``, ``u_table_hi`` SRAMs
     - 270.12
     - 964.26, 481.26
   * - ``u_phy``
     - 3937.06
     - 848.64

The bucket and table SRAMs are 66.46 um apart, with their read ports facing
the merge on their east faces. The feeder column between the row buffers and
the PHY keep-out is 587.8 um wide, and the PHY's centre is at y = 948.6 um,
south of the core's centre at y = 1415.8 um.

Results
=======

::

    [INFO FLW-9117] scan: chain 8 has 497 flops from u_active_edge_table/captured_hi\[14\]$_DFF_PN0_ to u_active_edge_table/write_data\[4\]$_DFF_PN0_
    [INFO FLW-9117] scan: chain 11 has 497 flops from u_active_edge_table/bc_data\[29\]$_DFF_PN0_ to u_phy_feeder/phy_data\[17\]$_DFF_P_
    [INFO RSZ-0038] Inserted 1080 buffers in 236 nets.
    Design area 5376191 um^2 45% utilization.
    [INFO RSZ-0098] No setup violations found
    slow worst setup slack 1.591 ns
    slow worst hold slack -0.582 ns
    fast worst hold slack -1.022 ns
    setup tns 0.000 ns
    table_write slow setup 9.993 ns over 84 pins
    table_read slow setup 5.386 ns over 20 pins
    phy data/valid slow hold -0.582 ns at u_phy/data[21]
    phy data/valid fast hold -1.022 ns at u_phy/data[21]

The last four lines come from ``flow/rasterizer/placed_paths.tcl``, run on
the placed database with the flow's ``run`` target.

.. list-table::
   :header-rows: 1

   * - Figure
     - r1a
     - r1b
     - r1c
   * - partition outline (um)
     - 1315.405 x 659.7
     - 1216.99 x 610.495
     - 1177.985 x 590.99
   * - die (um)
     - 4516.56 x 3011.04
     - 4320.72 x 2880.48
     - 4247.28 x 2831.52
   * - global placement
     - timing-driven off
     - timing-driven off
     - timing-driven
   * - logic cells (without taps)
     - 15,579
     - 15,467
     - 16,383 (142,739 um2)
   * - tap cells
     - 101,805
     - 93,270
     - 89,861
   * - placed utilization, all instances
     - 45.3%
     - 45.3%
     - 45.3%
   * - worst setup slack, ss (target at least -0.67 ns)
     - +1.714 ns
     - +0.813 ns
     - +1.591 ns
   * - worst ``clk`` path setup slack, ss
     - +1.959 ns
     - +0.813 ns
     - +2.224 ns
   * - setup TNS, ss
     - 0
     - 0
     - 0
   * - table write path (port 0), ss setup
     - +10.920 ns
     - +10.896 ns
     - +9.993 ns
   * - table read address (port 1), ss setup
     - +4.545 ns
     - +4.883 ns
     - +5.386 ns
   * - PHY ``data``/``valid`` setup, ss / ff
     - +11.096 / +12.205 ns
     - +11.093 / +12.204 ns
     - +10.546 / +12.005 ns
   * - PHY ``data``/``valid`` hold, ss / ff
     - -0.390 / -0.935 ns
     - -0.389 / -0.934 ns
     - -0.582 / -1.022 ns
   * - place stage, run time
     - 9 min 14 s
     - 7 min 24 s
     - 8 min 31 s

In r1c the worst slack is the ``rst_n`` port to ``u_reset_sync/stage1``
under its 5.0 ns bound. The worst ``clk`` path runs from
``u_band_sequencer/current_band[0]`` through the band comparison in
``u_active_edge_table`` to ``u_new_queue/head_data[62]``, 23 stages arriving
at 9.99 ns. The synchronized reset meets recovery with 3.09 ns to spare.
Seven pins still exceed the slew limit by up to 0.18 ns after placement.
Synthesis to the placed database took 9 min 27 s.

The table write path (``p2_data``, ``write_valid`` to ``din0``, ``addr0`` and
``csb0`` of ``u_table_lo`` and ``u_table_hi``) has about 10 ns of slack,
twice the 5 ns that the architecture allowed for the route round the macro.
The PHY hold figures are with ideal clocks against the view's 1.2 ns hold at
the pin. They are the expected shortfall that the PHY branch of the clock
tree and hold buffers at the PHY pins must cover.

Global placement packs the top's logic between the bucket and table column
and the partitions (``place.png``). Outside the macros and their 25 um
margins, RUDY has a mean of 34.9%, 95% of 127,384 bins under 45.5% and 79
bins above 80%, the worst 94% at (1122, 1466) in the merge, level with the
lower edge of ``u_bucket_hi``. Placement density outside the macros exceeds
80% in 29 bins of 10 um, the worst 92%. Global routing was not run.

What failed
===========

The place stage first stopped in scan stitching, because the top's own
stitcher looked for each synchronizer's second stage by the name
``stage2``, and Yosys names that flop after the module output::

    [ERROR FLW-9251] scan: no second stage beside u_phy_feeder/u_lock_sync/stage1$_DFF_PN0_

The top now uses the shared stitcher with its chains numbered from port 8
and a list of synchronizer patterns that no chain may end on.

With the abstract of 15:56, timing-driven global placement stopped::

    [WARNING RSZ-2007] buffering pin input135/X: wire step options empty at round 0, falling back to last valid options
    [CRITICAL RSZ-2008] buffering pin input135/X: wire step options empty

``input135`` is the port buffer of ``scan_en``, whose net reaches 2,003
pins. That abstract was written from a partition placement whose own scan
enable was unbuffered, and gives ``edge_unit/scan_en`` 32.5 pF, which no
sky130hd buffer drives within the 1.0 ns slew limit. With timing-driven
placement off, ``repair_design`` took the net after global placement (r1a).
The abstract of 17:55 gives that pin 0.031 pF, and r1c placed with
timing-driven placement on.

Views written with ``flow/common/write_views.tcl`` from the partition
placement of 16:59 stopped the power grid::

    [ERROR PDN-0006] vssd1 on met4 is blocked by obstructions on met5 for u_edge_unit0

``write_abstract_lef -bloat_occupied_layers`` obstructed met5 over the whole
partition, although that database has no met5 shape. For r1b the met5
obstruction was removed from the run's own copy of the LEF. The abstract of
17:55 obstructs met1 to met4 only.

Floorplan and scan check
========================

``scripts/check_floorplan.py`` with the top's targets (44% starting
utilization, height over width 0.6667, every macro R0, 25 um keep-out round
``u_phy``, pins by ``PINS_<SIDE>``, met5, four chains from port 8 of at most
3,500 flops) passes on r1c::

    PASS starting utilization 44.0% (synthesized 5223594 um2 over core 11876687 um2), target 44%
    PASS pin sides: 119 of 119 ports on their side
    PASS keep-out 25 um around u_phy: 0 cells inside
    PASS nothing above met5: 0 shapes above it
    PASS scan: 1988 scan flops, 0 flops without scan
    PASS scan: chain 11 ends on u_phy_feeder/phy_data\[17\]$_DFF_P_, not a synchronizer's first stage
    check_floorplan: all passed

On r1a and r1b its earlier version counted the thirteen macros as flops
without scan. With an expected orientation of MX for ``*u_table_*`` it
fails, as it should::

    FAIL macro u_active_edge_table/u_table_hi/u_sram orientation R0, target MX
    FAIL macro u_active_edge_table/u_table_lo/u_sram orientation R0, target MX
    check_floorplan: 2 failed

Not checked
===========

Hold, removal, clock latency and skew wait for the clock tree. Global routing
and IR drop were not run, nor ``signoff run --early`` on this database.
