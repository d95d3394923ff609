=====================================================
edge_unit to GDS and full sign-off, r2
=====================================================

The partition was taken from synthesis to GDS with the product stage of
``edge_setup`` split in two (commit 7945c68), then signed off in both modes at
every corner (``signoff run signoff/edge_unit.toml --record``). The runs used
8 threads up to detailed routing and 6 after it. Every figure below comes from
this run unless a row says otherwise.

Changes since r1
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - RTL
     - the three products with the slope reciprocal form partial products with
       each seven-bit half of the reciprocal, and a new stage adds them
     - r1's worst path was about 11.3 ns of logic in one stage
   * - repair after the tree
     - ``SETUP_SLACK_MARGIN = 0.3``
     - r1 lost 0.5 ns between the tree's placement estimate and global routes
   * - global route
     - layer adjustments 0.45, 0.35, 0.15 and 0.10 on met1 to met4
     - r1 used 59% of met1 and met2 against 26% and 18% of met3 and met4
   * - fill
     - no metal density fill (``flow/edge_unit/final.mk``)
     - see the first sign-off below

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - Hold ff (ns)
     - Notes
   * - placement (ideal clocks)
     - +0.426
     - -0.055
     - 47,067 synthesized cells, 3:40 global placement
   * - clock tree and repair
     - +0.398
     - +0.079
     - 154 hold buffers
   * - global route
     - +0.133
     - +0.093
     - no overflow, met1 70.8%, met2 67.0%, met3 41.7%, met4 29.6%
   * - detailed route and final report
     - +0.327
     - +0.094
     - 0 violations after 20 iterations in 38:28, 890 diodes, 60,635 cells,
       66% utilization

Detailed routing converged in its first pass and again after each antenna
round::

    [INFO DRT-0199]   Number of violations = 27694.
    ...
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Clock tree
==========

The stock tree, measured on the final database with the flow's extraction
at ss and without derates, spreads the 6,007 flops from 3.138 to 3.510 ns
(0.373 ns). The partition's share of the skew limit is 0.2 ns, so this is
missed by 0.17 ns. The gated accumulator flops are the earliest and the free
flops of ``u_setup`` the latest, as in r1. Sign-off reports a clock latency of
3.503 ns and a skew of 0.400 ns with the port's driving cell and OCV, and the
port registers within its own bar (port skew 0.202 ns).

The abstract's ``max_clock_tree_path`` at ss is 2.592 ns, against the 3.5 ns
latency above. The difference is the port's driving cell (``buf_4``) into the
clock pin's 0.195 pF, which the timing view leaves out because the top drives
the pin itself. The same database read with the view's constraints gives
2.219 to 2.592 ns.

First sign-off
==============

The first full run, on the GDS with metal fill, failed DRC and LVS on the
same item::

    FAIL  lvs          8 of 9 items passed, 372 s
            fail gds/wires: 4 shapes of the database are missing from the GDS: met2 fill, which belongs
            on layer 41/28, met3 fill, ..., met5 fill, which belongs on layer 59/28

The flow's fill shapes are in the database but not in the streamed GDS, and
the platform's ``FILL_CONFIG`` had overridden the met1-to-met4 rules set in the
flow, so there was met5 fill under the top's straps. Fill was removed and the
final stage rerun from the routed database. The run also flagged
``bc_data[63]`` as an unread input, which is now listed under ``[[allow]]``.

Second sign-off
===============

::

    SIGNOFF FAIL edge_unit (not signed off): 25 passed; failed: slack, electrical

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, structure, coverage, grid, placement, antenna,
       equiv, bench, crossings, parasitics, corners, routing, gatesim,
       exceptions, sdc, clocks, constrained, power, ir, rtl, lvs, mutants, drc
     - pass (DRC 590 s and LVS 301 s, density not checked)
   * - slack
     - setup -0.006 ns in ``func`` at ss on 2 of 12,317 endpoints, from
       ``u_accumulator/active`` to ``g_pixel[69].value[11]``. Hold is
       +0.101 ns at ff, and ``shift`` has +28.864 ns setup and +0.101 ns
       hold.
   * - electrical
     - slew over 1 ns on 146 pins at ss (2 at tt), worst 2.058 ns on the net
       of ``u_accumulator/_21289_``, which is also 66.95 fF against 47.62 fF

The run also gave 34.4 mW, a die of 1187.905 x 595.955 um, a cell area of
447,748 um2 and a static IR drop of 0.012% fed over the met4 pins (the
project's own shift-mode figure is in the README).

Not done
========

An ECO on the routed database for the slew net and the two setup endpoints
was tried in the fill step's hook and stopped in detailed routing with
DRT-1010 (unsupported non-orthogonal wire) on 74 wires. That session had run
extraction on the database first. The cause was not isolated, and the ECO
was left out of this run's flow. The abstract views were written from the
final database with fill, before fill was removed. Their LEF is the same,
and the Liberty's delays rest on that extraction.
