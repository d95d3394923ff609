======================
Rasterizer constraints
======================

The rasterizer has one clock, ``clk``, and two modes. In ``func`` it runs at
75 MHz (13.333 ns) and in ``shift`` the tester shifts the scan chains at
20 MHz (50 ns). Each level has one SDC file for each mode, and the same
files serve the flow and sign-off.

.. list-table::
   :header-rows: 1

   * - File
     - Level
     - Mode
   * - ``constraints/rasterizer_func.sdc``
     - ``rasterizer``
     - ``func``, also the flow's SDC
   * - ``constraints/rasterizer_shift.sdc``
     - ``rasterizer``
     - ``shift``
   * - ``constraints/edge_unit_func.sdc``
     - ``edge_unit``
     - ``func``, also the flow's SDC
   * - ``constraints/edge_unit_shift.sdc``
     - ``edge_unit``
     - ``shift``

Structure
=========

Every file has the same order: the clock, the mode's case analysis, port
drivers and loads, on-chip variation, and then the ports by interface and
edge. The port delays come last because they count from the mean clock
arrival at the registers, which depends on the drivers, loads and derates.
Each file stands alone. The flow copies its SDC into its results folder
before reading it, so a file sourced by a relative path would not be found.

Port budgets are written with ``at_mean_arrival clk`` from the sign-off
package (``/opt/signoff/sdc.tcl``). Before the clock tree is built it gives
``-clock clk``. The flow sources the SDC again after clock tree synthesis
with ``::clock_tree_built`` set to 1, and the delays then count from the
register whose clock arrival is nearest the mean at every corner. The same
setting makes the clock propagated.

.. list-table:: Clock
   :header-rows: 1

   * - Mode
     - Period
     - Setup uncertainty
     - Hold uncertainty
   * - ``func``
     - 13.333 ns
     - 0.4 ns
     - 0.05 ns
   * - ``shift``
     - 50 ns
     - 0.4 ns
     - 0.05 ns

Every input, the clock included, is driven by ``sky130_fd_sc_hd__buf_4`` and
every output carries 10 fF. The design-wide transition limit is 1.0 ns, below
the kit's 1.5 ns, so that the SRAM pins, whose timing tables stop at
0.04 ns, also see a bound. Cells and nets take a derate of 0.95 early and
1.05 late. The SRAM (``sky130_sram_2kbyte_1rw1r_32x512_8``) has only a
typical view, so its cells take 0.90 and 1.10. The PHY takes the same
derate, because its figures come from its team and do not change by corner.

When the partition's timing views are written, the partition SDC is read with
``::partition_timing_view`` set to 1. The clock port then has no driver,
because ``write_timing_model`` would add the driver's delay to every arc of
the view and the top would read its hold too optimistically.

Case analysis
-------------

.. list-table::
   :header-rows: 1

   * - Port
     - ``func``
     - ``shift``
     - Effect
   * - ``scan_mode`` (top)
     - 0
     - 1
     - selects ``reset_sync``'s outputs, or the raw ``rst_n`` for the tester
   * - ``scan_en`` (both levels)
     - 0
     - 1
     - scan flops on their functional or chain input, clock gates on their own
       enable or open

The kit's scan flops put no condition on SCE in their setup and hold checks,
so case analysis on ``scan_en`` leaves both the functional and the chain
paths timed in both modes. The chain paths are therefore repaired for hold in
the flow, which reads the ``func`` file.

Top-level ports
===============

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - ``func`` (max, min)
     - ``shift`` (max, min)
   * - ``s_data``, ``s_valid`` in
     - west
     - 5.3 ns, 0 ns
     - 5.3 ns, 0 ns
   * - ``s_ready`` out
     - west
     - 5.3 ns, 0 ns
     - 5.3 ns, 0 ns
   * - ``status``, ``irq`` out
     - north
     - 6.7 ns, 0 ns
     - 6.7 ns, 0 ns
   * - ``rst_n`` in
     - southwest
     - asynchronous, see Exceptions
     - 10 ns, 0 ns
   * - ``scan_in`` in
     - south
     - 6.0 ns, 0 ns
     - 10 ns, 0 ns
   * - ``scan_en``, ``scan_mode`` in
     - south
     - held by case analysis
     - 10 ns, 0 ns (and held)
   * - ``scan_out`` out
     - south
     - 6.0 ns, 0 ns
     - 10 ns, 0 ns
   * - ``phy_lane_p``, ``phy_lane_n`` out
     - east
     - none
     - none

