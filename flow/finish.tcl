# Fill and final views of secoc_cmac

source flow/common.tcl
source tools/pnr_hooks.tcl
set stage final
set reports $build/$stage/reports
file mkdir $reports

# Read the routes at both corners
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
read_db $build/droute/$design.odb
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Rename nets that share a name with an instance or another port
# The clock tree stage names each tap and delay buffer's output net after
# the buffer, and a Verilog reader refuses a cell and a wire of one name.
# The scan stitch moves a scan_out port off its tie net, which keeps the
# port's name, and a reader then takes the tie cell as a second driver.
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  set port [$block findBTerm $name]
  if {$port ne "NULL" && [$port getNet] ne $net} {
    $net rename "${name}_tie"
    incr renamed
  } elseif {[$block findInst $name] ne "NULL"} {
    $net rename "${name}_out"
    incr renamed
  }
}
puts "Renamed $renamed nets named as instances or other ports"

# Fill the rows
# Plain fill cells only: the decap cells break the kit's rule M1.b.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect

# Check the layout
set failures {}
proc judge {name count} {
  global failures
  puts [format "%-28s %d" $name $count]
  if {$count} { lappend failures $name }
}

judge "placement faults" [catch { check_placement -verbose -report_file_name $reports/placement.rpt }]

set loose 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne [$iterm getSigType]} { incr loose }
  }
}
judge "supply pins off the grid" $loose

set grid_faults 0
foreach net {VDD VSS} {
  incr grid_faults [catch { check_power_grid -net $net -error_file $reports/$net.grid.rpt }]
}
judge "broken supply nets" $grid_faults

judge "antenna violations" [check_antennas -report_file $reports/antenna.rpt]

file delete $reports/drc.rpt
check_routes $reports/drc.rpt
set channel [open $reports/drc.rpt]
judge "router markers" [regexp -all -line {^violation type:} [read $channel]]
close $channel

set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
  if {[$net getWire] eq "NULL"} { incr unrouted }
}
judge "signal nets without wires" $unrouted

# Write the final views before extraction, which drops the router's patches
write_stage $stage
write_verilog -remove_cells {sg13g2_fill_*} $build/$stage/$design.v

# Extract and time
extract_routed
write_spef $build/$stage/$design.spef
read_spef $build/$stage/$design.spef
set channel [open $reports/slack.txt w]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  set line [format "final    %-4s setup %7.3f %9.3f  hold %7.3f %9.3f" $scene \
    [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
    [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
  puts $line
  puts $channel $line
}
close $channel
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
tee -file $reports/area.rpt report_design_area

if {[llength $failures]} {
  error "final checks failed: [join $failures {, }]; see $reports"
}
