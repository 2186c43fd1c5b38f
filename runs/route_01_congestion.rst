Routing run 1: the first real netlist does not route
====================================================

This run took the first placement of the real netlist (49,148 cells after
synthesis, 7,653 flops, the nine SRAMs) through the clock tree stage and then
tried to route it. The clock tree and its timing repair closed (see the
clock tree record); global routing did not, and detailed routing did not
converge.

Global route
------------

The global route stopped on its overflow at the layer adjustments of the
closing notes (0.65 on Metal2, 0.5 on Metal3, 0.15 above). The same overflow
was already there in the placed database, before any clock or hold buffer,
so the clock tree stage does not cause it. Each line below is one global
route of the clock tree stage's database, or of the placed one, with
``-allow_congestion``:

.. list-table::
   :header-rows: 1

   * - Database
     - Adjustment
     - Overflow (tracks)
     - Gcell edges over
   * - place
     - 0.3 on Metal2 to Metal5
     - 11,469
     - 3,802
   * - place
     - none
     - 1,352
     - 1,023
   * - cts
     - 0.3 on Metal2 to Metal5
     - 12,792
     - 4,060
   * - cts
     - none
     - 1,200
     - 918
   * - cts
     - 0.65, 0.5, 0.15, 0.15
     - over 11,900 (stopped)
     -

On the later placement of 20:11 the global route stage itself (no
adjustment) stopped as it should::

  Global route overflow: 1415 tracks on 1069 gcell edges (limit 600)

Even with no adjustment, the router found 4% of the die asking for more
than detailed routing can fill, up to 203% of the tracks near (144.0, 201.6) um.

The overflow sits in two places. The first is the pass-through's first
register stage at the south-west corner: its 100 x 300 um region holds the
272 scan flops, their 272 input buffers and, after the tree, the clock and
hold buffers, at 63% cell density after placement and 70% after the tree,
and all 272 outputs must climb to Metal5 over ``u_stage_lo`` within the
macro's 220 um height. The second is the key stack: the 40 um pin channels
between ``u_key_lo`` and ``u_key_hi`` and between ``u_sub_lo`` and
``u_sub_hi`` carry two 64-bit macros' data, address, control and tie
connections each, and every wire leaves through the channel's two ends.

Detailed route
--------------

A detailed route with no adjustment and ``-allow_congestion`` was stopped
after 12 minutes (8 threads, 2.9 GB) because it did not converge::

  iteration 5: 23,794 violations
  iteration 6: 14,628
  iteration 8:  4,868
  iteration 9:  6,380
  iteration 11: 6,325, then 8,645

Trial floorplan
---------------

A copy of the front flow in the scratch folder, with the pass-through region
at 200 x 300 um and the key stack's pin channels at 60 um, was placed and run
through the clock tree stage unchanged. The core grew to 2,657 x 1,331 um.

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Overflow, no adjustment
     - Overflow at 0.65, 0.5, 0.15
   * - as built (100 x 300, 40 um)
     - 1,200 tracks
     - over 11,900
   * - trial (200 x 300, 60 um)
     - 518 tracks
     - 12,322

The south-west corner left the list of hot spots in the trial. The key stack
did not: most of the remaining overflow lies at x = 1,600 to 2,400 um, the
channels and their mouths. A first detailed route of the trial (no timing
repair after global route, 30 minute limit) went from 4,065 violations to
0 in 17 iterations, and ended with 23.

The back end's own stages then ran on the trial through ``make gds``
(clock tree up to date, 8 threads, 13.5 minutes, 2.2 GB):

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - global route
     - slow
     - -1.938
     - -2.287
     - 0.026
     - 0
   * - global route
     - fast
     - 2.223
     - 0
     - -0.009
     - -0.009
   * - after repair
     - slow
     - -1.679
     - -26.672
     - 0.273
     - 0
   * - after repair
     - fast
     - 2.221
     - 0
     - 0.101
     - 0
   * - detailed route, extracted
     - slow
     - -0.119
     - -1.155
     - -0.008
     - -0.008
   * - detailed route, extracted
     - fast
     - 2.227
     - 0
     - 0.002
     - 0

The global route left 303 tracks of overflow on 238 gcell edges, under the
stage's limit of 600; antenna repair added 53 diodes; the detailed route took
769 s and left no antenna violation. The late paths at global route start at
the key stack's capture registers, whose outputs the router led round the
channels (``key_capture[73]`` drove 0.43 pF with a 2.7 ns slew). Repair at
global route cut the worst slack but raised the total, and the detailed route
brought both back to -0.119 and -1.155 ns on extracted wires.

The stage failed on its 23 router markers, all on the supply grid, not on
signal wires::

  violation type: Cut Short
    srcs: net:VDD
    bbox = (1668.7100, 64.4700) - (1669.1100, 64.4700) on Layer TopVia1

(6 cut shorts and 15 cut spacings on TopVia1, 2 spacings on Metal5, all of
``VDD`` between x = 1,668 and 1,671 um, beside the key stack's west edge.)
The router's check of the clock tree database of the floorplan as built
finds the same 23 markers at x = 1,568 to 1,571 um: the ``VDD`` strap of
TopMetal1 at x = 1,570.16 um crosses the key stack's west edge, and its
TopVia1 arrays at the Metal5 straps there break the cut rules. They come
from the power grid, before any routing.

Repair after detailed routing
-----------------------------

A second trial route, with the clock tree stage at ``-max_skew 0.15`` and a
setup margin of 0.2 ns, ended at -0.269 ns (TNS -2.119) at the slow corner.
The routing stage now repairs on the extracted wires and reroutes the nets
it touched. On that route one round took 15 s:

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - detailed route
     - slow
     - -0.269
     - -2.119
     - 0.217
     - 0
   * - detailed route
     - fast
     - 2.054
     - 0
     - 0.072
     - 0
   * - after one repair round
     - slow
     - 0.001
     - 0
     - 0.363
     - 0
   * - after one repair round
     - fast
     - 2.051
     - 0
     - 0.117
     - 0

The round resized 17 cells and added 497 hold buffers, most of them to lift
fast-corner ends from 0.072 ns to the 0.1 ns margin; the reroute left the
same 23 supply markers and nothing else.

Not checked
-----------

On the floorplan as built, nothing after global routing was reached. On the
trial, the supply markers and the setup misses stopped the flow before a
clean final database; the final stage, the GDS and the own checks were run on
it by hand to test them (see the final-stage record), and KLayout's DRC and
LVS were not run. The changes that the routing
needs (a larger pass-through region, and a key stack whose pin channels are
wider or whose macros do not face each other) lie in the floorplan settings,
which belong to the front of the flow.
