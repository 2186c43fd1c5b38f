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
