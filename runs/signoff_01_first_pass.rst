Sign-off run 1: the first whole pass
====================================

The first whole sign-off run read the layout of the second routing record
(the route before the repair of slews and loads) with::

  signoff run signoff/secoc_cmac.toml -j 8 --out build/signoff/secoc_cmac-base

The configuration then had the reset crossings and the release rules of
the kit's deck (``extra_rules = false``), but no ``[[allow]]`` entry. The
layout's netlist came from the RTL of 22:00. Synthesis had been run again on
the RTL of 22:20 before the run, so the run compared the layout with a newer
synthesized netlist and a newer RTL.

Results
-------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - lock, design, size, bench, coverage, mutants
     - passed
   * - placement, grid, antenna, routing, macros
     - passed
   * - parasitics, corners, clocks, sdc, constrained, exceptions
     - passed
   * - slack
     - failed: 1 setup end at the slow corner
   * - electrical
     - failed: 10 of 19 items, slews and loads of long routes
   * - structure
     - failed: 4 unread inputs, 1 net with two drivers
   * - crossings
     - failed: ``rst_n`` reaches logic past its synchronizer
   * - gatesim
     - failed: 20 of 22 items
   * - equiv
     - failed: 1 register
   * - rtl
     - failed: 823 registers, 1 reset
   * - power, ir
     - could not run (configuration)
   * - drc, lvs
     - see below

Slack
-----

::

  fail setup/func/slow_1p08V_125C: -0.20115 ns (at least 0), u_key_lo.u_macro/A_DOUT[22]
    to key_capture[22]$_DFF_P_/D; 1 of 16463 endpoints miss, by 0.2011 ns in all

       1  403.8971    2.5435    1.7865    8.6081 ^ max_cap17736/X (sg13g2_buf_1)

The SRAM's data output drives a ``sg13g2_buf_1`` whose route round the key
stack loads it with 404 fF and a 2.5 ns slew. The routing stage read +0.047
ns on the same path because it extracts at nominal capacitance, and the
sign-off's slow corner takes 1.12 times that.

Electrical
----------

::

  fail slew/func/slow_1p08V_125C: 17 pins over; worst rebuffer13338/A 3.727 ns (at most 2.507)
  fail capacitance/func/slow_1p08V_125C: 21 pins over; worst load_slew17990/X 767.7 fF (at most 600)
  fail capacitance/func/fast_1p32V_m40C: 3 pins over; worst rebuffer2555/X 335.8 fF (at most 300)

The same pins fail in the shift mode and at the typical corner. The
routing stage repaired only setup and hold after the route, so nothing
checked the slews and loads of the routed wires.

Both are addressed in the routing stage: the first repair round on the
extracted wires now always runs, repairs slews and loads first, and repairs
setup to a margin of 0.30 ns. On the same global route the round found 430
slew violations, resized 401 cells and inserted 187 buffers and 342 hold
buffers, and ended at +0.319 ns setup and +0.360 ns hold at the slow corner
(+2.116 and +0.129 ns at the fast corner), with no router marker and no
antenna violation.

Structure
---------

::

  fail unread_input: 4 unread inputs not listed under [[allow]] what = "unread_input":
    s_axil_araddr[0], s_axil_araddr[1], s_axil_awaddr[0], s_axil_awaddr[1]
  fail drivers: 1 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0]

The control block reads word addresses only (``awaddr[11:2]`` and
``araddr[11:2]``), so the two byte-address bits are unread by design. They
are now under ``[[allow]]`` with that reason.

The scan stitch moves ``scan_out[0]`` off the tie net it shared with other
constant pins, and that tie net kept the port's name. A reader that joins
nets by name then saw the tie cell and the port's buffer on one net. The
final stage now renames such a net (here to ``scan_out[0]_tie``).

Crossings
---------

::

  fail reset/rst_n: rst_n reaches g_engine[0].u_engine.u_clock_gate.u_cell.GATE, which is no flip-flop,
    ... rst_n to g_engine[0].u_engine.busy[0]: stage 1 of 2 (g_engine[0].u_engine.busy[0]) must feed
    one flip-flop of its own clock and nothing else

The test-mode reset mux of ``u_reset_sync`` is built of gates with a
consensus term, which synthesis warns of::

  sg13g2_a21o_2 _058141_ (.A2(\u_reset_sync.stage2 ), .A1(net1831), .B1(_015394_), ...)

``net1831`` is ``rst_n`` through one buffer. With ``test_mode`` held at 0,
the output equals ``stage2``, but ``rst_n`` still reaches it through the
term ``rst_n & stage2``. The check follows that path to every register
behind ``core_rst_n``. The cure lies in synthesis or the RTL: the mux must
become one cell (or a form in which ``test_mode`` = 0 cuts ``rst_n`` off).
``aresetn`` passed.

Gate-level simulation
---------------------

