Rate run 5: an eighth PDU record, and the late first blocks of 689 to 728 bytes
===============================================================================

After release 1.5 the rates run failed two of its 80 streams, both alternating and
starting with a verify PDU (``runs/rate_04_staging_give_back.rst``):

- PDUs of 25 bytes on FV 8, ML 16 contexts, one PDU length: 5.056 cycles per block.
  The generate PDUs take 3 blocks and the verify PDUs 1. A verify PDU that finishes
  while the generate PDU before it still runs keeps its record until that PDU has
  left, so with seven records lookup waited for a record in most cycles. A one-block
  first block was then selected one cycle before its thread finished, with a lead of
  3 cycles, and started two cycles late.
- One payload of 689 bytes on FV 4, ML 8 contexts: 5.011. In each group of four PDUs
  one comes late for want of staging room. Its first block is ready one cycle after
  its thread finishes, starts on the thread's next turn, and holds the job register
  into the cycle in which the next thread's block is due, so every thread loses 2
  cycles a group (882 cycles for 176 blocks).

``make rate-sweep`` found 12 of 9,132 streams above 5.0, at PDU lengths of 25 to 30
bytes and at payloads of 689 to 692 and 727 to 728 bytes.

Change
------

RTL ``fe59304``: the PDU table has ``THREADS + 4`` records, eight with two engines and
six with one, so that the record index still fits three bits. The testbench's record
count follows, and its held-egress case sends eleven PDUs, three more than the
records hold.

Result
------

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (two engines)
     - ``176da04``, seven records
     - ``fe59304``, eight records
   * - ``test=rates,seed=12``: streams above 5.0
     - 2 of 80 (5.056, 5.011)
     - 1 of 80 (5.011, 689 bytes)
   * - 25-byte PDUs, verify first, PDUs 200 to 280
     - 5.056
     - 4.969
   * - the same, PDUs 100 to 980 of 1,000 (verify first, generate first)
     - 5.086, 5.002
     - 5.003, 5.003; no engine thread waits between blocks from cycle 8,500 to 18,000
   * - ``make rate-sweep``: streams above 5.0
     - 12 of 9,132
     - 6 of 9,132 (one payload, verify first, FV 4, ML 8: 689 to 692 and 727 to 728
       bytes, 5.011)
   * - mixed lengths, distinct contexts (``test=rates``)
     - 5.38
     - 5.20
   * - mixed lengths over six contexts (``test=backpressure``)
     - 5.34 (4,376 cycles)
     - 5.35 (4,380 cycles)
   * - latency; one-block rate (``test=workload``)
     - 30; 5.00
     - 30; 5.00
   * - core accesses behind a held egress (``test=backpressure``)
     - 6 to 38 cycles
     - 6 to 38 cycles
   * - cells; flops after synthesis
     - 44,476; 8,411
     - 45,637; 8,752

The six-context figure got worse by four cycles. The stream's last PDU waits for the
PDU six places before it on its own context, which runs on another thread with eight
records and retires four cycles later; 33 of the 40 PDUs leave earlier, most by 50 to
130 cycles. The 25 to 30-byte streams do not settle, so their figure depends on the
window (review case G2 in ``doc/design_review.rst``).

The late first blocks
---------------------

With four threads busy, each next block takes the job register for 4 or 5 of every 20
cycles, and the threads settle 5 cycles apart, so a first block that is one cycle late
either delays the other three threads or, held back, its own thread by a block time.
Copies of the block with five further changes were run on the 2,604 streams of every
kind at lengths of 560 to 768 bytes and at 24 to 47 bytes for one PDU length (the
lengths where the sweep has found misses). Each ran the 689-byte stream alone at
5.000, and each made other streams miss:

.. list-table::
   :header-rows: 1
   :widths: 62 19 19

   * - Copy of the block (all with eight records)
     - 689 bytes
     - Streams above 5.0
   * - ``fe59304``
     - 5.011
     - 6
   * - Payload beat 0 of every PDU kept in its record, and the first block's odd beat
       read at selection, so that a first block's lead is 4
     - 5.000
     - 24
   * - A next block selected up to two cycles before the block in the job register
       starts, waiting a cycle in the selection register, with the hold rule off
     - 5.000 alone, 5.011 in the sweep
     - 61
   * - The same for first blocks too
     - 5.000 alone, 5.011 in the sweep
     - 101
   * - The same, with every next block selected 5 cycles ahead of its thread
     - 5.000
     - 78
   * - Staging room counted with the beats given back in the same cycle, one cycle
       sooner
     - 5.000
     - 30

A copy with the two-cycle selection of next blocks and the hold rule on held first
blocks back for a whole block time in the closer thread spacing that the selection
allows, and ran generate streams of 681 to 688 bytes at 5.148 and alternating ones of
713 to 726 bytes at 5.283. In the sweep, streams run eight lengths to a simulation,
each starting where the one before left the block, so a stream can settle otherwise
than alone. None of these changes is in the RTL. The 689 to 728-byte miss stays listed
(``signoff/pending``), with its cause in the interface's Performance section.

Not run: the sweep of all 9,132 streams on the copies, and any layout of them.
