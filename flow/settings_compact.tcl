# Compact derivative settings

# Outline
# The widest 2:1 die within the limit: 2,436.48 x 1,218.24 um (2,968,217
# um2), with a core of 2,396.16 x 1,171.80 um.
set die_area_max 2969000
# The synthesized cells and macros fill 61.3% of that core; the check holds
# the floorplan to 61% +- 1%. Repair, the clock trees, hold buffers and the
# spare field add about 0.3 mm2 in the base, which gives about 72% after
# routing.
set core_utilization 0.61
set place_utilization_max 0.72

# Macros
# North row, west to east: the two counter macros side by side, the pin
# corridor, then the key stack, whose top meets the core's top and which
# ends a halo from the core's east edge. The K1
# pair's pin channel then opens west into the corridor's rows, where a
# repeater channel beside a counter macro would have boxed it in. South
# row: the context macro next to the ingress pins, then the two staging
# macros. No I/O revision is made of the derivative, so the north row keeps
# no free zone.
set eco_zone_width 0.0
set north_row {
  {u_fresh_lo R0}
  {u_fresh_hi R0}
  corridor
  stack
}
set south_row {
  {u_ctx MX}
  {u_stage_lo MX}
  {u_stage_hi MX}
}
set corridor_span {0.5 0.75}

# Egress
# The key stack takes the north-east corner, 407.44 um deep with its halo
# 427.44 um, so the egress box and pins sit on the east edge just below it.
set egress_region_corner east
set egress_region_drop 430.0
set pin_groups {
  {left 0 300 {pt_in_data[*] pt_in_side[*]}}
  {left 340 640 {s_axis_*}}
  {right 0 300 {pt_out_data[*] pt_out_side[*]}}
  {right -710 -430 {m_axis_*}}
  {top corridor corridor {s_axil_* clk aclk rst_n aresetn scan_en test_mode scan_in[*] scan_out[*]}}
}

# Capture gates of the key stack
# The placer put the key captures' gate under the stack, and their clock
# then ran round a macro into the channel: the global routes brought those
# 128 registers about 1 ns later than the tree builder planned. The gates sit
# in their channels' west ends instead, next to the open band.
set channel_gates {
  u_key_capture_gate.u_cell u_key_lo u_key_hi
  u_sub_capture_gate.u_cell u_sub_lo u_sub_hi
}

# The tree stage found no tap for u_sub_lo within its lead: every net near
# the K1 channel is early, since the clock enters at the corridor beside it,
# and the SRAM led its captures by 0.73 ns once routed, which set a skew of
# 0.67 ns. Detailed routing may put up to six buffers behind its tap.
set sram_trims_max 6

# Spares
# The boxes come from a timing-driven first placement, as the main placement
# is, so that each box holds at least half of its unit's registers there.
set stitch_place_options {-timing_driven}
set spare_box_share_min 0.5
# With the prepared blocks' registers the tag unit's box held 49% of its
# registers, and the field at 1.5% left a row sample by the pass-through's
# east box 271.6 um from a complete cluster, over the 268.7 um that its
# pitch allows. Boxes over the 5% to 95% quantiles hold more of their units,
# and at 1.6% of the area the field's pitch allows 325.3 um there (274.4 um).
set spare_box_quantiles {0.05 0.95}
set spare_area_share 0.016

# Placement
# At a density of 0.70 the placer spread logic into the key stack's pin
# channel, whose wires then had no way out but across the macros (1,519
# tracks of global route overflow). With the prepared blocks' registers
# and their choice in front of the engines, 0.75 still crowded the engines'
# inputs (1,482 tracks, horizontal, where the assembler meets the engines);
# 0.80 gives 131 tracks and 0.85 gives 228.
set place_density 0.80

# Extraction
# The last round on the kit's cut resistances (the base's settings) matters
# most here. On the technology LEF's, the routed stage read the K1 captures
# into round 1 of both engines 0.2 ns better than the sign-off, whose long
# nets carried about twice the resistance, so repair stopped short of them
# (+0.058 ns at the sign-off). With those resistances in every round, the
# first round's buffers left 40 router markers in the crowded rows beside
# the key stack.
