Cepheus-CMAC specification
==========================

``secoc_cmac`` is the SecOC PDU authentication engine of a zonal gateway controller.
It is one flat block in IHP SG13G2 at 125 MHz, of about 31,000 standard cells and nine
SRAM macros. The ports, PDU formats, authentication rules, registers and resets that a
user sees are given in *Cepheus-CMAC interface*; this document gives the plan behind
them: the units and their data flow, the memories, the clocks and modes, the budgets
and the floorplan.

Data flow
---------

A PDU moves west to east through seven units. Control sits on ``aclk`` and reaches the
core through a command crossing.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Unit
     - Function
   * - ``ingress``
     - Registers the ingress port, counts beats and bytes, writes every beat into
       the staging ring (port A of ``u_stage_lo``/``u_stage_hi``, 512 beats) and
       queues a PDU descriptor. A one-beat PDU travels in its descriptor. The last
       32 bytes of each PDU are kept in the descriptor for the verify trailer. A PDU
       over 2,048 bytes is drained without being staged and marked for refusal.
   * - ``ctx_lookup``
     - Holds a scoreboard of the contexts in flight. A PDU whose context is busy
       waits until one cycle after the earlier PDU retires. It reads the context word
       (``u_ctx``) and the counter (port A of ``u_fresh_lo``/``u_fresh_hi``) in
       parallel, checks the error rules and forms the full freshness F in 65 bits.
   * - ``block_asm``
     - Reads the key and K1 of the slot (``u_key_*``, ``u_sub_*``), builds
       data ID || payload || F in 16-byte blocks, pads the last and folds K1 or K2
       into it, and hands blocks to a free engine thread. Each block waits one cycle
       in a selection register and is then assembled in the job register. It can be
       selected before its thread comes free, so that it starts in the cycle in
       which the thread does.
       It also runs the key install job: L = AES\ :sub:`K`\ (0), K1 = dbl(L),
       written to ``u_sub_*``.
   * - ``cmac_engine``
     - ``NUM_ENGINES`` engines of two threads each. A thread runs one AES-128 round
       every two cycles through a two-stage round (AddRoundKey and SubBytes; then
       ShiftRows and MixColumns), so a block takes 20 cycles. Round keys are expanded
       forward on the fly.
   * - ``tag_unit``
     - Takes PDUs in order. It truncates the MAC, compares on verify, applies the
       freshness rule, writes the counter back (port B of ``u_fresh_*``) and retires
       the PDU in the scoreboard whether or not it wrote.
   * - ``egress``
     - Reads the payload back from staging (port B) into a four-beat FIFO, inserts
       TF and TM, and drives the egress output register. The reads run up to one PDU
       ahead of the PDU that is leaving, so the next PDU's first staged beats wait
       in the FIFO when its turn comes. Beats that carry no MAC byte may leave before
       the MAC is known, and a verify PDU leaves only after its compare.
   * - ``control``
     - The AXI4-Lite slave on ``aclk``, its staged registers, and a four-phase
       request and acknowledge to the core that executes each command exactly once.
       The core's command executor serves context, counter, key, slot and
       statistics commands, and clears the context table after a core reset.
   * - ``pass_through``
     - 272 bits in exactly two register stages: stage 1 beside the west pins, stage
       2 beside the east pins.

Replay rule
-----------

The freshness pipeline (counter read, freshness formed, MAC, compare, write-back) is a
fixed loop: a context can have only one PDU in flight. The scoreboard enforces it for
PDUs and for control accesses to a counter alike. A control read or write of a counter
waits until its context drains and holds the context's new lookups until the core has
finished it, whether or not its response has been taken. A control read therefore
never meets a write-back of the same address on the other port of the macro, and a
control write is never overwritten by a write-back that started from the old value.
An entry is released when the tag unit retires its PDU, with or without a write-back,
so a failed or refused PDU cannot block its context.

Two further rules came out of the pipeline model. A control access to a counter
raises its hold on the context before it looks at the scoreboard, so a PDU and a
control access can never both find the context free in the same cycle. Port B of
``u_fresh_*`` serves one writer a cycle: while a control write takes it, the tag unit
holds its next write-back for that cycle.

These rules were checked before the RTL was written, in two Murphi models described in
*Protocol models* (``model/murphi``): one of the messages of a context and one of the
lookup-to-write-back pipeline, cycle by cycle.

Key-store lock
--------------

The lock revisions add a key-store lock, so that software can freeze the keys once
it has installed them. The base and I/O revisions of release 1.0 do not have the
lock. Its register rules are given in *Cepheus-CMAC interface*, Key-store lock.

