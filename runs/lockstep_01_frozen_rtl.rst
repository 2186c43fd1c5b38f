Lockstep of the gated RTL against the frozen RTL
================================================

The gated RTL adds 47 clock gates to release 1.1's RTL and must not change
anything at the ports. The testbench checks the gated RTL against its reference
model, and the equivalence check compares the netlist with the gated RTL. Until
this run, nothing compared the gated RTL with the RTL frozen at ``e4f6d8f``. The
lockstep does that. It runs both designs side by side under the testbench's own
runs and stops at the first cycle in which their ports differ where the
interface defines them.

What was run
------------

``make lockstep`` at commit ``42354c3``, whose RTL is that of ``141b877`` (the 47
gates). The script ``tests/lockstep/run.sh`` carries out these steps:

- It takes the 17 files that ``design.json`` lists at ``e4f6d8f`` from git, and
  prefixes every module in them with ``frozen_``. It copies the current RTL and
  renames its top alone to ``current_secoc_cmac``.
- It elaborates each design alone with Verilator's JSON dump and pairs the two
  designs' state by path and type. The state is every variable that an
  edge-triggered process writes, memories included. It writes a module that copies
  the current values into the frozen copy and checks the pairs (see Start state).
- It builds the testbench with Verilator as ``tb/run_bench.sh`` does, with the
  same flags, cell models and SRAM models. The frozen copy, the renamed current
  top and the wrapper ``tests/lockstep/secoc_cmac_lockstep.sv`` are added. The
  wrapper is the ``secoc_cmac`` that the testbench instantiates as ``dut``. It
  drives the testbench from the current design and feeds the frozen copy the same
  inputs.
- It runs the 12 entries of ``tb/bench_runs.txt``, each with ``+period_ns=8``
  appended. A run passes when the start state agrees, the wrapper reports no
  difference with more than 0 comparisons, and the testbench ends with
  ``BENCH PASS``.

The wrapper compares the ports at every rising edge of ``clk`` and ``aclk`` once
``rst_n`` and ``aresetn`` have each been seen high. Later resets, test mode
included, stay inside the comparison.

.. list-table:: Ports compared
   :header-rows: 1

   * - Port
     - Compared
   * - ``s_axis_tready``, ``m_axis_tvalid``
     - at every ``clk`` edge
   * - ``m_axis_tdata``, ``tkeep``, ``tlast``, ``tuser``
     - at ``clk`` edges with ``m_axis_tvalid`` high
   * - ``pt_out_data``, ``pt_out_side``
     - at every ``clk`` edge from the third, once both stages hold bus data
   * - ``s_axil_awready``, ``wready``, ``arready``, ``bvalid``, ``rvalid``
     - at every ``aclk`` edge
   * - ``s_axil_bresp``
     - at ``aclk`` edges with ``bvalid`` high
   * - ``s_axil_rdata``, ``rresp``
     - at ``aclk`` edges with ``rvalid`` high
   * - ``scan_out``
     - not compared (functional runs only)

At a difference, the wrapper prints the time, the edge, the port and both
values, gives ``$error`` and ends the run.

Results
-------

Every run passed, with no difference on any port.

.. list-table:: make lockstep, 12 runs
   :header-rows: 1

   * - Run
     - Result
     - ``clk`` edges compared
     - ``aclk`` edges compared
     - Port comparisons
     - Run time (s)
   * - ``test=workload,seed=1``
     - PASS
     - 6,586
     - 3,293
     - 45,904
     - 0.46
   * - ``test=random_traffic,seed=2``
     - PASS
     - 13,072
     - 6,536
     - 97,954
     - 0.72
   * - ``test=multi_block,seed=3``
     - PASS
     - 26,878
     - 13,439
     - 187,436
     - 1.79
   * - ``test=same_context,seed=4``
     - PASS
     - 24,284
     - 12,142
     - 166,148
     - 1.15
   * - ``test=verify_failures,seed=5``
     - PASS
     - 4,274
     - 2,137
     - 29,379
     - 0.28
   * - ``test=errors,seed=6``
     - PASS
     - 22,460
     - 11,230
     - 156,574
     - 1.26
   * - ``test=backpressure,seed=7``
     - PASS
     - 39,524
     - 19,762
     - 302,058
     - 2.33
   * - ``test=resets,seed=8``
     - PASS
     - 157,818
     - 78,909
     - 1,062,577
     - 8.80
   * - ``test=random_start,seed=9`` (random start)
     - PASS
     - 5,326
     - 2,663
     - 39,383
     - 0.30
   * - ``test=registers,seed=10``
     - PASS
     - 4,380
     - 2,190
     - 29,447
     - 0.31
   * - ``test=pass_through,seed=11``
     - PASS
     - 9,034
     - 4,517
     - 66,203
     - 0.62
   * - ``test=rates,seed=12``
     - PASS
     - 14,368
     - 7,184
     - 108,670
     - 1.35
   * - Total
     - 12 of 12
     - 328,004
     - 164,002
     - 2,291,733
     - 19.4

