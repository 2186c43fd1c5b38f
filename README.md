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
east end of the north edge. The other revisions have the same cells; the base has
its egress pins on the east edge.

![Routed layout of the compact derivative](doc/layout_compact.png)

The compact derivative lays out the same netlist in a die a fifth smaller: counter
memories, the pin corridor and the key stack along the north edge, context and
staging memories along the south edge, and the egress pins on the east edge under
the key stack.

## Release 1.7

Release 1.7 mends the single-length rate of release 1.6 and lays out all five levels
again from the RTL of `d3b8772`. Each engine thread now has a prepared-block
register: a thread's next block is assembled up to 12 cycles before it is due and
starts as the thread finishes, so a first block that comes late for want of staging
room delays only its own thread (*Cepheus-CMAC interface*, Block timing;
`runs/rate_06_prepared_blocks.rst`). The testbench's `rates` run, which now also
measures the 727-byte stream, passes with two engines, and so do the sign-off's
coverage and mutant checks. `make rate-sweep` finds 1 of 9,132 streams above 5.0, an
alternating 24-byte stream that has not settled in its window and whose engine threads
never wait there (Open, below). The block has 49,593 cells after synthesis (45,637).
The change was reviewed before the layouts (review cases H1 to H4 in
`doc/design_review.rst`).

The layouts were built from commit `af8b87e` by `make synth` (`THREADS=4`), `make gds`
(`THREADS=8`), `make eco` and `make keylock` (`THREADS=4`) and `make compact`
(`THREADS=5`). The base and the compact derivative were signed off once with
`--record` (`runs/signoff.csv`, `runs/signoff_15_release_1_7.rst`), then the I/O
revision and both lock revisions, and the own checks of all five ran; the figures below come from those runs. The release is not signed off:

- The base gives SIGNOFF FAIL on one slew, 2.611 ns against 2.507 ns at the slow
  corner, on a load repair buffer's net detoured round the congestion. Its setup
  slack is +0.212 ns, over the project's goal of +0.20 ns. The project's clock check
  fails the specification's skew (0.998 ns against 0.6 ns) and insertion delay (2.830
  ns against 2.7 ns) at the slow corner: the counter captures of `u_fresh_hi` come
  last, behind a clock gate whose own clock arrives late with a slow edge.
- The compact derivative gives SIGNOFF FAIL on setup, -0.150 ns on the K1 write
  data into `u_sub_hi` through a detoured repair buffer's net, and its floorplan check
  fails its routed utilization (73.7% against 72%).
- The I/O revision gives SIGNOFF OPEN on the base's slew, which it keeps, with no
  cell added or moved and `m_axis_tready` at +0.340 ns; its own checks fail only the
  base's clock skew and insertion delay, which it shares. The base's lock
  revision gives SIGNOFF OPEN on the same slew, with no cell added, removed, resized or
  moved; its own checks fail the clock check (skew 1.002 ns, insertion delay 2.840
  ns). So does the I/O revision's lock revision.

All are in `signoff/pending`. Release 1.6 (RTL `fe59304`, layouts from the flow of
`64b4d68`, figures in `runs/signoff_14_release_1_6.rst`) is the last release whose
layouts met every specification target of timing, load and clock; its sign-off was
open only on the rate miss that release 1.7 mends. The integration notes
(`doc/integration.rst`) still give release 1.6's figures.

- `base` (`build/secoc_cmac`): the egress stream on the east edge.
- `eco` (`build/secoc_cmac_eco`): the I/O revision, the egress stream on the north
  edge's east half, made by a script on the base's routed database with no
  cells added or moved.
- `base_keylock` and `eco_keylock` (`build/secoc_cmac_base_keylock`,
  `build/secoc_cmac_eco_keylock`): each of those with the key-store lock (KEY_CMD bit
  1 locks key installation until the control reset; STATUS bits 2 and 3 read it back),
  made in metal alone on spare gates and flops, with no cell added, removed, resized
  or moved.
- `compact` (`build/secoc_cmac_compact`, `make compact`, sign-off configuration
  `signoff/secoc_cmac_compact.toml`): the base's synthesized netlist in a die of
  2,968,217 um2, 80% of release 1.3's base, with its own floorplan (the
  specification's Compact derivative section). No I/O or lock revision is made of it
  (review case C4).