The lock is one register in ``control``, on ``aclk`` and behind the control reset.
A full-word KEY_CMD write with bit 1 set and bit 0 clear sets it. While it is set,
``control`` treats a KEY_CMD write with bit 0 set as a register error, as it treats a
write with a partial WSTRB: the write completes with SLVERR at once and no command
crosses to the core. The key and K1 memories are therefore not written, the
assembler runs no K1 job, and every later PDU uses the keys that were installed
before the lock. A second register records that an install was refused. Both
registers read back in STATUS, and only ``aresetn`` clears them, so a core reset
leaves the lock set.

The change to ``control`` is these two registers and their cones, and nothing else
in the block changes:

* the lock sets on a full-word KEY_CMD write that has bit 1 set and bit 0 clear;
* the refusal flag sets on a full-word KEY_CMD write that has bit 0 set while the
  lock is set;
* the refusal joins the WSTRB term of the write decode, so a refused install takes
  the existing error path;
* the two STATUS bits are ORed into the input of the read data register while a
  STATUS read waits, and the read decode is left as it is.

The lock revisions are made as metal-only changes on spare cells (see Lock
revisions), which map these cones at exactly these register boundaries. The
equivalence check compares the layout against this RTL, so the boundaries must not
move.

Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 16 34 22 28

   * - Instance
     - Macro
     - Contents
     - Ports
   * - ``u_ctx``
     - RM_IHPSG13_1P_512x32_c2_bm_bist
     - context words
     - lookup read; control read and write; lookup first
   * - ``u_fresh_lo``, ``u_fresh_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - counter bits 31:0, 63:32
     - A: lookup and control read; B: write-back and control write
   * - ``u_key_lo``, ``u_key_hi``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - key bits 63:0, 127:64
     - dispatch read; install write
   * - ``u_sub_lo``, ``u_sub_hi``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - K1 bits 63:0, 127:64
     - dispatch read; install write
   * - ``u_stage_lo``, ``u_stage_hi``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - 512 staged beats
     - A: ingress write; B: assembler and egress read

Every memory sits behind a wrapper (``sram_1p_512x32``, ``sram_2p_512x32``,
``sram_1p_64x64``) that ties A_DLY and B_DLY to 1, the BIST inputs off and the bit
masks to all ones, and forces the memory enables off while ``scan_en`` is 1. The
registers that drive addresses, data and enables have no reset; their enables are
cleared synchronously by the core reset.

Read access at the slow corner is 6.6 ns for the two-port macros, 6.4 ns for the
512 x 32 single-port macro and 5.2 ns for the 64 x 64 macros, against a period of 8
ns. Each read data bit therefore goes straight into a capture register beside its pin,
with no logic in between, and addresses and controls come from registers through at
most one arbitration multiplexer. A read is used two cycles after its address register
is loaded. The two-port read leaves about 0.5 ns after 5% derate, 0.24 ns of
uncertainty and the register's setup, so each macro's clock pin must arrive no later
than its capture registers.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Domain
   * - ``clk``
     - 8 ns
     - core, pass-through, SRAMs; engines and most register banks behind gates (Clock gating)
   * - ``aclk``
     - 16 ns
     - AXI4-Lite slave and its staged registers

``aclk`` comes from the same source as ``clk``, and its rising edges coincide with every
other rising edge of ``clk``. The paths between the two clocks are timed, at 8 ns, and
need no synchronizer. The one place where the plan keeps a two-register synchronizer on
such a path is the core's reset state into ``aclk``; it costs two registers.

Each reset is sampled by a ``reset_sync`` on its own clock. Unlike a usual reset
synchronizer, it synchronizes the assertion as well as the release: a raw assertion
into registers that feed memory address and enable registers could otherwise land
inside their setup window and write a wrong address. With both edges synchronized,
every register behind a reset enters and leaves reset on a clock edge, and a memory
write that is being clocked in when the reset acts completes correctly. The command
registers of the crossing have no reset; they are loaded only when a command is issued
and stay stable until the core acknowledges it, so a control reset can never present a
half-cleared command to the core.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 8 ns, ``aclk`` 16 ns
   * - ``shift``
     - 1 while the chains shift, 0 for a capture
     - 1
     - both 40 ns

In shift mode ``scan_en`` is timed as data against its port budget, so it can switch
between shift and capture cycles. Every register is a scan register. There are eight chains, each in one clock domain:
chains 0 to 6 on ``clk`` and chain 7 on ``aclk``. Clock gates are ``sg13g2_slgcp_1``
with their test enable on ``scan_en``. ``test_mode`` makes both reset pins act directly.

Clock gating
------------

In release 1.1 only the two engines had a clock gate, and 6,004 of the 8,082
registers took every edge of their clock. Their clock pins and the trees that
drive them set the power: 35.8 mW of registers and 13.6 mW of clock tree in the
66.3 mW of the workload run, and 43.8 mW when the block idles with its clocks
running (``runs/power_01_baseline.rst``). Most banks load in one steady cycle in
five or fewer, and in far fewer over a whole run, so each bank whose load enable
is rare is clocked through a gate that its enable opens.

