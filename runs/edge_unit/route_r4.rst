========================================================
edge_unit r4, flow-built clock tree, to GDS and sign-off
========================================================

The partition was rebuilt from the clock tree on, from the placement of r3
(RTL of commit 7945c68), with the clock tree that the flow builds itself
(``flow/edge_unit/clock_tree.tcl`` and ``flow/edge_unit/cts_post.tcl``, as
the specification's clock section describes), and signed off in both modes
at every corner. Every stage ran on 8 threads.

Changes since r3
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - clock tree
     - a pin buffer, a centre root, three balanced branch levels and 474
       leaves (a clock gate or a delay cell, then one leaf buffer at the
       centroid of its flops), sized level by level with a dummy load
       beside each driver
     - the tree builder put the 303 clock gates on a macro tree of their
       own and two levels of clkbuf_16 under each gate, so the flops spread
       0.376 ns in the flat run of r3
   * - final
     - the ECO in ``flow/common/eco.tcl``, shared with the top, in rounds
       that stop when the extraction shows no violation
     - one ECO frame for both levels; the partition's gated leaf nets are
       named like their buffers, and such nets take a suffix before the
       first extraction (730 nets), because the SPEF name map cannot tell
       them apart (STA-1652)

Failed final stage, and its fix
===============================

The first final stage of r4 repaired 57 slew misses in round one, routed 203
nets again and ended with 8 pins over the slew limit, all on one reset
net::

    [INFO FLW-9402] eco after round 1: 8 slew, 0 capacitance, 0 setup and 0 hold violations
    wire6192/X                              1.00    1.31   -0.31 (VIOLATED)

``wire6192`` was a clkbuf_1 that the repair had put on a 260 um reset wire to
``place3792`` with six antenna diodes. The resizer had only the extracted
parasitics, so the net it made had no wire (EST-0027, wire load models).
Round two then stopped::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_setup/_15116_/Y' and net 'u_setup/_06695_' at grid (106950, 189750): found route to 1 pins, expected 2

In the second round the resizer read the global routes of the first round,
which the antenna repair's diodes had made stale. Since commit f09ab9a each
round runs ``estimate_parasitics -placement`` and then reads the extracted
SPEF of both corners again, so the nets that the repair changes are
estimated from placement and every other net keeps its extraction. The rerun
of the final stage::

    [INFO FLW-9401] eco before round 1: slow worst setup slack 0.609 ns, worst hold slack 0.390 ns
    [INFO FLW-9401] eco before round 1: fast worst setup slack 4.034 ns, worst hold slack 0.098 ns
    [INFO FLW-9402] eco before round 1: 95 slew, 0 capacitance, 0 setup and 0 hold violations
    [INFO RSZ-0034] Found 39 slew violations.
    [INFO RSZ-0039] Resized 35 instances.
    [INFO RSZ-0038] Inserted 5 buffers in 26 nets.
    [INFO FLW-9404] eco: 133 nets routed again
    [INFO FLW-9401] eco after round 1: slow worst setup slack 0.415 ns, worst hold slack 0.266 ns
    [INFO FLW-9401] eco after round 1: fast worst setup slack 4.071 ns, worst hold slack 0.088 ns
    [INFO FLW-9402] eco after round 1: 0 slew, 0 capacitance, 0 setup and 0 hold violations

The ECO stage took 6:28 (one round).

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - Hold ff (ns)
     - Notes
   * - clock tree and repair
     - +0.396
     - before repair
     - the stage's own report is written ahead of the repair hook
       (``SKIP_CTS_REPAIR_TIMING``); 6:13
   * - global route
     - +0.098
     - +0.100
     - no overflow (met1 69.8%, met2 65.1%), 4:19
   * - detailed route
     - +0.609
     - +0.098
     - 0 violations, 23:03; figures from the ECO's extraction
   * - ECO and final report
     - +0.415
     - +0.088
     - 133 nets routed again, 6:28

The timing view, written one corner a session from parasitics extracted with
that corner's rules, gives the flops' clock tree paths from the pin as 2.937
to 3.119 ns at ss (0.182 ns apart) and 1.090 to 1.165 ns at ff; r3's slow
view gave 2.766 to 3.126 ns.

Sign-off
========

``signoff run signoff/edge_unit.toml`` on the final GDS, before ``--record``::

    FAIL  record       13 of 16 items passed, 0 s
            fail cell_area_um2: 4.2427e+05, recorded as 4.4713e+05 (within 8.94e+03)
            fail power_mw: 31.771, recorded as 34.433 (within 0.689)
            fail wire_length_um: 1.473e+06, recorded as 1.5302e+06 (within 3.06e+04)
    SIGNOFF FAIL edge_unit (not signed off): 28 passed; failed: record; not applicable: frozen, macros, rebuilt, levels, faults

Only the figures recorded for r3 failed. With ``--record``::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r3
     - r4
   * - setup, ss
     - +0.383 ns
     - +0.415 ns
   * - hold, ff
     - +0.103 ns
     - +0.082 ns
   * - clock port skew at ss (latest less mean)
     - 0.193 ns, mean 3.130 ns
     - 0.096 ns, mean 3.089 ns
   * - clock slew at tt
     - 
     - 138.65 ps (at most 150)
   * - cell area
     - 447,134 um2
     - 424,272 um2
   * - power
     - 34.43 mW
     - 31.77 mW
   * - wire length
     - 1,530,200 um
     - 1,473,030 um
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The port skew counts the constraints' buf_4 driver at the pin. The spread of
the flops in the flat run is in the top's record.
