=============
Design review
=============

The plan was reviewed against the requirements alone, by working concrete
cases through it, before the RTL was written. Testbench runs are named by
their plusargs (``+test=NAME``) and run by ``signoff run
signoff/rasterizer.toml --only bench``.

Findings on the plan
====================

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A stripe end held with ``s_ready`` low until the stripe drains never
       lets the last bands close, because a band closes only when a later
       record or the stripe end arrives. A status clear or dose write inside
       a stripe stops the stream the same way.
     - serious
     - Stripe end, band markers, status clear and interrupt mask are accepted
       at once, and the stripe end enters the bucket as a marker. Only stripe
       start, dose and threshold packets are held. A dose or threshold packet
       inside a stripe is discarded and reported.
     - ``+test=packets``, with every packet kind at the start, middle and end
       of a stripe, and a stripe whose last record is in band 100 of 500.
       The assertion ``dropped_config_not_ready`` holds that the table never
       takes a discarded packet (the specification, Test plan).
   * - R2
     - Finishing eight pixels a cycle makes 40 bits a cycle into a 32-bit
       ``gray_data``, so a run of empty bands every 16 cycles falls four
       words behind per band.
     - serious
     - The row finish runs two pixels a cycle (64 cycles a row), and band
       ends are at least 72 cycles apart.
     - ``+test=bands``, with empty and one-edge bands back to back from an
       empty row buffer
   * - R3
     - An edge crossing all 128 pixels needs 22 passes at six lanes, and a
       4-bit pass count wraps at 16.
     - serious
     - ``bc_pass[4:0]``.
     - ``+test=wide`` (full-width edge), and the full-width edge simulated
       with ``LANES`` at 6 and 10 (``make lanes-sim``)
   * - R4
     - A segment 1/16 row tall across the sub-stripe has a slope of 2048
       pixels a row, which signed 8.8 cannot hold.
     - serious
     - The record's slope is 21 bits with 8 fraction bits (plus or minus
       4096 pixels a row) and the fields are reallocated within 64 bits.
     - ``+test=wide``, with an edge 1/16 row tall spanning 64 pixels and one
       at the largest slope
   * - R5
     - A record at row 100 followed by one at row 2200 reads as 52 rows ahead
       when y is taken modulo 1024 rows.
     - serious
     - A band marker with the absolute band number precedes any record 256
       or more bands after the previous one, and a marker behind the current
       band is discarded and reported.
     - ``+test=marker``, with a stripe longer than 1024 rows and a wider
       empty stretch, a record in band 16,384 behind a band marker, and a
       record whose band unwraps past 65,535 behind a band marker at or
       above the band count, which must be reported late
   * - R6
     - Words already read when ``ready`` falls reach the PHY with ``ready``
       low. Read as valid and ready they would be lost.
     - serious
     - The PHY takes every word with ``valid`` high, ``ready`` is a stop
       request with six words of space, and at most five words follow its
       fall. The PHY model reports an overflow.
     - ``+test=ready``, which lowers ``ready`` at every offset within a band
       and counts the words after each fall
   * - R7
     - An edge crossing N pixels writes N + 1 deltas, so with eight lanes an
       eight-pixel edge needs two passes or loses its last write.
     - serious
     - A remainder adder writes ``dir`` x dose x height less the lane areas
       into the pixel after the last one crossed.
     - ``+test=vertical``, with vertical edges, edges crossing exactly
       ``LANES`` pixels every cycle and closed figures with no residue
   * - R8
     - Two banks of 20-bit deltas and eight-pixel quantization leave no room
       for the lanes within 16,000 cells.
     - serious
     - 13-bit wrapping deltas and the two-pixel finish with 62 comparators.
     - The first synthesis, cells counted by module at 6, 8 and 10 lanes
       (run record *edge_unit synthesis, cells by module*). The partition
       still holds 46,724 cells at eight lanes, so the planned size is
       corrected.
   * - R9
     - A PHY branch 0.9 ns early at ss is only about 0.35 ns early at ff, so
       the PHY's registers clock after the flops' mean and ``data`` and
       ``valid`` miss hold.
     - moderate
     - Hold delay at the PHY pins, and the window at both corners in the
       Rasterizer interface (Serializer PHY, Timing window).
     - Sign-off slack at the PHY pins at ff in both modes (after routing)
   * - R10
     - OCV on about 2.4 ns of unshared clock path and a gated partition tree
       use most of the 0.7 ns skew limit.
     - moderate
     - Skew is split as 0.2 ns in the partition, 0.25 ns of balance at the
       top and 0.25 ns of OCV, with branches leaving the trunk late.
     - The project's flat skew script at ss with OCV (after routing)
   * - R11
     - The table SRAMs cannot face both ports towards the merge.
     - moderate
     - The read port faces the merge and the write port routes around the
       macro with about 5 ns of slack.
     - Placed timing of the table write path, +9.993 ns at ss (run record
       *rasterizer placement, run r1*)
   * - R12
     - Band k has no survivors and one new edge that continues. Its advanced
       entry is written to entry 0 of the new half while band k + 1 already
       reads entry 0, so the edge drops out of band k + 1.
     - serious
     - Survivor reads of the new half stay behind the entries written at
       least one cycle earlier, or the written entry is forwarded, at a cost
       of at most two bubbles, and no table address is read and written in
       one cycle (assertion).
     - ``+test=survivors``, with alternating one-edge bands whose edges
       continue, and bands that leave one and two survivors