Each gate is a ``clock_gate`` in the RTL, placed in the unit beside the bank it
drives. Its enable is the bank's load condition as the RTL wrote it, so the
registers behind it lose their hold multiplexer and load on every edge that
reaches them. Where a bank has several load conditions the gate opens on any of
them, and each register keeps its own condition, so it still holds while another
register of the bank loads. A gate in front of registers with an asynchronous
reset also opens while that reset is asserted, the unit's synchronized reset and
never the pin, so that they clear on a clock edge even in a simulation that
starts in reset. In
shift mode ``scan_en`` holds every gate open, so every chain shifts as it did.

.. list-table:: Gated banks
   :header-rows: 1

   * - Unit
     - Bank
     - Gates
     - Registers each
     - Enable
   * - ``pdu_table``
     - fields written at allocation
     - 8, one a record
     - 136
     - ``allocate_this``
   * - ``pdu_table``
     - tag
     - 8
     - 128
     - ``allocate_this | capture_this & capture_store``
   * - ``pdu_table``
     - full freshness and its pass flag
     - 8
     - 65
     - ``fresh_this``
   * - ``ctx_lookup``
     - held descriptor
     - 1
     - 320
     - ``take_new``
   * - ``ctx_lookup``
     - freshness stage
     - 1
     - 137
     - ``resolving``
   * - ``block_asm``
     - selection register
     - 1
     - 68
     - a selection
   * - ``block_asm``
     - job fields
     - 1
     - 68
     - a new job, or the odd beat's carry
   * - ``block_asm``
     - block value
     - 1
     - 128
     - job steps 2 to 4
   * - ``block_asm``
     - thread registers
     - 4, one a thread
     - 59
     - the thread's own ``thread_start``
   * - ``tag_unit``
     - write-back index and data
     - 1
     - 73
     - ``head_ready``
   * - ``tag_unit``
     - statistics counters
     - 1
     - 128
     - ``count_valid``
   * - ``egress``
     - FIFO entries
     - 4, one an entry
     - 64
     - ``read_pipe[2]`` and the entry's write pointer
   * - ``ingress``
     - port entries
     - 2, one an entry
     - 99
     - ``incoming`` and the entry's select
   * - ``ingress``
     - first beat's user field and start
     - 1
     - 35
     - ``consume & ~in_pdu``
   * - ``ingress``
     - previous beats
     - 1
     - 192
     - ``consume``
   * - ``ingress``
     - staging write address and data
     - 1
     - 73
     - ``consume & stage_this``
   * - ``cmd_exec``
     - installed flags
     - 1
     - 64
     - a key command, or its install done
   * - ``control``
     - response (``clk``)
     - 1
     - 64
     - ``cmd_done``
   * - ``control``
     - context index, key slot, key words, counter halves (``aclk``)
     - 1
     - 207
     - ``local_write | capture_high``
   * - ``control``
     - write data and strobes (``aclk``)
     - 1
     - 36
     - ``w_fire``
   * - ``control``
     - command fields (``aclk``)
     - 1
     - 140
     - ``command_issue``
   * - top
     - SRAM capture registers
     - 5, one for each memory or pair of halves
     - 32 to 128
     - the port that the capture reads was enabled in the cycle before
   * - ``cmac_engine``
     - whole engine
     - 1 an engine
     - 1,039
     - a job in flight, or the wake-up one cycle ahead

A capture bank loads only in the cycle after the memory port that it reads was
enabled: port A of ``u_fresh_*``, port B of ``u_stage_*`` and the single port of
the others. A port's output changes only on an edge that enables that port, so
the gated capture holds the same value as a capture on every edge would. Five
registers hold those enables. The capture registers sit behind their gate, so the
rule that each memory's clock arrives no later than its capture registers is
checked against their gated clock pins (Memories).

The smallest bank that earns a gate has 16 registers. A gate draws about 3 uW at
the typical corner on the workload run, less than one idle register's clock pin
(4.4 uW), so power alone would gate a bank of two. Every gate, however, adds a
branch of the clock tree that must be balanced against the free-running leaves,
and an enable that must settle before the gate's earlier clock edge. Below 16
registers the saving, under 0.07 mW a bank, does not pay for these, and the
gated share check (``make gated-share``) fails a gate with fewer registers.

These stay on free-running clocks:

- The pass-through's two stages (544 registers). They load the switch core's bus
  on every cycle, so a gate would never close.
- The reset synchronizers, which must see every edge to release on time, and
  whose first stage the crossing check wants on a plain clock.
- The spare flops, which must stay on free-running leaves, so that a metal change
  can give them any enable. The gated share check fails a spare flop behind a gate.
