Spare boxes for each unit
=========================

Release 1.1 took its denser spare box from the 10% to 90% quantiles of the control,
command and tag units' registers together. The tag unit lies west of the other two,
so the box held 50 of its 224 registers (review case L9). The scan stitch stage now
gives each unit a box of its own, from the same quantiles of that unit's registers
after the first placement, and puts a half-pitch lattice centred on each box. The
grid's pitch is searched as before, so the field keeps at least 1.5% of the
standard-cell area.

Both runs below start from the same synthesis (47,332 logic cells) and stop at global
placement: ``make place THREADS=4`` in an empty build folder, then ``make
check-floorplan check-floorplan-selftest``. The earlier field was built at commit
``f3260ba``, the flow of release 1.1; the unit boxes at commit ``4297316``. No
routing, sign-off or lock revision was built on the new field.

.. code-block:: text

   Spares: box control (872 985) (1761 1255) um from 518 registers
   Spares: box cmd_exec (672 966) (903 1078) um from 157 registers
   Spares: box tag_unit (538 880) (1235 1083) um from 224 registers
   Spares: pitch 270 um, 56 clusters for 52 wanted, 255.8 um2 each
   Spares: 56 clusters, 8 with flops on aclk, added at the half pitch: control 14, cmd_exec 1, tag_unit 6

   PASS spare boxes: 3 boxes, the rest 31 complete clusters in 1.853 mm2 of free rows, 16.7 per mm2
       box control (872, 985) to (1761, 1255): 15 complete clusters (14 planned for the box) in 0.114 mm2 of free rows, 131.3 per mm2
       box cmd_exec (672, 966) to (903, 1078): 2 complete clusters (1 planned for the box) in 0.026 mm2 of free rows, 76.4 per mm2
       box tag_unit (538, 880) to (1235, 1083): 16 complete clusters (6 planned for the box) in 0.139 mm2 of free rows, 115.2 per mm2

The earlier field's figures come from the same check, given the shared box as the
box of each unit. For the tag unit they equal those of release 1.1's final layout.

.. list-table::
   :header-rows: 1

   * - Figure, at global placement
     - One shared box (``f3260ba``)
     - A box for each unit
   * - Pitch, clusters
     - 250 um, 62 (18 added in the box)
     - 270 um, 56 (21 added in the boxes)
   * - Spare cells
     - 1,054, 15,861.5 um\ :sup:`2`
     - 952, 14,326.5 um\ :sup:`2`
   * - Largest gap in the rows (limit)
     - 265.9 um (353.6 um)
     - 201.0 um (381.8 um)
   * - ``control``: registers in its box, farthest from a cluster
     - 296 of 518, 402.9 um
     - 342 of 518, 115.4 um
   * - ``cmd_exec``
     - 110 of 157, 146.7 um
     - 67 of 157, 86.9 um
   * - ``tag_unit``
     - 50 of 224, 155.0 um
     - 70 of 224, 135.5 um
   * - Placed utilization
     - 0.536, 54.5% at legalization
     - 0.537, 54.5% at legalization
   * - Setup after repair, ideal clocks
     - +0.311 ns
     - +0.322 ns
   * - Buffers on ``scan_en``
     - 1,418
     - 1,748
   * - Scan chains
     - 1,086 to 1,088 on ``clk``, 473 on ``aclk``
     - 1,085 to 1,087 on ``clk``, 471 on ``aclk``

Every unit's farthest register is nearer to a cluster than before, but the boxes
hold fewer of their registers than the quantiles promise. At the first placement
each box holds about 60% of its unit's registers. The main placement is timing-driven
and the first is not, and it moves the tag and command units about 100 um west, so
their boxes hold 31% and 43% at the end. The command unit's own box is smaller than
the shared one was, so it holds fewer of that unit's registers than before.

The control unit's farthest figure depends on where the placer puts 124 registers
(``key_word_q`` and ``cmd_wdata_q``). With the earlier field they went beside the key
stack, up to 403 um from a cluster, where the macros' keep-outs leave no room for
one. In this run they stay in the logic above. The two trials below put them beside
the key stack again (387 and 390 um).

Trials, not taken:

* Quantiles of 5% and 95%, and the 10% to 90% boxes grown by 50 um: the larger boxes
  took clusters from the grid, whose pitch grew to 310 um. The tag unit's farthest
  register was 139 and 167 um from a cluster.
* A timing-driven first placement, with the main placement's routing layers: the
  boxes then held 345, 88 and 127 registers of the three units, but the placement's
  repair left about 10,000 buffers and inverters in the stitch stage's netlist, so it
  changes the scan stage as well and needs its own change.

The buffers on ``scan_en`` differ by 330 between the runs. The same flow gave 1,400
to 1,748 in the trials, so the count follows the placement and not the field.

A clock-tree stage on the same plan (``make cts``, 90 s) put every spare flop on a
leaf of the ``clk`` or ``aclk`` tree, and the floorplan check on its DEF passed, its
walk from each spare flop through the tree's buffers to the clock port included. The
lock script's clock query agreed with the plan for all 112 spare flops there and gave
no clock for the 2,078 registers behind the two clock gates.

Run times on this machine with 4 threads: 73 s for ``make place`` from an empty build
folder, synthesis included, and 18 s for the floorplan check and its selftest.
