Placement run 5: equivalence of the placed netlist
==================================================

``make equivalence`` proves the netlist that the placement stage writes, with its
scan flops, stitched chains and repair buffers, equal to the RTL of
``design.json``. ``scan_en`` is held at 0, and the scan outputs are taken off
the reference and off a copy of the netlist. This record covers the runs that
set up the job.

First runs
----------

The first job named no reset and let every x of the reference stand as a
free value. On the RTL of placement run 3 it ended after 14 minutes with::

  Verdict: INCONCLUSIVE (exit 2): no-proof no relation between the registers was found;
  name the reset, if there is one
  diagnosis: no trace: ... 5931 registers of the golden stayed unknown

The reference's findings list 17 values that the RTL leaves open, all of them
reads past the end of six-entry arrays (for example ``u_egress.head_ml`` and
``u_tag_unit.head_error``); synthesis warns of each as SV-276. A netlist can
only match such a value if the checker takes the reference's x as a value
that may be anything.

Fixes
-----

* The job names both resets (``rst_n`` and ``aresetn`` low for 8 cycles).
* The reference script reads its own findings and sets ``golden_x`` to
  ``dont_care`` when they list an open value, else to ``free``. The verdict
  line states which was used.
* The placement stage repairs setup with ``repair_timing -skip_pin_swap``, so
  that sizing and buffering change the netlist but no cone of logic is built
  anew.

.. list-table::
   :header-rows: 1

   * - Job and netlist
     - Verdict
     - Time
   * - no reset, x free; netlist of run 3
     - INCONCLUSIVE (exit 2)
     - 14 min
   * - resets, x free; same netlist
     - no answer, stopped
     - over 20 min
   * - resets, x as don't care; same netlist
     - EQUIVALENT (exit 0)
     - 17 s
   * - resets, x as don't care; netlist after setup repair that rebuilds logic
     - no answer, stopped
     - over 12 min
   * - resets, x as don't care; netlist after setup repair by sizing and buffering
     - EQUIVALENT (exit 0)
     - 18 s

What the proof leaves out
-------------------------

The verdict holds with ``scan_en`` at 0, from a reset, with registers paired
by behaviour rather than by name, with the reference's open values free, and
without the check for glitches on clocks and resets (``control_rule: off``,
needed with two clocks). The scan path is not part of this proof. The
floorplan check traces every chain from its input port to its output port,
and the scan shift simulation of the final netlist was not run here. The open
values are a weakness of the RTL and are listed for its owners.