- The egress output register (102 registers). Its enable comes from
  ``m_axis_tready`` at a port budget of 4.4 ns, which would not leave time for a
  gate whose clock runs ahead of its registers, and it loads in most steady
  cycles.
- Registers whose enable is on in most cycles, such as egress's beat shaper, which
  reloads while no record is loaded, and the executor's read data, which reloads
  in every idle cycle.
- Flags, state, pointers and fields of fewer than 16 bits, such as the record
  flags, the memory address registers and the thread and match fields.

The clock trees are built through the gates. A gate sits among the registers it
drives, and the registers behind a gate are held to the same skew and insertion
delay as those on free-running leaves, which the clock check measures over every
register and SRAM. The sign-off's gating checks time each enable against its gate
at every corner, the ingress port entries' enable from ``s_axis_tvalid`` among
them. The power that the gates save is recorded in ``runs/power_02_gating.rst``.

Budgets
-------

**Latency.** A one-block PDU (L of 6 bytes or less) into an idle block, counted to
its last egress beat, with the last ingress beat taken in cycle 0:

.. list-table::
   :header-rows: 1

   * - Cycle or edge
     - Step
   * - 0
     - last ingress beat taken
   * - edge 2, 3
     - context and counter addresses clocked into the memories, data captured
   * - 4 to 6
     - freshness formed; the block is selected in cycle 4 and waits in the
       selection register in cycle 5, the key and K1 are read, and the job
       register assembles the block
   * - 7 to 27
     - ten rounds on one thread; the K1 or K2 fold and the first AddRoundKey happen in
       stage 1 of round 1
   * - 28 to 30
     - the three beats that carry MAC bytes, one a cycle; the last beat of the 30-byte
       secured PDU (6-byte payload, 8-byte TF, 16-byte TM) leaves in cycle 30

The target is 30 cycles, and the block meets it with no cycle to spare. The plan's
budget had the rounds start in cycle 5 and the last beat leave in cycle 28; the
assembler's lead of 3 cycles from selection to start (see *Cepheus-CMAC interface*,
Block timing) took the two spare cycles. The bench run ``test=workload`` measures 30.

**Throughput.** Two engines of two threads give 4 blocks every 20 cycles, one block
every 5 cycles, when dispatch refills a thread with no idle cycle. The lookup, the key
read, the staging read and the write-back each serve one PDU every 5 cycles. Four PDUs
must be in flight, so the rate holds for PDUs of up to 768 bytes (four fit in the
512-beat staging ring); longer PDUs get less. Four PDUs of 768 bytes and the next
one take 480 of the 512 beats, so the ring also holds the next PDU in time for its
thread only if a PDU that leaves gives its beats back as it goes. The oldest PDU
therefore gives back each staged beat that the egress has loaded and the assembler
has read, as soon as both are done with it (*Cepheus-CMAC interface*, Block timing).
While the ring is that full, a PDU can still reach its thread late. The assembler
prepares blocks one at a time, and with all four threads busy it needs 12 or more of
every 20 cycles for their next blocks, so a late first block must not hold up the
others. Each thread therefore has a prepared-block register: a next block is selected
up to 12 cycles before it is due, moves there once it is assembled, and starts as its
thread finishes, so a late first block delays only its own thread. A job can also be
selected two cycles before the job register frees, which brings the assembler's
turnover for next blocks to one every 3 cycles. The PDU table has eight records,
four more than the threads (six with one engine). A PDU keeps its record until its
last beat is loaded for egress, so the four more hold the next PDU to start and PDUs
that have finished and wait to leave in order. Streams that alternate 3-block
generate PDUs with 1-block verify PDUs need the fourth, because a verify PDU that
finishes while the generate PDU before it still runs keeps its record until that
PDU has left.

**Timing.** 8 ns less 0.24 ns of uncertainty and 5% derate leaves about 7.3 ns. Stage
1 of the round (the S-box after up to three XOR levels) is the longest logic; the memory
capture paths are the longest wires.

**Area.** About 5,000 registers and 26,000 other cells, about 0.65 mm\ :sup:`2`
before the clock tree and repair; the macros take 0.884 mm\ :sup:`2`. Utilization is
(standard cells + macros) / core area = 50%, which gives a core of about 3.1 to 3.2
mm\ :sup:`2`, 2:1: a first cut of 2,530 x 1,265 um. The outline is fixed from the
measured cell area at the RTL freeze.

The first full pass measured more. Synthesis gives 0.80 mm\ :sup:`2` of standard
cells (47,332 logic cells, 7,958 registers), so cells and macros take 1.68
mm\ :sup:`2` and 50% utilization asks for 3.36 mm\ :sup:`2`, 2,593 x 1,296 um at 2:1.
The south macro row is wider than that: two two-port macros, the key stack, the
channels and halos need 2,657 um. The core is therefore 2,657 um wide, and the 2:1
die around it (see Floorplan) makes it 1,300 um high (3.46 mm\ :sup:`2`). The
synthesized cells and macros fill 46.2% of it, and the routed design of run record
*Trial layout 1* 54.9%.

