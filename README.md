# Cepheus-CMAC

`secoc_cmac` is the SecOC PDU authentication engine of a zonal gateway controller.
It generates and verifies AES-128 CMACs over PDUs that stream in on a 64-bit
AXI4-Stream, keeps a 64-bit freshness counter for each of 512 contexts, and hands
the secured or verified PDUs back in order. Two CMAC engines of two threads each
give one AES block every 5 cycles at 125 MHz. Software sets up contexts, counters
and keys over AXI4-Lite. A 272-bit bus of the switch core crosses the block in
exactly two register stages. The block is flat, in IHP SG13G2, with nine SRAM
macros and a field of spare cells for changes in metal.

![Routed layout](doc/layout.png)

The picture (`make picture`) shows the routed I/O revision with the key-store lock:
context and counter memories along the north edge, staging memories and the key
stack along the south edge, the logic between them, and the 103 egress pins at the
east end of the north edge. The other revisions of release 1.2 have the same cells;
the base has its egress pins on the east edge.

![Routed layout of the compact derivative](doc/layout_compact.png)

The compact derivative of release 1.3 lays out the same netlist in a die a fifth
smaller: counter memories, the pin corridor and the key stack along the north edge,
context and staging memories along the south edge, and the egress pins on the east
edge under the key stack.

## Release 1.3

Five layouts ship, all signed off: the four revisions of release 1.2, unchanged, and
a compact derivative.

- `base` (`build/secoc_cmac`): the egress stream on the east edge, with 49 clock
  gates in front of 84.6% of the registers and 53 clusters of spare cells (901 cells)
  with a denser box for each of the control, command and tag units.
- `eco` (`build/secoc_cmac_eco`): the I/O revision, the egress stream on the north
  edge's east half, made by a script on the base's routed database with no cell
  added, moved or resized.
- `base_keylock` and `eco_keylock` (`build/secoc_cmac_base_keylock`,
  `build/secoc_cmac_eco_keylock`): each of those with the key-store lock (KEY_CMD bit
  1 locks key installation until the control reset; STATUS bits 2 and 3 read it back),
  made in metal alone on 44 spare gates and 2 spare flops, with no cell added,
  removed, resized or moved.
- `compact` (`build/secoc_cmac_compact`, `make compact`, sign-off configuration
  `signoff/secoc_cmac_compact.toml`): the base's synthesized netlist in a die of
  2,968,710 um2, 80% of the base's, with its own floorplan (the specification's
  Compact derivative section), its own spare field (57 clusters, 969 cells) and the
  base's constraints, clock gates and scan plan. No I/O or lock revision is made of
  it: its north edge east of the corridor is taken by the key stack, which leaves no
  room for the I/O revision's 103 egress pins (196 um in release 1.2) unless the die
  grows (review case C4).

`make signoff` builds all five from the RTL, checks the four revisions' DEF files
against release 1.2's checksums (`runs/release_1_2_def.sha256`), and runs the own
checks and five sign-offs. Release 1.2 is commit `b16ac6c`, release 1.1 commit
`7c07a26` and release 1.0 commit `31f5617`; each stays buildable from there.

Release 1.3 is commit `d7bbf8f`, and the figures below come from it. One command on
a clean checkout of it, with an empty build folder and an empty home folder, rebuilt
all five layouts from the RTL, found the four revisions' DEF files equal to release
1.2's, passed every own check and gave SIGNOFF PASS on all five with `--release`,
their figures compared with the records (`make signoff THREADS=8
SIGNOFF_FLAGS=--release`, 3 hours 9 minutes; `runs/signoff_11_release_1_3.rst`). The
derivative's records come from its development build's sign-off with `--record`
(`runs/compact_01_floorplan.rst`), whose DEF file the clean checkout's equals, byte
for byte. Later commits change only the derivative's view rule, the picture rule, run
records and documents.

