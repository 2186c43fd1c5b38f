Rate run 3: the single-length rate once a stream has settled
=============================================================

The interface measured its rates from the sixth PDU's last egress beat to the last
PDU's. Streams of one length that the block handles at its full rate read above the
limit that way when they are short. A copy of the bench (not kept) with seed 12 and
the committed RTL gave, from the sixth PDU to the last:

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Stream (FV 4, ML 8 contexts)
     - Sixth to last
     - PDUs 40 to 88 of 100
   * - 21 generate PDUs, 392-byte payloads (26 blocks)
     - 5.131
     - 5.000
   * - 18 verify PDUs, 748-byte payloads (48 blocks)
     - 5.021
     - 5.000

Back-to-back PDUs on free threads start together and finish in groups of four, and
a window that ends part-way through a group reads high by up to that group's
spread. The interface now defines each limit as the rate of a long stream once it
has settled, on contexts of one FV and ML, between two PDUs a multiple of four
apart (two with one engine). The rates run measures 100-PDU streams from the 40th
PDU's last egress beat to the 88th's: 48 PDUs, a multiple of the thread count for
one to three engines, which leaves the start and the drain out. Per-group sums of
the 706-byte verify stream on FV 8, ML 16 contexts, for example, vary over the first
five groups (910, 916, 890, 917, 897 cycles) and are 900 from then on.

Changes
-------

- ``test_rates`` runs every single-length stream on twelve contexts of one FV and ML
  (224 to 235 at FV 4, ML 8, or 212 to 223 at FV 8, ML 16), in one of four kinds:
  alternating with one payload, alternating with one PDU length, generate only and
  verify only. The 73 streams are the 60 lengths of the run before, 768 bytes on
  FV 8, ML 16 contexts, the short streams above at 100 PDUs, and the worst stream
  of each kind and context set from the sweep below.
- The 20-PDU stream of 768-byte PDUs (``uniform_768_cycles_per_block``) is gone.
  On contexts of one FV and ML it is the same stream as the 768-byte stream of the
  single lengths, which is now measured settled.
- The mixed stream of 9 to 744 bytes runs first; its lengths are a new draw of the
  same seed (5.39 against 5.25 before). It has no limit.
- ``+rate_kind``, ``+rate_set``, ``+rate_first`` and ``+rate_last`` restrict the run
  to one kind and context set and a range of lengths. ``make rate-sweep``
  (``tests/rates/sweep.sh``, ``tests/rates/summarize.py``) uses them to measure every
  length of 0 to 768 bytes, and ``make rate-gaps`` runs one stream with a probe
  (``tests/rates/thread_gaps.sv``) that counts late block starts.
- ``make rates-one-engine`` raises the watchdog to 2,000,000 cycles: the run now
  takes about 810,000 cycles with one engine (about 420,000 with two).

Result
------

On the RTL of ``e69aa8d`` (release 1.4) every stream of the run reads exactly 5.000
with two engines but these eight, and exactly 10.000 with one engine:

.. code-block:: text

   BENCH FAIL: [cycle 174086] alternating, one payload, payload of 768 bytes (49 and 48 blocks), contexts 224 to 235 (FV 4, ML 8) runs at 5.055 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 205498] alternating, one payload, payload of 768 bytes (49 and 48 blocks), contexts 212 to 223 (FV 8, ML 16) runs at 5.052 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 249060] generate, payload of 748 bytes (48 blocks), contexts 224 to 235 (FV 4, ML 8) runs at 5.031 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 273746] generate, payload of 752 bytes (48 blocks), contexts 212 to 223 (FV 8, ML 16) runs at 5.042 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 296541] verify, payload of 684 bytes (44 blocks), contexts 224 to 235 (FV 4, ML 8) runs at 5.023 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 344392] verify, payload of 680 bytes (44 blocks), contexts 212 to 223 (FV 8, ML 16) runs at 5.045 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 391988] alternating, one PDU length, PDUs of 738 bytes (47 and 46 blocks), contexts 224 to 235 (FV 4, ML 8) runs at 5.086 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 416644] alternating, one PDU length, PDUs of 743 bytes (48 and 46 blocks), contexts 212 to 223 (FV 8, ML 16) runs at 5.128 cycles per block, above the limit of 5.0
   FIGURE uniform_worst_cycles_per_block 5.128

The four-state simulator gives the same eight figures. The misses are not an effect
of the window: in these streams every group of four PDUs takes the same time once
the stream has settled, for example 966 cycles for four generate PDUs of 48 blocks
(960 at the limit). A copy of the bench (not kept) with streams of 300 PDUs,
measured from the 100th PDU to the 260th, found the same lengths above the limit in
every kind and context set of the sweep, within 0.015 cycles per block, and seven
more of 5.001 to 5.013 among alternating streams of one PDU length on FV 8, ML 16
contexts.

