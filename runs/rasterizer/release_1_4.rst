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