Second review
=============

Later changes to the architecture were reviewed the same way.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - One hardened netlist serves all four rows, so a row number held as a
       parameter would give every instance the coverage of the same row.
     - serious
     - ``edge_unit`` has a static input ``row[1:0]`` that the top ties to 0
       to 3, and the partition is timed with that port free.
     - Every bench run compares all four rows at the PHY, and an edge that
       covers a single row of its band is in ``+test=random``
   * - S2
     - A shallow edge that starts 3 15/16 rows into a band and survives with
       1/16 row left has x = 4096 pixels at the old offset after a four-row
       advance, which a 60-bit entry cannot hold, and the intercept at the
       next band's top is clipped to 0 instead of 64.
     - serious
     - The reference row moves to the next band's top at every advance, so
       ``x_ref`` stays within the edge's own x range, the field is 21 bits
       modulo 512 pixels, and intercepts are evaluated only inside the
       edge's height before clipping.
     - ``+test=wide``, which holds that edge with the model's intercept
       of 64
   * - S3
     - An asynchronous reset assertion changes the PHY's ``valid`` and
       ``data`` at any time, possibly inside its setup and hold window, and
       the PHY has no reset of its own.
     - serious
     - In ``func`` the assertion is synchronized as well as the release, the
       flops that drive the PHY have no reset, and ``valid`` is loaded low
       through its D input from the feeder's reset state, one edge after the
       synchronized reset.
     - ``+test=reset`` (reset in mid-traffic, ``valid`` low from the third
       edge of the reset), recovery and removal, and the reset crossing at
       sign-off

Findings on release 1.1
=======================

The status patch (interface document, Band count and underrun; specification,
Late changes) was reviewed after it was built, by working concrete cases
through the documents, the RTL patch, the ECO script and its sign-off
configuration, with the p7 layout. Finding E5 comes from the analysis of the
patched bench's surviving mutants.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - A 12-cycle stall of the PHY's ``ready`` inside a band leaves about 4
       words in the PHY's buffer. A 4-cycle gap at the next band boundary
       then sets ``underrun`` for 4 cycles while the lanes never idle, so
       the documented meaning, that the PHY idles, is false.
     - medium
     - The documents say what the bit reports: cycles in which the PHY is
       ready and the feeder has no word. The feeder cannot see the PHY's
       buffer, so no logic changes.
     - ``+test=underrun``, which checks the bit against that rule in every
       cycle
   * - E2
     - Of the 252 nets routed again in p7, about 100 are 1.0 nets with
       unchanged pins that the detailed router laid again beside the
       patch, two clock leaves among them. ``[frozen]`` checks the clock
       tree's cells and sinks, not its wires.
     - low
     - The specification and the goal's reason say so; the timing checks
       guard those wires.
     - sign-off clocks and slack, ``make flat-clock`` (release 1.1 on p7)
   * - E3
     - A cone net that feeds a numbered 1.0 register (``u_stream_ingest``'s
       ``_2412_`` in the patched netlist is ``_2420_`` in 1.0) would be
       wired to the input of another bit, because the layout's register was
       looked up by its patched name. p7 had no such net.
     - low
     - The lookup goes through the register match, and numbered output nets
       no longer match registers.
     - sign-off equiv and rtl; p7 again gave the same database
   * - E4
     - The specification named the nearest clock leaf, where the script
       takes the least slew within 100 um, read once, so six registers
       share one leaf.
     - low
     - The specification describes the script's rule.
     - sign-off clocks (104.32 ps at tt)
   * - E5
     - Two mutants of the patched bench survived because no case filled the
       edge bucket ahead of a stripe end and no run checked that ``busy``
       is low. The frozen design holds ``busy`` high for five cycles after
       a forwarded dose or threshold packet, which the interface document
       did not say.
     - medium
     - The interface document gives the five cycles. The ``idle`` case
       checks ``busy`` in every cycle and the ``bucket`` case makes a stripe
       end wait for the full bucket. A third survivor is covered by a
       k-induction proof under an assumption checked in simulation.
     - bench ``packets`` and ``overflow``, ``make formal``

