Spare field in the base
=======================

The base gained a field of spare cells for release 1.1 (``flow/scan_stitch.tcl``,
settings under *Spare cells* in ``flow/settings.tcl``). Each cluster holds two scan
flops, two inverters, two NAND2, two NOR2, an AOI21, an OAI21, a MUX2, an XOR2, a
buffer and four tie cells (255.8 um2). The field is planned after the first global
placement, placed legally and locked, and the flops join the trees and the scan
chains. The base was rebuilt from synthesis several times while the field's rules
settled; each rebuild was judged at global route and then on the extracted wires of
the detailed-route stage.

First field
-----------

The first plan took 56 clusters at a 270 um pitch. One cluster sat at the west mouth
of the pass-through's second register box, where the 272 wires enter it, and global
route found its tightest spot there (142% of what detailed routing can fill). A
margin of 60 um round the register boxes moved three clusters away. That layout
routed clean at +0.334 ns, but the project's clock check failed it:

.. code-block:: text

   FAIL slow func  u_key_hi.u_macro/A_CLK lead on 64 captures   -0.037 ns (limit >=0.0)
   FAIL slow func  u_key_lo.u_macro/A_CLK lead on 64 captures   -0.008 ns (limit >=0.0)
   FAIL fast func  u_key_hi.u_macro/A_CLK lead on 64 captures   -0.059 ns (limit >=0.0)
   FAIL fast func  u_key_lo.u_macro/A_CLK lead on 64 captures   -0.046 ns (limit >=0.0)

Three clusters stood in the key stack's shared pin channels, among the SRAMs' pins
and their clock wires. The key SRAMs' clocks routed up to 0.08 ns later than the
global routes foretold, where in release 1.0 they routed earlier.

Fixes
-----

* Clusters keep 25 um beyond each macro's halo, which keeps them out of the pin
  channels. The field became 62 clusters at a 250 um pitch.
* The global-route stage moves only an SRAM that leads its captures by too little. A
  retap of one that led by too much (``u_sub_lo``, 0.217 ns) had left it 0.020 ns
  behind. Its search for an earlier net reaches 1,000 um and 40 nets, because the key
  stack's nearer nets all came too late.
* The detailed-route stage gives a tap a stronger buffer where its SRAM barely
  leads, and delays an SRAM that leads by more than 0.20 ns (it was 0.25 ns): with the
  field, an SRAM leading by 0.244 ns was the earliest pin of a skew over the limit.
* One key capture register in a pin channel hung on a leaf above the stack, with
  1.6 mm of clock wire and 255 ps of clock slew at the typical corner, against the
  sign-off's 150 ps (``clocks`` failed on it). Three repairs in the detailed-route
  stage fell short: a leaf buffer of its own made it the latest sink by 0.16 ns (skew
  0.759 ns); hanging that buffer on the net one level up slowed the neighbouring
  leaves by 0.5 ns (setup -0.151 ns); moving the register to its leaf left 370 fF on
  the SRAM output that it captures (64 fF allowed). The cause was the tree's
  clustering, so the tree builder now keeps a leaf's registers within 100 um
  (``leaf_diameter``). The tree's own skew estimate fell from 197 to 137 ps, its
  largest register slew from 184 to 122 ps, and global route overflow from 104 to 53
  tracks. The detailed-route stage keeps a guard that moves a register clock pin over
  0.20 ns of slew to a nearer leaf; on this layout it found none.
* A repair buffer on 3.7 mm of detoured wire used 96% of its load limit in the flow
  and 107% at the sign-off's slow corner, which adds 12% to the capacitance. The
  detailed-route stage now repeats a round while any net uses over 85% of its load
  or slew limit. The second round cleared it, and fast hold fell from +0.133 to
  +0.005 ns in the flow (+0.010 ns at sign-off).

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup, detailed route
     - Least SRAM lead, slow / fast
     - Clock skew, slow
     - Result
   * - First field, 56 clusters
     - +0.334 ns
     - -0.037 / -0.059 ns
     - 0.550 ns
     - clock check fails on the key SRAMs
   * - 62 clusters, tap search
     - +0.230 ns
     - +0.090 / +0.046 ns
     - 0.512 ns
     - sign-off ``clocks`` fails: 255 ps of clock slew at typical
   * - Leaf span 100 um, load rule
     - +0.276 ns
     - +0.089 / +0.036 ns
     - 0.579 ns
     - SIGNOFF PASS (``runs/signoff_07_release_1_1.rst``)

The first three columns are the flow's own (stage logs and ``make clock-check``).
The skew has 21 ps left: its earliest pin is ``u_key_lo``'s clock, which leads its
captures by 0.263 ns, and the stage's delay buffer behind its tap was refused
because it left less than 0.03 ns of lead at the fast corner.
