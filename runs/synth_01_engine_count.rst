Synthesis run 1: the engine count
=================================

``NUM_ENGINES`` was set once, after synthesizing the full block with each
allowed value. The three netlists come from one synthesis command per value
(``-G NUM_ENGINES=N``, the slow library and the SRAM views, no timing
constraints, so the tool built them for area) on the RTL committed with this
record; the throughput figures come from the core smoke bench
(``tests/unit/run_core_smoke.sh``, one-block PDUs on distinct contexts) at the
RTL of the first core commit.

.. list-table::
   :header-rows: 1

   * - NUM_ENGINES
     - Cells
     - Registers
     - Area with macros (um2)
     - Cycles per block
   * - 1
     - 35,423
     - 6,071
     - 1,462,218
     - 10.00
   * - 2
     - 49,641
     - 7,949
     - 1,676,772
     - 5.00
   * - 3
     - 62,843
     - 9,821
     - 1,888,289
     - 3.50

One engine comes nearest the planned 31,000 cells but gives half the
specification's rate of one block every 5 cycles, so the block keeps two
engines, the fewest that meet the rate. Each engine costs about 13,200 cells
here. The block is therefore about 1.6 times the planned size; the excess is
in the core's per-PDU state (the PDU table alone is about 8,800 cells), not in
the engines. With the constraints of the flow, ``make synth`` gives 47,396
cells without buffers and ties for two engines.

Three engines miss their own rate (3.50 against 3.33 cycles per block),
because egress leaves one idle cycle between PDUs; that setting is not used.
