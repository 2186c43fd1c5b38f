Sign-off run 9: release 1.2
===========================

Release 1.2 rebuilds the base on new layers, with 49 clock gates, a spare box for
each of the control, command and tag units, and the margins that release 1.1 gave
away; the I/O revision and both lock revisions are made again from it by their
scripts. The sign-off ran twice on each revision: once with ``--record`` on the
development build, which wrote the figures that later runs are compared with, and
once with ``--release`` in a clean clone.

Recording runs
--------------

The development build of commit ``7e84f97`` (``make gds eco keylock``) was signed off
one revision at a time, ``signoff run signoff/secoc_cmac.toml -j 8 -D variant=V -D
build=B --record``, and the own checks of all four (``make own-checks
eco-own-checks keylock-own-checks``) ran beside them and passed. All four gave
SIGNOFF PASS:

.. code-block:: text

   SIGNOFF PASS secoc_cmac-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS secoc_cmac-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS secoc_cmac-base_keylock: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS secoc_cmac-eco_keylock: 31 passed; not applicable: rebuilt, levels, record

Each took 25 to 28 minutes, most of it in DRC and LVS. The goals of the project's
configuration held in each:

.. code-block:: text

   goals power_mw 38.052 (at most 50)
   goals setup_slack_ns 0.23966 (at least 0.2)
   goals hold_slack_ns 0.13445 (at least 0.03)
   goals eco_cells_added_or_moved 0 (at most 1500)              (I/O revision)
   goals keylock_cells_changed 0 (at most 0)                    (lock revisions)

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
   * - Internal, switching, mW
     - 21.42, 16.62
     - 21.42, 16.64
     - 21.42, 16.63
     - 21.42, 16.64
   * - Clock, sequential, combinational, mW
     - 6.75, 14.57, 12.86
     - 6.75, 14.57, 12.87
     - 6.75, 14.57, 12.86
     - 6.75, 14.57, 12.87
   * - Static IR drop
     - 0.10%
     - 0.10%
     - 0.10%
     - 0.10%
   * - Logic cells after synthesis
     - 39,895
     - 39,895
     - 40,095
     - 40,095
   * - Coverage, lines and branches
     - 99.80%, 98.57%
     - 99.80%, 98.57%
     - 99.80%, 98.59%
     - 99.80%, 98.59%
   * - Mutants caught
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20
     - 29 of 30, 18 of 20

The worst setup path in every revision runs from the key capture registers, the
latest sinks of the tree behind their gate, into an engine's S-box stage; the worst
hold is a scan link inside the pass-through's first stage. ``m_axis_tready`` keeps
+0.646 ns in the I/O revision (``make port-margin``). The clock gates' enables keep
+1.00 ns of setup and +0.31 ns of hold at least, and the ingress entries' gates,
enabled from ``s_axis_tvalid`` at the I/O revision's 4.0 ns, +1.60 ns.

``make idle-power`` on each revision's layout, with its recording run's typical
parasitics, read 12.280 mW idle for the base, 12.282 mW for the I/O revision and the
base's lock revision, and 12.283 mW for the I/O revision's lock revision.

The power split goals carry no bound, and ``--record`` keeps only the main figures in
``runs/signoff.csv``; the split is in each run's ``report.json`` and in the table
above.

Release run
-----------

A clean clone of commit ``7be4eaa``, with an empty build folder and an empty home
folder, built the four revisions (``make gds eco keylock THREADS=8``). Its four DEF
files equal the development build's byte for byte, and ``strmcmp`` finds the four
GDS files equal to the development build's, so the flow repeats exactly from a clean
checkout. Once the records were committed, the clone took commit ``b16ac6c``, which
changes only documents and ``runs/signoff.csv`` against ``7be4eaa``, and ran::

  make signoff THREADS=8 SIGNOFF_FLAGS=--release

It found every layout current by content, ran the own checks of all four revisions,
which all passed, and then one whole sign-off of each with ``--release``, which
compares its figures with the records and plants the faults marked for a release
too. All four gave SIGNOFF PASS, with every recorded figure within its bar:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS secoc_cmac-base: 31 passed; not applicable: frozen, rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-eco: 32 passed; not applicable: rebuilt, levels
   PASS  faults       3 of 3 items passed, 65 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-base_keylock: 32 passed; not applicable: rebuilt, levels
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS secoc_cmac-eco_keylock: 32 passed; not applicable: rebuilt, levels

The own checks, in each of the four revisions:

.. code-block:: text

   clock: all passed
   clock check failed a 0.05 ns skew limit, as it should
   PASS scan: 8069 scan flops in 8 chains (1085, 1085, 1085, 1085, 1085, 1085, 1086, 473), 1456 buffers on scan_en
   xcheck: every control output is known after reset
   check_floorplan: all 12 checks passed
   floorplan check failed the spare field without c000, as it should
   gated share: PASS
   gated share check failed a spare flop behind a gate, as it should

The make command took from 03:46 to 05:42, about 2 hours, of which about 27 minutes were
the own checks and 20 to 25 minutes each sign-off. ``make views`` then rebuilt each
revision's hand-off views and self-contained constraints in the clone.

Not run in this clone: the decks, which ran on the development build's lock
revisions, whose GDS files equal the clone's (``runs/decks_03_release_1_2.rst``).
