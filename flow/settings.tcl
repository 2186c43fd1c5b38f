# Flow settings for secoc_cmac

set design secoc_cmac
set build $::env(FLOW_BUILD)
# The synthesized netlist's folder: the build's own, or one that a
# derivative shares with the base
set synth_dir [expr {[info exists ::env(FLOW_SYNTH)] && $::env(FLOW_SYNTH) ne "" ? $::env(FLOW_SYNTH) : "$build/synth"}]
set kit $::env(PDK_ROOT)/ihp-sg13g2
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set constraints constraints/secoc_cmac_func.sdc

# Views
# The layout uses the platform's technology and cell LEFs, and a macro's LEF
# from the platform where it has one, because the sign-off reads the same
# files: the kit's own technology LEF names the TopMetal1 via rule otherwise,
# and a DEF written with it does not read back against the platform's.
set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef
set macro_masters {
  RM_IHPSG13_1P_512x32_c2_bm_bist
  RM_IHPSG13_2P_512x32_c2_bm_bist
  RM_IHPSG13_1P_64x64_c2_bm_bist
}
set macro_lefs [lmap master $macro_masters {
  expr {[file exists $platform/lef/$master.lef] ? "$platform/lef/$master.lef" : "$kit/libs.ref/sg13g2_sram/lef/$master.lef"}
}]
set slow_libs [concat $kit/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  [lmap master $macro_masters { string cat $kit/libs.ref/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib }]]

# Timing
# The layout times with the test controls free, so that shift paths are
# timed too and scan_en gets a buffer tree. Its functional budget (2 ns of
# 8 ns) is tighter than its shift budget (10 ns of 40 ns), and its hold does
# not depend on the period, so this repairs scan_en for shift mode, where
# the sign-off times it as data. The functional mode holds both controls
# low, and the shift mode holds test_mode high.
set free_test_ports {scan_en test_mode}

# Cells kept out of repair: latches, three-state and set-reset cells have
# no use here. The delay cells (sg13g2_dlygate*) stay allowed for hold repair.
set dont_use_cells {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2 sg13g2_sdfrbp_2 sg13g2_sdfbbp_1 sg13g2_ebufn_* sg13g2_einvn_*
  sg13g2_dlhq_* sg13g2_dlhr_* sg13g2_dlhrq_* sg13g2_dllr_* sg13g2_dllrq_*}

# Floorplan: outline
# Utilization counts standard cells and macros over the core, from the
# synthesized netlist; scan flops and repair buffers may take it to the
# placed limit.
set site CoreSite
set row_height 3.78
set core_utilization 0.50
set place_utilization_max 0.62
set die_aspect 0.5
set die_margin 20.0
# A derivative may fix its outline by a die limit instead, in um2; empty
# here, where utilization sets it.
set die_area_max ""
set track_pitch_x 0.48
set track_pitch_y 0.42
set signal_layers {Metal1 Metal2 Metal3 Metal4 Metal5}

# Floorplan: macros, west to east in each row
# Each entry: wrapper instance and orientation. The key stack is built
# upward from the south edge in pairs that face a shared pin channel.
set macro_halo 20.0
set macro_row_margin 4.32
set channel_width 30.0
set pin_channel_width 60.0
set corridor_width 150.0
# Share of the core's width within which the corridor's centre lies
set corridor_span {0.25 0.5}
set eco_zone_width 500.0
set north_row {
  {u_ctx R0}
  {u_fresh_lo R0}
  corridor
  {u_fresh_hi R0}
}
set south_row {
  {u_stage_lo MX}
  {u_stage_hi MX}
  stack
}
set key_stack {
  {u_key_lo MX}
  {u_key_hi R0}
  {u_sub_lo MX}
  {u_sub_hi R0}
}
set macro_cell u_macro

# Floorplan: groups
# Width and height of the boxes that hold the pass-through stages and the
# egress output register.
set pass_region {200.0 300.0}
set egress_region {200.0 200.0}
# The egress box's corner of the core, and how far its top lies below the
# core's top
set egress_region_corner northeast
set egress_region_drop 0.0
set pass_stage1_pattern u_pass_through.stage1*
set pass_stage2_pattern u_pass_through.stage2*
set egress_ports {m_axis_tdata m_axis_tkeep m_axis_tlast m_axis_tuser m_axis_tvalid}
# Clock gates held in a box at the west end of a pin channel, each with the
# lower and upper macro of the channel, and the box's width. Placed freely,
# the key capture gate sat above the key stack, and its 128 registers in the
# channel below two macros were clocked 0.6 ns after the median, late into
# round 1 of both engines.
set channel_gates {
  u_key_capture_gate.u_cell u_key_lo u_key_hi
  u_sub_capture_gate.u_cell u_sub_lo u_sub_hi
}
set channel_gate_width 40.0

