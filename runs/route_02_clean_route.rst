Routing run 2: the first clean route
====================================

This run routed the placement of the seventh placement record (pass-through
regions of 200 x 300 um, 60 um pin channels in the key stack, TopMetal1
straps kept off the macro edges) and took it through the final stage and
the GDS with ``make gds THREADS=8``.

Detailed route
--------------

The router started from 5,560 violations and reached 0 after 17
iterations, in 513 s of wall time (8 threads, 2.2 GB at the peak). Antenna
repair at global route found 304 violations and inserted 19 diodes. The
router's check of the finished route found no marker, so the 23 supply grid
markers of the first routing record are gone with the straps' new pitch and
offset.

One repair round on the extracted wires resized 26 cells and inserted 307
hold buffers. The incremental route of the 246 touched nets took 4 s and
left no marker and no antenna violation. Timing in ns, with the test
controls free:

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - detailed route, extracted
     - slow
     - -0.193
     - -0.232
     - 0.170
     - 0
   * - detailed route, extracted
     - fast
     - 2.118
     - 0
     - 0.049
     - 0
   * - after one repair round
     - slow
     - 0.047
     - 0
     - 0.367
     - 0
   * - after one repair round
     - fast
     - 2.118
     - 0
     - 0.125
     - 0

The two late ends before repair were key capture registers
(``key_capture[74]`` and ``key_capture[22]``), fed from the key stack.

Final stage
-----------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Cells without fill
     - 63,622 (1,961 tie cells, 309 delay cells)
   * - Utilization of the core
     - 54%
   * - Placement faults, supply pins off the grid, broken supply nets
     - 0, 0, 0
   * - Antenna violations, router markers, nets without wires
     - 0, 0, 0
   * - Wire length
     - 6,194,417 um (Metal2 to Metal5), 542,769 vias

The first sign-off run on this layout stopped in every logic check because
its netlist reader refused the final netlist::

  ERROR: Cannot add cell `\clock_tap_u_ctx' because a signal with the same
  name was already created

The clock tree stage names each SRAM tap buffer and each delay buffer's
output net after the buffer. The final stage now renames every net that
shares its name with an instance (9 nets here) before it writes the views,
and the final stage and GDS were run again on the same route.

The GDS merge took 162 s and wrote 526 cells. The picture is
``build/secoc_cmac/final/layout.png``.

Not checked
-----------

Synthesis was run again during this work, on RTL changed at 22:20, and now
holds 50,723 cells where the layout's netlist came from 50,119. The layout
is therefore older than the RTL and the synthesized netlist, and the
sign-off's equivalence checks cannot pass on it until the layout is built
again.
