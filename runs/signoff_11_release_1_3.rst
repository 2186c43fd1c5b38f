Sign-off run 11: release 1.3 from one command
=============================================

Release 1.3 adds the compact derivative to release 1.2's four revisions. This run
makes all five from one command on a clean checkout, with nothing built before it.

A clean clone of commit ``d7bbf8f``, with no build folder and an empty home folder,
ran::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release

The command synthesized the RTL, built the base to GDS, made the I/O revision and
both lock revisions by their scripts, built the compact derivative to GDS from the
same netlist, ran the own checks of all five, checked the four revisions' final DEF
files against release 1.2's checksums (``runs/release_1_2_def.sha256``), and then ran
one whole sign-off of each with ``--release``, which compares the figures with the
records in ``runs/signoff.csv`` and plants the faults marked for a release. It ran
from 12:48 to 15:57, 3 hours 9 minutes, with exit status 0. The layouts took the
first 37 minutes, and the five sign-offs the last two hours; two deck runs of the development build (``runs/compact_02_decks.rst``)
shared the machine with the sign-offs.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 66 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS secoc_cmac-base: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       2 of 2 items passed, 42 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-eco: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 91 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-base_keylock: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 84 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-eco_keylock: 32 passed; not applicable: rebuilt, levels
   PASS  faults       2 of 2 items passed, 64 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS secoc_cmac_compact: 31 passed; not applicable: frozen, rebuilt, levels

The own checks passed on all five, each with its planted fault failing: the clock
check (and a 0.05 ns skew limit), scan shift through 8 chains, the four-state reset
check on the synthesized and final netlists, the floorplan check with the spare field
(and the field without cluster ``c000``), the gated share (and a spare flop behind a
gate), and on the derivative the floorplan check of a bad outline.

.. code-block:: text

   == release 1.2 layouts against their recorded checksums
   build/secoc_cmac/final/secoc_cmac.def: OK
   build/secoc_cmac_eco/final/secoc_cmac.def: OK
   build/secoc_cmac_base_keylock/final/secoc_cmac.def: OK
   build/secoc_cmac_eco_keylock/final/secoc_cmac.def: OK

The clone's final DEF of the derivative equals the development build's byte for byte
(SHA-256 ``3c086c65...``), so the derivative's figures in its run record
(``runs/compact_01_floorplan.rst``) and in the README hold for this run. The main
figures read from the clone's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - I/O revision
     - Base, lock
     - I/O revision, lock
     - Compact derivative
   * - Setup, ns
     - +0.240
     - +0.240
     - +0.240
     - +0.240
     - +0.286
   * - Hold, ns
     - +0.134
     - +0.134
     - +0.134
     - +0.134
     - +0.133
   * - Power, workload run, mW
     - 38.05
     - 38.07
     - 38.06
     - 38.07
     - 36.00
   * - Die, um2
     - 3,711,682
     - 3,711,682
     - 3,711,682
     - 3,711,682
     - 2,968,710

Not run in this clone: the decks, ``make views`` and ``make idle-power``. The decks
and the derivative's views ran on the development build, whose layouts this run
rebuilt byte for byte.
