# I/O revision of secoc_cmac

source flow/common.tcl
source tools/pnr_hooks.tcl
source eco/settings.tcl
set final $eco_build/final
set reports $final/reports
file mkdir $reports

# Read the base's routes at both corners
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
read_db $base_build/final/$design.odb
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Find the moved ports in bus order
set ports {}
foreach pattern $moved_ports {
  set names [lmap port [get_ports $pattern] { get_full_name $port }]
  if {![llength $names]} { error "no port matches $pattern" }
  lappend ports {*}[lsort -dictionary $names]
}
set outputs [lmap name $ports { if {[[$block findBTerm $name] getIoType] eq "OUTPUT"} { set name } else continue }]
set inputs [lmap name $ports { if {[[$block findBTerm $name] getIoType] eq "INPUT"} { set name } else continue }]
puts "Moving [llength $ports] ports: [llength $outputs] outputs, [llength $inputs] inputs"

# Slack of the moved ports' paths
# Setup at the slow corner and hold at the fast one, worst of each group,
# with the worst paths written to the reports.
proc path_slack {delay scene args} {
  sta::with_output_to_variable text { report_checks -path_delay $delay -scene $scene -digits 3 {*}$args }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { return {} }
  return $slack
}
proc report_moved {label} {
  global reports inputs outputs
  set channel [open $reports/m_axis.txt a]
  foreach {group kind names} [list m_axis_tready -from $inputs "m_axis outputs" -to $outputs] {
    set setup [path_slack max slow $kind [get_ports $names]]
    set hold [path_slack min fast $kind [get_ports $names]]
    set line [format "%-24s %-16s setup slow %7s  hold fast %7s" $label $group $setup $hold]
    puts $line
    puts $channel $line
  }
  close $channel
  set file $reports/m_axis_[string map {" " _ , ""} $label].rpt
  report_checks -path_delay max -scene slow -from [get_ports $inputs] -fields {slew capacitance fanout} -digits 3 > $file
  report_checks -path_delay max -scene slow -to [get_ports $outputs] -group_path_count 3 -fields {slew capacitance fanout} -digits 3 >> $file
  report_checks -path_delay min -scene fast -from [get_ports $inputs] -digits 3 >> $file
  report_checks -path_delay min -scene fast -to [get_ports $outputs] -group_path_count 3 -digits 3 >> $file
}

# Time the base
file delete $reports/m_axis.txt
read_spef $base_build/final/$design.spef
report_moved base

# Find the free zone at the east end of the north edge
# The north row's macros and their halos must stay west of it.
set core [$block getCoreArea]
set die [$block getDieArea]
set core_right [um [$core xMax]]
set core_top [um [$core yMax]]
set die_top [um [$die yMax]]
set zone_left [expr {$core_right - $eco_zone_width}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[$box yMax] == [$core yMax]} {
    set zone_left [expr {max($zone_left, [um [$box xMax]] + $macro_halo)}]
  }
}
set zone_right $core_right
puts [format "Free zone on the north edge: %.2f to %.2f um" $zone_left $zone_right]

# Centre the pins over the egress output register
set region [$block findRegion egress_output]
if {$region eq "NULL"} { error "no region egress_output" }
set region_box [lindex [$region getBoundaries] 0]
set centre [expr {([um [$region_box xMin]] + [um [$region_box xMax]]) / 2.0}]
set span [expr {([llength $ports] - 1) * $moved_pin_pitch}]
set first [snap_up [expr {$centre - $span / 2.0}] $track_pitch_x]
set first [expr {min(max($first, [snap_up [expr {$zone_left + $zone_margin}] $track_pitch_x]), $zone_right - $zone_margin - $span)}]
set first [expr {floor($first / $track_pitch_x + 1e-9) * $track_pitch_x}]
set last [expr {$first + $span}]
if {$first < $zone_left + $zone_margin - 1e-6 || $last > $zone_right - $zone_margin + 1e-6} {
  error [format "%d pins at %.2f um do not fit in the free zone" [llength $ports] $moved_pin_pitch]
}
puts [format "Pins from %.2f to %.2f um, %.2f um apart, on %s" $first $last $moved_pin_pitch [join $pin_layer_vertical /]]

