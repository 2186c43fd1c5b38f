Sign-off run 15: release 1.7 layouts
====================================

Release 1.7 lays out the RTL of ``d3b8772`` (prepared next blocks, run record *Rate
run 6*). The layouts were built in the development build from the flow of
``af8b87e`` with ``make synth`` (``THREADS=4``), ``make gds`` (``THREADS=8``), ``make
eco`` and ``make keylock`` (``THREADS=4``) and ``make compact`` (``THREADS=5``). The
base, the compact derivative, the I/O revision and the base's lock revision were
signed off with ``--record``, in that order, and the own checks of all five ran. The
I/O revision's lock revision was signed off after them, with the same result as
the base's lock revision (SIGNOFF OPEN on the listed slew; setup +0.212 ns, hold
+0.096 ns, power 39.98 mW, no cell changed). Synthesis gives 49,593 cells (47,461 logic
cells, 9,265 registers), 3,956 more than release 1.6.

Base
----

The first layout (flow of ``05fbdbc``) ended its detailed routing at +0.080 ns in the
stage, and the sign-off read -0.043 ns::

  fail setup/func/slow_1p08V_125C: -0.042612 ns (at least 0), key_capture[32]$_DFF_P_/Q
       to g_engine[0].u_engine.substituted[37]$_DFF_P_/D; 4 of 19267 endpoints miss

Repair rounds 2 to 5 had held the stage at +0.249 to +0.250 ns; round 6 rerouted 998
nets round the congestion and the key capture's net took a detour (0.347 pF). The
loop now stops after a round that gains less than 5 ps (``4dc224d``). That layout
stopped after round 3 at +0.250 ns and signed off at +0.094 ns, under the project's
goal of +0.20 ns, with one slew over its limit::

  fail slew/func/slow_1p08V_125C: 1 pins over; worst rebuffer2965/A 2.851 ns (at most 2.507)

The pin's driver, a repair buffer, drove 3.8 mm of wire to a load 440 um away, which
the stage's extraction on the technology LEF's cut resistances read at 1.57 ns. The
last round, which sized cells on the kit's cut resistances for the compact
derivative only, now runs on the base too and repairs loads first (``af8b87e``). The
released layout stopped after round 3 (+0.250 ns), the last round read +0.158 ns and
the final extraction +0.191 ns. Its sign-off:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - verdict
     - SIGNOFF FAIL: electrical; 29 checks pass
   * - setup, slow corner
     - +0.212 ns (goal +0.20 ns met)
   * - hold, fast corner
     - +0.097 ns
   * - electrical
     - one pin over: ``rebuffer4656/A`` 2.611 ns against 2.507 ns; its driver, a load
       repair buffer, drives 0.46 pF of wire detoured to a load 510 um away (1.59 ns
       in the stage)
   * - power, IR drop
     - 39.96 mW; 0.11% (1.28 mV)
   * - bench, gate-level runs, coverage, mutants
     - pass (coverage 99.82%, 98.73%; mutants 28 of 30, 18 of 20)

The own checks pass but the clock check, which fails the specification's skew and
insertion delay at the slow corner::

  FAIL slow func  clk skew (8931 pins)                      0.998 ns (limit 0.55)
       earliest 1.832 spare_c036_flop_1/CLK
       latest   2.830 fresh_capture\[47\]$_DFF_P_/CLK
  FAIL slow func  clk insertion delay                       2.830 ns (limit 2.7)

The latest sinks are the 32 capture registers of ``u_fresh_hi``. Their gate,
``u_fresh_capture_gate``, stands at the east end of ``u_fresh_lo`` (1,123 um, 1,066
um) and drives the 64 counter captures along 1.5 mm under both counter macros; its
clock pin arrives at 1.72 ns with 0.795 ns of slew, the latest of the 60 gates (the
others 0.96 to 1.47 ns), and detailed routing's first round found no leaf within
reach to move it to. At the fast corner the skew is 0.321 ns. Every SRAM still leads
its captures (0.106 ns at least, slow). Release 1.6's base had a skew of 0.547 ns
from the same floorplan and flow.

Compact derivative
------------------

With the prepared blocks' registers the derivative's global route overflowed by
1,482 tracks at a placement density of 0.75, horizontally where the assembler's
prepared blocks meet the engines. Trials to global route on the same netlist:

.. list-table::
   :header-rows: 1

   * - Placement density
     - Global route overflow (tracks)
   * - 0.70
     - 1,519
   * - 0.75 (release 1.6)
     - 1,482
   * - 0.80 (released)
     - 131
   * - 0.85
     - 228

The netlist fills 61.3% of the fixed core, so the floorplan check's target follows
it to 61%. At 0.80 the spare field failed two of its checks (the tag unit's box held
49% of its registers, against 50%; one row sample 271.6 um from a cluster, against
the 268.7 um that the grid's pitch allows). Trial placements gave, with boxes over
the 8% to 92% quantiles and 1.7% of the area, the gap alone over (271.6 against
268.7 um); with boxes over 5% to 95% and 1.6% every floorplan check passed (274.4
against 325.3 um), and that was released (``aed80a6``).

The routed derivative signs off with SIGNOFF FAIL on setup::

  fail setup/func/slow_1p08V_125C: -0.14962 ns (at least 0), u_block_asm.install_thread[0]$_DFFE_PP_/Q
       to u_sub_hi.u_macro/A_DIN[49]; 1 of 19271 endpoints miss

The path carries the K1 write data from the install thread's MAC into ``u_sub_hi``.
A buffer of the last round's load repair (``load_slew49202``, ``sg13g2_buf_2``)
drives 563 fF of detoured wire with 1.73 ns of slew, the next buffer takes 1.58 ns,
and a hold delay cell 0.74 ns; the SRAM's clock comes through its tap, two delay
buffers and a trim buffer. The stage read +0.063 ns on the kit's cut resistances and
+0.176 ns at the end. Every other check passes: hold +0.063 ns, power 38.21 mW, IR
drop 0.15% (1.77 mV), DRC, LVS, bench and gate-level runs. The own checks pass (clock
skew 0.502 ns, insertion 2.030 ns, every SRAM ahead of its captures by 0.098 ns or
more) but the floorplan check on the routed layout, whose placed utilization is
73.7% against the bound of 72%.

I/O revision
------------

The I/O revision's script moved the egress pins with no cell added or moved. Its
sign-off gives SIGNOFF OPEN: the base's slew pin, which it keeps, is listed. Setup
+0.212 ns, hold +0.097 ns, power 39.97 mW, IR drop 0.11%; ``make port-margin`` gives
``m_axis_tready`` +0.340 ns in the revision and +0.456 ns on the base. Its own checks
pass but the clock check, with the base's skew and insertion delay.

Lock revisions
--------------

The base's lock revision, made in metal on spare cells with no cell added, removed,
resized or moved, gives SIGNOFF OPEN on the base's listed slew: setup +0.212 ns, hold
+0.096 ns, power 39.96 mW, coverage 99.82% and 98.75%, mutants 28 of 30 and 18 of 20,
3 of 3 planted faults. Its own checks pass but the clock check (skew 1.002 ns,
insertion delay 2.840 ns at the slow corner). The I/O revision's lock revision's own
checks fail the same way.

Not run
-------

The kit's density and extra DRC decks; ``make views``; ``make idle-power``; a rebuild in a
clean clone; ``make signoff`` as one command. Release 1.6's layouts (flow of
``64b4d68``, RTL ``fe59304``) remain the last whose sign-offs passed every timing,
electrical and clock target.
