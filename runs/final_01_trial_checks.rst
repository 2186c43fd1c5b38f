Final stage run 1: fill, GDS and own checks on the trial route
==============================================================

No route of the floorplan as built reached the final stage (see the routing
record), so the final stage, the GDS merge and the project's own checks were
first run by hand on the trial floorplan's detailed route: the route that
ended with 23 supply markers, made without timing repair after global route.
The run tested the scripts; its layout is not a candidate for sign-off.

Final stage
-----------

Fill, the supply connections and the checks took 10 s on 8 threads (0.8 GB)::

  placement faults             0
  supply pins off the grid     0
  broken supply nets           0
  antenna violations           0
  router markers               23
  signal nets without wires    0

The stage wrote the DEF, database, netlist and SPEF and then stopped on the
23 markers, as it must.

The first timing report of this stage read a hold slack of -0.511 ns at the
slow corner, into ``u_stage_hi``, with a clock latency of 0.93 ns where the
clock check read 1.70 ns. ``extract_parasitics`` without ``-for_timing`` does
not hand its result to the timer, so that report had no wires. The final
stage now reads back the SPEF it writes, and the routing stage extracts with
``-for_timing``. A detailed route with shorts left makes the extraction refuse the layout,
so the routing stage then reports its markers without timing. With the
wires the same layout read:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup WNS
     - Setup TNS
     - Hold WNS
     - Hold TNS
   * - slow
     - -1.334
     - -2.766
     - -0.076
     - -0.076
   * - fast
     - 2.249
     - 0
     - -0.037
     - -0.037

The worst setup path runs from ``u_key_hi`` (5.5 ns from clock to data at the
slow corner) through a ``sg13g2_buf_1`` driving 0.54 pF to ``key_capture[105]``:
a route led round the key stack's channels, with no repair after it.

GDS and picture
---------------

``flow/gds.py`` merged the DEF with the kit's cell and SRAM layouts in 166 s
(529 cells). Every pin shape already lay on drawn metal, since the layer map
writes pins to both datatypes::

  gds: pin shapes given metal: 0
  gds: wrote build/secoc_cmac/final/secoc_cmac.gds, 529 cells, in 166 s

The kit's DRC and LVS decks were not run on it.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Planted fault
   * - clock check, 2 corners x 2 modes
     - passed; skew 0.596 ns slow, 0.220 ns fast; insertion 1.937 and
       0.776 ns; aclk mean 0.083 and 0.048 ns after clk's; least SRAM lead
       0.083 ns
     - 0.05 ns skew limit: failed at all four, exit 1
   * - scan shift, 8 chains
     - passed; 0 wrong bits, SRAM enables low on all 2,066 cycles, 0 SRAM
       words changed
     - chain 3 one flop too long: 531 wrong bits; ``u_ctx`` enable forced
       high: 2,066 bad cycles, 337 words changed
   * - unknown outputs, synthesized netlist
     - failed: ``m_axis_tlast`` unknown on all 200 cycles after reset
     - resets left unknown: failed
   * - unknown outputs, final netlist
     - failed: ``m_axis_tlast`` and all eight ``scan_out`` unknown
     -

The clock check took 3.5 minutes for its four timer runs. Its skew of
0.596 ns comes from the SRAM taps of the first tap selection (see the clock
tree record); the registers alone spread over 0.354 ns.

The unknown ``m_axis_tlast`` comes from the RTL: the egress output register
of TLAST has no reset, so it holds X until the first beat. Each scan chain
ends on a register without reset (``ctx_capture[29]``, ``u_control.response_q[17]``,
``fresh_capture[16]`` and so on), and with ``scan_en`` low ``scan_out`` shows
that register. Both misses stay in the check.