| Target | Specification | Base | I/O revision | Base, lock | I/O revision, lock | Compact derivative | From |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty; the project's goal at least +0.20 ns | +0.240 ns | +0.240 ns | +0.240 ns | +0.240 ns | +0.286 ns | sign-off `slack`, `goals` |
| Hold | slow and fast, 50 ps uncertainty; the project's goal at least +0.030 ns | +0.134 ns (fast) | +0.134 ns | +0.134 ns | +0.134 ns | +0.133 ns | sign-off `slack`, `goals` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress | met at 4.0 / 4.4 ns; `m_axis_tready` +0.646 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns; pass-through +1.790 ns in, +2.314 ns out | sign-off `slack`, `sdc`; `doc/integration.rst` |
| Clock gating checks | enables timed against their gates | setup +1.00 ns, hold +0.31 ns at least; the ingress gates' enables from `s_axis_tvalid` +1.60 ns | the same | the same | the same | setup +0.85 ns, hold +0.26 ns at least; the ingress gates' enables from `s_axis_tvalid` +1.70 ns | sign-off `slack` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | no violation | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns; the project's goal 0.55 ns | 0.516 ns slow, 0.172 ns fast | the same | the same | the same | 0.449 ns slow, 0.176 ns fast | `scripts/clock_check.py` |
| Insertion delay | 2.7 ns | 2.222 ns slow | 2.222 ns | 2.223 ns | 2.223 ns | 2.069 ns slow | `scripts/clock_check.py` |
| SRAM clock no later than its captures | lead at least 0 | 0.083 ns slow, 0.024 ns fast at least | the same | the same | the same | 0.071 ns slow, 0.033 ns fast at least | `scripts/clock_check.py` |
| Throughput | at most 5.0 cycles per AES block | 5.00 | 5.00 | 5.00 | 5.00 | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block | 4.99 at 768 bytes | 4.99 | 4.99 | 4.99 | 4.99 | sign-off bench, run `test=rates` |
| Latency, one-block PDU | at most 30 cycles | 30 | 30 | 30 | 30 | 30 | sign-off bench, run `test=workload` |
| Power, workload run | the project's goal at most 50 mW | 38.05 mW (release 1.1: 66.26 mW) | 38.07 mW (66.28 mW) | 38.06 mW (66.27 mW) | 38.07 mW (66.28 mW) | 36.00 mW | sign-off `power`, `goals` |
| Power split | recorded | internal 21.42, switching 16.62, clock 6.75, sequential 14.57, combinational 12.86 mW | internal 21.42, switching 16.64, clock 6.75, sequential 14.57, combinational 12.87 mW | internal 21.42, switching 16.63, clock 6.75, sequential 14.57, combinational 12.86 mW | internal 21.42, switching 16.64, clock 6.75, sequential 14.57, combinational 12.87 mW | internal 21.15, switching 14.83, clock 6.06, sequential 14.48, combinational 11.58 mW | sign-off `power` |
| Power, idle | no target | 12.28 mW (release 1.1: 43.80 mW) | 12.28 mW | 12.28 mW | 12.28 mW | not measured | `make idle-power`, `runs/power_02_gating.rst`, `runs/signoff_09_release_1_2.rst` |
| Registers behind a clock gate | the specification's gating plan, at least 70% | 6,823 of 8,069 (84.6%), 49 gates | the same | the same | the same | 6,823 of 8,077 (84.5%), 49 gates | `make gated-share` |
| Size | about 31,000 cells (ceiling 62,000) | 39,895 logic cells after synthesis; 60,299 placed, 901 of them spares | the same | 40,095 logic cells after synthesis; 60,299 placed | the same | 39,895 logic cells after synthesis (the base's netlist); 60,841 placed, 969 of them spares | sign-off `size`, `placement` |
| Outline, utilization | 2:1, 50%; die at most 3,712,000 um2 | die 3,711,682 um2; 53.8% routed | the same | the same | the same | its own: 2:1, die at most 2,969,000 um2; die 2,968,710 um2, 56.8% after synthesis, 67.7% routed | sign-off `goals`, `placement` |
| Area | - | die 2,697.60 x 1,375.92 um (3,711,682 um2), core 2,657.28 x 1,330.56 um, 45.2% after synthesis, 53.8% routed, standard cells 1,016,147 um2 | the same | the same | the same | die 2,409.12 x 1,232.28 um (2,968,710 um2), core 2,368.80 x 1,186.92 um, 56.8% after synthesis, 67.7% routed, standard cells 1,018,686 um2 | sign-off `placement`; `scripts/check_floorplan.py` |
| Pin sides, halos, scan chains, spares | as planned | 876 pins on their edges, 20 um halos, 8 chains, 53 spare clusters with three unit boxes | egress on the north edge | as the base | as the I/O revision | 876 pins on the base's edges, egress on the east edge under the key stack; 20 um halos, 8 chains, 57 spare clusters, boxes holding 64%, 65% and 52% of their units' registers | `scripts/check_floorplan.py` |
| ECO size | I/O: at most 1,500 cells added or moved; lock: none added, removed, resized or moved | - | 0 added, 0 moved, 103 egress nets rerouted | 0, 0, 0, 0; 100 nets rerouted | 0, 0, 0, 0; 100 nets rerouted | - | sign-off `frozen`, `goals` |
| Frozen against the start | I/O: logic, clock tree, ports, outline; lock: base layers, clock tree, ports, pins, outline, placement, TopMetal1 | - | unchanged, and placement and netlist too | unchanged, and pin order | unchanged, and pin order | - | sign-off `frozen`, `equiv` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass | pass | pass, and the kit's extra rules pass | pass, and the extra rules pass | pass, and the kit's extra rules pass | sign-off `drc`, `lvs`; `make decks`, `runs/decks_03_release_1_2.rst`, `runs/compact_02_decks.rst` |
| Density | the kit's rules | not run on this layout | not run | not met without fill (13 minimums); the top fills | not met without fill (13 minimums) | not met without fill (12 minimums) | `runs/decks_03_release_1_2.rst`, `runs/compact_02_decks.rst` |
| Static IR drop | 3% per rail | 0.10% (1.20 mV) | 0.10% | 0.10% | 0.10% | 0.12% (1.46 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | 99.80%, 98.57% | the same | 99.80%, 98.59% | the same | 99.80%, 98.57% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | the same | 29 of 30, 18 of 20 | the same | 29 of 30, 18 of 20 | sign-off `mutants` |
| Planted bench faults | caught | 2 of 2 | 2 of 2 | 3 of 3 (with the ignored lock) | 3 of 3 | 2 of 2 | sign-off `faults` |
| Scan shift, reset state | chains shift, SRAMs unchanged; no unknown control output after reset | pass | pass | pass | pass | pass | `tests/scan`, `tests/xcheck` |

## Status

The RTL was opened after its freeze for the clock gates of release 1.2, which change
no function, and is frozen again at commit `141b877` (release 1.1's RTL was frozen
at `e4f6d8f`), with `NUM_ENGINES = 2` and the outline (core 2,657.28 x 1,330.56 um).
The outline stands in the specification's limits as a goal on the die area, and the
compact derivative's outline in its own limits (`signoff/secoc_cmac_compact.limits.toml`).
The testbench is locked as released (`signoff lock` passes). The lock revisions build
from that RTL and bench with one patch (`eco/keylock/keylock.patch`, applied by
`make keylock-source` to a copy); its RTL hunks were made again on the gated
control unit, and its testbench hunks are unchanged.

Closed in release 1.3:

- The compact derivative: the same netlist in a die of 2,968,710 um2 (limit
  2,969,000 um2), with the core at 2:1. Its outline, utilization bounds, floorplan,
  pin plan and settings by stage are in the specification's Compact derivative
  section. Its floorplan was reviewed before the first placement (review cases D1 to
  D9, with the plan's C1 to C4, in `doc/design_review.rst`); D1 moved both counter
  memories west of the corridor, so that the K1 pin channel opens into the
  corridor's rows.
- The derivative was judged at placement and global route over three placed
  attempts (`runs/compact_01_floorplan.rst`, with its congestion pictures): the key
  and K1 capture gates now sit in their pin channels, where the placer had put the
  key gate under the stack and its clock came 1 ns late; a spare cluster fills a
  gap of the grid; the chain ends are found through buffered tie nets; and detailed
  routing may put up to six trim buffers behind an SRAM's clock tap. The final global
  route has no overflow (the base had 346 tracks).
- Its own checks pass: clock (skew 0.449 ns, insertion 2.069 ns, every SRAM ahead of
  its captures), scan shift, reset state, the floorplan with spares, whose three unit
  boxes hold 64%, 65% and 52% of their registers (the tag unit's farthest register
  104.1 um from a cluster, against 164.4 um in the base), the gated share, and a bad
  outline (a die of 2:1 instead of a core of 2:1) that the floorplan check fails.
- The derivative's sign-off passes with its figures recorded, setup +0.286 ns, hold
  +0.133 ns, power 36.00 mW and IR drop 0.12%.
- Release 1.2's four layouts: the shared stage scripts changed, and the four final
  DEF files stay byte-equal to release 1.2's. `make signoff` compares their
  checksums.
- CI covers the derivative: its placement, floorplan check and bad outline, the
  equivalence of its placed netlist with the RTL, and the sign-off's early check of
  its placed DEF.
- Decks on the derivative's GDS: the kit's extra DRC rules pass (862 rules, no
  marker); its density rules fail 12 minimums without fill, as the base's lock
  revision fails 13 (`make decks`, `runs/compact_02_decks.rst`).
- The derivative's hand-off views (`make views`, in `build/secoc_cmac_compact/views`)
  and its section in the integration notes: outline, pin positions, supply pins,
  clock arrivals and port margins.
- Release run: one `make signoff` with `--release` on a clean checkout of
  `d7bbf8f` built and signed off all five layouts in 3 hours 9 minutes
  (`runs/signoff_11_release_1_3.rst`).

Closed in release 1.2:

- Power: release 1.1's base was measured by unit and kind, by register bank and
  idle (`runs/power_01_baseline.rst`; `make power-table`, `make bank-duty`, `make
  idle-power`). From those figures the specification's Clock gating section plans
  47 gates on the banks whose loads are rare, each enabled by the bank's load
  condition, with the pass-through, the reset synchronizers, the spare flops and the
  egress output register left free. The gates took the base from 66.26 to 38.05 mW on
  the workload run and from 43.80 to 12.28 mW idle (`runs/power_02_gating.rst`); the
  sign-off's `power_mw` goal of 50 mW holds on all four revisions.
- The gated RTL was compared with release 1.1's frozen RTL in lockstep on every
  testbench run, with no port difference (`make lockstep`,
  `runs/lockstep_01_frozen_rtl.rst`), besides the locked bench, the equivalence
  checks and the sign-off's RTL check.
- Margins that release 1.1 gave away: hold inside the block is +0.134 ns (release
  1.1: +0.010 ns), since detailed routing now repairs hold last and repeats its
  rounds until the project's margins hold; the clock skew over registers and SRAMs
  is 0.516 ns (release 1.1: 0.579 ns), since the clock balance no longer loads a
  net's other branches and each SRAM clock takes the trim buffer that leaves it the
  least lead. Setup is at least +0.240 ns in every revision.
- Spare field: each of the control, command and tag units has a denser box of its
  own (review case L9), and the floorplan check judges each box; the lock script
  finds a spare flop's clock through the tree, not through the plan's names.
- The gated share (`make gated-share`) lists each gate with its registers and fails
  a gate of fewer than 16, a share under 70% or a spare flop behind a gate.
- Review: the gating plan was reviewed (`doc/design_review.rst`, G1 to G8); no
  case needed an RTL change.
- Release run: one `make signoff` with `--release` on a clean checkout rebuilt and
  signed off all four revisions (`runs/signoff_10_release_1_2_one_command.rst`),
  after the development build of the same layout inputs had recorded them
  (`runs/signoff_09_release_1_2.rst`). `make views` rebuilt each revision's views
  with their self-contained constraints in the clean clone of sign-off run 9.
- Decks: the kit's extra DRC rules pass on both lock revisions' GDS again; its density
  rules fail the same 13 minimums as before, as the block carries no fill
  (`make decks`, `runs/decks_03_release_1_2.rst`).

Open, with figures and causes:

- Mutant 101 of the gated RTL's draw survives; it reaches only lanes 0 and 1 of the
  assembler's block register, which reload unchanged within a job, and is argued
  equivalent in `tb/README.rst`, with 27 and 95 (release 1.1's 27 and 96). The bench
  is locked, so no test was added for them.
- The power figures come from OpenROAD, as the sign-off's do. The layout tool reads
  release 1.1's idle block at 28.41 mW against OpenROAD's 43.80 mW, because OpenROAD adds a
  flop clock pin's unconditional power group to its matching conditional one
  (`tools/README.rst`).
- Mixed-length multi-block PDUs do not keep one block every 5 cycles: 6.58 cycles
  per block for 9 to 744-byte PDUs on distinct contexts (run `test=rates`) and 5.99
  over six contexts (run `test=backpressure`). The specification holds PDUs of one
  length to the rate, not mixed ones. Short PDUs that finish behind a long one keep
  their records until it leaves, since egress is in order, and the one job register
  of the assembler adds to the wait (`doc/interface.rst`, Performance). The rate at
  768 bytes, 4.99, passes its bar of 5.0 by 0.01.
- The block is about 1.3 times the planned 31,000 cells (39,895 logic cells; release
  1.1 had 47,332 before its hold multiplexers went behind gates;
  `runs/synth_01_engine_count.rst`); most of the excess is the core's per-PDU state.
- The block carries no fill and fails the kit's density rules alone, the compact
  derivative too (12 minimums, `runs/compact_02_decks.rst`); the top fills the die,
  and the block's timing is extracted without fill.
- The lock's bench runs one seed in the sign-off (seeds 1 to 30 passed once by
  hand), since the sign-off takes at most twelve runs. It cuts a carried install
  with a control reset at one point only, and does not run a reset that falls before
  the core has taken an install (`tb/README.rst`, Limits).
- A scan shift can set or clear the lock, as it can every register; the lock holds
  in functional mode only (`doc/interface.rst`, Key-store lock).
- The compact derivative's tag unit box holds 117 of its 224 registers (52%), two
  points over its bound of half; the boxes come from a timing-driven first placement,
  and the main placement still moves the units a little.
- The derivative's tree stage finds no clock tap within its lead for `u_sub_lo`,
  whose neighbouring nets are all early beside the corridor; detailed routing then
  trims its lead from 0.733 to 0.117 ns with five buffers behind the tap.
- The clock balance of the global-route stage stopped on a subtree with no timed
  sink in a rerun of the derivative's second attempt (`runs/compact_01_floorplan.rst`);
  the released settings do not reach it, and the stage was not changed for it.
- No I/O or lock revision is made of the derivative (review case C4).
- The derivative's `m_axis_tready` keeps +0.292 ns of setup at its 4.4 ns budget,
  against +0.767 ns in the base (`doc/integration.rst`, Compact derivative); the
  cause was not traced.
- The tag unit's spare box of its own holds 75 of its 224 registers in release 1.2's
  final layout, and the farthest tag register is 164.4 um from a complete cluster
  (floorplan check of the base, development build at commit `7e84f97`). Release 1.1's
  box over the control, command and tag logic together held 50 of them, with the
  farthest at 155 um (review case L9). The boxes are taken from the first placement,
  and the main placement, which is timing-driven, moves the tag and command units
  west of them (run record *Spare boxes for each unit*).
- The SRAMs lead their gated captures by as little as 0.024 ns at the fast corner
  (`u_sub_hi`), where the project's rule asks for at least 0. The trims keep a floor
  of 0.03 ns on the wires extracted before the last repair rounds; the final
  extraction reads a little less.
- The kit's extra DRC rules and density rules stay out of `make signoff` for their
  run time (over an hour a run); `make decks` runs them.
- Other known weaknesses of the testbench are listed in `tb/README.rst`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the sign-off's function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the lock revisions'
patched source and their bench, the flow through global placement with its checks
(the spare field's among them), the equivalence check of the placed netlist against
the RTL, and the sign-off's early check of the placed DEF; then the same for the
compact derivative (its placement, floorplan check and bad outline, equivalence and
early check), and ends with one `N passed, N failed` line.

Other targets: `make compact` (the compact derivative to GDS in
`build/secoc_cmac_compact`; `make compact-TARGET` runs any other target on it, such as
`make compact-place` or `make compact-own-checks`), `make congestion-picture` (the
congestion at global route, in the build's `groute/congestion.png`),
`make release-1-2-layouts` (the four revisions' DEF files against release 1.2's
checksums), `make outline-fault` (the floorplan check on a bad outline), `make synth`,
`make place`, `make gds`, `make eco` (the I/O
revision from the base's final database), `make keylock` (both lock revisions from
the base's and the I/O revision's final databases), `make own-checks`, `make
eco-own-checks` and `make keylock-own-checks`, `make signoff` (all four revisions
and the compact derivative to GDS, the own checks and five whole sign-offs), `make
views` (after `make signoff`: each layout's hand-off views in its build folder's `views`, with
abstract LEF, Liberty and SPEF at the slow, typical and fast corners, GDS, netlist,
DEF and self-contained constraints for each mode and corner), `make port-margin`
(the margin at the moved bus from the sign-offs), `make spare-map` (the map of the
spare field in `doc/spare_map.png`), `make decks` (the kit's density rules and extra
DRC rules on both lock revisions' GDS and the compact derivative's; fails while the
block is not filled), `make idle-power` (after `make signoff`: the
idle power of the final layout at the typical corner, from a gate-level
simulation that sets up one context, key and counter and then holds every input;
`BUILD` names the layout and `SIGNOFF_OUT` its sign-off folder, and the results
go to `build/<revision>/idle`; outside CI; `make idle-power-selftest` shows the
bench and the script failing on planted faults), `make keylock-source` (the lock revisions'
patched RTL and testbench with their design description and planted faults, in
`build/secoc_cmac_keylock/src`), `make unit`, `make model` (the Murphi models,
outside CI; needs Debian's `rumur`), `make lockstep` (release 1.3's RTL of `d7bbf8f`
beside the frozen RTL of `e4f6d8f` under every run of release 1.3's testbench,
stopping at the first cycle in which their ports differ where the interface defines
them; outside CI; `make lockstep-selftest` shows it failing on planted faults;
`runs/lockstep_01_frozen_rtl.rst`; it does not apply to the repaired RTL, whose
block starts and egress gaps differ from release 1.1's by design), `make power-table`
(power by unit and kind and by register bank from a sign-off's power report,
`SIGNOFF_OUT` and `BUILD` naming it;
outside CI), `make bank-duty` (each register bank's share of cycles with a new value
on the workload run), and `make gated-share` (each clock gate with its registers, and
the share of registers behind a gate; one of the own checks).

The project needs the sign-off command `signoff` (its configuration is
`signoff/secoc_cmac.toml`, with `-D variant=eco`, `base_keylock` or `eco_keylock`
for the other revisions, whose own parts are `signoff/secoc_cmac_VARIANT.toml`; the
specification's limits are in `signoff/secoc_cmac.limits.toml`; the compact
derivative's configuration is `signoff/secoc_cmac_compact.toml`, with its limits in
`signoff/secoc_cmac_compact.limits.toml`), Verilator,
OpenROAD, KLayout, ImageMagick, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools that [`tools/README.rst`](tools/README.rst) lists
with their versions. `build/` holds all results and is never committed.

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the block testbench and its reference model |
| `tests/` | unit benches, test cases, scan and reset checks, the lockstep of release 1.3 against the frozen RTL |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `eco/` | the I/O revision's script, settings and make rules; `eco/keylock/` the lock's patch, cones, script and make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes for all revisions |
| `runs/` | one record for each run that decided something |