**RTL freeze.** The RTL is frozen at commit ``d3b8772`` with ``NUM_ENGINES`` = 2 and
eight records, and the core's width above (2,657 um) is fixed with it. From the
freeze on, a change to the RTL needs a reason from a report, a review or a failing
test, given in its commit message.

**Clock tree.** Skew 0.6 ns and insertion delay 2.7 ns, measured over the clock pins
of every register and SRAM on ``clk``. Clock-gate pins are not sinks, because they lead
their registers by design; the gating checks hold their enables.

**IR drop.** 3% of the analysed corner's supply on each rail (36 mV at 1.2 V, 32.4 mV
at 1.08 V), shared with the top level, whose own drop adds to it.

Floorplan
---------

The die is a 2:1 rectangle, long side east-west, because the top level places the
die. The south row sets the core's width: 2,656.90 um, or 2,657.28 um on the track
pitch of 0.48 um. The die adds 20.16 um on the west and east (20 um on the track
pitch), which makes it 2,697.60 um wide, and it is half as high, 1,348.80 um. The
core starts 22.68 um above the die's south edge (20 um on the row height of 3.78
um) and holds as many whole rows as fit, 344 rows or 1,300.32 um, which leaves
25.80 um at the north edge. The floorplan check holds the die's height to half its
width within one row.

* North row, macros in R0 with their pins facing south into the logic: ``u_ctx`` at
  the west end, then ``u_fresh_lo``; a 150 um corridor without macros, west of the
  middle of the edge, for the AXI4-Lite, clock, reset and scan pins; then
  ``u_fresh_hi``. The last 500 um of the north edge stays free of macros for the
  egress pins of a later I/O revision, and the egress output registers are grouped near
  the north-east corner.
* South row, macros in MX with their pins facing north: ``u_stage_lo``,
  ``u_stage_hi``, then the key stack (``u_key_lo``/``u_key_hi`` and
  ``u_sub_lo``/``u_sub_hi``, each pair facing a shared 40 um pin channel). Channels
  between macros hold rows for repeaters only.
* Middle band, west to east: ingress and lookup, assembler, engines above the key
  stack, tag unit, egress. This is the data flow's order. The block is placed flat,
  and the placer is free to move a unit's logic along the band: in release 1.2 the
  middle 80% of the tag unit's registers lie between 0.52 and 1.16 mm from the die's
  west edge, below ``u_fresh_lo`` (0.42 to 1.16 mm in release 1.1).
* Pins: ingress on the west edge above the south row; egress on the east edge near the
  north-east corner; pass-through in and out at the south ends of the west and east
  edges; control, clocks, resets and scan in the north corridor.
* The pass-through's 272 wires run on Metal5 over the south row, with repeaters in the
  channels; stage 1 sits at the west end and stage 2 at the east end, so the long wire
  has a full cycle.
