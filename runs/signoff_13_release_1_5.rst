Sign-off run 13: release 1.5
============================

Release 1.5 lays out every level again from the RTL of ``176da04`` (the staging
give-back and the bounded hold of a late first block, ``runs/rate_04_staging_give_back.rst``).
The layouts were built in the development build from the flow of ``305ce53`` with
``make synth`` and ``make gds`` at ``THREADS=8``, ``make eco`` and ``make keylock`` at
``THREADS=4`` and ``make compact`` at ``THREADS=6``; the own checks ran on every level,
and each level was then signed off once with ``--record``. This record gives the
layout runs that decided something and the results.

Base
----

*First layout.* Global routing stopped in its clock balancing::

  Error: groute.tcl, 303 can't use empty string as operand of "-"

A leaf buffer of the key capture gate's tree had no slow arrival at its input after
the subtree above it had been moved. Such a buffer is now logged and left in place
(``08ae16c``). The layout then routed at +0.197 ns of setup in the stage, but the own
clock check failed its skew, and the sign-off its capacitance check::

  FAIL slow func  clk skew (8063 pins)   0.611 ns (limit 0.55)
       earliest 1.838 u_ctx.u_macro/A_CLK
       latest   2.449 key_capture\[89\]$_DFF_P_/CLK
  fail capacitance/func/slow_1p08V_125C: 1 pins over; worst rebuffer4476/X 312.4 fF (at most 300)

The balancing had tried later nets of the key capture gate's tree for a subtree
that was already late. Each try reroutes the nets that it touches, and the subtree
came back to its old net with its latest register 0.23 ns later than before the
tries (2.375 to 2.523 ns, then 2.606 to 2.755 ns on the global routes). The
capacitance miss was a buf_1 with 960 um of wire on the path into ``u_sub_lo``'s data
pins. In each of the six repair rounds of detailed routing, load repair sized 31
cells up and hold repair sized them down again.

*Second layout.* Balancing now tries only a net that the buffer's own delay
predicts nearer the window, and hold repair pads with buffers and makes no cell
smaller. Electrical checks passed and the skew fell to 0.446 ns, but the key
capture registers' subtree had moved 0.36 ns earlier, and the key stack's clocks
then trailed their captures (own clock check)::

  FAIL slow func  u_key_hi.u_macro/A_CLK lead on 64 captures   -0.130 ns (limit >=0.0)
  FAIL fast func  u_key_lo.u_macro/A_CLK lead on 64 captures   -0.006 ns (limit >=0.0)

The tap search found no tree net early enough within its reach.

*Released layout.* Balancing leaves the trees of the capture gates in the pin
channels as built, since the SRAM taps are set against those registers
(``9ed0ac9``). The own clock check passes every item, the key stack's SRAM rule
among them, which release 1.4 had failed.

.. list-table::
   :header-rows: 1

   * - Base
     - First layout
     - Second layout
     - Released
   * - Own clock check, skew (slow, fast)
     - 0.611, 0.301 ns
     - 0.446, 0.174 ns
     - 0.442, 0.168 ns
   * - Least SRAM lead on its captures (slow)
     - +0.100 ns
     - -0.130 ns (``u_key_hi``)
     - +0.037 ns (``u_key_hi``)
   * - Stage setup, slow corner
     - +0.197 ns
     - +0.204 ns
     - +0.237 ns
   * - Sign-off capacitance
     - 312.4 fF on a 300 fF limit
     - pass
     - pass

Compact derivative
------------------

The derivative shares the flow, so each base change was tried on it too:

.. list-table::
   :header-rows: 1

   * - Clock balancing
     - Skew (slow)
     - Key stack's lead on its captures (slow)
   * - Every ranked net tried, capture gates' trees balanced (as in release 1.4)
     - 0.826 ns, earliest sink ``u_key_lo`` at 1.353 ns
     - +0.248 and +0.269 ns
   * - Predicted nets only, capture gates' trees balanced
     - 0.854 ns
     - +0.217 and +0.223 ns after the detailed-routing trim
   * - Predicted nets only, capture gates' trees as built, key taps aimed at 0.15 to
       0.40 ns of lead
     - not measured
     - -0.076 and -0.080 ns in the stage
   * - Predicted nets only, capture gates' trees as built (released)
     - 0.504 ns
     - -0.093 and -0.089 ns

Balanced, 36 key capture registers moved to the bottom of the balancing window, and
the key taps followed them to a net 0.4 ns earlier, which set the skew. As built,
the taps led their captures by 0.016 ns on the global routes, found no earlier net
within reach, and trailed once routed. The released derivative meets the skew limit
of 0.6 ns and the project's goal of 0.55 ns, and misses the project's SRAM rule on
the key stack, which stays open (``signoff/pending``).

I/O revision
------------

The I/O revision's first sign-off failed the project's setup goal::

  FAIL  goals        6 of 7 items passed
          fail setup_slack_ns: 0.18282 (at least 0.2)
  setup/func/slow_1p08V_125C pass 0.18282 ns, m_axis_tready to u_egress.drained[8]$_DFFE_PN0P_/D

The path starts at ``m_axis_tready``, whose new pin on the north edge stands 264 um
above the delay cell (``sg13g2_dlygate4sd2_1``, 0.36 ns) that the base's hold repair
put behind that input, and ends in the egress drain count that the staging repair
added. On the base the same path has +0.335 ns. The revision's repair step buffers a
moved net next to its pin; with its setup margin raised from 0.10 to 0.30 ns it
buffered ``m_axis_tready`` and the path fell to +0.134 ns in the revision's own
timing, so the margin went back. The delay cell could go, since the path's hold has
0.40 ns to spare, but the revision keeps every cell of the base's netlist, and the
pin already stands above the cell. The miss stays open (``signoff/pending``), and the
revision was signed off again with that row.

Results
-------

Each level was signed off once with ``--record``; the I/O revision's first run is
above, and the table gives its second.

.. list-table::
   :header-rows: 1

   * - Level
     - Verdict
     - Setup, slow (ns)
     - Hold, fast (ns)
     - Power (mW)
     - IR drop
   * - Base
     - OPEN: bench, coverage, mutants, gatesim
     - +0.258
     - +0.074
     - 37.49
     - 0.14%
   * - I/O revision
     - OPEN: bench, coverage, mutants, gatesim, goals
     - +0.183
     - +0.074
     - 37.50
     - 0.14%
   * - Base with the lock
     - OPEN: bench, coverage, mutants, gatesim
     - +0.258
     - +0.074
     - 37.49
     - 0.14%
   * - I/O revision with the lock
     - OPEN: bench, coverage, mutants, gatesim, goals
     - +0.180
     - +0.074
     - 37.51
     - 0.14%
   * - Compact derivative
     - OPEN: bench, coverage, mutants, gatesim
     - +0.366
     - +0.141
     - 36.78
     - 0.10%

Bench, coverage, mutants and gate-level simulation are open on every level because
the ``rates`` run fails two streams (``runs/rate_04_staging_give_back.rst``); every
other run passes, on the RTL and on both netlists. DRC, LVS, routing, antennas,
electrical checks, the power grid and equivalence pass on every level, and the lock
revisions change no cell. The own checks pass on every level but the compact
derivative's clock check, which fails the SRAM rule on the key stack (above).

Not run: the kit's density and extra DRC rules (``make decks``), the hand-off views
(``make views``), the idle power (``make idle-power``) and a rebuild in a clean
clone.
