=======================================================================
edge_unit r3, root buffer at the clock pin and the routed-database ECO
=======================================================================

The partition was rebuilt from the clock tree on, from the placement of r2
(RTL of commit 7945c68), and signed off in both modes at every corner
(``signoff run signoff/edge_unit.toml --record``). The runs used 8 threads.

Changes since r2
================

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Reason
   * - clock tree
     - a clkbuf_16 beside the ``clk`` pin (``flow/edge_unit/cts_post.tcl``)
     - the tree builder left the pin net unbuffered, about 1,000 um of wire
       to two roots 560 um apart and 0.23 pF on the pin, so the first
       buffers saw an edge of about 1 ns and the view's clock tree path left
       that out (in the flat run of the top r5 the partitions' flops were
       2.9 ns after their pins, against the view's 2.41 ns mean)
   * - final
     - ``flow/edge_unit/eco.tcl`` as the fill step's hook
     - r2 missed setup by 6 ps and the slew limit on 146 pins, from load
       that the diodes and detailed routes added after global routing

The ECO extracts the routed database in sessions of its own (one a corner,
with the project's extraction script), repairs slew, capacitance, setup and
hold at both corners with the registers kept at their routed size, buffers
register outputs and long wires that stay over 0.9 ns, legalizes only the new
and resized cells, destroys the wires of every net whose pins changed and
routes them again, repairs antennas, and extracts the result again.

::

    [INFO FLW-9401] eco before: slow worst setup slack 0.349 ns, worst hold slack 0.334 ns
    [INFO FLW-9401] eco before: fast worst setup slack 4.021 ns, worst hold slack 0.104 ns
    [INFO FLW-9402] eco before: 176 slew, 2 capacitance, 0 setup and 0 hold violations
    [INFO FLW-9404] eco: 322 nets routed again
    [INFO FLW-9401] eco after: slow worst setup slack 0.336 ns, worst hold slack 0.325 ns
    [INFO FLW-9401] eco after: fast worst setup slack 4.022 ns, worst hold slack 0.103 ns
    [INFO FLW-9402] eco after: 0 slew, 0 capacitance, 0 setup and 0 hold violations

The ECO was developed on a copy of r2, where it took setup from -0.006 to
+0.179 ns and the slew misses from 146 to none at sign-off. On r2 the router
stopped in a new session with DRT-1231 on one reset pin even with no change
at all, and that net is routed afresh when named in ``ECO_REROUTE_PINS``.
Run r3 needed no such pin. A hook that fails leaves ORFS's copy of 5_route.odb
as 6_1_fill.odb behind it, so only the stage's exit status marks the failure.

Flow figures
============

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS ss (ns)
     - Hold ff (ns)
     - Notes
   * - clock tree and repair
     - +0.435
     - +0.093
     - 94 cells added by the repair, flops 2.904 to 3.322 ns at ss without
       derates, with the constraints' buf_4 driver (about 3.33 to 3.75 in
       r2)
   * - global route
     - +0.128
     - +0.106
     - no overflow
   * - detailed route
     - +0.349
     - +0.104
     - 0 violations, 30:03
   * - ECO and final report
     - +0.336
     - +0.103
     - 322 nets routed again in 11:33

The view's clock tree paths are now 2.766 ns (min) and 3.126 ns (max) from
the pin at ss, and the pin is 8.6 fF.

Sign-off
========

The run before ``--record``, with the rows that r2 had left in
``signoff/pending``:

::

    SIGNOFF FAIL edge_unit (not signed off): 25 passed; failed: slack, electrical, record

``slack`` and ``electrical`` failed only on their pending rows, under which
nothing failed any more, and ``record`` on the setup figure recorded for r2
(+0.38293 against -0.006105). The rows were removed and the run repeated
with ``--record``:

::

    SIGNOFF PASS edge_unit: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

.. list-table::
   :header-rows: 1

   * - Check
     - r2
     - r3
   * - setup, func, ss
     - -0.006 ns on 2 endpoints
     - +0.383 ns
   * - hold, ff
     - +0.101 ns
     - +0.1026 ns
   * - slew and capacitance
     - 146 pins over at ss, 66.95 fF against 47.62 fF
     - none over
   * - clock port skew at ss
     - 
     - 0.193 ns (at most 0.3), mean arrival 3.130 ns
   * - DRC, LVS, antennas, routing
     - clean
     - clean

The flops still spread by about 0.4 ns inside the partition, against the
plan's 0.2 ns share (see ``signoff/pending``). A study of the tree showed
that the tree builder puts the 303 clock gates on a macro tree of their own
that spans the die, and gives each gated net two more levels of clkbuf_16.
Padding early groups with delay cells reached 0.30 ns on estimates but did
not converge, so it was not taken into the flow.
