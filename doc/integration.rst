Integration notes
=================

These notes are for the team that places ``secoc_cmac`` in the zonal gateway
controller. The block is delivered as a hard macro with its GDS, LEF, Liberty views,
netlist, SPEF and constraints; the ports and their behaviour are in *Cepheus-CMAC
interface*.

Clocks
------

Drive ``clk`` at 125 MHz and ``aclk`` at 62.5 MHz from one source, with each rising
edge of ``aclk`` on a rising edge of ``clk``. The block times every path between the
two clocks as synchronous, so a phase shift between them at the top eats directly into
those paths. There are no asynchronous clocks.

The block's clock tree has an insertion delay of at most 2.7 ns and a skew of at most
0.6 ns on ``clk``. Balance this insertion delay in your own tree: every port budget
below counts from the mean clock arrival at the block's registers, not from the clock
pin.

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the block, in and out
     - Edge
   * - ``s_axis_*``
     - 3.2 ns (the block is built for 4.0 ns)
     - west
   * - ``m_axis_*``
     - 3.2 ns (the block is built for 4.4 ns)
     - east, north end
   * - ``pt_in_*``, ``pt_out_*``
     - 4.0 ns
     - west in, east out, south ends
   * - ``s_axil_*``
     - 7.0 ns of the 16 ns ``aclk`` period
     - north
   * - ``rst_n``, ``aresetn``, ``scan_*``, ``test_mode``
     - 25% of their clock's period
     - north

Every input is characterised with an ``sg13g2_buf_2`` driver and every output with a
20 fF load. Every stream and pass-through port goes to or from a register next to its
pin, except ``m_axis_tready``, which enables the egress output register in the same
cycle.

The pass-through bus has exactly two register stages inside the block; your timing
plan for the switch core counts on it. Its registers have no reset.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous inputs; each is synchronized to its own
clock inside the block, in assertion and release. Keep ``rst_n`` low for at least 8
``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles, with the clocks running.
After ``rst_n`` is released, wait for STATUS bit 0 (core ready) before sending PDUs or
configuring contexts; then configure contexts and counters and install keys again,
because the core reset clears the context table and every slot's installed flag.

Test
----

Tie ``scan_en`` and ``test_mode`` low in functional mode. In shift mode both are high
and both clocks run at 25 MHz. Chains 0 to 6 are on ``clk`` and chain 7 on ``aclk``;
connect ``scan_in[i]`` and ``scan_out[i]`` to your scan controller.

Power and layers
----------------

Signals use Metal1 to Metal5. The supply pins are the TopMetal1 vertical straps of the
block's grid; TopMetal2 above the block is yours. The block's static IR drop is held to
3% of the supply on each rail; the top's own drop comes on top of that, so budget the
two together.

I/O revision
------------

A revision of the switch core's floorplan moves the egress stream (data, TKEEP, TLAST,
TUSER, TVALID and TREADY) to the east half of the north edge and tightens the ingress
budget to 4.0 ns and the egress budget to 4.4 ns. The base design is built to those
budgets already, and the 500 um at the east end of the north edge is kept free of
macros for the moved pins. The revision is delivered as a separate database, equal in
logic to the base.
