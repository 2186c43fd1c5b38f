Placement run 6: logic in a repeater channel, and the present figures
=====================================================================

Finding
-------

The floorplan check failed on a placement of the RTL of ``design.json``::

  FAIL repeater channels: 1 problem (236 buffers and inverters, and 25 tie cells of macro pins, in channels)
      key_capture[10]$_DFF_P_ (sg13g2_sdfrbpq_1) lies in a repeater channel

The soft blockages over the 30 um channels steer global placement only.
Legalization after setup repair put one capture flop of the key SRAMs into
the channel between ``u_key_hi`` and ``u_sub_lo``.

Fix
---

After the last legalization the placement stage holds the buffers,
inverters and tie cells in the channels in place, closes the channels with
hard blockages, legalizes again and opens them. On a copy of that placement
this moved the flop 81 um, into the pin channel between ``u_key_lo`` and
``u_key_hi``, and moved no other cell. In the run below no logic cell ended
in a channel, so the step moved nothing.

Figures
-------

From ``make ci-flow equivalence`` on the RTL of ``design.json`` at the time of
this run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, without buffers and tie cells
     - 47,408 (774,368 um2)
   * - Flops
     - 7,958
   * - Die, core
     - 2,616.48 x 1,334.34 um, 2,576.16 x 1,288.98 um
   * - Utilization at the floorplan, after placement
     - 50.0%, 57.0%
   * - Standard cells after placement
     - 61,499 (9,404 buffers, 8,590 inverters, 1,961 tie cells)
   * - Scan chains (flops)
     - 1,071 to 1,072 on ``clk`` (seven chains), 455 on ``aclk``
   * - Worst setup slack, total negative slack, before setup repair
     - -0.241 ns, -2.343 ns
   * - The same after setup repair
     - +0.343 ns, 0.000 ns
   * - Flow checks, floorplan check and both self-tests
     - all passed
   * - Equivalence of the placed netlist to the RTL
     - EQUIVALENT (exit 0)

Before setup repair, the worst paths run inside engine 0 from its slot
register to the S-box output register (``g_engine[0].u_engine.slot`` to
``substituted[2]``, 37 cells). After it, the worst paths are SRAM reads into
their capture flops (``u_stage_lo.u_macro`` to ``stage_capture[5]``,
+0.343 ns).

The placed count of 61,499 standard cells is 99% of the specification's
ceiling of 62,000, before clock trees and hold repair add their cells. The
1,961 tie cells (one for each tied SRAM test, delay and mask pin) and the
1,675 repeaters of the ``scan_en`` tree are part of it.

Unchecked
---------

Shift-mode timing was not reported. Hold was not repaired on purpose, but
the setup repair of this placer also looked at hold: with ideal clocks it
found 17 ends that miss hold, the worst by 0.666 ns at an SRAM data input
(``u_key_hi.u_macro/A_DIN[26]``), and added a few buffers without closing
them. The clock tree stage has to take these on. IR drop and routing were
not looked at.
