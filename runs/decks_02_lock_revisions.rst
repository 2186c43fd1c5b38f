Density and extra DRC rules on the lock revisions
=================================================

The GDS files that ship last are those of the two lock revisions, so the kit's
density rules and its extra DRC rules were run on each of them once, outside the
whole sign-off. The first runs used copies of the sign-off configuration kept
outside the repository, with the lock revision's part inlined and
``decks.density = true`` or ``decks.extra_rules = true``:

.. code-block:: sh

   signoff run density_base_keylock.toml --only drc -j 2 --out build/signoff/density-base_keylock
   signoff run density_eco_keylock.toml --only drc -j 2 --out build/signoff/density-eco_keylock
   signoff run extra_base_keylock.toml --only drc -j 3 --out build/signoff/extra-base_keylock
   signoff run extra_eco_keylock.toml --only drc -j 2 --out build/signoff/extra-eco_keylock

``make decks`` (from commit ``ab2d40d``) now writes those configurations from the
committed one, and every deck run below was made again with it, on the same GDS
files:

.. code-block:: sh

   make deck-density-base_keylock THREADS=3    # and deck-density-eco_keylock
   make deck-extra-base_keylock THREADS=4      # and deck-extra-eco_keylock

Density
-------

Both runs failed the same 13 rules, all of them density minimums, as the base did in
release 1.0 (``runs/decks_01_density.rst``), and the runs of ``make decks`` failed
the same rules with the same window counts (2120 s on the base's lock revision,
2783 s on the I/O revision's). ``make decks`` therefore fails. The release rules and the comparison of
GDS and database passed in both (3 of 16 items). The block is not filled; the top
fills the die.

.. code-block:: text

   FAIL  drc          3 of 16 items passed, 2370 s      (base with the lock; 2406 s for the I/O revision's)
           fail rule/AFil.g, M1.j, M2.j, M3.j, M4.j, M5.j, TM1.c, TM2.c: global minimums
           fail rule/M1Fil.h: 5, M2Fil.h: 18, M3Fil.h: 15, M4Fil.h: 18, M5Fil.h: 16 of the 800 um windows

.. list-table::
   :header-rows: 1

   * - Layer
     - Base, lock
     - I/O revision, lock
     - Rule
   * - Activ
     - 32.64%
     - 32.64%
     - 35 to 55% (AFil.g)
   * - GatPoly
     - 22.56%
     - 22.56%
     - at least 15%, passes
   * - Metal1
     - 25.79%
     - 25.79%
     - 35 to 60% (M1.j)
   * - Metal2
     - 15.85%
     - 15.86%
     - 35 to 60% (M2.j)
   * - Metal3
     - 21.61%
     - 21.61%
     - 35 to 60% (M3.j)
   * - Metal4
     - 18.82%
     - 18.93%
     - 35 to 60% (M4.j)
   * - Metal5
     - 18.82%
     - 18.86%
     - 35 to 60% (M5.j)
   * - TopMetal1
     - 16.65%
     - 16.65%
     - 25 to 70% (TM1.c)
   * - TopMetal2
     - 0%
     - 0%
     - 25 to 70% (TM2.c)

Against release 1.0's base, Activ rose from 32.54% to 32.64% and Metal1 from 25.56%
to 25.79% with the spare field; the other layers moved by less than 0.4 points.

Extra rules
-----------

The first attempt, in the session that built the lock revisions, did not finish:
the run on the base's lock revision had finished four of its six parts when it was
stopped, and the I/O revision's was stopped early. The runs were then made again
with ``make decks`` (commit ``ab2d40d``), which writes the sign-off configuration
with ``decks.extra_rules = true`` to ``build/decks`` and runs the ``drc`` check
alone, both revisions side by side at four threads each:

.. code-block:: sh

   make deck-extra-base_keylock THREADS=4
   make deck-extra-eco_keylock THREADS=4

Both passed. The deck ran in nine parts on each GDS, and no part gave a marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4222 s      (base with the lock; 4226 s for the I/O revision's)
           extra0  194 rules, 0 errors, 3866 s         extra5  93 rules, 0 errors, 734 s
           extra1 to extra4, 0 errors, 593 to 2319 s   front, back and wells (release rules), clean

The GDS files checked are those of the development build. The clean-checkout
builds of ``runs/signoff_08_release_1_1_clean.rst`` gave lock GDS files that
``strmcmp`` finds equal to them, so the results hold for the layouts that ship.
The extra rules stay out of ``make signoff`` because each run takes over an hour
here.
