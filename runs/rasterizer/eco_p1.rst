================================================================
rasterizer p1 to p7, the status patch on the routed 1.0 top
================================================================

Release 1.1 adds status bits 13:8 as an ECO on r9c, the routed 1.0 top
(``flow/eco/status_patch.tcl``, method in the specification, Release 1.1
patch). Runs p1 to p6 started from r9c's final database in a clean clone of
the release commit and ran the ECO stage alone (``do-6_1_fill`` to
``do-gds`` in a work folder of their own); p7 is ``make eco-layout`` in the
working build, which first rebuilt r9c's final stage from the committed
flow. p1 synthesized an early form of the RTL change, p2 to p7 the
committed ``eco/rtl.patch``. Every run used the 1.0 partition r4.

Runs
====

.. list-table::
   :header-rows: 1
   :widths: 8 46 46

   * - Run
     - Result
     - Cause and change
   * - p1
     - check_placement failed (DPL-0011) on two 1.0 tie cells inside the
       SRAM wrappers
     - the patch set the tie cells' placement padding for every conb_1;
       it now pads the new tie cells only
   * - p2
     - the final report stopped on the supply check (PSM-0069,
       ``wire10680/VPWR`` unconnected on met5), after STA-1652 on
       ``eco_tap_11``
     - the resizer in the ECO hook had no dont-use list and took a
       ``probec_p_8``, whose supply pin is on met5; a new net carried the
       name of its buffer, which a SPEF name map cannot tell apart. The
       patch now applies the flow's dont-use list, and names its nets
       ``patch_net_*`` and its cells ``patch_*``
   * - p3
     - round 1 left 6 slew violations (1.21 ns on the scan input of
       ``u_phy_feeder/in_flight``, a 2.5 mm chain hop carrying 5 diodes);
       round 2 stopped with RSZ-3006 on that net
     - repair ran with 10% margins, and the diodes that antenna repair put
       on new nets were held as 1.0 cells. Repair now uses the flow's
       margins (50% on slew, 30% on capacitance), and every cell that 1.0
       lacks counts as new
   * - p4
     - round 1 clean (setup +1.016 ns, hold +0.068 ns); sign-off subset:
       clock-pin slew at tt 327.99 ps on ``u_status_block/underrun``'s leaf
       (9 pins over 150 ps)
     - the new registers sat at the mean of their data neighbours, and the
       underrun register's nearest leaf lay far off. A new register now
       sits at the centroid of its module's 1.0 registers
   * - p5
     - clock-pin slew at tt 155.22 ps on a band sequencer leaf (15 pins)
       that the underrun register had joined
     - the nearest leaf was already near its limit. A new register now
       takes the leaf with the least slew at ss among those that clock a
       flop within 100 um
   * - p6
     - frozen, clocks (104.321 ps at tt, the 1.0 figure), electrical pass;
       128 cells added, 6 removed, 0 moved, 252 nets routed again
     - a net of over 20 pins placed no new cell, where the driver was
       meant to count; it now does
   * - p7
     - equal byte for byte to p6 (``6_1_fill.odb``); every check of
       sign-off and every own check passes
     - a second run with the register taps looked up through the register
       match (a review finding, see below) gave the same database again

p6 in the tool's lines::

    [INFO FLW-9616] patch: 7 new registers, 30 cells copied
    [INFO FLW-9617] patch: 6 cells removed: rasterizer_29 rasterizer_30 rasterizer_25 rasterizer_26 rasterizer_27 rasterizer_28
    [INFO FLW-9619] patch: 7 registers at the end of the chain on scan_out[10], after place7499
    [INFO FLW-9621] patch: 13 buffers beside 1.0 nets that new gates read from afar
    [INFO FLW-9403] eco: 18916 cells held, 90499 others
    [INFO FLW-9404] eco: 152 nets routed again
    [INFO FLW-9401] eco after round 1: slow worst setup slack 1.009 ns, worst hold slack 0.349 ns
    [INFO FLW-9401] eco after round 1: fast worst setup slack 3.876 ns, worst hold slack 0.068 ns
    [INFO FLW-9402] eco after round 1: 0 slew, 0 capacitance, 0 setup and 0 hold violations

The own checks ran once on p4 (``make eco-checks`` with the results folder
named on the command line): scan shift (chain 10 of 504 flops, 26,021 in
all) and the four-state reset passed. The workload simulation first failed
to compile, because Icarus has no ``inside`` and crashes on a queue sized in
an automatic task, both in the patched testbench; with those two lines
rewritten it passed on p4 (4160 of 4160 PHY words, status 13:8 checked in
7334 cycles, underrun rose once).

p7
==

