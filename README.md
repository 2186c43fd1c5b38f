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

## Release 1.4

Five layouts ship, all laid out again from one RTL freeze and signed off at `40ce1df`
(the testbench's settled rate measure, added since, finds the misses under Open):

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

The release repairs the block at its ports and in its constraints and outline:

- Core accesses no longer wait for the egress. A context lookup that waits for a
  free record gives its context and counter reads back while a core access needs
  those ports, so CTX_WORD accesses and counter reads of a context with no PDU in
  flight are answered in 16 cycles or less while `m_axis_tready` is held low (the
  interface's Control registers and Ordering and shared resources sections).
- Multi-block PDUs of one length keep one AES block every 5 cycles up to 568 bytes
  (10 with one engine, up to 768 bytes). The assembler selects each block its own
  lead ahead of its thread, through a selection register that lets it select the
  next block in the cycle before the previous one starts; the egress reads the next
  PDU's staged beats while the one before it leaves; and the block keeps seven
  records (`runs/rate_02_single_lengths.rst`). Some lengths of 569 to 768 bytes
  still miss the rate with two engines (Open, below).
- `scan_en` is timed as data in shift mode, against its 25% budget, into the scan
  flops, the clock gates' test enables and the SRAM enable gating; its settling
  window is in the integration notes' Test section.
- The die is 2:1, as the top places it: the base's 2,697.60 x 1,348.80 um, the
  derivative's 2,436.48 x 1,218.24 um. The floorplan check measures the aspect on
  the die.
- The interface and integration notes state the block timing of the repaired block,
  the egress gaps, the records, the core's ready time after `rst_n`, the core
  accesses that meet, and the phase between the clock pins that the block allows.

Release 1.4 is commit `40ce1df`, and the figures below come from its layouts: each
was built in the development build by `make gds`, `make eco`, `make keylock` and
`make compact`, and a clean clone of `40ce1df` rebuilt all five final DEF files byte
for byte. Each level was signed off once with `--record`, and its own checks ran; they pass
but for the clock check's SRAM rule on the key macros of the four revisions that
share the base's clock tree (`runs/signoff_12_release_1_4.rst`). Later commits add the open item of the clock
check (`signoff/pending`), run records and documents. The testbench of `88c8146` measures
the single-length rate once a stream has settled, and its `rates` run fails eight
streams (Open, below). Whole sign-offs of the same five layouts with it, run on
`88c8146` and recorded with `--record` (`runs/signoff.csv`), give SIGNOFF OPEN:
bench, coverage, mutants and gate-level simulation are open on that run
(`signoff/pending`), and every other check passes with the figures below. The rate,
coverage and mutant rows come from that testbench. Release 1.3 is commit
`d7bbf8f`, release 1.2 `b16ac6c`, release 1.1 `7c07a26` and release 1.0 `31f5617`;
each stays buildable from there, and the comparison of layouts with release 1.2's
DEF checksums ends with this release, whose layouts all change.

| Target | Specification | Base | I/O revision | Base, lock | I/O revision, lock | Compact derivative | From |
| --- | --- | --- | --- | --- | --- | --- | --- |
| Clock, setup | 8 ns at slow 1.08 V 125 C, 5% OCV, 0.24 ns uncertainty; the project's goal at least +0.20 ns | +0.272 ns | +0.272 ns | +0.272 ns | +0.272 ns | +0.221 ns | sign-off `slack`, `goals` |
| Hold | slow and fast, 50 ps uncertainty; the project's goal at least +0.030 ns | +0.142 ns (fast) | +0.142 ns | +0.142 ns | +0.142 ns | +0.137 ns | sign-off `slack`, `goals` |
| Port budgets | ingress and egress 3.2 ns, pass-through 4.0 ns, AXI4-Lite 7.0 ns | met at 4.0 ns ingress and 4.4 ns egress; `m_axis_tready` +0.823 ns | met at 4.0 / 4.4 ns; `m_axis_tready` +0.660 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | met at 4.0 / 4.4 ns | sign-off `slack`, `sdc`; `make port-margin` |
| `scan_en` in shift mode | 25% input budget of 40 ns | setup +25.17 ns, hold +0.26 ns (fast); stable 2.73 ns before an edge, held 1.12 ns after | the same tree | the same tree | the same tree | met | sign-off `slack`; `make scan-enable-timing` |
| Slew, capacitance, fanout | Liberty and SDC limits | no violation | no violation | no violation | no violation | no violation | sign-off `electrical` |
| Clock skew, registers and SRAMs | 0.6 ns; the project's goal 0.55 ns | 0.540 ns slow, 0.214 ns fast | the same tree | the same tree | the same tree | 0.513 ns slow, 0.233 ns fast | `scripts/clock_check.py` |
| Insertion delay | 2.7 ns | 2.133 ns slow | the same | the same | the same | 2.002 ns slow | `scripts/clock_check.py` |
| SRAM clock no later than its captures | lead at least 0 | **missed on `u_key_hi` and `u_key_lo`: -0.021 and -0.034 ns slow, -0.016 and -0.022 ns fast**; the others 0.010 ns slow and 0.007 ns fast at least | the same tree | the same tree | the same tree | 0.091 ns slow, 0.029 ns fast at least | `scripts/clock_check.py`; `signoff/pending` |
| Throughput | at most 5.0 cycles per AES block | 5.00 | 5.00 | 5.00 | 5.00 | 5.00 | sign-off bench, run `test=workload` |
| Rate, PDUs of one length up to 768 bytes | at most 5.0 cycles per block once a stream has settled (10.0 with one engine) | **missed: 5.128 at worst; 8 of the 73 streams of the rates run and 385 of 6,104 in the sweep above 5.0, all of 569 to 768 bytes**; one engine 10.000 in every stream | the same RTL | the same | the same | the same | sign-off bench, run `test=rates` (fails, `signoff/pending`); `make rate-sweep`; `make rates-one-engine` |
| Latency, one-block PDU | at most 30 cycles | 30 | 30 | 30 | 30 | 30 | sign-off bench, run `test=workload` |
| Core accesses behind a held egress | answered; the interface's waits only | every access of an idle context within 64 cycles (6 to 38) | the same RTL | the same | the same | the same | sign-off bench, run `test=backpressure` |
| Power, workload run | the project's goal at most 50 mW | 38.47 mW | 38.48 mW | 38.47 mW | 38.49 mW | 36.36 mW | sign-off `power`, `goals` |
| Power split | recorded | internal 21.40, switching 17.05, clock 6.23, sequential 14.70, combinational 13.66 mW | internal 21.40, switching 17.06, clock 6.23, sequential 14.70, combinational 13.68 mW | internal 21.40, switching 17.05, clock 6.23, sequential 14.70, combinational 13.67 mW | internal 21.40, switching 17.07, clock 6.23, sequential 14.70, combinational 13.68 mW | internal 21.32, switching 15.03, clock 6.15, sequential 14.72, combinational 11.61 mW | sign-off `power` |
| Registers behind a clock gate | the specification's gating plan, at least 70% | 7,220 of 8,494 (85.0%), 53 gates | the same | the same | the same | 7,220 of 8,506 (84.9%), 53 gates | `make gated-share` |
| Size | about 31,000 cells (ceiling 62,000) | 42,072 logic cells after synthesis (43,928 with buffers); 64,538 placed, 901 of them spares | the same | 41,895 logic cells after synthesis; 64,538 placed | the same | 42,072 logic cells after synthesis (the base's netlist); 62,793 placed, 1,003 of them spares | sign-off `size`, `placement` |
| Outline, utilization | 2:1 die, 50%; die at most 3,712,000 um2 | die 2,697.60 x 1,348.80 um (3,638,523 um2, 2:1); 47.3% after synthesis, 56.6% routed | the same | the same | the same | its own: 2:1 die of at most 2,969,000 um2; 2,436.48 x 1,218.24 um (2,968,217 um2), 58.1% after synthesis, 69.4% routed | sign-off `goals`, `placement`; `scripts/check_floorplan.py` |
| Area | - | core 2,657.28 x 1,300.32 um, standard cells 1,072,534 um2 | the same | the same | the same | core 2,396.16 x 1,171.80 um, standard cells 1,064,704 um2 | sign-off `placement` |
| Pin sides, halos, scan chains, spares | as planned | 876 pins on their edges, 20 um halos, 8 chains, 53 spare clusters with three unit boxes | egress on the north edge | as the base | as the I/O revision | 876 pins on the base's edges, egress on the east edge; 20 um halos, 8 chains, 59 spare clusters | `scripts/check_floorplan.py` |
| ECO size | I/O: at most 1,500 cells added or moved; lock: none added, removed, resized or moved | - | 0 added or moved | 0 changed | 0 changed | - | sign-off `frozen`, `goals` |
| Routing | no marker, no antenna violation | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | 0 and 0 | sign-off `routing`, `antenna` |
| DRC, LVS | clean | pass | pass | pass | pass | pass | sign-off `drc`, `lvs` |
| Density and the kit's extra DRC rules | the kit's rules | not run on release 1.4's layouts | not run | not run | not run | not run | `make decks` |
| Static IR drop | 3% per rail | 0.09% (1.09 mV) | 0.09% | 0.09% | 0.09% | 0.11% (1.33 mV) | sign-off `ir` |
| Coverage | 90% of lines and branches | **not judged while `rates` fails**; 99.81%, 98.85% at `40ce1df` and on a copy of the current bench without the rate failures | the same | not judged; 99.81%, 98.86% at `40ce1df` | the same | not judged; 99.81%, 98.85% at `40ce1df` | sign-off `coverage` |
| Mutants caught | 26 of 30, 14 of 20 | **not judged while `rates` fails**; 28 of 30, 17 of 20 at `40ce1df` and on a copy of the current bench without the rate failures | the same | not judged; 28 of 30, 17 of 20 at `40ce1df` | the same | not judged; 28 of 30, 17 of 20 at `40ce1df` | sign-off `mutants` |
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

Closed in release 1.4:

- Core accesses behind a held egress: the lookup that waits for a record gives its
  reads back to a core access. The testbench's `backpressure` run holds the egress
  with ten PDUs in the block and answers every access of an idle context within its
  bound of 64 cycles; on release 1.3's RTL four of them waited until the egress was
  let go (`tb/README.rst`, `runs/rate_02_single_lengths.rst`).
- The single-length rate of short multi-block PDUs: every length of 0 to 568 bytes
  meets 5.0 cycles per block, and one engine meets 10.0 at every length
  (`runs/rate_02_single_lengths.rst`, `runs/rate_03_settled_window.rst`). Longer
  lengths are open (below).
- `scan_en` is timed as data in shift mode (`constraints/secoc_cmac_shift.sdc`), and
  the integration notes give its settling window and the phase between the `clk`
  and `aclk` pins that the block allows (0.17 ns either way at the fast corner).
- The 2:1 die, measured on the die by the floorplan check, which fails a planted 2:1
  core in a die that is not 2:1 (`make outline-fault`, on both levels).
- The interface's Block timing, Performance, Control registers and Ordering and shared
  resources sections, and the specification's Replay rule, state the repaired block.
  The bench's timing case on engine 1 checks five PDUs' last egress beats to the
  cycle against them (+48, +52, +57, +60, +194), as the rules give them cycle by cycle.
- Review: the repairs and the die were reviewed before the layouts (review cases E1
  to E6 in `doc/design_review.rst`); no RTL fault was found, and the derivative's
  utilization target and the base's die sizing were fixed.
- Layout fixes found on the way (`runs/signoff_12_release_1_4.rst`): detailed routing
  leaves spare flops and keeps a clock gate's pin on a leaf no later than its own;
  the base holds its key and K1 capture gates in their pin channels (sign-off setup
  from +0.153 to +0.272 ns); the derivative sizes its last paths on the kit's cut
  resistances (from +0.058 to +0.221 ns).
- Reproducible layouts: `make gds`, `make eco`, `make keylock` and `make compact` on
  a clean clone of `40ce1df`, at the thread counts of the development build, gave
  all five final DEF files byte-equal to the development build's.
- Sign-off: SIGNOFF PASS on all five layouts at `40ce1df`, each recorded with
  `--record`. With the settled rate measure of `88c8146` the same layouts give
  SIGNOFF OPEN (Open, below).

Open, with figures and causes:

- The single-length rate with two engines: measured once a stream has settled
  (PDUs 40 to 88 of 100, as the interface's Performance section now defines the
  limit), some streams of 569 to 768 bytes run above 5.0 cycles per block, up to
  5.128 for generate and verify PDUs of 743 bytes alternating on FV 8, ML 16
  contexts. The `rates` run fails 8 of its 73 streams, and `make rate-sweep` finds
  385 of 6,104 above the limit; the interface lists them by kind. In those streams
  some block starts come 2 to 8 cycles late, and where generate and verify PDUs of
  different block counts alternate some come 18 to 44 cycles late (`make
  rate-gaps`). The repair needs an RTL change and new layouts of every level. The
  failing run stays in the sign-off's bench as a listed miss (`signoff/pending`), so
  the sign-off's coverage and mutant checks, which need every run to pass, judge
  nothing until then, and its gate-level runs of `rates` fail as the RTL's do
  (`runs/rate_03_settled_window.rst`).
- The own clock check finds the key macros' clocks after their captures in the base
  and the three revisions that share its tree: `u_key_hi` by 0.021 ns and `u_key_lo`
  by 0.034 ns at the slow corner (0.016 and 0.022 ns at the fast), against the
  project's rule that an SRAM's clock arrives no later than its captures
  (`signoff/pending`). The key capture gate now sits in its pin channel, which clocks
  the captures earlier; the trim's stronger taps won back half of the lag, and a tap
  one buffer earlier in the tree made it worse and was taken out. The 64 x 64 read
  takes 5.2 ns of the 8 ns, and the sign-off passes these read paths with their real
  clocks. The compact derivative meets the rule.
- The kit's density rules and extra DRC rules were not run on release 1.4's layouts
  (`make decks`, over an hour a run); the block carries no fill, and release 1.3's
  layouts failed 12 and 13 density minimums without it.
- `make views` and `make idle-power` were not run on release 1.4's layouts; the
  integration notes say which of their figures are to be rebuilt.
- Mutants 10, 28, 95, 102 and 107 of the draw survive and are argued equivalent or
  not observable at the ports in `tb/README.rst`.
- The power figures come from OpenROAD, as the sign-off's do. The layout tool reads
  release 1.1's idle block at 28.41 mW against OpenROAD's 43.80 mW, because OpenROAD
  adds a flop clock pin's unconditional power group to its matching conditional one
  (`tools/README.rst`).
- Mixed-length multi-block PDUs run at 5.39 cycles per block on distinct contexts and
  5.41 over six contexts; the specification holds PDUs of one length to the rate, not
  mixed ones (`doc/interface.rst`, Performance).
- The block is about 1.4 times the planned 31,000 cells (42,072 logic cells); most of
  the excess is the core's per-PDU state (`runs/synth_01_engine_count.rst`).
- The spare boxes hold 53%, 57% and 45% of the control, command and tag units'
  registers in the base (the farthest tag register 191.3 um from a cluster) and 65%
  and 57% of the control and tag units' in the derivative, whose box check asks for
  half.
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
