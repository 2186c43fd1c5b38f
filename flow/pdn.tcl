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

# Keep the straps off the macro edges
# A TopMetal1 strap over a macro's east or west edge gets TopVia1 arrays cut
# short at the end of the SRAM grid's Metal5 straps, which the router then
# marks. The VDD and VSS straps alternate every half pitch from the core's
# west edge plus the offset: take the widest pitch up to the set one, and
# the offset, that keep every strap clear of the edges.
set block [ord::get_db_block]
set core_left [um [[$block getCoreArea] xMin]]
set macro_edges {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend macro_edges [um [$box xMin]] [um [$box xMax]]
}
set macro_edges [lsort -real -unique $macro_edges]

proc edge_clearance {pitch offset} {
  global macro_edges core_left strap_width_vertical
  set period [expr {$pitch / 2}]
  set clearance $period
  foreach edge $macro_edges {
    set distance [expr {fmod($edge - $core_left - $offset, $period)}]
    if {$distance < 0} { set distance [expr {$distance + $period}] }
    set distance [expr {min($distance, $period - $distance) - $strap_width_vertical / 2}]
    set clearance [expr {min($clearance, $distance)}]
  }
  return $clearance
}

set strap_offset {}
for {set pitch $strap_pitch_vertical} {$pitch >= 0.8 * $strap_pitch_vertical} {set pitch [expr {$pitch - 1.0}]} {
  set best_clearance -1.0
  for {set step 0} {$step < 2 * $pitch} {incr step} {
    set offset [expr {$step * 0.25}]
    set clearance [edge_clearance $pitch $offset]
    if {$clearance > $best_clearance + 1e-6} {
      set best_offset $offset
      set best_clearance $clearance
    }
  }
  if {$best_clearance >= $strap_edge_clearance} {
    set strap_pitch $pitch
    set strap_offset $best_offset
    break
  }
}
if {$strap_offset eq ""} {
  error [format "no strap pitch and offset keep %.1f um off the macro edges" $strap_edge_clearance]
}
puts [format "TopMetal1 strap pitch %.2f um, offset %.2f um, %.2f um clear of %d macro edges" \
  $strap_pitch $strap_offset $best_clearance [llength $macro_edges]]

# Core grid
# Metal1 rails join the TopMetal1 straps directly, and those straps are the
# block's supply pins. TopMetal2 stays free.
define_pdn_grid -name core -voltage_domains CORE -pins $strap_layer_vertical
add_pdn_ring -grid core -layers [list $strap_layer_horizontal $strap_layer_vertical] \
  -widths $ring_width -spacings $ring_spacing -core_offsets $ring_offset
add_pdn_stripe -grid core -layer Metal1 -width $rail_width -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer $strap_layer_vertical -width $strap_width_vertical \
  -pitch $strap_pitch -offset $strap_offset -extend_to_core_ring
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

# Check the straps against the macro edges
set strap_layer [[ord::get_db_tech] findLayer $strap_layer_vertical]
set crossings 0
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getTechLayer] ne $strap_layer} continue
      if {[$box getDY] <= [$box getDX]} continue
      set x1 [um [$box xMin]]
      set x2 [um [$box xMax]]
      foreach edge $macro_edges {
        if {$edge > $x1 - $strap_edge_clearance && $edge < $x2 + $strap_edge_clearance} {
          puts [format "Strap of %s at x = %.2f to %.2f um near macro edge %.2f" [$net getName] $x1 $x2 $edge]
          incr crossings
        }
      }
    }
  }
}
if {$crossings} { error "$crossings TopMetal1 straps near macro edges" }

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning -error_file $build/$stage/$net.errors
}

write_stage $stage
