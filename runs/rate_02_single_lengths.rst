Rate run 2: PDUs of one length, and core accesses behind a held egress
=======================================================================

The interface holds PDUs of one length up to 768 bytes on different contexts to
one AES block every 5 cycles (10 with one engine). The bench's rates run measured
that limit at 768 bytes only. It now streams 100 PDUs for every payload length of
7 to 54 bytes, for 100, 288, 300, 547, 750 and 768 bytes, and for 17 to 22 bytes at
FV 8 and ML 16, and fails any length above the limit (``test=rates,seed=12``). On
the RTL of ``fa1825f`` it failed 58 of the 60 lengths:

.. code-block:: text

   BENCH FAIL: [cycle 17378] PDUs with a payload of 9 bytes (2 blocks) on contexts 200 to 211 run at 5.21 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 22808] PDUs with a payload of 33 bytes (3 blocks) on contexts 200 to 211 run at 5.62 cycles per block, above the limit of 5.0
   BENCH FAIL: [cycle 192891] PDUs with a payload of 20 bytes (2 blocks) on contexts 212 to 223 (FV 8, ML 16) run at 5.48 cycles per block, above the limit of 5.0

With one engine (``make rates-one-engine``) the worst was 10.51 cycles per block at
16 bytes. The same bench's ``backpressure`` run holds ``m_axis_tready`` low with
eight one-beat PDUs in the block and times core accesses of an idle context. On that
RTL the CTX_WORD read and write and the FRESH_LO read got no response within 64
cycles, and were answered 11 to 15 cycles after the egress was let go.

Causes
------

*Core accesses.* The eighth PDU's lookup had read the context word and the counter
and waited for a free record. It kept its reads issued meanwhile, so the command
executor, which uses those ports only while no lookup has reads in flight, waited
for a record, that is for the egress. The lookup now gives its reads back while the
executor holds the ports, and reads again afterwards.

*Rate.* The thread probe (``tb/probes/thread_probe.sv``) and a trace of the
assembler's selections showed four losses, found and removed one after the other on
copies of the RTL, each measured with the rates run above:

1. A continuation was selected 5 cycles before its thread finished, whatever its
   lead, and held the job register idle for 1 or 2 cycles when its lead was 3 or
   4. A first block could be selected only when a thread finished within 3 cycles,
   so a first block with a lead of 5 left its thread idle for 2. Each block is now
   selected its own lead ahead. This alone brought one engine to 10.00.
2. With one job register and leads of 5, four threads fit in 20 cycles only if
   their starts alternate between the two turns of the engines. When the threads'
   order settled as even, even, odd, odd, each round of four blocks took 22 cycles
   (547-byte PDUs ran at 5.15, with 11.8% of thread time idle waiting for the next
   block). A selection register now holds a selected block for one cycle, so the
   register can select the next block in the cycle before the previous one starts,
   when that start is certain. Long PDUs then ran at 4.7 to 4.99.
3. After a first block, only a continuation could be selected early, so four first
   blocks at the PDU boundaries were each a cycle late. A first block may now
   follow one too, and the thread that the earlier one will take is not counted as
   room.
4. The four threads' PDU boundaries fall within 15 cycles of each other, and with
   six records the next PDU had no record yet when its thread was due (33 to 40
   bytes at 5.06 to 5.19). The egress also started a PDU's staged reads only after
   the PDU before it had left. The egress now reads the next PDU's staged beats
   while the head leaves, and the block keeps seven records, the threads and three
   more.

.. list-table::
   :header-rows: 1

   * - RTL (rates run, 100 PDUs a length, two engines)
     - Lengths above 5.0
     - Worst
   * - ``fa1825f``
     - 58 of 60
     - 5.62 (33 bytes)
   * - selection by own lead (1)
     - 17 to 32 and 37 to 38 bytes, FV 8 and ML 16 set
     - 5.23
   * - and the selection register (2, 3)
     - 33 to 40 bytes
     - 5.19
   * - and eight records with the egress reading ahead (4)
     - none
     - 4.99 (768 bytes)
   * - and seven records, as released
     - none
     - 4.99 (768 bytes)

The released RTL also passed the rates run with seeds 3 and 7 (worst 4.99 each),
and with one engine 10.00 at worst (7 bytes). Mixed lengths, which have no limit, run
at 5.25 on distinct contexts (``rates``) and 5.41 over six contexts
(``backpressure``), against 6.58 and 5.99 before. In ``backpressure`` the accesses of
the idle context are now answered within the 64-cycle bound with the egress held.

The block timing that the bench checks to the cycle in ``resets`` moved: in the tie
case on engine 1, PDUs 2 and 3 leave at +57 and +60 instead of +61 and +64, which
the interface's rewritten Block timing rules give, worked through cycle by cycle for all five
PDUs. One-block PDUs keep 5.00 cycles per block and a latency of 30 cycles
(``workload``).

Cost: 43,928 standard cells (765,175 um2) after synthesis, against release 1.3's
41,670; eight records would have taken 44,920 (790,266 um2). Not measured: the
probe's record labels still say six records, and it counts only the job register,
not the selection register.