The scan budgets of 10 ns in and out are the project's for a 20 MHz tester. In
``func`` the tester leaves ``scan_in`` still and reads nothing on
``scan_out``, so both keep a budget of 6.0 ns, which their short paths meet
without an exception. Sign-off wants a positive budget on every port. The
functional ports keep their ``func`` budgets in ``shift``, where the 50 ns
period meets them easily. ``phy_lane_p`` and ``phy_lane_n`` are wired straight
from the PHY, whose view gives the lanes no timing arc. They get no delay and
are listed as analog ports in the sign-off configuration.

Exceptions
==========

The only exceptions are on the top's two asynchronous inputs, ``rst_n`` in
``func`` and the PHY's ``lock`` in both modes. The partition has none, and no
false path covers a whole mode, clock or port set. Each asynchronous input
gets a bound in place of its setup check and no hold check.

.. list-table::
   :header-rows: 1

   * - Start
     - Constraint
     - Reason
   * - ``rst_n`` (``func``)
     - ``set_max_delay 5.0 -ignore_clock_latency -from``, ``set_false_path
       -hold -from``
     - The port is asynchronous and in ``func`` reaches only the first stage
       of ``reset_sync``, which samples it. The bound keeps the port within
       5 ns of that stage, and a hold check has no meaning for a signal that
       changes at any time.
   * - ``u_phy/lock`` (both modes)
     - ``create_clock -name phy_lock`` on the pin, then
       ``set_max_delay 5.0 -ignore_clock_latency`` and
       ``set_false_path -hold``, each from ``phy_lock`` to ``clk``
     - ``lock`` changes at any time and enters through ``sync_2ff``. The
       bound keeps the net to the first stage short, so the synchronized
       ``lock`` lags by at most three cycles. The PHY's view gives ``lock``
       no arc, and sign-off rejects an input delay on an inner pin, so the
       clock on the pin is what starts a timed path there. It reaches no
       clock pin, and its 13.333 ns period only places edges that the bound
       ignores. An arc from ``clk`` in the view would also start a path, but
       it makes ``lock`` synchronous to ``clk``, and the crossing check then
       finds no crossing at the pin.

In ``shift`` the tester drives ``rst_n`` in step with the other test inputs,
and with ``scan_mode`` high it reaches every flop's reset directly. It is then
an ordinary input with the scan budget, and recovery and removal are checked
against it. Its crossing entry in the sign-off configuration is for ``func``
alone.

Partition budgets
=================

The partition's port budgets follow from the top's paths. Delays were taken
from the slow corner (ss, 1.60 V, 100 C) of the kit with a 5% late derate. A
launching ``sky130_fd_sc_hd__dfxtp_4`` that drives 50 fF has a clock-to-output
delay of 0.81 ns. A repeated met3 wire with a ``sky130_fd_sc_hd__buf_4``
about every 230 um (50 fF a stage) takes 0.42 ns a stage, about 1.8 ns/mm.

.. list-table:: ``edge_unit`` budgets in ``func``
   :header-rows: 1

   * - Ports
     - Side
     - Budget (max, min)
     - Outside the partition
     - Left inside
   * - ``bc_valid``, ``bc_kind``, ``bc_pass``, ``bc_data`` in
     - west
     - 6.0 ns, 0 ns
     - about 3.1 ns
     - 6.9 ns for a path of about 1 ns
   * - ``rst_n`` in
     - west
     - 7.0 ns, 0 ns
     - about 3.5 ns
     - 5.9 ns for a reset tree of about 3 ns
   * - ``gray_valid``, ``gray_data``, ``saturated`` out
     - east
     - 6.0 ns, 0 ns
     - about 2.5 ns
     - 6.9 ns for a path of about 2.6 ns
   * - ``row`` in
     - west
     - 6.0 ns, 0 ns
     - static
     -
   * - ``scan_in`` in, ``scan_out`` out
     - south
     - 6.0 ns, 0 ns
     - no data in ``func``
     -