::

  fail synth/test=workload,seed=1: fails from ones: BENCH FAIL: [cycle 1] errored egress PDU with pass = 1
  fail final/test=workload,seed=1: fails from seed1, ones: BENCH FAIL: [cycle 1] egress beat before
    the last with TKEEP 30

Every test fails at cycle 1 when the registers start at one or at random.
The resets enter through two-flop synchronizers with no asynchronous clear,
so the egress registers show their start value for the first cycles, and
the testbench judges that as an egress PDU. This lies in the RTL and the
testbench, not in the layout.

Equivalence
-----------

::

  equiv: fail registers: 1 of 7958 registers' next states differ from the synthesised netlist: u_tag_unit.pending[0]
  rtl:   fail registers: 823 of 7955 registers' next states differ from the RTL: u_egress.beat[0], ...
         fail resets: 1 of 7955 registers' resets and sets differ from the RTL: u_egress.m_axis_tlast

Both follow from the layout being older than the RTL and the synthesized
netlist. They cannot pass before the layout is built from the present RTL.

Power and drop
--------------

::

  error run: power.workload is plusargs, or one of the bench's runs: test=workload,seed=1, ...

The testbench now names each run with its seed. The workload is now
``test=workload,seed=1``.

Well spacing at the macros
--------------------------

::

  fail rule/NBL.c: 30 of '5.3.NBL.c : Min. PWell width between nBuLay regions (different net) is 3.2 um'
    at (926.31, 200.35), (466.91, 1175.43), (956.03, 231.97) and 27 more
  fail rule/NBL.d: 148 of '5.3.NBL.d : Min. PWell width between nBuLay and NWell (different net) is 2.2 um'
  fail rule/NW.b1: 90 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'

Every marker lies on an east or west SRAM edge inside a repeater channel
(``u_stage_lo`` ends at x = 926.28 um and ``u_stage_hi`` starts at 956.16 um,
``u_ctx`` ends at 436.9 um and ``u_fresh_lo`` starts at 467.04 um). The rows
in the channels were cut only one track (0.48 um) from the macros, so the
channel's cells put their wells within the SRAMs' buried n-layer spacing.
The rows now stop 4.32 um from every east and west macro edge
(``macro_row_margin``). LVS passed (12 of 12 items).

Layout built again
------------------

The layout was then built again from the floorplan with ``make gds
THREADS=8``, on the synthesized netlist of the RTL of 22:53 (50,410 cells),
with the wider row margin and the new repair round:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow (tracks, limit 600)
     - 26 on 23 gcell edges
   * - Setup and hold at global route after repair, slow (ns)
     - -1.464 (paths from ``rst_n`` with ``test_mode`` free) and 0.247
   * - Detailed route
     - 240 s, 0 markers, 0 antenna violations
   * - Extracted, before repair, slow and fast (ns)
     - setup -0.339 and 2.125, hold 0.223 and 0.077
   * - Repair round
     - 556 slew violations, 448 cells resized, 235 buffers and 399 hold buffers inserted
   * - After the round, slow and fast (ns)
     - setup 0.305 and 2.125, hold 0.375 and 0.136
   * - Cells without fill
     - 63,184 (1,961 tie cells)
   * - Utilization of the core
     - 54%

The intermediate layout of the second routing record with the repair round
(before the row margin) passed slack (42 of 42 items), electrical (19 of 19),
structure (7 of 7) and power (4 of 4) in a partial run
(``--out build/signoff/secoc_cmac-route2``). Its crossings check failed on
``rst_n`` as above.

Run on the rebuilt layout
-------------------------

A partial run on the rebuilt layout, without the function group::

  signoff run signoff/secoc_cmac.toml -j 8 --only timing,layout,size,structure,crossings,equiv,rtl,drc,lvs \
    --out build/signoff/secoc_cmac-final

passed size, placement, grid, antenna, routing, macros, power, ir, structure,
equiv, rtl, drc (3 of 3 items, release rules, density not checked), lvs (12
of 12) and every timing check (slack 42 of 42 items, setup +0.094 ns and
hold +0.125 ns at worst; electrical 19 of 19; clocks 16 of 16). Crossings
failed on ``rst_n`` as before, and the verdict was::

  SIGNOFF FAIL secoc_cmac-base (not signed off): 21 passed; failed: crossings; not run: lock, design,
    bench, coverage, mutants, gatesim, frozen, rebuilt, levels, goals, faults, record

The project's own checks on the rebuilt layout passed: the clock check
(skew 0.562 ns slow and 0.219 ns fast against 0.6 ns, insertion 1.788 and
0.741 ns, ``aclk`` mean 0.024 ns before ``clk``'s at the slow corner), the
scan shift of all eight chains (0 wrong bits, no SRAM word changed), and the
four-state reset check on the synthesized and final netlists, with every
planted fault caught.

Not checked
-----------

The function group (bench, coverage, mutants, gate-level simulation) was
not run again on the rebuilt layout. The gate-level failures above stand
until the RTL or the testbench changes.
