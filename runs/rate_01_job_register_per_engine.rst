Rate run 1: where multi-block PDUs lose their cycles
====================================================

The interface promises one AES block every 5 cycles, and the block testbench's
``backpressure`` run measured 5.99 cycles per block for 40 PDUs of 9 to 744
bytes (``multi_block_cycles_per_block``). Before the RTL freeze the simulation
of that run and of the core smoke bench's rate case (twelve 768-byte generate
PDUs on distinct contexts) was traced, and every cycle in which an engine
thread was idle was given a cause. The RTL is that of commit ``e4f6d8f``.

.. list-table::
   :header-rows: 1

   * - Idle thread time, share of all thread time
     - ``backpressure``, mixed lengths
     - core smoke, 768 bytes
   * - busy
     - 84.3%
     - 95.5%
   * - assembler: continuation chosen late, no room for a first block, lead of a first block
     - 2.7%
     - 1.0%
   * - no record waiting for dispatch
     - about 13%
     - 3.5%

In the mixed run, two thirds to three quarters of the idle time without a
waiting record fell where all six PDU records were taken, some of them by PDUs
that had finished and were waiting for egress behind a longer PDU. Egress keeps
ingress order, so a long PDU at the head holds the records of the short ones
behind it. The run also rotates six contexts, so PDU n + 6 waits for PDU n to
retire, which the specification requires; the two causes coincide there and
were not separated.

The core smoke figure, 4.87 cycles per block at 768 bytes, counts blocks from
the secured length (payload, freshness and MAC), about one block more per PDU
than the MAC input has; counted from the MAC input it is about 4.92. So PDUs of
one length up to 768 bytes on distinct contexts keep the rate.

A variant of the assembler with one job register per engine was built and
tested: a continuation is prepared while the other engine's job waits for its
thread. It passed every bench run, coverage (99.81% lines, 99.35% branches) and
the mutant checks (29 of 30, 18 of 20), and placed at +0.337 ns.

.. list-table::
   :header-rows: 1

   * - Figure
     - One job register
     - One per engine
   * - assembler share of idle thread time, mixed / 768 bytes
     - 2.7% / 1.0%
     - 1.3% / 0.7%
   * - core smoke, 768 bytes (cycles per block)
     - 4.87
     - 4.81
   * - standard cells after synthesis, buffers included
     - 50,402
     - 52,601 (+2,199, +210 registers)

It recovers about 1.4% of thread time on mixed traffic for 2,199 more cells
in a block that is already 1.5 times its planned size, and the mixed figure is
set by the records and the in-order egress, not by the assembler. The variant
was not taken, and the RTL was frozen without it. The mixed-length rate stays
an open item with its figure.
