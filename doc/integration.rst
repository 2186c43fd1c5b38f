Integration notes
=================

These notes are for the team that places ``secoc_cmac`` in the zonal gateway
controller. The block is delivered as a hard macro in four revisions: the base, with
the egress stream on the east edge; the I/O revision, with the egress stream on the
east half of the north edge; and each of them with the key-store lock, made in metal
on the spare cells (``base_keylock`` and ``eco_keylock``). The ports and their
behaviour are in *Cepheus-CMAC interface*.

``make views`` writes each revision's hand-off views into a folder of its own:

.. list-table::
   :header-rows: 1

   * - Revision
     - Folder
     - Contents
   * - base
     - ``build/secoc_cmac/views``
     - GDS, abstract LEF, Liberty at the slow, typical and fast corners, netlist,
       SPEF for each corner, DEF, and the constraints by mode
   * - I/O revision
     - ``build/secoc_cmac_eco/views``
     - the same, with the new pin places in the LEF, GDS and DEF
   * - base with the lock
     - ``build/secoc_cmac_base_keylock/views``
     - the same as the base, with the lock's netlist and wires
   * - I/O revision with the lock
     - ``build/secoc_cmac_eco_keylock/views``
     - the same as the I/O revision, with the lock's netlist and wires
   * - compact derivative
     - ``build/secoc_cmac_compact/views``
     - the same kinds of view, for its own outline, pins and layout (see Compact
       derivative)

The SPEF of each corner is the parasitics that the sign-off extracted and timed
the revision with, so ``make views`` needs a ``make signoff`` run first. Each
Liberty view is written in a session with that corner alone and carries the block's
own arcs, without port budgets or input drivers.

The views have not been built for release 1.6. Run ``make views`` after ``make
signoff`` to write them from the release's layouts and sign-off runs. Where these
notes give a figure of the hand-off constraints, it is worked out from the release 1.6
sign-off in the same way as the script that writes them (Hand-off constraints).

Clocks
------

Drive ``clk`` at 125 MHz and ``aclk`` at 62.5 MHz from one source, with each rising
edge of ``aclk`` on a rising edge of ``clk``. The block times every path between the
two clocks as synchronous, so a phase shift between them at the top eats directly into
those paths. There are no asynchronous clocks.

The paths between the clocks leave room for this phase between the two clock pins,
from their worst setup and hold slack with the specification's uncertainty (release
1.6's base on its sign-off's parasitics, ``make clock-phase``):

.. list-table::
   :header-rows: 1

   * - Corner
     - ``aclk`` later than ``clk`` by at most
     - ``aclk`` earlier than ``clk`` by at most
     - Paths that set it
   * - slow
     - 0.700 ns
     - 0.489 ns
     - hold from ``clk`` into ``u_control.fresh_hi_q``; hold from ``aclk`` into
       ``u_fresh_hi``'s port B data pins
   * - fast
     - 0.217 ns
     - 0.162 ns
     - hold from ``clk`` into ``u_control.fresh_hi_q``; hold from ``aclk`` into
       ``u_fresh_lo``'s port B data pins

Keep the phase between the pins within 0.16 ns either way. These paths are timed
only on the block's netlist and parasitics: the Liberty views carry no arc between
the two clocks, so timing the block from its views at the top does not check them.

