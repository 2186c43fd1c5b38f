Placement run 4: long wires with slow slews
============================================

This run took the RTL listed in ``design.json`` through ``make ci-flow``. The
synthesized netlist had 47,249 cells without buffers and tie cells, and 7,644
flops. Global placement missed the placement target:

::

  worst setup slack -0.577 ns, total negative slack -1.907 ns
  Startpoint: ctx_capture[11]$_DFF_P_
  Endpoint: u_pdu_table.tag[536]$_DFFE_PP_
       4    0.170    1.070    0.988    0.988 ^ ctx_capture[11]$_DFF_P_/Q (sg13g2_sdfrbpq_1)
       1    0.127    1.908    1.521    7.555 ^ _073072_/Y (sg13g2_o21ai_1)
                     1.915    0.101    7.656 ^ u_pdu_table.tag[536]$_DFFE_PP_/D (sg13g2_sdfrbpq_1)
                                      -0.681   library setup time

Cause
-----

Two long wires make the path. The capture flop of the context word sits
under ``u_ctx`` in the north-west corner and drives 0.170 pF of wire, and a
single ``o21ai_1`` drives 0.127 pF into the PDU table, with a slew of 1.9 ns.
That slew also raises the capturing flop's setup time to 0.68 ns. The
library allows slews up to 2.5 ns, so design repair saw no fault on either
net and left them unbuffered.

Fix
---

Design repair now keeps 60% of the slew limit and 20% of the capacitance
limit in hand (``repair_slew_margin`` and ``repair_cap_margin`` in the
placement settings), which buffers such nets. The placement stage then
repairs setup once, so that routing starts with margin. Both figures are
reported (``build/secoc_cmac/place/timing.txt``).

.. list-table::
   :header-rows: 1

   * - Placement stage
     - Worst setup slack
     - Total negative slack
   * - repair of limits only, at the library's limits
     - -0.577 ns
     - -1.907 ns
   * - repair with the margins
     - -0.182 ns
     - -1.665 ns
   * - repair with the margins, then setup repair
     - +0.410 ns
     - 0.000 ns

The first and second rows are the same checkpoint of the scan stitch stage,
placed twice. The third row is the next ``make ci-flow`` on the same RTL.
After setup repair the worst paths are the SRAM reads into their capture
flops (``u_fresh_hi.u_macro`` to ``fresh_capture[63]``, +0.410 ns), which
layout can only shorten by placing the capture flops closer to the pins.

The paths that remain after the margins alone start at the context capture
flops and end in the block assembler (``ctx_capture[12]`` to
``u_block_asm.stage_address[4]``, -0.182 ns, 30 cells). They cross from the
context SRAM in the north-west corner to the assembler in the middle of the
die. The setup repair fixes them here; if they come back after the clock
tree, a register stage between the lookup and the assembler would be the
RTL's remedy.