The broadcast bus is registered once in the top and again at the
partition's pins. The top's register sits by the merge, west of the column of
partitions, and each bit runs to four partition pins spread over the
column's 2 mm, so its farthest pin is about 1 mm away. That is 0.81 ns of
clock-to-output, 1.8 ns of repeated wire and about 0.3 ns for the branches to
the four pins, 2.9 ns, or 3.1 ns derated. A budget of 6.0 ns leaves the top
2.9 ns for detours around the SRAM column and for its register's skew from
the mean. The partition has 13.333 - 6.0 - 0.4 = 6.9 ns from its pin to the
first register, where an input buffer and a short wire need about 1 ns.

``rst_n`` is the top's synchronized reset, a timed net from the second stage
of ``reset_sync``. Because the raw port is bounded to 5 ns from the first
stage, ``reset_sync`` can be placed near the partitions' west side, about
1.2 mm from the farthest partition, which gives 0.8 + 2.2 ns plus the
branches, about 3.5 ns. The partition keeps 5.9 ns for its own reset tree to
its recovery checks (about four levels of buffers and 0.9 mm of wire,
about 3 ns).

``gray_*`` and ``saturated`` are registered outputs that go to the row buffer
SRAM east of the partition. Outside, the top has a wire of 0.1 to 0.3 mm, the
row buffer's write logic of about 1.5 ns, and the SRAM's setup time of
0.103 ns (10% derated), about 2.5 ns in all. Inside, a register at the far
end of the partition's 0.93 mm long side needs 0.81 + 1.7 ns, 2.6 ns
derated, of the 6.9 ns left.

The minimum delays are 0 ns, which assumes that the top adds nothing to its
register's fast-corner clock-to-output (0.17 ns). That is the safe side for
the partition's hold checks, and it keeps the registers at the partition's
pins near the mean, where sign-off's port check wants them. ``row`` is tied
to the instance's number at the top and never changes, so it takes the
broadcast bus's budget.

.. list-table:: ``edge_unit`` budgets in ``shift``
   :header-rows: 1

   * - Ports
     - Budget (max, min)
     - Derivation
   * - ``scan_in``, ``scan_en`` in
     - 15 ns, 0 ns
     - the top's 10 ns plus up to 2.5 mm of repeated wire from the south edge
       (4.5 ns)
   * - ``scan_out`` out
     - 15 ns, 0 ns
     - the same wire back to the south edge and the top's 10 ns
   * - ``rst_n`` in
     - 15 ns, 0 ns
     - the top's 10 ns at ``rst_n``, the ``scan_mode`` bypass and the reset
       net to the partition
   * - other ports
     - as in ``func``
     - met easily at 50 ns

Serializer PHY
==============

The PHY's views are written from the mixed-signal team's figures by
``views/serdes_phy/generate_views.tcl``. ``make views`` writes them again and
``make views-check`` compares the committed files with the generator's and
reads them in openroad, OpenSTA and Yosys.

.. list-table:: ``serdes_phy`` pins (met3, west side, 0.3 um wide, 2 um deep)
   :header-rows: 1

   * - Pins
     - Centers from the south edge
     - Liberty
   * - ``lane_p[0]``, ``lane_n[0]`` to ``lane_p[3]``, ``lane_n[3]``
     - 20.74 um to 39.78 um, 2.72 um apart
     - outputs with no arc
   * - ``clk``
     - 50.66 um
     - clock, 5 fF
   * - ``valid``
     - 53.38 um
     - setup 0.1 ns, hold 1.2 ns, 4 fF
   * - ``data[0]`` to ``data[31]``
     - 56.10 um to 140.42 um, 2.72 um apart
     - setup 0.1 ns, hold 1.2 ns, 4 fF
   * - ``ready``
     - 143.14 um
     - 3.5 ns after the rising ``clk`` at light load
   * - ``lock``
     - 145.86 um
     - output with no arc

Every pin center is on a met3 track (0.34 um plus a multiple of 0.68 um), so
the macro must be placed at a y that is a multiple of 0.68 um from the core's
track origin. The lanes are at the south end because they run round the
PHY's south end to the east edge. The block obstructs met1 to met4 over its
whole area, except the pins and a 0.5 um gap around them, and the pins are
reached on met3 from the west. ``vssd1`` is a 5 um met4 ring 1 um inside the
outline and ``vccd1`` a 5 um ring 8 um inside it, both joined from the top's
met5 straps.

