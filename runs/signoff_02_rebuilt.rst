Sign-off run 2: the layout rebuilt from the present RTL
=======================================================

The layout was rebuilt from synthesis with the RTL of commit ``e4f6d8f``
(reset bypass as one multiplexer cell, testbench monitors after the first
reset) and the flow of that commit, in ``build/rerun2``, then signed off in
full::

  signoff run signoff/secoc_cmac.toml -j 8 -D build=build/rerun2 --out build/signoff/secoc_cmac-rerun2

The run took 23 minutes. Its verdict was FAIL with 26 checks passed:

::

  FAIL  crossings    5 of 6 items passed
          fail pending/reset/rst_n: nothing fails under the pending row secoc_cmac:crossings:reset/rst_n: remove the row
  FAIL  electrical   17 of 19 items passed
          fail capacitance/func/slow_1p08V_125C: 3 pins over; worst load_slew25624/X 329.2 fF (at most 300), load_slew18140/X 315.4 fF (at most 300)
  FAIL  gatesim      22 of 24 items passed
          fail pending/synth/*: nothing fails under the pending row secoc_cmac:gatesim:synth/*: remove the row
  OPEN  record       0 of 1 items passed

The reset crossing and the gate-level runs now pass; only their stale
pending rows failed, and they are removed. The one real miss is three repair
buffers over their 300 fF limit at the slow corner, which adds 12% to the
extracted capacitance. They are ``load_slew`` buffers of the routing stage's
repair round that then took hold buffers as loads. The round now repairs
loads again after the hold repair.

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.268 ns (func, slow)
   * - Hold slack
     - +0.122 ns (func, fast)
   * - Clock skew and latency (the sign-off's, registers only)
     - 0.408 ns, 1.627 ns
   * - Port skew
     - 0.269 ns
   * - Power (workload run ``test=workload,seed=1``, typical corner)
     - 65.0 mW
   * - Static IR drop
     - 1.78 mV (0.15%), with the supply fed over every TopMetal1 strap
   * - Router violations, DRC markers
     - 0, 0 (the kit's release rules; extra and density rules not run)
   * - LVS
     - 12 of 12 items passed
   * - Placed cells, utilization
     - 63,400, 54.0%
   * - Coverage, mutants
     - 99.80% of lines, 99.33% of branches; 29 of 30 and 18 of 20 caught

The project's clock check (``scripts/clock_check.py``), which counts SRAM
clock pins as well as registers, failed on this layout: a skew of 0.665 ns
at the slow corner against 0.6 ns (earliest ``u_fresh_hi.u_macro/B_CLK`` at
1.174 ns, latest ``key_capture[21]`` at 1.839 ns), and ``u_key_lo``'s clock
0.251 ns (slow) and 0.102 ns (fast) after its capture registers. The clock
tree stage had found no tap within its limits for ``u_key_lo`` and took the
one that missed them least, which was late. It now prefers, among taps that
miss, one that is early at both corners (see the clock tree record).

The IR figure rests on the sign-off's default of feeding the supply over all
the block's TopMetal1 straps, which the top level does; the top's own drop
adds to it. The scan shift simulation and the four-state reset check passed
on this layout.
