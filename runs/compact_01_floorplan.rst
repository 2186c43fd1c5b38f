Compact run 1: the derivative in an outline a fifth smaller
============================================================

The compact derivative lays out release 1.2's synthesized netlist in a die of at
most 2,969,000 um\ :sup:`2`, against the base's 3,711,682 um\ :sup:`2`. The core
is 2,368.80 x 1,186.92 um and the die 2,409.12 x 1,232.28 um (2,968,710
um\ :sup:`2`). The floorplan and its reasons are in the specification's Compact
derivative section, and its review in the design review (C1 to C4, D1 to D9). This
record keeps the attempts that decided something, from ``make compact THREADS=8``
and ``make compact-groute THREADS=8`` in the development build, and the final
layout's own checks and sign-off.

Attempts
--------

The first floorplan put the corridor between the two counter macros, as the base
does. It was reviewed before placement and never placed: the K1 pair's pin channel
opened onto a 30 um repeater channel beside ``u_fresh_hi`` and a 33 um strip (review
case D1). The north row then took both counter macros west of the corridor.

.. list-table::
   :header-rows: 1

   * - Attempt
     - Change
     - Placed WNS after repair
     - Global route
     - Routed clock, latest sink
     - Slow setup after global-route repair
     - Outcome
   * - 2
     - north row ``u_fresh_lo``, ``u_fresh_hi``, corridor, key stack
     - +0.478 ns, 65.0% placed
     - no overflow; tightest 134%, 6.2% of the die over 100%
     - 2.847 ns (median 1.909 ns)
     - -0.810 ns, hold +0.202 ns
     - the key captures' clock came 1 ns late
   * - 3
     - the key and K1 capture gates held at the west end of their pin channels
     - +0.478 ns
     - no overflow; 134%, 3.6% over 100%
     - 2.068 ns (median 1.729 ns)
     - -0.305 ns, hold +0.270 ns
     - routed clean, +0.305 ns; the reset check failed
   * - 4
     - chain ends found through buffered tie nets; up to six trim buffers on an
       SRAM tap
     - +0.478 ns
     - no overflow; 131%, 5.0% over 100%
     - 2.202 ns before the balance (median 1.851 ns)
     - -0.282 ns, hold +0.193 ns
     - final layout

**Attempt 2.** The placement met timing with ideal clocks, and the global route had
no overflow. The spare check failed at first: a point in the strip between
``u_stage_hi``'s margin and the stage-2 box lay 326.0 um from a complete cluster,
over the grid's 311.1 um, because no grid point found room there. The scan stitch
stage now adds a cluster at the free spot nearest to such a point; here one cluster
at (2,106.5, 302.4) um brings the gap to 279.0 um.

The first global route stopped in the clock balance. A late leaf buffer was tried on
a net below itself, which closed a loop, and the timer then had no arrival for its
sinks. The balance now skips every net below the buffer that it moves.

The second global route showed the cause of the late clock. The placer put the key
captures' clock gate at (1,862, 737) um, under the key stack, and the 128 key capture
registers sit in the pin channel above the stack's lowest macro. Their clock routed
round a macro, and the routed arrivals of that gate's subtree came to 2.71 to 2.85
ns, where the tree builder had planned them near 1.56 ns. The balance could not find
an earlier net within its reach, and moving the K1 SRAM's tap left that SRAM 0.83 ns
behind its captures::

  subtree clkbuf_0__00590_ (128 sinks): 2.708 to 2.847 -> 2.708 to 2.847 ns on _00590_ after 0 tries
  SRAM u_sub_lo.u_macro: lead 0.026 -> -0.832 ns on clknet_leaf_15_clk after 40 tries
  balanced slow setup  -0.812  -140.431  hold  -0.711   -34.781

The congestion picture of this attempt (``compact_01_congestion_no_gate_boxes.png``)
was drawn later, from the global route of a rerun of this configuration on the final
scripts at its clock tree stage, which differs in its scan chains and gave one track
of overflow.

.. image:: compact_01_congestion_no_gate_boxes.png

**Attempt 3.** The two capture gates are placed in 40 x 60 um boxes at the west ends
of their pin channels. The tree then starts inside each channel, the latest routed
sink came to 2.068 ns, and the balance moved one buffer. Detailed routing closed with
no marker at +0.305 ns. The reset check then failed on the final netlist: all eight
scan outputs stayed unknown after reset. The timing-driven first placement, which the
derivative uses to draw its spare boxes, had buffered the capture registers' tied
reset nets, and the chain-end search took the buffer for logic. Every chain ended on
a capture register with no reset. The search now looks through buffers and inverters
to the tie cell, and the chains end on registers with reset. One chain, which holds
only registers without reset, borrows one from its neighbour, 486 um away.

