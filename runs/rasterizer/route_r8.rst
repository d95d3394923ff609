=====================================================================
rasterizer r8, ABC synthesis, a shorter stem and the routed clock ECO
=====================================================================

The top was rebuilt from synthesis on the partition's views of ``edge_unit``
r4, with the flow of the commits named below. Every stage ran on 8 threads.

Changes since r7
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - synthesis
     - ABC with the lookahead adders, as in the partition
     - 12,291 cells and 97,377 um2 against 13,543 and 102,548 with
       ``-noabc``, placed WNS +2.148 against +1.603 ns on the same die
       (trial ``build/exp_topabc``)
   * - constraints
     - a clock ``phy_lock`` on the PHY's ``lock`` pin, with the 5 ns bound
       to the synchronizer and a hold false path to ``clk``
     - the PHY's view gives ``lock`` no arc, so the bound matched no path
   * - clock tree
     - no delay cells at the branch heads; each partition pin on a buffer of
       its own; the stem from the port to the hub in two stages, not three
       (commit 999181b)
     - the padding lengthened the unshared path below the hub, and the
       middle stem stage added more cell delay than it took off the wire
   * - final
     - the routed-database clock ECO (``flow/rasterizer/clock_eco.tcl``) in
       the shared ECO rounds
     - the placement estimates were 0.3 ns off on the leaf nets

Final stage
===========

The final stage was run five times on the same routed database, or on
routed databases from the same placement. Each run found what the next one
fixed.

.. list-table::
   :header-rows: 1

   * - Run
     - Flow
     - Outcome
   * - r8, first
     - parasitics switched to placement estimates ahead of the clock ECO
       (f09ab9a)
     - stopped at once: ``[ERROR EST-0104] inconsistent parasitics state``
       after the clock ECO's odb edits
   * - r8, second
     - switch moved behind the clock ECO (51469c2)
     - as routed 12 clock pins over the 1.0 ns slew limit on one east rib
       net (1.18 ns, three SRAM buffers on it) and the PHY's ``lock`` pin
       at 0.12 pF against 0.10, both left alone by the resizer as clock
       nets; the balance took the late leaves of that net as its target
       (5.689 ns). Its second round read the clock ECO script as edited
       while the stage ran, so the run was not used.
   * - r8, third
     - clock nets over a limit split before the balance (e81a913)
     - the copy beside the driver left the moved half at 1.08 ns, and a
       clkbuf_4 beside the ``lock`` pin left the diodes, and so the long
       wire, on the pin's net (0.15 pF); stopped after round 1
   * - r8b
     - copy at the centroid of its loads, diodes move with their wire, stem
       in two stages (999181b)
     - clean after two rounds; sign-off failed on one antenna net and on
       the clock-pin slew at tt (below)
   * - r8c
     - antenna buffer halfway, clock pins over 0.25 ns at ss mended
       (c81c08d)
     - see below

r8b
---

::

    [INFO FLW-9508] clock eco: phy_lock over a limit, clock_split_1 (sky130_fd_sc_hd__clkbuf_4) takes 28 of its 28 loads
    [INFO FLW-9502] clock eco as routed: flops 4.420 to 5.254 ns, flop groups 4.420 to 5.254, SRAM pins 4.494 to 5.184, partitions 5.415 5.415 5.416 5.413, PHY registers 4.122, groups 4.122 to 5.416
    [INFO FLW-9503] clock eco: 250 of 256 groups padded towards 5.416 ns with 527 cells, expected 5.182 to 5.466 ns
    [INFO FLW-9401] eco after round 2: slow worst setup slack 0.888 ns, worst hold slack 0.187 ns
    [INFO FLW-9401] eco after round 2: fast worst setup slack 3.889 ns, worst hold slack 0.015 ns
    [INFO FLW-9402] eco after round 2: 0 slew, 0 capacitance, 0 setup and 0 hold violations

With the stem in two stages the partitions' groups arrive 0.225 ns earlier as
routed (5.415 ns against 5.640 ns in the second r8 run).

``make flat`` on r8b (both levels flat, extracted, ss and ff, both modes):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r7 on partition r3
     - r8b on partition r4
   * - insertion, ss with OCV
     - 6.0 ns
     - 6.273 ns
     - 5.962 ns
   * - skew with OCV, common path removed
     - 0.7 ns
     - 1.266 ns
     - 0.872 ns
   * - skew without derates
     - 
     - 0.903 ns
     - 0.503 ns
   * - partition flops, spread without derates
     - 0.2 ns
     - 0.376 ns
     - 0.182 ns
   * - top flops, spread without derates
     - 0.25 ns
     - 0.882 ns
     - 0.503 ns
   * - partition view against the flat run
     - 0.1 ns
     - 0.144 ns (r3 view)
     - 0.024 ns
   * - flat setup / hold, func
     - 0
     - +0.502 / +0.082 ns
     - +0.415 / +0.015 ns
   * - unconstrained endpoints
     - none
     - 1
     - none

The worst pair of the skew is a flop of the table's captured word (late)
against a row buffer capture flop (early), parting at the hub. Without
derates the top's flops spread from 5.175 to 5.678 ns, because the balance
sets each group's mean and the row buffer's gated leaf nets are long.

``signoff run signoff/rasterizer.toml --record`` on r8b::

    FAIL  antenna      0 of 1 items passed, 212 s
            fail nets: 1 nets break an antenna rule: net7614 on met5 at u_active_edge_table/p0_data[10]$_DFFE_PN0N_/SCD (ratio 12118.31, at most 11133.08)
    FAIL  clocks       8 of 10 items passed, 691 s
            fail slew/func/tt_025C_1v80: 384.82 ps (at most 150), u_row_buffer/g_capture[3].data[12]$_DFF_PN0_/CLK; 57 of 1986 pins over

``net7614`` is an 800 um scan net from ``place7619`` to the table's flop,
which three antenna repairs in the ECO had given 46 diodes without bringing
it under the ratio. The slow clock pins sit on the row buffer's gated
nets, whose leaf buffers the tree builder placed about 430 um from their
flops, and on the ECO's copies of those buffers.
