# Key-store lock of secoc_cmac, in metal on spare cells

source flow/common.tcl
source tools/pnr_hooks.tcl
source eco/keylock/settings.tcl
set final $keylock_build/final
set reports $final/reports
file mkdir $reports

# Read the start revision at both corners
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
read_db $start_build/final/$design.odb
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set db [ord::get_db]

# Find registers by their RTL names
# Synthesis appends the register's kind after a '$', and the database
# escapes the brackets of a bus bit.
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm CLK] eq "NULL"} continue
  set name [string map {\\ {}} [$inst getName]]
  dict set registers [lindex [split $name $] 0] $inst
}
proc register {name} {
  global registers
  if {![dict exists $registers $name]} { error "no register $name in the layout" }
  dict get $registers $name
}
proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "[$inst getName]/$pin is not connected" }
  return $net
}

# Read the cones' netlist
# Each cell: master, name and its pin connections; each port with its width.
set channel [open $cones_netlist]
set text [read $channel]
close $channel
set port_width [dict create]
foreach {all direction range names} [regexp -all -inline {(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);} $text] {
  set width [expr {$range eq "" ? 1 : [lindex [split [string trim $range {[]}] :] 0] + 1}]
  foreach name [split $names ,] { dict set port_width [string trim $name] [list $direction $width] }
}
set cone_cells {}
foreach {all master name pins} [regexp -all -inline {(sg13g2_\w+)\s+(\S+)\s*\(([^;]*)\);} $text] {
  set connections {}
  foreach {pin_all pin net} [regexp -all -inline {\.(\w+)\(([^)]*)\)} $pins] {
    lappend connections $pin [string trim $net]
  }
  lappend cone_cells [list $master $name $connections]
}
puts "Cones: [llength $cone_cells] cells, [dict size $port_width] ports"

# The register that a port bit binds to
proc bound_register {objects port bit} {
  global port_width
  if {[llength $objects] > 1} { return [lindex $objects $bit] }
  if {[lindex [dict get $port_width $port] 1] > 1} { return "$objects\[$bit\]" }
  return $objects
}
proc port_bits {port} {
  global port_width
  set width [lindex [dict get $port_width $port] 1]
  if {$width == 1} { return [list [list $port $port 0]] }
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} { lappend bits [list "$port\[$bit\]" $port $bit] }
  return $bits
}

