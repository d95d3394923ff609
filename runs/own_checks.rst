==========
Own checks
==========

Each of the project's own checks was run once on a bad input and once on the
real one, on the final databases of partition r3 and top r7 (the floorplan
check on the top's r7 placement). Every run on the bad input ends in FAIL
with a line that names the input's fault, and the same command on the real
input passes, except the flat clock check, which misses its real limits
(see the integration notes, Clock) and was therefore run on both inputs with
relaxed limits. The commands are given as they reproduce the failure from a
checkout; the runs themselves wrote to a separate build folder, and the flat
runs read copies of the slow SPEFs and netlists.

.. list-table::
   :header-rows: 1
   :widths: 11 22 25 28 14

   * - Check
     - Bad input
     - Command
     - Failing line
     - Described in
   * - flat timing
     - clock period 9.0 ns in place of 13.333 ns
     - ``make flat-timing-func-slow FLAT_PERIOD=9.0``
     - ``FAIL flat timing func slow: setup slack -3.831 ns on 24088
       endpoints``
     - Rasterizer integration notes, PHY window
   * - flat clock
     - the partition's fast view in place of its slow view, limits relaxed
       to 8.0 ns insertion, 2.0 ns skew and 0.3 ns view difference
     - ``make flat-clock FLAT_INSERTION_LIMIT=8.0 FLAT_SKEW_LIMIT=2.0
       FLAT_VIEW_LIMIT=0.3
       FLAT_PARTITION_VIEW=build/edge_unit/abstract/edge_unit_fast.lib``
     - ``FAIL flat clock func slow: partition view 2.151 ns from the flat
       run, over 0.30``
     - Area-coverage rasterizer specification, Clocks and power
   * - scan shift
     - partition netlist with the SCE pin of one scan flop
       (``u_setup/span[200]``) tied low
     - ``make scan-shift-faults GATE_SIM_SCAN_FAULTS=sce-low``
     - ``chain  0 FAIL  traced  3004 flops  measured delay  2883``
     - Rasterizer integration notes, Scan
   * - four-state reset
     - top netlist with the reset of the flop behind ``status[0]`` tied off
     - ``make reset-xcheck-faults``
     - ``status[0]    FAIL  unknown (x) in 400 samples after reset, first in
       cycle 0``
     - Rasterizer integration notes, Reset
   * - starting utilization
     - the partition's synthesized database in place of the top's
     - ``make rasterizer-utilization
       RASTERIZER_UTIL_SYNTH=build/edge_unit/results/sky130hd/edge_unit/base/1_synth.odb``
     - ``FAIL starting utilization 2.94%, target 44% within 0.5 points``
     - Area-coverage rasterizer specification, Floorplan
   * - shift IR drop
     - the partition's shift activity given to the top
     - ``make rasterizer-shift-ir
       RASTERIZER_IR_ACTIVITY_shift=build/gate_sim/edge_unit_shift.vcd``
     - ``FAIL activity on 419 of 18575 driver pins (2.3%, at least 95%)``
     - Area-coverage rasterizer specification, Clocks and power
   * - floorplan and scan targets
     - chains of at most 400 flops in place of 3,500 at the top
     - ``scripts/check_floorplan.py`` with the arguments of ``make
       rasterizer-check`` and ``--max-chain 400``
     - ``FAIL scan: chain 8 from scan_in[8] to scan_out[8], 497 flops (at
       most 400)``
     - rasterizer placement, run r1, Floorplan and scan check

The scan shift and reset checks each come with a make target that builds the
faulty netlist and passes only when the check fails on it. The floorplan check
was called directly with the arguments of its make target, because the target
waits for the placement stage. It also failed on other bad inputs in earlier
runs (rasterizer placement, run r1, and edge_unit placement runs, Target
check).

.. list-table:: The same checks on the real inputs
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ``func`` at ss
     - ``PASS flat timing func slow``, setup +0.502 ns, no unconstrained
       endpoint
   * - flat clock, relaxed limits, slow view
     - ``PASS flat clock func slow``, insertion 6.273 ns, skew 1.266 ns
   * - scan shift, partition
     - not run again here; the integration notes (Scan) give a pass with
       chains of 3,004 and 3,003 flops
   * - four-state reset
     - ``RESET X CHECK PASS``, every control output known from cycle -3
       (``valid`` at the PHY from cycle -2)
   * - starting utilization, top
     - ``PASS starting utilization 44.04%, target 44% within 0.5 points``
   * - shift IR drop, top
     - ``PASS shift IR rasterizer``, ``vccd1`` 8.27 mV (0.459%)
   * - floorplan and scan targets, top
     - ``check_floorplan: all passed``

Not run here: the flat timing in the other three mode and corner pairs, the
flat clock in ``shift``, the partition's own utilization and IR drop, and a
scan fault at the top. Every run only read the databases, and no flow stage
was started.
