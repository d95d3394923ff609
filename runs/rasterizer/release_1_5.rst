===============
Release 1.5 run
===============

Release 1.5 reports a record whose band unwraps past band 65535 as late
(specification, Band and stripe sequencing). Release 1.4's ingest summed
``last_band`` and the record's band step in 16 bits and compared the wrapped
sum with the band count, so behind a band marker for band 65,530 in a
10-band stripe a record whose band unwraps to 65,540 was filed into band 4.
The sum is now 17 bits wide, and so are the two other band sums that are
compared (``current_band + 2`` against the band count in ``band_sequencer``,
``current_band + 1`` against a marker's band in ``active_edge_table``), where
no wrong result was possible. Release 1.4's mask bit 13 is taken into the
RTL, model and cases, so both levels are laid out anew: the partition r7,
whose RTL and flow are unchanged, and the top r15.

The case
========

The ``marker`` case ends with a status clear of ``late`` and a 10-band
stripe holding the input above. On release 1.4's RTL (its patched copy with
the three band sums as they were) the ``marker`` run failed::

    BENCH ERROR 331496.6 ns [marker] PHY word 24324 (band 304 row 0 word 4): expected 00000000, got 7bc00000
    BENCH ERROR 339443.6 ns [marker] 16 of 24800 PHY words wrong or extra
    BENCH ERROR 339443.6 ns [marker] status[13:0] reads 0080, expected 0084 (bits 1fff known)
    BENCH ERROR 339443.6 ns [marker] irq reads 0, expected 1
    BENCH FAIL 9 errors

Band 304 of the case is band 4 of the 10-band stripe, whose row 0 carried
the record's coverage from pixel 30 on. On the mended RTL every run passed
(``make test`` at e16763c: ``lock``, ``design``, ``bench`` 15 of 15,
``coverage``, ``mutants`` 27 of 30 and 20 of 20, the bench with its
assertions and the proof). The same fault in a stripe of 65,535 bands, a
record two or more bands past band 65,534, is not in the bench: its bands
would take over five million cycles, and a case cut by reset does not
compare the status.

First record run at e16763c
===========================

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of e16763c,
with every flow step on 8 threads, started at 08:44 UTC. The partition
passed with release 1.3's figures (r7)::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record

The top r15 failed one sign-off check and the flat clock check::

    FAIL  clocks       8 of 10 items passed, 475 s
            fail slew/func/tt_025C_1v80: 183.16 ps (at most 150), u_row_buffer/input_data[19]$_DFF_PN0_/CLK; 1 of 2040 pins over
    SIGNOFF FAIL rasterizer (not signed off): 29 passed; failed: clocks; not applicable: frozen, rebuilt, faults, record
    FAIL flat clock func slow: skew 0.794 ns over 0.70

Setup +1.480 ns, hold +0.055 ns, cell area 192,460 um2, ``power_mw``
300.56 mW, 12,166 synthesized cells. The flat clock check read insertion
5.743 ns and the top's flops spread 0.405 ns without derates (5.064 to
5.469 ns), between the feeder's ``phy_data`` flops on the east rib's leaf 28
and the bucket's ``read_data`` flops behind three balance cells.

The routed balance of the final stage caused both::

    [INFO FLW-9502] clock eco as routed: flops 3.902 to 5.320 ns, ..., groups 3.903 to 5.320
    [INFO FLW-9503] clock eco: 266 of 274 groups padded towards 5.320 ns with 619 cells, expected 5.170 to 5.370 ns
    [INFO FLW-9502] clock eco as balanced: flops 5.065 to 5.644 ns, ..., groups 5.065 to 5.643
    [INFO FLW-9502] clock eco trimmed: flops 5.065 to 5.460 ns, ..., groups 5.065 to 5.460

