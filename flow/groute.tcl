# Global routing of secoc_cmac

source flow/common.tcl
set stage groute
set reports $build/$stage/reports
file mkdir $reports

# Read the clock tree stage at both corners
proc fast_view {lib} {
  set corner [expr {[string match *sg13g2_sram* $lib] ? "fast_1p32V_m55C" : "fast_1p32V_m40C"}]
  string map [list slow_1p08V_125C $corner] $lib
}
define_corners slow fast
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs {
  read_liberty -corner slow $lib
  read_liberty -corner fast [fast_view $lib]
}
read_db $build/cts/$design.odb
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

proc report_slack {label file} {
  set channel [open $file a]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    set line [format "%-8s %-4s setup %7.3f %9.3f  hold %7.3f %9.3f" $label $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    puts $line
    puts $channel $line
  }
  close $channel
}
file delete $reports/slack.txt

# Routing layers and their use
# No capacity is held back. The block has little room to spare, and the
# usual adjustments (0.3, or 0.65 on Metal2 and 0.5 on Metal3) left twenty
# times the overflow of a full-capacity route.
set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 1]-[lindex $signal_layers end] 0.0

# Total overflow and the gcell edges that carry it, from a congestion report.
proc overflow {file} {
  set total 0
  set edges 0
  if {[file exists $file]} {
    set channel [open $file]
    foreach {match count} [regexp -all -inline {congestion:([0-9]+)} [read $channel]] {
      incr total $count
      incr edges
    }
    close $channel
  }
  list $total $edges
}

# Route
# The detailed router clears a little overflow: 518 tracks on a trial
# floorplan routed clean. More than the limit stops the stage here, with the
# congestion report beside it.
set overflow_limit [expr {[info exists ::env(OVERFLOW_LIMIT)] ? $::env(OVERFLOW_LIMIT) : 600}]
file delete $reports/congestion.rpt
global_route -allow_congestion -congestion_report_file $reports/congestion.rpt -verbose
lassign [overflow $reports/congestion.rpt] total edges
puts "Global route overflow: $total tracks on $edges gcell edges (limit $overflow_limit)"
if {$total > $overflow_limit} {
  error "global route overflow of $total tracks is over the limit of $overflow_limit; see $reports/congestion.rpt"
}
estimate_parasitics -global_routing
report_slack routed $reports/slack.txt

# Repair what the routes cost
global_route -start_incremental
repair_timing -setup -setup_margin 0.0
repair_timing -hold -hold_margin 0.10
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack repaired $reports/slack.txt

# Repair antennas on the global routes
repair_antennas sg13g2_antennanp -ratio_margin 10
check_placement -verbose
check_antennas -report_file $reports/antenna.rpt
estimate_parasitics -global_routing
report_slack antenna $reports/slack.txt

# Report
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
tee -file $reports/area.rpt report_design_area

write_stage $stage
