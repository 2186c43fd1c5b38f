# Global placement of secoc_cmac

source flow/common.tcl
set stage place
set reports $build/$stage/reports
file mkdir $reports
read_stage scan_stitch

# Routing resources seen by the placer
# Metal1 holds the cells' pins and rails, so signals route on the layers above.
set_routing_layers -signal [lindex $signal_layers 1]-[lindex $signal_layers end]
set_global_routing_layer_adjustment [lindex $signal_layers 1]-[lindex $signal_layers end] $layer_adjustment

# Place for timing
global_placement -timing_driven -density $place_density

# Buffer the ports, then the long and wide nets, scan_en among them
estimate_parasitics -placement
buffer_ports
repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
detailed_placement
global_connect

# Record the timing of the placement itself
estimate_parasitics -placement
report_worst_slack -max -digits 3 > $reports/worst_slack_placed.rpt
report_tns -digits 3 > $reports/tns_placed.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths_placed.rpt

# Repair setup, to reach routing with margin
# Sizing and buffering only: the logic stays as synthesis built it, which the
# equivalence check proves in seconds, where rebuilt cones took it past ten
# minutes without an answer.
repair_timing -setup -skip_pin_swap
detailed_placement
clear_channels
global_connect
check_placement -verbose

# Report timing at the slow corner
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
report_wns -digits 3
report_worst_slack -max -digits 3 > $reports/worst_slack.rpt
report_tns -digits 3 > $reports/tns.rpt
report_checks -path_delay max -group_path_count 20 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 200 -digits 3 > $reports/setup_ends.rpt
report_checks -path_delay max -from [all_inputs] -group_path_count 5 -digits 3 > $reports/input_paths.rpt
report_checks -path_delay max -to [all_outputs] -group_path_count 5 -digits 3 > $reports/output_paths.rpt
report_checks -path_delay max -to [get_cells $pass_stage2_pattern] -group_path_count 3 -digits 3 > $reports/pass_through.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
tee -file $reports/area.rpt report_design_area

write_stage $stage
write_verilog $build/$stage/$design.v
