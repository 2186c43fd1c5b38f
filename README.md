# Cepheus-CMAC

`secoc_cmac` is the SecOC PDU authentication engine of a zonal gateway controller.
It generates and verifies AES-128 CMACs over PDUs that stream in on a 64-bit
AXI4-Stream, keeps a 64-bit freshness counter for each of 512 contexts, and hands
the secured or verified PDUs back in order. Two CMAC engines of two threads each
give one AES block every 5 cycles at 125 MHz. Software sets up contexts, counters
and keys over AXI4-Lite. A 272-bit bus of the switch core crosses the block in
exactly two register stages. The block is flat, in IHP SG13G2, with nine SRAM
macros.

![Routed layout](doc/layout.png)

The picture (`make picture`) shows the routed I/O revision, the layout that ships
last: context and counter memories along the north edge, staging memories and the
key stack along the south edge, the logic between them, and the 103 egress pins at
the east end of the north edge. The base has the same cells and wires, with the
egress pins on the east edge.

## Release 1.0

Both revisions are signed off. The base (`build/secoc_cmac`) has the egress
stream on the east edge. The I/O revision (`build/secoc_cmac_eco`) moves it to the
north edge's east half by a script on the base's routed database, with no cell
added, moved or resized. `make signoff` builds both from the RTL and runs both
sign-offs and all of the project's own checks.

The figures below come from commit `a7d411f`. In a clean checkout of it, with an
empty build folder, `make signoff THREADS=8 SIGNOFF_FLAGS=--release` rebuilt both
revisions from the RTL, passed every own check, and gave SIGNOFF PASS at the
release bars, with the figures compared to the record, on the base (31 checks) and
on the I/O revision (32 checks, `frozen` included). Later commits change
documents and run records, and the name of the file in which the clock check's own
test writes its verdict (`runs/signoff_06_release.rst`).

| Target | Specification | Base | I/O revision | From |
| --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty | +0.367 ns | +0.283 ns (`m_axis_tready`) | sign-off `slack` |
| Hold | slow and fast, 50 ps uncertainty | +0.039 ns (fast) | +0.039 ns (fast) | sign-off `slack` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress | met at 4.0 ns ingress and 4.4 ns egress | sign-off `slack`, `sdc`; `doc/integration.rst` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns | 0.531 ns slow, 0.200 ns fast | the same | scripts/clock_check.py |
| Insertion delay | 2.7 ns | 1.759 ns slow | the same | scripts/clock_check.py |
| SRAM clock no later than its captures | lead at least 0 | 0.102 ns slow, 0.039 ns fast at least | the same | scripts/clock_check.py |
| Throughput | at most 5.0 cycles per AES block | 5.00 | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block | 4.99 at 768 bytes | 4.99 | sign-off bench, run `test=rates` |
| Latency, one-block PDU | at most 30 cycles | 30 | 30 | sign-off bench, run `test=workload` |
| Size | about 31,000 cells (ceiling 62,000) | 47,332 logic cells after synthesis; 63,174 placed | the same | sign-off `size`, `placement` |
| Outline, utilization | 2:1, 50%; die at most 3,712,000 um2 | die 3,711,682 um2; 46.9% at the floorplan, 53.9% routed | the same | sign-off `goals`, `placement` |
| Pin sides, halos, scan chains | as planned | 876 pins on their edges, 20 um halos, 8 chains | egress on the north edge | scripts/check_floorplan.py |
| ECO size | at most 1,500 cells added or moved | - | 0 added, 0 moved, 108 nets rerouted | sign-off `frozen`, `goals` |
| Frozen against the base | logic, clock tree, ports, outline | - | unchanged, and placement and netlist too | sign-off `frozen`, `equiv` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass; the extra rules pass (run once) | pass; the extra rules pass (run once) | sign-off `drc`, `lvs`; `runs/signoff_06_release.rst` |
| Density | the kit's rules | not met without fill; the top fills | not run | `runs/decks_01_density.rst` |
| Static IR drop | 3% per rail | 0.14% (1.74 mV) | 0.14% | sign-off `ir` |
| Power | (no target) | 65.0 mW on the workload run | 65.1 mW | sign-off `power` |
| Coverage | 90% of lines and branches | 99.80%, 99.33% | the same | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 19 of 20 | the same | sign-off `mutants` |
| Planted bench faults | caught | 2 of 2 | 2 of 2 | sign-off `faults` |
| Scan shift, reset state | chains shift, SRAMs unchanged; no unknown control output after reset | pass | pass | tests/scan, tests/xcheck |

## Status

