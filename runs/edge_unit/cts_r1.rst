==============================================
edge_unit clock tree and global route, r1
==============================================

The run took the r7 placement through the clock tree, timing repair on the
built tree and global routing on met1 to met4 (``make edge_unit-cts
edge_unit-grt``, 6 threads). It stopped at global routing because setup is
missed on the global routes and the tree's skew is above the partition's
share. Detailed routing was not started.

Settings
========

The stages up to placement still read ``flow/edge_unit/config.mk`` alone.
The clock tree and global route read ``flow/edge_unit/route.mk``, which
includes it and adds the settings below, so the checksums and results of the
earlier stages do not change.

.. list-table::
   :header-rows: 1

   * - Stage
     - Settings
   * - clock tree
     - stock ``clock_tree_synthesis -sink_clustering_enable
       -repair_clock_nets``, ``sky130_fd_sc_hd__clkbuf_16`` throughout,
       tie padding in ``PRE_CTS_TCL``
   * - repair
     - ``SKIP_CTS_REPAIR_TIMING = 1``, ``POST_CTS_TCL`` =
       ``flow/common/cts_repair.tcl``, which sets ``::clock_tree_built``,
       reads the ``func`` constraints again from ``REPAIR_SDC_FILE``, frees
       ``scan_en`` again, runs ``repair_timing`` for setup and hold at the
       slow and fast corners together with ``HOLD_SLACK_MARGIN = 0.1`` and
       then ``detailed_placement``
   * - global route
     - met1 to met4, the platform's 0.2 adjustment (read at the floorplan), tie
       padding in ``PRE_GLOBAL_ROUTE_TCL``, the stock incremental repair,
       ``repair_antennas -iterations 5 -ratio_margin 30`` in
       ``POST_GLOBAL_ROUTE_TCL`` in place of the stock pass without margin

Reading the constraints again puts their case analysis back on ``scan_en``,
which would leave the shift paths without hold repair. The hook therefore
removes it as the scan swap does, and gives ``scan_en`` an input delay of 0
at the mean clock arrival like the other inputs. Without that reference the
enable arrives 3.7 ns before the flops' clock and every SCE pin fails hold.

Clock tree
==========

The tree builder put the 303 clock gates on one tree and the 1,983 free flops
on another, and balanced the two with delay buffers::

    [INFO CTS-0011]  Clock net "clk" for macros has 303 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 1983 sinks.
    [INFO CTS-0036]  inserted 13 delay buffers
    Took 8 seconds: clock_tree_synthesis -sink_clustering_enable -repair_clock_nets

The tree added 1,721 cells (57,284 placed, 59,005 after the tree). Latency of
the 5,763 flops after repair, with placement parasitics, from
``report_clock_latency``:

.. list-table::
   :header-rows: 1

   * - Corner
     - Derates
     - Earliest (ns)
     - Latest (ns)
     - Spread (ns)
   * - ss
     - 0.95 and 1.05
     - 3.200
     - 3.909
     - 0.709
   * - ss
     - none
     - 3.369
     - 3.723
     - 0.354
   * - ff
     - none
     - 1.277
     - 1.455
     - 0.178

The spread without derates is the tree's own imbalance and misses the
partition's 0.2 ns share by 0.15 ns. The earliest flops are in the gated
accumulator branches and the latest in the free flops of ``u_setup``.
``report_clock_skew`` counts the clock gates' enable checks as paths, so its
figure measures how early a gate is clocked against its flops, not the
balance::

    Clock clk
      3.800 source latency command_data[60]$_DFF_PN0_/CLK ^
     -2.479 target latency u_finish/g_threshold[3].u_gate/u_gate/CLK ^
      0.400 clock uncertainty
      0.000 CRPR
    --------------
      1.721 setup skew

    clk period_min = 13.22 fmax = 75.67

The insertion delay of up to 3.72 ns at ss (3.91 ns with the late derate)
leaves about 2.1 ns of the 6.0 ns cap for the top's trunk from the corner.

A leaf trim was tried before repair, which sized each leaf buffer and clock
gate down until its flops came nearest the latest arrival. On the tree alone
it took the spread from 0.39 to 0.32 ns. In the flow, after the tree step's
legalization, it did not help (0.357 ns after repair against 0.354 ns
without it), so it is not part of the flow.

Timing
======

.. list-table::
   :header-rows: 1

   * - Figure
     - Placement (ideal clocks)
     - Tree and repair
     - Global route
   * - WNS at ss (ns)
     - +0.113
     - +0.117
     - -0.439
   * - TNS at ss (ns)
     - 0
     - 0
     - -1.350
   * - Hold at ff (ns)
     - +0.104
     - +0.088
     - +0.107
   * - Cells, taps included
     - 57,284
     - 59,124
     - 59,258 and 704 diodes
   * - Utilization
     - 59.2%
     - 64.9%
     - 65.6%
   * - Run time (min:s)
     - 8:49 (global placement)
     - 2:03
     - 10:04

The repair after the tree inserted 2 setup buffers and 117 hold buffers::

    [INFO RSZ-0040] Inserted 2 buffers.
    [INFO RSZ-0032] Inserted 117 hold buffers.

Global route
============

Global routing left no overflow::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    met1            134882         79915           59.25%             0 /  0 /  0
    met2            142212         81924           57.61%             0 /  0 /  0
    met3            107180         27888           26.02%             0 /  0 /  0
    met4             66108         12133           18.35%             0 /  0 /  0
    Total           450382        201860           44.82%             0 /  0 /  0

The congestion map is even over the block, with the east half at 80% mean
usage against 70% in the west. Of 14,450 gcells, 13.4% are at 90% or more
and 209 are full, none over. Since nothing overflows, no layer adjustments
were applied. They would move demand from met1 and met2 to the lightly used
met3 and met4, and are the first thing to try if detailed routing turns out
slow.

Antenna repair inserted 704 diodes in four passes and left no violation::

    [INFO ANT-0002] Found 0 net violations.
    [INFO ANT-0001] Found 0 pin violations.

Setup miss
==========

On global-route parasitics setup fell from +0.117 to -1.922 ns on 100
endpoints, and the incremental repair brought it to -0.439 ns::

    [WARNING RSZ-0062] Unable to repair all setup violations.

The worst path runs from ``u_setup/u_reciprocal/stage_power[0]`` to
``u_setup/s9_product_first[36]`` through about 45 gates of the product, 11.3
ns from clock to D at ss, against a library setup time of 0.695 ns. It is
launched on the late free branch (3.770 ns) and captured on an earlier one
(3.331 ns), so the tree's imbalance costs it 0.22 ns after the 0.221 ns
pessimism credit. The stage holds more logic than the team's 8 ns guideline,
and the placement estimate was 2 ns optimistic for it.

Not done
========

Detailed routing was not started. Extracted parasitics, sign-off timing in
``shift`` and the top's flat skew were not run. Next candidates, in order:
a setup margin for the repair after the tree (``SETUP_SLACK_MARGIN``) to
cover the gap to global-route parasitics, a split of the product stage in
``edge_setup``, and a tree that balances the gated branches against the free
ones within 0.2 ns.