``make eco-layout`` in the working build first ran the 1.0 top's final
stage from the committed flow. A stray second make, started by a check run
whose results folder was named on the command line while a make rule still
mapped the ECO's database to its stamp, ran the same final stage in the same
folder at the same time. The first of the two to finish wrote a
``6_1_fill.odb`` and ``6_final.odb`` equal byte for byte to r9c's; the
other, whose extraction files the first had overwritten, ended with
different figures and was discarded, and r9c's database was put back. That
rule is gone, so a check run no longer reaches the flow. The patch itself
then ran on r9c: 6 min for the patch stage on 8 threads (``Took 350 seconds:
source eco.tcl``), 2 min 12 s for the final report and 13 s for the GDS.

Sign-off, ``signoff run signoff/rasterizer_eco.toml --record -j 8``::

    PASS  frozen       7 of 7 items passed
    PASS  clocks       10 of 10 items passed
    PASS  goals        5 of 5 items passed
    PASS  levels       1 of 1 items passed
    PASS  drc          3 of 3 items passed, 1364 s
    SIGNOFF FAIL rasterizer_eco (not signed off): 28 passed; failed: gatesim, size, equiv; not applicable: rebuilt, faults, record

The three failures were errors: ``files.synth: there is no file
build/eco/synth/results/sky130hd/rasterizer/base/1_synth.v``, which the
stray make had copied to another folder. With the file in place, ``--record
--only size,equiv,gatesim`` passed all three. The faults run only with
``--release``: afterwards ``signoff run signoff/rasterizer_eco.toml
--release -j 8`` on p7 gave::

    PASS  faults       3 of 3 items passed, 1510 s
    PASS  record       17 of 17 items passed, 0 s
    SIGNOFF PASS rasterizer_eco: 33 passed; not applicable: rebuilt

The partition in the working build is an r4 database whose final stage ran
before the last change to the common ECO script (commit 45cc555, antenna
buffers and clock nets in the long-wire repair); ``signoff run
signoff/edge_unit.toml`` passed on it (29 checks). The release run's
partition is the one that a clean checkout builds. A ``make handoff`` started
afterwards found that partition final stage out of date against the
committed script and was stopped at its start, so the working build needs it
again; no hand-off of release 1.1 has been made.

``make eco-checks`` ran once more in its final form, the simulations and the
timing checks as two streams side by side, in 36 minutes on p7: every
own check passed again, with the same figures.

Figures (sign-off): cells added 128, removed 6, resized 0, moved 0, nets
rerouted 252; setup +1.009 ns (ss), hold +0.068 ns (ff); clock-pin slew at tt
104.32 ps; port-register skew in ``func`` 0.072, 0.079 and 0.061 ns at ss, tt
and ff. ``make eco-checks``: flat timing setup +0.415 ns and hold +0.068 ns,
flat clock insertion 5.813 ns and skew 0.654 ns (the top's flops 5.268 to
5.504 ns without derates, 0.236 ns), PHY hold +0.186 ns at ff, IR in ``func``
0.606% at the top, 0.118% at the PHY's pins and 0.692% summed, scan shift
through 12 chains (chain 10 of 504 flops), the four-state reset and the
workload simulation (4160 of 4160 PHY words, status 13:8 checked in 7334
cycles) pass.

Timing views
============

Written from p7 with ``make eco-rasterizer-abstract`` and compared with flat
timing by ``make eco-top-views``. With the partition's flow views, the
slowest clock tree path came out 0.023 ns below the latest flat sink at ss
(``top_view_slow_rise_max_clock_ns -0.023``), because those views carry no
slew on the partition's clock pin (3.119 ns of internal latency against
3.143 ns in flat timing). The view session now reads partition views written
again by the same script with that slew (3.147 ns)::

    FIGURE top_view_flat_slow_rise_clock_ns 5.268 5.536
    FIGURE top_view_slow_rise_min_clock_ns 0.001
    FIGURE top_view_slow_rise_max_clock_ns 0.005
    FIGURE top_view_slow_setup_ns -0.001 (s_data[59] rise)
    FIGURE top_view_slow_output_max_ns -0.010 (status[6] fall)
    PASS top view slow

Typical and fast match within 0.003 ns. The view's earliest path lies
0.001 ns above the earliest flat sink at ss, within the figures' rounding.

Review
======

A review of the change worked cases through the documents, the RTL patch,
the ECO script and the configuration. It confirmed the cycle numbers and the
register match on the real netlists, and found four faults, none in the
function: ``underrun`` was described as the PHY idling, though the feeder
cannot see the PHY's buffer (the documents now say what the bit reports);
about 100 1.0 nets beside the patch were laid again by the detailed router
with their pins unchanged (now stated, and the goal's reason counts them);
the rule that reads a 1.0 register's input net looked the register up by its
patched name, which for numbered registers names another bit (now through
the register match, and numbered output nets no longer match); and the
documents named the nearest clock leaf where the script takes the least
slew. The design review table lists them.

