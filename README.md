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

## Release 1.6

Release 1.6 gives the PDU table an eighth record and lays out all five levels again
from the RTL of `fe59304`. It is not signed off: the testbench's `rates` run still
fails one stream (Open, below), so the sign-off gives SIGNOFF OPEN on every level,
with bench, coverage, mutants and gate-level simulation open on that run. On the
compact derivative the project's setup goal of +0.20 ns is open too (+0.029 ns).
Every other check passes.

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

The release changes the block and its layout settings:

- Records. The PDU table has eight records (six with one engine) instead of seven, so
  that streams of 24 to 30-byte PDUs that alternate 3-block generate and 1-block
  verify PDUs no longer wait for records. The rates run fails 1 of its 80 streams
  instead of 2, and `make rate-sweep` finds 6 of 9,132 streams above 5.0 instead of 12
  (`runs/rate_05_eighth_record.rst`). The block has 45,637 cells after synthesis
  (44,476). The change was reviewed before the layouts (review cases G1 to G5 in
  `doc/design_review.rst`); the held-egress count of the interface was one too high
  and is corrected.
- Compact derivative. The larger netlist fills 59.3% of the derivative's fixed core.
  At the placement density of 0.70 the placer spread logic into the key stack's pin
  channel and the global route overflowed by 1,375 tracks; the derivative now places
  at 0.75 (65 tracks), and its floorplan check holds 60% +- 1%
  (`runs/signoff_14_release_1_6.rst`).

The layouts were built from commit `64b4d68` by `make synth` (`THREADS=2`), `make gds`
(`THREADS=8`), `make eco` and `make keylock` (`THREADS=4`) and `make compact`
(`THREADS=6`), and each level was signed off once with `--record` (`runs/signoff.csv`,
`runs/signoff_14_release_1_6.rst`); the figures below come from those runs, and the
compact derivative's verdict from a second sign-off once its setup goal was listed
as open. A clean
clone was not rebuilt, and `make signoff`, which runs every step at one thread count,
was not run whole. Every ECO script and patch of the earlier releases is still used
by these layouts. Release 1.5 is commit `9f32cee`, release 1.4 `40ce1df`, release 1.3
`d7bbf8f`, release 1.2 `b16ac6c`, release 1.1 `7c07a26` and release 1.0 `31f5617`;
each stays buildable from there.

