# Cepheus-CMAC

`secoc_cmac` is the SecOC PDU authentication engine of a zonal gateway controller.
It generates and verifies AES-128 CMACs over PDUs that stream in on a 64-bit
AXI4-Stream, keeps a 64-bit freshness counter for each of 512 contexts, and hands
the secured or verified PDUs back in order. Two CMAC engines of two threads each
give one AES block every 5 cycles at 125 MHz. Software sets up contexts, counters
and keys over AXI4-Lite. A 272-bit bus of the switch core crosses the block in
exactly two register stages. The block is flat, in IHP SG13G2, with nine SRAM
macros.

![Layout after global placement](doc/layout.png)

The picture (`make picture`) shows the block after global placement, from the flow of
commit `d01ee2e`:
context and counter memories along the north edge, staging and key memories along
the south edge, the logic between them, and the free zone at the north-east
corner that is kept for the egress pins of the I/O revision.

## Targets and results

| Target | Specification | Result | From |
| --- | --- | --- | --- |
| Clock | 125 MHz (8 ns) | WNS +0.337 ns after placement and setup repair, slow corner, 5% OCV, 0.24 ns uncertainty, ideal clocks | `make ci-flow` at commit `d01ee2e` |
| Throughput | at most 5.0 cycles per AES block | 5.00 | sign-off bench, run `test=workload` |
| Latency, one-block PDU | at most 30 cycles | 30 | sign-off bench, run `test=workload` |
| Size | about 31,000 cells (ceiling 62,000) | 47,396 after synthesis without buffers and ties, 50,119 with them; 61,499 placed | `make synth` at `d01ee2e`; runs/place_06_rtl_channels.rst |
| Utilization | 50% | 50.0% at the floorplan, 57.0% placed | runs/place_06_rtl_channels.rst |
| Coverage | 90% of lines and branches | 99.8%, 99.1% | sign-off coverage check |
| Mutants caught | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 | sign-off mutants check |
| Clock skew, insertion delay | 0.6 ns, 2.7 ns | not measured on a routed layout yet | |
| Setup and hold, every mode and corner, extracted | no negative slack | not run: the block does not route yet | |
| Static IR drop | 3% per rail | not run | |
| DRC, LVS | clean | not run | |

## Status

Closed: the specification (`doc/`), the protocol and reference models, the full
RTL with `NUM_ENGINES = 2`, the block testbench (eleven runs, all passing in the
sign-off's bench check), constraints for the functional and shift modes, and the
flow through global placement with scan stitched, proved equivalent to the RTL.

Open:

- The design is not signed off. The flow after placement (clock trees, routing,
  GDS) is being built; the first placement of the real netlist overflowed in
  global routing (see `runs/route_01_congestion.rst`).
- The block is about 1.5 times the planned cell count. Most of the excess is the
  per-PDU state of the core (see `runs/`).
- PDUs of 768 bytes measured 5.66 cycles per block in the core's smoke bench,
  above the rate that the interface promises for PDUs of up to 768 bytes.

## Using the repository

The test command, which CI runs through `.ci/run`:

    make ci

It runs the reference model's tests, the unit benches, the sign-off's function
checks (`lock`, `design`, `bench`, `coverage`, `mutants`), the flow through global
placement with its checks, the equivalence check of the placed netlist against the
RTL, and the sign-off's early check of the placed DEF, and ends with one
`N passed, N failed` line.

Other targets: `make synth`, `make place`, `make unit`, `make model` (the Murphi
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
