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

The final stage was run six times, on the routed database of r7's flow
changes and, from r8b on, on one routed with the two-stage stem. Each run
found what the next one fixed.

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
     - antenna buffer halfway, clock pins over 0.25 ns at ss mended with a
       buffer at the centroid of far loads (c81c08d)
     - its third round's long-wire repair put a buf_4 on an east rib net
       (2.38 ns slew at 12 leaves, 80 hold misses on the estimate); stopped
   * - r8d
     - long-wire buffers skip clock nets (45cc555)
     - after round 3 no slew, capacitance or antenna violation, hold
       -0.021 ns at ff on two PHY ``data`` pins; round 4 stopped with
       RSZ-0074
   * - r8e
     - three ECO rounds (4d06d13)
     - the same figures as r8d's three rounds; sign-off subset below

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

r8d
---

::

    [INFO FLW-9502] clock eco as routed: flops 4.420 to 5.650 ns, flop groups 4.420 to 5.627, SRAM pins 4.490 to 5.178, partitions 5.415 5.415 5.416 5.413, PHY registers 4.122, groups 4.122 to 5.627
    [INFO FLW-9503] clock eco: 251 of 256 groups padded towards 5.627 ns with 679 cells, expected 5.507 to 5.677 ns
    [WARNING FLW-9409] eco: 1 nets still break an antenna rule: net7614
    [INFO FLW-9411] eco: buffer on net7614 at 595.7 1417.1 um for its antenna ratio
    [INFO FLW-9401] eco after round 3: fast worst setup slack 3.889 ns, worst hold slack -0.021 ns
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 2 hold violations
    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream_ingest/place6527/X' and net 'u_stream_ingest/net6522' at grid (182850, 1445550): found route to 1 pins, expected 2

The buffers at the centroid of the row buffer's far flops add a stage to
those groups, which then set the balance's target (5.627 ns against 5.416 ns
in r8b), so the whole clock is padded about 0.21 ns later. Moving the leaf
buffer itself to its flops' centroid would keep the stage count and was not
tried. The two hold misses are the PHY's ``data[24]`` and ``data[25]``,
which the resizer's estimate showed repaired at +0.052 ns. RSZ-0074 in round
four is the partition's round-two failure again: the placement estimate
switch does not stop the resizer from reading the global routes that the
antenna repair's diodes made stale. A clean clone of commit 45cc555 gave
the same ECO figures to the last digit through round three.

Not run on r8d: sign-off, ``make flat``, the gate-level checks, IR and the
PHY window, since its final stage did not complete.

r8e
---

r8e is r8d stopped after its third round, and gave the same ECO figures.
``signoff run signoff/rasterizer.toml --only antenna,clocks,slack,electrical``::

    PASS  antenna      1 of 1 items passed, 54 s
    PASS  electrical   19 of 19 items passed, 92 s
    FAIL  slack        46 of 48 items passed, 92 s
            fail hold/func/ff_n40C_1v95: -0.020564 ns (at least 0), u_phy_feeder/phy_data[16]$_DFF_P_/Q to u_phy/data[16]; 2 of 4714 endpoints miss, by 0.02709 ns in all
    FAIL  clocks       8 of 10 items passed, 114 s
            fail slew/func/tt_025C_1v80: 337.43 ps (at most 150), u_row_buffer/g_capture[1].data[10]$_DFF_PN0_/CLK; 47 of 1986 pins over

The buffer halfway mended the antenna net. The clock-pin slew at tt fell
only from 384.82 ps on 57 pins to 337.43 ps on 47: the 0.25 ns target at ss
that the ECO mends to is too loose for these leaves, and the balance's
copies of the new buffers still sit beside them with their whole group.
The other checks of sign-off were not run on r8e.
