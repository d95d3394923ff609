==============================================================
rasterizer r9, leaf clusters, a routed trim and PHY hold cells
==============================================================

r9 is r8's routed database (commit 999181b's flow up to detailed routing,
on partition r4) with a new final stage: the routed-database clock ECO of
``flow/rasterizer/clock_eco.tcl`` changed three ways. Every stage ran on 8
threads. The detailed-routed database of a clean clone at commit eead49a
was identical byte for byte to the one these runs started from.

Changes since r8e
=================

.. list-table::
   :header-rows: 1

   * - Change
     - Reason
   * - a leaf buffer whose loads spread over more than 150 um, or lie more
       than 150 um from it, gives way to one copy of itself at the centroid
       of each cluster of its loads (at most 150 um in x and in y), on its
       own input net; clock pins over 0.20 ns at ss are mended (was 0.25)
     - r8e's added buffer at the far loads' centroid kept a 600 um leaf
       wire (1.7 kOhm, 0.21 pF on one net), left 337.43 ps at tt, and added
       a stage that raised the balance's target by 0.21 ns
   * - a delay cell (``dlygate4sd3_1``) beside each PHY ``data`` and
       ``valid`` pin that the resizer's estimate leaves under 0.15 ns of
       hold slack
     - r8e's estimate showed +0.052 ns where the routed extraction gave
       -0.021 ns at ``data[16]``
   * - (r9b) in the round after the balance, each group off its target as
       routed by more than 0.05 ns gets one stage resized: its driver, where
       it clocks only the group's sinks (kept within 0.20 ns of slew at ss),
       or a stage of its delay chain; a group whose need is smaller than a
       copy's delay is trimmed the same way in the balance itself
     - r9a's delay chains came out up to 0.25 ns later as routed than the
       estimate that set them, since their new nets had no wire (a
       ``clkdlybuf4s25_1`` stage took 0.67 ns driving the copy's clkbuf_16
       as routed); the top's flops spread 0.415 ns without derates

r9a
===

Commit 29ac37d. Three ECO rounds: clock nets mended (11 leaf buffers of the
row buffer's and the bucket's gated nets gave way to 2 or 3 copies each),
then the balance, then repair::

    [INFO FLW-9509] clock eco: clkbuf_2_2__f_u_row_buffer\/capture_clk\[0\] gives way to 3 copies at the centroids of its 7 loads
    [INFO FLW-9502] clock eco as routed: flops 4.419 to 5.294 ns, flop groups 4.420 to 5.294, SRAM pins 4.492 to 5.189, partitions 5.415 5.415 5.416 5.413, PHY registers 4.122, groups 4.122 to 5.416
    [INFO FLW-9503] clock eco: 253 of 259 groups padded towards 5.416 ns with 526 cells, expected 5.259 to 5.466 ns
    [INFO FLW-9413] eco: 6 delay cells at pins under 0.15 ns of hold slack
    [INFO FLW-9401] eco after round 3: slow worst setup slack 0.888 ns, worst hold slack 0.300 ns
    [INFO FLW-9401] eco after round 3: fast worst setup slack 3.889 ns, worst hold slack 0.043 ns
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 0 hold violations

The balance's target stayed at the partitions' 5.416 ns (r8e: 5.627 ns).
``signoff run signoff/rasterizer.toml --only antenna,clocks,slack,electrical``::

    PASS  antenna      1 of 1 items passed, 99 s
    PASS  electrical   19 of 19 items passed, 105 s
    PASS  slack        48 of 48 items passed, 105 s
    PASS  clocks       10 of 10 items passed, 128 s
    figures: period_ns=13.333 setup_slack_ns=0.888 hold_slack_ns=0.04313

Clock-pin slew at tt 102.82 ps (r8e: 337.43 ps), port skew 0.191 ns at ss.
``make flat`` on r9a and partition r4: flat timing passes in both modes at ss
and ff with no unconstrained endpoint (setup +0.415 ns, hold +0.043 ns, PHY
hold +0.179 ns at ff in shift); insertion 5.939 ns with OCV; skew
**0.805 ns** with OCV (0.415 ns without derates), between a flop of the
table's captured word (late, its delay chain) and a row buffer input flop
(early, a leaf buffer that also clocks gates and so was left unpadded).

