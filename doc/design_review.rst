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
       empty stretch, and a record in band 16,384 behind a band marker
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
