Sign-off run 8: release 1.1 from a clean checkout
=================================================

Release 1.1 was rebuilt as a new user would build it: a clean clone of the release
commit, an empty build folder, an empty home folder, and one command::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release

The command builds the base to GDS, the I/O revision and both lock revisions, runs the
own checks of all four, and then one whole sign-off of each revision with
``--release``, which compares its figures with ``runs/signoff.csv`` (written by the
recording runs of run 7) and plants the faults marked for a release too.

First attempt: an empty build folder for three revisions
--------------------------------------------------------

The first clean run, of commit ``ab2d40d``, built all four revisions and passed every
own check, and the base's sign-off passed with its record compared (31 checks). The
I/O revision's sign-off then stopped on every layout check at once::

  ERROR size         0 of 1 items passed, 0 s
          error run: files.synth: there is no file /synth/secoc_cmac.v
  ERROR slack        0 of 1 items passed, 0 s
          error run: files.def: there is no file /final/secoc_cmac.def
  SIGNOFF FAIL secoc_cmac-eco (not signed off): 6 passed; failed: gatesim, size, equiv, ...

``make signoff`` passed ``-D build=`` with an empty folder to the I/O and lock
revisions. The list of revisions and their folders was assigned with ``:=`` in the
Makefile, ahead of the ECO rules that define the I/O and lock folders, so those names
were still empty when the list was expanded. Run 7 had not shown it, because its four
sign-offs were started by hand, one at a time, with their folders written out. The
list is now expanded late (commit ``7c07a26``). The run was stopped, and the lock
bench and documents that had landed meanwhile went into the second run's commit.

The four GDS files of the first run were compared with those of the development build
that run 7 signed off, with ``strmcmp``: all four are equal, so the flow repeats
exactly from a clean checkout.

Second run: commit 7c07a26
--------------------------

Against run 7, the commit adds the lock bench's new steps (``tb/README.rst``, Lock
revisions), the late list of revisions in the Makefile, ``make decks`` and documents.
The layouts did not change: the four GDS files of this run are equal to those of run
7, by ``strmcmp``.

Base::

  PASS  bench        16 of 16 items passed, 43 s
  PASS  equiv        6 of 6 items passed, 312 s
  PASS  slack        39 of 39 items passed, 333 s
  PASS  gatesim      24 of 24 items passed, 711 s
  PASS  mutants      2 of 2 items passed, 1192 s
  PASS  lvs          12 of 12 items passed, 1428 s
  PASS  drc          3 of 3 items passed, 1528 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       2 of 2 items passed, 41 s
  PASS  record       21 of 21 items passed, 0 s
  SIGNOFF PASS secoc_cmac-base: 31 passed; not applicable: frozen, rebuilt, levels

I/O revision::

  PASS  bench        16 of 16 items passed, 47 s
  PASS  equiv        6 of 6 items passed, 263 s
  PASS  slack        39 of 39 items passed, 340 s
  PASS  frozen       6 of 6 items passed, 530 s
  PASS  lvs          12 of 12 items passed, 1524 s
  PASS  drc          3 of 3 items passed, 1551 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 33 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS secoc_cmac-eco: 32 passed; not applicable: rebuilt, levels

Base with the lock::

  PASS  bench        16 of 16 items passed, 69 s
  PASS  equiv        6 of 6 items passed, 342 s
  PASS  gatesim      24 of 24 items passed, 444 s
  PASS  frozen       8 of 8 items passed, 593 s
  PASS  mutants      2 of 2 items passed, 881 s
  PASS  drc          3 of 3 items passed, 1535 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 54 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS secoc_cmac-base_keylock: 32 passed; not applicable: rebuilt, levels

  frozen: base_layers, clock_tree, ports, pins, pin_order, outline, placement, layer/TopMetal1: 0 changes each
  goals: keylock_cells_changed 0 (at most 0)
  faults: key_lock_ignored caught by bench:run/test=keylock,seed=10: BENCH FAIL: [cycle 4800]
          KEY_CMD write of 00000001 with WSTRB 1111: response 00, expected 10 (lock 11)

I/O revision with the lock::

  PASS  bench        16 of 16 items passed, 48 s
  PASS  equiv        6 of 6 items passed, 334 s
  PASS  gatesim      24 of 24 items passed, 513 s
  PASS  frozen       8 of 8 items passed, 592 s
  PASS  mutants      2 of 2 items passed, 860 s
  PASS  drc          3 of 3 items passed, 1478 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       3 of 3 items passed, 66 s
  PASS  record       22 of 22 items passed, 0 s
  SIGNOFF PASS secoc_cmac-eco_keylock: 32 passed; not applicable: rebuilt, levels

  frozen: base_layers, clock_tree, ports, pins, pin_order, outline, placement, layer/TopMetal1: 0 changes each
  goals: keylock_cells_changed 0 (at most 0)

``make signoff`` ended with status 0. Every own check passed on all four revisions:
the clock check, the scan shift through all eight chains, the four-state reset check
and the floorplan check with the spare field, each with its planted fault failing as
it should. The ``lock`` check applied here, since the clone sat beside the locked
limits, and passed on all four.

Figures
-------

The figures equal those of run 7 and the README's table, to the digits that the
table gives:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - I/O revision
     - Base, lock
     - I/O revision, lock
   * - Setup slack, slow
     - +0.2994 ns
     - +0.2227 ns
     - +0.2992 ns
     - +0.2224 ns
   * - Hold slack
     - +0.0096 ns
     - +0.0096 ns
     - +0.0092 ns
     - +0.0092 ns
   * - Power, workload run
     - 66.259 mW
     - 66.277 mW
     - 66.265 mW
     - 66.283 mW
   * - Clock skew and insertion delay, slow (clock check)
     - 0.579, 1.996 ns
     - 0.579, 1.996 ns
     - 0.579, 1.997 ns
     - 0.579, 1.997 ns

The lock bench of this commit ran at gate level too: ``gatesim`` passed its 24
items on the synthesized and final netlists of both lock revisions, and the mutants
left the same two survivors as before (27 and 96).

Views
-----

``make views THREADS=8`` then built each revision's hand-off views in the clean
clone: abstract LEF, Liberty and SPEF at three corners, GDS, netlist, DEF, and the
seven constraint files, each revision's from its own sign-off run of this
commit. The reference arrivals in the constraints equal those of the development
build (``clk`` at 1.829175 ns in the base and 1.831120 ns in the base's lock
revision at the slow corner).

Not run
-------

* The kit's density rules and extra DRC rules, which ``make signoff`` leaves out
  (``runs/decks_02_lock_revisions.rst``, made with ``make decks`` on GDS files equal
  to these).
