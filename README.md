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

## Release 1.5

Release 1.5 repairs the staging of multi-block PDUs and lays out all five levels
again from the RTL of `176da04`. It is not signed off: the testbench's `rates` run
still fails two streams (Open, below), so the sign-off gives SIGNOFF OPEN on every
level, with bench, coverage, mutants and gate-level simulation open on that run. On
the I/O revision and its lock revision the project's setup goal of +0.20 ns is open
too (+0.183 and +0.180 ns). Every other check passes.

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

The release changes the block and its layout scripts:

- Staging. The oldest PDU gives each staged beat back as soon as the egress has
  loaded it and the assembler has read it, instead of all its beats once its record
  is freed, and a first block that comes late for want of staging room waits, for
  one block time at most, for a cycle in which it delays no other thread. Settled
  streams of one length now meet 5.0 cycles per block at every length of 0 to 768
  bytes in four of the six kinds of stream that the interface lists, and in all
  but a few lengths of the two alternating kinds that start with a verify PDU
  (`runs/rate_04_staging_give_back.rst`). One engine meets 10.0 at every length.
  PDUs of 1,000 to 2,048 bytes run at 9.89 cycles per block (12.60 before).
- The testbench measures each stream of one length over PDUs 200 to 280 of 300,
  since streams that start with a verify PDU settle later, and runs 80 streams,
  among them those verify-first ones.
- Clock tree. Clock balancing on the global routes tries only nets that its delay
  predicts nearer the window, and leaves the trees of the capture gates in the pin
  channels as built; hold repair pads with buffers and makes no cell smaller. This
  brought the base's clock skew from 0.611 to 0.442 ns and its key stack's clocks
  ahead of their captures, and cleared a capacitance miss of the sign-off
  (`flow/groute.tcl`, `flow/droute.tcl`, commit messages of `08ae16c` to `305ce53`).

The layouts were built from commit `305ce53` by `make gds` (`THREADS=8`), `make eco`
and `make keylock` (`THREADS=4`) and `make compact` (`THREADS=6`), and each level was signed off once with `--record` (`runs/signoff.csv`,
`runs/signoff_13_release_1_5.rst`); the figures below come from those runs. The
base's final DEF was rebuilt byte for byte after the last two changes of the clock
balancing, which leave it as it was. A clean clone was not rebuilt, and `make signoff`, which
runs every step at one thread count, was not run whole. Every ECO
script and patch of the earlier releases is still used by these layouts. Release
1.4 is commit `40ce1df`, release 1.3 `d7bbf8f`, release 1.2 `b16ac6c`, release 1.1
`7c07a26` and release 1.0 `31f5617`; each stays buildable from there.