# Keep clear of the other pins on the edge
foreach bterm [$block getBTerms] {
  if {[$bterm getName] in $ports} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box yMax] != [$die yMax]} continue
      set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {$x > $first - $pin_clearance && $x < $last + $pin_clearance} {
        error [format "pin %s at %.2f um lies within %.1f um of the moved pins" [$bterm getName] $x $pin_clearance]
      }
    }
  }
}

# Size the pins to the layers' least width and area
set pin_sizes {}
set grid [um [[ord::get_db_tech] getManufacturingGrid]]
foreach name $pin_layer_vertical {
  set layer [[ord::get_db_tech] findLayer $name]
  set width [um [$layer getWidth]]
  set length [snap_up [expr {[$layer getArea] / pow([dbu 1.0], 2) / $width}] $grid]
  dict set pin_sizes $name [list $width $length]
}

# Move the pins and unroute their nets
global_route -start_incremental
set index 0
foreach name $ports {
  set layer [lindex $pin_layer_vertical [expr {$index % [llength $pin_layer_vertical]}]]
  set x [expr {$first + $index * $moved_pin_pitch}]
  lassign [dict get $pin_sizes $layer] width length
  place_pin -pin_name $name -layer $layer -location [list $x [expr {$die_top - $length / 2.0}]] \
    -pin_size [list $width $length] -force_to_die_boundary -placed_status
  set net [[$block findBTerm $name] getNet]
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
  incr index
}
global_route -end_incremental

# Check where the pins went
set misplaced 0
foreach name $ports {
  set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  if {[$box yMax] != [$die yMax] || $x < $zone_left || $x > $zone_right} {
    puts [format "Pin %s landed at %.2f, %.2f um" $name $x [um [$box yMin]]]
    incr misplaced
  }
}
if {$misplaced} { error "$misplaced moved pins lie outside the free zone" }

# Count the markers in a router report; a missing report is an error.
proc marker_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route the changed nets
# The router keeps the sound wires of every other net.
set route_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
set bottom [lindex $signal_layers 1]
set top [lindex $signal_layers end]
proc route_changes {} {
  global reports bottom top route_limit
  file delete $reports/drc.rpt
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[route_limit_options $route_limit] -verbose 1
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "Routed: [marker_count $reports/drc.rpt] router markers, $antennas antenna violations"
}
route_changes

# Fill, check, write and time the layout
# The views are written before extraction, which drops the router's
# patches, and the extracted wires are then read back for timing.
proc judge {name count} {
  global failures
  puts [format "%-28s %d" $name $count]
  if {$count} { lappend failures $name }
}
proc finish_layout {label} {
  global block reports final design fill_cells eco_fill_prefix platform failures
  filler_placement -prefix $eco_fill_prefix $fill_cells
  global_connect

  set failures {}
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
  judge "router markers" [marker_count $reports/drc.rpt]

  set unrouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
    if {[$net getWire] eq "NULL"} { incr unrouted }
  }
  judge "signal nets without wires" $unrouted

  write_db $final/$design.odb
  write_def $final/$design.def
  write_verilog -remove_cells {sg13g2_fill_*} $final/$design.v

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $final/$design.spef
  read_spef $final/$design.spef
  report_moved $label
}

# Rename nets that share a name with an instance or another port
# The base's final stage has renamed them already; this catches any that
# the revision brings.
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

finish_layout "after move"