# Free spare cells by master
# A spare gate is free while its output drives nothing; a spare flop while
# its D is tied.
proc is_free_spare {inst} {
  global spare_prefix
  if {![string match ${spare_prefix}* [$inst getName]]} { return 0 }
  set master [$inst getMaster]
  if {[$master findMTerm D] ne "NULL"} {
    return [string match ${spare_prefix}* [[pin_net $inst D] getName]]
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [expr {[$iterm getNet] eq "NULL"}] }
  }
  return 0
}
set free [dict create]
foreach inst [$block getInsts] {
  if {[is_free_spare $inst]} { dict lappend free [[$inst getMaster] getName] $inst }
}
dict for {master insts} $free { puts "Free spares: [llength $insts] $master" }

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Take the free spare of a master nearest to a point.
proc take_spare {master x y} {
  global free
  if {![dict exists $free $master] || ![llength [dict get $free $master]]} { error "no free spare $master left" }
  set best {}
  foreach inst [dict get $free $master] {
    lassign [center $inst] sx sy
    set distance [expr {abs($sx - $x) + abs($sy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $inst] }
  }
  set inst [lindex $best 1]
  set rest [dict get $free $master]
  dict set free $master [lreplace $rest [lsearch -exact $rest $inst] [lsearch -exact $rest $inst]]
  return $inst
}

# Bind the cones' inputs to nets of the layout
# A net name of the cones maps to a database net, and to the places of
# the pins already on it, which draw the spares that it joins.
set net_of [dict create]
set anchors [dict create]
proc pin_places {net} {
  lmap iterm [$net getITerms] { center [$iterm getInst] }
}
foreach {port kind objects} $cone_inputs {
  foreach bit [port_bits $port] {
    lassign $bit name port index
    switch -- $kind {
      q     { set net [pin_net [register [bound_register $objects $port $index]] Q] }
      old_d { set net [pin_net [register [bound_register $objects $port $index]] D] }
      new_q { set net {} }
      default { error "unknown input kind $kind" }
    }
    if {$net ne {}} {
      dict set net_of $name $net
      dict set anchors $name [pin_places $net]
    }
  }
}

# Give each new register a spare flop on its clock
# The flop nearest to the registers that feed its cone, among the spares
# on that clock. A flop's clock is the input port that its clock pin
# reaches through the tree's buffers; a flop behind a clock gate has none.
proc flop_clock {inst} {
  set net [pin_net $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$driver eq {} || ![regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$driver getMaster] getName]]} { return {} }
    set net [pin_net $driver A]
  }
  return {}
}
set places [concat {*}[dict values $anchors]]
set centre_x [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 0 }]] / [llength $places]}]
set centre_y [expr {[tcl::mathop::+ {*}[lmap place $places { lindex $place 1 }]] / [llength $places]}]
set new_flops [dict create]
foreach {name clock reset_register} $new_registers {
  set master [lindex [dict keys $free] [lsearch [dict keys $free] sg13g2_sdf*]]
  set candidates [lmap inst [dict get $free $master] { if {[flop_clock $inst] eq $clock} { set inst } else continue }]
  if {![llength $candidates]} { error "no free spare flop on $clock for $name" }
  set saved [dict get $free $master]
  dict set free $master $candidates
  set flop [take_spare $master $centre_x $centre_y]
  dict set free $master [lreplace $saved [lsearch -exact $saved $flop] [lsearch -exact $saved $flop]]
  dict set new_flops $name [list $flop [pin_net [register $reset_register] RESET_B]]
  puts "Register $name: [$flop getName] on $clock"
}
foreach {port kind objects} $cone_inputs {
  if {$kind ne "new_q"} continue
  set flop [lindex [dict get $new_flops $objects] 0]
  set net [$flop findITerm Q]
  dict set net_of $port [pin_net $flop Q]
  dict set anchors $port [list [center $flop]]
}

# Choose a spare for each cone cell
# Cells are taken in order from the inputs, each at the mean place of what
# it connects to so far; a cell whose inputs are not placed yet waits.
set placed [dict create]
set waiting $cone_cells
while {[llength $waiting]} {
  set next {}
  set progress 0
  foreach cell $waiting {
    lassign $cell master name connections
    set points {}
    set ready 1
    foreach {pin net} $connections {
      set mterm [[$db findMaster $master] findMTerm $pin]
      if {[$mterm getIoType] eq "OUTPUT"} continue
      if {![dict exists $anchors $net]} { set ready 0; break }
      lappend points {*}[dict get $anchors $net]
    }
    if {!$ready} { lappend next $cell; continue }
    set x [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points]}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points]}]
    set spare [take_spare $master $x $y]
    dict set placed $name $spare
    foreach {pin net} $connections {
      if {[[[$db findMaster $master] findMTerm $pin] getIoType] eq "OUTPUT"} {
        dict lappend anchors $net [center $spare]
      }
    }
    set progress 1
  }
  if {!$progress} { error "cone cells with inputs from nowhere: [lmap cell $next { lindex $cell 1 }]" }
  set waiting $next
}

