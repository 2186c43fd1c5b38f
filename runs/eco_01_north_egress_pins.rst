ECO run 1: the egress pins on the north edge
============================================

The I/O revision moves the 103 egress ports (``m_axis_tdata``, ``m_axis_tkeep``,
``m_axis_tlast``, ``m_axis_tuser``, ``m_axis_tvalid`` and ``m_axis_tready``) from
the east edge to the free zone at the east end of the north edge. It is built
as an ECO on the base's final database (sign-off run 5), with
``make eco THREADS=8`` on commit ``a732abd``, into ``build/secoc_cmac_eco``.
The same command on commit ``a2939ce`` wrote the same DEF, netlist and SPEF,
byte for byte.

Change
------

The ECO stage reads the base's final database at the slow and fast corners,
times the egress paths on the base's SPEF, and places the ports in bus order
(data, TKEEP, TLAST, TUSER, TVALID, TREADY, west to east) at a pitch of 1.92
um, alternating between Metal2 and Metal4, with pins of the layers' least
width and area (0.20 x 0.72 um). The row of pins is centred over the egress
output register and runs from 2,471.52 to 2,667.36 um, inside the free zone
of 2,177.44 to 2,677.44 um and about 1,200 um east of the control pins.
The wires of the 103 moved nets were destroyed and routed again
incrementally. No other pin moved.

The stage repairs a moved net only when its setup slack at the slow corner
falls under 0.10 ns, its hold slack at the fast corner under zero, or its
slew over 1.0 ns. No net met any of these, so no cell was added, resized or
moved, and the fill stayed as it was. The netlist written is byte for byte
the base's.

The incremental global route of the 103 nets first left an overflow of 11
and then rerouted the nets around it::

  [INFO GRT-0752] Incremental routing of 103 nets left an overflow of 11. Rerouting them with the nets around the congestion, in up to 3 passes.
  [INFO GRT-9010] 3 gcell edges exceed the adjusted capacity by 4 tracks; all have free tracks.

The router started from 20
violations, reached 0 in its second iteration, and moved the wires of five
neighbouring nets (``net15558``, ``net15605``, ``net15623``, ``net19624``,
``net24176``) to make way. It found one antenna violation on the new wires
and cured it with a jumper, which adds no cell. The final checks found no placement fault, no
broken supply net, no antenna violation, no router marker and no unrouted
net. The ECO stage took 18 s on 8 threads; the GDS took 211 s.

Timing
------

Slack in ns. The stage figures are from the stage's own extraction
(``final/reports/m_axis.txt``), the sign-off figures from
``signoff run ... --only slack,electrical,clocks -j 4`` with the trial
configuration described below.

.. list-table::
   :header-rows: 1

   * - Path
     - Base, stage
     - After the move, stage
     - Base, sign-off
     - ECO, sign-off
   * - ``m_axis_tready`` setup, slow
     - +0.438
     - +0.365
     - +0.367
     - +0.283
   * - egress outputs setup, slow
     - +2.156
     - +2.024
     - +2.269
     - +2.123
   * - ``m_axis_tready`` hold, fast
     - +0.220
     - +0.247
     - -
     - -
   * - egress outputs hold, fast
     - +0.169
     - +0.212
     - -
     - -
   * - worst setup, whole block
     - +0.305
     - +0.305
     - +0.367
     - +0.283
   * - worst hold, whole block (fast)
     - +0.055
     - +0.055
     - +0.039
     - +0.039

Since no repair was made, the figures after repair equal those after the
move. ``m_axis_tready`` loses 0.073 ns in the stage and 0.084 ns at sign-off
and stays the block's worst setup path. Its input buffer (``input15102``)
stays where the base placed it, 238 um below the new pin, so the port's wire
is about twice as long as before (0.033 against 0.017 pF)::

  1    0.033    0.118    0.081    6.076 ^ m_axis_tready (in)
  1    0.011    0.054    0.172    6.248 ^ input15102/X (sg13g2_buf_2)
  ...
                                  0.365   slack (MET)