| Target | Specification | Base | I/O revision | Base, lock | I/O revision, lock | Compact derivative | From |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty; the project's goal at least +0.20 ns | +0.319 ns | +0.319 ns | +0.319 ns | +0.319 ns | **+0.029 ns: the project's goal missed** (`signoff/pending`) | sign-off `slack`, `goals` |
| Hold | slow and fast, 50 ps uncertainty; the project's goal at least +0.030 ns | +0.137 ns (fast) | +0.137 ns | +0.137 ns | +0.137 ns | +0.131 ns | sign-off `slack`, `goals` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress; `m_axis_tready` +0.458 ns | met at 4.0 / 4.4 ns; `m_axis_tready` +0.332 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | sign-off `slack`, `sdc`; `make port-margin` |
| `scan_en` in shift mode | 25% input budget of 40 ns | setup +25.14 ns, hold +0.34 ns (fast); stable 2.63 ns before an edge, held 1.07 ns after | the same tree | the same tree | the same tree | met | sign-off `slack`; `make scan-enable-timing` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | no violation | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns; the project's goal 0.55 ns | 0.547 ns slow, 0.229 ns fast | the same tree | the same tree | the same tree | 0.396 ns slow, 0.151 ns fast | `scripts/clock_check.py` |
| Insertion delay | 2.7 ns | 2.195 ns slow | the same | the same | the same | 2.136 ns slow | `scripts/clock_check.py` |
| SRAM clock no later than its captures | lead at least 0 | met: 0.102 ns slow (`u_fresh_hi`) and 0.029 ns fast (`u_fresh_lo`) at least | the same tree | the same tree | the same tree | met: 0.100 ns slow and 0.029 ns fast at least (`u_fresh_lo`); the key stack 0.196 and 0.212 ns | `scripts/clock_check.py` |
| Throughput | at most 5.0 cycles per AES block | 5.00 | 5.00 | 5.00 | 5.00 | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block once a stream has settled (10.0 with one engine) | **missed in one verify-first kind: 5.011; 1 of the 80 streams of the rates run and 6 of 9,132 in the sweep above 5.0**; one engine 10.000 in every stream | the same RTL | the same | the same | the same | sign-off bench, run `test=rates` (fails, `signoff/pending`); `make rate-sweep`; `make rates-one-engine` |
| Latency, one-block PDU | at most 30 cycles | 30 | 30 | 30 | 30 | 30 | sign-off bench, run `test=workload` |
| Core accesses behind a held egress | answered; the interface's waits only | every access of an idle context within 64 cycles (6 to 38) | the same RTL | the same | the same | the same | sign-off bench, run `test=backpressure` |
| Power, workload run | the project's goal at most 50 mW | 38.22 mW | 38.24 mW | 38.22 mW | 38.24 mW | 36.40 mW | sign-off `power`, `goals` |
| Power split | recorded | internal 21.66, switching 16.54, clock 6.55, sequential 15.05, combinational 12.75 mW | internal 21.66, switching 16.56, clock 6.55, sequential 15.05, combinational 12.76 mW | internal 21.66, switching 16.55, clock 6.55, sequential 15.05, combinational 12.75 mW | internal 21.66, switching 16.57, clock 6.55, sequential 15.05, combinational 12.77 mW | internal 21.41, switching 14.98, clock 5.95, sequential 15.06, combinational 11.51 mW | sign-off `power` |
| Registers behind a clock gate | the specification's gating plan, at least 70% | 7,549 of 8,872 (85.1%), 56 gates | the same | the same | the same | 7,549 of 8,886 (85.0%), 56 gates | `make gated-share` |
| Size | about 31,000 cells (ceiling 62,000) | 43,740 logic cells after synthesis (45,637 with buffers); 65,699 placed, 1,020 of them spares | the same | 43,878 logic cells after synthesis; 65,699 placed | the same | 43,740 logic cells after synthesis (the base's netlist); 64,880 placed, 1,139 of them spares | sign-off `size`, `placement` |
| Outline, utilization | 2:1 die, 50%; die at most 3,712,000 um2 | die 2,697.60 x 1,348.80 um (3,638,523 um2, 2:1); 48.2% after synthesis, 57.8% routed | the same | the same | the same | its own: 2:1 die of at most 2,969,000 um2; 2,436.48 x 1,218.24 um (2,968,217 um2), 59.3% after synthesis, 70.8% routed | sign-off `goals`, `placement`; `scripts/check_floorplan.py` |
| Area | - | core 2,657.28 x 1,300.32 um, standard cells 1,112,191 um2 | the same | the same | the same | core 2,396.16 x 1,171.80 um, standard cells 1,103,565 um2 | sign-off `placement` |
| Pin sides, halos, scan chains, spares | as planned | 876 pins on their edges, 20 um halos, 8 chains, 60 spare clusters with three unit boxes | egress on the north edge | as the base | as the I/O revision | 876 pins on the base's edges, egress on the east edge; 20 um halos, 8 chains, 67 spare clusters | `scripts/check_floorplan.py` |
| ECO size | I/O: at most 1,500 cells added or moved; lock: none added, removed, resized or moved | - | 0 added or moved | 0 changed | 0 changed | - | sign-off `frozen`, `goals` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Density and the kit's extra DRC rules | the kit's rules | not run on release 1.6's layouts | not run | not run | not run | not run | `make decks` |
| Static IR drop | 3% per rail | 0.09% (1.12 mV) | 0.09% | 0.09% | 0.09% | 0.12% (1.47 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | **not judged while `rates` fails**; 99.82%, 98.68% on a copy of the bench without the rate failure | the same | not judged | the same | not judged | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | **not judged while `rates` fails**; 28 of 30, 17 of 20 on a copy of the bench without the rate failure | the same | not judged | the same | not judged | sign-off `mutants` |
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

Closed in release 1.6:

- The single-length rate of verify-first streams of 24 to 30-byte PDUs alternating
  with one PDU length: with the eighth record no engine thread waits between blocks
  in such a stream (`runs/rate_05_eighth_record.rst`).
- The I/O revision's setup margin: +0.319 ns (+0.332 ns at `m_axis_tready`), over the
  project's goal of +0.20 ns; the base's hold repair put no delay cell behind that
  input this time.
- The own clock check's SRAM rule on the compact derivative: every SRAM clock arrives
  ahead of its captures (the key stack by 0.196 and 0.212 ns at the slow corner), with
  a skew of 0.396 ns.
- Review: the eighth record was reviewed before the layouts (review cases G1 to G5 in
  `doc/design_review.rst`); the interface's held-egress count is corrected.

Open, with figures and causes:

- The single-length rate with two engines in the alternating stream with one payload
  that starts with a verify PDU, on FV 4, ML 8 contexts: 689 to 692 and 727 to 728
  bytes run at 5.011 cycles per block (6 of 9,132 streams of `make rate-sweep`). One
  PDU of each group waits for staging room, and its first block then delays the other
  threads by two cycles. Five changes to the selection rules and to staging ran that
  stream at 5.000 and made 24 to 101 other streams miss (`runs/rate_05_eighth_record.rst`),
  so none is in the RTL. The `rates` run fails on this stream and stays in the
  sign-off's bench as a listed miss (`signoff/pending`), so the sign-off's coverage
  and mutant checks, which need every run to pass, judge nothing, and its gate-level
  runs of `rates` fail as the RTL's do. On a copy of the bench whose `rates` prints
  the miss without failing, the same sign-off checks give 99.82% of lines, 98.68% of
  branches, and 28 of 30 and 17 of 20 mutants caught (`tb/README.rst`).
- The compact derivative's worst setup slack is +0.029 ns, under the project's goal
  of +0.20 ns (release 1.5: +0.366 ns); the specification's clock is met. The path
  runs from a K1 capture register beside the key stack, whose clock arrives 0.20 ns
  after engine 0's, through the K2 fold into round 1. The larger netlist made the
  derivative place at a density of 0.75 instead of 0.70, where its global route had
  overflowed, and detailed routing's repair stopped short on these paths
  (`signoff/pending`, `runs/signoff_14_release_1_6.rst`).
- The six-context mixed-length figure reads 5.35 cycles per block against release
  1.5's 5.34: the stream's last PDU waits for the PDU six places before it on its
  context, which now retires four cycles later, although 33 of the 40 PDUs leave
  earlier.
- The kit's density rules and extra DRC rules were not run on release 1.6's layouts
  (`make decks`, over an hour a run); the block carries no fill, and release 1.3's
  layouts failed 12 and 13 density minimums without it.
- `make views` and `make idle-power` were not run on release 1.6's layouts; the
  integration notes say which of their figures are from earlier releases.
- The layouts were not rebuilt in a clean clone.
- Mutants 10, 27, 95, 102 and 107 of the draw survive and are argued equivalent or
  not observable at the ports in `tb/README.rst`. The stimulus that found review case
  F1 is not a testbench run.
- The power figures come from OpenROAD, as the sign-off's do. The layout tool reads
  release 1.1's idle block at 28.41 mW against OpenROAD's 43.80 mW, because OpenROAD
  adds a flop clock pin's unconditional power group to its matching conditional one
  (`tools/README.rst`).
- Mixed-length multi-block PDUs run at 5.20 cycles per block on distinct contexts and
  5.35 over six contexts; the specification holds PDUs of one length to the rate, not
  mixed ones (`doc/interface.rst`, Performance).
- The block is about 1.4 times the planned 31,000 cells (43,740 logic cells); most of
  the excess is the core's per-PDU state (`runs/synth_01_engine_count.rst`).
- The spare boxes hold 50%, 33% and 29% of the control, command and tag units'
  registers in the base (the farthest, a control register, 402.4 um from a complete
  cluster) and 62%, 58% and 50% in the derivative, whose box check asks for half.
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
  cycle in 1,201) in its fixed window; other windows of 240 PDUs in seed 3 take 1,198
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
