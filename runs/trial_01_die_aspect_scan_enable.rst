Trial layout 1: a 2:1 die, and scan_en timed in shift mode
==========================================================

This record covers two trial layouts of the present RTL (``main`` at ``fa1825f``),
the base and the compact derivative, built from one synthesis in a development
build with the floorplan and constraint changes below. It was made with ``make synth``, ``make final`` and
``make compact-gds``, each at ``THREADS=6``, followed by the floorplan checks, both
bad outlines, the flow checks, both equivalence checks, the sign-off's early run on
each placed layout and its slack check (``--only slack``) on each final layout, and
one whole sign-off of the base after ``make gds``. The base's final layout took 10
min 49 s from the floorplan, and the compact derivative's final layout and GDS 13 min
50 s.

Cause and fix
-------------

**scan_en.** The functional constraints held ``scan_en`` at 0 and the shift
constraints at 1, so its input budget timed no path in either mode: its tree to the
scan flops' enables, the clock gates' test enables and the SRAM enable gating was
never checked. The shift constraints now leave ``scan_en`` free, so that its budget
of 10 ns after the clock's mean arrival times it as data, and keep ``test_mode`` at
1. The layout flow needed no change. It times with both test controls free under the
functional constraints, where ``scan_en`` has 2 ns of an 8 ns cycle, which is tighter
than shift mode, and hold does not depend on the period. The placement gives
``scan_en`` a tree of 1,733 buffers (1,469 after routing in the base).

**Outline.** The top level places the die, and the requirements ask for a 2:1
outline. Release 1.2's base had a 2:1 core inside even margins, which makes the die
1.961:1, and the floorplan check measured the aspect on the core. The floorplan stage
now makes the die 2:1. The base's die is its south row's core width plus the margins,
and half as high. The compact derivative takes the widest 2:1 die within its limit.
In both the core is the die less the margins, in whole rows. The check measures the
aspect on the die and allows one row (3.78 um) of height, the step that a core of
whole rows leaves.

The derivative's first placement on the wider core failed the spare check::

  FAIL spares: 1 problem (64 of 64 clusters complete, ..., largest gap 539.6 um at (2406.3, 1184.5) from c056, limit 311.1 um over 3404 row samples)
      16 of 3404 row samples lie over 311.1 um from a complete cluster, the farthest 539.6 um at (2406.3, 1184.5)

The key stack ended the north row 60.4 um from the core's east edge. That left a 40
um strip of rows beside it, where no spare cluster fits, and the stage's nine added
clusters piled up 280 um away. The stack now ends a halo from the core's edge, and
the corridor between the counter macros and the stack widens from 150 to 190 um.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Base, release 1.2
     - Base, trial
     - Compact, release 1.3
     - Compact, trial
   * - Die
     - 2,697.60 x 1,375.92 um (1.961:1)
     - 2,697.60 x 1,348.80 um (2:1)
     - 2,409.12 x 1,232.28 um (1.955:1)
     - 2,436.48 x 1,218.24 um (2:1)
   * - Die area
     - 3,711,682 um\ :sup:`2`
     - 3,638,523 um\ :sup:`2`
     - 2,968,710 um\ :sup:`2`
     - 2,968,217 um\ :sup:`2`
   * - Core
     - 2,657.28 x 1,330.56 um (352 rows)
     - 2,657.28 x 1,300.32 um (344 rows)
     - 2,368.80 x 1,186.92 um (314 rows)
     - 2,396.16 x 1,171.80 um (310 rows)
   * - Utilization after synthesis, placed, routed
     - 45.2%, -, 53.8%
     - 46.2%, 53.1%, 54.9%
     - 56.8%, -, 67.7%
     - 56.9%, 65.3%, 67.8%
   * - Global route overflow
     - 346 tracks
     - 52 tracks on 51 gcell edges
     - none
     - 143 tracks on 130 gcell edges
   * - Router markers after detailed routing
     - 0
     - 0
     - 0
     - 0
   * - Sign-off slack, setup and hold
     - +0.240 ns, +0.134 ns
     - +0.280 ns, +0.110 ns
     - +0.286 ns, +0.133 ns
     - +0.339 ns, +0.125 ns

The release figures are from the records of sign-off runs 9 and 11, and the trial
slacks from the sign-off's slack check alone. The floorplan check on the final
layouts::

  PASS outline: die 2697.60 x 1348.80 um, aspect 0.5000, 3638523 um2; core 2657.28 x 1300.32 um
  PASS utilization: floorplan 0.462, placed 0.549 (cells 1011093 um2, macros 884277 um2, core 3455314 um2), core width set by the south macro row
  check_floorplan: all 12 checks passed

  PASS outline: die 2436.48 x 1218.24 um, aspect 0.5000, 2968217 um2 of at most 2969000; core 2396.16 x 1171.80 um
  PASS utilization: floorplan 0.569, placed 0.678 (cells 1019700 um2, macros 884277 um2, core 2807820 um2)
  PASS spares: 59 of 59 clusters complete, 1003 cells in 15094.0 um2, largest gap 279.6 um at (2206.7, 32.6) from c058, limit 311.1 um over 3428 row samples
  check_floorplan: all 12 checks passed

