Sign-off run 12: release 1.4
============================

Release 1.4 lays out every level again from one RTL freeze (``e69aa8d``: the lookup
that gives its reads back, the assembler's selection register and the egress read
side, seven records) with the 2:1 die and ``scan_en`` timed in shift mode. The
layouts were built in the development build with ``make synth`` and ``make gds``
at ``THREADS=8``, ``make eco`` and ``make keylock`` at ``THREADS=4`` and ``make
compact`` at ``THREADS=6``; each level was then signed off once with ``--record``.
This record gives the layout runs that decided something and the results.

Base
----

*Trial.* The first base stopped in detailed routing::

  [ERROR ODB-0370] Attempt to disconnect term CLK of dont_touch instance spare_c024_flop_1

The stage moves a register clock pin with too much slew to a nearer leaf, and it had
picked a spare flop, whose pins are dont_touch, to trade places with. Spare flops
now stay where they are. The rerun reached sign-off's slack check at +0.153 ns, under
the project's goal of +0.20 ns, with 0.659 ns of clock skew (sign-off figure). The
worst paths ran from the key captures into round 1 of engine 0::

  0.1527 key_capture[2]$_DFF_P_ -> g_engine[0].u_engine.substituted[7]$_DFF_P_

The key capture gate had been placed above the key stack, 400 um from its 128
registers in the pin channel below two macros. Its gated tree added 1.1 ns and
clocked the captures at 2.55 ns, 0.6 ns after the mean, so they launched late into
round 1. The base now holds the key and K1 capture gates at the west end of their
pin channels, as the compact derivative already did. The same stage had also moved
the K1 capture gate's clock pin to a leaf 1.1 ns later in the derivative (below), so
a clock gate's pin now moves only to a leaf no later than its own. Detailed routing
runs up to six repair rounds while setup is under 0.32 ns, since sign-off read 85 ps
below the stage's last figure.

.. list-table::
   :header-rows: 1

   * - Base
     - Trial
     - Released
   * - Sign-off setup, slow corner
     - +0.153 ns (key capture into round 1)
     - +0.272 ns (staging read into its capture)
   * - Sign-off hold, fast corner
     - +0.132 ns
     - +0.142 ns
   * - Clock skew (sign-off figure)
     - 0.659 ns
     - 0.509 ns

*Clock check.* The own clock check of the released base fails on the two key
macros, whose clocks now come after their captures::

  FAIL slow func  u_key_hi.u_macro/A_CLK lead on 64 captures   -0.021 ns (limit >=0.0)
  FAIL slow func  u_key_lo.u_macro/A_CLK lead on 64 captures   -0.034 ns (limit >=0.0)

With the capture gate in the pin channel the captures are clocked earlier, and the
detailed-routing trim could only give the taps a stronger buffer, which won back
about half. A retap one buffer earlier in the tree was tried and taken out again:
its routes made the taps 0.217 and 0.656 ns late and the round's setup fell to
+0.039 ns. The miss stays listed (``signoff/pending``, README). The 64 x 64 read
takes 5.2 ns of the 8 ns, and sign-off times these read paths with their real
clocks; its worst setup path into a capture register is the staging read at
+0.272 ns.

Compact derivative
------------------

The derivative's first layout reached -0.50 ns in detailed routing: the K1 capture
gate's clock pin had been moved to a leaf 1.1 ns later. With that move barred, it
reached +0.183 ns in the stage and +0.058 ns at sign-off, again on the K1 captures
into round 1 (``sub_capture[103]`` into engine 0). The stage's extraction takes the
technology LEF's cut resistances, and the sign-off's long nets carried about twice
the resistance, so the stage saw these paths 0.2 ns better than sign-off and its
repair stopped short of them. With the kit's cut resistances in every repair round,
the first round's buffers left 40 router markers beside the key stack. The
derivative now runs one last round on the kit's resistances that only sizes cells.

