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

The picture (`make picture`) shows the routed block of sign-off run 5
(`runs/signoff_05_sram_trim_pass.rst`): context and counter memories along the
north edge, staging memories and the key stack along the south edge, the logic
between them, and the free zone at the north-east corner that is kept for the
egress pins of the I/O revision.

## Targets and results

The base revision passes sign-off: `make signoff` on commit `21eaf45` gave
SIGNOFF PASS (29 checks), a second run on the same layout compared its figures
with the record and passed all 30, and every one of the project's own checks
passed. `make signoff` in a fresh clone of commit `9c8a5fe` rebuilt the same
layout from the RTL and passed again. The I/O revision is not done yet, so the block is not ready for
hand-off. Figures are the sign-off command's own from that run, recorded in
`runs/signoff.csv`, unless the last column names another source. The RTL is
that of the freeze, commit `e4f6d8f`.

| Target | Specification | Result | From |
| --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty | +0.367 ns, worst of both modes and three corners, extracted | sign-off `slack` |
| Hold | slow and fast, 50 ps uncertainty | +0.039 ns (fast) | sign-off `slack` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at the I/O revision's 4.0 ns ingress and 4.4 ns egress; worst `m_axis_tready`, +0.367 ns | sign-off `slack`, `sdc`; run 5 record |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns | 0.531 ns slow, 0.200 ns fast | scripts/clock_check.py |
| Insertion delay | 2.7 ns | 1.759 ns slow | scripts/clock_check.py |
| SRAM clock no later than its captures | lead at least 0 | 0.102 ns slow, 0.039 ns fast at least | scripts/clock_check.py |
| Throughput | at most 5.0 cycles per AES block | 5.00 | sign-off bench, run `test=workload` |
| Latency, one-block PDU | at most 30 cycles | 30 | sign-off bench, run `test=workload` |
| Rate, multi-block PDUs | 5.0 cycles per block (interface) | 4.87 for 768-byte PDUs on distinct contexts; 5.99 for mixed 9 to 744-byte PDUs over six contexts: open (`runs/rate_01_job_register_per_engine.rst`) | core smoke bench; bench run `test=backpressure` |
| Size | about 31,000 cells (ceiling 62,000) | 47,332 logic cells after synthesis; 63,174 placed with tree and repair | sign-off `size`, `placement` |
| Outline, utilization | 2:1, 50% | core 2,657.28 x 1,330.56 um; 46.9% at the floorplan (the south macro row sets the width), 53.9% routed | sign-off `placement`; floorplan check |
| Pin sides, halos, scan chains | as planned | 876 pins on their edges, 20 um halos, 8 chains (7 on `clk`, 1 on `aclk`) | scripts/check_floorplan.py on the final layout |
| Routing | no marker, no antenna violation | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | both pass; the kit's extra rules pass too (run once, 65 minutes); density rules not run | sign-off `drc`, `lvs`; run 5 record |
| Static IR drop | 3% per rail | 0.14% (1.74 mV), fed over every TopMetal1 strap | sign-off `ir` |
| Power | (no target) | 65.0 mW on the workload run | sign-off `power` |
| Coverage | 90% of lines and branches | 99.80%, 99.33% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |
| Scan shift, reset state | chains shift, SRAMs unchanged; no unknown control output after reset | pass | tests/scan, tests/xcheck |

## Status

RTL freeze: the RTL is frozen at commit `e4f6d8f` with `NUM_ENGINES = 2`, and
the outline (core 2,657.28 x 1,330.56 um) with it; the specification derives
the outline from the measured cell area. An RTL change from here on needs a
reason from a report, a review or a failing test, given in its commit.

Closed: the specification (`doc/`), the protocol and reference models, the full
RTL, the block testbench (eleven runs, passing in the sign-off's bench check and
in gate-level simulation), constraints for the functional and shift modes, the
flow through global placement with scan stitched and proved equivalent to the
RTL (`make ci`, coverage included), and the base layout: routed clean, DRC and
LVS passing, timing met in every mode and corner, clock skew and insertion delay
within the specification, signed off by `make signoff` (`runs/`).

Open:

- The rate for multi-block PDUs of mixed lengths (in `signoff/pending`): 5.99
  cycles per block for 9 to 744-byte PDUs over six contexts, against one block
  every 5 cycles. PDUs of one length up to 768 bytes keep the rate (4.87). The
  six PDU records with in-order egress set the mixed figure; a second job
  register in the assembler was tried and not taken
  (`runs/rate_01_job_register_per_engine.rst`).
- The block is about 1.5 times the planned 31,000 cells
  (`runs/synth_01_engine_count.rst`); most of the excess is the core's per-PDU
  state.
- The kit's density DRC rules have not been run. The extra rules are left out
  of `make signoff` for their run time; they passed once on this layout.
- The I/O revision (ECO) has not been started.
- Known weaknesses of the testbench are listed in `tb/README.rst`.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the sign-off's function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks, the equivalence check of the placed netlist against the
RTL, and the sign-off's early check of the placed DEF, and ends with one
`N passed, N failed` line.

Other targets: `make synth`, `make place`, `make gds`, `make views` (the hand-off
views in `build/secoc_cmac/views`: abstract LEF, Liberty at the slow, typical and
fast corners, GDS, netlist, SPEF, DEF and constraints), `make own-checks`, `make signoff`
(layout to GDS, the own checks and the whole sign-off), `make unit`, `make model` (the Murphi
models, outside CI; needs Debian's `rumur`).

The project needs the sign-off command `signoff` (its configuration is
`signoff/secoc_cmac.toml`; the specification's limits are in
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
| `tools/` | everything that names the synthesis, layout, simulation and equivalence tools |
| `scripts/` | own checks and helpers |
| `signoff/` | sign-off configuration, limits and open items |
| `doc/` | specification, interface, design review, integration notes |
| `runs/` | one record for each run that decided something |
