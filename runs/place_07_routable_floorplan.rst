Placement run 7: a floorplan that routes, and a grid off the macro edges
========================================================================

The floorplan as built left 1,415 tracks of global route overflow against
the stage's limit of 600 (see the first routing record). Its two hot spots
were the pass-through's first register stage in its 100 x 300 um region at
the south-west corner, and the 40 um pin channels of the key stack. The same
record found 23 router markers on the supply grid, all at the ``VDD`` strap
of TopMetal1 at x = 1,570.16 um, which crossed the key stack's west edge.

Changes
-------

The pass-through regions are now 200 x 300 um and the key stack's pin
channels 60 um wide, the trial floorplan of the routing record. The key
stack keeps its facing pairs.

The TopMetal1 straps are placed by a query of the macro edges. pdngen puts
the ``VDD`` and ``VSS`` straps alternately every half pitch from the core's
west edge plus the offset. The grid stage tries offsets in steps of 0.25 um,
and pitches from 50 um down in steps of 1 um, and takes the widest pitch
at which some offset keeps every strap at least 1 um clear of every east or
west macro edge. After pdngen it checks the straps again and stops if one
lies within that distance of an edge. The first try, with the strap centres
assumed at the offset itself, stopped there, which showed the check at
work::

  Strap of VDD at x = 1670.16 to 1674.16 um near macro edge 1671.84
  Error: pdn.tcl, 103 1 TopMetal1 straps near macro edges

No offset at the 50 um pitch clears the 12 edges by 1 um. The run took::

  TopMetal1 strap pitch 49.00 um, offset 17.25 um, 4.56 um clear of 12 macro edges

The delay cells (``sg13g2_dlygate4sd1_1`` to ``sg13g2_dlygate4sd3_1``) are no
longer on the don't-use list. The latches stay on it by name.

Each scan chain now ends on a flop whose reset pin is driven by logic and
not by a tie cell, and never on a synchronizer flop, so that ``scan_out``
takes the reset value while reset is asserted.

The clock tree stage's SRAM tap search now falls back to the tap that
missed its arrival limits by the least, with a warning, instead of stopping.
A first clock tree run on this placement stopped on ``u_key_lo`` with no
fitting tap. The second run found a fitting tap for every SRAM, so the
fallback was not used.

Figures
-------

From ``make ci-flow THREADS=8`` and ``make groute THREADS=8``, on the RTL of
``design.json`` at the time of this run (synthesis: 50,119 cells, 7,958
flops, 2 tie cells):

.. list-table::
   :header-rows: 1

   * - Figure
     - Floorplan as built
     - This run
   * - Core (um)
     -
     - 2,657.28 x 1,330.56
   * - Utilization, floorplan and placed
     -
     - 0.469 and 0.533
   * - Cells after placement
     - about 61,500
     - 61,311 (1,961 tie cells, 1,623 buffers on ``scan_en``)
   * - Cells after the clock tree and at global route
     -
     - 63,004 and 63,296
   * - Global route overflow (tracks, limit 600)
     - 1,415
     - 363 on 273 gcell edges
   * - Router markers of the supply grid
     - 23
     - see the second routing record

Timing in ns with the test controls free, estimated wires:

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - placement, after repair
     - slow
     - 0.360
     - 0
     -
     -
   * - clock tree, after repair
     - slow
     - 0.231
     - 0
     - 0.179
     - 0
   * - clock tree, after repair
     - fast
     - 1.928
     - 0
     - 0.100
     - 0
   * - global route
     - slow
     - -1.024
     - -3.877
     - 0.062
     - 0
   * - global route
     - fast
     - 2.120
     - 0
     - 0.021
     - 0
   * - global route, after repair
     - slow
     - -0.601
     - -0.731
     - 0.241
     - 0
   * - global route, after repair
     - fast
     - 2.104
     - 0
     - 0.100
     - 0

The worst setup paths at global route start at ``rst_n``, which reaches
every register through the test mux because the layout times with
``test_mode`` free at the functional period. The sign-off holds
``test_mode`` low in the functional mode and times the shift mode at 40 ns,
so these paths do not exist there. The worst functional path ends at a key
SRAM's capture register (-0.092 ns). Hold repair at the clock tree stage
placed 307 delay cells.

The tightest gcell of the global route is at (2,419, 144) um, west of the
pass-through's second stage, at 166% of what detailed routing can fill.

Not done
--------

The 1,961 tie cells (one for each tied SRAM pin) were not shared up to the
fanout limit of 8, and the 1,623-buffer ``scan_en`` tree was not resized.
``read_stage`` still loads the slow corner only, and the later stages keep
their own two-corner readers.
