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

The picture (`make picture`) shows the routed I/O revision with the key-store lock,
the layout that ships last: context and counter memories along the north edge,
staging memories and the key stack along the south edge, the logic between them,
and the 103 egress pins at the east end of the north edge. The other revisions have
the same cells; the base has its egress pins on the east edge.

## Release 1.1

Four revisions ship, all signed off:

- `base` (`build/secoc_cmac`): the egress stream on the east edge, now with 62
  clusters of spare cells (1,054 cells) placed with the logic.
- `eco` (`build/secoc_cmac_eco`): the I/O revision, the egress stream on the north
  edge's east half, made by a script on the base's routed database with no cell
  added, moved or resized.
- `base_keylock` and `eco_keylock` (`build/secoc_cmac_base_keylock`,
  `build/secoc_cmac_eco_keylock`): each of those with the key-store lock (KEY_CMD bit
  1 locks key installation until the control reset; STATUS bits 2 and 3 read it back),
  made in metal alone on 44 spare gates and 2 spare flops, with no cell added,
  removed, resized or moved.

`make signoff` builds all four from the RTL and runs the four sign-offs and every
own check. Release 1.0 is commit `31f5617`, and it stays buildable from there.

Release 1.1 is commit `7c07a26`, and the figures below come from it. A clean clone
of that commit with an empty build folder ran `make signoff THREADS=8
SIGNOFF_FLAGS=--release`: it rebuilt all four revisions, passed every own check, and
gave SIGNOFF PASS on each, with its figures compared with the records of run 7
(`runs/signoff_08_release_1_1_clean.rst`). The four layouts are equal to those that
run 7 recorded (commit `8cb096d`, `runs/signoff_07_release_1_1.rst`). Later commits
change only run records and documents.

| Target | Specification | Base | I/O revision | Base, lock | I/O revision, lock | From |
| --- | --- | --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty | +0.299 ns | +0.223 ns (`m_axis_tready`) | +0.299 ns | +0.222 ns | sign-off `slack` |
| Hold | slow and fast, 50 ps uncertainty | +0.010 ns (fast) | +0.010 ns | +0.009 ns | +0.009 ns | sign-off `slack` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | sign-off `slack`, `sdc`; `doc/integration.rst` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns | 0.579 ns slow, 0.200 ns fast | the same | the same | the same | scripts/clock_check.py |
| Insertion delay | 2.7 ns | 1.996 ns slow | 1.996 ns | 1.997 ns | 1.997 ns | scripts/clock_check.py |
| SRAM clock no later than its captures | lead at least 0 | 0.094 ns slow, 0.035 ns fast at least | the same | the same | the same | scripts/clock_check.py |
| Throughput | at most 5.0 cycles per AES block | 5.00 | 5.00 | 5.00 | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block | 4.99 at 768 bytes | 4.99 | 4.99 | 4.99 | sign-off bench, run `test=rates` |
| Latency, one-block PDU | at most 30 cycles | 30 | 30 | 30 | 30 | sign-off bench, run `test=workload` |
| Size | about 31,000 cells (ceiling 62,000) | 47,332 logic cells after synthesis; 65,722 placed, 1,054 of them spares | the same | 47,328 logic cells after synthesis; 65,722 placed | the same | sign-off `size`, `placement` |
| Outline, utilization | 2:1, 50%; die at most 3,712,000 um2 | die 3,711,682 um2; 46.9% at the floorplan, 54.7% routed | the same | the same | the same | sign-off `goals`, `placement` |
| Pin sides, halos, scan chains, spares | as planned | 876 pins on their edges, 20 um halos, 8 chains, 62 spare clusters | egress on the north edge | as the base | as the I/O revision | scripts/check_floorplan.py |
| ECO size | I/O: at most 1,500 cells added or moved; lock: none added, removed, resized or moved | - | 0 added, 0 moved, 122 nets rerouted | 0, 0, 0, 0; 101 nets rerouted | 0, 0, 0, 0; 101 nets rerouted | sign-off `frozen`, `goals` |
| Frozen against the start | I/O: logic, clock tree, ports, outline; lock: base layers, clock tree, ports, pins, outline, placement, TopMetal1 | - | unchanged, and placement and netlist too | unchanged, and pin order | unchanged, and pin order | sign-off `frozen`, `equiv` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass | pass | pass, and the kit's extra rules pass | pass, and the extra rules pass | sign-off `drc`, `lvs`; `make decks`, `runs/decks_02_lock_revisions.rst` |
| Density | the kit's rules | not run on this layout, which differs from its lock revision in 99 nets | not run, as for the base | not met without fill (13 minimums); the top fills | not met without fill (13 minimums) | `runs/decks_02_lock_revisions.rst` |
| Static IR drop | 3% per rail | 0.12% (1.42 mV) | 0.12% | 0.12% | 0.12% | sign-off `ir` |
| Power | (no target) | 66.26 mW on the workload run; 43.80 mW idle | 66.28 mW | 66.27 mW | 66.28 mW | sign-off `power`; idle: `make idle-power`, `runs/power_01_baseline.rst` |
| Coverage | 90% of lines and branches | 99.80%, 99.33% | the same | 99.80%, 99.33% | the same | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | the same | 29 of 30, 19 of 20 | the same | sign-off `mutants` |
| Planted bench faults | caught | 2 of 2 | 2 of 2 | 3 of 3 (with the ignored lock) | 3 of 3 | sign-off `faults` |
| Scan shift, reset state | chains shift, SRAMs unchanged; no unknown control output after reset | pass | pass | pass | pass | tests/scan, tests/xcheck |