``clkbuf_2_1__f_clk_rib_east`` drives seven leaf buffers and, directly, the
flop ``input_data[19]``. The balance moved that flop to a ``clkbuf_16`` copy
of the driver placed at the driver, 514 um west of the flop, which gave the
slew miss. Taking the flop off the shared net also made the net lighter, and
the leaves under it, which the balance had left alone at 5.17 to 5.32 ns,
came out 0.17 ns earlier (leaf 28 at 5.240 ns as routed, 5.065 ns as
balanced). The padded groups came out up to 0.31 ns later than expected, as
in earlier layouts, and the trim round, which resizes one stage of a group,
brought the latest back to 5.460 ns but could not make an early group later.

The fix at 19f70f2 places a copy of a driver that also drives other clock
cells at the centroid of its group's sinks, and lets the trim round pad
again each group that is still early after its trim.

The fix on r15's routed database (r15a)
=======================================

The final stage was run again with the fix on r15's routed database, in a
working build at 19f70f2 (r15a, the layout that a clean build of that commit
makes)::

    [INFO FLW-9503] clock eco: 266 of 274 groups padded towards 5.320 ns with 619 cells, expected 5.170 to 5.370 ns
    [INFO FLW-9502] clock eco as balanced: flops 5.148 to 5.545 ns, ..., groups 5.149 to 5.544
    [INFO FLW-9502] clock eco trimmed: flops 5.206 to 5.464 ns, ..., groups 5.206 to 5.463
    [INFO FLW-9510] clock eco: 80 of 274 groups trimmed and 14 padded towards 5.320 ns
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 0 hold violations

``make flat-clock`` and ``signoff run --only clocks`` on r15a::

    FIGURE flat_clock_insertion_ns 5.737
    FIGURE flat_clock_skew_ns 0.644
    FIGURE flat_clock_skew_without_derates_ns 0.248
    PASS flat clock func slow
    PASS  clocks       10 of 10 items passed, 171 s

.. list-table::
   :header-rows: 1

   * - Figure
     - r15
     - r15a
   * - top's flops without derates (flat clock check)
     - 5.064 to 5.469 ns (0.405 ns)
     - 5.216 to 5.464 ns (0.248 ns, share 0.25 ns)
   * - flat clock skew, ss with OCV (limit 0.7 ns, goal 0.66 ns)
     - 0.794 ns
     - 0.644 ns
   * - flat clock insertion (limit 6.0 ns, goal 5.85 ns)
     - 5.743 ns
     - 5.737 ns
   * - worst clock pin slew at tt (limit 150 ps)
     - 183.16 ps
     - under 150 ps (``clocks`` passed)
   * - final stage's last round, slow setup and fast hold
     - +1.507 ns, +0.054 ns
     - +1.511 ns, +0.052 ns

The same working build then ran the top's whole sign-off (``make
signoff-rasterizer`` on 4 threads) and every own check (``make checks``) on
r15a. Sign-off passed 28 checks (``clocks`` 10 of 10, ``drc``, ``routing``,
``antenna``, ``slack``, ``electrical``, ``equiv``, ``gatesim`` 24 of 24 among
them) and failed three, each for want of the partition's sign-off, which
that build did not run::

    ERROR lvs          11 of 12 items passed, 847 s
    FAIL  levels       0 of 1 items passed, 0 s
    FAIL  record       15 of 17 items passed, 0 s
            fail power_mw: 169.64, recorded as 300.45 (within 6.01)
            fail wire_length_um: 1.5391e+06, recorded as 1.4779e+06 (within 2.96e+04)

``lvs`` compared the top (903,139 instances, 20,330 nets, 121 ports, no
open or short) and failed only the item that asks for the partition's signed
off layout, ``levels`` found no partition report, and ``power_mw`` leaves out
the four partitions (4 x 32.74 mW) without it. ``record`` compares with
release 1.4's recorded figures, which a record run writes again. Setup
+1.459 ns, hold +0.052 ns, cell area 192,522 um2.