r9b
===

r9a's flow with the trim (the round after the balance resizes one stage of
each group off its target). Three ECO rounds::

    [INFO FLW-9503] clock eco: 254 of 259 groups padded towards 5.416 ns with 527 cells, expected 5.259 to 5.466 ns
    [INFO FLW-9502] clock eco as balanced: flops 5.242 to 5.667 ns, flop groups 5.242 to 5.666, SRAM pins 5.301 to 5.494, partitions 5.417 5.417 5.423 5.420, PHY registers 5.503, groups 5.242 to 5.666
    [INFO FLW-9502] clock eco trimmed: flops 5.242 to 5.485 ns, flop groups 5.242 to 5.484, SRAM pins 5.319 to 5.462, partitions 5.417 5.417 5.423 5.420, PHY registers 5.421, groups 5.242 to 5.484
    [INFO FLW-9510] clock eco: 81 of 259 groups trimmed towards 5.416 ns
    [INFO FLW-9401] eco after round 3: slow worst setup slack 1.045 ns, worst hold slack 0.346 ns
    [INFO FLW-9401] eco after round 3: fast worst setup slack 3.889 ns, worst hold slack 0.066 ns
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 0 hold violations

``make flat`` on r9b and partition r4 (flat timing passes in both modes at ss
and ff with no unconstrained endpoint):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r8b
     - r9a
     - r9b
   * - insertion, ss with OCV
     - 6.0 ns
     - 5.962 ns
     - 5.939 ns
     - 5.814 ns
   * - skew with OCV, common path removed
     - 0.7 ns
     - 0.872 ns
     - 0.805 ns
     - 0.682 ns
   * - skew without derates
     -
     - 0.503 ns
     - 0.415 ns
     - 0.297 ns
   * - top flops, spread without derates
     - 0.25 ns
     - 0.503 ns
     - 0.415 ns
     - 0.245 ns
   * - partition flops, spread without derates
     - 0.2 ns
     - 0.182 ns
     - 0.182 ns
     - 0.182 ns

The worst pair of r9b's skew is a partition flop (late) against a row buffer
input flop (early) whose leaf buffer also clocks two clock gates, so the
balance neither copies it (a copy adds more than its 0.157 ns need) nor
resizes it (which would move the gated branches too).

Sign-off subset on r9b::

    PASS  antenna      1 of 1 items passed, 72 s
    PASS  slack        48 of 48 items passed, 119 s
    PASS  electrical   19 of 19 items passed, 119 s
    FAIL  clocks       8 of 10 items passed, 144 s
            fail slew/func/tt_025C_1v80: 154.24 ps (at most 150), u_row_buffer/g_capture[1].data[0]$_DFF_PN0_/CLK; 7 of 1986 pins over
    figures: period_ns=13.333 setup_slack_ns=1.0454 hold_slack_ns=0.066454

The seven pins are on ``clock_split_16``, which the trim took from
clkbuf_16 to clkbuf_4 at an estimated 0.20 ns of slew at ss; routed again,
the net read 0.242 ns at ss. The trim's limit on a resized driver is now
0.16 ns at ss (r9c).

r9c, the clean run
==================

A clean clone of commit eead49a built the partition (its final stage, its
views) and the top through detailed routing on 8 threads; its top routed
database was identical byte for byte to the one that r9a and r9b started
from. The clone was then fast-forwarded to commit 7409241, which changed
only the final stage's clock ECO, the sign-off make file and this record,
and ``make signoff SIGNOFF_FLAGS="--release --record"`` ran there: the top's
final stage (r9c, the trim with the 0.16 ns driver limit), both sign-off
runs and every own check. The two sign-off runs stopped at once with
``SIGNOFF ERROR: CI and releases compare figures with the record; write it
in a run of your own`` (the flags cannot be given together), so they were
run again by hand on the same build, first with ``--record`` and then with
``--release``. Every own check passed.

