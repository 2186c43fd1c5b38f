Placement run 2: first flow checks on the stand-in
==================================================

This run placed a larger stand-in for the block: the real ``cmac_engine``,
``aes_sbox``, ``control`` and ``pass_through`` modules inside a stub top, about
22,400 cells and 4,278 flops after synthesis. It was the first run of the flow
checks (``flow/checks.tcl``) and of ``scripts/check_floorplan.py``.

Findings
--------

The flow checks found 1,232 unconstrained endpoints in both modes, all of
them SRAM pins that the wrappers tie off (``A_BIST_*``, ``B_BIST_*``,
``A_DLY``, ``B_DLY``, ``A_BM``, ``B_BM``). OpenSTA's own ``check_setup`` in
``openroad`` lists the same pins, so the sign-off's check that ``check_setup``
is clean would have failed on them too. They also found the chain output
buffer of chain 7 without supply connections, because it was added after the
supplies were joined.

The floorplan check found 217 cells in the macros' halos, for example::

  _18668_ (sg13g2_nor2b_1) lies in the halo of u_fresh_lo.u_macro

They all sat in the corners of the halo: the floorplan built its halo strips
along the four edges of each macro, which leaves the corner squares open.

Fixes
-----

* The shared constraints state the levels of the tied SRAM pins with
  ``set_case_analysis``, so that they count as constants.
* The stitch and placement stages join the supplies again after they add
  cells.
* The side strips of each halo now run one halo width past the macro's
  corners.

.. list-table::
   :header-rows: 1

   * - Check
     - Before
     - After
   * - unconstrained endpoints (func and shift)
     - 1,232
     - 0
   * - unconnected supply pins
     - 2
     - 0
   * - cells in macro halos
     - 217
     - 0
   * - worst setup slack after global placement
     - +0.077 ns
     - -0.082 ns

The slack moved by 0.16 ns with the new halos. Its cause was not studied and
no other placement seed was tried, since the stand-in's top logic is not the
design's.
