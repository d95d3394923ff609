==========================
edge_unit placement runs
==========================

Each run took the partition from RTL through synthesis, floorplan, scan swap,
global placement with scan stitching, and detailed placement with setup
repair (``make edge_unit-place``, 6 threads), under the committed ``func``
constraints. Clocks are ideal at this stage, so hold figures are informative
only. Slack is at the slow corner (ss_100C_1v60) and hold at the fast corner
(ff_n40C_1v95), both with 5% derates and the 0.4 ns and 0.05 ns
uncertainties, from ``3_place_timing.rpt``.

Settings
========

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
   * - synthesis
     - ``SYNTH_HDL_FRONTEND = slang``, ``SYNTH_HIERARCHICAL = 1``,
       ``SYNTH_ARGS`` empty (ABC mapping), ``ABC_AREA = 1``, empty
       ``ADDER_MAP_FILE``
   * - corners
     - ``slow`` (ss_100C_1v60) and ``fast`` (ff_n40C_1v95), sky130_fd_sc_hd
   * - floorplan
     - ``CORE_UTILIZATION = 50``, ``CORE_ASPECT_RATIO = 0.5``,
       ``CORE_MARGIN = 2``, ``MAX_ROUTING_LAYER = met4``
   * - pins
     - ``clk``, ``rst_n``, ``row*``, ``bc_*`` west, ``gray_*`` and
       ``saturated`` east, ``scan_*`` south
   * - power
     - met1 rails, met4 straps 1.6 um at 27.14 um as the block's pins,
       nets ``vccd1`` and ``vssd1``
   * - scan
     - every flop swapped to its ``sdf`` twin after the floorplan, with
       ``scan_en`` timed as a live input in the flow, and two chains stitched
       by location after the first global placement
   * - placement
     - ``PLACE_DENSITY = 0.62``, timing-driven, ``repair_timing -setup``
       after detailed placement

Runs
====

.. list-table::
   :header-rows: 1

   * - Run
     - r1
     - r2
     - r3
     - r4
     - r5
     - r7
   * - Synthesis
     - ``-noabc``
     - ``-noabc``
     - ABC, adder map
     - ABC, no adder map
     - ``-noabc``
     - ABC, no adder map
   * - RTL
     - first
     - first
     - second
     - second
     - second
     - current
   * - Synthesized cells
     - 66,758
     - 66,758
     - 42,270
     - 48,933
     - 67,229
     - 46,724
   * - Synthesized area (um2)
     - 431,508
     - 431,508
     - 369,572
     - 360,646
     - 432,286
     - 346,162
   * - Placed cells, taps aside
     - 56,657
     - 56,880
     - 36,231
     - 40,809
     - 57,313
     - 38,840
   * - Placed area, taps aside (um2)
     - 480,854
     - 482,781
     - 436,704
     - 410,993
     - 485,036
     - 395,036
   * - Die (um)
     - 1315.4 x 659.7
     - 1315.4 x 659.7
     - 1217.0 x 610.5
     - 1202.6 x 603.3
     - 1316.6 x 660.3
     - 1178.0 x 591.0
   * - Placed utilization
     - 56.2%
     - 56.4%
     - 59.6%
     - 57.3%
     - 56.4%
     - 57.6%
   * - WNS at ss (ns)
     - +1.155
     - +1.526
     - -4.532
     - +0.310
     - +1.230
     - +0.113
   * - TNS at ss (ns)
     - 0
     - 0
     - -2715.373
     - 0
     - 0
     - 0
   * - Hold at ff (ns)
     - -0.070
     - +0.108
     - -0.057
     - +0.076
     - -0.075
     - +0.104
   * - Largest fanout on ``scan_en``
     - 6,203
     - 64
     - 65
     - 69
     - 63
     - 64
   * - Slew or capacitance misses
     - 6,203
     - 0
     - 0
     - 0
     - 9
     - 0
   * - Global placement (min:s)
     - 12:22
     - 12:44
     - 7:36
     - 7:26
     - 10:49
     - 8:49

The RTL row names the partition's RTL as it first passed lint (first), after
the functional fixes that landed before r3 (second), and after the later fixes
(current). Synthesized counts are netlist cells before the scan swap. Placed
cells leave out the well taps, and placed utilization is their area over the
core, which the floorplan sizes at 50% of the synthesized area. r7 holds the
committed settings on the current RTL. Its placed database feeds the abstract
views (``make edge_unit-abstract``), which give an outline of 1177.985 x
590.99 um with supply pins ``vccd1`` and ``vssd1`` on the met4 straps. r6,
with the same inputs as r7, shared its build folder with another run of the
partition's flow started at the same time and is not used.

Scan enable
===========

In r1 the ``func`` constraints held ``scan_en`` at 0 by case analysis, so the
resizer treated the net as a constant and left its 6,203 loads (the SCE pins
of 5,900 scan flops and 303 clock gates) on one driver::

    u_finish/gray_data[0]$_DFFE_PN0P_/SCE    1.00  140.04 -139.04 (VIOLATED)

Since r2 the flow removes that case analysis after the floorplan and gives
``scan_en`` an input delay of 0 against ``clk``, so the resizer buffers the net
into a tree of eight or nine levels whose largest fanout is 63 to 69, and hold
repair after the clock tree will see the shift paths. Sign-off still holds the
enable by case analysis in each mode. Neither the constraints nor the sky130hd
Liberty set a fanout limit, so the timer reports no fanout check at all
(``max_fanout_check_limit`` is 1e30), and from r2 on the scan enable breaks no
slew or capacitance limit.

Synthesis
=========

The ``-noabc`` netlists met timing with margin but are about 67,000 cells,
mostly two-input gates, and exceed the 48,000 synthesized cells that the
locked size allows (1.5 times 32,000). ABC mapping with the platform's adder
map (r3) cut the count to 42,270 and missed the clock by 4.5 ns, because the
map builds every adder as a ripple chain of full adders, about 1 ns each at
ss. The worst path runs from the slope reciprocal into the product in
``edge_setup``::

    u_setup/_17189_/SUM (sky130_fd_sc_hd__fa_2)    0.967    3.249
    u_setup/_17203_/SUM (sky130_fd_sc_hd__fa_2)    1.196    4.445
    u_setup/_17204_/SUM (sky130_fd_sc_hd__fa_2)    0.999    5.444
    ...
    -4.532   slack (VIOLATED)
    [INFO RSZ-0094] Found 1737 endpoints with setup violations.
    [WARNING RSZ-0062] Unable to repair all setup violations.

With an empty ``ADDER_MAP_FILE`` (r4) the adders keep the lookahead
structure that Yosys gives them and ABC maps them with the other logic. The
count rose to 48,933 but the area fell, and placement met the clock with no
repair needed::

    [INFO RSZ-0098] No setup violations found
    worst slack max 0.310

The committed settings are those of r4. On the current RTL (r7) they give
46,724 cells and +0.113 ns, with the smallest die of all runs.

Target check
============

``scripts/check_floorplan.py`` passes on the r7 database. On a copy with
``gray_valid`` moved to the west edge it exits 1::

    FAIL pin sides: 114 of 115 ports on their side
         gray_valid on WEST, expected EAST

With wrong expected values (44% utilization, met5, chains of at most 2,000
flops) it exits 1 with five failures.

Not checked
===========

Hold, removal and clock skew wait for the clock tree, and slack will move
once the tree and extracted parasitics are in. Routability was judged only by
the global placer's congestion estimate. The lane trials at 6 and 10 lanes
were synthesized but not placed.
