Density and extra DRC rules on the lock revisions
=================================================

The GDS files that ship last are those of the two lock revisions, so the kit's
density rules and its extra DRC rules were run on each of them once, outside the
whole sign-off, from copies of the sign-off configuration kept outside the
repository: the lock revision's part inlined, with ``decks.density = true`` for the
density runs and ``decks.extra_rules = true`` for the extra rules.

.. code-block:: sh

   signoff run density_base_keylock.toml --only drc -j 2 --out build/signoff/density-base_keylock
   signoff run density_eco_keylock.toml --only drc -j 2 --out build/signoff/density-eco_keylock
   signoff run extra_base_keylock.toml --only drc -j 3 --out build/signoff/extra-base_keylock
   signoff run extra_eco_keylock.toml --only drc -j 2 --out build/signoff/extra-eco_keylock

Density
-------

Both runs failed the same 13 rules, all of them density minimums, as the base did in
release 1.0 (``runs/decks_01_density.rst``). The release rules and the comparison of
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

The extra rules did not finish before these files were committed. The run on the
base's lock revision had split the deck into six parts and finished four of them
(``extra1`` to ``extra4``), each with no marker; ``extra0``, ``extra5`` and the wells
part were still running. The run on the I/O revision's lock revision, started later
with two threads, was stopped, because it could not finish in the time left. The
extra rules are therefore not signed off on the layouts of release 1.1, and stand
open. In release 1.0 they
passed on both revisions' GDS (``runs/signoff_06_release.rst``); the layouts of
release 1.1 differ by the spare field, the tree and the repairs around them, and by
the lock's wires.
