Rate run 4: staging beats given back as the oldest PDU leaves
==============================================================

With two engines, settled streams of PDUs of one length of 569 to 768 bytes ran
above 5.0 cycles per block (``runs/rate_03_settled_window.rst``). The interface's
Block timing rules, given the cycles in which each PDU's last ingress beat was taken,
predicted every last egress beat of a 100-PDU stream of 748-byte generate PDUs, so the
time was lost where the ingress waited for staging room:

- The ingress takes a staged beat only while fewer than 512 beats are held, and a
  PDU gave its beats back only when its record was freed, after its last beat had
  been loaded for egress. A finished PDU held all its 94 beats for the roughly 155
  cycles that it took to leave, while the four PDUs on the threads held theirs.
- The next PDU therefore reached its thread 2 to 4 cycles late. Its first block held
  the assembler's job register while it waited to start, so the next blocks of the
  other three threads, due in those cycles, started just as late: 966 cycles for
  every four PDUs of 48 blocks instead of 960 (5.031).

Four PDUs of 768 bytes and the next one take 480 of the 512 beats, so the ring holds
the next PDU in time for its thread only if a PDU that leaves gives its beats back as
it goes.

Changes
-------

- RTL ``be633d9``: the oldest PDU that holds a record gives back, in ring order, each
  staged beat that both the egress has loaded and the assembler has read
  (``pdu_table``: ``released``, the egress's ``drained`` count and the assembler's
  thread address); the rest go when its record is freed. While more than 416 beats
  are held, a first block also waits while a running thread's next block, not yet
  selected, is due within the first block's lead plus that block's lead less two
  cycles, so that a PDU that comes late delays only its own thread
  (``block_asm``: ``imminent``). Two assertions at the end of ``rtl/secoc_cmac.sv``
  check that every staging read of the assembler and the egress lies inside the
  held beats.
- RTL ``176da04``: that wait ends after 20 cycles (one block time) in all
  (``first_wait``). Review case F1 (``doc/design_review.rst``) found the wait
  unbounded: with three threads on long PDUs, a first block was held for up to 496
  cycles in a row with its thread idle, and ten PDUs of 1,000 bytes took 4,114 cycles
  against 3,699 before the repair. With the bound they take 3,681.
- Testbench ``361f4f2`` and ``696964a``: the rates run's streams are 300 PDUs long and
  measured from the 200th PDU's last egress beat to the 280th's, since alternating
  streams that start with a verify PDU settled later than the 40th to 88th PDU (one
  engine, 738-byte PDUs: 10.099 there, 10.000 settled). Two kinds of stream are
  added, alternating with either length rule and a verify PDU first, with seven
  streams in the run (80 in all). Each stream notes the spread of its groups and of
  its pairs of groups in the window, and the sweep counts a stream as unsettled when
  its pairs of groups differ. The multi-block lengths of ``backpressure`` step by a
  stride instead of a draw, because the draw depended on how long the earlier parts
  of the run took, and so on the RTL's timing.

Result
------

The same bench on the RTL before and after the repair (``test=rates,seed=12``):

.. list-table::
   :header-rows: 1
   :widths: 50 16 17 17

   * - Stream
     - Contexts
     - ``62eeae8``
     - ``176da04``
   * - Alternating, one payload, 768 bytes
     - FV 4, ML 8
     - 5.050
     - 5.000
   * - Alternating, one payload, 768 bytes
     - FV 8, ML 16
     - 5.053
     - 5.000
   * - Generate, 748 bytes
     - FV 4, ML 8
     - 5.031
     - 5.000
   * - Generate, 752 bytes
     - FV 8, ML 16
     - 5.042
     - 5.000
   * - Verify, 684 bytes
     - FV 4, ML 8
     - 5.023
     - 5.000
   * - Verify, 680 bytes
     - FV 8, ML 16
     - 5.045
     - 5.000
   * - Alternating, one PDU length, 738 bytes
     - FV 4, ML 8
     - 5.086
     - 5.000
   * - Alternating, one PDU length, 743 bytes
     - FV 8, ML 16
     - 5.128
     - 5.000
   * - Alternating, one payload, verify first, 768 bytes
     - FV 4, ML 8
     - 5.072
     - 5.000
   * - Alternating, one payload, verify first, 768 bytes
     - FV 8, ML 16
     - 5.052
     - 5.000
   * - Alternating, one PDU length, verify first, 738 bytes
     - FV 4, ML 8
     - 5.065
     - 5.000
   * - Alternating, one PDU length, verify first, 743 bytes
     - FV 8, ML 16
     - 5.149
     - 5.000
   * - Alternating, one payload, verify first, 689 bytes
     - FV 4, ML 8
     - 5.011
     - **5.011**
   * - Alternating, one PDU length, verify first, 25 bytes
     - FV 8, ML 16
     - 5.056
     - **5.056**
   * - The other 66 streams
     -
     - 5.000
     - 5.000

