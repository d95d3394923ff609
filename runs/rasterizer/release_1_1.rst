===================
Release 1.1 run
===================

Release 1.1 was built and signed off by one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 1e2c29b, with an empty
build folder and the locked limits beside the clone. The run started at
13:04:56 UTC and ended at 15:31:15 UTC, 2 h 26 min of wall time, with every
flow step on 8 threads and the partition's sign-off on 4. It ended with::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS rasterizer_eco: 31 passed; not applicable: rebuilt, faults, record
    signoff: every level and every own check passed

``runs/signoff.csv`` came out of both record runs unchanged, so the clone's
tree stayed clean and the release runs compared with the committed record.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Beside it
   * - partition flow and views (r4)
     - 13:04:56
     - 13:56:38
     -
   * - top flow (r9c)
     - 13:56:38
     - 14:52:03
     - partition sign-off, 13:56 to 14:04:44
   * - status patch on the routed top (p7)
     - 14:52:03
     - 14:59:25
     -
   * - patched top's sign-off
     - 14:59:25
     - before 15:25
     - own checks in two streams, to 15:31:15

The databases are the released ones byte for byte: the partition's and the
top's ``6_final.odb`` have the MD5 sums of the working build's r4 and r9c
(b1588c80... and 9c7aa9d2...), and the patched top's that of p7 (8a17d8d0...).

First attempt
=============

The first clean clone, of eca84bd, stopped in the top's route stage after
the partition had passed::

    [ERROR ORD-0007] .../rasterizer/base/5_2_route.odb does not exist.
    Error: fillcell.tcl, 16 ORD-0007
    make[3]: *** [/opt/orfs/flow/Makefile:555: do-5_3_fillcell] Error 1

The top's flow ran under the ``-j 2`` that puts the partition's sign-off
beside it. Once that sign-off ended, its job slot was free, and the flow call
that names detailed routing and fill together started the fill stage beside
detailed routing. Commit 1e2c29b runs every flow call and each side-by-side
branch with ``-j1``. The attempt was stopped and the run above started from
a new clone. Earlier 1.0 runs were serial and never met this.

Own checks on the patched top
=============================

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ss and ff, both modes
     - setup +0.415 ns (func, ss), hold +0.068 ns (ff), no unconstrained
       endpoint
   * - flat clock, ss with OCV
     - insertion 5.813 ns, skew 0.654 ns (limits 6.0 and 0.7 ns)
   * - spread without derates
     - top's flops 0.236 ns (0.25 ns share), partition 0.182 ns (0.2 ns)
   * - partition view against flat
     - 0.024 ns (0.1 ns)
   * - PHY window, ff
     - hold +0.186 ns, earliest arrival 1.436 ns (at least 1.250 ns)
   * - IR, func
     - top 0.606%, PHY pins 0.118%, summed 0.692% (worst rail)
   * - IR, shift
     - top 0.412%, PHY pins 0.107%, summed 0.453%
   * - scan shift
     - 12 chains pass, top chains 497, 497, 504 and 495 flops
   * - four-state reset, workload
     - pass; 4160 of 4160 PHY words, ``status[13:8]`` checked in 7334
       cycles, ``underrun`` set once
   * - top views against flat, ss
     - clock tree paths 0.001 ns above the earliest and 0.005 ns above the
       latest flat sink, ports within 0.010 ns
   * - utilization
     - partition 50.39%, top 44.00%

Release runs
============

On the same build, after the record run::

    make signoff-edge_unit SIGNOFF_FLAGS=--release SIGNOFF_FULL_J=4
    SIGNOFF PASS edge_unit: 30 passed; not applicable: frozen, macros, rebuilt, levels
    (9 min 6 s)

    make signoff-rasterizer_eco SIGNOFF_FLAGS=--release SIGNOFF_FULL_J=8
    PASS  faults       3 of 3 items passed, 1136 s
    PASS  record       17 of 17 items passed, 0 s
    figures: ... setup_slack_ns=1.009 hold_slack_ns=0.068097 ...
    SIGNOFF PASS rasterizer_eco: 33 passed; not applicable: rebuilt
    (38 min 25 s)

The patched top's release run was first started beside the partition's. The
partition's run empties its report folder when it starts, so the top's lvs
check found no signed-off partition (``error inside/edge_unit: nothing shows
that this macro is clean``). That run was stopped and started again once
the partition's had passed, as ``make signoff`` orders them.

Hand-off
========

``make handoff`` in the same clone took 2 min 22 s and wrote 46 files with
the MANIFEST, whose first line names the release commit with a clean tree::

    commit 1e2c29b66cc1225708d820ed40421609a763e809
    c4353e930274b9a10505cfa2191e04f32998179a9a13e6695636880ef4bea3b7    174481304 rasterizer/rasterizer.gds
    6c6907d45baddd8123228e5213adfba161bc2a83de2fa51bdfd106335584b1b3     56685320 edge_unit/edge_unit.gds

The top's GDS is the patched top's (p7), and the hand-off's flat timing and
views repeat the figures of the own checks above.

Not run here
============

Tests added after the release commit (the ``idle`` and ``bucket`` cases and
the ``config_ready`` proof, commit 7dca4fa) change no layout input, and were
run by ``make test`` and by a plain ``signoff run
signoff/rasterizer_eco.toml`` at 1a39ba4 on the working build, whose
layouts are the released ones byte for byte (SIGNOFF PASS, 32 checks,
mutants 29 of 30 and 20 of 20), not by this run. Metal density fill is left to the chip.
