Clock gating of release 1.2
===========================

Release 1.1's base drew 66.26 mW on the workload run and 43.80 mW idle, most of it
in the clock pins of registers that take every edge and hold their value through a
multiplexer (``runs/power_01_baseline.rst``). This record follows the base through
the two steps of release 1.2: the clock gates in the RTL, then the new base layers
with the clock and hold margins. Each step was routed by ``make gds`` and measured
on its final layout by the same four means:

- the sign-off's power check (``signoff run ... --only power``, typical corner,
  activity of the run ``test=workload,seed=1``), split by ``make power-table``;
- ``make gated-share`` on the final netlist;
- ``make idle-power`` (OpenROAD, typical corner, the idle bench's VCD);
- the flow's own timing at the end of detailed routing, and ``make clock-check``.

Step 1 is the layout of commit ``cc1c9d9`` (the gated RTL of ``141b877`` and the
flow fixes before it), rebuilt in a clone of its own after the main build had moved
on; its power figure equals the one first measured on that layout. Step 2 is the
layout of commit ``7e84f97``.

Step 1: clock gates in the RTL
------------------------------

47 ``clock_gate`` instances were added to the banks that the specification's Clock
gating section lists, each enabled by the bank's load condition. Synthesis gave
41,679 cells for 50,411: the hold multiplexers went with the enables. The bench,
the lockstep against the frozen RTL (``runs/lockstep_01_frozen_rtl.rst``) and the
equivalence of the placed netlist to the RTL passed.

Two faults of the flow showed on the first gated layout and were mended before it
routed: the global-route balance stopped on a register pin that no clock edge
reaches ("--" in the arrival report), and the tree stage stopped on the list of an
SRAM tap's two delay buffers.

The gates took 28.5 mW, three quarters of it in the registers' clock pins and the
clock trees below the gates:

.. code-block:: text

   release 1.1: power_mw=66.26 internal=44.74 switching=21.51 clock=13.56 sequential=35.83 combinational=12.99 macro=3.87
   step 1:      power_mw=37.77 internal=20.63 switching=17.12 clock=5.84 sequential=14.57 combinational=13.49 macro=3.87

Step 2: new base layers and margins
-----------------------------------

Step 1 routed with +0.319 ns of setup and +0.122 ns of hold at the end of the
flow, but its clock check failed: the skew over registers and SRAMs was 0.749 ns
at the slow corner, from ``u_key_lo``'s clock at 1.613 ns to the pass-through's
second stage at 2.362 ns. The global-route balance had moved three subtrees onto
one net of a ``sg13g2_buf_2``, whose other branch held that stage, and it came 0.2
ns later. Three changes made the new base layers:

- The spare field gives each of the control, command and tag units a denser box
  of its own (``runs/spares_02_unit_boxes.rst``).
- The global-route balance moves a branch to a net only if the net's other loads
  come at most 0.03 ns later. Skew 0.579 ns, the key stack's SRAMs leading their
  gated captures by 0.25 to 0.46 ns at the slow corner.
- Detailed routing trims each SRAM clock with the buffer, of four sizes and up to
  two, that leaves the least lead above the floors of 0.08 ns (slow) and 0.03 ns
  (fast), against a bound of 0.12 ns. A weaker tap buffer, tried first, made the
  SRAMs earlier, since it is faster at so small a load. Skew 0.516 ns.

Detailed routing also repairs hold last in each round and repeats rounds until
+0.22 ns of setup and +0.04 ns of hold hold on the extracted wires, so that the
load buffers of a round's second repair no longer eat the hold margin into
``u_key_lo``.

.. code-block:: text

   step 2: power_mw=38.05 internal=21.42 switching=16.62 clock=6.75 sequential=14.57 combinational=12.86 macro=3.88
   figures: power_mw=38.052 period_ns=8 setup_slack_ns=0.23966 hold_slack_ns=0.13445
   PASS slow func  clk skew (7609 pins)                      0.516 ns (limit 0.55)
        earliest 1.706 u_sub_lo.u_macro/A_CLK
        latest   2.222 key_capture\[11\]$_DFF_P_/CLK

The margins cost 0.29 mW: the balanced and trimmed trees draw 0.91 mW more, and
the logic 0.63 mW less.

Figures by step
---------------

.. list-table:: Base, workload run, typical corner, mW
   :header-rows: 1

   * - Unit
     - Release 1.1
     - Step 1
     - Step 2
   * - ``u_pass_through``
     - 15.48
     - 15.92
     - 15.76
   * - ``u_pdu_table``
     - 12.26
     - 1.39
     - 1.42
   * - clock trunk
     - 6.99
     - 2.11
     - 2.38
   * - ``g_engine[0]`` and ``[1]``
     - 8.52
     - 8.51
     - 8.50
   * - ``u_block_asm``
     - 3.02
     - 0.71
     - 0.74
   * - ``u_ingress``
     - 2.97
     - 0.51
     - 0.50
   * - ``u_egress``
     - 2.96
     - 1.62
     - 1.65
   * - SRAM capture registers and their gates
     - 2.64
     - 0.42
     - 0.48
   * - ``u_ctx_lookup``
     - 2.49
     - 0.40
     - 0.40
   * - ``u_control``
     - 1.91
     - 0.45
     - 0.47
   * - ``u_tag_unit``
     - 1.32
     - 0.23
     - 0.26
   * - ``u_cmd_exec``
     - 0.95
     - 0.59
     - 0.62
   * - spare cells
     - 0.67
     - 0.75
     - 0.73
   * - nine SRAMs
     - 4.07
     - 4.13
     - 4.13
   * - reset synchronizers
     - 0.02
     - 0.02
     - 0.02
   * - Total
     - 66.26
     - 37.77
     - 38.05

.. list-table:: Base, by kind and the other measures
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Step 1
     - Step 2
   * - Registers (flops), mW
     - 35.83
     - 14.57
     - 14.57
   * - Clock tree, mW
     - 13.56
     - 5.73
     - 6.64
   * - Clock gates, mW
     - 0.006
     - 0.106
     - 0.105
   * - Logic, mW
     - 12.99
     - 13.49
     - 12.86
   * - SRAMs, mW
     - 3.87
     - 3.87
     - 3.88
   * - Registers behind a gate
     - 2,078 of 8,082 (25.7%), 2 gates
     - 6,823 of 8,067 (84.6%), 49 gates
     - 6,823 of 8,069 (84.6%), 49 gates
   * - Idle power, mW
     - 43.80
     - 11.55
     - 12.28
   * - Idle, registers and clock trees, mW
     - 30.73 and 12.45
     - 6.45 and 4.50
     - 6.47 and 5.21
   * - Setup, hold at the end of the flow, ns
     - +0.276, +0.005
     - +0.319, +0.122
     - +0.285, +0.115
   * - Clock skew, registers and SRAMs, slow, ns
     - 0.579
     - 0.749
     - 0.516

The sign-off's split of the clock tree (``clock``) differs from the table's by
the SRAM taps and trims, which the table counts as clock tree. Release 1.1's
timing at the end of the flow is that of its own build (run 8); the sign-off read
+0.010 ns of hold there.

What remains
------------

Of the 38.05 mW that step 2 draws, the pass-through takes 15.8 mW: its 544
registers load the switch core's bus on every cycle (5.9 mW, and 1.6 mW in their
leaves of the tree), and its repeaters and port buffers carry the bench's random
data across the block (8.3 mW). The engines
draw 8.5 mW, behind gates that are open while they work. The trunk of the clock
trees, above the gates and the leaves, draws 2.4 mW, and the nine SRAMs 4.1 mW.
The gated units together draw 6.5 mW. In idle the block draws 12.3 mW, of
which 6.5 mW are the registers that still take every edge (the pass-through's,
egress's output register, flags and spares) and 5.2 mW the trees that reach them.

Not checked: glitch power, which the sign-off's activity leaves out, and the
power of the I/O and lock revisions, which their own sign-offs measure
(``runs/signoff_09_release_1_2.rst``).
