Density rules on the base layout
================================

The kit's density rules were run once on the GDS of sign-off run 5 (the base
layout that ``make signoff`` builds from commit ``21eaf45`` onward, unchanged
since). The run used a copy of the sign-off configuration with ``decks.density``
set, outside the repository:

.. code-block:: sh

   signoff run density.toml --only drc -j 4 -D build=build/secoc_cmac --out build/signoff/density

It took 33 minutes and failed 13 rules, all of them density minimums. The
release rules of the same run and the comparison of GDS and database passed.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 1999 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M1Fil.h: 5 of '5.18. M1Fil.h: Min. Metal1 and Metal1:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           ...
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The deck's density table, over the die of 3,711,682 um2:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density
     - Rule
     - 800 um windows under 25%
   * - Activ
     - 32.54%
     - 35 to 55% (AFil.g)
     - -
   * - GatPoly
     - 22.73%
     - at least 15%, passes
     - -
   * - Metal1
     - 25.56%
     - 35 to 60% (M1.j)
     - 5 (M1Fil.h)
   * - Metal2
     - 15.62%
     - 35 to 60% (M2.j)
     - 18 (M2Fil.h)
   * - Metal3
     - 21.23%
     - 35 to 60% (M3.j)
     - 15 (M3Fil.h)
   * - Metal4
     - 18.58%
     - 35 to 60% (M4.j)
     - 18 (M4Fil.h)
   * - Metal5
     - 18.79%
     - 35 to 60% (M5.j)
     - 16 (M5Fil.h)
   * - TopMetal1
     - 16.65%
     - 25 to 70% (TM1.c)
     - -
   * - TopMetal2
     - 0%
     - 25 to 70% (TM2.c)
     - -

Decision
--------

The block is not filled; the top fills it. TopMetal2 belongs to the top, so the
block can never meet TM2.c alone, and the kit's fill generator works inside the
chip's seal ring, so the top runs fill over the whole die in any case. One fill
at the top also sees windows that straddle the block's edge, which a fill of the
block's own cannot. The layer figures above go to the integration notes, with
the margin that the block's timing leaves for the coupling of that fill: the
block is extracted without fill, at +0.367 ns setup (slow) and +0.039 ns hold
(fast) in sign-off run 5.

Not run: the density rules on the I/O revision's layout, whose cells and fill
cells are the base's and whose wires differ only at the egress nets.
