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

The picture (`make picture`) shows the routed block from the final layout of the
first full pass (`runs/signoff_01_first_pass.rst`): context and counter memories
along the north edge, staging and key memories along the south edge, the logic
between them, and the free zone at the north-east corner that is kept for the
egress pins of the I/O revision.

## Targets and results

Figures are the sign-off command's own from its whole run on the layout rebuilt
from the RTL of commit `e4f6d8f` (`runs/signoff_02_rebuilt.rst`), unless the last
column names another source. That run failed on three capacitance pins only. The
next layout (`runs/signoff_03_clock_taps.rst`, flow of commit `9ad4432`) passed
28 checks of its whole run, electrical, DRC and LVS included, and failed only on
a pending row that no longer matched a failure (since removed).

| Target | Specification | Result | From |
| --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty | +0.268 ns, worst of both modes and three corners, extracted | sign-off `slack` |
| Hold | slow and fast, 50 ps uncertainty | +0.122 ns | sign-off `slack` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met; the constraints use 4.0 ns for ingress and 4.4 ns for egress, the I/O revision's figures | sign-off `slack`, `sdc` |
| Slew, capacitance, fanout | Liberty and SDC limits | 3 pins over 300 fF (329 fF worst) in run 2; all pass in run 3 | sign-off `electrical`, runs 2 and 3 |
| Clock skew, insertion delay, registers and SRAMs | 0.6 ns, 2.7 ns | 0.715 ns and 1.991 ns at the slow corner in run 3 (0.665 ns in run 2): skew missed | scripts/clock_check.py |
| SRAM clock no later than its captures | lead at least 0 | met in run 3 (`u_key_lo` 0.251 ns late in run 2) | scripts/clock_check.py |
| Throughput | at most 5.0 cycles per AES block | 5.00 | sign-off bench, run `test=workload` |
| Latency, one-block PDU | at most 30 cycles | 30 | sign-off bench, run `test=workload` |
| Rate, multi-block PDUs | 5.0 cycles per block (interface) | 4.87 for 768-byte PDUs on distinct contexts; 5.99 for mixed 9 to 744-byte PDUs over six contexts: missed (`runs/rate_01_job_register_per_engine.rst`) | core smoke bench; bench run `test=backpressure` |
| Size | about 31,000 cells (ceiling 62,000) | 47,332 logic cells after synthesis; 63,400 placed with tree and repair | sign-off `size`, `placement` |
| Utilization | 50% | 46.9% at the floorplan (the south macro row sets the width), 54.0% routed | sign-off `placement` |
| Routing | no marker, no antenna violation | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | both pass (the kit's release rules; extra and density rules not run) | sign-off `drc`, `lvs` |
| Static IR drop | 3% per rail | 0.15% (1.78 mV), fed over every TopMetal1 strap | sign-off `ir` |
| Power | (no target) | 65.0 mW on the workload run | sign-off `power` |
| Coverage | 90% of lines and branches | 99.80%, 99.33% | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 | sign-off `mutants` |

## Status

The design is not signed off: no whole sign-off run has passed, and the
project's clock check fails.

Closed: the specification (`doc/`), the protocol and reference models, the full
RTL with `NUM_ENGINES = 2`, the block testbench (eleven runs, all passing in the
sign-off's bench check and in gate-level simulation), constraints for the
functional and shift modes, the flow through global placement with scan stitched
and proved equivalent to the RTL (`make ci`), and the full pass to GDS: routed
clean, DRC and LVS passing, timing met in every mode and corner, reset crossings
and equivalence passing.

Open (each with its figure in `signoff/pending`, the records in `runs/`):

- The clock skew of the project's clock check: 0.715 ns over register and SRAM
  clock pins against 0.6 ns, set by the key capture registers beside the key
  stack, whose clocks arrive about 0.4 ns after the mean
  (`runs/signoff_03_clock_taps.rst`). No run has been recorded with `--record`
  yet.
- The rate for multi-block PDUs of mixed lengths: 5.99 cycles per block for 9 to
  744-byte PDUs over six contexts, against one block every 5 cycles. PDUs of one
  length up to 768 bytes keep the rate (4.87). The six PDU records with in-order
  egress set the mixed figure; a second job register in the assembler was tried
  and not taken (`runs/rate_01_job_register_per_engine.rst`).
- The block is about 1.5 times the planned 31,000 cells
  (`runs/synth_01_engine_count.rst`); most of the excess is the core's per-PDU
  state.
- The I/O revision (ECO) has not been started.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the sign-off's function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks, the equivalence check of the placed netlist against the
RTL, and the sign-off's early check of the placed DEF, and ends with one
`N passed, N failed` line.

Other targets: `make synth`, `make place`, `make gds`, `make own-checks`, `make signoff`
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
