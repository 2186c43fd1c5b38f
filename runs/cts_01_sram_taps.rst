Clock tree run 1: SRAM taps and the aclk delay
===============================================

These runs built the clock trees on the placements of the real netlist
(49,148 cells after synthesis, 7,653 scan flops, nine SRAMs with 13 clock
pins, two clock gates of 1,040 flops each). The clock tree stage takes the
SRAM clock pins off ``clk``, builds one tree for ``clk`` and one for
``aclk`` (clusters of at most 8, ``-max_skew 0.3``), hangs each SRAM on a
buffer from a tree net with a free load, delays the root of ``aclk``, reads
the constraints again and repairs setup and hold at both corners.

Tree
----

On the placement of 20:11 (``make cts``, 8 threads, 32 s, tree step 0.9 GB)
the tree builder gave:

.. list-table::
   :header-rows: 1

   * - Clock
     - Latency, slow (ps)
     - Skew (ps)
     - Largest register clock slew (ps)
   * - ``clk``
     - 1,697 to 1,792
     - 95
     - 114
   * - ``aclk``
     - 1,085 to 1,104
     - 19
     - 64

Seven buffers at the ``aclk``
port, added one at a time until the means were within 0.1 ns at the slow
corner, brought the gap from 0.676 to 0.021 ns (slow) and from 0.272 to
-0.010 ns (fast). The mean latencies were then 1.755 and 0.817 ns for
``clk`` and 1.779 and 0.844 ns for ``aclk``.

SRAM taps
---------

The first version took, for each SRAM, the nearest tree net whose tap the
timer placed no later than the SRAM's capture registers less 0.05 ns. On the
trial floorplan's routed layout (see the routing record) the clock check then
read::

  PASS slow func  clk skew (7211 pins)                      0.596 ns (limit 0.6)
       earliest 1.340 u_stage_hi.u_macro/A_CLK
       latest   1.937 u_pass_through.stage2_q\[32\]$_DFF_P_/CLK

The registers alone spread over 0.354 ns; the SRAMs, 0.2 to 0.3 ns early,
took up the rest. The SRAMs also have a hold time of about 1.0 ns at the slow
corner, so each picosecond of lead is a picosecond more of hold delay on
every address and data input.

The selection now tries the latest nets within 600 um first, then the
nearest, and as a last resort adds buffers behind the tap of the nearest
early net. On the placement as built, the key stack found no fitting net in
the first pass (9 candidates with a free load within reach), and its four
SRAMs took the second.

.. list-table:: SRAM lead over the earliest capture register, slow corner, estimated, ns
   :header-rows: 1

   * - SRAM
     - nearest first (18:59 placement)
     - latest first (20:11 placement)
   * - ``u_ctx``
     - 0.217
     - 0.222
   * - ``u_fresh_hi``
     - 0.193
     - 0.139
   * - ``u_fresh_lo``
     - 0.230
     - 0.171
   * - ``u_key_hi``
     - 0.271
     - 0.334 (second pass)
   * - ``u_key_lo``
     - 0.272
     - 0.321 (second pass)
   * - ``u_stage_hi``
     - 0.182
     - 0.166
   * - ``u_stage_lo``
     - 0.213
     - 0.156
   * - ``u_sub_hi``
     - 0.273
     - 0.335 (second pass)
   * - ``u_sub_lo``
     - 0.294
     - 0.166

Timing
------

Worst and total negative slack in ns, with the test controls free, on
estimated wires, 20:11 placement:

.. list-table::
   :header-rows: 1

   * - Step
     - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - after the tree
     - slow
     - -1.086
     - -22.862
     - -0.476
     - -27.361
   * - after the tree
     - fast
     - 1.804
     - 0
     - -0.241
     - -13.332
   * - after repair
     - slow
     - 0.331
     - 0
     - 0.177
     - 0
   * - after repair
     - fast
     - 2.023
     - 0
     - 0.100
     - 0

Hold repair, at a margin of 0.1 ns, inserted 1,144 buffers (1,326 on the
18:59 placement, 287 of them in the pass-through's first stage, whose clock
arrives about 0.2 ns after the mean and whose inputs have a minimum delay of
0).

After routing
-------------

The trial floorplan was routed with the new selection and checked on its
extracted layout (clock check, midpoint arrivals):

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew, slow
     - Skew, fast
     - Least SRAM lead, slow
     - Least SRAM lead, fast
     - Setup WNS, slow
   * - ``-max_skew 0.3``, setup margin 0.05
     - 0.590
     - 0.220
     - 0.042 (``u_key_hi``)
     - 0.005 (``u_key_hi``)
     - -0.119
   * - ``-max_skew 0.15``, setup margin 0.2
     - 0.596
     - 0.221
     - 0.080 (``u_key_lo``)
     - 0.013 (``u_sub_hi``)
     - -0.269

The SRAMs still set the low end of the skew at the slow corner: the
extracted leads came out 0.07 to 0.1 ns larger than the estimates there
(0.22 to 0.34 ns for most SRAMs), and smaller at the fast corner, where the
key stack's taps end within 20 ps of their limit. The tighter skew bound
narrowed the tree as built (96 against 145 ps; 310 against 365 ps by the
timer) but not the routed spread, and the larger setup margin did not carry
through routing, so the stage keeps ``-max_skew 0.3`` and a margin of
0.05 ns. With 0.004 to 0.010 ns left under the 0.6 ns limit, the skew has
no margin on this floorplan.

Crossings
---------

After repair on the 20:11 placement, the worst hold slack of the paths
between the clocks was 0.471 ns (``clk`` to ``aclk``) and 0.177 ns
(``aclk`` to ``clk``) at the slow corner, 0.146 and 0.101 ns at the fast
one. The stage holds 1,176 hold buffers in all.

Not checked
-----------

The estimates of the layout tool and of ``openroad`` disagree: on the 18:59 database
``openroad``'s placement estimate put the ``clk`` mean at 1.891 ns against
1.566 ns, and the ``aclk`` gap at 0.247 ns against 0.074 ns. The delay of
``aclk`` is set on the layout tool's estimate; on the trial's extracted layouts the
clock check read gaps of 0.069 to 0.083 ns at the slow corner and 0.044 to 0.048 ns at the fast one. The tap selection of the placement
as built has not been through a detailed route. On its clock tree database
with ``openroad``'s placement estimates, the clock check failed::

  FAIL slow func  clk skew (7516 pins)                      0.743 ns (limit 0.6)
  FAIL slow func  u_sub_lo.u_macro/A_CLK lead on 64 captures   -0.039 ns (limit >=0.0)
  FAIL fast func  u_sub_lo.u_macro/A_CLK lead on 64 captures   -0.080 ns (limit >=0.0)

These estimates put the ``clk`` mean at 2.069 ns against the layout tool's
1.755 ns, while on the trial its own estimate (1.718 ns) came within
0.02 ns of the extracted mean (1.703 ns), so this result says little about
the routed block. ``u_sub_lo``, which the layout tool placed within 1 ps of its
fast limit, is still the tap to watch.
