Rate run 6: prepared next blocks
================================

Release 1.6 (RTL ``fe59304``) missed the single-length limit of 5.0 cycles per block
in one kind of stream: PDUs alternating verify and generate with one payload, verify
first, on FV 4, ML 8 contexts. ``make rate-sweep`` on this machine, on the RTL of
``09917f9``, again found 6 of 9,132 streams above the limit, all at 5.011: payloads of
689 to 692 and 727 to 728 bytes.

Cause
-----

A trace of the 689-byte stream (``make rate-gaps KIND=4 SET=narrow LENGTH=689`` and a
probe of the selections) shows the loss in each group of four PDUs::

  62467  last ingress beat of the late PDU (staging full, 512 beats held)
  62473  its first block selected, 4 cycles before thread 2 finishes
  62477  thread 2 finishes
  62478  thread 0's next block selected, one cycle after it was due
  62479  first block starts on thread 2 (its turn), 2 cycles late
  62484  thread 0 starts 2 cycles late; threads 3 and 1 follow, 2 late each

The staging ring is full through the whole stream, so each PDU's ingress ends when
the egress gives back the beats of an older one. One PDU a group finishes ingress one
cycle too late, its first block holds the job register, and the three next blocks
behind it each lose a cycle that the thread's turn makes two. All four threads move
together, so the same PDU is late again in the next group: 882 cycles for 176 blocks.

The deeper cause is the assembler's load. Each next block takes the job register
from its selection until it starts, 4 of every 20 cycles for each of four busy
threads, so the threads must start at least 4 cycles apart and the job register is
free in at most 4 cycles of 20. Any change that moves one selection moves the others,
and the streams settle into a different pattern. That is why the five changes of
*Rate run 5*, and the first six of this run, each mended the 689-byte stream and
broke others.

Runs
----

Every row is ``make rate-sweep`` with two engines (9,132 streams, 14 threads, about 7
minutes) on a copy of the RTL; the bench ran in a few of them.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - Assembler
     - Streams above 5.0
     - Worst
   * - release 1.6 (``09917f9``)
     - 6
     - 5.011
   * - a next block selected two cycles before the job register frees, hold rule
       bound one lower
     - not swept; 689 bytes at 5.080 (the hold rule now waits 18 to 20 cycles)
     -
   * - the same, hold rule off
     - 90
     - 5.024
   * - the same, a thread that finishes now counted for the start two cycles ahead
     - 61
     - 5.022
   * - the same, first blocks also selected two cycles ahead
     - 101
     - 5.032
   * - every next block selected 5 cycles ahead, whatever its lead; with the hold rule
     - 68; 1,986
     - 5.022; over 5.1
   * - prepared block per thread, next blocks from 8 cycles before they are due, the
       lowest-numbered thread first
     - 431 (one-PDU-length kinds only)
     - 5.100
   * - the same, the next block due soonest first, first blocks two cycles ahead
     - 1
     - 5.019
   * - the same, next blocks from 12 cycles before they are due (``6192a50``)
     - 1
     - 5.006

A prepared block takes a next block out of the job register once it is assembled,
so a next block no longer waits for its thread, and a next block can be prepared in
any of 12 cycles instead of one. The job register then frees every 3 cycles at most
(with the selection two cycles ahead), which leaves a first block room, and a late
first block delays only its own thread. That thread then starts a few cycles later in
the next group, and the stream settles with no thread waiting. With 8 cycles of
window the lowest-numbered thread went first and the alternating streams of one PDU
length lost cycles when two next blocks were due together; ordering them by the
cycles left fixed that. With a window of 8 cycles the mixed figure read 5.21 against
the interface's 5.20, and the 24-byte stream 5.019; with 12 they read 5.20 and 5.006,
and long PDUs 9.85. A window of 6, and 8 with a first block due within 2 or 4 cycles
holding next blocks back, ran on the bench and the 24-byte streams only (mixed 5.21,
5.20, 5.20; 24 bytes 5.006, 5.019, 5.019).

Result
------

RTL ``6192a50`` and ``d3b8772`` (the second chooses the prepared block per engine by
the turn, with the same cycles). Figures from the bench in Verilator and from ``make
rate-sweep``:

.. list-table::
   :header-rows: 1
   :widths: 52 24 24

   * - Figure (two engines)
     - ``fe59304``
     - ``d3b8772``
   * - ``make rate-sweep``: streams above 5.0
     - 6 of 9,132 (5.011)
     - 1 of 9,132 (24 bytes, one PDU length, generate first, FV 8, ML 16: 5.006)
   * - ``make rate-sweep ENGINES=1``: streams above 10.0
     - 0 of 9,132
     - 0 of 9,132
   * - ``test=rates,seed=12``: streams above 5.0
     - 1 of 80 (689 bytes)
     - 0 of 81 (the 727-byte stream added)
   * - mixed lengths, distinct contexts (``test=rates``)
     - 5.20
     - 5.20
   * - mixed lengths over six contexts (``test=backpressure``)
     - 5.35
     - 5.32
   * - long PDUs (``test=backpressure``)
     - 9.89
     - 9.85
   * - latency; one-block rate (``test=workload``)
     - 30; 5.00
     - 30; 5.00
   * - core accesses behind a held egress (``test=backpressure``)
     - 6 to 38 cycles
     - 6 to 38 cycles
   * - cells; registers after synthesis
     - 45,637; 8,752
     - 49,593; 9,265

The one stream above the limit has not settled in the window: its groups of four PDUs
take 37 to 45 cycles, no engine thread waits between blocks in the window, and over
PDUs 200 to 960 of a 1,000-PDU stream, in which no thread waits either, it reads
4.999. The bench fails it as it
fails every stream above the limit, and it stays listed as a miss.

The synthesized netlist grew by 3,956 cells: 512 registers of the prepared blocks and
the choice between them and the job's block in front of each engine. The first cut,
a choice per thread, took 50,798 cells.

Not run here: the new layouts of the five levels and their sign-off. The base's
layout was started from ``d3b8772``; the compact derivative's outline was sized for
release 1.2's netlist, and its floorplan check bounds the utilization at 58% +- 1%.
