Clock tree run 3: balancing clk on the global routes
====================================================

Sign-off run 3 left the project's clock check at 0.715 ns of skew against 0.6
ns, with the key capture registers beside the key stack latest (1.991 ns) and
``u_ctx``'s clock earliest (1.276 ns). The clock tree stage had judged its tree
on placement estimates, and those did not foretell the routed arrivals.

Diagnosis
---------

The register clock arrivals of run 3 were compared three ways at the slow
corner: the clock tree stage's estimate from the placement, an estimate on the
global routes of the same tree, and the extracted routed layout.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Correlation with the routed arrivals (7,503 registers)
     - Latest register
   * - placement (clock tree stage)
     - 0.07
     - 2.156 ns, ``sub_capture[50]``
   * - global routes
     - 0.95 (below 2.3 ns; slope 0.71)
     - 2.958 ns, ``key_capture[24]``
   * - routed, extracted
     - 1
     - 1.991 ns, ``key_capture[24]``

The late branch was plain on the global routes: ``clkbuf_7_117__f_clk`` drove
six leaf buffers spread over 400 um, from the middle band into the key stack's
pin channels, and its wire detours round the macros, whose Metal1 to Metal4
are blocked. The placement estimate draws that net straight over the macros.

Fix
---

The global routing stage now balances ``clk`` before its timing repair. On the
global routes it finds the median of the latest sink under each leaf buffer
and moves buffers whose sinks come later than the median plus 0.25 ns to an
earlier net of their own branch (never across a clock gate, and never onto an
SRAM tap): whole subtrees that are late throughout first, then single leaf
buffers. Each move is rerouted incrementally and timed again, and the best of
up to six nets within 400 um is kept. It then checks each SRAM against its
capture registers: an SRAM whose captures moved ahead of it first loses the
delay buffers behind its tap, then its tap moves.

On the run-3 tree the step moved two subtrees::

  subtree clkbuf_4_7_0_clk (474 sinks): 1.888 to 2.186 -> 1.624 to 1.922 ns on clknet_leaf_0_clk after 6 tries
  subtree clkbuf_5_19_0_clk (207 sinks): 1.647 to 1.922 -> 1.439 to 1.714 ns on clknet_3_4_0_clk after 1 tries
  SRAM u_key_hi.u_macro: lead -0.103 -> 0.147 ns on its captures, 0 delay buffers left
  SRAM u_key_lo.u_macro: lead -0.104 -> 0.145 ns on its captures, 0 delay buffers left

and the stage's timing after repair improved as well, from -0.220 to +0.084
ns of setup slack at the slow corner on the global routes.

Result
------

The layout rebuilt with this step from a clean build (sign-off run 4,
``make signoff`` on commit ``483a142``, whose layout scripts are those of
``d94d4f4``) read, with extracted wires:

.. list-table::
   :header-rows: 1

   * - Figure, slow corner
     - Run 3
     - Run 4
   * - clk skew, registers and SRAMs
     - 0.715 ns
     - 0.585 ns (limit 0.6)
   * - latest clock pin
     - ``key_capture[24]``, 1.991 ns
     - ``key_capture[24]``, 1.748 ns
   * - earliest clock pin
     - ``u_ctx`` A_CLK, 1.276 ns
     - ``u_key_hi`` A_CLK, 1.162 ns
   * - registers alone
     - 1.478 to 1.991 ns
     - 1.489 to 1.748 ns
   * - SRAM leads on their captures
     - 0.079 to 0.238 ns
     - 0.102 to 0.351 ns

The registers now span 0.26 ns. The skew is set by the key stack's SRAMs,
which the global routes foretold about 0.2 ns later than they routed, so they
lead their captures by 0.28 to 0.35 ns. The routing stage now trims those
leads on the extracted wires (see sign-off run 5).
