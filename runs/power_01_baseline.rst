Power of release 1.1's base
===========================

This record measures release 1.1's base before any register is gated: power by
unit and by kind on the workload run, the share of cycles in which each register
bank loads a new value, and the idle power. The gating plan in the specification
(Clock gating) is drawn from it.

What was run
------------

All three read the base of release 1.1 as the clean clone of ``7c07a26`` built it
(``runs/signoff_08_release_1_1_clean.rst``), without writing to it.

- ``make power-table`` with ``SIGNOFF_OUT`` and ``BUILD`` on that clone's base
  sign-off and layout: ``scripts/power_table.py`` on the sign-off's
  ``power/instances.tsv`` (typical corner, activity of the run
  ``test=workload,seed=1``), the final netlist and the sign-off's activity file.
- ``make bank-duty``: the same workload run of the testbench on the RTL with a
  trace of the block (``tests/power``), and ``scripts/bank_duty.py`` on the trace,
  with the load enables of ``tests/power/banks.tsv``. The run has 6,596 ``clk``
  edges: about 540 of reset and context table clear, about 1,626 of steady
  streaming (16,760 to 29,768 ns), and the rest set-up, latency cases and the final
  read-back. The duty is given over the whole run and over the steady window.
- ``make idle-power``: the idle bench (``tests/idle``) on the final netlist, which
  resets the block, writes one context word, installs one key and waits for it,
  writes one counter, reads all three back, and then holds every input for 4,000
  ``clk`` cycles; OpenROAD's power report reads the VCD of that window with the
  final DEF and the sign-off's typical SPEF, as the sign-off's power check does.

Power by unit and kind
----------------------

From ``power_table.txt``; the sum equals the sign-off's 66.259 mW to four
decimals. Logic goes to the unit whose registers, macros or outputs it reaches
first (5,082 of 53,268 cells reach several units and go to the one with most
endpoints), and a clock buffer to the unit whose sinks it drives, else to the
trunk.

.. list-table:: Workload run, typical corner, mW
   :header-rows: 1

   * - Unit
     - Flops
     - Clock tree
     - Logic
     - SRAM
     - Total
   * - ``u_pass_through``
     - 5.944
     - 1.359
     - 8.181
     - 0
     - 15.484
   * - ``u_pdu_table``
     - 9.899
     - 1.955
     - 0.403
     - 0
     - 12.257
   * - clock trunk
     - 0
     - 6.986
     - 0
     - 0
     - 6.986
   * - ``g_engine[0]``, ``g_engine[1]`` (gated)
     - 4.021
     - 1.118
     - 3.378
     - 0
     - 8.523
   * - ``u_block_asm``
     - 2.523
     - 0.359
     - 0.139
     - 0
     - 3.022
   * - ``u_ingress``
     - 2.550
     - 0.318
     - 0.099
     - 0
     - 2.967
   * - ``u_egress``
     - 2.343
     - 0.245
     - 0.371
     - 0
     - 2.959
   * - top (SRAM capture registers)
     - 2.074
     - 0.493
     - 0.071
     - 0
     - 2.638
   * - ``u_ctx_lookup``
     - 2.344
     - 0.023
     - 0.123
     - 0
     - 2.489
   * - ``u_control``
     - 1.501
     - 0.352
     - 0.056
     - 0
     - 1.909
   * - ``u_tag_unit``
     - 1.162
     - 0.128
     - 0.026
     - 0
     - 1.315
   * - ``u_cmd_exec``
     - 0.832
     - 0.100
     - 0.016
     - 0
     - 0.949
   * - spare cells
     - 0.624
     - 0.044
     - 0.002
     - 0
     - 0.670
   * - nine SRAMs
     - 0
     - 0.068
     - 0.127
     - 3.873
     - 4.068
   * - reset synchronizers
     - 0.016
     - 0.009
     - 0
     - 0
     - 0.024
   * - Total
     - 35.832
     - 13.557
     - 12.991
     - 3.873
     - 66.259

The two engine gates draw 0.006 mW and leakage 0.015 mW. The pass-through's
logic is its repeaters and port buffers, which carry the bench's random bus data
on every cycle. Of the 8,082 registers, 6,004 take every edge of their clock.

Bank duty
---------

The duty counts the clock edges after which at least one bit of the bank changed,
so a load of the same value is not seen and the figures are a lower bound on the
load enable's duty. The largest enable groups:

