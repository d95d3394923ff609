=====================================================
rasterizer to GDS and full sign-off, r3
=====================================================

The top was taken from synthesis to GDS on the partition's abstract of
``edge_unit`` r2 (written from its final database), with the project's clock
trunk, and signed off in both modes at every corner (``signoff run
signoff/rasterizer.toml --record``). The runs used 8 threads.

Clock tree
==========

The first trial used the tree builder alone, with the partitions' and the
PHY's Liberty insertion as macro sinks. It balanced the register tree against
them with 299 delay buffers and clocked the top's flops at about 25 ns, so the
builder now clocks only the top's own flops, gates and SRAMs, and
``flow/rasterizer/clock_trunk.tcl`` drives the partitions and the PHY:

- a repeater branch from the corner port east along the south channel and
  north along the merge channel to an H branch that reaches the four
  partition clock pins over equal lengths, one repeater every 1,000 um
- a repeater branch east along the south channel and north to the PHY's pin
- the clock gates moved up the register tree, one buffer at a time, while
  their flops are later than the free ones (25 levels over 10 gates)
- delay cells at the root of each branch until the partitions' flops (pin
  arrival plus the view's 2.592 ns), the PHY's registers (pin plus 0.9 ns) and
  the top's flops meet at the latest mean.

::

    [INFO FLW-9244] clock: before delay cells, registers 5.661, partition flops 6.150, PHY registers 4.096 ns
    [INFO FLW-9245] clock: registers mean 6.049 (5.376 to 7.010), partition flops 6.099 (6.099 6.099 6.099 6.099),
                    PHY registers 6.104 ns

These are placement estimates at ss without derates. On the routed and
extracted design (``make flat-clock``) the top's flops average 5.249 ns and the
partitions' 6.104 to 6.267 ns, so the balance set on estimates is about 0.9 ns
off, and the largest insertion is 6.793 ns with OCV against the 6.0 ns limit.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - Hold ff (ns)
     - Notes
   * - placement (ideal clocks)
     - +1.666
     - -1.047
     - the PHY's ``data`` with ideal clocks, as design review R9 predicts
   * - clock tree and repair
     - +0.444
     - +0.146
     - 13 trunk buffers, 551 hold buffers
   * - global route
     - +0.570
     - +0.127
     - no overflow, 4.0% of the resources, 70 more hold buffers
   * - detailed route and final report
     - +0.488
     - +0.013
     - 0 violations after 27 iterations in 12:44, 2,670 diodes, antennas 0

Sign-off
========

::

    SIGNOFF FAIL rasterizer (not signed off): 23 passed; failed: structure, crossings, clocks, electrical,
    sdc, constrained, levels

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - all 48 items pass, with setup +0.291 ns at ss in ``func`` and
       +4.058 ns in ``shift``, and hold +0.023 ns at ff in both modes
   * - lock, size, design, equiv, coverage, bench, gatesim, antenna, grid,
       power, rtl, placement, parasitics, corners, routing, macros, mutants,
       exceptions, ir, lvs, drc, goals
     - pass (DRC 1,836 s and LVS 876 s, with the partition and the SRAM as
       black boxes in DRC and density not checked)
   * - structure
     - ``status[8]`` to ``status[13]`` are constant (reserved), now under
       ``[[allow]]``
   * - crossings
     - ``reset_sync``'s first stage also feeds ``u_phy_feeder.phy_valid``
   * - clocks, sdc, constrained
     - did not run, because the flow had put output buffers on the analog
       lanes (``[[timing.analog_port]] phy_lane_p* matches no port that
       meets only macros or pads``)
   * - electrical
     - SRAM input pins over the kit view's 0.04 ns slew (147 pins at ss, worst
       0.685 ns), now listed under ``[[timing.macro_pin]]``. SRAM read data
       is over its 27.56 fF limit on 4 pins (32.91 fF at ``u_table_lo``
       ``dout1[14]``).
   * - levels
     - the partition's own run fails (*edge_unit to GDS and full sign-off,
       r2*)

Power 302.4 mW (macros 278.1 mW by the configuration's figures and the
partitions' own runs), die 4263.60 x 2842.40 um, 13,538 synthesized cells of
the top's own, 20,733 placed cells without taps.

Fix in the next run
===================

``flow/rasterizer/lane_unbuffer.tcl`` takes the port buffers off the
``phy_lane_*`` nets after global placement, so that the lanes run straight
from the PHY to the ports.

Lanes without port buffers, r4
==============================

The flow was run again from synthesis with ``lane_unbuffer.tcl``, which
removed the 8 lane buffers after global placement::

    [INFO FLW-9251] lanes: 8 port buffers removed
    [INFO FLW-9245] clock: registers mean 6.049 (5.359 to 7.009), partition flops 6.099 (6.099 6.099 6.099 6.099),
                    PHY registers 6.104 ns

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - Hold ff (ns)
     - Notes
   * - clock tree and repair
     - +0.884
     - +0.141
     - 533 hold buffers
   * - global route
     - +0.292
     - +0.135
     - no overflow, 52 more hold buffers
   * - detailed route and final report
     - +1.162
     - +0.075
     - 36 iterations in 14:51, 2,889 diodes, 3 antenna nets left

With the lanes unbuffered the clocks, sdc and constrained checks ran::

    SIGNOFF FAIL rasterizer (not signed off): 24 passed; failed: structure, antenna, clocks, levels;
    open: crossings, electrical

``sdc``, ``constrained``, ``drc`` (1,700 s) and ``lvs`` (800 s) pass, and slack
passes all 48 items, with setup +1.038 ns at ss in ``func`` and +4.067 ns in
``shift`` and hold +0.078 ns at ff. ``structure`` fails only because its pending
row, written for r3, now has nothing under it (the row is removed), and
``levels`` because the partition's own run fails. Electrical is down to the
SRAMs' clock pins (up to 1.267 ns at ss, 60 pins over) and read data (32.38 fF
against 27.56 fF on 3 pins). Three checks fail on new items::

    fail nets: 3 nets break an antenna rule: net8208 on met4 at u_edge_unit3/bc_data[54] (ratio 7253.60,
         at most 6781.76), net8216 ... bc_data[51] (ratio 8214.67, at most 6955.64), net8317 ...
         bc_data[1] (ratio 15474.93, at most 15301.88)
    fail port_skew/func/ss_100C_1v60/clk: 0.63081 ns (at most 0.5), u_active_edge_table/p3_data[59]$_DFF_PN0_/CLK
         at 5.902, mean 5.271; 1 of 150 port registers over
    fail slew/func/tt_025C_1v80: 320.57 ps (at most 150), u_edge_bucket/read_data[33]$_DFF_PN0_/CLK; 21 of 1988
         pins over

The antenna nets are long ``bc_data`` nets to the southern partition, judged
against the 0.06 um2 gate area that the run-time LEF gives the partition's
inputs, and the router's five repair rounds left them. The port-register
skew and the clock-pin slew come from the top's register tree after the
clock gates were lifted. Neither was examined further in this run.