* Layers: signals on Metal1 to Metal5. Grid: Metal1 rails, Metal5 horizontal straps
  (also across the macros' Metal4 supply pins) and TopMetal1 vertical straps, which are
  the block's supply pins. TopMetal2 belongs to the top level. Metal5 straps take at
  most 30% of Metal5 over the south row.

Spare cells
~~~~~~~~~~~

Both revisions carry a field of spare cells, so that a late functional change can be
made in metal alone, with every base layer kept. The field is planned from the area
and from the changes that it should serve.

* A cluster holds two scan flops (``sg13g2_sdfrbpq_1``), two inverters, two NAND2,
  two NOR2, an AOI21, an OAI21, a MUX2, an XOR2 and a buffer (``sg13g2_buf_2``), with
  three low and one high tie cells. It fills 34 um of two rows, 255.8 um\ :sup:`2`.
* Clusters stand on a square grid over the standard-cell area, and at half the pitch
  over a box of each of the control, command and tag units, where late changes land.
  Each box spans the 10% to 90% quantiles of its own unit's registers on each axis
  after the first placement, so a unit that the placer puts away from the others
  keeps a box of its own. The boxes may overlap.
* Each box takes a lattice at half the pitch, centred on the box, with a point in
  every lattice cell that the box spans, so a box narrower than the half pitch still
  gets one. A lattice point is left out where a point already planned lies in the
  same box within a quarter pitch on both axes.
* The pitch is the largest that gives the field at least 1.5% of the standard-cell
  area. A change the size of the key-store lock (44 gates and 2 flops, see Key-store
  lock) then finds its cells in the clusters nearest to it. Its 15 NOR2 alone need
  eight clusters, and in release 1.2 the lock took its cells from nine.
* No cluster lies within 25 um of a macro's halo, in a placement blockage or within
  60 um of a register box. The margin keeps clusters out of the key stack's pin
  channels, where they detoured the SRAMs' clock wires, and the pass-through and
  egress buses fan into the register boxes.
* The flops take the clock of the logic around them: ``aclk`` where most flops within
  60 um are on ``aclk``, ``clk`` elsewhere, gated or not. Their clock pins join the
  ``clk`` or ``aclk`` port net before the trees are built, never the output of a
  clock gate, so every spare flop keeps a free-running clock. They are leaves of the
  trees and links of the scan chains, with D tied low and the reset tied high.
* Every other input is tied low, through tie cells of at most eight loads each, and
  no output is connected. Repair and sizing leave the spares alone (``dont_touch``),
  and the cells are placed legally and locked before the main placement.

The layout's floorplan check counts the spares of each kind in each cluster, checks
that each cell lies within 30 um of its cluster's point, and fails when any point of
the rows outside the macros (with their halos and the 25 um margin) and the register
boxes lies farther from a complete cluster than the diagonal of a grid square, so that
a point may lose one grid neighbour to a keep-out but not two. It also fails when a
spare flop's clock pin reaches anything but its cluster's clock port through
buffers, and when a unit's box is missing from the plan, holds no complete cluster,
or holds fewer than twice as many complete clusters per mm\ :sup:`2` of free rows as
the rest of the field (the half pitch gives four times as many). It reports each
unit's registers inside its box and the register farthest from a complete cluster.

The boxes come from the first placement, which is not timing-driven, and the main
placement moves the units. The table gives each unit's registers inside its box and
its register farthest from a complete cluster: at global placement for release 1.1's
single box over the three units and for a box of each unit (run record *Spare boxes
for each unit*), and in the final layout of release 1.2's base with a box of each
unit (floorplan check, development build at commit ``7e84f97``).

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Single box, placement
     - Farthest
     - Own box, placement
     - Farthest
     - Own box, release 1.2
     - Farthest
   * - ``control``
     - 518
     - 296
     - 402.9 um
     - 342
     - 115.4 um
     - 226
     - 400.9 um
   * - ``cmd_exec``
     - 157
     - 110
     - 146.7 um
     - 67
     - 86.9 um
     - 76
     - 126.1 um
   * - ``tag_unit``
     - 224
     - 50
     - 155.0 um
     - 70
     - 135.5 um
     - 75
     - 164.4 um

At global placement every unit's farthest register is nearer to a cluster than with
the single box. The main placement then moves the tag and command units west of
their boxes. In release 1.2's final layout each box holds under half of its unit's
registers, and the tag unit's farthest register is 164.4 um from a cluster, farther
than the 155.0 um of release 1.1's final layout.

The control unit's farthest register depends on where the placer puts its staged key
and command data (``key_word_q`` and ``cmd_wdata_q``). The release 1.1 flow puts them
beside the key stack, where the keep-outs leave no room for a cluster. The placement
run keeps them in the logic above, but two trial variants of the new field put them
beside the key stack again, up to 390 um from a cluster. Release 1.2's final layout
puts part of them there as well, and its farthest control register
(``key_word_q[19]``) is 400.9 um from a complete cluster.

I/O revision
------------

The switch core's revised floorplan moves the egress stream (``m_axis_tdata``,
``_tkeep``, ``_tlast``, ``_tuser``, ``_tvalid`` and ``_tready``, 103 ports) to the
east half of the north edge and tightens the outside delays to 4.0 ns on ingress and
4.4 ns on egress. Both revisions ship.

The revision is made as an ECO on the base's routed database, so that the base's
RTL and scripts stay as they are and keep rebuilding the base:

* The 103 ports are placed in bus order in the free zone at the east end of the north
  edge, above the egress output registers, on the vertical pin layers (Metal2 and
  Metal4 in turn).
* Only the nets of the moved ports are routed again. A moved net is repaired only
  where its slack or slew calls for it, and the clock tree is never touched.
* The limit is 1,500 cells added or moved. The result must be equivalent to the frozen
  netlist.

The base is already built and timed to the 4.0 and 4.4 ns budgets, and every moved
port except ``m_axis_tready`` goes to or from a register next to the pins, so the move
needs no logic change. The sign-off holds the revision to the base's database with a
frozen table (logic, clock tree, ports, outline, placement and netlist).

Lock revisions
--------------

``base_keylock`` adds the key-store lock to the base, and ``eco_keylock`` adds it to
the I/O revision. Both are made as metal-only changes on the spare cells of their
start layouts' final databases, so no cell is added, removed, resized or moved, and
the clock tree is not touched. The sign-off holds each to its start layout with a
frozen table (base layers, clock tree, ports, pins, pin order, outline and
placement, with the grid on TopMetal1) and to a size goal of no changed cell.