``make outline-fault`` plants release 1.2's base outline on the placed base, and
``make compact-outline-fault`` release 1.3's outline on the placed derivative. Both
are a 2:1 core inside even margins, and the check fails both::

  FAIL outline: 1 problem (die 2697.60 x 1375.92 um, aspect 0.5101, 3711682 um2; core 2657.28 x 1330.56 um)
      die aspect 0.5101, target 0.5: 1375.92 um high, +27.12 um from 1348.80 um, over a row of 3.78 um

  FAIL outline: 1 problem (die 2409.12 x 1232.28 um, aspect 0.5115, 2968710 um2 of at most 2969000; core 2368.80 x 1186.92 um)
      die aspect 0.5115, target 0.5: 1232.28 um high, +27.72 um from 1204.56 um, over a row of 3.78 um

The check's own test fails its test layout's former die (1.959:1 around a 2:1 core)
on the outline alone.

``make scan-enable-timing`` on the base's final layout, with the sign-off's
parasitics, gives these worst paths from ``scan_en`` in shift mode. The bound is the
latest (setup) or earliest (hold) time at the pin that still meets the check, from
the clock edge at the clock pins, in a 40 ns cycle.

.. list-table::
   :header-rows: 1

   * - Corner
     - Check
     - Slack
     - Bound
     - Endpoint
   * - slow
     - setup
     - +25.521 ns
     - 37.752 ns
     - ``u_stage_hi.u_macro/B_MEN``
   * - slow
     - hold
     - +0.853 ns
     - 1.119 ns
     - ``u_control.w_data_q[20]$_DFF_P_/SCE``
   * - fast
     - setup
     - +28.061 ns
     - 39.002 ns
     - ``u_fresh_hi.u_macro/A_MEN``
   * - fast
     - hold
     - +0.263 ns
     - 0.560 ns
     - ``u_control.cmd_wdata_q[37]$_DFF_P_/SCE``

``scan_en`` must therefore be stable from 2.25 ns before each edge until 1.12 ns
after it. The scan flops' worst setup is +26.445 ns and the clock gates' +26.638 ns
(both on ``aclk``, in ``u_control``). The compact derivative gives a window from
0.52 ns after an edge to 2.84 ns before the next, on ``u_fresh_hi``'s port B enable
and ``u_control.cmd_wdata_q[106]``. Over all paths of shift mode the sign-off reads
setup +24.374 ns and hold +0.110 ns in the base.

Not run or failed
-----------------

- The base's whole sign-off ends in SIGNOFF FAIL, with 29 checks passed and two
  failed. The record check fails on three figures that the change moves and that
  release 1.3 recorded: the core area (3,455,314 um\ :sup:`2` against 3,535,670), the
  exceptions (9 against 10, as ``scan_en`` lost its case analysis in shift mode) and
  the timed endpoints (43,532 against 34,864, as shift mode now times ``scan_en``'s
  loads). A release run with ``SIGNOFF_FLAGS=--record`` renews them. The lock check
  fails as in the early runs below. Slack, clocks, constrained, exceptions, goals
  (die 3,638,523 um\ :sup:`2` of at most 3,712,000), DRC and LVS pass, and power is
  37.73 mW. The compact derivative had no whole sign-off.

- The sign-off's early run passes its constraint checks in both modes on both
  placed layouts (sdc 21 of 21, constrained 19 of 19, exceptions 3 of 3), and fails
  its lock check, because ``signoff/secoc_cmac_fast.limits.toml`` is on the locked
  list but not in the repository. The layout changes do not cause it.
- Release 1.2's four final DEF files no longer rebuild, because the base's outline
  changed, so the checksum step of ``make signoff`` fails until a release records
  new layouts. ``make eco`` and ``make keylock`` rebuilt the I/O revision and both
  lock revisions on the new base, each routed with no router marker (the I/O
  revision's own timing: setup +0.267 ns, hold +0.111 ns). Their own checks,
  sign-offs and hand-off views were not run.
- The compact derivative's global route left 143 tracks of overflow, where release
  1.3's had none, and its slow setup read -1.414 ns after the global-route repair.
  Detailed routing ended with no marker and the sign-off reads +0.339 ns, but the
  congestion at the west end of the key pair's pin channel (138% to 155% near
  (1,627.2, 907.2) um through the global route's repair) was not looked into.
- ``make scan-enable-timing`` times the slow and fast corners, not the typical one.
