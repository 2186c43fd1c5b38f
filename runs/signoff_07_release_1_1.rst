Sign-off run 7: release 1.1, four revisions
===========================================

This run signs off the four layouts of release 1.1: the base and the I/O revision
rebuilt with the spare field (``runs/spares_01_field.rst``), and each of them with the
key-store lock made in metal (``runs/keylock_02_metal_change.rst``).

What changed before the run
---------------------------

* The base flow plans, places and locks the spare field after the first placement,
  bounds each clock leaf to 100 um, moves only SRAM taps that lead too little at
  global route, and repeats a detailed-route round while a net uses over 85% of its
  load or slew limit.
* The configuration takes the design description and the planted faults from each
  revision's part. The lock revisions' parts read the patched copy's design
  description and faults, and hold each layout to its start revision's final DEF
  (base layers, clock tree, ports, pins, pin order, outline, placement, and
  TopMetal1) with a goal of no cell added, removed, resized or moved.

Recording runs
--------------

Each revision was built by the make targets of the committed flow and recorded once,
one whole sign-off at a time::

  signoff run signoff/secoc_cmac.toml -j 8 -D variant=base -D build=build/secoc_cmac --record --out build/signoff/secoc_cmac-base
  signoff run signoff/secoc_cmac.toml -j 8 -D variant=eco -D build=build/secoc_cmac_eco --record --out build/signoff/secoc_cmac-eco
  signoff run signoff/secoc_cmac.toml -j 8 -D variant=base_keylock -D build=build/secoc_cmac_base_keylock --record --out build/signoff/secoc_cmac-base_keylock
  signoff run signoff/secoc_cmac.toml -j 8 -D variant=eco_keylock -D build=build/secoc_cmac_eco_keylock --record --out build/signoff/secoc_cmac-eco_keylock

Base::

  PASS  slack        39 of 39 items passed, 288 s
  PASS  lvs          12 of 12 items passed, 1194 s
  PASS  drc          3 of 3 items passed, 1222 s
  PASS  faults       2 of 2 items passed, 47 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-base: 30 passed; not applicable: frozen, rebuilt, levels, record

I/O revision::

  PASS  frozen       6 of 6 items passed, 532 s
  PASS  goals        4 of 4 items passed, 0 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-eco: 31 passed; not applicable: rebuilt, levels, record

Base with the lock::

  PASS  equiv        6 of 6 items passed, 246 s
  PASS  frozen       8 of 8 items passed, 466 s
  PASS  faults       3 of 3 items passed, 88 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-base_keylock: 31 passed; not applicable: rebuilt, levels, record

  frozen: base_layers, clock_tree, ports, pins, pin_order, outline, placement, layer/TopMetal1: 0 changes each
  goals: keylock_cells_changed 0 (at most 0)
  faults: key_lock_ignored caught by bench:run/test=keylock,seed=10: BENCH FAIL: [cycle 4800]
          KEY_CMD write of 00000001 with WSTRB 1111: response 00, expected 10 (lock 11)

I/O revision with the lock::

  PASS  frozen       8 of 8 items passed
  PASS  lvs          12 of 12 items passed, 1636 s
  PASS  drc          3 of 3 items passed, 1748 s
  PASS  faults       3 of 3 items passed, 91 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-eco_keylock: 31 passed; not applicable: rebuilt, levels, record

  frozen: base_layers, clock_tree, ports, pins, pin_order, outline, placement, layer/TopMetal1: 0 changes each

The ``rtl`` and ``equiv`` checks of the lock revisions compare the layout with the
patched RTL and with its synthesized netlist (47,328 logic cells; the released RTL
gives 47,332), so they prove the metal change against the new function. The lock's
changed nets carry wires on Metal1 to Metal5; TopMetal1, which carries the grid, is
unchanged, and TopMetal2 holds nothing in any revision.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - I/O revision
     - Base, lock
     - I/O revision, lock
   * - Setup slack, slow
     - +0.299 ns
     - +0.223 ns
     - +0.299 ns
     - +0.222 ns
   * - Hold slack, fast
     - +0.010 ns
     - +0.010 ns
     - +0.009 ns
     - +0.009 ns
   * - Power, workload run
     - 66.26 mW
     - 66.28 mW
     - 66.27 mW
     - 66.28 mW
   * - Static IR drop
     - 0.12%
     - 0.12%
     - 0.12%
     - 0.12%
   * - Cells added, removed, resized, moved
     - -
     - 0, 0, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted (sign-off's count)
     - -
     - 122
     - 101
     - 101

Release 1.0's base had +0.367 ns of setup and +0.039 ns of hold. The spare field
costs 0.068 ns of setup; the hold margin inside the block, +0.010 ns into
``u_key_lo`` from the control registers, came from the second repair round of the
detailed-route stage (``runs/spares_01_field.rst``).

The record rows
---------------

The base's and the I/O revision's rows were written by their ``--record`` runs and
then lost from the working tree by a ``git checkout`` of ``runs/signoff.csv``, before
they were committed. They were written again from each run's ``report.json``, in the
same format: the six base rows that the first write had changed (cell area, hold,
power, setup, timed endpoints and wire length) came out equal to it, and the I/O
revision's six changed the same way. The lock revisions' rows are as their runs wrote
them.

Not run
-------

* A clean-checkout ``make signoff`` over all four revisions, and a ``--release`` run
  of each, which compares the figures with these rows.
