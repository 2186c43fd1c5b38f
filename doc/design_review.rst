Design review
=============

The plan was reviewed before design work by reviewers who had no part in it and saw only the requirements and the plan. A second review of the plan added the cases S1 to S5. Each row gives the failing case, its severity, the fix, and the test or run that covers it. The runs named are recorded in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A one-block PDU's latency was counted to the first egress beat; the 30-byte secured PDU's last beat left in cycle 31.
     - serious
     - K1/K2 fold and first AddRoundKey in stage 1 of round 1; the truncated MAC goes straight into the egress register; beats without MAC bytes leave early. The budget ended in cycle 28; the built block ends in cycle 30, at the target (the job register takes 3 cycles from selection to start).
     - bench run test=workload (latency_cycles includes the 30-byte case)
   * - R2
     - A verify PDU was authenticated before its freshness was rebuilt: a lost PDU across the truncation boundary failed, and a replay with 8-byte freshness below the counter passed.
     - serious
     - F is formed at lookup in 65 bits, before assembly; a PDU passes only if C < F < 2^64 as well as on its MAC.
     - bench run test=verify_failures; reference model tests
   * - R3
     - A failed verify PDU never released its context, so the next PDU of that context, and with in-order egress every later PDU, waited for ever.
     - serious
     - The tag unit retires every PDU in the scoreboard, with or without a counter write.
     - bench run test=verify_failures; pipeline model
   * - R4
     - A control counter write raced a PDU in flight and was overwritten by its write-back; a 64-bit counter could be read torn.
     - serious
     - Control counter accesses join the scoreboard; 64-bit writes are staged and committed whole; reads capture the high word at the low read. Port B of the counter memory takes one writer a cycle, so the tag unit holds its write-back for the cycle of a control write.
     - bench run test=same_context,seed=4 (counter writes to a busy context; a counter write swept over every cycle of another context's write-back, which catches tests/cases/faults/writeback_ignores_hold.patch); both models
   * - R5
     - A reset asserted during a write could write a wrong SRAM address.
     - serious
     - No reset on memory address, data and enable registers; enables cleared synchronously. See S3 for the remaining case.
     - bench run test=resets
   * - R6
     - Ten identical rounds applied MixColumns ten times and never K10, and the next chained block had lost K0.
     - serious
     - Round 10 skips MixColumns and adds K10; each thread keeps K0 and reloads its round key from it.
     - bench run test=multi_block (the CMAC standard's 40 and 64-byte examples); engine unit bench
   * - R7
     - A registered m_axis_tready halved the egress rate for multi-beat PDUs.
     - serious
     - m_axis_tready drives the egress output register's enables directly; 3.36 ns remain for it at the 4.4 ns budget.
     - bench run test=workload; port timing at 4.4 ns
   * - R8
     - A two-port read leaves about 0.5 ns; a macro clocked 0.6 ns late against its capture register fails setup.
     - serious
     - Each macro's clock pin must arrive no later than its capture registers; the clock script checks every pair.
     - scripts/clock_check.py on the routed layout: every SRAM leads its captures by at least 0.102 ns (slow) and 0.039 ns (fast) in sign-off run 5 (runs/signoff_05_sram_trim_pass.rst)
   * - R9
     - Skew measured over clock-gate pins fails by construction, since a gate leads its registers.
     - serious
     - Skew and insertion delay are measured at register and SRAM clock pins only.
     - scripts/clock_check.py: 0.531 ns over registers and SRAMs in sign-off run 5; the sign-off's register-only skew 0.333 ns
   * - R10
     - With 2.7 ns of insertion delay counted from the clock pin, the egress budget leaves 0.04 ns.
     - rejected
     - Port budgets count from the mean clock arrival at the registers; the top balances the block's insertion delay.
     - sign-off slack with the SDC at 4.0 and 4.4 ns: worst port path m_axis_tready, +0.367 ns (run 5)
   * - R11
     - Two unrelated-looking trees for clk and aclk leave short crossing paths up to 0.76 ns short of hold.
     - minor
     - The trees are balanced and hold buffers on the crossings are budgeted.
     - sign-off slack: hold +0.039 ns at the fast corner (run 5)
   * - R12
     - Back-to-back 2,048-byte PDUs run at half the block rate.
     - minor
     - The rate is stated for PDUs of up to 768 bytes; the long-PDU rate is reported.
     - bench run test=backpressure (long_pdu_cycles_per_block)
   * - R13
     - A verify PDU shorter than its trailer had no defined outcome.
     - minor
     - It is refused with error = 1 and no counter write.
     - bench run test=errors
   * - R14
     - Scan shift drives memory enables and addresses and writes the arrays.
     - minor
     - The wrappers force the memory enables off while scan_en is 1.
     - tests/scan on the routed netlist: no SRAM word changed over the shift
   * - R15
     - A long PDU read K1 after a new install of its slot and mixed a key with the wrong K1.
     - minor
     - An install waits until the slot drains; the slot's lookups wait until K1 is written.
     - bench run test=errors (install during traffic)
   * - R16
     - The core's reset state was sampled asynchronously in aclk logic.
     - minor
     - Two-register synchronizer into aclk; the reset is now also asserted on clk edges (S3).
     - bench run test=resets
   * - R17
     - A centred 150 um corridor left 4.5 um between u_fresh_hi and the free north-east zone.
     - minor
     - The corridor is shifted west.
     - scripts/check_floorplan.py in CI (halos and keep-outs)
   * - R18
     - The IR limit was stated at 1.2 V only.
     - minor
     - 3% of the analysed corner's supply.
     - sign-off ir: 0.14% (run 5)
   * - R19
     - Three engines need 1.2 staging reads a cycle.
     - minor
     - One-beat PDUs travel in their descriptor and never read staging.
     - bench run test=workload at the chosen engine count
   * - S1
     - A control read of a counter could meet the tag unit's write-back of the same address in one cycle and return a mix of old and new bits.
     - serious
     - Control counter reads go through the scoreboard like writes, so a read never meets a write-back of its context.
     - bench run test=same_context,seed=4 (counter reads during traffic, and reads placed from the last ingress beat of a long PDU to its retirement, which catch tests/cases/faults/counter_read_early.patch); pipeline model
   * - S2
     - The context valid bit powers up at random, so a never-written context could be taken as configured.
     - serious
     - After the core reset the core writes 0 to all 512 context words before it raises s_axis_tready and core ready.
     - bench run test=errors,seed=6 (context never written after reset)
   * - S3
     - rst_n asserted just before a clock edge could reach the registers that feed memory enables and addresses in their setup window.
     - serious
     - Both edges of each reset are synchronized to its clock, so every register enters reset on a clock edge.
     - bench run test=resets,seed=8; sign-off crossings (run 2)
   * - S4
     - aresetn alone could clear the command registers of a pending control command unevenly and let the core execute a corrupted command.
     - serious
     - aresetn is synchronized to aclk in both edges; the command registers have no reset and stay stable until acknowledged; a command that the core took completes, one it did not take is dropped.
     - bench run test=resets,seed=8 (control reset in each cycle of a transfer)
   * - S5
     - A core reset during a key install left the new key paired with the old K1.
     - serious
     - The core reset clears every slot's installed flag; an install clears the flag before writing the key and sets it after K1.
     - bench run test=resets,seed=8 (core reset during an install)

Release 1.1: spare field and key-store lock
-------------------------------------------

The cases K1 to K4 were found while the spare field and the key-store lock were
designed and built; each was fixed, or its consequence is stated, and is covered by
the test or run named. After they were built, their plan (the specification, the
interface and the integration notes) was reviewed by reviewers who had no part in
it and saw only the requirements, the change that was asked for and the plan. That
review gave the cases L1 to L12. None of them needed a change to the RTL or the
layouts; the fixes are to the documents, the map and the lock bench.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - K1
     - A KEY_CMD write with bits 0 and 1 set: the lock would set in the first cycle of the write while the install waits for the core, and the waiting install would then be answered as refused.
     - serious
     - Bit 1 is acted on only in a write with bit 0 clear; such a write installs and does not lock.
     - bench run test=keylock,seed=10 in the lock revisions
   * - K2
     - A core reset while the lock is set clears every slot's installed flag, and installs are refused, so every PDU is refused until a control reset.
     - minor
     - None: the lock keeps the key store as it is until the control reset, and the interface says so (Key-store lock).
     - bench run test=keylock,seed=10 (core reset keeps the lock)
   * - K3
     - Spare clusters in the key stack's pin channels detoured the SRAMs' clock wires, and the key SRAMs' clocks came after their capture registers.
     - serious
     - Clusters keep 25 um beyond each macro's halo; the tree's leaves span at most 100 um.
     - scripts/clock_check.py; runs/spares_01_field.rst
   * - K4
     - The lock's two new registers hung on a reset net that had its eight loads, over the library's fanout limit.
     - serious
     - Each new register takes the nearest net of its reset tree with a load to spare.
     - sign-off electrical on both lock revisions; runs/keylock_02_metal_change.rst
   * - L1
     - An install that the core took before a control reset still lands after it; software that sets the lock right after the reset sees the key replaced under the lock, up to about 1,300 ``aclk`` cycles later when the install waits for PDUs of its slot.
     - serious
     - None in the RTL, because the command crossing already completes a taken command across a control reset (S4). STATUS bit 1 stays set until that install has written its key and K1, and the interface now tells software to read it as 0 before setting the lock.
     - bench run test=keylock,seed=10 (Install across a control reset)
   * - L2
     - The integration notes told software to install keys again after a core reset, which the lock refuses; the block then refuses every PDU until a control reset (K2).
     - minor
     - The integration notes and the interface ask for ``aresetn`` with every ``rst_n`` in the lock revisions.
     - bench run test=keylock,seed=10 (core reset keeps the lock)
   * - L3
     - A lock write while ``rst_n`` is asserted or while the core clears its table: KEY_CMD is a core register, so its response (SLVERR, or a wait of up to 530 ``clk`` cycles) and its effect were not stated.
     - minor
     - The lock write and a refused install never go to the core; the interface now says that they are answered at once in every core state, with OKAY and SLVERR.
     - bench run test=keylock,seed=10 (First access after a core reset, Core reset sweeps, Response timing with ``rst_n`` asserted and during the table clear)
   * - L4
     - A STATUS read that meets a lock write or a refused install had no stated outcome.
     - minor
     - Two rows in the interface's ordering table: a read after the write's response sees the bit set; a read outstanding together with it may see either value.
     - bench run test=keylock,seed=10 (a STATUS read held by ``rready`` across the lock write; every later STATUS read compared with the model)
   * - L5
     - "SLVERR at once" had no bound in cycles.
     - minor
     - The interface gives it: BVALID rises at the ``aclk`` edge after the one that takes the later of AW and W.
     - bench run test=keylock,seed=10 (Response timing)
   * - L6
     - Whether a partial-WSTRB install while locked sets STATUS bit 3 was not stated.
     - minor
     - The interface says that it never does.
     - bench run test=keylock,seed=10 (Partial installs while locked)
   * - L7
     - The plan did not say how the spare flops, whose reset is tied high, take the control reset, and the changed paths had no reset rows.
     - minor
     - The specification and the integration notes say that their reset pins move to the ``aclk`` reset tree; recovery and removal are in the integration notes' table.
     - sign-off slack (recovery and removal) and equiv on both lock revisions
   * - L8
     - A scan shift can set or clear the lock, against "only ``aresetn`` clears it".
     - minor
     - None in the design, as every register is on a chain. The interface says that the lock holds in functional mode only and that ``test_mode`` and ``scan_en`` must be kept from the software that the lock stops.
     - none (a property of full scan)
   * - L9
     - The denser box ends west of where the floorplan text put the tag unit.
     - minor
     - The specification now says where the placer put the tag unit (0.42 to 1.16 mm) and how much of each unit the box holds; every tag unit register is within 155 um of a cluster. The next base revision can take the box for each unit and join them.
     - figures from the base's final DEF (sign-off run 7)
   * - L10
     - The integration notes said the lock took cells from eight of the box's 18 clusters (it took six of them and two of the grid), the totals hid that those eight have 2 NAND2 and 1 NOR2 left, and two labels on the map were printed over.
     - minor
     - Count and remainder corrected; the map alternates labels where clusters crowd.
     - ``make spare-map``
   * - L11
     - The ID register reads the same in every revision, and a lock write on a revision without the lock gets OKAY.
     - minor
     - None in the design. The interface tells software to read STATUS bit 2 back after the lock write.
     - bench run test=keylock,seed=10 (readback)
   * - L12
     - The integration notes named no sign-off run for the lock revisions' hand-off constraints, and pointed to the scan chain lengths in a build folder that the views do not contain.
     - minor
     - Each revision's constraints come from its own sign-off run; the chain lengths are in the integration notes.
     - ``make views``

Release 1.2: clock gating
-------------------------

The clock gating plan (the specification's Clock gating section) was reviewed after
it was written and before the layouts of release 1.2 were judged, by a reviewer who
had no part in it and saw only the requirements, the specification and the
interface. The review gave the cases G1 to G8; it found no fault in the SRAM
capture argument beyond G1 and G3, in resets of one domain, in scan, in the
timing of enables from registers, in the I/O revision with its frozen tree, in the
lock revisions' use of spares, or in the smallest bank. None of the cases needed a
change to the RTL: the capture gates already follow the port that each capture
reads, and each register behind a shared gate already keeps its own condition.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - The plan held gated registers to the skew limit only, which allows a two-port
       memory's capture registers to clock up to 0.6 ns ahead of the memory, against a
       read that leaves about 0.5 ns.
     - serious
     - The plan now says that the memory clock rule is checked against the capture
       registers' gated clock pins. The clock check measures each memory against its
       own captures at both corners and fails a negative lead; in release 1.2 the
       least lead is 0.083 ns at the slow corner and 0.024 ns at the fast one.
     - ``make clock-check``; sign-off ``slack`` on the read paths
   * - G2
     - "The registers behind it lose their hold multiplexer" read as if every
       register behind a shared gate loads when it opens, which would overwrite the
       staged key words on a CTX_INDEX write, other slots' flags on an install and
       the other statistics counters.
     - minor
     - Reworded: each register keeps its own condition and holds while another of
       its bank loads; the thread gates name their own ``thread_start``.
     - lockstep of the gated RTL against the frozen RTL (``make lockstep``), bench
       runs ``registers`` and ``resets``
   * - G3
     - "The memory was enabled" named no port; for ``u_stage_*`` a port A enable
       would leave egress with stale beats.
     - minor
     - The plan names the port that each capture reads: A of ``u_fresh_*``, B of
       ``u_stage_*``, the single port of the others.
     - ``make lockstep`` and its planted capture fault
   * - G4
     - The free-running list kept "flags, state and counters with their own
       reset", yet the table gates banks with a reset, and the reset term that opens
       such a gate had no named source.
     - minor
     - The list names small banks only, and the reset term is the unit's
       synchronized reset, never the pin.
     - bench run ``resets``; sign-off ``crossings``
   * - G5
     - The ingress port entries' gates take their enable from ``s_axis_tvalid`` at
       the I/O revision's 4.0 ns, and the plan gave no figure for it, while it kept
       the egress register ungated for the same kind of path.
     - minor
     - The sign-off's gating checks time these enables in the I/O revision, where
       they keep +1.60 ns of setup at the slow corner.
     - sign-off ``slack`` of the I/O revision (``runs/signoff_09_release_1_2.rst``)
   * - G6
     - ``aclk`` now carries three gates, but the clock targets are stated for ``clk``.
     - minor
     - None in the design: the clock check holds ``aclk``'s mean latency within
       0.3 ns of ``clk``'s, and the sign-off's clock check holds the AXI4-Lite port
       registers near the mean and times every crossing for hold.
     - ``make clock-check``; sign-off ``clocks`` and ``slack``
   * - G7
     - The specification's clock table still named the engines' gates only.
     - minor
     - The table names the gated banks. The requirements ask for clock gating per
       engine; the other gates are added to it, and the engines keep theirs.
     - ``make gated-share``
   * - G8
     - The plan named no run that measures the saving.
     - minor
     - The plan points to the gating run record, which gives the workload and idle
       power of each step.
     - ``runs/power_02_gating.rst``

Release 1.3: compact derivative
-------------------------------

The derivative's plan was reviewed with the specification's limits before its outline
was fixed, which gave the cases C1 to C4. Its floorplan (the specification's Compact
derivative section, the settings and the floorplan stage's DEF, before any placement)
was then reviewed by a reviewer who had no part in it and saw the requirements, the
plan and the base's layout data. That review worked the cases D1 to D9: macro fit with
halos, channels and boxes, Metal5 tracks at the crossing, the pass-through's paths, the
SRAM capture wires and the pins per edge. The run named for each is the derivative's
(``runs/compact_01_floorplan.rst``) unless it says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The same cells in a core a fifth smaller fill about 57% after synthesis and
       67% after routing, where the specification asks 50%.
     - serious
     - The derivative's specification differs in its outline and so in its
       utilization, and the base keeps 50%. The floorplan check holds the
       derivative to 57% +- 1% after synthesis and at most 70% placed and routed.
     - floorplan check: 56.8% after synthesis, 67.7% routed
   * - C2
     - A plan made the die 2:1, but the project measured 2:1 on the core: a core of
       2,396.8 x 1,178.4 um has an aspect of 0.492, outside the check's tolerance.
     - serious
     - The die is 2:1, because the top places the die: 2,436.48 x 1,218.24 um
       (2,968,217 um\ :sup:`2`) around a core of 2,396.16 x 1,171.80 um (run record
       *Trial layout 1*). The check measures the aspect on the die, within one row,
       and also fails a die over its limit.
     - floorplan check; ``make compact-outline-fault`` fails release 1.3's outline, a
       2:1 core in a die of 1.955:1
   * - C3
     - The base's south row (2,657 um) includes the two 200 x 300 um pass-through
       boxes; squeezed to 56 um they would hold 118% of their cells, and a 100 x 300
       um box overflowed global routing in the base.
     - serious
     - The boxes and the 60 um pin channels are fixed inputs. The key stack goes
       north with two two-port macros and the corridor; ``u_ctx``, two two-port
       macros and both boxes go south.
     - global route with no overflow, and its congestion picture
   * - C4
     - The I/O revision's 103 egress pins need 196 um of the north edge east of the
       corridor, where a fitting arrangement leaves 12 to 111 um.
     - moderate
     - The derivative keeps the base's pin plan and ships no I/O revision; the README
       says so and why.
     - floorplan check of pin sides
   * - D1
     - The K1 pair's pin channel opened west onto a 30 um repeater channel beside
       ``u_fresh_hi`` and east onto a 33 um strip: about 276 wires had about 260
       vertical tracks to leave by, the shape of the base's hottest spot (146% at
       global route), and the K1 captures feed the engines' first round.
     - serious
     - The north row puts both counter macros west of the corridor, so the K1
       channel opens into the corridor's rows. Row width, stack and egress box stay.
     - global route; setup of the K1 capture paths
   * - D2
     - In the base only 21 and 52 of the 272 pass-through wires ran over the two
       staging macros; the rest ran in the band above. In the derivative that band
       is the engines'. Over ``u_ctx`` and the staging macros, 304 and 344 Metal5
       tracks are free of the SRAM grid's straps.
     - serious
     - No change to the grid or the boxes: the review proposed thinner straps over
       the south row and a routing guide, and the derivative was judged at global
       route first. The route has no overflow, 97 to 141 of the 272 wires cross over
       each macro, and the pass-through paths keep +1.79 ns or more.
     - global route and its congestion picture; sign-off ``slack`` of the
       pass-through paths
   * - D3
     - By tracks, the SRAM grid's straps take 33 to 34% of Metal5 over the south row,
       against the plan's 30%; by metal area they take 25%.
     - minor
     - None in the layout: the floorplan check measures the share by area, as the
       plan states it, and the straps feed the macros' supply pins as in the base.
     - floorplan check ``layers``; sign-off ``ir``
   * - D4
     - The context and counter captures, read in the same cycle by the lookup, sit
       about 720 um apart, where the base had them in one row.
     - moderate
     - D1 brings ``u_fresh_hi`` next to ``u_fresh_lo``; the lookup stays in the west
       of the band.
     - sign-off ``slack``: the worst path starts at a key capture register, not at
       the lookup
   * - D5
     - A 13 um strip of rows east of the key stack's halo could be reached only through
       the strip itself.
     - minor
     - A halo strip that leaves less than a halo's width of rows to the core's edge
       takes those rows too.
     - floorplan check ``macro halos``
   * - D6
     - The settings called the standard cells' share of the free rows after synthesis
       61%; by rows it is 40.6%, and the base's routed cells would fill 57.9%.
     - minor
     - The settings and the specification give the figures by rows.
     - placed density
   * - D7
     - Pass-through paths: ports to stage 1 and stage 2 to ports at 4.0 ns, and the
       stage-to-stage path over about 2,169 um in one cycle.
     - none
     - None: the boxes and pins are the base's. The derivative keeps +1.79 ns (in),
       +2.10 ns (across) and +2.31 ns (out), against the base's +1.86, +2.21 and
       +2.31 ns.
     - sign-off ``slack``
   * - D8
     - SRAM capture wires: each macro's read-data pins face free rows; the staging
       reads to egress are shorter than in the base.
     - none
     - None.
     - clock check's SRAM leads; sign-off ``slack``
   * - D9
     - Pins per edge: 272 pass-through pins in 300 um on each side (76% of the Metal3
       slots), ingress 28%, egress 31%; the 128 north pins fit in the corridor's
       110 um only on Metal2 and Metal4 together.
     - none
     - None; the pin layers stay.
     - floorplan check of pin sides

Release 1.4: rate and core-access repairs, 2:1 die
--------------------------------------------------

The repairs of this release were reviewed after their RTL was written and before the
layouts, by a reviewer who had no part in them and saw the specification, the
interface and the changes: the assembler's selection register and selection by lead,
the egress read side, the record count, the lookup that gives its reads back, the
2:1 die and the timing of ``scan_en`` in shift mode. The review ran the bench with
one, two and three engines on seven and eight records, 320 further runs on other
seeds, 120 random core resets in mid-traffic and a sweep of every payload length from
0 to 768 bytes, with a probe bound into the block that flags a job overwritten before
it starts and a key or K1 capture that lands between a job's own capture and its
start. It flagged none and found no RTL fault. It found two faults in the area and
floorplan budgets.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - E1
     - The repaired netlist's cells and macros fill 58.1% of the compact derivative's
       core, where its floorplan check held 57% +- 1%; the check failed.
     - serious
     - The derivative's own utilization target is 58% +- 1%, its netlist's, and the
       routed bound of 70% is confirmed on its full layout.
     - floorplan check ``utilization``, ``runs/signoff_12_release_1_4.rst``
   * - E2
     - A 2:1 die of the same area as release 1.3's (2,724.48 x 1,362.24 um) leaves the
       base at 46.2% with no macro row setting the core's width; the check failed.
     - serious if taken
     - The base's die is sized from the core width that its south row needs, 2,697.60
       x 1,348.80 um.
     - floorplan check ``utilization`` and ``outline``
   * - E3
     - A selected block that starts in the cycle after the next selection: key and K1
       captures, staging reads, the room for the next first block, the install's K1
       write, the engine clock.
     - none
     - None. The next selection comes at least 2 cycles after the last, its capture 2
       cycles after that, and the earlier block starts at the latest in the cycle
       after it; the thread the earlier first block takes is not counted as room.
     - review probe; bench ``resets``, ``rates``
   * - E4
     - A lookup that gives its reads back while the table is full: lost or doubled
       PDUs, counters out of order, the one-PDU-per-context rule.
     - none
     - None. A CTX_WORD write to the waiting PDU's context made it read and use the
       new word; a FRESH_LO read of that context waited until the PDU took its
       record, as the interface states.
     - bench ``backpressure``
   * - E5
     - The egress read side: a record's beats read before they are staged, from a
       freed record, or mixed with the head's.
     - none
     - None. It reads only looked-up, checked and unemitted records, at most one ahead
       of the head, after the head's reads are all issued.
     - assertion at the end of ``rtl/secoc_cmac.sv``; every bench run
   * - E6
     - Seven records: the held-egress case of ``backpressure`` reaches the lookup that
       gives its reads back (four times) only while the PDUs sent outnumber the
       records; with eight records it never did.
     - minor
     - None for seven records. A later change of the record count must keep more PDUs
       in that case than records (``tb/README.rst``).
     - bench ``backpressure``

Staging give-back and late first blocks
---------------------------------------

The staging repair (the oldest PDU gives its beats back as the egress and the
assembler finish with them, and a late first block waits for a cycle in which it
delays no other thread) was reviewed after its RTL was written and before the
layouts, by a reviewer who had no part in it and saw the specification, the
interface and the change. The review ran the bench's runs with a probe bound into
the block that checks that no staged beat is overwritten while a reader still owns
it, that no more than 512 beats are held and that no PDU gives back more beats than
it staged, and ran further streams of its own. The probe flagged nothing. Case F4
was found afterwards, by tracing the remaining rate miss.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - F1
     - Three threads on long PDUs leave the fourth thread's first block no cycle in
       which it delays no next block, so the rule held it with its thread idle, for
       up to 496 cycles in a row, and ten PDUs of 1,000 bytes took 4,114 cycles against 3,699
       before the repair.
     - serious
     - The hold ends after one block time (20 cycles) in all, since the running
       threads' schedule repeats each block time (``176da04``). The same ten PDUs
       take 3,681 cycles.
     - review stimulus only; the bench's ``long_pdu_cycles_per_block`` (9.89) is
       not failed on a limit
   * - F2
     - A beat given back while the assembler or the egress still has to read it;
       ``used`` above 512; a PDU that gives back more than it staged.
     - none
     - None. The give-back is bounded by both readers' progress and by the PDU's own
       staged beats.
     - assertions at the end of ``rtl/secoc_cmac.sv``; every bench run
   * - F3
     - The interface's Block timing did not state the give-back or the hold rule,
       so the rates could not be worked out from it.
     - minor
     - *Cepheus-CMAC interface*, Block timing: Staging, and Selection item 3.
     - documents
   * - F4
     - Verify-first alternating streams of one payload of 689 to 728 bytes: one
       PDU in each group reaches lookup too late for its lead, starts two cycles
       after its thread is free and delays the other three threads' next blocks
       (5.011 cycles per block). The hold rule counts the first block's lead from
       its selection, not from its thread's turn.
     - serious
     - Prepared next blocks (``d3b8772``, section below): a next block leaves the job
       register once assembled, so a late first block delays its own thread only,
       and the hold rule is gone. Changes to the selection rules alone moved the
       miss to other streams (run records *Rate run 5* and *Rate run 6*).
     - bench ``rates`` (689 and 727 bytes), ``make rate-sweep``

Eighth record
-------------

The eighth PDU record (``fe59304``) was reviewed after its RTL was written and
before the layouts, by a reviewer who had no part in it and saw the specification,
the interface and the change. The review bound a probe into the block that checks,
in every cycle, that the valid records form one run between the table's pointers,
that every record index stays below the record count, that no record is freed
while a reader still holds it, that no two records in the scoreboard share a
context and that no key is written while a thread runs a PDU of its slot. It ran
756 runs with the probe on six, eight and ten records (one, two and three engines),
among them 250 seeds of ten bench tests, workload seeds 1 to 100, and five core
resets in each of six seeds with every record taken and ``m_axis_tready`` held low.
The probe flagged nothing, and the review found no RTL fault.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G1
     - With ``m_axis_tready`` held low and twelve one-beat PDUs offered, the block takes
       eleven, where the interface said twelve; with seven records it took ten where
       the interface said eleven. The PDU whose beat waits in the egress output
       register still holds its record.
     - minor
     - *Cepheus-CMAC interface*, Performance, gives eleven (nine with one engine).
     - review stimulus
   * - G2
     - Streams of 24 to 30-byte PDUs alternating with one PDU length do not settle, so
       their figure depends on the window: 4.963 to 4.969 over PDUs 200 to 280, 5.003
       over 100 to 980, 4.998 over 1,000 to 1,980.
     - minor
     - None in the RTL; no engine thread waits between blocks in such a stream. The
       interface states the figures and why they differ.
     - bench ``rates``, ``make rate-sweep``
   * - G3
     - ``make bank-duty`` fails: ``tests/power/banks.tsv``, read from the RTL of
       ``e4f6d8f``, splits the record banks into six slices. It failed the same way on
       seven records.
     - minor
     - Open (README).
     - ``make bank-duty``
   * - G4
     - ``test=workload`` fails on seeds 3 and 27 of 1 to 100 with either record count:
       1,201 cycles for 240 PDUs, 5.004 cycles per block, against the limit of 5.0.
     - minor
     - None in the RTL: in seed 3, windows of 240 PDUs take 1,198 to 1,202 cycles
       depending on where they start, since each PDU's last beat falls at its own
       place in its 5-cycle slot (``tb/README.rst``, Limits). The sign-off runs
       seed 1.
     - review runs
   * - G5
     - The held-egress case sends ``HELD_PDUS`` = 11 PDUs whatever the engine count, so a
       one-engine build of the bench fails it as a stimulus fault (nine taken).
     - minor
     - None; the bench takes one engine for the ``rates`` run only.
     - review runs

Prepared next blocks
--------------------

The prepared next blocks (``d3b8772``: a prepared-block register per thread, next
blocks selected up to 12 cycles before they are due, and a job selected two cycles
before the job register frees) were reviewed after the RTL and the restated Block
timing were written and before the layouts, by a reviewer who had no part in them
and saw the change, the interface and the specification. The review bound probes
into the block that check, in every cycle, that no job, selected block or prepared
block is overwritten before it starts, that every first block starts with its slot's
key and every K1 or K2 fold uses its slot's subkey, and that every prepared block
starts as its thread finishes. It ran the twelve bench runs with two engines and with
one, about 110,000 early selections and 307,000 moves to a prepared block, and ten
core resets with prepared blocks waiting. The probes flagged nothing, and one of them
was seen to fail on a copy that selects a job three cycles early.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 32 20

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - H1
     - ``test=resets,seed=8``: the turn case gives the same egress cycles whichever
       thread of engine 1 finished last, because the next blocks that tied on engine
       1 now wait in their prepared blocks, so the bench no longer checks the turn
       rule.
     - serious
     - A new stimulus, in which two next blocks on engine 1 are due with equal slack
       and their order moves a staging read ahead of an egress read; a copy of the
       engine that leaves the turn with the thread that finished last fails it.
     - bench ``resets`` (``tb/README.rst``, Turn after an idle engine 1)
   * - H2
     - A next block selected in cycle *c* two cycles before the job register frees
       waits in the selection register in *c* + 2, and the assembler selects nothing
       then, where the restated rule let it select in the cycle in which the register
       frees (``test=random_traffic,seed=2``: a first block selected in cycle 7309
       instead of 7308, started two cycles later).
     - serious
     - *Cepheus-CMAC interface*, Block timing, Selection: no selection in the cycle
       after that either.
     - documents; the timing case of ``resets``, worked by hand from the rules
   * - H3
     - Working the timing case of ``resets`` by hand from the restated rules gives
       the RTL's cycles (48, 52, 56, 59 and 194), but item 3 named the oldest PDU
       "not yet started", which at a first block selected and not yet started would
       hold a next block back; the rules did not say when a selected block takes the
       job register.
     - minor
     - Item 3 names the oldest PDU whose first block is not yet selected; a block
       holds the job register from two cycles after its selection (three after an
       early one) until it frees.
     - documents; bench ``resets``
   * - H4
     - The restated documents held placeholders for figures not yet measured.
     - minor
     - Figures put in from the runs.
     - documents