## Status

The RTL is frozen at commit `e4f6d8f`, with `NUM_ENGINES = 2` and the outline
(core 2,657.28 x 1,330.56 um). The outline stands in the specification's limits as a
goal on the die area. The lock revisions build from that RTL and bench with one patch
(`eco/keylock/keylock.patch`, applied by `make keylock-source` to a copy).

Closed in release 1.1:

- Spare field: 62 clusters of spare gates, tie cells and scan flops on a 250 um grid,
  at half the pitch over the control, command and tag logic (the plan and map are in
  the specification's floorplan section and `doc/integration.rst`). The spare flops
  are leaves of the clock trees and links of the scan chains. The floorplan check
  counts every cluster's kinds and their spread, and fails on the final layout with
  one cluster taken out (`make spare-field-fault`). Both base revisions were rebuilt
  with it and keep every target (`runs/spares_01_field.rst`).
- Key-store lock: specified in the specification and `doc/interface.rst`, in the
  reference models, and in the lock revisions' bench (run `test=keylock`, which takes
  the place of `test=registers`), with a planted fault of an ignored lock
  (`runs/keylock_01_function.rst`). It is made in metal on 44 spare gates and 2 spare
  flops of each revision's final database by one script (`eco/keylock`,
  `make keylock`; `runs/keylock_02_metal_change.rst`); the frozen check shows no cell
  added, removed, resized or moved, and the equivalence checks compare both lock
  layouts against the resynthesized netlist and the patched RTL.
- Hand-off constraints: each revision's views carry one self-contained SDC for each
  mode and corner, with the budgets' clock references resolved to numbers from the
  sign-off's timing (`make views`; `doc/integration.rst`, Hand-off constraints).
- Decks on the layouts that ship: the kit's extra DRC rules pass on both lock
  revisions' GDS, and its density rules were run on them
  (`make decks`, `runs/decks_02_lock_revisions.rst`); the density figures in
  `doc/integration.rst` come from those runs.
- Release runs: one `make signoff` with `--release` on a clean checkout of
  `7c07a26` gave SIGNOFF PASS on all four revisions with their records compared,
  and every own check passed (`runs/signoff_08_release_1_1_clean.rst`). Its first
  attempt found that `make signoff` passed an empty build folder to the three later
  revisions; that is fixed.
- Review: the plan of the spare field and the lock was reviewed after they were
  built (`doc/design_review.rst`, L1 to L12). No case needed a change to the RTL
  or the layouts. The documents now state the lock's behaviour across a control
  reset, in every core state and against STATUS reads, and the lock bench
  (`test=keylock`) checks it, with a lock set while PDUs stream, resets swept over
  lock writes and refused installs, the first access after each reset, and the
  response time.

Open, with figures and causes:

- The base's and the I/O revision's rows in `runs/signoff.csv` were written again
  from their recording runs' `report.json` after a checkout lost the rows that
  `--record` had written (`runs/signoff_07_release_1_1.rst`). The release runs
  compared every figure with them and passed.
- Thin margins: hold inside the block is +0.010 ns at the fast corner, +0.009 ns in
  the lock revisions (into `u_key_lo` from the control registers; release 1.0 had
  +0.039 ns), and the clock
  skew over registers and SRAMs is 0.579 ns against 0.6 ns, set by `u_key_lo`'s clock,
  which leads its captures by 0.266 ns because a delay buffer behind its tap would
  leave under 0.03 ns of lead at the fast corner.