The Liberty views are named after the kit's corners (``ss_100C_1v60``,
``tt_025C_1v80``, ``ff_n40C_1v95``), with the kit's units and thresholds.
The PHY's registers are clocked by a fixed delay of 0.9 ns after the ``clk``
pin, so the 1.0 ns setup and 0.3 ns hold inside become 0.1 ns and 1.2 ns at
the pin at every corner, and ``ready`` leaves 3.5 ns after the edge at every
corner. These are the team's figures, not a characterization. The supply
current is a constant 12 mA, so the leakage is 19.2 mW at ss, 21.6 mW at tt
and 23.4 mW at ff. The area is 60,000 um2.

PHY window
----------

Data and valid must be stable from 0.1 ns before to 1.2 ns after the rising
edge at the PHY's ``clk`` pin, 1.25 ns after it with the hold uncertainty.
The clock tree reaches the pin 0.9 ns before the mean of the flops at the
slow corner, so the PHY's registers clock with the mean. At the fast corner
the tree's delay shrinks about 2.6 times while the 0.9 ns does not, so the
pin is only about 0.35 ns early and the registers clock about 0.55 ns after
the mean. The feeder's registers that drive ``data`` and ``valid`` clock at
the mean. Times below are from the mean.

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk`` pin
     - Data settled by
     - Data held until
     - Feeder output changes
     - Hold delay needed
   * - ss
     - -0.9 ns
     - +11.93 ns
     - +0.35 ns
     - +0.52 ns
     - none, 0.17 ns to spare
   * - ff
     - -0.35 ns
     - +12.48 ns
     - +0.90 ns
     - +0.17 ns
     - about 0.73 ns

"Settled by" is the next edge at the pin less the 0.1 ns setup and the
0.4 ns uncertainty. The feeder's clock-to-output times are those of a
``sky130_fd_sc_hd__dfxtp_1`` on the quick netlist with the early derate.

At ff the flow must therefore add about 0.73 ns of delay on ``data`` and
``valid`` between the feeder and the PHY. The same cells are about 2.6 times
slower at ss, about 1.9 ns, which the 11.9 ns setup window absorbs.
``ready`` changes 3.5 ns after the PHY's ``clk`` pin, 2.6 ns after the mean
at ss, and is registered next to the PHY.

What was run
============

The SDC files were read in openroad (OpenSTA inside) on quick netlists. These
were the current RTL of each level synthesized flat by Yosys onto the kit's
ss library (33,163 cells for ``edge_unit``, 134,911 for ``rasterizer`` with
its four partitions, eight SRAMs and the PHY), and smaller netlists with the
same ports. Each file was read once as in the flow before the clock tree,
and again in the same session with ``::clock_tree_built`` set to 1, where
``at_mean_arrival`` returned a reference pin. The top was also read with the
slow and fast corners loaded together. The netlists are neither placed nor
buffered, so their slack means nothing, except the PHY's hold check with
ideal clocks, which gave the feeder's clock-to-output figures above.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - ``check_setup -verbose``, ``edge_unit``, both modes, both reads
     - clean
   * - ``check_setup -verbose``, ``rasterizer``, both modes, both reads
     - only the eight ``phy_lane_p`` and ``phy_lane_n`` outputs, without
       output delay and unconstrained, which are the analog ports
   * - bounds on ``rst_n`` and ``u_phy/lock``
     - reported in the path delay group against 5.0 ns, with no hold path
   * - ``make views-check``
     - the generator's output equals the committed views, openroad reads the
       LEF with the platform's technology LEF and finds the same 44 signal
       pins in all three Liberty files, and OpenSTA and Yosys read the
       Liberty files with no warning
   * - PHY placed in a 600 x 400 um test floorplan, with a met4 and met5
       grid, a macro grid on the PHY and 33 flops routed to its pins
     - all 44 signal nets routed with no DRC marker, and both rings joined
       to the met5 straps (8 and 10 vias at a 40 um strap pitch)
   * - ``signoff run signoff/edge_unit.toml --early`` on the flow's
       synthesized netlist
     - lock, exceptions (3 of 3) and constrained (19 of 19) pass. The sdc
       check fails only because the configuration has no ``[[timing.port]]``
       entries for the partition, so the budgets, driver and load above are
       not yet held to anything

With a 0.3 um gap between the pins and the met3 obstruction the detailed
router found no access point (DRT-0073), because the obstruction counts as
wide metal and needs 0.4 um. The gap has been 0.5 um since then.
