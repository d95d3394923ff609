===================
Release 2.0 run
===================

Release 2.0's layouts were built and signed off by one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit 6fcb4aa, with an empty
build folder and the locked limits beside the clone, on 8 threads for every
flow step and 4 for the partition's sign-off. About 45 minutes in, while the
partition's clock tree stage ran, the clone was moved forward to 6850fbf,
which removes the top's power goal row from ``tb/pending`` and changes
documents only, so every stage after that read the same inputs and every
sign-off step read 6850fbf's ``tb/pending``. The run started at 06:06:50 UTC
and ended at 08:05:22 UTC, 1 h 58 min 32 s (7,112 s) of wall time. It ended with::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: every own check passed
    signoff: every level and every own check passed

The partition r5a differs from the working build's r5 in one step: the
design repair that now follows the power recovery resized 791 cells and
added 167 buffers after the recovery had sized 2,769 cells down, so the
recovery's own estimate fell from 124.60 to 124.25 mW at ss (123.37 mW in
r5), and sign-off's ``power_mw`` is 24.18 mW (24.19 mW in r5). Its record
rows and the top's are in ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Beside it
   * - partition flow and views (r5a)
     - 06:06:50
     - 06:52:04
     -
   * - top flow (r11b)
     - 06:52:55
     - 07:41:55
     - partition sign-off (PASS)
   * - top's sign-off
     - 07:41:55
     - about 07:58
     - own checks in two streams, to 08:05:22

Sign-off
========

.. list-table::
   :header-rows: 1

   * - Figure
     - r4, r10c (release 1.2)
     - r5a, r11b (release 2.0)
   * - Partition ``power_mw`` (goal at most 28.6)
     - 31.77
     - 24.18
   * - Top ``power_mw``; own cells ``own_power_mw`` (goal at most 23.0)
     - 295.46; 27.79
     - 259.93; 22.62
   * - Partition setup, hold (ns)
     - +0.415, +0.082
     - +0.172, +0.101
   * - Top setup, hold (ns, estimates: partition abstract, typical-only SRAM
       view)
     - +1.149, +0.045
     - +1.233, +0.081
   * - Partition, top cell area (um2)
     - 424,272; 179,420
     - 420,854; 177,698

Power of the top's own cells by cell class (``scripts/power_groups.py`` on
sign-off's ``power/instances.tsv``):

.. list-table::
   :header-rows: 1

   * - Class
     - r10c cells
     - r10c mW
     - r11b cells
     - r11b mW
   * - scan flops
     - 1,993
     - 7.51
     - 1,993
     - 6.95
   * - clkbuf cells
     - 1,008
     - 11.65
     - 813
     - 8.55
   * - clock gates (sdlclkp)
     - 10
     - 0.05
     - 14
     - 0.07
   * - clkdlybuf cells
     - 299
     - 1.38
     - 148
     - 0.52
   * - clkinv cells
     - 126
     - 0.13
     - 125
     - 0.02
   * - buf cells
     - 3,624
     - 4.94
     - 4,326
     - 5.15
   * - other logic
     - 10,228
     - 2.12
     - 10,124
     - 1.37
   * - own cells
     - 17,288
     - 27.78
     - 17,543
     - 22.62

The partition's table by class is in run record *edge_unit r5, release 2.0
layout*; r5a's rows are within 0.11 mW of r5's (scan flops 7.81 mW, buf cells
2.88 mW, total 24.18 mW).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ss and ff, both modes
     - setup +0.172 ns (``func``, ss), hold +0.081 ns (ff), no unconstrained
       endpoint
   * - flat clock, ss with OCV
     - insertion 5.424 ns (goal 5.5 ns met), skew 0.660 ns (goal 0.62 ns
       missed; limits 6.0 and 0.7 ns), 0.303 ns without derates
   * - spread without derates
     - top's flops 0.283 ns (0.25 ns share), partition 0.278 ns (0.2 ns)
   * - PHY window
     - hold +0.224 ns at ff, setup +5.905 ns (``func``, ss)
   * - IR, ``func``
     - top 0.515%, PHY pins 0.111%, partition 0.085%, summed 0.599% (worst rail)
   * - IR, ``shift``
     - top 0.402%, PHY pins 0.106%, partition 0.040%, summed 0.442%
   * - scan shift
     - 12 chains pass, partition chains 2,997 and 2,997 flops, top chains
       499, 499, 499 and 496
   * - four-state reset, workload
     - pass; 4160 of 4160 PHY words
   * - top views against flat, three corners
     - pass
   * - utilization
     - partition 50.41%, top 44.02%

The skew goal is missed. Without derates the skew runs from a lane's flop
in partition 2 (4.863 ns) to the active-edge table's ``write_address[1]``
(5.165 ns), and both spreads are over their shares: the partition's for the
reasons in its run record, and the top's because the balance pads every
group up to its latest one, a west leaf of 25 flops at 5.060 ns as routed,
about 0.1 ns after the partitions' flops. Release 2.0 is therefore
not signed off.

Release runs
============

The release bars and the hand-off were run later on the same build, with
the clone at 2a043eb, which changes only documents, run records and
``tb/pending`` from 6850fbf, so no stage reran (every stamp's sums matched
first). The partition's run came first and the top's once it had passed::

    make signoff-edge_unit SIGNOFF_FLAGS=--release SIGNOFF_FULL_J=4
    PASS  faults       2 of 2 items passed, 119 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edge_unit: 30 passed; not applicable: frozen, macros, rebuilt, levels
    (8 min 8 s)

    make signoff-rasterizer SIGNOFF_FLAGS=--release SIGNOFF_FULL_J=8
    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       5 of 5 items passed, 738 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS rasterizer: 32 passed; not applicable: frozen, rebuilt
    (28 min 57 s)

The figures are those of the record run (``power_mw`` 24.181 and 259.93,
``own_power_mw`` 22.624, top setup +1.233 ns and hold +0.081 ns). The sign-off
command does not read the flat clock check, so its passing bars leave the
skew goal missed.

``make handoff`` in the same clone took 2 min 17 s and wrote 46 files with
the MANIFEST, whose first line names 2a043eb with a clean tree::

    commit 2a043ebdedb8641d961d4abd91485ae982a3b581
    4182f140f339c401c05e574125aaa380157d997a1a242cc5c1f39f6161544d96    174344710 rasterizer/rasterizer.gds
    02388a1db860ad44e488d6fb54c25f33d3a4d8775a6e046094e7984da2b431d9     56603470 edge_unit/edge_unit.gds

This hand-off is release 2.0's best routed layouts (r5a, r11b), not a
signed-off release.

Not run here
============

Metal density fill is left to the chip, as in release 1.2.
