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

# Extract with the corner's own rules
# The kit gives extraction rules at minimum, nominal and maximum RC: the
# slow view takes the maximum, the fast view the minimum.
set rc_rules [dict get {slow max typ nom fast min} $corner]
extract_parasitics -ext_model_file $kit/libs.tech/librelane/openrcx/ihp-sg13g2.$rc_rules.magic.rules
write_spef $views/${design}_$corner.spef
read_spef $views/${design}_$corner.spef

# Write the timing view
write_timing_model -library_name ${design}_$corner $views/${design}_$corner.lib

# Write the abstract from the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
}