The changed registers' cones are cut at the existing registers: the lock and refusal
registers themselves, the strobe check's use of ``w_strb_q[0]``, and the inputs of
STATUS bits 2 and 3 of the read data register. The cones are synthesized onto the
spare field's cell types (44 gates), each gate is placed on the nearest free spare of
its type, two spare flops on ``aclk`` take the new registers, and only the nets that
change are routed again (``make keylock``). The two flops keep their clock and scan
connections. Their reset pins move from the cluster's high tie to the nearest net of
the ``aclk`` reset tree with a load to spare, so the new registers take the
control reset, and their recovery and removal are timed with the rest.

The released RTL and testbench stay as they are, because the base and the I/O
revision keep building from them. The lock revisions build from a copy of both with
one patch applied (``eco/keylock/keylock.patch``), which ``make keylock-source``
writes to ``build/secoc_cmac_keylock/src`` with its own design description.

Compact derivative
------------------

``secoc_cmac_compact`` is the same netlist as the base, synthesized once from the
RTL of release 1.2, in an outline a fifth smaller. Its function, bench, constraints
by mode, clock gates, scan plan and spare plan are the base's. It is laid out by the
same stage scripts, with the settings of ``flow/settings_compact.tcl`` over the
base's, into ``build/secoc_cmac_compact`` (``make compact``). It has no I/O or lock
revision: a fitting north row leaves too little of the north edge east of the corridor
for the I/O revision's 103 egress pins (196 um in release 1.2) unless the die grows.

**Outline.** The die is at most 2,969,000 um\ :sup:`2`, 80% of release 1.2's base
die of 3,711,682 um\ :sup:`2`. The die is 2:1, long side east-west, as in the base, and
the core keeps the base's margins (20.16 um on the west and east, 22.68 um on the
south). The floorplan stage takes the widest 2:1 die within the limit whose core is on
the track pitch (0.48 um), and the core holds as many whole rows of 3.78 um as fit:

.. list-table::
   :header-rows: 1

   * - Item
     - Base
     - Compact derivative
   * - Die
     - 2,697.60 x 1,348.80 um, 3,638,523 um\ :sup:`2`
     - 2,436.48 x 1,218.24 um, 2,968,217 um\ :sup:`2`
   * - Aspect of the die (height / width)
     - 0.500
     - 0.500
   * - Core
     - 2,657.28 x 1,300.32 um (344 rows)
     - 2,396.16 x 1,171.80 um (310 rows)
   * - North margin
     - 25.80 um
     - 23.76 um
   * - Cells and macros after synthesis / core
     - 48.2%
     - 59.3%
   * - Check bounds, after synthesis
     - 50% +- 1%, or less where a macro row sets the width
     - 60% +- 1%
   * - Check bound, placed and routed
     - at most 62%
     - at most 72%

The synthesized cells (779,843 um\ :sup:`2` without buffers) and macros (884,277
um\ :sup:`2`) fill 59.3% of the derivative's core. Placement, the clock trees,
repair, hold buffers and the spare field add about 0.32 mm\ :sup:`2`, which gives
70.8% after routing, within the placed bound of 72%. The router takes it when the
placer keeps the logic out of the key stack's pin channel, at a density of 0.75. The
base keeps its 50%. The utilization figures are those of release 1.6's layouts (run
record *Sign-off run 14*), the outline the floorplan stage's.

**Floorplan.** The arrangement follows the data flow. The north row holds the two
counter macros side by side at the west end, then the pin corridor, then the key
stack, whose top meets the core's top and whose east side keeps a halo to the core's
east edge. The corridor is 190 um wide between the macros, and its pins take the 150
um at its west end. The south row holds the pass-through's stage-1 box (200 x 300 um)
in the south-west corner, ``u_ctx``, ``u_stage_lo`` and ``u_stage_hi``, and the
stage-2 box (200 x 300 um) in the south-east corner. Both rows keep the base's 20 um
halos, 30 um repeater channels and 60 um pin channels.