Findings on release 2.0's clock and power plan
==============================================

Release 2.0 stands at 2a043eb and was not signed off, so the runs and proofs
named here are those of that commit. The power budget, the clock gating plan
and the new partition and top trees (specification, Power budget) were
reviewed before any layout run, against
the requirements, the architecture and those sections with the figures of
release 1.2 that they start from. The cases worked were the gate enable
timing at ss, a band switch with the pipeline idle, scan shift and capture
through the new gates, skew with OCV on the new depth, hold at ff and IR in
both modes. The band switch, scan, boundary hold and IR cases showed no
fault. The row buffer's gates, whose enable comes from the partitions'
``gray_valid``, have more than 5 ns of setup slack.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - P1
     - A gate's clock pin is the gate and its leaf above its flops, 0.61 to
       0.83 ns at ss, and a large gate's is 1.05 to 1.41 ns, not the leaf's
       0.3 to 0.5 ns that the plan gave. Stage 8's gate takes the next value
       of stage 8's valid, a compare of the pass window, which then needs
       about 1.0 to 1.6 ns more slack than the valid flop itself, while the
       partition's worst setup slack at ss is +0.415 ns.
     - high
     - A gate's enable is a flop output or one gate of flop outputs. Stages
       9 to 11 take the previous stage's valid flop. Stage 8 takes a pass
       window bit registered one stage earlier, or else stage 7's valid. The
       plan states the lead of each kind of gate.
     - sign-off slack (gating checks at ss); the setup at every new gate's
       enable in run record *edge_unit clock tree for release 2.0*
   * - P2
     - The top's groups arrive 4.36 to 5.33 ns after the port without the
       balance cells and the SRAM pins 4.52 to 5.20 ns, later than the
       partitions' new mean of about 4.93 ns. The balance only adds delay,
       so with the SRAM pins at 5.20 ns the skew is 0.713 ns and with the
       latest group 0.850 ns.
     - high
     - The rebuilt ribs are measured at the clock tree stage on release
       1.2's placement before the layout run. Every top group and SRAM pin
       must arrive at least 0.05 ns before the partitions' mean, and the
       SRAM pin buffers hang on the rebuilt ribs. Failing that, the target
       is the latest sink and the 5.5 ns goal is listed as missed.
     - run record *rasterizer ribs for release 2.0* (clock tree stage), then
       the flat clock check on the routed top (run record *rasterizer r11,
       release 2.0 layouts*)
   * - P3
     - The PHY branch kept as in release 1.2 reaches the pin at 4.47 ns,
       so the PHY's registers clock at 5.37 ns against a 4.93 ns target: a
       skew of 0.847 ns, and at ff the PHY's registers 0.72 ns after the
       flops' mean, which takes the +0.186 ns of PHY hold to about 0.
     - medium
     - The PHY branch is built to reach its pin 0.9 ns before the
       partitions' mean, about 4.0 ns. At ff it then clocks 0.55 ns after
       the mean, as in release 1.2.
     - flat clock check, ``make phy-window`` (run record *rasterizer r11,
       release 2.0 layouts*)
   * - P4
     - The partition tree's stage list, insertion, spread and power were
       measured with release 1.1's 303 gates and all 2,227 free flops on
       free leaves. Release 2.0 moves about 1,450 of them behind new gates,
       at least four of which hold more flops than one leaf can drive.
     - medium
     - The stage list and the tree's power are measured again on the gated
       netlist before the goals and savings are fixed.
     - run record *edge_unit clock tree for release 2.0* (the gated
       netlist), and the routed spread in *edge_unit r5, release 2.0
       layout*
   * - P5
     - The budget's partition rows added to 33.69 mW against 31.77 mW and
       the top's to 28.30 against 27.80 mW, because each flop row also held
       its share of the leaf buffers. The gates' savings counted the release
       1.1 leaf share that the tree's saving also removes (up to 0.33 mW).
       The top's 4.3 mW rested on figures that, against the new target,
       show groups 0.46 ns late, and the repair buffers' savings rested on
       worst slacks alone.
     - medium
     - The rows hold each cell once and add to the totals. The gates' saving
       is the flops' clock pins over their idle fraction. The top's balance
       saving is taken from P2's clock tree run, and the buffers' from the
       recovery's own report.
     - sign-off ``power`` on the release 2.0 workload, grouped by cell class
       (run records *edge_unit r5, release 2.0 layout* and *rasterizer r11,
       release 2.0 layouts*)