::

    [INFO FLW-9502] clock eco as balanced: flops 5.241 to 5.657 ns, flop groups 5.242 to 5.656, SRAM pins 5.301 to 5.493, partitions 5.416 5.416 5.423 5.420, PHY registers 5.502, groups 5.242 to 5.656
    [INFO FLW-9502] clock eco trimmed: flops 5.241 to 5.496 ns, flop groups 5.242 to 5.495, SRAM pins 5.319 to 5.455, partitions 5.416 5.416 5.423 5.420, PHY registers 5.404, groups 5.242 to 5.495
    [INFO FLW-9510] clock eco: 80 of 259 groups trimmed towards 5.416 ns
    [INFO FLW-9401] eco after round 3: slow worst setup slack 1.041 ns, worst hold slack 0.349 ns
    [INFO FLW-9401] eco after round 3: fast worst setup slack 3.889 ns, worst hold slack 0.068 ns
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 0 hold violations

``signoff run signoff/edge_unit.toml --record``::

    SIGNOFF PASS edge_unit: 27 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults, record

It wrote the same figures as r4's record. ``signoff run
signoff/rasterizer.toml --record``::

    PASS  clocks       10 of 10 items passed, 269 s
    PASS  slack        48 of 48 items passed, 184 s
    PASS  antenna      1 of 1 items passed, 65 s
    PASS  drc          3 of 3 items passed, 1225 s
    PASS  lvs          11 of 11 items passed, 580 s
    figures: bench_cycles=7352 bench_issue_rate_pct=99.4 synth_cells=12278 die_area_um2=1.2119e+07 core_area_um2=1.1968e+07 cell_area_um2=1.7854e+05 wire_length_um=1.4665e+06 power_mw=295.41 period_ns=13.333 setup_slack_ns=1.0409 hold_slack_ns=0.068144 timed_endpoints=13383 exceptions=10 excepted_endpoints=8 max_delays_ns=5
    SIGNOFF PASS rasterizer: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Clock-pin slew at tt 104.32 ps (at most 150), port skew 0.066 ns at ss, 0.114
ns at tt and 0.081 ns at ff. The lock check is not applicable in the clone,
which has no copy of the specification's locked limits beside it; in the
working checkout ``signoff lock`` compares them.

``make flat-clock`` (ss, with OCV unless stated):

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - r9c
   * - largest insertion (flops and the PHY pin)
     - 6.0 ns
     - 5.813 ns (5.537 ns without derates)
   * - skew, the PHY at its pin plus 0.9 ns, common path removed
     - 0.7 ns
     - 0.681 ns (0.297 ns without derates)
   * - top flops, spread without derates
     - 0.25 ns share
     - 0.252 ns
   * - partition flops, spread without derates
     - 0.2 ns share
     - 0.182 ns
   * - partition view against the flat run
     - 0.1 ns
     - 0.024 ns

``make flat-timing``: every mode and corner passes with no unconstrained
endpoint; setup +0.415 ns (``func``, ss), hold +0.068 ns (ff), PHY hold
+0.183 ns at ff in both modes.

``make handoff`` in the same clone, after those runs, wrote the top's views
at each corner, the typical-corner parasitics and the flat timing again, and
collected 46 files under ``build/handoff``. Its ``MANIFEST`` names commit
7409241 with a modified working tree: the ``--record`` run had rewritten
``runs/signoff.csv`` and ``make rasterizer-final-image`` the picture.

Release runs on the same build, after the record runs::

    signoff run signoff/edge_unit.toml --release
    PASS  faults       2 of 2 items passed, 184 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS edge_unit: 29 passed; not applicable: lock, frozen, macros, rebuilt, levels

    signoff run signoff/rasterizer.toml --release
    PASS  drc          3 of 3 items passed, 1308 s
    PASS  faults       4 of 4 items passed, 178 s
    SIGNOFF PASS rasterizer: 31 passed; not applicable: lock, frozen, rebuilt

Once the release commit 1b498ec was pulled into the same clone (layouts up
to date, no stage rerun), a plain ``make signoff`` ran to the end::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: lock, frozen, macros, rebuilt, levels, faults
    SIGNOFF PASS rasterizer: 30 passed; not applicable: lock, frozen, rebuilt, faults
    signoff: every level and every own check passed
