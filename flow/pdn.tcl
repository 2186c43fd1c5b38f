# Power grid of secoc_cmac

source flow/common.tcl
set stage pdn
read_stage scan_swap

# Join the supply pins
# The SRAMs' periphery and array supplies both go to VDD.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Metal1 rails join the TopMetal1 straps directly, and those straps are the
# block's supply pins. TopMetal2 stays free.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_ring -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical] \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
  -pitch $strap_pitch_vertical -offset [expr {$strap_pitch_vertical / 2}] -extend_to_core_ring
add_pdn_connect -grid core -layers [list Metal1 $strap_layer_vertical]
add_pdn_connect -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical]

# SRAM grid
# The SRAMs' supply pins run upright on Metal4, the periphery supply low in
# the macro and the array supply above it. Metal5 straps at this pitch cross
# both parts of every macro and cover a quarter of Metal5 over it.
define_pdn_grid -name sram -macro -cells [join $macro_masters |] -grid_over_boundary
add_pdn_stripe -grid sram -layer $strap_layer_horizontal -width $strap_width_horizontal \
  -pitch $strap_pitch_horizontal -spacing $strap_spacing_horizontal -offset 2.0
add_pdn_connect -grid sram -layers [list Metal4 $strap_layer_horizontal]
add_pdn_connect -grid sram -layers [list $strap_layer_horizontal $strap_layer_vertical]

pdngen

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/$stage/$net.errors
}

write_stage $stage
