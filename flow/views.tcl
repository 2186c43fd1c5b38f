# Hand-off views of secoc_cmac

source flow/common.tcl
set corner $::env(VIEW_CORNER)
set views $build/views
file mkdir $views

# Read the final layout at one corner
# Each corner gets a session of its own: with several corners loaded, the
# fast view was seen to take the slow corner's clock-to-output delays.
proc corner_view {lib corner} {
  switch $corner {
    slow { return $lib }
    typ { set name typ_1p20V_25C }
    fast { set name [expr {[string match *sg13g2_sram* $lib] ? "fast_1p32V_m55C" : "fast_1p32V_m40C"}] }
    default { error "no corner $corner" }
  }
  string map [list slow_1p08V_125C $name] $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty [corner_view $lib $corner] }
read_db $build/final/$design.odb
read_sdc constraints/secoc_cmac_views.sdc
set_propagated_clock [all_clocks]

# Read the sign-off's parasitics of this corner
# The sign-off extracts the final layout once for each corner, with the RC
# of that corner, and the views hand those parasitics on unchanged.
set parasitics $::env(VIEW_PARASITICS)
set spef_name [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner].spef
if {![file exists $parasitics/$spef_name]} { error "no sign-off parasitics $parasitics/$spef_name: run make signoff first" }
file copy -force $parasitics/$spef_name $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Write the timing view
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the abstract from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