The layout settings changed with it: detailed routing's repair stops once a round
gains less than 5 ps of setup (a sixth round's detours had cost the base 0.17 ns),
and the compact derivative places at a density of 0.80 (0.75 overflowed global
routing by 1,482 tracks where the prepared blocks meet the engines), with a
floorplan target of 61% and a spare field of 1.6% of the area whose boxes span their
units' 5% to 95% quantiles.

| Target | Specification | Base | I/O revision | Base, lock | I/O revision, lock | Compact derivative | From |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty; the project's goal at least +0.20 ns | +0.212 ns | +0.212 ns | +0.212 ns | +0.212 ns | **-0.150 ns: missed** (`signoff/pending`) | sign-off `slack`, `goals` |
| Hold | slow and fast, 50 ps uncertainty; the project's goal at least +0.030 ns | +0.097 ns (fast) | +0.097 ns | +0.096 ns | +0.096 ns | +0.063 ns | sign-off `slack`, `goals` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress | met at 4.0 / 4.4 ns; `m_axis_tready` +0.340 ns (+0.456 ns on the base) | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | sign-off `slack`, `sdc` |
| Slew, capacitance, fanout | Liberty and SDC limits | **one slew over: 2.611 ns against 2.507 ns** (`signoff/pending`) | the same pin over, listed | the same pin over, listed | the same pin over, listed | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns; the project's goal 0.55 ns | **0.998 ns slow: missed**, 0.321 ns fast | the same tree | 1.002 ns slow | 1.002 ns slow | 0.502 ns slow, 0.174 ns fast | `scripts/clock_check.py` |
| Insertion delay | 2.7 ns | **2.830 ns slow: missed** | the same | 2.840 ns slow | 2.840 ns slow | 2.030 ns slow | `scripts/clock_check.py` |
| SRAM clock no later than its captures | lead at least 0 | met: 0.106 ns slow (`u_ctx`) and 0.037 ns fast (`u_ctx`) at least | the same tree | the same tree | the same tree | met: 0.098 ns slow at least | `scripts/clock_check.py` |
| Throughput | at most 5.0 cycles per AES block | 5.00 | the same RTL | the same | the same | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block once a stream has settled (10.0 with one engine) | 5.000 in every stream of the rates run but the unsettled 25-byte one (4.969); `make rate-sweep`: 1 of 9,132 streams above 5.0, unsettled (5.006); one engine 10.000 in every stream | the same RTL | the same | the same | the same | sign-off bench, run `test=rates`; `make rate-sweep`; `make rates-one-engine` |
| Latency, one-block PDU | at most 30 cycles | 30 | the same RTL | the same | the same | 30 | sign-off bench, run `test=workload` |
| Core accesses behind a held egress | answered; the interface's waits only | every access of an idle context within 64 cycles (6 to 38) | the same RTL | the same | the same | the same | sign-off bench, run `test=backpressure` |
| Power, workload run | the project's goal at most 50 mW | 39.96 mW | 39.97 mW | 39.96 mW | 39.98 mW | 38.21 mW | sign-off `power`, `goals` |
| Power split | recorded | internal 22.61, switching 17.33, clock 7.23, sequential 15.19, combinational 13.65 mW | - | - | - | internal 22.28, switching 15.91, clock 6.64, sequential 15.14, combinational 12.56 mW | sign-off `power` |
| Registers behind a clock gate | the specification's gating plan, at least 70% | 8,061 of 9,397 (85.8%), 60 gates | the same | passes | passes | passes | `make gated-share` |
| Size | about 31,000 cells (ceiling 62,000) | 47,461 logic cells after synthesis (49,593 with buffers); 71,130 placed | the same netlist; 71,130 placed | 47,178 logic cells after synthesis; 71,130 placed | the same | 47,461 logic cells after synthesis (the base's netlist); 70,324 placed | sign-off `size`, `placement` |
| Outline, utilization | 2:1 die, 50%; die at most 3,712,000 um2 | die 2,697.60 x 1,348.80 um (3,638,523 um2, 2:1); 50.4% after synthesis, 60.2% routed | the same | the same | the same | its own: 2:1 die of at most 2,969,000 um2; 2,436.48 x 1,218.24 um (2,968,217 um2), 61.3% after synthesis, **73.7% routed, over its bound of 72%** | sign-off `goals`, `placement`; `scripts/check_floorplan.py` |
| Area | - | core 2,657.28 x 1,300.32 um, standard cells 1,196,967 um2 | the same | the same | the same | core 2,396.16 x 1,171.80 um, standard cells 1,185,872 um2 | sign-off `placement` |
| Pin sides, halos, scan chains, spares | as planned | 876 pins on their edges, 20 um halos, 8 chains, spare field with three unit boxes; the floorplan check passes | egress on the north edge; the floorplan check passes | as the base; the floorplan check passes | as the I/O revision; the floorplan check passes | 876 pins on the base's edges, egress on the east edge; 20 um halos, 8 chains; the spare checks pass | `scripts/check_floorplan.py` |
| ECO size | I/O: at most 1,500 cells added or moved; lock: none added, removed, resized or moved | - | 0 added or moved | 0 changed | 0 changed | - | sign-off `frozen`, `goals` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Density and the kit's extra DRC rules | the kit's rules | not run on release 1.7's layouts | not run | not run | not run | not run | `make decks` |
| Static IR drop | 3% per rail | 0.11% (1.28 mV) | 0.11% (1.28 mV) | 0.11% | 0.11% | 0.15% (1.77 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | 99.82%, 98.73% | the same RTL | 99.82%, 98.75% | 99.82%, 98.75% | 99.82%, 98.73% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 18 of 20 | the same RTL | 28 of 30, 18 of 20 | the same draw, passes | 28 of 30, 18 of 20 | sign-off `mutants` |
| Planted bench faults | caught | 2 of 2 | 2 of 2 | 3 of 3 (with the ignored lock) | 3 of 3 | 2 of 2 | sign-off `faults` |
| Scan shift, reset state | chains shift, SRAMs unchanged; no unknown control output after reset | pass | pass | pass | pass | pass | `tests/scan`, `tests/xcheck` |

## Status

The RTL freeze is the one that the specification's Budgets section gives.
The outline stands in the specification's limits as a goal on the die area, and the
compact derivative's outline in its own limits (`signoff/secoc_cmac_compact.limits.toml`).
The testbench is no longer locked; its run list, reference model, probe, cell models
and vectors are, and `signoff lock` passes. The lock revisions build from that RTL
and bench with one patch (`eco/keylock/keylock.patch`, applied by `make
keylock-source` to a copy).

Closed in release 1.7:

- The single-length rate of verify-first streams alternating with one payload of 689
  to 692 and 727 to 728 bytes, 5.011 cycles per block in release 1.6: every stream
  of the rates run, now with the 727-byte one, reads 5.000 with two engines but the
  unsettled 25-byte one (4.969), and `make rate-sweep` finds 1 of 9,132 streams above
  the limit instead of 6 (`runs/rate_06_prepared_blocks.rst`). One engine: 0 of 9,132
  above 10.0.
- The sign-off's coverage and mutant checks judge the bench again: 99.82% of lines,
  98.73% of branches, 28 of 30 and 18 of 20 mutants caught; survivors 10, 27, 95 and
  104 are argued in `tb/README.rst`.
- The six-context mixed-length figure, 5.35 in release 1.6, reads 5.32.
- Review: the prepared next blocks were reviewed before the layouts (review cases H1
  to H4); the turn case of the bench has a new stimulus (H1) and Block timing a rule
  it lacked (H2).

Open, with figures and causes:

- `make rate-sweep` finds 1 of 9,132 streams above 5.0 with two engines: PDUs of 24
  bytes alternating with one PDU length, generate first, on FV 8, ML 16 contexts, at
  5.006 cycles per block. The stream has not settled in its window (its groups of
  four PDUs take 37 to 45 cycles), no engine thread waits between blocks there, and
  over PDUs 200 to 960 of a 1,000-PDU stream it reads 4.999; the window's two ends
  fall at different places in their groups. The testbench's `rates` run does not
  measure this stream.
- Release 1.7's layouts are not signed off (Release 1.7, above; `signoff/pending`;
  `runs/signoff_15_release_1_7.rst`): the base's one slew over its limit and its clock
  skew and insertion delay over the specification's, the compact derivative's setup
  slack of -0.150 ns and routed utilization of 73.7%. The slew and the compact's setup miss both sit on
  repair buffers whose nets detailed routing detoured round the congestion that the
  larger netlist brings; the base's clock miss comes from the counter captures' clock
  gate. Release 1.6's layouts met these targets.
- The kit's density rules and extra DRC rules were not run on release 1.7's layouts
  (`make decks`, over an hour a run); the block carries no fill, and release 1.3's
  layouts failed 12 and 13 density minimums without it.
- `make views` and `make idle-power` were not run on release 1.7's layouts; the
  integration notes give release 1.6's figures and say which are from earlier
  releases.
- The layouts were not rebuilt in a clean clone.
- Mutants 10, 27, 95 and 104 of the draw survive and are argued equivalent or not
  observable at the ports in `tb/README.rst`; 95 and 104 were not made by hand on
  this RTL. The stimulus that found review case F1 is not a testbench run.
- The power figures come from OpenROAD, as the sign-off's do. The layout tool reads
  release 1.1's idle block at 28.41 mW against OpenROAD's 43.80 mW, because OpenROAD
  adds a flop clock pin's unconditional power group to its matching conditional one
  (`tools/README.rst`).
- Mixed-length multi-block PDUs run at 5.20 cycles per block on distinct contexts and
  5.32 over six contexts; the specification holds PDUs of one length to the rate, not
  mixed ones (`doc/interface.rst`, Performance).
- The block is about 1.5 times the planned 31,000 cells (47,461 logic cells); most of
  the excess is the core's per-PDU state (`runs/synth_01_engine_count.rst`) and, since
  release 1.7, the prepared blocks.
- The spare boxes of release 1.6's base held 50%, 33% and 29% of the control,
  command and tag units' registers (the farthest, a control register, 402.4 um from a
  complete cluster); the base's box shares were not read from release 1.7's layout.
  The derivative's boxes hold at least half of each unit's registers, as its check
  asks.
- The lock's bench runs one seed in the sign-off; it cuts a carried install with a
  control reset at one point only (`tb/README.rst`, Limits). A scan shift can set or
  clear the lock, as it can every register.
- The thread probe (`tb/probes/thread_probe.sv`) still labels six records and counts
  records 0 to 5 only, although the block has eight; it is locked. The rule that the lowest-numbered thread goes
  first when two wait together is compared with the ports nowhere (`tb/README.rst`).
- `make lockstep` compares release 1.3's RTL with release 1.1's; it does not apply
  to the repaired RTL, whose block starts and egress gaps differ by design.
- No I/O or lock revision is made of the compact derivative (review case C4).
- `test=workload` fails on seeds 3 and 27 of 1 to 100 at 5.004 cycles per block (one
  cycle in 1,201) in its fixed window, on the RTL of `d3b8772` as on that of
  `fe59304`; other windows of 240 PDUs in seed 3 take 1,198
  to 1,202 cycles, so the block keeps one PDU every 5 cycles, but the run's check
  fails on those seeds (review case G4; the sign-off runs seed 1). `make bank-duty` fails, because `tests/power/banks.tsv` was read from the RTL of
  `e4f6d8f` and splits the record banks into six (review case G3).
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
`make rates-one-engine` (the testbench's rates run on a one-engine copy of the block,
against 10.0 cycles per block; outside CI), `make rate-sweep` (every single length
of 0 to 768 bytes in each kind of stream on two context sets, `ENGINES=1` or 2; fails
while a stream is above the limit; outside CI), `make rate-gaps` (one stream of
the rates run, `KIND`, `SET` and `LENGTH`, with a probe that counts the engine
threads' late block starts; outside CI), `make scan-enable-timing` and `make
clock-phase` (after `make signoff`: the shift-mode window of `scan_en`, and the phase
between the `clk` and `aclk` pins that the paths between them allow, from the
sign-off's parasitics), `make outline-fault` (the floorplan check on a bad outline), `make synth`,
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
