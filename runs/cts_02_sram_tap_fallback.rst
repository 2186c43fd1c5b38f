Clock tree run 2: early SRAM taps and a smaller lead
====================================================

Sign-off run 2 left the project's clock check failing on two counts (see its
record): the skew over register and SRAM clock pins was 0.665 ns at the slow
corner against 0.6 ns, from ``u_fresh_hi``'s clock at 1.174 ns to
``key_capture[21]`` at 1.839 ns, and ``u_key_lo``'s clock arrived 0.251 ns
after its capture registers. The clock tree stage had found no tap within
its window for ``u_key_lo`` and took the one that missed it least, which was
late; every SRAM could lead its captures by up to 0.30 ns.

Changes
-------

Where no tap fits, the stage now takes the tap that is early at both corners
and exceeds the lead by least, before any late tap: an early SRAM clock costs
hold buffers, a late one breaks the read path. The lead is cut to 0.20 ns,
because the skew limit counts SRAM clock pins and the registers alone spread
about 0.4 ns.

Result
------

The stage's own estimate after its repair, on the layout of
``build/rerun3`` (ns)::

  u_key_hi.u_macro   slow SRAM 1.462  earliest capture 1.599  lead  0.137
  u_key_hi.u_macro   fast SRAM 0.761  earliest capture 0.754  lead -0.007
  u_key_lo.u_macro   slow SRAM 1.464  earliest capture 1.599  lead  0.135
  u_key_lo.u_macro   fast SRAM 0.762  earliest capture 0.754  lead -0.008
  u_stage_lo.u_macro slow SRAM 1.373  earliest capture 1.576  lead  0.203

  Latency 1545.9 - 1708.5 ps, skew 162.6 ps (the tree builder's, registers)
  after repair: slow setup +0.232, hold +0.217; fast setup +1.846, hold +0.100

Both key macros still end a few picoseconds late at the fast corner in this
estimate, after hold repair. Global routing overflowed by 96 tracks (limit
600). Detailed routing worked on one net (``net13546``) with one violation
left for about 14 minutes and then reached 0. On the routed layout the SRAM
clocks all arrive no later than their captures, and the skew reads 0.715 ns
(sign-off run 3 record).

In every layout so far the latest register clocks are the key capture
registers beside the key stack's pin channels (1.84 to 2.04 ns after routing),
which the estimates before routing do not show. A tree that balances those
registers against the rest, rather than a later SRAM tap alone, is the next
step for the skew.