.. list-table:: ``make rate-sweep``, two engines: streams above 5.0 of every length
   :header-rows: 1
   :widths: 34 8 10 10 10 28

   * - Stream
     - Set
     - Streams
     - Above
     - First above
     - Worst (bytes)
   * - Alternating, one payload
     - FV 4
     - 769
     - 30
     - 597
     - 5.055 (761 to 768)
   * - Alternating, one payload
     - FV 8
     - 769
     - 18
     - 705
     - 5.052 (759 to 768)
   * - Alternating, one PDU length
     - FV 4
     - 745
     - 84
     - 625
     - 5.086 (737, 738)
   * - Alternating, one PDU length
     - FV 8
     - 745
     - 98
     - 616
     - 5.128 (743)
   * - Generate
     - FV 4
     - 769
     - 26
     - 711
     - 5.031 (748)
   * - Generate
     - FV 8
     - 769
     - 21
     - 695
     - 5.042 (752)
   * - Verify
     - FV 4
     - 769
     - 38
     - 679
     - 5.023 (681 to 684)
   * - Verify
     - FV 8
     - 769
     - 70
     - 569
     - 5.045 (679, 680)

In all, 385 of 6,104 streams are above the limit, every one of 569 to 768 bytes.
With one engine (``make rate-sweep ENGINES=1``) none of the 6,104 is above 10.0. The
summary fails the sweep on a stream above the limit or a figure that it cannot
find: it failed the two-engine sweep, and the one-engine sweep with one figure taken
out of a log, and passed the one-engine sweep as it ran.

Cause, as far as it was read
----------------------------

``make rate-gaps`` counts, between the 40th and the 88th PDU, the cycles that each
thread waits between the end of one block and the start of its next:

.. list-table::
   :header-rows: 1
   :widths: 50 15 35

   * - Stream
     - Idle thread cycles
     - Late starts (cycles late: count)
   * - Generate, 748 bytes, FV 4, ML 8 (5.031)
     - 0.62%
     - 2: 48, 4: 48
   * - Generate, 740 bytes, FV 4, ML 8 (5.000)
     - 0
     - none
   * - Generate, 752 bytes, FV 8, ML 16 (5.042)
     - 0.83%
     - 4: 48, 8: 24
   * - Verify, 684 bytes, FV 4, ML 8 (5.023)
     - 0.45%
     - 2: 72, 4: 12
   * - Verify, 680 bytes, FV 8, ML 16 (5.045)
     - 0.90%
     - 2: 48, 4: 24, 8: 24
   * - Alternating, one payload, 768 bytes, FV 4, ML 8 (5.055)
     - 1.09%
     - 2: 12, 18: 4, 20: 12, 44: 4
   * - Alternating, one payload, 768 bytes, FV 8, ML 16 (5.052)
     - 1.02%
     - 18: 4, 20: 12, 42: 4
   * - Alternating, one PDU length, 738 bytes, FV 4, ML 8 (5.086)
     - 1.69%
     - 2: 36, 4: 36, 22: 12, 24: 12
   * - Alternating, one PDU length, 743 bytes, FV 8, ML 16 (5.128)
     - 2.49%
     - 4: 36, 40: 12, 44: 12

The idle share matches the excess over the limit in every stream. In streams of
one kind some block starts come 2 to 8 cycles late, about twice per PDU per thread
at 748 bytes. Where generate and verify PDUs of different block counts alternate,
the threads that run the shorter PDUs also wait 18 to 44 cycles at some PDU
boundaries, since PDUs leave in order and the threads drift apart. Which selection
or staging rule makes the short delays was not traced further; 740-byte generate
PDUs wait not at all. The repair needs an RTL change, so it waits for its own
release with new layouts.

Sign-off
--------

The failing ``rates`` run stays in the bench as a listed miss (``signoff/pending``).
The sign-off's coverage and mutant checks need every run to pass, so they judge
nothing while it fails, and its gate-level runs of ``rates`` fail on both netlists
with the same figures; the other eleven runs pass at gate level. The planted bench
faults are still caught. ``signoff run --only design,bench,coverage,mutants`` on a
copy of this bench (not kept) whose rates run prints its misses without failing
gave the figures below, for what the rest of the bench covers.

.. list-table::
   :header-rows: 1

   * - Bench
     - Lines, branches
     - All modules (26 of 30)
     - Control logic (14 of 20)
   * - Release 1.4 (rates measured from the sixth PDU)
     - 99.81%, 98.85%
     - 28 of 30
     - 17 of 20
   * - This bench, copy without the rate failures
     - 99.81%, 98.85%
     - 28 of 30
     - 17 of 20

The copy leaves the same survivors as release 1.4's bench (10, 28, 95, 102, 107).

Whole sign-offs of release 1.4's five layouts with this bench, run on the files of
``88c8146`` with ``--record``, each took 20 to 26 minutes at ``-j 12``:

.. code-block:: text

   SIGNOFF OPEN secoc_cmac-base (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, record
   SIGNOFF OPEN secoc_cmac-eco (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record
   SIGNOFF OPEN secoc_cmac-base_keylock (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record
   SIGNOFF OPEN secoc_cmac-eco_keylock (not signed off): 27 passed; open: bench, coverage, mutants, gatesim; not applicable: rebuilt, levels, record
   SIGNOFF OPEN secoc_cmac_compact (not signed off): 26 passed; open: bench, coverage, mutants, gatesim; not applicable: frozen, rebuilt, levels, record

Setup (+0.272 ns, +0.221 ns for the derivative), hold (+0.142, +0.137 ns) and power
(38.47 to 38.49 mW, 36.36 mW) are those of release 1.4's sign-offs. The records in
``runs/signoff.csv`` lose the three figures of ``rates``, which a failing run does
not give. The own checks were not run again, since no layout changed.