.. list-table::
   :header-rows: 1

   * - Row
     - West to east (x from the core's west edge)
     - Room left
   * - North (R0, pins face south)
     - ``u_fresh_lo`` 0 to 685.5, channel, ``u_fresh_hi`` 715.7 to 1,401.2,
       corridor 1,401.2 to 1,591.2, key stack 1,591.2 to 2,375.7
     - 20.5 um, the halo
   * - South (MX, pins face north)
     - stage-1 box 0 to 200, ``u_ctx`` 220.3 to 637.0, channel, ``u_stage_lo`` 667.2
       to 1,352.7, channel, ``u_stage_hi`` 1,382.9 to 2,068.4, stage-2 box 2,196.2 to
       2,396.2
     - 107.8 um beyond the halo

The reasons, unit by unit:

* ``u_ctx`` sits next to the ingress pins, under the ingress and context lookup logic.
  The lookup reads it in the cycle after a PDU's last beat.
* The counter macros are read by the lookup in the same cycle as ``u_ctx`` and written
  back by the tag unit. Side by side in the north-west they keep the counter's halves
  together, and the lookup and tag unit take the west part of the middle band.
* The staging macros take the middle and east of the south row. Ingress writes port A
  from the west, and the assembler and egress read port B toward the east.
* The key stack takes the north-east corner, over the engines. Each engine folds 128
  bits of key and 128 bits of K1 into its first round, the block's longest paths, so
  the engines fill the band under the stack. The stack's pairs face their 60 um pin
  channels, which hold the capture registers; the key channel opens west into the
  band, and the K1 channel opens west into the corridor's rows. With the corridor
  between the counter macros, the K1 channel faced a 30 um repeater channel beside
  ``u_fresh_hi`` instead, and its 276 wires would have had to leave through about 260
  vertical tracks.
* The corridor lies between the counter macros and the stack, at 62% of the core's
  width. Control sits under it and writes the context, counter and key memories.
* The clock gates of the key and K1 capture registers are held at the west end of
  their pin channels (40 x 60 um boxes). The placer put the key captures' gate under
  the stack, and their clock then ran round a macro into the channel.
* The egress output registers sit in a 200 x 200 um box on the east edge under the
  key stack's halo, with the egress pins beside it.

**Pass-through crossing.** The stage boxes are fixed inputs: a 100 x 300 um box
overflowed global routing in the base. The 272 wires cross the south row, where the
macros block Metal1 to Metal4 and Metal5 runs east-west. The SRAM grid's Metal5
straps (2 um every 8 um) take about a third of Metal5's tracks over the macros, which
leaves 304 free tracks over ``u_ctx`` and 344 over the staging macros. The straps stay
as in the base, because they feed the macros' Metal4 supply pins, and the crossing
does not need their tracks: the router takes what it does not carry over the macros in
the band just above them, as it did in the base. In the derivative's final layout 97
to 141 of the 272 wires cross over each macro, against 59 to 111 in the base, and the
route has no overflow. The stage-1 to stage-2 path has a full cycle and the port
paths 4.0 ns, and they keep +1.79 ns (in), +2.10 ns (across) and +2.31 ns (out) of
setup slack (run record *Compact run 1*).

**Pins.** The base's sides, and the port budgets of the specification. Pass-through
and ingress pins stay where they are in the base. The egress pins take 484.5 to 764.5
um of the east edge (from the die's south edge), beside the egress box. Control,
clocks, resets and scan take 110 um between halos at the corridor's west end, on Metal2
and Metal4.

**Spares.** The plan is the base's: clusters on a grid worth 1.5% of the standard-cell
area, at half the pitch over a box of each of the control, command and tag units. In
the base the boxes came from a first placement that was not timing-driven, and the
main placement moved the tag unit about 100 um west of its box. The derivative's first
placement is timing-driven, as the main placement is, and the floorplan check holds
each box to at least half of its unit's registers. Where no grid point finds room
within the diagonal of a grid square of a point of the rows, the stage adds a cluster
at the free spot nearest to that point; in the derivative one strip, between
``u_stage_hi``'s margin and the stage-2 box's, needs one. In the final layout of
release 1.4 the boxes hold 65%, 66% and 57% of the control, command and tag units'
registers, and the farthest of each lies 286.5, 73.4 and 117.5 um from a complete
cluster. These figures are from the floorplan check of the spare-field fault test,
which takes out cluster c000 in the west, over 400 um from each of those registers.

**Settings by stage.** Every other setting is the base's.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Base
     - Compact derivative
   * - Floorplan
     - outline
     - 50% utilization, widened to the south row
     - die at most 2,969,000 um\ :sup:`2`
   * - Floorplan
     - macro rows
     - see Floorplan
     - as above
   * - Floorplan
     - free zone for the I/O revision
     - 500 um
     - none
   * - Floorplan
     - egress box and pins
     - north-east corner
     - east edge, 430 um below the core's top
   * - Floorplan
     - capture gates of the key stack
     - free
     - in their pin channels
   * - Grid
     - straps
     - TopMetal1 pitch found from the macro edges, 50 um or less
     - the same search (49 um, offset 17.0 um)
   * - Scan stitch
     - first placement
     - wirelength-driven
     - timing-driven
   * - Scan stitch
     - spare boxes
     - no share
     - at least half of each unit's registers
   * - Placement
     - density
     - 0.60
     - 0.70
   * - Detailed routing
     - trim buffers behind an SRAM's clock tap
     - at most 2
     - at most 6: the tree stage found no tap within its lead for ``u_sub_lo``,
       whose neighbouring nets are all early beside the corridor, and it led its
       captures by 0.73 ns once routed
   * - Repair, clock tree, routing
     - other margins and limits
     - as set
     - the base's
