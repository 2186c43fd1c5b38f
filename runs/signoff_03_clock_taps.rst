Sign-off run 3: the layout with early SRAM taps and load repair after hold
==========================================================================

The layout of the clock tree record ``cts_02_sram_tap_fallback`` did finish
its detailed route: after about 14 minutes on ``net13546`` the router
reached 0 violations, and the repair round, the final stage and the GDS
followed (``build/rerun3``, flow and RTL of commit ``9ad4432``). The routing
stage read, with extracted wires::

  final    slow setup   0.263     0.000  hold   0.298     0.000
  final    fast setup   1.991     0.000  hold   0.115     0.000

It was signed off in full::

  signoff run signoff/secoc_cmac.toml -j 8 -D build=build/rerun3 --out build/signoff/secoc_cmac-rerun3

The run took 28 minutes. Every check passed but two: lock, design, size,
bench, structure, placement, coverage, grid, crossings, antenna, equiv,
parasitics, slack, corners, macros, power, rtl, gatesim (22 of 22),
exceptions, clocks, constrained, sdc, ir, routing, mutants, DRC (the kit's
release rules) and LVS (12 of 12), 28 in all. Electrical failed only on its
pending row, which no longer matched a failure and is removed::

  FAIL  electrical   19 of 20 items passed
          fail pending/capacitance/*: nothing fails under the pending row secoc_cmac:electrical:capacitance/*: remove the row
  OPEN  record       0 of 1 items passed
  SIGNOFF FAIL secoc_cmac-base (not signed off): 28 passed; failed: electrical; open: record

So the repair of loads after hold repair cleared the three capacitance pins of
run 2, and with the row removed the command's verdict on this layout would be
OPEN, on the record row alone; that was not rerun. The record check stays open
until a run with ``--record``, which is due once the project's own clock check
passes too.

The project's own checks on this layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Run 2
     - Run 3
   * - clk skew, registers and SRAMs, slow
     - 0.665 ns
     - 0.715 ns (limit 0.6)
   * - latest clock pin
     - ``key_capture[21]``, 1.839 ns
     - ``key_capture[24]``, 1.991 ns
   * - SRAM clocks later than their captures
     - ``u_key_lo``, 0.251 ns slow, 0.102 ns fast
     - none
   * - scan shift simulation, four-state reset check
     - passed
     - passed

The early taps closed the SRAM-against-capture rule, but the skew grew, and
its cause is the key capture registers beside the key stack, whose clocks
arrive 0.4 ns after the mean. That is the next work on the tree.
