Placement run 3: first placement of the RTL
============================================

This run took the block's RTL while it was still being written, with every
file in ``rtl/`` as the source list (``design.json`` did not exist yet), through
``make ci-flow``: synthesis, floorplan, scan swap, power grid, scan stitch,
timing-driven global placement and the checks. All figures below come from
this run. The RTL has changed since, so the figures describe a trial netlist.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells after synthesis, without buffers and tie cells
     - 46,391 (754,527 um2)
   * - Flops
     - 7,653
   * - Core
     - 2,560.80 x 1,281.42 um, set by utilization
   * - Utilization at the floorplan (synthesis cells and macros)
     - 50.0%
   * - Standard cells after placement
     - 59,417, of them 8,211 buffers, 7,894 inverters and 1,961 tie cells
   * - Utilization after placement
     - 56.4%
   * - Scan chains (flops)
     - 1,028 to 1,029 on ``clk`` (seven chains), 455 on ``aclk``
   * - Worst setup slack, slow corner, after global placement
     - -0.210 ns
   * - Total negative slack
     - -1.691 ns

The timing counts scan flops, the two clock gates, 5% derates and 0.24 ns of
uncertainty, with ideal clocks. It meets the placement target of -0.4 ns.

Worst paths
-----------

::

   slack  cells  startpoint -> endpoint
  -0.210     37  u_block_asm.job_kind[1]$_DFFE_PP0P_ -> g_engine[0].u_engine.substituted[101]$_DFF_P_
  -0.144     30  key_capture[17]$_DFF_P_ -> g_engine[1].u_engine.round_key[221]$_DFFE_PP_

The worst path starts at the block assembler's job register and ends at the
engine's S-box output register. Of its 7.62 ns, about 1.0 ns is the fan-out
of ``job_kind[1]`` (six repeater stages, from 0.86 ns to 1.90 ns), and most of
the rest is the XOR in front of the S-box and the S-box itself (about 20
cells, mostly XOR and XNOR). Slews stay under 0.42 ns, so the path is logic, not wire. The second
group runs from the key capture flops under ``u_key_*`` into the round-key
register of engine 1.

Diagnosis
---------

Both groups are stage 1 of the round with one more operand select in front.
Layout can recover little here. A select that is decoded one cycle earlier,
or copied per byte, would take the fan-out tree off the path. That is a
change for the RTL, and it is listed for the engine and assembler owners.

Cell count
----------

The synthesized netlist is about 1.5 times the planned 31,000 cells, and
placement adds another 13,000 (repair buffers, the ``scan_en`` tree and one
tie cell for each tied SRAM pin). The placed count of 59,417 is close to the
specification's ceiling of 62,000 cells before clock tree and hold repair.

Unchecked
---------

No routing was done, so the routing layers were checked only by tracks and
pins. Shift-mode timing was not reported, and hold was not looked at.