.. list-table::
   :header-rows: 1

   * - Compact derivative
     - LEF resistances
     - Kit's, every round
     - Kit's, last round sizes only (released)
   * - Stage's last setup (its own extraction)
     - +0.183 ns
     - 40 markers, no extraction
     - +0.020 ns on the kit's resistances, +0.214 ns on the LEF's
   * - Sign-off setup, slow corner
     - +0.058 ns
     - -
     - +0.221 ns

The derivative's utilization target is the repaired netlist's, 58% +- 1% after
synthesis (review case E1).

Results
-------

Each level was signed off once with ``--record``, one sign-off at a time, at ``-j 8``
(the compact derivative at ``-j 7``), 15 to 20 minutes each. The base, the I/O
revision and the base's lock revision were signed off a second time, after the bench
gained its last test (mutant 98), and their figures below are from that run.

.. code-block:: text

   SIGNOFF PASS secoc_cmac-base: 30 passed; not applicable: frozen, rebuilt, levels, record
   SIGNOFF PASS secoc_cmac-eco: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS secoc_cmac-base_keylock: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS secoc_cmac-eco_keylock: 31 passed; not applicable: rebuilt, levels, record
   SIGNOFF PASS secoc_cmac_compact: 30 passed; not applicable: frozen, rebuilt, levels, record

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - I/O revision
     - Base, lock
     - I/O revision, lock
     - Compact
   * - Setup, slow corner
     - +0.272 ns
     - +0.272 ns
     - +0.272 ns
     - +0.272 ns
     - +0.221 ns
   * - Hold, fast corner
     - +0.142 ns
     - +0.142 ns
     - +0.142 ns
     - +0.142 ns
     - +0.137 ns
   * - Power, workload run
     - 38.47 mW
     - 38.48 mW
     - 38.47 mW
     - 38.49 mW
     - 36.36 mW
   * - IR drop
     - 0.09%
     - 0.09%
     - 0.09%
     - 0.09%
     - 0.11%
   * - Cells placed (synthesis)
     - 64,538 (43,928)
     - 64,538
     - 64,538 (43,712)
     - 64,538
     - 62,793 (43,928)
   * - Cells added, moved or changed by the ECO
     - -
     - 0
     - 0
     - 0
     - -
   * - Coverage, lines and branches
     - 99.81%, 98.85%
     - 99.81%, 98.85%
     - 99.81%, 98.86%
     - 99.81%, 98.86%
     - 99.81%, 98.85%
   * - Mutants, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20

The own checks (clock, scan shift, reset state, floorplan with spares and bad
outline, gated share) pass on the compact derivative. On the base and its three
revisions every one passes but the clock check, which fails only the key macros'
leads above (skew 0.540 ns slow, insertion 2.133 ns; the derivative 0.513 and 2.002
ns). The I/O and lock revisions' own checks were run in the clean clone below, on
layouts byte-equal to these.

A clean clone of ``40ce1df`` rebuilt every level with ``make gds`` and ``make
compact`` at the development build's thread counts and ``make eco`` and ``make
keylock`` at four, and all five final DEF files equal the development build's::

  secoc_cmac              787b2d8b306ddfb89087ab81c1f15db58bfe7fca74447c613241479c69247ac9
  secoc_cmac_eco          f205b17cc135d41ad3f88d508d7b2ea2991e1f7cadb592ef7f346fd7f1d5d9a4
  secoc_cmac_base_keylock e17035b2da0ffa7abc475003c81027ed75c81b64a96a7fa271bd1d282fc9e838
  secoc_cmac_eco_keylock  790c8b528b04a0be53115ab2c02bf8ffe574b3e65890ab9bc8581a3a7de5ba1a
  secoc_cmac_compact      b253f56cf8e2c867df4edd2757a66ecb1adfe68347f8196bb783e393fe63a860

Not run on these layouts: the kit's density rules and extra DRC rules (``make
decks``), the hand-off views (``make views``) and the idle power (``make
idle-power``).