# Floorplan: pins
# Each entry: edge, start and end in um along the edge from the core's
# lower left corner (negative from its upper or right end), port patterns.
set pin_layer_horizontal {Metal3}
set pin_layer_vertical {Metal2 Metal4}
set pin_groups {
  {left 0 300 {pt_in_data[*] pt_in_side[*]}}
  {left 340 640 {s_axis_*}}
  {right 0 300 {pt_out_data[*] pt_out_side[*]}}
  {right -300 -20 {m_axis_*}}
  {top corridor corridor {s_axil_* clk aclk rst_n aresetn scan_en test_mode scan_in[*] scan_out[*]}}
}

# Power grid
set rail_width 0.44
set strap_layer_vertical TopMetal1
set strap_width_vertical 4.0
set strap_pitch_vertical 50.0
set strap_edge_clearance 1.0
set strap_layer_horizontal Metal5
set strap_width_horizontal 2.0
set strap_pitch_horizontal 16.0
set strap_spacing_horizontal 6.0
set strap_share_max 0.30
set ring_width 5.0
set ring_spacing 2.0
set ring_offset 4.0

# Scan
set scan_chains_clk 7
set scan_chains_aclk 1
set scan_band 60.0
set scan_flop_map {
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
  sg13g2_dfrbp_1 sg13g2_sdfrbp_1
}
set scan_out_buffer sg13g2_buf_2

# The sign-off's crossing check fails a chain that ends on a synchronizer's
# first stage, so no chain ends on a flop of these names.
set synchronizer_patterns {*reset_sync.stage* *sync*}

# Spare cells
# Clusters of spare gates and scan flops on a regular grid over the
# standard-cell area, at half the pitch over the control, command and tag
# logic, where late changes land. The pitch is chosen so that the field
# takes about this share of the standard-cell area. Each entry: kind,
# master, count. Row 0 of a cluster holds the flops, row 1 the rest.
set spare_area_share 0.015
set spare_prefix spare_

# Denser boxes: name and register pattern of each unit
set spare_boxes {
  control  u_control.*
  cmd_exec u_cmd_exec.*
  tag_unit u_tag_unit.*
}
# Each box spans these quantiles of its own unit's registers on each axis.
# The tails are registers that the placer pulls toward far ports and
# macros, such as the control unit's AXI4-Lite registers in the pin
# corridor; taking them in would stretch a box over macros and spend the
# field's clusters where few registers sit.
set spare_box_quantiles {0.1 0.9}
# Least share of a unit's registers that its box must hold at the check;
# empty where the plan sets none
set spare_box_share_min ""
set spare_flops {
  {flop sg13g2_sdfrbpq_1 2}
}
set spare_gates {
  {tielo sg13g2_tielo 3}
  {tiehi sg13g2_tiehi 1}
  {inv sg13g2_inv_1 2}
  {nand2 sg13g2_nand2_1 2}
  {nor2 sg13g2_nor2_1 2}
  {aoi21 sg13g2_a21oi_1 1}
  {oai21 sg13g2_o21ai_1 1}
  {mux2 sg13g2_mux2_1 1}
  {xor2 sg13g2_xor2_1 1}
  {buf sg13g2_buf_2 1}
}
# A tie cell drives at most this many inputs, the library's fanout limit.
set spare_tie_fanout 8
# A flop takes aclk where most flops within this distance are on aclk.
set spare_clock_radius 60.0
set spare_radius 30.0
# The pass-through and egress buses fan into their register boxes, so
# clusters keep this far from the boxes. They also keep this far beyond a
# macro's halo, which keeps them out of the key stack's pin channels: a
# cluster there detoured the SRAMs' clock and data wires, and the key
# SRAMs' clocks routed up to 0.08 ns later than the global routes foretold,
# behind their capture registers.
set spare_region_margin 60.0
set spare_macro_margin 25.0

# Clock trees
# Largest span of the registers on one leaf, in um
set leaf_diameter 100.0
# Most buffers that detailed routing puts behind an SRAM's clock tap to
# bring its lead on its captures down
set sram_trims_max 2

# Placement
# Options of the scan stitch stage's first placement, from which the spare
# boxes are taken
set stitch_place_options {}
# The placer reads the global router's capacity, with the cut that the
# router will use on each layer.
set place_density 0.60
set layer_adjustment 0.30

# The library allows slews up to 2.5 ns, which leaves long wires
# unbuffered: repair keeps slews and loads to a share of the limits.
set repair_slew_margin 60
set repair_cap_margin 20

# Extraction
# Resistance in ohms of each cut layer for the extraction of the routed
# wires, where it differs from the technology LEF's; empty keeps the LEF's.
set extraction_cut_ohms {}
# The same for a last round of detailed routing that repairs loads and
# sizes cells; empty runs no such round. These are the kit's cut
# resistances, which the sign-off's extraction takes: on the technology
# LEF's, a repair buffer of the base of d3b8772 that drove 3.8 mm of
# detoured wire read 1.57 ns of slew here and 2.85 ns at the sign-off,
# against a limit of 2.51 ns.
set sizing_cut_ohms {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2}

# Settings of a derivative, over these
if {[info exists ::env(FLOW_SETTINGS)] && $::env(FLOW_SETTINGS) ne ""} {
  source $::env(FLOW_SETTINGS)
}
