=====================================
edge_unit synthesis, cells by module
=====================================

The partition is synthesized hierarchically with ABC mapping (``SYNTH_ARGS``
empty, ``ABC_AREA = 1``) and an empty ``ADDER_MAP_FILE``, so adders keep the
lookahead structure that Yosys gives them and ABC maps them with the rest of
the logic. ``make edge_unit-synth`` counts the netlist by module with
``flow/common/cells_by_module.tcl`` (Yosys ``stat`` against the typical
Liberty) into ``build/edge_unit/cells_by_module.txt``. Counts are of the
synthesized netlist, before the scan swap, taps and repair buffers.

Lane count
==========

Each trial changed only ``LANES`` in a run-time copy of ``raster_pkg`` and read
the same RTL. The committed settings are in the first three columns. The last
three are the first ABC trials with the platform's adder map
(``cells_adders_hd.v``) on the RTL before the latest functional fixes. The
adder map was dropped because its full-adder ripple chains missed the clock by
4.5 ns after placement (see the placement record).

.. list-table::
   :header-rows: 1

   * - Module
     - 6 lanes
     - 8 lanes
     - 10 lanes
     - 6, adder map
     - 8, adder map
     - 10, adder map
   * - ``coverage_lane``, all lanes
     - 6,964
     - 9,826
     - 12,218
     - 6,025
     - 8,066
     - 10,096
   * - ``coverage_lane``, remainder
     - 1,247
     - 1,247
     - 1,247
     - 1,038
     - 1,038
     - 1,038
   * - ``edge_setup`` (with ``slope_reciprocal``)
     - 14,755
     - 15,084
     - 15,189
     - 9,283
     - 9,374
     - 9,408
   * - ``slope_reciprocal``
     - 1,624
     - 1,648
     - 1,636
     - 1,140
     - 1,139
     - 1,104
   * - ``row_accumulator``
     - 14,624
     - 14,883
     - 15,066
     - 17,799
     - 18,011
     - 18,366
   * - ``row_finish``
     - 3,554
     - 3,595
     - 3,578
     - 4,214
     - 4,234
     - 4,160
   * - ``edge_unit`` own logic
     - 2,065
     - 2,089
     - 2,077
     - 1,581
     - 1,580
     - 1,545
   * - Total cells
     - 43,209
     - 46,724
     - 49,375
     - 39,940
     - 42,303
     - 44,613
   * - Area (um2)
     - 330,396
     - 346,162
     - 360,961
     - 352,060
     - 369,561
     - 386,225

With the committed settings each lane adds about 1,540 cells and 7,600 um2,
of which about 1,230 cells are the lane itself and the rest the wider
selection in the accumulator and the setup. Without any lane the partition
would still hold about 36,000 cells.

Choice
======

``LANES`` stays 8. The throughput target, one active edge a cycle for edges
that cross at most eight pixels in a row, needs eight lanes, and six lanes
would halve the issue rate for edges that cross seven or eight pixels. The
partition is far above the planned 16,000 cells at every lane count in the
accepted range, so the lane count cannot bring it near the plan. The planned
size is corrected to about 47,000 cells and 346,000 um2 as synthesized, and
the partition is neither padded nor cut to reach a number. Note that the
locked ``cells`` figure of 32,000 allows at most 48,000 synthesized cells
(``size_ratio`` of 1.5), which 8 lanes meet with 2.7% to spare and 10 lanes
would not.

What dominates
==============

``row_accumulator`` holds 32% of the cells and 43% of the area. Its two banks
of 128 pixel deltas of 13 bits are 3,328 of its 3,555 flops (dfrtp at 25 um2
each, so its flops alone are 89,000 um2), and most of its other cells are the
multiplexers that bring any group of pixels from either bank to the slot
adders. ``edge_setup`` holds 32% of the cells and 30% of the area (the
intercept, reciprocal and product datapath with its pipeline registers, which
the lookahead adders made larger than with the adder map), the nine lane
copies 24% of the cells and 17% of the area, and ``row_finish`` 8% and 9%.
Over the whole partition, 5,778 flops and 303 clock gates are 44% of the area,
and the scan swap adds about 6 um2 to each flop.

Not checked
===========

The counts are of synthesis only. The 6 and 10 lane trials were not placed.
