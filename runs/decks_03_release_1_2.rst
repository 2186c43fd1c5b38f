Density and extra DRC rules on release 1.2's lock revisions
===========================================================

The two lock revisions' GDS files ship last, so the kit's extra DRC rules and its
density rules were run on each of them again for release 1.2, outside the whole
sign-off, on the development build of commit ``7e84f97``. The clean clone of the
release run built the same four DEF files, byte for byte, so these GDS files are
the release's (``runs/signoff_09_release_1_2.rst``).

.. code-block:: sh

   make deck-extra-base_keylock THREADS=3      # and deck-extra-eco_keylock, side by side
   make deck-density-base_keylock THREADS=2    # and deck-density-eco_keylock, side by side

Extra DRC rules
---------------

Both passed: 862 rules, no marker, and the GDS agrees with the database.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 5106 s      (base with the lock; 5060 s for the I/O revision's)
           note: density was not checked

Density
-------

Both failed the same 13 rules as in release 1.1 (``runs/decks_02_lock_revisions.rst``),
all of them density minimums, with the same window counts. ``make decks`` therefore
fails. The block is not filled; the top fills the die.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2298 s      (base with the lock; 2327 s for the I/O revision's)
           fail rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: global minimums
           fail rule/M1Fil.h: 5, M2Fil.h: 18, M3Fil.h: 15, M4Fil.h: 18, M5Fil.h: 16 of the 800 um windows

.. list-table::
   :header-rows: 1

   * - Layer
     - Base, lock
     - I/O revision, lock
     - Release 1.1
     - Rule
   * - Activ
     - 32.50%
     - 32.50%
     - 32.64%
     - 35 to 55% (AFil.g)
   * - GatPoly
     - 22.81%
     - 22.81%
     - 22.56%
     - at least 15%, passes
   * - Metal1
     - 25.50%
     - 25.50%
     - 25.79%
     - 35 to 60% (M1.j)
   * - Metal2
     - 15.34%
     - 15.34%
     - 15.85%
     - 35 to 60% (M2.j)
   * - Metal3
     - 20.69%
     - 20.68%
     - 21.61%
     - 35 to 60% (M3.j)
   * - Metal4
     - 18.77%
     - 18.89%
     - 18.82%
     - 35 to 60% (M4.j)
   * - Metal5
     - 18.76%
     - 18.80%
     - 18.82%
     - 35 to 60% (M5.j)
   * - TopMetal1
     - 16.65%
     - 16.65%
     - 16.65%
     - 25 to 70% (TM1.c)
   * - TopMetal2
     - 0%
     - 0%
     - 0%
     - 25 to 70% (TM2.c)

The release 1.1 column is its base lock revision. The gated base has fewer cells
(the hold multiplexers went), so Metal2 and Metal3 are a little sparser.

Not run: the decks on the base and the I/O revision without the lock, which differ
from their lock revisions only in the lock's spares and 100 nets.
