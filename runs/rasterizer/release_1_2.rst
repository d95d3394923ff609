===================
Release 1.2 run
===================

Release 1.2 was built and signed off by one ``make signoff
SIGNOFF_FLAGS=--record`` in a clean clone of commit c37cdec, with an empty
build folder and the locked limits beside the clone. The run started at
23:54:24 UTC and ended at 01:57:08 UTC, 2 h 2 min 44 s of wall time (7,364 s),
with every flow step on 8 threads and the partition's sign-off on 4. It ended
with::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    checks: every own check passed
    signoff: every level and every own check passed

The top's record run rewrote its rows of ``runs/signoff.csv`` (setup
+1.149 ns, hold +0.045 ns, power 295.458 mW, cell area 179,420 um2), and the
partition's rows came out unchanged. The clone's record was committed there
as a291f98, which changes nothing else, and the release runs and the hand-off
below were made at a291f98 in the same clone.

.. list-table::
   :header-rows: 1

   * - Step
     - Start (UTC)
     - End (UTC)
     - Beside it
   * - partition flow and views (r4)
     - 23:54:24
     - about 00:36
     -
   * - top flow (r10c)
     - 00:36:18
     - 01:30:03
     - partition sign-off
   * - top's sign-off
     - 01:30:03
     - about 01:52
     - own checks in two streams, to 01:57:08

The top's ``6_final.odb`` has the MD5 sum of the working build's r10c
(39a86e9c...), so the layout that the run records describe is the one
signed off here. The partition's final DEF and netlist equal the working
build's r4, while its databases differ from global routing on (``5_1_grt.odb``
onwards) and its GDS in 1,336 bytes of 56,685,320. The DEF holds every
placement and wire, so the difference lies in data that the DEF does not
hold, such as the routing guides; it was not traced further. The partition
passed its own sign-off again in this run.

An earlier clean clone, of 002094b, was stopped during the top's flow once
the working build's sign-off of r10b had failed on one SRAM pin's
capacitance (run record *rasterizer r10, the 1.2 top from RTL*).

Own checks
==========

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - flat timing, ss and ff, both modes
     - setup +0.415 ns (``func``, ss), hold +0.045 ns (ff), no unconstrained
       endpoint
   * - flat clock, ss with OCV
     - insertion 5.781 ns, skew 0.606 ns (limits 6.0 and 0.7 ns), 0.216 ns
       without derates
   * - spread without derates
     - top's flops 0.185 ns (0.25 ns share), partition 0.182 ns (0.2 ns)
   * - PHY window
     - hold +0.201 ns at ff
   * - IR, ``func``
     - top 0.617%, PHY pins 0.118%, partition 0.084%, summed 0.690%
       (worst rail)
   * - IR, ``shift``
     - top 0.410%, PHY pins 0.107%, partition 0.042%, summed 0.452%
   * - scan shift
     - 12 chains pass, top chains 499, 499, 499 and 496 flops
   * - four-state reset, workload
     - pass; 4160 of 4160 PHY words
   * - top views against flat, three corners
     - pass
   * - utilization
     - partition 50.39%, top 44.00%

Release runs
============

On the same build, at a291f98, after the record run, the partition's first
and the top's once the partition's had passed::

    make signoff-edge_unit SIGNOFF_FLAGS=--release SIGNOFF_FULL_J=4
    SIGNOFF PASS edge_unit: 30 passed; not applicable: frozen, macros, rebuilt, levels
    (7 min 44 s)

    make signoff-rasterizer SIGNOFF_FLAGS=--release SIGNOFF_FULL_J=8
    PASS  faults       5 of 5 items passed, 807 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rasterizer: 32 passed; not applicable: frozen, rebuilt
    (29 min 34 s)

Hand-off
========

``make handoff`` in the same clone took 2 min 12 s and wrote 46 files with
the MANIFEST, whose first line names the release commit with a clean tree::

    commit a291f98966237e9bbfd798f2ef404af699bbb4ad
    9f78734354c14738b1f86789716d0ead426d7a9baccc0211dd7d68e9b41f1e44    174338638 rasterizer/rasterizer.gds
    89b1467b56fa1204dc510784324a13702a4f4e31235ba82a625d3266f557336a     56685320 edge_unit/edge_unit.gds

The hand-off's documents are those of a291f98, so its integration notes
still describe release 1.1's layouts; the notes that describe release 1.2
follow in the next commit and change no layout input.

Not run here
============

Metal density fill is left to the chip. The clock port drives a chain of six
``buf_16`` repair buffers that ends on a net without a load, in release 1.1's
p7 as well. It loads ``clk`` (39.4 fF at the pin in r10c's slow view,
29.5 fF in p7's), drew 0.27 mW in release 1.1's sign-off power, and is to be
removed in release 2.0.