Every own check passed: scan shift through all 12 chains,
the four-state reset, the gate-level workload (issue rate 99.4%), flat
timing at both corners and modes (setup +0.999 ns at ss in ``func``, hold
+0.052 ns at ff), the flat clock check above, the PHY window (hold +0.095 ns
at ff), the starting utilization (50.39%, 43.99%), the top's views against
flat timing, and the ``func`` IR runs (top and PHY summed 0.707%, each
partition 0.088%) and the ``shift`` IR runs (top and PHY summed 0.457%,
partition 0.041%)::

    checks: every own check passed

These runs are not a release run: release 1.5 is signed off only by a clean
``make signoff SIGNOFF_FLAGS=--record`` of the fixed flow. One was started
in a clean clone of 19f70f2 at 11:46 UTC and had reached the top's final
stage when the session that ran it ended, so it has no result.

Record run at 8b1f5a8
=====================

One ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of 8b1f5a8
(the flow of 19f70f2), with every flow step on 8 threads, started at
14:37 UTC and ended after 3 h 32 min 46 s (the last half hour beside the
release runs below). It built the partition r7 again with
release 1.3's figures and the top with the same figures as r15a (21,254
placed cells, 192,522 um2, 1,539,143 um of wire, 135,943 vias), so its top
is r15a. The final stage's clock balance logged the lines that r15a did::

    [INFO FLW-9510] clock eco: 80 of 274 groups trimmed and 14 padded towards 5.320 ns
    [INFO FLW-9402] eco after round 3: 0 slew, 0 capacitance, 0 setup and 0 hold violations

Both levels passed, with every own check::

    SIGNOFF PASS edge_unit: 28 passed; not applicable: frozen, macros, rebuilt, levels, faults, record
    PASS  clocks       10 of 10 items passed, 398 s
            slew/func/tt_025C_1v80: 106.84 ps (at most 150), u_row_buffer/g_capture[3].data[8]$_DFF_PN0_/CLK; 0 of 2040 pins over
    SIGNOFF PASS rasterizer: 30 passed; not applicable: frozen, rebuilt, faults, record
    FIGURE flat_clock_insertion_ns 5.737
    FIGURE flat_clock_skew_ns 0.644
    FIGURE flat_clock_skew_without_derates_ns 0.248
    checks: every own check passed

The record was committed as 68e173a (``runs/signoff.csv``: the top's setup
+1.459 ns, hold +0.052 ns, cell area 192,522 um2, ``power_mw`` 300.60 mW,
12,166 synthesized cells; the partition's figures unchanged), with the
release 1.5 row taken off ``tb/pending``.

The final stage's own detailed route ends with 190 violations by its count
(``6_eco_drc.rpt``: 166 shorts and 24 spacing errors on met3, such as
``clknet_0_u_active_edge_table/capture_clk`` against
``u_active_edge_table/net7934``), as in r15 and the working build's r15a,
while the sign-off ``drc``, ``routing`` and ``lvs`` checks pass on the GDS.
The cause was not looked into.

Release runs
============

At 68e173a, in the record run's build, ``signoff run --release`` passed the
partition (``-j 4``, 787 s, into a folder of its own) and the top (``-j 6``,
4,284 s, into another, with its five faults planted)::

    SIGNOFF PASS edge_unit: 30 passed; not applicable: frozen, macros, rebuilt, levels
    SIGNOFF PASS rasterizer: 32 passed; not applicable: frozen, rebuilt

``make handoff`` there then wrote release 1.5's hand-off in 4 min 27 s, 46
files under ``build/handoff`` (the top's GDS with sha256 ``5fa0ae00c321``,
the partition's ``31e28a38f324``) and a MANIFEST whose first line is
``commit 68e173ae3810a19a5ed72705986de5448f897d32`` (no modified file); its
flat timing passed at every mode and corner.


``.ci/run`` on a clean clone of 68e173a with an empty home folder passed in
1,073 s.
