Runs
====

One row for each run that decided something. Slack is the worst setup (WNS) and
total negative (TNS) slack at the slow corner with 5% derate and 0.24 ns of
uncertainty; hold is the worst hold slack at the corner named. Overflow is the
global router's, in tracks. Area is the standard-cell area placed. A dash means
that the run did not reach the point where the figure exists. Each run has a
record beside this file.

.. list-table::
   :header-rows: 1
   :widths: 22 14 10 10 14 10 8 12

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area (um2)
   * - place_01_stub_scan_out (stand-in)
     - global placement
     - -55.193, then +0.233
     - -5473.441, then 0
     - -
     - -
     - -
     - -
   * - place_02_stub_keepouts (stand-in)
     - global placement
     - -0.082
     - -
     - -
     - -
     - -
     - -
   * - place_03_rtl_first
     - global placement
     - -0.210
     - -1.691
     - -
     - -
     - -
     - 1,854,629 with macros
   * - place_04_rtl_slew
     - global placement
     - -0.577, then -0.241
     - -1.907, then -2.343
     - -
     - -
     - -
     - -
   * - place_06_rtl_channels
     - global placement and setup repair
     - +0.343
     - 0
     - -0.666 (ideal clocks)
     - -
     - -
     - 803,125 (synthesis)
   * - cts_01_sram_taps
     - clock tree and repair
     - +0.331
     - 0
     - +0.177 slow, +0.100 fast
     - -
     - -
     - -
   * - route_01_congestion
     - global route (failed)
     - -
     - -
     - -
     - 1,415
     - -
     - -
   * - final_01_trial_checks (trial floorplan)
     - detailed route, fill, GDS
     - -1.334, then +0.001
     - -2.766, then 0
     - +0.363 slow, +0.117 fast
     - 303 to 409
     - 23
     - -
   * - synth_01_engine_count
     - synthesis, 1 to 3 engines
     - -
     - -
     - -
     - -
     - -
     - 49,641 cells at 2 engines
   * - place_07_routable_floorplan
     - global route
     - -
     - -
     - -
     - 363, then 26
     - -
     - -
   * - route_02_clean_route (layout 1)
     - detailed route, fill, GDS
     - +0.047
     - 0
     - +0.367 slow, +0.125 fast
     - 363
     - 0
     - 63,622 cells
   * - route_02_clean_route (final layout)
     - detailed route, fill, GDS
     - +0.305
     - 0
     - +0.375 slow, +0.136 fast
     - 26
     - 0
     - 63,184 cells, 54%
   * - signoff_01_first_pass (layout 1, whole run)
     - sign-off FAIL
     - -0.201
     - -0.201
     - passed
     - -
     - NBL.c, NBL.d, NW.b1
     - -
   * - signoff_01_first_pass (final layout, no bench checks)
     - sign-off FAIL (crossings only)
     - +0.094
     - 0
     - +0.125
     - -
     - 0 (release rules)
     - -
   * - signoff_02_rebuilt (build/rerun2, whole run)
     - sign-off FAIL (3 capacitance pins)
     - +0.268
     - 0
     - +0.122 fast
     - -
     - 0
     - 63,400 cells, 54.0%
   * - cts_02_sram_tap_fallback (build/rerun3)
     - clock tree (estimate)
     - +0.232 (after the tree)
     - 0
     - +0.100 fast (after the tree)
     - 96
     - -
     - -
   * - signoff_03_clock_taps (build/rerun3, whole run)
     - sign-off: 28 checks pass, DRC and LVS included; only a stale pending row failed
     - +0.263 (routing stage)
     - 0
     - +0.115 fast (routing stage)
     - 96
     - 0 router markers
     - -
   * - cts_03_balance_on_global_routes (build/secoc_cmac, clean rebuild)
     - global route with the clock balanced
     - +0.084 (after repair)
     - 0
     - +0.091 fast (after repair)
     - 96
     - -
     - -
   * - signoff_04_clean_rebuild (build/secoc_cmac, whole run)
     - sign-off OPEN (record only); own checks pass, skew 0.585 ns
     - +0.366
     - 0
     - +0.059
     - 96
     - 0
     - 63,166 cells, 53.9%
   * - rate_01_job_register_per_engine
     - bench, coverage, mutants, placement of an RTL variant (not taken)
     - +0.337 (placed, variant)
     - 0
     - -
     - -
     - -
     - 52,601 cells (variant)
   * - signoff_05_sram_trim_pass (build/secoc_cmac, whole run, recorded)
     - SIGNOFF PASS; own checks pass, skew 0.531 ns
     - +0.367
     - 0
     - +0.039
     - 96
     - 0
     - 63,174 cells, 53.9%
   * - eco_01_north_egress_pins (build/secoc_cmac_eco, ECO on run 5)
     - egress pins moved, rerouted, GDS; frozen check 0 cells added or moved
     - +0.283
     - 0
     - +0.039
     - 11 at first, 3 edges left over the adjusted capacity
     - 0
     - 63,174 cells, 53.9%
   * - decks_01_density (build/secoc_cmac, density rules once)
     - DRC density rules: 13 minimums not met without fill; the top fills
     - -
     - -
     - -
     - -
     - 0 release-rule markers
     - -
   * - signoff_06_release, base (build/secoc_cmac, whole run, recorded)
     - SIGNOFF PASS, 30 checks with ``faults``; own checks pass
     - +0.367
     - 0
     - +0.039
     - 96
     - 0
     - 63,174 cells, 53.9%
   * - signoff_06_release, I/O revision (build/secoc_cmac_eco, whole run, recorded)
     - SIGNOFF PASS, 31 checks with ``frozen``; own checks pass
     - +0.283
     - 0
     - +0.039
     - 96 (base), 3 edges over the adjusted capacity in the ECO's incremental route
     - 0
     - 63,174 cells, 53.9%
   * - keylock_01_function (build/secoc_cmac_keylock/src, function checks)
     - design, bench, coverage, mutants and faults of the base's lock revision pass; no layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - spares_01_field (build/secoc_cmac, rebuilt with the spare field)
     - detailed route, fill, GDS; clock check failed on the key SRAMs, then on clock slew, until the tree's leaves were bounded
     - +0.334, then +0.276
     - 0
     - +0.133, then +0.005 fast
     - 157, then 53
     - 0
     - 65,722 cells, 54.7%
   * - keylock_02_metal_change (both lock revisions, on spares)
     - spare gates and flops rewired, 99 nets rerouted, GDS; no cell added, moved, removed or resized
     - changed paths +3.685 and more
     - 0
     - changed paths +0.242 and more
     - -
     - 0
     - 65,722 cells, 54.7%
   * - signoff_07_release_1_1, base (build/secoc_cmac, whole run, recorded)
     - SIGNOFF PASS, 30 checks; own checks pass
     - +0.299
     - 0
     - +0.010
     - 53
     - 0
     - 65,722 cells, 54.7%
   * - signoff_07_release_1_1, I/O revision (build/secoc_cmac_eco, whole run, recorded)
     - SIGNOFF PASS, 31 checks with ``frozen``; own checks pass
     - +0.223
     - 0
     - +0.010
     - 53 (base)
     - 0
     - 65,722 cells, 54.7%
   * - signoff_07_release_1_1, base with the lock (build/secoc_cmac_base_keylock, whole run, recorded)
     - SIGNOFF PASS, 31 checks with ``frozen`` (no cell changed) and three faults; own checks pass
     - +0.299
     - 0
     - +0.009
     - -
     - 0
     - 65,722 cells, 54.7%
   * - signoff_07_release_1_1, I/O revision with the lock (build/secoc_cmac_eco_keylock, whole run, recorded)
     - SIGNOFF PASS, 31 checks with ``frozen`` (no cell changed) and three faults; own checks pass
     - +0.222
     - 0
     - +0.009
     - -
     - 0
     - 65,722 cells, 54.7%
   * - decks_02_lock_revisions (both lock revisions, density and extra rules once)
     - density: 13 minimums not met without fill, the top fills; extra rules: pass, no marker (make decks)
     - -
     - -
     - -
     - -
     - 0 release-rule markers
     - -
   * - signoff_08_release_1_1_clean, first attempt (clean checkout of ab2d40d, make signoff --release)
     - base: SIGNOFF PASS, record compared; the other three stopped on an empty build folder (Makefile fault, fixed)
     - +0.299
     - 0
     - +0.010
     - -
     - 0
     - 65,722 cells, 54.7%
   * - signoff_08_release_1_1_clean, all four revisions (clean checkout of 7c07a26, make signoff --release)
     - SIGNOFF PASS on all four with records compared; own checks pass
     - +0.299 / +0.223 / +0.299 / +0.222
     - 0
     - +0.010 / +0.010 / +0.009 / +0.009
     - -
     - 0
     - 65,722 cells, 54.7%
   * - power_01_baseline (release 1.1's base: make power-table, bank-duty, idle-power)
     - 66.26 mW on the workload run by unit and kind; bank duty; idle 43.80 mW at the typical corner (sequential 30.73, clock 12.45, SRAMs 0.60)
     - -
     - -
     - -
     - -
     - -
     - -
   * - spares_02_unit_boxes (build/secoc_cmac, a spare box for each unit, next base layers)
     - global placement and setup repair; floorplan check passes; not routed
     - +0.322 (ideal clocks)
     - 0
     - -
     - -
     - -
     - 62,122 cells, 54.5%
   * - lockstep_01_frozen_rtl (gated RTL of 141b877 beside the frozen RTL of e4f6d8f, make lockstep)
     - 12 of 12 testbench runs with no port difference, 328,004 clk and 164,002 aclk edges compared; three planted faults caught (make lockstep-selftest)
     - -
     - -
     - -
     - -
     - -
     - -
   * - power_02_gating step 1 (build of cc1c9d9 in a clone: 47 clock gates in the RTL)
     - GDS; sign-off power 37.77 mW (release 1.1: 66.26); idle 11.55 mW; 84.6% of registers behind a gate; clock check fails, skew 0.749 ns
     - +0.319 (flow)
     - 0
     - +0.122 (flow)
     - -
     - 0
     - -
   * - power_02_gating step 2 (build/secoc_cmac at 7e84f97: spare boxes, clock balance bound, SRAM trims)
     - GDS; sign-off power 38.05 mW; idle 12.28 mW; skew 0.516 ns; sign-off setup +0.240, hold +0.134 (--only slack,power,clocks,electrical)
     - +0.240
     - 0
     - +0.134
     - -
     - 0
     - -
   * - decks_03_release_1_2 (both lock revisions of 7e84f97, make decks)
     - extra DRC rules pass on both (862 rules, 0 markers); density fails the same 13 minimums as release 1.1 (no fill)
     - -
     - -
     - -
     - -
     - 0 (extra rules)
     - -
   * - signoff_09_release_1_2, all four revisions (development build of 7e84f97 with --record; clean clone, make signoff --release at b16ac6c)
     - SIGNOFF PASS on all four in both; records compared in the release run; own checks pass; GDS equal by strmcmp
     - +0.240 / +0.240 / +0.240 / +0.240
     - 0
     - +0.134 / +0.134 / +0.134 / +0.134
     - -
     - 0
     - 60,299 cells, 53.8%
   * - signoff_10_release_1_2_one_command, all four revisions (clean checkout of a8ae382, one make signoff --release)
     - SIGNOFF PASS on all four; records compared; own checks pass; DEF files equal the development build's
     - +0.240 / +0.240 / +0.240 / +0.240
     - 0
     - +0.134 / +0.134 / +0.134 / +0.134
     - -
     - 0
     - 60,299 cells, 53.8%
   * - compact_01_floorplan, attempt 2 (counter macros west of the corridor, key stack north-east)
     - global route
     - -0.810 (after global-route repair)
     - -10.618
     - +0.202 (slow)
     - 0
     - -
     - 65.0% placed
   * - compact_01_floorplan, attempt 3 (capture gates in their pin channels)
     - detailed route
     - +0.305
     - 0
     - +0.117 (fast)
     - 0
     - 0
     - -
   * - compact_01_floorplan, attempt 4 (chain ends through buffered ties, six SRAM trims; development build of e7249c6, sign-off with --record)
     - SIGNOFF PASS; own checks pass
     - +0.286
     - 0
     - +0.133
     - 0
     - 0
     - 60,841 cells, 67.7%
   * - compact_02_decks (the derivative's GDS, development build of e7249c6, make decks)
     - extra DRC rules pass (862 rules, 0 markers); density fails 12 minimums (no fill)
     - -
     - -
     - -
     - -
     - 0 (extra rules)
     - -
   * - signoff_11_release_1_3, all five layouts (clean checkout of d7bbf8f, one make signoff --release)
     - SIGNOFF PASS on all five; records compared; own checks pass; release 1.2's DEF files equal their checksums, the derivative's the development build's
     - +0.240 / +0.240 / +0.240 / +0.240 / +0.286
     - 0
     - +0.134 / +0.134 / +0.134 / +0.134 / +0.133
     - -
     - 0
     - 60,299 cells, 53.8%; derivative 60,841 cells, 67.7%
   * - rate_02_single_lengths (bench ``rates`` and ``backpressure`` on copies of the RTL from ``fa1825f`` to the release)
     - single lengths: 58 of 60 above 5.0 (worst 5.62), then none (worst 4.99 at 768 bytes); one engine 10.51, then 10.00; held-egress accesses answered within 64 cycles
     - -
     - -
     - -
     - -
     - -
     - 41,670 cells after synthesis, then 43,928
   * - rate_03_settled_window (bench ``rates`` and ``make rate-sweep`` on the RTL of ``e69aa8d``)
     - single lengths measured settled: 8 of 73 streams above 5.0 (worst 5.128); sweep 385 of 6,104 above, all of 569 to 768 bytes; one engine none above 10.0
     - -
     - -
     - -
     - -
     - -
     - -
   * - rate_03_settled_window, whole sign-offs of release 1.4's five layouts with that bench (--record)
     - SIGNOFF OPEN on all five: bench, coverage, mutants and gate-level simulation open on ``rates``; every other check passes
     - +0.272 / +0.272 / +0.272 / +0.272 / +0.221
     - 0
     - +0.142 / +0.142 / +0.142 / +0.142 / +0.137
     - -
     - 0
     - as release 1.4
   * - rate_04_staging_give_back (bench ``rates``, ``make rate-sweep`` and a review stimulus on the RTL of ``62eeae8``, ``be633d9`` and ``176da04``)
     - single lengths on 300-PDU streams: 14 of 80 streams above 5.0, then 2 (verify first: 5.011 at 689 bytes, 5.056 at 25 bytes); sweep 12 of 9,132 above; one engine none above 10.0; long PDUs 12.60, then 9.89
     - -
     - -
     - -
     - -
     - -
     - 44,476 cells after synthesis
   * - rate_05_eighth_record (bench ``rates`` and ``backpressure``, ``make rate-sweep`` and a quick sweep of five copies of the RTL, on the RTL of ``176da04`` and ``fe59304``)
     - single lengths: 2 of 80 streams above 5.0, then 1 (verify first, 689 bytes, 5.011); sweep 12 of 9,132 above, then 6; one engine none above 10.0; the five copies fixed the 689-byte stream and left 24 to 101 of 2,604 quick-sweep streams above 5.0
     - -
     - -
     - -
     - -
     - -
     - 45,637 cells after synthesis
   * - rate_06_prepared_blocks (``make rate-sweep`` on nine copies of the RTL, bench on the RTL of ``09917f9``, ``6192a50`` and ``d3b8772``)
     - single lengths: 1 of 80 streams above 5.0, then 0 of 81 (727 bytes added); sweep 6 of 9,132 above, then 1 (unsettled, 24 bytes, 5.006); one engine none above 10.0; the copies left 1 to 1,986 streams above
     - -
     - -
     - -
     - -
     - -
     - 49,593 cells after synthesis
   * - signoff_15_release_1_7, base and compact derivative on the RTL of ``d3b8772`` (flow of ``af8b87e``)
     - sign-off: base FAIL on one slew (2.611 ns against 2.507 ns), own clock check skew 0.998 ns; compact FAIL on setup (K1 write data into ``u_sub_hi``); compact global route 1,482 tracks at density 0.75, 131 at 0.80
     - +0.212 / -0.150
     - 0 / -0.150
     - +0.097 / +0.063
     - 63 / 131
     - 0
     - 60.2% / 73.7% routed
   * - trial_01_die_aspect_scan_enable, base and compact derivative on release 1.3's RTL with the 2:1 die
     - sign-off slack checks pass; floorplan checks and both bad outlines as planned
     - +0.280 / +0.339
     - 0
     - +0.110 / +0.125
     - 52 / 143
     - 0
     - 54.9% / 67.8% routed
   * - signoff_12_release_1_4, base trial (development build)
     - sign-off slack +0.153 ns (key captures into round 1), clock skew 0.659 ns; the detailed-routing stop on a spare flop mended before
     - +0.153
     - 0
     - +0.132
     - -
     - 0
     - 64,538 cells, 56.6%
   * - signoff_12_release_1_4, compact derivative attempts (development build)
     - -0.50 ns in the stage (K1 gate on a late leaf); then +0.058 ns at sign-off (LEF cut resistances); 40 router markers (kit's in every round); then +0.221 ns (kit's in a last sizing round)
     - -0.500, +0.058, -, +0.221
     - 0
     - +0.137
     - -
     - 0, 40, 0
     - 62,793 cells, 69.4%
   * - signoff_12_release_1_4, all five layouts (development build of 40ce1df, rebuilt byte-equal in a clean clone)
     - SIGNOFF PASS on all five with --record; own checks pass but the clock check's SRAM rule on the key macros of the base and its three revisions
     - +0.272 / +0.272 / +0.272 / +0.272 / +0.221
     - 0
     - +0.142 / +0.142 / +0.142 / +0.142 / +0.137
     - -
     - 0
     - 64,538 cells, 56.6%; derivative 62,793 cells, 69.4%
   * - signoff_13_release_1_5, base trials (development build)
     - own clock skew 0.611 ns and a capacitance miss at sign-off (312.4 fF of 300); then skew 0.446 ns with the key stack's clocks 0.130 ns after their captures; then 0.442 ns with every SRAM ahead
     - +0.197, +0.204, +0.237 (stage)
     - 0
     - +0.113 (stage, fast)
     - -
     - 0
     - 62,447 cells, 56.2%
   * - signoff_13_release_1_5, compact derivative trials (development build)
     - skew 0.826 and 0.854 ns with the capture gates' trees balanced; key taps aimed earlier left them 0.08 ns late; released with skew 0.504 ns and the key stack 0.093 ns after its captures
     - +0.376, +0.319, -, +0.365 (stage)
     - 0
     - +0.134, +0.122, -, +0.135 (stage, fast)
     - -
     - 0
     - 64,060 cells, 69.9%
   * - signoff_13_release_1_5, all five layouts (development build of 305ce53)
     - SIGNOFF OPEN on all five with --record: bench, coverage, mutants and gatesim open on ``rates``, and the project's setup goal on the I/O revision and its lock revision (+0.183, +0.180); own checks pass but the compact derivative's SRAM rule on the key stack
     - +0.258 / +0.183 / +0.258 / +0.180 / +0.366
     - 0
     - +0.074 / +0.074 / +0.074 / +0.074 / +0.141
     - -
     - 0
     - 62,447 cells, 56.2%; derivative 64,060 cells, 69.9%
   * - signoff_14_release_1_6, compact derivative trials (development build)
     - global route overflow 1,375 tracks at density 0.70, 1,262 at 0.65, 1,962 at 0.62, 1,638 with layer adjustment 0.45, 2,206 with 70 um pin channels, 2,645 with a 50% blockage in the key pin channel, 48 at 0.72 (repair stopped at -0.336 ns), 64 at 0.80, 65 at 0.75 (released)
     - -
     - -
     - -
     - 1,375 to 48
     - -
     - -
   * - signoff_14_release_1_6, all five layouts (development build of 64b4d68)
     - SIGNOFF OPEN on all five with --record: bench, coverage, mutants and gatesim open on ``rates``, and the project's setup goal on the compact derivative (+0.029 ns, after a first SIGNOFF FAIL with the goal not yet listed); own checks pass on every level
     - +0.319 / +0.319 / +0.319 / +0.319 / +0.029
     - 0
     - +0.137 / +0.137 / +0.137 / +0.137 / +0.131
     - 397 / - / - / - / 65
     - 0
     - 65,699 cells, 57.8%; derivative 64,880 cells, 70.8%
