Sign-off run 4: a clean rebuild with the clock balanced on the global routes
============================================================================

``make signoff BUILD=build/secoc_cmac THREADS=8`` rebuilt the block from an
empty build folder on commit ``483a142`` (RTL of the freeze, ``e4f6d8f``):
synthesis, floorplan, scan, grid, placement, clock trees, global routing with
the new clock balance (clock tree record 3), detailed routing, fill, GDS, the
project's own checks and the whole sign-off run. Synthesis through the end of
detailed routing took 10 minutes, the GDS 3, the own checks 5 and the sign-off
run 20.

The command's verdict::

  PASS  slack        39 of 39 items passed
  PASS  electrical   19 of 19 items passed
  PASS  clocks       16 of 16 items passed
  PASS  ir           2 of 2 items passed
  PASS  lvs          12 of 12 items passed
  PASS  drc          3 of 3 items passed
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked
  OPEN  record       0 of 1 items passed
  SIGNOFF OPEN secoc_cmac-base (not signed off): 29 passed; open: record; not applicable: frozen, rebuilt, levels, faults

Every check passed but ``record``, which stays open until a run is recorded.
The project's own checks all passed on this layout::

  PASS slow func  clk skew (7516 pins)                      0.585 ns (limit 0.6)
  PASS slow func  clk insertion delay                       1.748 ns (limit 2.7)
  PASS slow func  aclk mean latency less clk's             -0.012 ns (limit +-0.3)
  scan: passed
  xcheck: every control output is known after reset
  PASS utilization: floorplan 0.469, placed 0.539 (cells 1021567 um2, macros 884277 um2, core 3535670 um2), core width set by the south macro row
  PASS macro channels, corridor and free zone: corridor 1152.5 to 1302.7 um
  PASS macro halos: halo 20.0 um
  PASS pin sides: 876 signal pins

.. list-table:: Figures of the run
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst mode and corner
     - +0.366 ns (func, slow; ``m_axis_tready`` into the PDU table)
   * - Hold slack
     - +0.059 ns
   * - Clock skew and latency (the sign-off's, registers only)
     - 0.316 ns, 1.619 ns
   * - Port skew
     - 0.178 ns
   * - Static IR drop
     - 1.65 mV (0.14%) against 3%, fed over every TopMetal1 strap
   * - Power (``test=workload``, typical corner)
     - 65.0 mW
   * - Router violations, DRC markers
     - 0, 0 (the kit's release rules; extra and density rules not run)
   * - Placed cells, utilization
     - 63,166, 53.9%
   * - Coverage, mutants
     - 99.80% of lines, 99.33% of branches; 29 of 30 and 18 of 20 caught

Port timing
-----------

The functional constraints already use the I/O revision's budgets (ingress 4.0
ns, egress 4.4 ns), so the base is timed at them. Worst slack by interface in
the command's own timing tables (``timing/func/*/sta.tsv``), in ns:

.. list-table::
   :header-rows: 1

   * - Interface
     - Setup, slow
     - Hold, fast
     - Worst setup path
   * - ingress inputs
     - +1.134
     - +0.175
     - ``s_axis_tvalid`` into the skid buffer
   * - ``s_axis_tready``
     - +2.939
     - +0.229
     - from ``u_ingress.ready_q``
   * - ``m_axis_tready``
     - +0.366
     - +0.243
     - into ``u_pdu_table.record_emitted[1]``
   * - egress outputs
     - +2.268
     - +0.219
     - from ``u_egress.m_axis_tvalid``
   * - pass-through in, out
     - +2.003, +2.439
     - +0.151, +0.245
     - first and last register stage
   * - AXI4-Lite in, out
     - +6.515, +7.260
     - +0.131, +0.164
     - on ``aclk``

``m_axis_tready`` is the block's worst setup path, as expected from the design
review (R7): it enables the egress output register and the PDU table in the
same cycle, at 4.4 ns of input delay.

The north corridor keeps its halos (R17): the floorplan check passes the 20 um
halos, the corridor from 1,152.5 to 1,302.7 um and the 500 um free zone at the
north-east end. The IR drop is 0.14% against 3% (R18).

What is left: the SRAMs of the key stack lead their captures by 0.28 to 0.35
ns and set the skew at 0.585 ns, 15 ps inside the limit; the routing stage now
trims those leads (sign-off run 5). The kit's extra and density DRC rules were
not run.