Budget the block's clock latency in your own tree. Every port budget below counts
from the mean clock arrival at the block's registers, not from the clock pin. The
clock tree is the same in all four revisions:

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Limit
   * - ``clk`` mean arrival at the registers
     - 1.990 ns
     - 0.793 ns
     -
   * - ``clk`` insertion delay (latest sink)
     - 2.195 ns
     - 0.883 ns
     - 2.7 ns
   * - ``clk`` skew over registers and SRAMs
     - 0.547 ns
     - 0.229 ns
     - 0.6 ns (the project's goal: 0.55 ns)
   * - ``aclk`` mean arrival less ``clk``'s
     - -0.077 ns
     - -0.004 ns
     - 0.3 ns

The figures are from the project's clock check (``make clock-check``) on the base's
final layout of release 1.6. The check gives the same figures on the I/O revision,
except ``aclk``'s mean less ``clk``'s at the slow corner, which is -0.078 ns. On the
two lock revisions it gives the same skew, latest sinks and fast-corner arrivals.
At the slow corner their mean arrivals are 1 ps later, 1.991 ns for ``clk`` and
1.914 ns for ``aclk``, which is -0.076 ns less ``clk``'s. The three revisions add,
move and resize no cell. Most registers sit behind clock gates (the specification's
Clock gating), and the figures count them at their own clock pins, behind the gates.
Release 1.1's tree, which had no gates, had a mean arrival of 1.739 ns at the slow
corner.

The clock check also requires the clock of each SRAM to arrive no later than the
earliest register that captures its read data. In release 1.6 every SRAM port meets
it in all four revisions, with leads within 1 ps of the base's in each; release 1.4
missed it on the two key macros, whose clocks arrived after their captures:

.. list-table::
   :header-rows: 1

   * - Macro clock
     - Lead on its captures, slow corner
     - Lead on its captures, fast corner
   * - ``u_key_hi`` port A
     - +0.272 ns
     - +0.041 ns
   * - ``u_key_lo`` port A
     - +0.271 ns
     - +0.039 ns
   * - every other SRAM port, least
     - +0.102 ns (``u_fresh_hi``, ports A and B)
     - +0.029 ns (``u_fresh_lo``, ports A and B)

The sign-off times the key reads with their clocks as routed and passes them. Its
worst setup slack from ``u_key_hi`` and ``u_key_lo`` into their captures is +0.617 ns
and +0.786 ns at the slow corner (release 1.6's base).

Pins
----

Positions are the pin centres in um along the edge, from the die's lower left
corner (die 2,697.60 x 1,348.80 um). Only the egress stream differs between the
revisions. The die and the positions are from the final DEF files of release 1.6's
base and I/O revision.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Base
     - I/O revision
   * - ``pt_in_*``
     - 272
     - west, 55.02 to 320.46
     - west, 55.02 to 320.46
   * - ``s_axis_*``
     - 101
     - west, 363.30 to 662.34
     - west, 363.30 to 662.34
   * - ``pt_out_*``
     - 272
     - east, 55.86 to 321.30
     - east, 55.86 to 321.30
   * - ``m_axis_*``
     - 103
     - east, 1,089.06 to 1,174.74
     - north, 2,471.52 to 2,667.36, in bus order west to east (TDATA, TKEEP, TLAST,
       TUSER, TVALID, TREADY), 1.92 um apart, on Metal2 and Metal4 in turn
   * - ``s_axil_*``
     - 106
     - north, 1,172.64 to 1,282.08
     - north, 1,172.64 to 1,282.08
   * - ``clk``, ``aclk``, resets, ``scan_*``, ``test_mode``
     - 22
     - north, 1,192.80 to 1,276.32
     - north, 1,192.80 to 1,276.32

Port budgets
------------

.. list-table::
   :header-rows: 1

   * - Ports
     - Delay outside the block, in and out
   * - ``s_axis_*``
     - 4.0 ns (specification 3.2 ns)
   * - ``m_axis_*``
     - 4.4 ns (specification 3.2 ns)
   * - ``pt_in_*``, ``pt_out_*``
     - 4.0 ns
   * - ``s_axil_*``
     - 7.0 ns of the 16 ns ``aclk`` period
   * - ``rst_n``, ``aresetn``, ``scan_*``, ``test_mode``
     - 25% of their clock's period

All four revisions are signed off at the switch core's revised budgets of 4.0 ns on
ingress and 4.4 ns on egress. The base's functional constraints already carry them,
and the I/O revision's constraints read the base's unchanged; each lock revision
uses its start revision's. Every input is timed
with an ``sg13g2_buf_2`` driver and every output with a 20 fF load. Every stream and
pass-through port goes to or from a register next to its pin, except
``m_axis_tready``, which enables the egress output register in the same cycle.

The pass-through bus has exactly two register stages inside the block; your timing
plan for the switch core counts on it. Its registers have no reset.

Hold at the ports
-----------------

The constraints time hold with no delay outside the block (``-min 0``). At the fast
corner the worst port hold slack is +0.143 ns (``scan_in[4]``) in the base and
the I/O revision, so a path at the top that arrives no earlier than the clock edge
at the block's mean register arrival holds. Inside the block the worst hold slack
is +0.137 ns, on a scan link between two of the PDU table's ``record_beat0``
registers (release 1.5 had +0.074 ns, on a scan link in the pass-through bus's second
stage; release 1.1 had +0.010 ns, into ``u_key_lo`` from the control registers).
The figures are from the sign-offs of release 1.6. Their timing tables keep only the
worst path into each register pin, and ``s_axil_arvalid`` and ``s_axil_awaddr[11]``
have no hold path of their own there, so their hold slack is known only to be at
least the block's worst, +0.137 ns. Keep at least 50 ps of hold margin at the
top on every path into the block, as the block does inside.

Hand-off constraints
--------------------

The constraints in each revision's ``views/constraints`` folder are self-contained.
You can read them without the sign-off's tools, and every port budget in them counts
from the block's clock ports. There is one file for each mode and corner:

.. list-table::
   :header-rows: 1

   * - File
     - Mode
     - Corner
   * - ``secoc_cmac_func_slow_1p08V_125C.sdc``
     - functional
     - slow (1.08 V, 125 C)
   * - ``secoc_cmac_func_typ_1p20V_25C.sdc``
     - functional
     - typical (1.20 V, 25 C)
   * - ``secoc_cmac_func_fast_1p32V_m40C.sdc``
     - functional
     - fast (1.32 V, -40 C)
   * - ``secoc_cmac_shift_slow_1p08V_125C.sdc``
     - scan shift
     - slow
   * - ``secoc_cmac_shift_typ_1p20V_25C.sdc``
     - scan shift
     - typical
   * - ``secoc_cmac_shift_fast_1p32V_m40C.sdc``
     - scan shift
     - fast
   * - ``secoc_cmac_views.sdc``
     - functional
     - every corner, the Liberty views' own arcs only

Each mode and corner file holds what the sign-off timed there: both clocks with their
periods and uncertainty, the port budgets, the limits on the reset inputs, the mode's
levels on ``test_mode``, on ``scan_en`` in functional mode and on the SRAM test pins,
the input driver, the
output load, the 5% derates and the fanout limit. Read the file of the mode and
corner that you time. The files name pins inside the block (the SRAM test pins), so
they read against the block's netlist with ``secoc_cmac`` as the current design. When
you time the block through its Liberty views, only the clock and port lines apply.
Capacitances are in pF, the kit's unit, and each file states its units in a
``set_units`` line.

The project's own constraints set each budget against the clock arrival at one
register near the mean arrival, which a helper of the sign-off tool finds while the
timer runs, so they cannot be handed off as they are. ``make views`` runs
``scripts/handoff_sdc.py`` on the revision's latest sign-off run
(``build/signoff/secoc_cmac-base``, ``-eco``, ``-base_keylock`` or
``-eco_keylock``, each revision its own). For each mode
and corner, it reads the constraints as the sign-off's timer held them, which name the
chosen register on every budget, and the clock arrival that the sign-off recorded at
that register. It adds the arrival to every input budget and takes it off every output
budget. The script writes nothing and fails when a mode or corner is missing from the
run, when a register has no recorded arrival, or when a line is in a form that it does
not handle. The title of each file names the script and the sign-off run folder, and
lists the registers and arrivals that went into it.

For example, ``m_axis_tready`` has a 4.4 ns budget, and in the base's release 1.6
sign-off ``clk`` arrives at the slow corner's reference register at 2.070994 ns.
Once ``make views`` has been run on that sign-off, the functional slow file of the
base will read:

.. code-block:: tcl

   set_input_delay 6.470994 -clock [get_clocks {clk}] -max -add_delay [get_ports {m_axis_tready}]

The arrivals are the same in both modes:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``aclk``
   * - slow
     - 2.071 ns
     - 1.956 ns
   * - typical
     - 1.312 ns
     - 1.237 ns
   * - fast
     - 0.872 ns
     - 0.837 ns

The figures are from the base's release 1.6 sign-off, read from the arrivals that
it records at its reference registers, which are what the script adds to the
budgets. The I/O revision's differ by less than 0.03 ps, because each sign-off
chooses its own reference registers. The lock revisions' are up to 2.8 ps later,
and their clock check's mean arrivals under *Clocks* are 1 ps later at the slow
corner. The arrivals come from the sign-off's own timing and differ from the clock
check's mean arrivals under *Clocks* by up to 0.08 ns. The budgets in the files use
the sign-off's.

Each arrival is the mean of the early and late arrival at the reference register. The
sign-off timed each budget against the derated arrival instead, the late one for the
setup of an input and the early one for its hold. A port's slack timed with these
files can therefore differ from the sign-off's by up to 5% of the arrival, which is
0.10 ns at the slow corner.

Margin at the moved bus
-----------------------

The I/O revision moves the 103 egress ports and adds, moves and resizes no cell. It
reroutes their nets, and with them the nets around the congestion that the new
routes met, 118 nets in all by its sign-off's count. The table gives the worst
slack of each moved group at 4.4 ns of outside delay, from the sign-off's own timing
of each revision: setup at the slow corner (1.08 V, 125 C) and hold at the fast
corner.

.. list-table::
   :header-rows: 1

   * - Ports
     - Setup, base (east)
     - Setup, I/O revision (north)
     - Hold, base
     - Hold, I/O revision
   * - ``m_axis_tdata``
     - +2.330 ns
     - +1.937 ns
     - +0.286 ns
     - +0.330 ns
   * - ``m_axis_tkeep``
     - +2.374 ns
     - +2.225 ns
     - +0.310 ns
     - +0.336 ns
   * - ``m_axis_tlast``
     - +2.472 ns
     - +2.302 ns
     - +0.297 ns
     - +0.341 ns
   * - ``m_axis_tuser``
     - +2.268 ns
     - +2.181 ns
     - +0.289 ns
     - +0.317 ns
   * - ``m_axis_tvalid``
     - +2.317 ns
     - +2.084 ns
     - +0.383 ns
     - +0.446 ns
   * - ``m_axis_tready``
     - +0.458 ns
     - +0.332 ns
     - +0.518 ns
     - +0.555 ns

The figures are from the release 1.6 sign-offs of the base and the I/O revision
(``make port-margin`` reads them from the sign-off's timing). The lock revisions
change no cell on these paths, and their sign-offs give the same slacks within 1 ps
(``m_axis_tready``: +0.458 ns of setup in the base's lock revision, +0.332 ns in the
I/O revision's). ``m_axis_tready`` reaches the egress output register and the
control registers of the egress read side through its input buffer, which stayed
where the base placed it, about 260 um below the new pin. It keeps 0.332 ns in the
I/O revision (release 1.5: 0.183 ns; release 1.4: 0.660 ns; release 1.1: 0.223 ns),
so the switch core must deliver it within the 4.4 ns budget with that allowance
beyond it. This meets the project's goal of +0.20 ns, which release 1.5 missed, and
the revision's own timing at the layout stage gives +0.274 ns. The outputs keep over
1.9 ns.

Resets
------

``rst_n`` and ``aresetn`` are asynchronous inputs; each is synchronized to its own
clock inside the block, in assertion and release. Keep ``rst_n`` low for at least 8
``clk`` cycles and ``aresetn`` for at least 4 ``aclk`` cycles, with the clocks running.
After ``rst_n`` is released, wait for STATUS bit 0 (core ready) before sending PDUs or
configuring contexts; then configure contexts and counters and install keys again,
because the core reset clears the context table and every slot's installed flag.

In the lock revisions, assert ``aresetn`` with every ``rst_n``. A core reset alone
leaves the key store locked with no slot installed, so every install is refused and
every PDU is refused (error 1) until the next control reset. After a control reset,
read STATUS until bit 1 (command pending) is 0 before you set the lock again: an
install that the core took before the reset still lands after it.

Test
----

Tie ``scan_en`` and ``test_mode`` low in functional mode. In test, hold ``test_mode``
high and run both clocks at 25 MHz. Drive ``scan_en`` high while the chains shift and
low for a capture. Chains 0 to 6 are on ``clk`` and chain 7 on ``aclk``; connect
``scan_in[i]`` and ``scan_out[i]`` to your scan controller.

``scan_en`` must be stable at its pin from a settling time before each rising clock
edge until a hold time after it, counted from the edge at the ``clk`` and ``aclk``
pins. The figures below are those of release 1.6's base, on its sign-off's
parasitics (``make scan-enable-timing``).

.. list-table::
   :header-rows: 1

   * - Figure
     - Time
     - Worst path, slow corner
   * - Stable before the edge
     - 2.630 ns
     - setup into ``u_key_hi``'s port A enable, +25.143 ns of slack
   * - Held after the edge
     - 1.072 ns
     - hold into the scan enable of ``u_control.rdata_q[14]``, +0.905 ns of slack

At the fast corner the hold slack is least (+0.338 ns, into the scan enable of
``u_control.fresh_hi_q[4]``), but the earlier clock lets ``scan_en`` change 0.488 ns
after the edge.

Spare cells
-----------

Every revision carries a field of spare cells, for a late change that must be made
in metal. Each cluster holds two scan flops, two inverters, two NAND2, two NOR2, an
AOI21, an OAI21, a MUX2, an XOR2 and a buffer, with three low and one high tie cell.
The plan and its rules are in the specification, Floorplan, Spare cells.

The four revisions of release 1.6 share the field that the base's scan stitch
stage planned: 60 clusters, 44 of them on a 250 um grid and 16 added at half the
pitch in the boxes of the control, command and tag units (9, 2 and 5). The field
has 1,020 cells in 15,350 um\ :sup:`2`, about 1.4% of the placed standard-cell area
of 1,112,191 um\ :sup:`2`. The plan's share of 1.5% is taken of the cells at the
first placement, before the clock trees and repair buffers are added. No sampled
point of the free rows lies farther than 210.6 um from a complete cluster, against
the check's limit of 353.6 um, the diagonal of a grid square. Release 1.5 had 57
clusters on a 260 um grid, 21 of them at half the pitch (969 cells), release 1.4 had
53 clusters on a 370 um grid, 30 of them at half the pitch (901 cells), release 1.2
had 53 clusters on a 280 um grid, 17 of them at half the pitch, and release 1.1 had
62 clusters on a 250 um grid with one box over the three units together (1,054
cells).

Each unit's box spans the middle 80% of that unit's registers on each axis after
the first placement. The main placement is timing-driven and moves the units, so in
the final layout the boxes hold 29% to 50% of their registers (run record *Spare
boxes for each unit*). Most of the tag and command units' registers lie west of
their boxes, and part of the control unit's command data and staged key data
(``cmd_wdata_q`` and ``key_word_q``) lies beside the key stack, where the macros'
keep-outs leave no room for a cluster. A change in those registers' logic can
therefore take its spares from up to 402.4 um away.

.. list-table::
   :header-rows: 1

   * - Unit
     - Box (um)
     - Complete clusters in the box
     - Registers in the box
     - Farthest register from a complete cluster
   * - ``control``
     - (803, 960) to (1744, 1187)
     - 13
     - 260 of 518
     - 402.4 um (``cmd_wdata_q[87]``)
   * - ``cmd_exec``
     - (584, 959) to (833, 1055)
     - 3
     - 52 of 157
     - 90.3 um (``installed[56]``)
   * - ``tag_unit``
     - (477, 882) to (1264, 1036)
     - 14
     - 66 of 224
     - 108.3 um (``statistics[97]``)

The boxes overlap, and a cluster counts in every box that contains it. Every cluster
added at half the pitch stands inside the box that it was added for, and the grid
clusters that fall inside a box count there too.

The field's plan is from the scan stitch stage's log of release 1.6's base, and the
placed area from its sign-off. The largest gap and the boxes are from the floorplan
check on the base's final DEF (``make final-floorplan-check``), which gives the same
figures on the I/O revision and the lock revisions, since they keep the base's
cells. The spare-field fault test (``make spare-field-fault``) runs the same check
with cluster c000 taken out; it gives the same boxes, and a largest gap of
328.7 um, beside c000 in the south-west.

.. figure:: spare_map.png

   The clusters of release 1.6's base lock revision (``make spare-map``, from its
   final DEF and the base's spare plan): green ones have their flops on ``clk``, red
   ones on ``aclk``. The yellow boxes are the units' denser boxes, the blue ones the
   register boxes and the grey ones the SRAMs. A number in brackets gives the spare
   cells, flops included, that the key-store lock took from that cluster.

The spare flops are leaves of the clock trees and links of the scan chains, so the
scan chains are longer than the registers of the RTL. They hold 8,872 flops, 120 of
them spares, 16 of which are on ``aclk`` in chain 7. The chains are laid by the
base's scan stitch stage and are the same in all four revisions, because the I/O
revision and the lock revisions keep the base's cells and scan connections. The
lengths are from the stage's chain report of release 1.6's base, and the scan shift
test of each of the four revisions gives the same. Release 1.5's chains held 8,525
flops, release 1.4's 8,494, release 1.2's 8,069 and release 1.1's 8,082, with 114,
106, 106 and 124 spares.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Registers
   * - 0
     - ``clk``
     - 1,200
   * - 1
     - ``clk``
     - 1,199
   * - 2
     - ``clk``
     - 1,200
   * - 3
     - ``clk``
     - 1,201
   * - 4
     - ``clk``
     - 1,200
   * - 5
     - ``clk``
     - 1,200
   * - 6
     - ``clk``
     - 1,201
   * - 7
     - ``aclk``
     - 471

Each unused spare flop shifts like any other register; its D is tied low and its
reset high.

The key-store lock took 44 gates and 2 flops from nine clusters, the same spares in
both lock revisions of release 1.6. The field's counts are from the lock script's
log and the cells left from its record (``reports/keylock.txt`` in each lock
revision's ``final`` folder):

.. list-table::
   :header-rows: 1

   * - Kind
     - In the field
     - Taken by the lock
     - Left
   * - scan flop (``sg13g2_sdfrbpq_1``)
     - 120
     - 2
     - 118
   * - inverter (``sg13g2_inv_1``)
     - 120
     - 10
     - 110
   * - NAND2 (``sg13g2_nand2_1``)
     - 120
     - 14
     - 106
   * - NOR2 (``sg13g2_nor2_1``)
     - 120
     - 15
     - 105
   * - AOI21 (``sg13g2_a21oi_1``)
     - 60
     - 3
     - 57
   * - OAI21 (``sg13g2_o21ai_1``)
     - 60
     - 2
     - 58
   * - MUX2 (``sg13g2_mux2_1``)
     - 60
     - 0
     - 60
   * - XOR2 (``sg13g2_xor2_1``)
     - 60
     - 0
     - 60
   * - buffer (``sg13g2_buf_2``)
     - 60
     - 0
     - 60

The lock's cells came from five clusters of the control box's half-pitch lattice
(c045 to c049), one of the tag box's (c059) and three of the square grid: c019,
which stands in the pin corridor by the north edge, inside the control box, c023,
which also stands inside the control box, and c022, which stands south of it,
outside every box. The new registers are on the two flops of c019. Tie cells are
not counted:

.. list-table::
   :header-rows: 1

   * - Cluster
     - Placed for
     - Flops on
     - Taken by the lock
     - Left
   * - c019
     - grid
     - ``aclk``
     - 2 flops, 2 inverters, 2 NAND2, 2 NOR2, OAI21
     - AOI21, MUX2, XOR2, buffer
   * - c022
     - grid
     - ``clk``
     - 1 NAND2, 2 NOR2
     - 2 flops, 2 inverters, 1 NAND2, AOI21, OAI21, MUX2, XOR2, buffer
   * - c023
     - grid
     - ``aclk``
     - 2 NAND2, 2 NOR2
     - 2 flops, 2 inverters, AOI21, OAI21, MUX2, XOR2, buffer
   * - c045
     - control box
     - ``aclk``
     - 1 inverter, AOI21
     - 2 flops, 1 inverter, 2 NAND2, 2 NOR2, OAI21, MUX2, XOR2, buffer
   * - c046
     - control box
     - ``clk``
     - 1 inverter, 1 NAND2, 1 NOR2, AOI21
     - 2 flops, 1 inverter, 1 NAND2, 1 NOR2, OAI21, MUX2, XOR2, buffer
   * - c047
     - control box
     - ``clk``
     - 2 inverters, 2 NAND2, 2 NOR2
     - 2 flops, AOI21, OAI21, MUX2, XOR2, buffer
   * - c048
     - control box
     - ``clk``
     - 2 inverters, 2 NAND2, 2 NOR2, OAI21
     - 2 flops, AOI21, MUX2, XOR2, buffer
   * - c049
     - control box
     - ``aclk``
     - 1 inverter, 2 NAND2, 2 NOR2, AOI21
     - 2 flops, 1 inverter, OAI21, MUX2, XOR2, buffer
   * - c059
     - tag box
     - ``clk``
     - 1 inverter, 2 NAND2, 2 NOR2
     - 2 flops, 1 inverter, AOI21, OAI21, MUX2, XOR2, buffer

A later change follows the same steps as ``eco/keylock``: write the changed
registers' cones in ``cones.sv``, bind their ports to register pins of the layout in
``settings.tcl``, and the script maps them onto the nearest free spares. Cells of the
denser boxes run out first. The nine clusters above have 4 NAND2, 3 NOR2 and 8
inverters left, so a further change in the control logic on these layers finds its
NAND2 and NOR2 in the control box's other four clusters of the half-pitch lattice
(c044 and c050 to c052), in c053 to c058 of the command and tag boxes, and in the
grid clusters around them.

Key-store lock revisions
------------------------

``base_keylock`` and ``eco_keylock`` are the base and the I/O revision with the
key-store lock (*Cepheus-CMAC interface*, Key-store lock). Their ports, pins, outline,
cells and clock tree are those of their start revisions; only the connections of the
spares that the lock took and the wires of the nets that changed differ. Use the
views of the revision that you integrate: the netlist, DEF, GDS, SPEF and Liberty
differ from the start revision's, the LEF does not.

The change rewired 44 spare gates and 2 spare flops (``key_lock_q`` and
``key_refused_q`` on ``spare_c019_flop_0`` and ``_1``, on ``aclk``) and routed 101
nets again, in each lock revision, as the lock script's log and record give. The two
flops kept their clock and scan connections. Their D pins moved from the cluster's
low tie to the new cones, and their RESET_B pins from the high tie to the nearest net
of the ``aclk`` reset tree with a load to spare, so they are cleared by ``aresetn``
like the other control registers. The changed paths all end on ``aclk`` registers
and keep their margin. The worst path into the STATUS bits starts at
``acknowledge_q`` on ``clk``. The slack from the change's own timing
(``reports/changed_paths.txt``), setup at the slow corner and hold at the fast one:

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - into STATUS bits 2 and 3 of ``rdata_q``
     - +4.101 ns
     - +3.538 ns
     - +0.276 ns
     - +0.359 ns
   * - through ``w_strb_q[0]`` (the strobe check)
     - +9.024 ns
     - +7.886 ns
     - +0.178 ns
     - +0.238 ns
   * - into the two new registers
     - (tied)
     - +11.107 ns
     - (tied)
     - +0.392 ns
   * - from the two new registers
     - +15.014 ns
     - +7.173 ns
     - +0.143 ns
     - +0.268 ns
   * - reset of the two new registers (recovery, removal)
     - (tied)
     - +13.921 ns
     - (tied)
     - +0.580 ns

The figures are the same in both lock revisions of release 1.6 to the picosecond,
because the change and its routes lie in the control logic, away from the moved
egress pins. The reset row is not in the change's own report. It is the timing of
the two registers in the release 1.6 sign-offs of both lock revisions, recovery at
the slow corner and removal at the fast one.

Power, layers and fill
----------------------

Signals use Metal1 to Metal5. The supply pins are the TopMetal1 vertical straps of the
block's grid; TopMetal2 above the block is yours. The block's static IR drop is
0.09% (1.12 mV) of the supply with every TopMetal1 strap fed, against a limit of 3%
for block and top together, so your grid down to the straps may drop up to 2.9%.
The drop is from the release 1.6 sign-offs, and it is the same in all four
revisions (release 1.5: 0.14%, 1.70 mV).

The block is not filled. The kit's density rules fail on it alone, and the top fills
the whole die inside its seal ring, the block's area included:

.. list-table::
   :header-rows: 1

   * - Layer
     - Density in the block
     - Kit's rule
   * - Activ
     - 32.6%
     - 35 to 55%
   * - GatPoly
     - 22.6%
     - at least 15% (met)
   * - Metal1
     - 25.8%
     - 35 to 60%; 25% in every 800 um window (5 windows under)
   * - Metal2
     - 15.9%
     - 35 to 60%; 25% in every 800 um window (18 under)
   * - Metal3
     - 21.6%
     - 35 to 60%; 25% in every 800 um window (15 under)
   * - Metal4
     - 18.8%
     - 35 to 60%; 25% in every 800 um window (18 under)
   * - Metal5
     - 18.8%
     - 35 to 60%; 25% in every 800 um window (16 under)
   * - TopMetal1
     - 16.7%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 25 to 70%

The figures are from the kit's density rules on release 1.1's base lock revision
(run record *Density and extra DRC rules on the lock revisions*). In that release
the I/O revision's lock revision differed by at most 0.11 points (Metal4 18.9%,
Metal5 18.9%), in the wires of the egress nets. The density rules have not been run
on the layouts of releases 1.4 to 1.6, whose 2:1 die, placement and routes are new.
The table shows the size of the shortfall only, and the rules are to be run again on
release 1.6's GDS with ``make decks``. The block's timing is extracted without fill.
Fill beside the block's wires adds coupling that the figures above do not contain,
so time the filled die flat, or keep fill off the block's signal layers near
``m_axis_tready`` and the SRAM read paths, which have the least setup margin.

Compact derivative
------------------

``secoc_cmac_compact`` is the same design in a smaller outline. Its ports, function,
constraints and port budgets are the base's, and it is signed off at the base's
budgets of 4.0 ns on ingress and 4.4 ns on egress. Use its own views: its outline,
pins, netlist, parasitics and Liberty differ from the base's.

**Outline.** The die is 2,436.48 x 1,218.24 um (2,968,217 um\ :sup:`2`), and the
core 2,396.16 x 1,171.80 um from (20.16, 22.68) um. The outline, pin and supply pin
figures are from the derivative's final DEF of release 1.6.

**Pins.** Positions are the pin centres in um along the edge, from the die's lower
left corner. Every side is the base's, and the egress stream stays on the east edge,
lower than in the base, beside the egress registers under the key stack.

.. list-table::
   :header-rows: 1

   * - Ports
     - Count
     - Edge and position
     - Layers
   * - ``pt_in_*``
     - 272
     - west, 55.02 to 321.30
     - Metal3
   * - ``s_axis_*``
     - 101
     - west, 363.30 to 662.34
     - Metal3
   * - ``pt_out_*``
     - 272
     - east, 55.86 to 321.30
     - Metal3
   * - ``m_axis_*``
     - 103
     - east, 560.70 to 750.54
     - Metal3
   * - ``s_axil_*``
     - 106
     - north, 1,441.44 to 1,548.96
     - Metal2, Metal4
   * - ``clk``, ``aclk``, resets, ``scan_*``, ``test_mode``
     - 22
     - north, 1,460.64 to 1,550.88
     - Metal2, Metal4

**Supply pins.** The TopMetal1 vertical straps are the supply pins, as in the base:
4 um wide, ``VDD`` and ``VSS`` in turn every 24.5 um (a pitch of 49 um for each net),
the first 17.0 um from the core's west edge, 53 ``VDD`` and 52 ``VSS`` shapes. The
block's static IR drop is 0.12% (1.47 mV) with every strap fed (sign-off of release
1.6).

**Clock.** Budget the derivative's own clock latency. From the project's clock check
(``make compact-clock-check``) on its final layout of release 1.6, ``clk`` arrives
at its registers at 1.915 ns on average at the slow corner and 0.750 ns at the fast
corner, the latest sink at 2.136 ns and 0.823 ns, with a skew of 0.396 ns and
0.151 ns. ``aclk``'s mean is 0.021 ns earlier than ``clk``'s at the slow corner and
0.032 ns later at the fast. Every SRAM clock now arrives before its captures, so the
derivative meets the rule that release 1.5's missed on the two key macros.
``u_key_hi``'s clock leads its captures by 0.212 ns at the slow corner and 0.048 ns
at the fast, ``u_key_lo``'s by 0.196 ns and 0.061 ns. Every other SRAM clock leads
by at least 0.100 ns at the slow corner and 0.029 ns at the fast (both
``u_fresh_lo``). The sign-off's worst setup slack from ``u_key_hi`` and
``u_key_lo`` into their captures is +0.932 ns and +0.671 ns at the slow corner. The
reference arrivals of its release 1.6 sign-off, which the hand-off constraints will
add to the input budgets and take off the output budgets once ``make views`` has
been run, are:

.. list-table::
   :header-rows: 1

   * - Corner
     - ``clk``
     - ``aclk``
   * - slow
     - 1.963 ns
     - 1.912 ns
   * - typical
     - 1.221 ns
     - 1.201 ns
   * - fast
     - 0.796 ns
     - 0.809 ns

**Margins at the ports.** At 4.4 ns ``m_axis_tready`` keeps +0.485 ns of setup at the
slow corner, against +0.458 ns in the base, so the switch core must deliver it
within the 4.4 ns budget with that allowance beyond it. The egress outputs keep
+1.414 ns (``m_axis_tuser``), and the pass-through ports +1.972 ns (in) and
+2.199 ns (out). The worst port hold slack at the fast corner is +0.151 ns
(``s_axil_araddr[3]``).

The derivative's worst setup slack lies inside the block, not at a port: +0.029 ns
at the slow corner, from ``sub_capture[88]`` into engine 0's ``substituted``
register. The specification's clock is met, but the project's goal of +0.20 ns is
not, and the release 1.6 sign-off of the derivative fails on that goal. Keep fill
off the block's signal layers near that path as well (Power, layers and fill).

The margins are from the derivative's release 1.6 sign-off. Those of the egress
ports are from the script behind ``make port-margin`` (``scripts/port_margin.py``)
run on the derivative's sign-off folder, and the others from the same timing tables.
The clock figures are from the derivative's own clock check on the same layout.
