Lock run 1: function checks of the key-store lock
==================================================

The key-store lock of the lock revisions was added as one patch on the released
control unit and testbench (``eco/keylock/keylock.patch``), and ``make
keylock-source`` built the patched copy at commit ``109a096``. The sign-off's
function checks then ran on the lock revision of the base, and its design and bench
checks on the lock revision of the I/O revision and on the released base:

.. code-block:: sh

   signoff run signoff/secoc_cmac.toml -D variant=base_keylock -D build=build/secoc_cmac_base_keylock \
     --only design,bench,coverage,mutants -j 4
   signoff run signoff/secoc_cmac.toml -D variant=base_keylock -D build=build/secoc_cmac_base_keylock \
     --only faults -j 4
   signoff run signoff/secoc_cmac.toml -D variant=eco_keylock -D build=build/secoc_cmac_eco_keylock \
     --only design,bench -j 4
   signoff run signoff/secoc_cmac.toml -D variant=base --only design,bench -j 4

Every check that ran passed. The first start of the function run stopped without a
verdict while it ran mutant 108, and its process was gone with no error in its log.
It was started again unchanged and finished. The lock run takes 6,600 cycles and
0.05 s, and the twelve runs together simulated for 3.9 s against the limit of 40 s.

.. code-block:: text

   PASS  design       14 of 14 items passed, 2 s
   PASS  bench        16 of 16 items passed, 55 s
   PASS  coverage     3 of 3 items passed, 77 s
   PASS  mutants      2 of 2 items passed, 295 s
           note: survivor 27 (all): ... ctx_lookup.sv:240: u_ctx_lookup.word_ml[2] stuck at 1 ...
           note: survivor 96 (control): ... tag_unit.sv:100: 'final_done[i] & ~pending[i]' inverted ...
   PASS  faults       3 of 3 items passed, 130 s

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, released bench
     - Lock revision of the base
   * - Bench runs
     - 12 pass (``registers``)
     - 12 pass (``keylock`` in its place)
   * - Lines, branches covered
     - 99.80%, 99.33% (release record)
     - 99.80% (996 of 998), 99.33% (448 of 451)
   * - Mutants caught, all and control
     - 29 of 30, 19 of 20 (release record)
     - 29 of 30, 19 of 20, none drawn in the lock logic
   * - Planted faults caught
     - 2 of 2 (release record)
     - 3 of 3
   * - Throughput, latency
     - 5.00, 30
     - 5.00, 30

No mutant of the draw fell in the lock logic, so 20 hand mutants of it were run
through ``keylock`` alone. Two passed its first version: the read part of the
STATUS decode stuck at 1, and bit 0 left out of the term that sets the refusal flag.
``keylock`` now locks while a STATUS response waits for ``rready`` and writes the
lock and 0 again while locked, and all 20 are caught. The table is in the testbench
notes, Mutants of the lock revisions.

The planted fault, a write decode that ignores the lock, was also applied by hand
with ``patch -p1`` to a fresh clone after ``make keylock-source``, and the bench
check failed on ``keylock`` alone:

.. code-block:: text

   FAIL  bench        15 of 16 items passed, 24 s
           fail run/test=keylock,seed=10: BENCH FAIL: [cycle 4800] KEY_CMD write of 00000001
           with WSTRB 1111: response 00, expected 10 (lock 11), after: [4676] keylock: lock,
           then refused installs

In a work tree whose ``build/`` is a link to a folder outside the project, ``patch
-p1`` from the project root refuses the planted faults of the lock revisions,
because they name files under ``build/``. ``make keylock-source`` therefore tries
each fault from inside the copy, and the sign-off's own copy of the project
applied all three.

Not run: the layout checks of both lock revisions, whose layouts are made later,
and with them gate-level simulation, equivalence and the frozen and size checks.
The mutant and fault checks ran on the lock revision of the base only. The lock
revision of the I/O revision has the same design description and faults and
differs in its constraints and start layout, which these checks do not read.
