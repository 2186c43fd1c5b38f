Sign-off run 10: release 1.2 from one command
=============================================

Release 1.2's clean-checkout run (sign-off run 9) took two make commands in one
clone: ``make gds eco keylock`` at ``7be4eaa``, then ``make signoff`` at
``b16ac6c`` on those layouts. This run makes the whole release from one command on
a clean checkout, with nothing built before it.

A clean clone of commit ``a8ae382`` (release 1.2's flow, RTL and records; against
``b16ac6c`` it changes only documents), with no build folder and an empty home
folder, ran::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release

The command synthesized the RTL, built the base to GDS, made the I/O revision and
both lock revisions by their scripts, ran the own checks of all four, and then one
whole sign-off of each with ``--release``, which compares the figures with the
records in ``runs/signoff.csv`` and plants the faults marked for a release. It ran
from 06:15 to 08:39, 2 hours 24 minutes, with exit status 0.

.. code-block:: text

   PASS  faults       2 of 2 items passed, 36 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS secoc_cmac-base: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  faults       2 of 2 items passed, 36 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-eco: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 52 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-base_keylock: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 50 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-eco_keylock: 32 passed; not applicable: rebuilt, levels

The own checks passed in each of the four revisions, with the same lines as in run
9: the clock check (and its planted skew fault), scan shift through 8 chains of
8,069 flops, the four-state reset check on the synthesized and final netlists, the
floorplan check with the spare field (and the field without cluster ``c000``), and
the gated share (and a spare flop behind a gate).

The clone's four final DEF files equal the development build's byte for byte
(``cmp``), so every figure of release 1.2 in the README and in run 9 holds for this
run. The main figures read from the clone's reports:

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - I/O revision
     - Base, lock
     - I/O revision, lock
   * - Setup, ns
     - +0.240
     - +0.240
     - +0.240
     - +0.240
   * - Hold, ns
     - +0.134
     - +0.134
     - +0.134
     - +0.134
   * - Power, workload run, mW
     - 38.05
     - 38.07
     - 38.06
     - 38.07

Not run in this clone: the decks, ``make views`` and ``make idle-power``. Their
inputs are the same layouts, on which run 9 and the deck record
(``runs/decks_03_release_1_2.rst``) ran them.