- Mixed-length multi-block PDUs do not keep one block every 5 cycles: 6.58 cycles
  per block for 9 to 744-byte PDUs on distinct contexts (run `test=rates`) and 5.99
  over six contexts (run `test=backpressure`). The specification holds PDUs of one
  length to the rate, not mixed ones. Short PDUs that finish behind a long one keep
  their records until it leaves, since egress is in order, and the one job register
  of the assembler adds to the wait (`doc/interface.rst`, Performance). The rate at
  768 bytes, 4.99, passes its bar of 5.0 by 0.01.
- The block is about 1.5 times the planned 31,000 cells
  (`runs/synth_01_engine_count.rst`); most of the excess is the core's per-PDU
  state.
- The block carries no fill and fails the kit's density rules alone (13 minimums:
  Activ 32.6%, Metal1 to Metal5 16 to 26%, TopMetal1 16.7%, TopMetal2 0%); the top
  fills the die, and the block's timing is extracted without fill.
- Two mutants survive and are argued equivalent in `tb/README.rst` (27 and 96); the
  sign-off could not prove either within its time. No mutant of the sign-off's draw
  falls in the lock's logic; 20 hand-made mutants of it were all caught by
  `test=keylock` (`tb/README.rst`).
- The lock's bench runs one seed in the sign-off (seeds 1 to 30 passed once by
  hand), since the sign-off takes at most twelve runs. It cuts a carried install
  with a control reset at one point only, and does not run a reset that falls before
  the core has taken an install (`tb/README.rst`, Limits).
- A scan shift can set or clear the lock, as it can every register; the lock holds
  in functional mode only (`doc/interface.rst`, Key-store lock).
- The tag unit's spare box of its own holds 75 of its 224 registers in release 1.2's
  final layout, and the farthest tag register is 164.4 um from a complete cluster
  (floorplan check of the base, development build at commit `7e84f97`). Release 1.1's
  box over the control, command and tag logic together held 50 of them, with the
  farthest at 155 um (review case L9). The boxes are taken from the first placement,
  and the main placement, which is timing-driven, moves the tag and command units
  west of them (run record *Spare boxes for each unit*).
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
the RTL, and the sign-off's early check of the placed DEF, and ends with one
`N passed, N failed` line.

Other targets: `make synth`, `make place`, `make gds`, `make eco` (the I/O
revision from the base's final database), `make keylock` (both lock revisions from
the base's and the I/O revision's final databases), `make own-checks`, `make
eco-own-checks` and `make keylock-own-checks`, `make signoff` (all four revisions
to GDS, the own checks and four whole sign-offs), `make views` (after `make
signoff`: each revision's hand-off views in its build folder's `views`, with
abstract LEF, Liberty and SPEF at the slow, typical and fast corners, GDS, netlist,
DEF and self-contained constraints for each mode and corner), `make port-margin`
(the margin at the moved bus from the sign-offs), `make spare-map` (the map of the
spare field in `doc/spare_map.png`), `make decks` (the kit's density rules and extra
DRC rules on both lock revisions' GDS; fails while the block is not filled), `make idle-power` (after `make signoff`: the
idle power of the final layout at the typical corner, from a gate-level
simulation that sets up one context, key and counter and then holds every input;
`BUILD` names the layout and `SIGNOFF_OUT` its sign-off folder, and the results
go to `build/<revision>/idle`; outside CI; `make idle-power-selftest` shows the
bench and the script failing on planted faults), `make keylock-source` (the lock revisions'
patched RTL and testbench with their design description and planted faults, in
`build/secoc_cmac_keylock/src`), `make unit`, `make model` (the Murphi models,
outside CI; needs Debian's `rumur`), `make lockstep` (the current RTL beside the
frozen RTL of `e4f6d8f` under every testbench run, stopping at the first cycle in
which their ports differ where the interface defines them; outside CI;
`make lockstep-selftest` shows it failing on planted faults;
`runs/lockstep_01_frozen_rtl.rst`).

The project needs the sign-off command `signoff` (its configuration is
`signoff/secoc_cmac.toml`, with `-D variant=eco`, `base_keylock` or `eco_keylock`
for the other revisions, whose own parts are `signoff/secoc_cmac_VARIANT.toml`; the
specification's limits are in `signoff/secoc_cmac.limits.toml`), Verilator,
OpenROAD, KLayout, ImageMagick, Python 3 with pytest, and the synthesis, layout,
simulation and equivalence tools that [`tools/README.rst`](tools/README.rst) lists
with their versions. `build/` holds all results and is never committed.

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the block testbench and its reference model |
| `tests/` | unit benches, test cases, scan and reset checks, the lockstep against the frozen RTL |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `eco/` | the I/O revision's script, settings and make rules; `eco/keylock/` the lock's patch, cones, script and make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes for all revisions |
| `runs/` | one record for each run that decided something |