# Slack of the changed paths
# Setup at the slow corner and hold at the fast one, worst of each group.
proc path_slack {delay scene args} {
  sta::with_output_to_variable text { report_checks -path_delay $delay -scene $scene -digits 3 {*}$args }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { return "-" }
  return $slack
}
set changed_groups [list \
  "STATUS bits" -to [lmap name {u_control.rdata_q[2] u_control.rdata_q[3]} { string cat [[register $name] getName] /D }] \
  "strobe check" -through [list [[register {u_control.w_strb_q[0]}] getName]/Q] \
  "lock flags" -to [lmap name [dict keys $new_flops] { string cat [[lindex [dict get $new_flops $name] 0] getName] /D }] \
  "from the flags" -from [lmap name [dict keys $new_flops] { string cat [[lindex [dict get $new_flops $name] 0] getName] /CLK }]]
proc report_changed {label} {
  global reports changed_groups
  set channel [open $reports/changed_paths.txt a]
  foreach {group kind pins} $changed_groups {
    set line [format "%-8s %-16s setup slow %7s  hold fast %7s" $label $group \
      [path_slack max slow $kind [get_pins $pins]] [path_slack min fast $kind [get_pins $pins]]]
    puts $line
    puts $channel $line
    report_checks -path_delay max -scene slow $kind [get_pins $pins] -fields {slew capacitance fanout} -digits 3 \
      >> $reports/changed_paths_$label.rpt
  }
  close $channel
}
file delete $reports/changed_paths.txt {*}[glob -nocomplain $reports/changed_paths_*.rpt]
read_spef $start_build/final/$design.spef
report_changed before

# Rewire
# Every net whose pins change loses its wires, and the router routes it
# again; no cell is added, moved or resized.
set touched [dict create]
proc touch {net} {
  global touched
  dict set touched [$net getName] $net
}
# Spares and their tie nets are dont_touch: free them for the change and
# hold them again once it is made.
set held {}
proc release {object} {
  global held
  if {[$object isDoNotTouch]} {
    $object setDoNotTouch 0
    lappend held $object
  }
}
proc connect_pin {iterm net} {
  release [$iterm getInst]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    release $old
    touch $old
    $iterm disconnect
  }
  release $net
  $iterm connect $net
  touch $net
}
proc new_net {name} {
  global block new_net_prefix net_of
  if {[dict exists $net_of $name]} { return [dict get $net_of $name] }
  set net [odb::dbNet_create $block "$new_net_prefix[string map {[ _ ] _} [string trim $name _]]"]
  if {$net eq "NULL"} { error "net $new_net_prefix$name exists already" }
  dict set net_of $name $net
  return $net
}

global_route -start_incremental

# New registers: reset from their domain's reset tree
# The net nearest to the flop among the buffered nets of the tree that
# resets the named register, with a load to spare under the library's
# fanout limit of 8.
proc buffer_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} { return [$iterm getInst] }
  }
  return NULL
}
proc reset_net_near {net flop} {
  while {[set driver [buffer_driver $net]] ne "NULL"} { set net [[$driver findITerm A] getNet] }
  set nets [list $net]
  set front [list $net]
  while {[llength $front]} {
    set next {}
    foreach item $front {
      foreach iterm [$item getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal] || ![string match sg13g2_buf_* [[$inst getMaster] getName]]} continue
        set out [[$inst findITerm X] getNet]
        if {$out ne "NULL"} { lappend next $out; lappend nets $out }
      }
    }
    set front $next
  }
  lassign [center $flop] x y
  set best {}
  foreach item $nets {
    if {[load_count $item] >= 8} continue
    set driver [lindex [lmap iterm [$item getITerms] { if {[$iterm isOutputSignal]} { set iterm } else continue }] 0]
    if {$driver eq ""} continue
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $item] }
  }
  if {$best eq {}} { error "no net of [$net getName]'s reset tree has a load to spare" }
  lindex $best 1
}
dict for {name entry} $new_flops {
  lassign $entry flop reset
  set net [reset_net_near $reset $flop]
  connect_pin [$flop findITerm RESET_B] $net
  puts "Register $name: reset from [$net getName], now [load_count $net] loads"
}