| Target | Specification | Base | I/O revision | Base, lock | I/O revision, lock | Compact derivative | From |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty; the project's goal at least +0.20 ns | +0.258 ns | **+0.183 ns: the project's goal missed** (`signoff/pending`) | +0.258 ns | **+0.180 ns: the project's goal missed** | +0.366 ns | sign-off `slack`, `goals` |
| Hold | slow and fast, 50 ps uncertainty; the project's goal at least +0.030 ns | +0.074 ns (fast) | +0.074 ns | +0.074 ns | +0.074 ns | +0.141 ns | sign-off `slack`, `goals` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress; `m_axis_tready` +0.335 ns | met at 4.0 / 4.4 ns; `m_axis_tready` +0.183 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | sign-off `slack`, `sdc`; `make port-margin` |
| `scan_en` in shift mode | 25% input budget of 40 ns | setup +25.06 ns, hold +0.39 ns (fast); stable 2.66 ns before an edge, held 0.91 ns after | the same tree | the same tree | the same tree | met | sign-off `slack`; `make scan-enable-timing` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | no violation | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns; the project's goal 0.55 ns | 0.442 ns slow, 0.168 ns fast | the same tree | the same tree | the same tree | 0.504 ns slow, 0.197 ns fast | `scripts/clock_check.py` |
| Insertion delay | 2.7 ns | 2.279 ns slow | the same | the same | the same | 2.208 ns slow | `scripts/clock_check.py` |
| SRAM clock no later than its captures | lead at least 0 | met: 0.037 ns slow and 0.019 ns fast at least (`u_key_hi`) | the same tree | the same tree | the same tree | **missed on `u_key_hi` and `u_key_lo`: -0.093 and -0.089 ns slow, -0.034 and -0.031 ns fast** | `scripts/clock_check.py`; `signoff/pending` |
| Throughput | at most 5.0 cycles per AES block | 5.00 | 5.00 | 5.00 | 5.00 | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block once a stream has settled (10.0 with one engine) | **missed in two verify-first kinds: 5.056 at worst; 2 of the 80 streams of the rates run and 12 of 9,132 in the sweep above 5.0**; one engine 10.000 in every stream | the same RTL | the same | the same | the same | sign-off bench, run `test=rates` (fails, `signoff/pending`); `make rate-sweep`; `make rates-one-engine` |
| Latency, one-block PDU | at most 30 cycles | 30 | 30 | 30 | 30 | 30 | sign-off bench, run `test=workload` |
| Core accesses behind a held egress | answered; the interface's waits only | every access of an idle context within 64 cycles (6 to 38) | the same RTL | the same | the same | the same | sign-off bench, run `test=backpressure` |
| Power, workload run | the project's goal at most 50 mW | 37.49 mW | 37.50 mW | 37.49 mW | 37.51 mW | 36.78 mW | sign-off `power`, `goals` |
| Power split | recorded | internal 20.86, switching 16.62, clock 5.93, sequential 15.00, combinational 12.68 mW | internal 20.86, switching 16.63, clock 5.93, sequential 15.00, combinational 12.69 mW | internal 20.86, switching 16.62, clock 5.93, sequential 15.01, combinational 12.68 mW | internal 20.86, switching 16.64, clock 5.93, sequential 15.01, combinational 12.70 mW | internal 21.87, switching 14.89, clock 6.43, sequential 14.86, combinational 11.61 mW | sign-off `power` |
| Registers behind a clock gate | the specification's gating plan, at least 70% | 7,220 of 8,525 (84.7%), 53 gates | the same | the same | the same | 7,220 of 8,529 (84.7%), 53 gates | `make gated-share` |
| Size | about 31,000 cells (ceiling 62,000) | 42,690 logic cells after synthesis (44,476 with buffers); 62,447 placed, 969 of them spares | the same | 42,630 logic cells after synthesis; 62,447 placed | the same | 42,690 logic cells after synthesis (the base's netlist); 64,060 placed, 1,003 of them spares | sign-off `size`, `placement` |
| Outline, utilization | 2:1 die, 50%; die at most 3,712,000 um2 | die 2,697.60 x 1,348.80 um (3,638,523 um2, 2:1); 47.5% after synthesis, 56.2% routed | the same | the same | the same | its own: 2:1 die of at most 2,969,000 um2; 2,436.48 x 1,218.24 um (2,968,217 um2), 58.4% after synthesis, 69.9% routed | sign-off `goals`, `placement`; `scripts/check_floorplan.py` |
| Area | - | core 2,657.28 x 1,300.32 um, standard cells 1,056,743 um2 | the same | the same | the same | core 2,396.16 x 1,171.80 um, standard cells 1,078,666 um2 | sign-off `placement` |
| Pin sides, halos, scan chains, spares | as planned | 876 pins on their edges, 20 um halos, 8 chains, 57 spare clusters with three unit boxes | egress on the north edge | as the base | as the I/O revision | 876 pins on the base's edges, egress on the east edge; 20 um halos, 8 chains, 59 spare clusters | `scripts/check_floorplan.py` |
| ECO size | I/O: at most 1,500 cells added or moved; lock: none added, removed, resized or moved | - | 0 added or moved | 0 changed | 0 changed | - | sign-off `frozen`, `goals` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Density and the kit's extra DRC rules | the kit's rules | not run on release 1.5's layouts | not run | not run | not run | not run | `make decks` |
| Static IR drop | 3% per rail | 0.14% (1.70 mV) | 0.14% | 0.14% | 0.14% | 0.10% (1.18 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | **not judged while `rates` fails**; 99.82%, 98.68% on a copy of the bench without the rate failures | the same | not judged | the same | not judged | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | **not judged while `rates` fails**; 28 of 30, 17 of 20 on a copy of the bench without the rate failures | the same | not judged | the same | not judged | sign-off `mutants` |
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

Closed in release 1.5:

- The single-length rate of long PDUs: generate, verify and alternating streams of
  one length that start with a generate PDU meet 5.0 cycles per block at every length
  of 0 to 768 bytes, once settled; release 1.4 missed 385 of 6,104 such streams
  (`runs/rate_04_staging_give_back.rst`).
- The interface states when a stream has settled (its last egress beats repeat with
  a period of one or two groups) and how the testbench measures it (Performance),
  and its Block timing gives the staging rule and the late first block's hold, so
  that each cycle can still be worked out from the rules.
- The own clock check's SRAM rule on the base and its three revisions: every SRAM
  clock now arrives ahead of its capture registers (least lead 0.037 ns slow,
  0.019 ns fast, on `u_key_hi`).
- Review: the staging repair was reviewed before the layouts (review cases F1 to F4
  in `doc/design_review.rst`); the unbounded hold that it found is bounded.

Open, with figures and causes:

- The single-length rate with two engines in alternating streams that start with a
  verify PDU: one payload of 689 to 692 and 727 to 728 bytes on FV 4, ML 8 contexts
  runs at 5.011 cycles per block, and one PDU length of 25 to 30 bytes on FV 8, ML 16
  contexts at 5.056 (12 of 9,132 streams of `make rate-sweep`). In the first, one PDU
  of each group waits for staging room and its first block then delays the other
  threads by two cycles; a trial that held that block back read 5.108. The second is
  bound by the seven PDU records; a trial with an eighth read 4.969. Both misses were
  there before the repair, with the same figures. The `rates` run fails on these two
  streams and stays in the sign-off's bench as a listed miss (`signoff/pending`), so
  the sign-off's coverage and mutant checks, which need every run to pass, judge
  nothing, and its gate-level runs of `rates` fail as the RTL's do. On a copy of the
  bench whose `rates` prints the two misses without failing, the same sign-off
  checks give 99.82% of lines, 98.68% of branches, and 28 of 30 and 17 of 20 mutants
  caught, with the same five survivors (`tb/README.rst`).
- The I/O revision's worst setup slack is +0.183 ns (+0.180 ns with the lock),
  under the project's goal of +0.20 ns; the specification's clock is met. The path
  runs from `m_axis_tready`, 264 um from its new pin on the north edge, through the
  delay cell that the base's hold repair put behind that input, into the egress
  drain count (+0.335 ns on the base). The revision may change no cell of the base's
  netlist, and a buffer next to the pin made the path slower (`signoff/pending`).
- The own clock check finds the compact derivative's key macros' clocks after their
  captures: `u_key_hi` by 0.093 ns and `u_key_lo` by 0.089 ns at the slow corner
  (0.034 and 0.031 ns at the fast), against the project's rule that an SRAM's clock
  arrives no later than its captures (`signoff/pending`). With the capture gates'
  trees balanced it met the rule but its skew rose to 0.83 ns, over the limit of
  0.6 ns, and aiming its key taps at more lead found no earlier net. The sign-off
  times these reads with their real clocks and passes them.
- The kit's density rules and extra DRC rules were not run on release 1.5's layouts
  (`make decks`, over an hour a run); the block carries no fill, and release 1.3's
  layouts failed 12 and 13 density minimums without it.
- `make views` and `make idle-power` were not run on release 1.5's layouts; the
  integration notes say which of their figures are from release 1.4.
- The layouts were not rebuilt in a clean clone.
- Mutants 10, 28, 95, 102 and 107 of the draw survive and are argued equivalent or
  not observable at the ports in `tb/README.rst`. The stimulus that found review case
  F1 is not a testbench run.
- The power figures come from OpenROAD, as the sign-off's do. The layout tool reads
  release 1.1's idle block at 28.41 mW against OpenROAD's 43.80 mW, because OpenROAD
  adds a flop clock pin's unconditional power group to its matching conditional one
  (`tools/README.rst`).
- Mixed-length multi-block PDUs run at 5.38 cycles per block on distinct contexts and
  5.34 over six contexts; the specification holds PDUs of one length to the rate, not
  mixed ones (`doc/interface.rst`, Performance).
- The block is about 1.4 times the planned 31,000 cells (42,690 logic cells); most of
  the excess is the core's per-PDU state (`runs/synth_01_engine_count.rst`).
- The spare boxes hold 47%, 41% and 33% of the control, command and tag units'
  registers in the base (the farthest, a control register, 401.4 um from a complete
  cluster) and 64%, 57% and 55% in the derivative, whose box check asks for half.
- The lock's bench runs one seed in the sign-off; it cuts a carried install with a
  control reset at one point only (`tb/README.rst`, Limits). A scan shift can set or
  clear the lock, as it can every register.
- The thread probe (`tb/probes/thread_probe.sv`) still labels six records and counts
  records 0 to 5 only; it is locked. The rule that the lowest-numbered thread goes
  first when two wait together is compared with the ports nowhere (`tb/README.rst`).
- `make lockstep` compares release 1.3's RTL with release 1.1's; it does not apply
  to the repaired RTL, whose block starts and egress gaps differ by design.
- No I/O or lock revision is made of the compact derivative (review case C4).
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
