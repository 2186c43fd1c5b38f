# Idle power of a routed layout

source flow/settings.tcl
set layout $::env(POWER_LAYOUT)
set parasitics $::env(POWER_PARASITICS)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set report $::env(POWER_REPORT)

file delete $report
foreach file [list $layout $parasitics $activity] {
  if {![file isfile $file] || [file size $file] == 0} { error "idle power: missing $file" }
}

# Typical corner views
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach master $macro_masters {
  read_liberty $kit/libs.ref/sg13g2_sram/lib/${master}_typ_1p20V_25C.lib
}

# Routed layout, as the sign-off reads it for the workload's power
# OpenROAD reads the DEF, since it cannot read the router's database. Its
# report gives a flop's clock pin the energy of the matching conditional
# group and of the unconditional one, about twice what the router's report
# gives; it is used here so that idle and workload figures compare.
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
read_def $layout

# Functional constraints and extracted parasitics on the built trees
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $parasitics

# Activity of the simulation
read_vcd -scope $scope $activity

# Share of pins that the VCD annotates
# Pins on running clock trees take their activity from the clocks, whatever
# the dump holds, so they are left out of the share; those behind a stopped
# clock gate take the dump's.
set origins {}
foreach pin [get_pins *] {
  dict incr origins [lindex [get_property $pin activity] 2]
}
foreach origin {vcd clock} {
  if {![dict exists $origins $origin]} { dict set origins $origin 0 }
}
set clock_pins [dict get $origins clock]
set pin_count [expr {[tcl::mathop::+ {*}[dict values $origins]] - $clock_pins}]
if {$pin_count <= 0} { error "idle power: no pins outside the clock trees" }
set share [expr {double([dict get $origins vcd]) / $pin_count}]
set coverage [format "%d of %d pins annotated from the VCD (%.1f%%), %d on running clock trees" \
  [dict get $origins vcd] $pin_count [expr {100.0 * $share}] $clock_pins]
puts "Activity: $coverage"
puts "Pins by the source of their activity: $origins"

# Stop on a dump that misses most of the design, such as one of another scope
set min_share 0.95
if {$share < $min_share} {
  error [format "idle power: the VCD annotates %.1f%% of pins, under %.0f%%; it must name the pins of every cell under the scope %s" \
    [expr {100.0 * $share}] [expr {100.0 * $min_share}] $scope]
}

# Report power
sta::with_output_to_variable table { report_power -digits 4 }
set groups {Sequential Combinational Clock Macro Total}
set power {}
foreach line [split $table \n] {
  if {[regexp {^(\S+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)\s+([-0-9.e+]+)} $line -> group internal switching leakage total]
      && $group in $groups} {
    dict set power $group [list $internal $switching $leakage $total]
  }
}
foreach group $groups {
  if {![dict exists $power $group]} { error "idle power: no $group row in the power report" }
}

# Write the report and its summary line, in mW
proc milliwatts {watts} { format %.3f [expr {1000.0 * $watts}] }
lassign [dict get $power Total] internal switching leakage total
set summary "idle_power_mw [milliwatts $total] internal [milliwatts $internal] switching [milliwatts $switching]\
  leakage [milliwatts $leakage]"
foreach group {Sequential Combinational Clock Macro} {
  append summary " [string tolower $group] [milliwatts [lindex [dict get $power $group] 3]]"
}
set channel [open $report w]
puts $channel "# Idle power at the typical corner"
puts $channel "# layout $layout"
puts $channel "# parasitics $parasitics"
puts $channel "# activity $activity, scope $scope"
puts $channel "# $coverage"
puts $channel $table
puts $channel $summary
close $channel
puts $table
puts $summary
puts "Wrote $report"
