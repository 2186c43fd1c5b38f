Key-store lock in metal on both revisions
=========================================

``make keylock`` made the two lock revisions from the final databases of the base
and the I/O revision with the spare field (``eco/keylock/keylock.tcl``). The
patched RTL was synthesized by the base's script into
``build/secoc_cmac_keylock/synth``, which is the lock revisions' ``files.synth``.
The changed registers' cones (``eco/keylock/cones.sv``) were synthesized onto the
spare types alone: 10 inverters, 14 NAND2, 15 NOR2, 3 AOI21 and 2 OAI21.

The script bound the cones' ports to register pins of the layout, took two spare
flops on ``aclk`` for the new registers, placed each gate on the nearest free spare
of its type, and rewired. The one load of ``w_strb_q[0]`` outside its hold path and
scan link was the strobe check's NAND4:

.. code-block:: text

   Register key_lock_q: spare_c053_flop_1 on aclk
   Register key_refused_q: spare_c053_flop_0 on aclk
   Register key_lock_q: reset from net9613, now 7 loads
   Register key_refused_q: reset from net9590, now 7 loads
   Load _055566_/A (sg13g2_nand4_1) now on keylock_strobe_checked
   Rewired 44 spare gates and 2 spare flops; 99 nets to route
   placement faults             0
   antenna violations           0
   router markers               0
   signal nets without wires    0

The spares came from clusters c019, c023 and c050 to c055, all in the denser box
over the control logic. Both revisions took the same spares and routed the same 99
nets: the tie nets that the used spares left, the new nets, the old D nets of
``rdata_q[2]`` and ``rdata_q[3]``, ``w_strb_q[0]``'s net, two nets of the control
reset tree and the register outputs that the cones read. Three tie nets of cluster
c053 were left with a driver and no load.

A first build hung both new registers on the reset net of ``bvalid_q``, which had
its eight loads already, and the sign-off's ``electrical`` check failed it on
fanout (9, at most 8). The script now takes, for each new register, the nearest net
of that register's reset tree with a load to spare.

Slack of the changed paths
--------------------------

From the script's own timing: the start revision's SPEF before, the extracted
change after; setup at the slow corner, hold at the fast one. Both revisions gave the
same figures.

.. list-table::
   :header-rows: 1

   * - Paths
     - Setup before
     - Setup after
     - Hold before
     - Hold after
   * - into STATUS bits 2 and 3
     - +4.195
     - +3.685
     - +0.318
     - +0.415
   * - through ``w_strb_q[0]``
     - +8.875
     - +7.452
     - +0.176
     - +0.281
   * - into the new registers
     - (tied)
     - +11.164
     - (tied)
     - +0.352
   * - from the new registers
     - +14.978
     - +7.151
     - +0.174
     - +0.242

The sign-off's figures for both lock revisions, with the frozen check's cell counts,
are in ``runs/signoff_07_release_1_1.rst``.

Not checked here
----------------

The script's timing reads the flow's extraction rules, as the detailed-route stage
does. It does not prove the change: the sign-off's ``equiv`` and ``rtl`` checks do,
against the resynthesized netlist and the patched RTL.