The sign-off run passed every item::

  PASS  electrical   19 of 19 items passed, 357 s
  PASS  slack        39 of 39 items passed, 357 s
  PASS  clocks       16 of 16 items passed, 699 s

Frozen check
------------

A trial configuration, a copy of the block's configuration with the name
``secoc_cmac-eco``, the files under ``build/secoc_cmac_eco`` and the part
below, was run with ``--only frozen,goals``::

  [frozen]
  start = "build/secoc_cmac/final/secoc_cmac.def"
  keep = ["logic", "clock_tree", "ports", "outline", "placement", "netlist"]

  [[goal]]
  figure = "eco_cells"
  value = "cells_added + cells_moved"
  max = 1500

::

  PASS  frozen       6 of 6 items passed, 171 s
  figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=108 eco_cells=0

The 108 rerouted nets are the 103 moved nets and the router's five
neighbours. The goal ``eco_cells`` passed; the other goals of the limits
failed in that run only because ``--only`` left out the checks that measure
them.

The same configuration with ``--only equiv`` and with
``--only drc,lvs,routing,antenna,placement,grid -j 4`` (33 minutes) passed::

  PASS  equiv        6 of 6 items passed, 50 s
  PASS  placement    3 of 3 items passed, 43 s
  PASS  grid         7 of 7 items passed, 142 s
  PASS  antenna      1 of 1 items passed, 149 s
  PASS  lvs          12 of 12 items passed, 1341 s
  PASS  routing      6 of 6 items passed, 1554 s
  PASS  drc          3 of 3 items passed, 1952 s
          note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
          note: density was not checked

Own checks
----------

``make eco-own-checks THREADS=8`` ran the base's own checks on the ECO
folder, and the floorplan check with targets in which the egress group lies on
the north edge from 2,177.44 to 2,677.44 um. All passed, and each planted
fault was caught. The clock figures equal the base's, since no clock net
changed:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (run 5)
     - ECO
   * - clk skew, slow / fast
     - 0.531 / 0.200 ns
     - 0.531 / 0.200 ns
   * - clk insertion delay, slow
     - 1.759 ns
     - 1.759 ns
   * - least SRAM lead, slow / fast
     - 0.102 / 0.039 ns
     - 0.102 / 0.039 ns
   * - clock skew, registers only (sign-off)
     - 0.333 ns
     - 0.333 ns

Scan shift passed through all 8 chains, the four-state check found every
control output known after reset on the final netlist, and the floorplan
check passed all 10 checks (``pin sides: 876 signal pins``). The same check
with the base's targets fails on the ECO layout with 103 pin-side problems,
as it should.

Trials
------

The repair was tried once with the setup margin raised to 2.03 ns, so that
``m_axis_tready`` and ``m_axis_tvalid`` called for a buffer, in
``build/eco_trial_repair``. The first try stopped in detailed placement
(DPL-0036): the buffers stood inside the egress output register's region,
which the legalizer keeps free of other cells. With each buffer made a
member of the region's group, the two buffers were placed, 27 fill cells
around them were taken out and the gaps filled again, and the route was
clean. The buffers cost time rather than saving it: ``m_axis_tready``
fell to +0.290 ns and ``m_axis_tvalid`` to +1.861 ns in the stage.

The frozen check of that trial counted ``cells_added=2 cells_removed=0
cells_moved=0`` and passed ``placement``, so the fill taken out and the new
fill (prefix ``ECO_FILL_``) did not count as cells added, removed or moved.
Its ``netlist`` item failed on the two buffers, as expected: keep
``netlist`` only for an ECO that adds no cell.

Not checked
-----------

No whole sign-off run was made on the ECO layout, so ``bench``, ``gatesim``,
``power``, ``ir``, ``crossings`` and the other checks outside the runs above
are not covered here. The kit's extra and density DRC rules were not run.
Moving or enlarging ``input15102`` next to the new pin could win back some
of the 0.084 ns of ``m_axis_tready`` and was not tried, because nothing
called for a repair.

Sign-off run 6 then ran the whole sign-off on this layout, from the released
configuration, and it passed (``runs/signoff_06_release.rst``).