.. code-block:: text

   start state: paired 244 of the frozen design's 244 state variables, copied 2 times; 0 frozen only, 0 retyped, 5 current only
   lockstep: preparation and build took 32.1 s
   PASS                 8.80 s  +test=resets +seed=8
                      157818 clk and 78909 aclk edges compared, 1062577 port comparisons, no difference
   lockstep: runs took 19.4 s in total, build and runs 51.9 s
   lockstep: all 12 runs passed

The testbench alone ran the same 12 runs in 3.6 s after a 19.1 s build on the
same machine, so the lockstep takes about five times as long to run. The machine
was shared with other work during these runs. Repeated runs of ``test=resets``
took from 6 to 9 s, so the times are good to about a third.

Start state
-----------

The run ``random_start`` starts every variable from a random value
(``+verilator+rand+reset+2``). Verilator draws each value from the variable's
scope, so the two designs would start from different states. The registers
without a reset (data registers, the pass-through stages, the SRAM captures) and
the SRAM contents would then differ until they are written.

The two designs are therefore set to the same start state. At time 0 the
frozen copy takes the current design's value of each of the 244 paired
variables. The SRAM arrays, the capture registers, the pass-through stages and
every register with or without a reset are among them. The copy is made with
non-blocking assignments, at 0 ps and again at 1 ps. The second copy is needed
because the first can give a frozen reset net a falling edge. That edge clears
the frozen registers behind it, while the current design's registers keep their
random values. At 2 ps every pair is compared, and the run fails unless all 244
agree. This happens before the first clock edge at 4 ns.

The five registers of the current design without a counterpart
(``ctx_accessed``, ``fresh_accessed``, ``key_accessed``, ``sub_accessed``,
``stage_accessed``) hold the SRAM capture enables that the gating added. They
keep their random values until the core reset clears them. Clock gate latches
are not copied, because they are transparent while ``clk`` is low at time 0 and
take their enable before the first edge.

In these runs the copy is a safeguard rather than a need. The compared ports
did not depend on the start values: a build of the same lockstep by hand, with
the copy left out, passed ``random_start`` at ``+verilator+seed+`` 9, 1, 2 and 3. A build by hand with only
the first copy left 0 of 244 pairs apart at seeds 9 and 1, but 11 and 12 apart at
seeds 2 and 3, all control unit registers behind ``aresetn_sync``
(``ctx_index_q``, ``rvalid_q`` and others).

Planted faults
--------------

``make lockstep-selftest`` runs the same 12 runs three times, each time with a
fault planted in the build copy of the current design alone. It passes only if a
run fails on a difference or on the start state. Each fault was caught:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
     - First difference
   * - ``entry_open``: the clock gate of egress FIFO entry 0 held open
     - 10 of 12 runs; ``workload`` and ``registers`` pass
     - ``random_traffic``: ``m_axis_tdata`` at 17,820 ns (``clk`` edge 2,228),
       current ``c04015462a452624``, frozen ``c4dac5e953011fb9``
   * - ``capture_port``: the key capture enable taken from the subkey memory's
       enable
     - 12 of 12 runs
     - ``workload``: ``m_axis_tdata`` at 16,996 ns (``clk`` edge 2,125), current
       ``a73cd0efdc513000``, frozen ``d83969efdc513000``
   * - ``no_start_copy``: the frozen copy keeps its own random start
     - ``random_start`` alone, on the start check
     - 197 of 244 pairs differ at 2 ps (``ctx_capture``, ``fresh_capture``,
       ``g_engine[0].u_engine.chain`` first)

The other 11 runs of ``no_start_copy`` pass, because they start every variable
from 0 in both designs.

Not checked
-----------

- Only ports are compared. A difference inside the block that these runs do not
  bring to a port where it is defined is not found. The stimulus is that of the
  12 testbench runs, with one seed each, and one random start.
- Scan shift is not run. ``scan_en`` stays 0, so the gates' scan enable and
  ``scan_out`` are not compared. Both designs drive ``scan_out`` with 0 in the
  RTL, because the chains are stitched after placement.
- A run that stops at a difference ends at ``$error`` before the testbench's own
  verdict, so the fault runs do not show whether the testbench alone would have
  failed them.
- The four-state simulator was not used. The lockstep builds with Verilator
  alone, as ``tb/run_bench.sh`` does by default.
- The single-copy and no-copy trials above were builds made by hand from an
  edited copy of the generated start module. The script does not run them,
  apart from ``no_start_copy``.
