Density and extra DRC rules on the compact derivative
=====================================================

The kit's density rules and its extra DRC rules ran on the compact derivative's GDS,
outside the whole sign-off, on the development build of commit ``e7249c6``, whose
sign-off recorded the derivative's figures (``runs/compact_01_floorplan.rst``).

.. code-block:: sh

   make deck-density-compact THREADS=2
   make deck-extra-compact THREADS=2

Density
-------

The derivative fails 12 rules, all of them density minimums, as the base's lock
revision fails 13 (``runs/decks_03_release_1_2.rst``). ``make decks`` therefore
fails. The block is not filled; the top fills the die.

.. code-block:: text

   FAIL  drc          3 of 15 items passed, 1985 s
           fail rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: global minimums
           fail rule/M2Fil.h: 18, M3Fil.h: 8, M4Fil.h: 18, M5Fil.h: 15 of the 800 um windows

.. list-table::
   :header-rows: 1

   * - Layer
     - Compact derivative
     - Base, lock (release 1.2)
     - Rule
   * - Activ
     - 33.66%
     - 32.50%
     - 35 to 55% (AFil.g)
   * - GatPoly
     - 19.78%
     - 22.81%
     - at least 15%, passes
   * - Metal1
     - 29.05%
     - 25.50%
     - 35 to 60% (M1.j); every 800 um window passes M1Fil.h, where the base has 5 under
   * - Metal2
     - 18.31%
     - 15.34%
     - 35 to 60% (M2.j)
   * - Metal3
     - 24.92%
     - 20.69%
     - 35 to 60% (M3.j)
   * - Metal4
     - 21.90%
     - 18.77%
     - 35 to 60% (M4.j)
   * - Metal5
     - 21.84%
     - 18.76%
     - 35 to 60% (M5.j)
   * - TopMetal1
     - 16.67%
     - 16.65%
     - 25 to 70% (TM1.c)
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70% (TM2.c)

The same cells and wires in a smaller die make every metal layer denser, by 3 to 4
points, and Metal1 now meets the window rule. The global minimums still fail without
fill.

Extra DRC rules
---------------

They pass: 862 rules, no marker, and the GDS agrees with the database. With two
threads the sign-off ran the extra rules as one flat run, 2 hours 22 minutes,
where the lock revisions' runs with three threads took 85 minutes in six parts.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 8516 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
           note: density was not checked