# Cone cells on their spares
# A spare input that the cone cell leaves free stays tied.
set used {}
foreach cell $cone_cells {
  lassign $cell master name connections
  set spare [dict get $placed $name]
  lappend used [$spare getName]
  foreach {pin net} $connections {
    connect_pin [$spare findITerm $pin] [new_net $net]
  }
}

# The register that holds the old value of an output's register
proc hold_path {inst} {
  set cone {}
  set frontier [list [$inst findITerm D]]
  for {set depth 0} {$depth < 4 && [llength $frontier]} {incr depth} {
    set next {}
    foreach iterm $frontier {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set gate [$driver getInst]
        if {[[$gate getMaster] findMTerm CLK] ne "NULL" || [lsearch -exact $cone $gate] >= 0} continue
        lappend cone $gate
        foreach input [$gate getITerms] { if {[$input isInputSignal]} { lappend next $input } }
      }
    }
    set frontier $next
  }
  return $cone
}

# Cone outputs onto the layout
foreach {port kind objects} $cone_outputs {
  foreach bit [port_bits $port] {
    lassign $bit name port index
    set net [dict get $net_of $name]
    switch -- $kind {
      d {
        set inst [register [bound_register $objects $port $index]]
        connect_pin [$inst findITerm D] $net
      }
      new_d {
        connect_pin [[lindex [dict get $new_flops $objects] 0] findITerm D] $net
      }
      loads {
        set inst [register [bound_register $objects $port $index]]
        set own [hold_path $inst]
        set moved 0
        foreach iterm [[pin_net $inst Q] getITerms] {
          if {![$iterm isInputSignal]} continue
          set load [$iterm getInst]
          if {[[$iterm getMTerm] getName] eq "SCD" || [lsearch -exact $own $load] >= 0} continue
          if {[lsearch -exact $used [$load getName]] >= 0} continue
          connect_pin $iterm $net
          incr moved
          puts "Load [$load getName]/[[$iterm getMTerm] getName] ([[$load getMaster] getName]) now on [$net getName]"
        }
        if {!$moved} { error "no load of [$inst getName]/Q to move" }
      }
      default { error "unknown output kind $kind" }
    }
  }
}
foreach object $held { $object setDoNotTouch 1 }
puts "Rewired [llength $used] spare gates and [dict size $new_flops] spare flops; [dict size $touched] nets to route"

# Route the changed nets
dict for {name net} $touched {
  if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
global_route -end_incremental

proc marker_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}
set route_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer [lindex $signal_layers 1] \
  -top_routing_layer [lindex $signal_layers end] {*}[route_limit_options $route_limit] -verbose 1

# Fill gaps, if any, and check
filler_placement -prefix $keylock_fill_prefix $fill_cells
global_connect
set failures {}
proc judge {name count} {
  global failures
  puts [format "%-28s %d" $name $count]
  if {$count} { lappend failures $name }
}
judge "placement faults" [catch { check_placement -verbose -report_file_name $reports/placement.rpt }]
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

# Write the layout
write_db $final/$design.odb
write_def $final/$design.def
write_verilog -remove_cells {sg13g2_fill_*} $final/$design.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $final/$design.spef
read_spef $final/$design.spef
report_changed after

# Record the change
set channel [open $reports/keylock.txt w]
puts $channel "start                $start_build"
puts $channel "spare gates used     [llength $used]"
puts $channel "spare flops used     [dict size $new_flops]"
dict for {name entry} $new_flops { puts $channel "  $name                [[lindex $entry 0] getName]" }
puts $channel "nets rerouted        [dict size $touched]"
foreach cell $cone_cells {
  lassign $cell master name
  puts $channel [format "  %-18s %s" $master [[dict get $placed $name] getName]]
}
dict for {master insts} $free { puts $channel [format "free %-18s %d" $master [llength $insts]] }
close $channel

if {[llength $failures]} {
  error "final checks failed: [join $failures {, }]; see $reports"
}
