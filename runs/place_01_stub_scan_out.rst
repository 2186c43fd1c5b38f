Placement run 1: scan output on the tie net
===========================================

This run placed a stand-in for the block (about 9,300 cells, 2,539 flops, the
nine SRAM wrappers and the two-stage pass-through, with a small keyed round in
place of the engines). It was the first to go through scan stitch and
timing-driven global placement.

Result
------

The slow-corner setup report after global placement read::

  Startpoint: axil_rdata[6]$_DFFE_PP_ (rising edge-triggered flip-flop clocked by aclk)
  Endpoint: u_stage_lo.u_macro (rising edge-triggered flip-flop clocked by clk)
    1406    6.510   18.520    7.562    8.060 ^ scan_out_buffer_7/X (sg13g2_buf_2)
                   43.380   14.586   22.646 ^ u_stage_lo.u_macro/B_WEN (RM_IHPSG13_2P_512x32_c2_bm_bist)
                                   -55.193   slack (VIOLATED)

Cause
-----

The RTL ties ``scan_out`` low, and synthesis drives every constant-low pin of
the design from one tie cell, with buffers in front of the ports. The
floorplan stage removes the synthesis buffers, after which ``scan_out[7]``
shared its net with 1,406 constant-low pins, among them the SRAMs' write
enables. The stitch step cut the tie cell off that net and hung the chain's
output buffer on it, so the last flop of chain 7 drove all those pins.

Fix
---

The stitch step now checks whether a scan output port shares its net with
any cell input or another port. If it does, the port alone moves to a new
net, and the tie cell keeps the constant pins. ``scripts/check_floorplan.py``
traces each chain from ``scan_in[i]`` to ``scan_out[i]``, so a chain that
reaches a constant net is reported as a broken chain.

.. list-table::
   :header-rows: 1

   * - Run
     - Worst setup slack
     - Total negative slack
   * - before the fix
     - -55.193 ns
     - -5473.441 ns
   * - after the fix
     - +0.233 ns
     - 0.000 ns

The same run also showed ``DPL-9536`` (rows left touching the macros, which
the legalizer treats as part of a movable macro). The floorplan now cuts the
rows one row height and one site away from each macro, and the warning has
not come back. Nothing else was checked in this run: the flow checks and the
floorplan check did not exist yet.