# Find the moved nets that need repair
proc port_slew {name} {
  global block
  set pins [lmap iterm [[[$block findBTerm $name] getNet] getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  set worst 0.0
  foreach pin [concat [get_ports $name] [get_pins $pins]] {
    foreach property {slew_max_rise slew_max_fall} {
      set worst [expr {max($worst, [get_property $pin $property])}]
    }
  }
  return $worst
}
set repairs {}
foreach name $ports {
  set kind [expr {$name in $inputs ? "-from" : "-to"}]
  set setup [path_slack max slow $kind [get_ports $name]]
  set hold [path_slack min fast $kind [get_ports $name]]
  set slew [port_slew $name]
  if {($setup ne "" && $setup < $eco_setup_margin) || ($hold ne "" && $hold < $eco_hold_margin) || $slew > $eco_slew_max} {
    puts [format "Repair %s: setup %s, hold %s, slew %.3f ns" $name $setup $hold $slew]
    lappend repairs $name
  }
}
puts "Moved nets to repair: [llength $repairs]"

# Buffer each such net next to its pin
# Fill is taken out only around the new buffers, every other cell is held
# while the buffers are legalized, and the gaps get fill again. A buffer
# inside a region joins its group, because the legalizer keeps every other
# cell out of it.
set added {}
set removed_fill 0
if {[llength $repairs]} {
  global_route -start_incremental
  set spots {}
  foreach name $repairs {
    set box [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [expr {$core_top - $eco_buffer_inset}]
    lappend spots $name $x $y
    foreach inst [$block getInsts] {
      if {![string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
      set cell [$inst getBBox]
      if {[um [$cell xMax]] > $x - $fill_window && [um [$cell xMin]] < $x + $fill_window &&
          [um [$cell yMax]] > $y - 2 * $row_height && [um [$cell yMin]] < $y + 2 * $row_height} {
        odb::dbInst_destroy $inst
        incr removed_fill
      }
    }
  }
  set held [lmap inst [$block getInsts] { if {[$inst getPlacementStatus] eq "PLACED"} { set inst } else continue }]
  foreach inst $held { $inst setPlacementStatus FIRM }
  foreach {name x y} $spots {
    set net [[$block findBTerm $name] getNet]
    if {$name in $inputs} {
      set loads [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
      set buffer [insert_buffer -buffer_cell $eco_buffer -load_pins [get_pins $loads] -location [list $x $y] \
        -buffer_name eco_port_buffer -net_name eco_port_net]
    } else {
      set buffer [insert_buffer -buffer_cell $eco_buffer -net [get_nets [$net getName]] -location [list $x $y] \
        -buffer_name eco_port_buffer -net_name eco_port_net]
    }
    set inst [$block findInst [get_full_name $buffer]]
    lappend added $inst
    foreach group [$block getGroups] {
      set region [$group getRegion]
      if {$region eq "NULL"} continue
      set box [lindex [$region getBoundaries] 0]
      if {[$box xMin] <= [dbu $x] && [dbu $x] <= [$box xMax] && [$box yMin] <= [dbu $y] && [dbu $y] <= [$box yMax]} {
        $group addInst $inst
      }
    }
    foreach iterm [$inst getITerms] {
      set touched [$iterm getNet]
      if {$touched ne "NULL" && [$touched getWire] ne "NULL"} { odb::dbWire_destroy [$touched getWire] }
    }
  }
  detailed_placement
  foreach inst $held { $inst setPlacementStatus PLACED }
  global_route -end_incremental
  route_changes
  finish_layout "after repair"
}
puts "Repair added [llength $added] buffers and took out $removed_fill fill cells"

# Report the final layout
set channel [open $reports/slack.txt w]
foreach scene {slow fast} {
  set corner [sta::find_scene $scene]
  set line [format "eco      %-4s setup %7.3f %9.3f  hold %7.3f %9.3f" $scene \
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

set channel [open $reports/eco.txt w]
puts $channel "ports moved          [llength $ports]"
puts $channel "pins                 [format {%.2f to %.2f um on the north edge, zone %.2f to %.2f um} $first $last $zone_left $zone_right]"
puts $channel "nets rerouted        [expr {[llength $ports] + [llength $added]}]"
puts $channel "buffers added        [llength $added]"
puts $channel "fill cells removed   $removed_fill"
close $channel

# Record the targets for the floorplan check
# The base's targets with the moved ports' group on the north edge's free
# zone.
set channel [open $base_build/floorplan/targets.json]
set targets [read $channel]
close $channel
set group [format {{"edge": "%s", "begin": %.3f, "end": %.3f, "ports": [%s]}} $moved_edge $zone_left $zone_right \
  [join [lmap pattern $moved_group_patterns { string cat \" $pattern \" }] ", "]]
set pattern [join [lmap pattern $moved_group_patterns { string cat {"} [string map {* \\*} $pattern] {"} }] {, }]
set count [regsub -line "\\{\[^\\n\]*\"ports\": \\\[$pattern\\\]\\}" $targets $group targets]
if {$count != 1} { error "the base's targets hold $count pin groups of $moved_group_patterns, not one" }
file mkdir $eco_build/floorplan
set channel [open $eco_build/floorplan/targets.json w]
puts -nonewline $channel $targets
close $channel

if {[llength $failures]} {
  error "final checks failed: [join $failures {, }]; see $reports"
}
