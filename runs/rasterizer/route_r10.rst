=====================================
rasterizer r10, the 1.2 top from RTL
=====================================

Release 1.2 builds the top from the RTL with the status change of release
1.1 in it, on the flow, constraints and floorplan of release 1.1. The
partition is r4, unchanged. r10a to r10c are runs of the top's flow in the
working build on 8 threads. Synthesis, floorplan, placement, the clock tree
and both routing stages ran once, in 23 minutes, and gave the same figures
as r8 within the noise of a new netlist (after the tree: setup +1.534 ns,
hold +0.136 ns; after global routing: setup +0.958 ns, hold +0.139 ns). Each
attempt below is the final stage (the routed ECO rounds, fill and GDS) run
again on the same routed database.

r10a: two stops in the final stage
==================================

The first round's clock mending put a ``clkbuf_4`` beside the PHY's
``lock`` pin, as it did in r9c, but in the 1.2 placement the lock
synchronizer sits 1.2 mm away and the net carried 44 antenna diodes::

    [INFO FLW-9508] clock eco: phy_lock over a limit, clock_split_1 (sky130_fd_sc_hd__clkbuf_4) takes 45 of its 45 loads
    [INFO FLW-9402] eco after round 1: 46 slew, 0 capacitance, 0 setup and 0 hold violations
    ANTENNA_1317/DIODE                      1.00    1.13   -0.13 (VIOLATED)

The resizer leaves clock nets alone, so rounds two and three kept the 46
pins over the 1.0 ns limit. The third round then stopped in its second design
repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_stream_ingest/place6380/X' and net 'u_stream_ingest/net6375' at grid (210450, 1411050): found route to 1 pins, expected 2

The net has three pins and kept them through every round, so the stale
route was not left by a diode, as in r8d. The first design repair and the
setup repair before it had changed no cell in that round.

Fixes (commit 002094b): a macro's clock output pin gets a ``clkbuf_16``; the
second design repair of a round reports a stop on a stale global route, and
goes on, only where setup repair changed no cell, because that pass then has
no new work. Any other stop still ends the stage.

r10b: one SRAM pin over its capacitance limit
=============================================

The lock net came out clean after the first round, the third round's second
repair stopped once and went on (``FLW-9414``), and every round ended with
no slew, capacitance, setup or hold violation in the flow's own checks.
Sign-off with ``--record`` then failed one check::

    FAIL  electrical   17 of 19 items passed, 237 s
        fail capacitance/func/ss_100C_1v60: 1 pins over; worst u_active_edge_table/u_table_lo/u_sram/dout1[31] 27.72 fF (at most 27.56)
    SIGNOFF FAIL rasterizer (not signed off): 29 passed; failed: electrical; not applicable: frozen, rebuilt, faults, record

The pin drives 24.2 fF of wire, a repair buffer and a diode. The flow reads
the same extraction (``report_net``: 27.5 to 27.7 fF), but its capacitance
check counted no violation, and the resizer leaves a macro's output net
alone. Of the SRAM output nets, this is the only one over 90% of the limit,
and the next carries 20.97 fF.

Fix (commit c37cdec): in each round of the top's ECO, an SRAM output net over
24.8 fF (90% of 27.56 fF) at any corner gets a ``buf_4`` beside its pin,
ahead of the round's repair.

r10c
====

The first round buffered the one net (``eco: buffer beside
u_active_edge_table/u_table_lo/u_sram/dout1[31], whose net carries 27.95
fF``), and the three rounds ended with setup +1.149 ns at ss and hold +0.045
ns at ff, with no violation in the flow's checks. The flat clock of r10b
(5.792 ns insertion, 0.625 ns skew with OCV, the top's flops 0.214 ns apart
without derates) and r10c's sign-off are in the release record of release
1.2.

.. list-table::
   :header-rows: 1

   * - Figure
     - r9c (1.0)
     - r10b
     - r10c
   * - Flow, setup at ss, hold at ff (ns)
     - +1.041, +0.068
     - +1.151, +0.045
     - +1.149, +0.045
   * - Balance: groups padded, cells
     - 254 of 259, 527
     - 257 of 261, 685
     - 257 of 261, 685
   * - Top's flops as trimmed, flow's estimate (ns, without derates)
     - 5.241 to 5.496
     - 5.317 to 5.513
     - 5.312 to 5.498
   * - Sign-off
     - pass
     - electrical fails (one SRAM pin)
     - see the release record