Findings on the plan for releases 1.3 and 1.4
=============================================

The plan for a committed top pin plan, spare cells at both levels and a clean
clock port (release 1.3), then a metal-only ECO that lets ``underrun`` raise
``irq`` under a new mask bit 13 (release 1.4), was reviewed before any layout
run against the requirements, the architecture, release 1.2's documents and
its flow and scan scripts. The cases worked were the cells of the mask bit 13
change, its collisions with a mask write and a status clear, the ``[frozen]``
keys of a change that only uses spares, the pin plan against the 6.7 ns and
5.3 ns port budgets, the partition's spare count and utilization, and the
clock port's chain. They showed no fault beyond the three below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 10 28 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - Spare flops made after the chains are stitched, with tied scan pins,
       lie on no chain, so the scan shift check, the floorplan check's
       chain count and the sign-off faults fail in every run at both
       levels (62 to 126 flops a partition at 1 to 2% of its cells).
     - high
     - Spare flops are made in the hook that stitches the chains, just
       before it, and are stitched like every other flop, with scan enable
       on ``scan_en``, reset on the synchronized reset and D tied low. A
       used spare needs only its D and its functional loads wired.
     - ``make scan-shift`` and the floorplan check on the release 1.3
       layouts of both levels, with the chain lengths in the integration
       notes; in release 1.3's record run (r7, r14) every chain shifted
       (3,036 and 3,035; 509, 509, 509, 508 flops) and no flop was off a chain
   * - Q2
     - At the top a fixed share of 1 to 2% gives 8 to 16 groups, while the
       logic, the port buffers and the trunk lie near every edge and need
       about 95 groups within 150 um. About 190 remote spare flops as clock
       sinks would put the latest sink past the 5.85 ns goal, which is
       0.065 ns over release 1.2's. A skew goal of 0.65 ns also sat inside
       the flow's scatter of 0.606 to 0.681 ns over four layouts.
     - medium
     - Groups with flops stand in the top's register clusters, and groups
       without flops cover the rest of the logic, the long paths and the
       port buffers, with the count that the 150 um reach gives. The tree
       stage checks its latest sink against the 5.85 ns goal and each
       rib's arrival against the partitions. The skew goal is 0.66 ns.
     - flat clock check on the release 1.3 top, and the rib arrivals and
       planned latest sink in its run record; in release 1.3's record run
       (r14) the tree stage planned 5.531 ns with the late derate, and the
       flat check read insertion 5.739 ns and skew 0.604 ns with 42 spare
       flops on the top's tree
   * - Q3
     - The interrupt mask packet's bits 13:8 are ignored, so a controller
       that writes the mask from its status word (0x20FF) would see
       ``irq`` rise on every underrun once release 1.4 gives bit 13 a
       meaning.
     - medium
     - Release 1.3's interface reserves those bits, to be written as 0.
     - release 1.4's testbench: the ``irq_compatible`` case of the
       ``packets`` run, whose mask packets leave bit 13 clear, on release
       1.3's RTL as well (``make eco-bench-compatible`` at 7133f36), and the
       ``irq_underrun`` case of the ``underrun`` run, which sets it; both
       runs passed on RTL, on the patched synthesis and on the ECO's layout
       in release 1.4's record run at 1de8682 (sign-off ``bench`` and
       ``gatesim``)
