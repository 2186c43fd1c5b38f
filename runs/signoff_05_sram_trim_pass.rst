Sign-off run 5: SIGNOFF PASS on the base
========================================

On the layout of sign-off run 4 the key stack's SRAMs led their capture
registers by 0.28 to 0.35 ns at the slow corner, and ``u_key_hi``'s clock at
1.162 ns set the skew at 0.585 ns. The global routes had foretold those SRAM
clocks about 0.2 ns later than they routed.

Change
------

The routing stage now measures every SRAM's lead on the extracted wires of the
first route and puts one buffer behind the tap of an SRAM that leads by more
than 0.25 ns, keeping it only where the lead stays at least 0.08 ns at the slow
corner and 0.03 ns at the fast one. Two trials came first:

.. list-table::
   :header-rows: 1

   * - Trial
     - Trims
     - Skew, slow
     - Result
   * - up to two buffers, above 0.22 ns, floor 0.08 ns slow
     - two on ``u_key_hi``, one each on ``u_key_lo``, ``u_stage_lo``, ``u_sub_*``
     - not finished
     - ``u_key_hi``'s data pins 25 ps short of hold at the fast corner after three repair rounds
   * - one buffer, above 0.25 ns, no floor at the fast corner
     - ``u_key_*`` and ``u_sub_*``
     - 0.464 ns
     - ``u_sub_*`` 0.006 ns ahead of their captures at the fast corner
   * - one buffer, floors 0.08 ns slow and 0.03 ns fast (kept)
     - ``u_key_*``
     - 0.531 ns
     - this run

The second trial was a ``make signoff`` whose own log claimed that the subkey
trims had been taken out again: the router numbers the names it is given, so
the stage looked for the wrong instances. Its sign-off run was stopped, and the
stage now reads the new buffer's name from the net it drives and stops if a
trim cannot be taken out.

Result
------

``make signoff BUILD=build/secoc_cmac THREADS=8 SIGNOFF_FLAGS=--record`` on
commit ``21eaf45`` (RTL of the freeze, ``e4f6d8f``; synthesis through global
routing were those of run 4, unchanged by the content check) rerouted, filled
and wrote the GDS, ran the project's own checks and the whole sign-off run,
which wrote ``runs/signoff.csv``::

  PASS  slack        39 of 39 items passed, 264 s
  PASS  electrical   19 of 19 items passed, 243 s
  PASS  clocks       16 of 16 items passed, 488 s
  PASS  gatesim      22 of 22 items passed, 469 s
  PASS  lvs          12 of 12 items passed, 1076 s
  PASS  drc          3 of 3 items passed, 1175 s
  N/A   record       17 figures were written to runs/signoff.csv, not compared
  SIGNOFF PASS secoc_cmac-base: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

A second whole run on the same layout, without ``--record``
(``signoff run signoff/secoc_cmac.toml -j 8 -D build=build/secoc_cmac``),
compared the figures with the recorded ones::

  PASS  record       19 of 19 items passed, 0 s
  SIGNOFF PASS secoc_cmac-base: 30 passed; not applicable: frozen, rebuilt, levels, faults

Last, ``make signoff THREADS=8`` in a fresh clone of commit ``9c8a5fe``, with
an empty build folder, rebuilt the block from the RTL to GDS and gave the same
figures: clock skew 0.531 ns, setup +0.367 ns, hold +0.039 ns, and
``SIGNOFF PASS secoc_cmac-base: 30 passed`` with the record compared. The
layout is therefore reproduced by one make command from the committed files.

The project's own checks on the same layout::

  PASS slow func  clk skew (7516 pins)                      0.531 ns (limit 0.6)
       earliest 1.229 u_sub_lo.u_macro/A_CLK
       latest   1.759 key_capture\[24\]$_DFF_P_/CLK
  PASS slow func  clk insertion delay                       1.759 ns (limit 2.7)
  clock: all passed
  scan: passed
  xcheck: every control output is known after reset
  check_floorplan: all 10 checks passed

.. list-table:: Run 4 against run 5
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 5
   * - clk skew, registers and SRAMs, slow / fast
     - 0.585 / 0.210 ns
     - 0.531 / 0.200 ns
   * - clk insertion delay, slow
     - 1.748 ns
     - 1.759 ns
   * - least SRAM lead, slow / fast
     - 0.102 / 0.050 ns
     - 0.102 / 0.039 ns
   * - setup slack (sign-off, worst mode and corner)
     - +0.366 ns
     - +0.367 ns
   * - hold slack
     - +0.059 ns
     - +0.039 ns (``u_key_hi`` A_DIN from the control registers, fast)
   * - clock skew, registers only (sign-off)
     - 0.316 ns
     - 0.333 ns
   * - placed cells, utilization
     - 63,166, 53.9%
     - 63,174, 53.9%
   * - static IR drop
     - 1.65 mV (0.14%)
     - 1.74 mV (0.14%)
   * - power (workload)
     - 65.0 mW
     - 65.0 mW

Port timing at the I/O revision's budgets is as in run 4 within 0.04 ns:
ingress +1.134, ``s_axis_tready`` +2.939, ``m_axis_tready`` +0.367, egress
outputs +2.269, pass-through +1.968 and +2.437, AXI4-Lite +6.515 and +7.260 ns
of setup slack at the slow corner; hold at the fast corner is at least +0.131
ns on every port.

The kit's extra DRC rules, which the configuration leaves out of the whole
run (``decks.extra_rules = false``, allowed over 10,000 cells), were run once on
this layout from a copy of the configuration with the key set to true and
``--only drc``: it took 65 minutes and passed, with no marker::

  PASS  drc          3 of 3 items passed, 3878 s
          note: black boxes, not checked inside: RM_IHPSG13_1P_512x32_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist, RM_IHPSG13_2P_512x32_c2_bm_bist (the kit's)
          note: density was not checked

Not run: the kit's density rules. The I/O revision is not part of this run.
