# scan_en timing in shift mode

source flow/settings.tcl
set corner $::env(SCAN_CORNER)
set report $::env(SCAN_REPORT)

# Read the layout at one corner
proc corner_view {lib corner} {
  if {$corner eq "slow"} { return $lib }
  set name [expr {[string match *sg13g2_sram* $lib] ? "fast_1p32V_m55C" : "fast_1p32V_m40C"}]
  string map [list slow_1p08V_125C $name] $lib
}
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner $corner [corner_view $lib $corner] }
read_def $::env(SCAN_DEF)
read_spef $::env(SCAN_SPEF)

# Time shift mode on the built trees
set ::clock_tree_built 1
read_sdc constraints/secoc_cmac_shift.sdc
set_propagated_clock [all_clocks]

# Group the loads of scan_en
set loads [dict create \
  scan_flops [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdf*"] -filter "lib_pin_name == SCE"] \
  clock_gates [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == SCE"] \
  sram_enables [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*"] -filter "lib_pin_name =~ *_MEN"]]

# Report the worst setup and hold path into each group
# Each line gives the slack, the time at the scan_en pin that the path was
# timed with (from the clock edge at the clock port), and the latest (setup)
# or earliest (hold) time at the pin that still meets the check.
set paths [file rootname $report].paths
file delete $paths
set channel [open $report w]
puts $channel "# corner $corner mode shift"
puts $channel "# group\tcheck\tslack\tpin\tbound\tstart\tend\tclock"
set missing 0
set earliest -Inf
set latest Inf
dict for {group pins} $loads {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_ports scan_en] -to $pins -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts "scan_en: no $check path into the $group"
      incr missing
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set pin_time {}
    foreach point [get_property $end points] {
      if {[get_full_name [get_property $point pin]] eq "scan_en"} { set pin_time [get_property $point arrival] }
    }
    if {$pin_time eq ""} { error "the $check path into the $group does not pass the scan_en pin" }
    if {$check eq "setup"} {
      set bound [expr {$pin_time + $slack}]
      set latest [expr {min($latest, $bound)}]
    } else {
      set bound [expr {$pin_time - $slack}]
      set earliest [expr {max($earliest, $bound)}]
    }
    set line [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%s\t%s\t%s" $group $check $slack $pin_time $bound \
      [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] \
      [get_name [get_property $end endpoint_clock]]]
    puts $line
    puts $channel $line
    report_checks -from [get_ports scan_en] -to $pins -path_delay $delay -format full_clock_expanded -digits 3 \
      >> $paths
  }
}
if {$missing} { error "scan_en reaches $missing groups of loads in no path" }

# Report the window in which scan_en may change
set period [get_property [get_clocks clk] period]
set line [format "window\t%.3f\t%.3f\t%.3f" $earliest $latest [expr {$period - $latest}]]
puts "scan_en may change from [format %.3f $earliest] ns after an edge to [format %.3f $latest] ns after it,\
  [format %.3f [expr {$period - $latest}]] ns before the next edge"
puts $channel "# window\tearliest change\tlatest change\tsettled before the next edge"
puts $channel $line
puts $channel "# end"
close $channel
puts "Wrote $report"
