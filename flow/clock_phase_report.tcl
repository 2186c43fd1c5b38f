# Margins between clk and aclk at one corner

source flow/settings.tcl
set corner $::env(PHASE_CORNER)
set report $::env(PHASE_REPORT)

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
read_def $::env(PHASE_DEF)
read_spef $::env(PHASE_SPEF)

# Time the functional mode on the built trees
set ::clock_tree_built 1
read_sdc constraints/secoc_cmac_func.sdc
set_propagated_clock [all_clocks]

# Report the worst setup and hold path in each direction
set channel [open $report w]
puts $channel "# corner $corner mode func"
puts $channel "# from\tto\tcheck\tslack\tstart\tend"
set missing 0
foreach {from to} {clk aclk aclk clk} {
  foreach {check delay} {setup max hold min} {
    set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $delay -group_path_count 1]
    if {![llength $ends]} {
      puts "no $check path from $from to $to"
      incr missing
      continue
    }
    set end [lindex $ends 0]
    set slack [get_property $end slack]
    set start [get_full_name [get_property $end startpoint]]
    set finish [get_full_name [get_property $end endpoint]]
    puts $channel [format "%s\t%s\t%s\t%.3f\t%s\t%s" $from $to $check $slack $start $finish]
    puts [format "%s to %s, %s: %.3f ns (%s -> %s)" $from $to $check $slack $start $finish]
    dict set slacks $from,$to,$check $slack
  }
}
close $channel
if {$missing} { error "$missing of the 8 paths between the clocks were not found" }

# A later aclk at its pin adds to the setup of clk-to-aclk paths and takes
# from their hold, and the reverse for aclk-to-clk paths
set later [expr {min([dict get $slacks clk,aclk,hold], [dict get $slacks aclk,clk,setup])}]
set earlier [expr {min([dict get $slacks clk,aclk,setup], [dict get $slacks aclk,clk,hold])}]
puts [format "aclk may arrive up to %.3f ns after clk and %.3f ns before it at the pins (%s corner)" $later $earlier $corner]