``make rate-sweep`` on the RTL of ``176da04`` finds 12 of 9,132 streams above 5.0,
all in the two verify-first kinds: one payload of 689 to 692 and 727 to 728 bytes on
FV 4, ML 8 contexts (5.011), and one PDU length of 25 to 30 bytes on FV 8, ML 16
contexts (5.056). The only unsettled streams are the 14 of 24 to 30 bytes of one PDU
length on FV 8, ML 16 contexts, in either direction first. On the RTL of ``62eeae8``,
with the 100-PDU streams and the window of PDUs 40 to 88, the sweep of the four kinds
then measured found 385 of 6,104 streams above the limit, all of 569 to 768 bytes.
With one engine (``make rate-sweep ENGINES=1``) all 9,132 streams read 10.000 and
have settled, and so do the streams of the rates run (``make rates-one-engine``).

The other figures that the documents state, on ``176da04``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Before
     - After
   * - Latency into an idle block, ``workload``
     - 30 cycles
     - 30 cycles
   * - One-block PDUs, ``workload``
     - 5.00
     - 5.00
   * - Timing case in ``resets`` (last egress beats)
     - +48, +52, +57, +60, +194
     - the same
   * - Mixed lengths on distinct contexts, ``rates``
     - 5.39
     - 5.38
   * - Multi-block lengths over six contexts, ``backpressure`` (stride)
     - 5.33 (``62eeae8``)
     - 5.34
   * - PDUs of 1,000 to 2,048 bytes, ``backpressure``
     - 12.60
     - 9.89
   * - Core accesses behind a held egress, ten PDUs
     - 6 to 38 cycles, all within 64
     - the same cycles
   * - Installs beside three 800-byte PDUs
     - 42, 38, 44, 44 cycles
     - the same

The four-state simulator gives the same two misses and figures, with 5.45 for the
mixed lengths of ``rates`` and 10.01 for the long PDUs.

Remaining misses
----------------

- Verify-first streams of one payload of 689 to 728 bytes (5.011): one PDU in each
  group waits for staging room in the ingress, is selected with less than its lead
  left before its thread finishes, starts two cycles after the thread is free (a
  thread starts only on its turn) and holds the job register into the cycle in which
  another thread's next block is due, so each thread loses 2 cycles a group (882
  cycles for 176 blocks). A trial copy of the RTL (not kept) whose hold counted the
  first block's lead from its thread's turn held the block back and ran the
  689-byte stream at 5.108, worse.
- Verify-first streams of one PDU length of 25 to 30 bytes on FV 8, ML 16 contexts
  (5.056): a verify PDU of one block that finishes while the 3-block generate PDU
  before it runs keeps its record until that PDU has left, and the stream waits for
  records. A trial copy with an eighth record (not kept) read 4.969. Over PDUs 100 to
  980 of a 1,000-PDU stream the verify-first stream of 25 bytes runs at 5.086 and the
  generate-first one at 5.002.

Not done
--------

- The stimulus of review case F1 is not a bench run; the bench has no limit on the
  long-PDU figure that would fail an unbounded wait.
- The trial copies above and the probes used to trace the misses are not kept.
