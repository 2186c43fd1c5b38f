Sign-off run 6: release 1.0, both revisions
===========================================

This run closes the base after the bench and limit changes and signs off the
I/O revision for the first time. The layouts did not change: the base is that
of run 5, and the I/O revision is the ECO of ``runs/eco_01_north_egress_pins.rst``
on it.

What changed before the run
---------------------------

* The specification's limits gained the outline as a goal: the die at most
  3,712,000 um2.
* The bench gained a ``rates`` run (PDUs of one length, 768 bytes, failing above
  5.0 cycles per block, and mixed lengths on distinct contexts), directed
  counter reads and a counter write swept over another context's write-back in
  ``same_context``, and an exact-cycle case in ``resets`` that catches mutant 109.
* Two planted faults stand in the configuration as ``[[fault]]`` entries, so the
  ``faults`` check applies on every whole run.
* The configuration takes its modes from a part for each revision, and the I/O
  revision's part (``signoff/secoc_cmac_eco.toml``) adds the frozen table against
  the base's final DEF, its port budgets and a goal of at most 1,500 cells added
  or moved.

Recording runs
--------------

After ``make signoff THREADS=8`` had built the I/O revision and run the own checks
on both (a first attempt passed ``--record`` and ``--release`` together, which the
sign-off refuses), each revision was recorded in a run of its own. The files that the sign-off
reads were those of commit ``28c4d93``; the commits after it, up to ``a7d411f``,
changed the views, the documents, the picture, the tool notes and the record::

  signoff run signoff/secoc_cmac.toml -j 8 -D build=build/secoc_cmac --record --out build/signoff/secoc_cmac-base
  signoff run signoff/secoc_cmac.toml -j 8 -D variant=eco -D build=build/secoc_cmac_eco --record --out build/signoff/secoc_cmac-eco

Base::

  PASS  bench        16 of 16 items passed, 44 s
  PASS  slack        39 of 39 items passed, 355 s
  PASS  mutants      2 of 2 items passed, 1191 s
  PASS  drc          3 of 3 items passed, 1453 s
  PASS  goals        3 of 3 items passed, 0 s
  PASS  faults       2 of 2 items passed, 43 s
  N/A   record       19 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-base: 30 passed; not applicable: frozen, rebuilt, levels, record

I/O revision::

  PASS  frozen       6 of 6 items passed, 599 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  faults       2 of 2 items passed, 39 s
  N/A   record       20 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-eco: 31 passed; not applicable: rebuilt, levels, record

The faults check planted each patch in a copy of the project; the bench failed
on both::

  counter_read_early caught by bench:run/test=same_context,seed=4: BENCH FAIL: [cycle 6115] counter read during traffic returned 00000001fffffff8; ...
  writeback_ignores_hold caught by bench:run/test=same_context,seed=4: %Error: secoc_cmac.sv:774: Assertion failed in secoc_cmac_tb.dut: 'assert' failed.

The second is stopped by the RTL's own assertion on port B before the bench's
port check reaches it; with that assertion taken out of a scratch copy, the port
check alone failed too (``tb/README.rst``).

The frozen check of the I/O revision counted ``cells_added=0 cells_removed=0
cells_resized=0 cells_moved=0 nets_rerouted=108``, and ``logic``, ``clock_tree``,
``ports``, ``outline``, ``placement`` and ``netlist`` were unchanged.

.. list-table:: Figures of both revisions
   :header-rows: 1

   * - Figure
     - Base
     - I/O revision
   * - setup slack, worst mode and corner
     - +0.367 ns
     - +0.283 ns (``m_axis_tready``)
   * - hold slack
     - +0.039 ns
     - +0.039 ns
   * - clk skew, own check, slow / fast
     - 0.531 / 0.200 ns
     - 0.531 / 0.200 ns
   * - clk insertion delay, slow
     - 1.759 ns
     - 1.759 ns
   * - least SRAM lead, slow / fast
     - 0.102 / 0.039 ns
     - 0.102 / 0.039 ns
   * - wire length
     - 6,115,348 um
     - 6,144,400 um
   * - static IR drop
     - 0.14%
     - 0.14%
   * - power, workload
     - 65.05 mW
     - 65.07 mW
   * - mutants, all / control
     - 29 of 30 / 19 of 20
     - the same

Own checks
----------

``make signoff`` ran the own checks on both revisions before the recording
runs: the clock check (with its planted 0.05 ns skew limit failing, as it
should), the scan shift through all 8 chains with both planted faults caught,
the four-state reset check on the synthesized and final netlists with its
planted fault caught, and the floorplan check on the final layouts, which for
the I/O revision holds the egress pins to the north edge and fails the base's
pin sides with 103 problems, as it should.

Extra DRC rules
---------------

The kit's extra rules, which the configuration leaves out of the whole run for
their time, were run once on each released layout, from a copy of the
configuration with ``decks.extra_rules = true`` and ``--only drc``.

* I/O revision: ``-j 2`` gave the extra deck one thread, and it took 2 hours 47
  minutes and passed with no marker::

    PASS  drc          3 of 3 items passed, 10045 s
            note: density was not checked

  The GDS that it read is the recording run's; ``strmcmp`` finds it equal to the
  one that the release run streamed from the same DEF.
* Base: the extra rules passed on the layout of run 5 (65 minutes,
  ``runs/signoff_05_sram_trim_pass.rst``). The release run's base GDS is streamed
  from a DEF byte for byte equal to run 5's, and ``strmcmp`` finds the two GDS
  files equal, so that result stands for the released base and was not run
  again.

Release run from a clean checkout
---------------------------------

``make signoff THREADS=8 SIGNOFF_FLAGS=--release`` in a clean clone of commit
``a7d411f``, with an empty build folder, rebuilt the base from the RTL to GDS,
built the I/O revision on it, ran the own checks on both and both sign-offs at
the release bars, which compare the figures with the record::

  SIGNOFF PASS secoc_cmac-base: 31 passed; not applicable: frozen, rebuilt, levels
  SIGNOFF PASS secoc_cmac-eco: 32 passed; not applicable: rebuilt, levels

The record check passed in both, so every figure lay within 2% of the recording
run. The rebuilt base's DEF and netlist are byte for byte those of run 5, and so
is the I/O revision's DEF that of the recording run. The own checks passed as in
the recording run: clock check on both (each failing its planted 0.05 ns limit),
scan shift through 8 chains, the four-state reset check on four netlists, and
the floorplan check on both final layouts.

Not run
-------

The kit's density rules on the I/O revision (they fail on the base without
fill, ``runs/decks_01_density.rst``).