.. list-table:: Share of clock edges with a change, whole run and steady window
   :header-rows: 1

   * - Unit
     - Bits
     - Enable in the RTL
     - Whole run
     - Steady
   * - ``u_pass_through``
     - 544
     - every edge
     - 0.9998
     - 1.0000
   * - top
     - 416
     - every edge (SRAM captures)
     - 0.1113
     - 0.3905
   * - ``u_ctx_lookup``
     - 320
     - ``take_new``
     - 0.0503
     - 0.1968
   * - ``u_ingress``
     - 204
     - ``consume``
     - 0.0503
     - 0.1968
   * - ``u_control`` (``aclk``)
     - 140
     - ``command_issue``
     - 0.0476
     - 0
   * - ``u_ctx_lookup``
     - 137
     - ``resolving``
     - 0.0503
     - 0.1968
   * - ``u_pdu_table``, each of 6 records
     - 136
     - ``allocate_this``
     - 0.0083 to 0.0085
     - 0.0326 to 0.0332
   * - ``u_pdu_table``, each of 6 records
     - 128
     - ``allocate_this | capture_this & capture_store``
     - 0.0083 to 0.0165
     - 0.0326 to 0.0658
   * - ``u_block_asm``
     - 128
     - ``job_active`` on steps 2 to 4
     - 0.0503
     - 0.1968
   * - ``u_egress``
     - 102
     - ``load`` (from ``m_axis_tready``)
     - 0.1877
     - 0.7165
   * - ``u_ingress``, each of 2 entries
     - 99
     - ``incoming`` and the entry's select
     - 0.0247 to 0.0252
     - 0.0984
   * - ``u_block_asm``, each of 4 threads
     - 59
     - ``thread_start``
     - 0.0094 to 0.0112
     - 0.0492
   * - ``u_egress``
     - 34
     - ``~loaded``
     - -
     - 0.1974
   * - ``u_cmd_exec``
     - 64
     - ``state == IDLE | read_done`` (``cmd_rdata``)
     - 0.0230
     - 0

Every group but the pass-through, the SRAM captures, the egress output register
and the engines' round registers changes in at most one steady cycle in five, and most of them in
one in twenty or fewer. The SRAM captures change when their macro has been read,
but take every edge. 28 banks (2.98 mW) never change in this run, among them
egress's FIFO and the assembler's carry registers, because the workload's PDUs
are one beat long.

Idle power
----------

.. code-block:: text

   idle: STATUS = 0x00000001, install finished after 1 reads
   idle: PASS, setup answered OKAY and 4000 idle cycles dumped
   Activity: 218666 of 219924 pins annotated from the VCD (99.4%), 8141 on running clock trees
   idle_power_mw 43.797 internal 36.398 switching 7.385 leakage 0.014 sequential 30.733 combinational 0.013 clock 12.454 macro 0.599

.. list-table:: Idle, typical corner, OpenROAD
   :header-rows: 1

   * - Group
     - mW
   * - Sequential
     - 30.733
   * - Clock
     - 12.454
   * - SRAMs
     - 0.599
   * - Logic
     - 0.013
   * - Total
     - 43.797

Only the clock nets toggle in the window. The 6,004 registers on running clocks
and their trees make up 98.6% of the idle power; the engines' gates are shut. The
idle block draws two thirds of the workload figure, because the registers' clock
pins, not their data, set the power.

laypnr's power report on the same inputs (its own database in place of the DEF)
gave 28.41 mW, with 15.35 mW sequential. The two tools differ on the flops'
clock pins: where a flop's state matches one of the ``when`` conditions of its
``CLK`` pin's power groups, OpenROAD adds the group without a condition as well.
The figures here are OpenROAD's, as the sign-off's are (``tools/README.rst``).

Notes
-----

- ``make idle-power-selftest`` failed both planted inputs: the bench with a
  KEY_CMD write of WSTRB 0111 (SLVERR, then SLOT_LO without the slot), and the
  script with the VCD read one level above the DUT (0 pins annotated).
- 5,209 data registers hold an unknown value through the idle window, since no
  PDU wrote them; a run with every register starting at 0 gave the same power
  in laypnr.
- The power table's self-test (``scripts/power_table_selftest.py``, run by hand)
  failed each planted input (a missing column, unparsed lines, a sum that does
  not match, a missing instance) and gave the known figures of a small netlist
  with nested gates.
- Glitch power is not counted: the sign-off's activity comes from a run without
  cell delays.
