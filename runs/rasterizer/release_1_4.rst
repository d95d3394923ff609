===============
Release 1.4 run
===============

Release 1.4 lets ``underrun`` (status bit 13) raise ``irq`` under a new mask
bit 13, as a metal-only ECO on release 1.3's routed top
(``flow/eco/underrun_eco.tcl``, run by ``make eco-layout`` as the final stage
of a work folder of its own, on a copy of the top's ``6_final.odb``). The
RTL, model, testbench and case changes are the patches in ``eco/``.

Mapping trials on release 1.3's second clean build
==================================================

The ECO ran three times in scratch on the top r13 of release 1.3's second
clean build (354ab26), whose partition is r6, not the released one, with the
ECO's sign-off configuration (``signoff/rasterizer_eco.toml``).

.. list-table::
   :header-rows: 1

   * - Trial
     - Mapping
     - Result
   * - e1
     - mask register (flop and hold mux) in ``spare_003`` in the ingest strip,
       beside the register named ``held_word[13]``; and2 and or2 in
       ``spare_022`` beside ``irq``; three spare inverter pairs on the mask
       register's 1,329 um to the and2
     - 8 slew misses: ``mask_write`` at its own small driver with the mux's
       branch on it (1.20 ns at ss) and the mask register's output over the
       331 um to the first pair (1.02 ns)
   * - e2
     - e1 with a pair beside the mask register, four pairs in all, and the
       mux's select from the ``buf_8`` in ``mask_write``'s buffer tree
     - no slew, capacitance, setup or hold miss; ``frozen`` passed (base
       layers, placement, pins, pin order, outline and clock tree unchanged)
       and the goals of 0 added, removed, moved and resized cells were met,
       but ``equiv`` and ``rtl`` found ``irq``'s next state different and
       ``gatesim`` failed the underrun run: the register named
       ``held_word[13]`` holds bit 13 of the second held word, not of the
       head word that the mask packet is decoded from
   * - e3
     - e2 with the packet bit taken from the top's net ``config_data[13]``
       (the head word, which the status block reads as ``packet_bits``),
       the mask register then in ``spare_001``
     - ``equiv``, ``frozen``, ``gatesim`` (24 of 24) and ``electrical``
       passed (``signoff run --only``); the other checks were not run on e3

The gate-level underrun run of the patched bench found e2's wrong bit
(``irq 0 in cycle 5055, expected 1 from status e000 and mask 202f``), as did
both equivalence checks.

Record run at e34aed7
=====================

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e34aed7,
held there, with every flow step on 8 threads (beside the last hour of
release 1.3's record run and its release runs, at a lower priority), took
2 h 16 min 7 s. It built release 1.3's layouts again: the top's routed
database is byte for byte the one of release 1.3's record run. The ECO took
513 s and mapped::

    [INFO FLW-9705] underrun eco: mask register in spare_003, 87.2 um from u_stream_ingest/_2468_; and2 and or2 in spare_023, 62.0 um from u_status_block/irq$_DFF_PN0_
    [INFO FLW-9715] underrun eco: 4 inverter pairs over 1342.2 um from the mask register to the and2 (spare_003, spare_051, spare_069, spare_012)
    [INFO FLW-9716] underrun eco: mux select from mask_write, driven by u_stream_ingest/_1554_

    function,spare,output_net,wire_um
    underrun_mask hold mux,spare_003_mux2_0,eco_underrun_mask_next,11.5
    underrun_mask register,spare_003_flop_0,spare_003_flop_0_scan_q,20.1
    underrun_mask repeater,spare_003_inv_0,eco_underrun_mask_repeat_0,0.9
    underrun_mask repeater,spare_003_inv_1,eco_underrun_mask_repeat_1,375.9
    underrun_mask repeater,spare_051_inv_0,eco_underrun_mask_repeat_2,0.9
    underrun_mask repeater,spare_051_inv_1,eco_underrun_mask_repeat_3,162.0
    underrun_mask repeater,spare_069_inv_0,eco_underrun_mask_repeat_4,1.4
    underrun_mask repeater,spare_069_inv_1,eco_underrun_mask_repeat_5,591.3
    underrun_mask repeater,spare_012_inv_0,eco_underrun_mask_repeat_6,0.9
    underrun_mask repeater,spare_012_inv_1,eco_underrun_mask_repeat_7,674.0
    underrun & underrun_mask,spare_023_and2_0,eco_underrun_masked,0.5
    irq next state OR,spare_023_or2_0,eco_irq_next,55.0

``mask_write``'s tree on r14 has no ``buf_*`` load, so the mux's select is on
the net at its driver (no slew miss). The last pair's net, 674 um to the
and2, broke the antenna rule until five spare diodes were on it, the
farthest 237.5 um from the and2's pin, and the third pair's took one. The
pairs' groups lie off the straight line between the ends, so the stretches
are uneven (162 to 674 um). After the patch: setup +1.699 ns, hold +0.049 ns
at ff, no slew, capacitance, setup or hold miss in the flow's extraction.

Sign-off::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS rasterizer_eco: 31 passed; not applicable: rebuilt, faults, record

with ``frozen`` (6 of 6), ``equiv`` (6 of 6) and ``goals`` (6 of 6: 0 cells
added, removed, moved and resized; 28 nets rerouted), setup +1.661 ns, hold
+0.059 ns, ``power_mw`` 300.45 mW. Every own check on the ECO's layout
passed (flat timing +0.999 / +0.059 ns, flat clock insertion 5.739 ns and
skew 0.604 ns, PHY hold +0.183 ns at ff, scan shift, reset, utilization,
the top's views) but two::

    eco-checks: failed: eco-workload-sim eco-ir
    build/eco/gate_sim/rasterizer_tb_icarus.sv:437: error: A reference to a net or variable (`index') is not allowed in a constant expression.

The patched testbench takes a bit of a queue element (``mask_pending[index][13]``),
which Verilator and sign-off's simulator accept and Icarus, the own
gate-level run's simulator, does not; the own IR check reads that run's
activity and failed for want of it. So the run ended ``signoff: failed:
eco-checks``, and release 1.4 is not signed off. The bench patch now copies
the element first.

With the fixed patch applied to that clone's copy (``make eco-src``; the
patched RTL is unchanged, so the ECO's synthesis and layout stay as built),
``make eco-workload-sim`` and ``make eco-ir`` were run again on the same ECO
layout after the record run had ended: ``WORKLOAD SIM PASS`` (919 s), and
every IR run passed (``func`` summed 0.707%, ``shift`` passed at both
levels). These were not a release run.

Release runs
============

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 1de8682
(the fixed bench patch), held at that commit, with ``build`` a fresh folder
and every flow step on 8 threads, ran from 22:30:33 UTC to its end in
2 h 33 min 53 s (``real 153m53.050s``) and printed::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS rasterizer_eco: 31 passed; not applicable: rebuilt, faults, record
    eco-checks: every own check passed on the ECO's layout
    signoff: every level and every own check passed

The flow is deterministic at a fixed thread count: the top's
``6_final.odb`` and the partition's ``6_final.def`` are byte for byte those
of release 1.3's record run, and the ECO's ``6_1_fill.odb`` has the
checksum of e34aed7's (``0e41e022e50c``), with the same mapping and the same
six spare diodes. The ECO took 536 s of wall time this run (513 s at e34aed7).
``frozen`` passed 6 of 6 (0 changes to base layers, placement, pins, pin
order, outline and clock tree), ``equiv`` 6 of 6, ``gatesim`` 24 of 24, and
``goals`` 6 of 6 (0 cells added, removed, moved and resized; 28 nets
rerouted). The own checks on the ECO's layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``scan-shift``, ``reset-xcheck``
     - every chain shifts its traced length at both levels; no control
       output unknown after reset
   * - ``workload-sim`` (patched bench, gate level, Icarus)
     - ``WORKLOAD SIM PASS``, issue rate 99.4%, 7,351 cycles, 790 s
   * - ``flat-timing``
     - setup +0.999 ns (``func``, ss), hold +0.059 ns (ff), no unconstrained
       endpoint, both modes
   * - ``flat-clock``
     - insertion 5.739 ns, skew 0.604 ns (0.229 ns without derates)
   * - ``phy-window``
     - hold +0.183 ns (ff), setup +6.294 ns (``func``, ss)
   * - ``ir``
     - ``func`` summed 0.707% (vccd1), 0.698% (vssd1); ``shift`` summed
       0.457%; PHY pins at most 0.119%
   * - ``utilization``, ``top-views``
     - pass

The record was committed in that clone as 7133f36 (``runs/signoff.csv``
with the ``rasterizer_eco`` rows, and ``tb/pending`` without the release
1.4 row). There ``signoff run --release`` passed the partition (into a
folder of its own) and the ECO's top::

    SIGNOFF PASS edge_unit: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS rasterizer_eco: 32 passed; not applicable: rebuilt, faults

``make handoff`` there then wrote release 1.4's hand-off in 3 min 22 s, 46
files under ``build/handoff`` with the ECO's top (its GDS is the ECO's
``6_final.gds``, sha256 ``94eb7244edd4``) and a MANIFEST whose first line is
``commit 7133f3668554bac304160cf8894bbfa552dd6dce`` (no modified file); its
flat timing passed at every mode and corner.