The RTL is frozen at commit `e4f6d8f`, with `NUM_ENGINES = 2` and the outline
(core 2,657.28 x 1,330.56 um). The outline stands in the specification's limits
as a goal on the die area.

Closed: the specification (`doc/`), the protocol and reference models, the RTL,
the block testbench (twelve runs, in the sign-off's bench check and in gate-level
simulation), constraints by mode, the flow from synthesis to GDS, the base layout,
the I/O revision as an ECO on it, the hand-off views of both (`make views`) and the
integration notes (`doc/integration.rst`, with the margin at the moved bus). The
bench now catches two faults that once passed it, each planted by the sign-off's
`faults` check on every whole run. Mutant 109 (engine 1's clock enable without its
finish term, which only changes the order of two blocks that wait together) is
caught by a case that checks the exact cycle of each egress beat.

Lock revisions: `base_keylock` and `eco_keylock` add a key-store lock (KEY_CMD
bit 1, STATUS bits 2 and 3) to the base and the I/O revision. They build from the
released RTL and testbench with one patch (`make keylock-source`), and their layouts
are made later as metal-only changes on spare cells. Their function checks pass on
the base's lock revision (`runs/keylock_01_function.rst`). Their layouts, and every
check that reads one, do not exist yet.

Open, with figures and causes:

- Mixed-length multi-block PDUs do not keep one block every 5 cycles: 6.58 cycles
  per block for 9 to 744-byte PDUs on distinct contexts (run `test=rates`) and 5.99
  over six contexts (run `test=backpressure`). The specification holds PDUs of one
  length to the rate, not mixed ones. Short PDUs that finish behind a long one keep
  their records until it leaves, since egress is in order, so all six records are
  taken and free threads wait (7.3% of thread time), and the one job register of
  the assembler adds 7.6% (`doc/interface.rst`, Performance).
- The rate at 768 bytes, 4.99, passes its bar of 5.0 by 0.01.
- The block is about 1.5 times the planned 31,000 cells
  (`runs/synth_01_engine_count.rst`); most of the excess is the core's per-PDU
  state.
- The block carries no fill and fails the kit's density rules alone (Activ 32.5%,
  Metal1 to Metal5 16 to 26%, TopMetal1 16.7%, TopMetal2 0%); the top fills the die.
  Its timing is extracted without fill (`runs/decks_01_density.rst`,
  `doc/integration.rst`).
- Two mutants survive and are argued equivalent in `tb/README.rst` (27 widens a mask
  that no reader uses; 96 needs two threads to finish in one cycle, which the job
  register prevents). The sign-off could not prove either within its time.
- The kit's extra DRC rules stay out of `make signoff` for their run time (over an
  hour each); they were run once on each revision's GDS.
- Other known weaknesses of the testbench are listed in `tb/README.rst`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the sign-off's function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks, the equivalence check of the placed netlist against the
RTL, and the sign-off's early check of the placed DEF, and ends with one
`N passed, N failed` line.

Other targets: `make synth`, `make place`, `make gds`, `make eco` (the I/O
revision from the base's final database), `make own-checks` and `make
eco-own-checks`, `make signoff` (both revisions to GDS, the own checks and both
whole sign-offs), `make views` (after `make signoff`: each revision's hand-off
views in `build/secoc_cmac/views` and `build/secoc_cmac_eco/views`, with abstract
LEF, Liberty and SPEF at the slow, typical and fast corners, GDS, netlist, DEF and
constraints by mode), `make port-margin` (the margin at the moved bus from both
sign-offs), `make keylock-source` (the lock revisions' patched RTL and testbench
with their design description and planted faults, in
`build/secoc_cmac_keylock/src`), `make unit`, `make model` (the Murphi models, outside CI; needs
Debian's `rumur`).

The project needs the sign-off command `signoff` (its configuration is
`signoff/secoc_cmac.toml`, with `-D variant=eco` for the I/O revision, whose own
part is `signoff/secoc_cmac_eco.toml`; the specification's limits are in
`signoff/secoc_cmac.limits.toml`), Verilator, OpenROAD, KLayout, Python 3 with
pytest, and the synthesis, layout, simulation and equivalence tools that
[`tools/README.rst`](tools/README.rst) lists with their versions. `build/` holds all
results and is never committed.

| Folder | Contents |
| --- | --- |
| `rtl/` | the RTL, one module per file |
| `tb/` | the block testbench and its reference model |
| `tests/` | unit benches, test cases, scan and reset checks |
| `model/` | Python reference model and Murphi models |
| `constraints/` | SDC by mode |
| `flow/` | layout scripts, one per stage, and their settings |
| `eco/` | the I/O revision's script, settings and make rules |
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes for both revisions |
| `runs/` | one record for each run that decided something |