**Attempt 4.** With the new chains, the tree stage found no tap for ``u_sub_lo``
within its lead. The clock enters at the corridor beside the K1 channel, so every
net near it is early, and the SRAM led its captures by 0.733 ns once routed. Two trim
buffers brought that to 0.484 ns, and the clock check measured 0.673 ns of skew,
over the specification's 0.6 ns. Detailed routing may now put up to six trim buffers
behind a tap in the derivative (two in the base), and five bring the lead to 0.117
ns::

  SRAM u_sub_lo.u_macro: lead 0.733 -> 0.117 ns slow, 0.305 -> 0.044 ns fast, on 64 captures, 5 buffer behind its tap

The final layout's global route has no overflow. Its tightest area is at the key
stack's south-east corner, where the captures' wires leave the stack's east side.

.. image:: compact_01_congestion.png

Before and after
----------------

The base is release 1.2's base revision (``runs/signoff_09_release_1_2.rst``). The
derivative's figures are from its sign-off with ``--record`` (SIGNOFF PASS, 30 checks)
and its own checks, on the development build at commit ``e7249c6``.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Compact derivative
   * - Die
     - 2,697.60 x 1,375.92 um, 3,711,682 um\ :sup:`2`
     - 2,409.12 x 1,232.28 um, 2,968,710 um\ :sup:`2` (80.0%)
   * - Core
     - 2,657.28 x 1,330.56 um, 3,535,670 um\ :sup:`2`
     - 2,368.80 x 1,186.92 um, 2,811,576 um\ :sup:`2`
   * - Utilization after synthesis, after routing
     - 45.2%, 53.8%
     - 56.8%, 67.7%
   * - Standard-cell area, routed
     - 1,016,147 um\ :sup:`2`
     - 1,018,686 um\ :sup:`2`
   * - Global route overflow, tightest area
     - 346 tracks, 146%
     - 0 tracks, 131%
   * - Setup, slow corner
     - +0.240 ns
     - +0.286 ns (``key_capture[6]`` to an engine's round key)
   * - Hold, fast corner
     - +0.134 ns
     - +0.133 ns
   * - Clock skew, slow
     - 0.516 ns
     - 0.449 ns
   * - Insertion delay, slow
     - 2.222 ns
     - 2.069 ns
   * - Least SRAM lead, slow and fast
     - 0.083 ns, 0.024 ns
     - 0.071 ns, 0.033 ns
   * - Power, workload run
     - 38.05 mW
     - 36.00 mW
   * - Static IR drop
     - 0.10%
     - 0.12% (1.46 mV)
   * - Wire length
     - 5.985 m
     - 5.396 m
   * - Pass-through slack: in, across, out
     - +1.859, +2.213, +2.313 ns
     - +1.790, +2.095, +2.314 ns
   * - Spare clusters, cells
     - 53, 901
     - 57, 969
   * - Unit boxes' share of their registers (control, command, tag)
     - 44%, 48%, 33%
     - 64%, 65%, 52%
   * - Farthest register from a cluster (control, command, tag)
     - 400.9, 126.1, 164.4 um
     - 216.4, 110.3, 104.1 um

The pass-through's wires cross the south row partly over the macros.
``scripts/pass_crossing.py`` traces each stage-1 register's chain of repeaters to
stage 2 in the final DEF and counts the chains whose lowest east-west wire at a
given x lies within the macros and their north halo (up to y = 262.5 um), or above:

.. list-table::
   :header-rows: 1

   * - Layout
     - Over the first macro
     - Over the second
     - Over the third
   * - Base (x = 600, 1,300, 2,000 um)
     - 59 of 272
     - 89
     - 111 (key stack)
   * - Compact (x = 450, 1,000, 1,700 um)
     - 132 of 272
     - 97
     - 141

The rest run in the band above, where they cost the engines' key buses tracks, as
the review expected (case D2). The route has no overflow, and the three pass-through
path groups keep 1.79 ns or more, so the grid and the boxes stay as planned.

What limits the derivative
--------------------------

* The north row is full. The stack, both counter macros, the corridor and the
  channel take 2,335.8 of 2,368.8 um, and the rest is the stack's halo and a blocked
  strip.
* Routed utilization is 67.7% against the derivative's bound of 70%.
* The key and K1 captures feed the engines' first round, the block's longest
  paths, from pin channels that open at their ends only. The worst setup path starts
  at a key capture register, and the K1 SRAM needs five trim buffers to keep the skew.
* The tag unit's box holds 52% of its registers, over the 50% bound by two points.

A further 5% of area (a die of about 2,820,000 um\ :sup:`2`, a core of about 2,309 x
1,155 um) needs the north row, 2,356.9 um with the stack's halo, to shrink by about
50 um. The corridor could give up to about 45 um before its 128 pins fill both pin
layers, and the control logic under it would lose rows. The counter macros could
instead stack in the north-west corner, one over the other across a pin channel,
which frees 715 um of the row but takes about 500 um of the west edge's height, down
to the ingress pins. The routed utilization would then be about 71%, over the
bound, and the band under the key stack would hold the engines in less height. That
change needs a floorplan of its own and a new look at the engines' placement, not new
settings.

Not run here
------------

The kit's extra DRC rules and density rules ran on the derivative's GDS in separate
runs (``runs/compact_02_decks.rst``). The derivative has no I/O or lock revision.
