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

# Balance clk on the global routes
# The tree builder balances on its own wire estimates, which foretold the
# routed clock arrivals poorly: over the registers of the first full pass
# they correlated at 0.07, and the branches into the key stack's pin
# channels, which detour round the macros, came out 0.4 ns late. Arrivals on
# the global routes correlated at 0.95 with the routed ones, so here late
# branches are moved to an earlier net of their own branch, whole subtrees
# first and then single leaf buffers, and each SRAM tap is checked again
# against its capture registers. Only an SRAM that leads by too little
# moves: one that leads by too much is delayed once extracted, in the
# detailed routing stage, where a retap here once turned a lead of 0.217 ns
# into a lag. Its search reaches further than the tree stage's, because
# the key stack's nearer nets all came too late once the spare field took
# places beside it.
set balance_spread 0.25
set balance_reach 400.0
set balance_tries 6
# A move may delay the other loads of its new net by this much at most.
# Unbounded, three subtrees moved onto one net of a buf_2 in the first
# gated layout, and its other branch, which held the pass-through's second
# stage, came 0.2 ns later and set the skew.
set balance_push 0.03
set sram_lead_min 0.05
set sram_lead_max 0.20
set sram_reach 1000.0
set sram_tries 40
set block [ord::get_db_block]

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return $iterm }
  }
  return NULL
}

proc is_tree_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_[0-9]+$} [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { return [$iterm getNet] }
  }
  return NULL
}

# Net at the head of a buffer's branch: the clock port's net or the output
# of a clock gate.
proc branch_root {inst} {
  set net [[$inst findITerm A] getNet]
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![is_tree_buffer [$driver getInst]]} { return $net }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# Register clock pins below a buffer, through buffers and clock gates; an
# SRAM tap below it makes the list empty, since the SRAM would move too.
proc subtree_sinks {inst} {
  set sinks {}
  set front [list [output_net $inst]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[string match clock_tap_* [$load getName]] || [$master isBlock]} { return {} }
        if {[$master isSequential] && ![string match sg13g2_slgcp* [$master getName]]} {
          lappend sinks [get_pins "[$load getName]/[[$iterm getMTerm] getName]"]
        } elseif {[output_net $load] ne "NULL"} {
          lappend next [output_net $load]
        }
      }
    }
    set front $next
  }
  return $sinks
}

proc iterm_pin {iterm} { get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" }

# Earliest and latest arrival over a list of pins at the slow corner.
proc window {pins} {
  set times [lsearch -all -inline -not [lmap pin $pins { arrival $pin slow }] {}]
  list [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]
}

# Largest delay that a move adds at a list of pins, against their arrivals
# before it.
proc push {pins before} {
  set pushed 0.0
  foreach pin $pins time $before {
    set after [arrival $pin slow]
    if {$time ne "" && $after ne ""} { set pushed [expr {max($pushed, $after - $time)}] }
  }
  return $pushed
}

proc move_input {iterm net} {
  global_route -start_incremental
  $iterm disconnect
  $iterm connect $net
  global_route -end_incremental
  estimate_parasitics -global_routing
}

# Move a buffer's input to a net of its branch that brings its sinks into
# the window from low to high, aiming the latest sink at goal; nets of the
# SRAM taps are left alone. Keeps the best try, or the old net where no try
# is better.
proc retap {buffer sinks low high goal reach tries_limit} {
  set input [$buffer findITerm A]
  set old [$input getNet]
  lassign [window $sinks] early late
  set input_arrival [arrival [iterm_pin $input] slow]
  if {$late eq "" || $input_arrival eq ""} {
    puts "  [$buffer getName]: no arrival at its input or its sinks, left in place"
    return [list $old 0 $early $late]
  }
  set miss [expr {max(0.0, $late - $high) + max(0.0, $low - $early)}]
  set best [list $miss $old]
  set original_late $late
  set delay [expr {$late - $input_arrival}]
  lassign [$buffer getLocation] x y

  # Skip the nets below the buffer, which would close a loop
  set below {}
  set front [list [output_net $buffer]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      dict set below [$net getId] 1
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [is_tree_buffer [$iterm getInst]] && [output_net [$iterm getInst]] ne "NULL"} {
          lappend next [output_net [$iterm getInst]]
        }
      }
    }
    set front $next
  }

  set ranked {}
  foreach item [tree_nets [branch_root $buffer]] {
    lassign $item net driver
    if {$net eq $old || [dict exists $below [$net getId]] || [load_count $net] >= 8} continue
    if {[string match clock_tap_* [[$driver getInst] getName]] || [$driver getInst] eq $buffer} continue
    lassign [$driver getAvgXY] ok dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$distance > [dbu $reach]} continue
    set start [arrival [iterm_pin $driver] slow]
    if {$start eq ""} continue
    # Try only a net that the buffer's own delay says can bring the sinks
    # nearer the window: each try reroutes the nets it touches, and the
    # old net, rerouted when the buffer comes back, need not take its old
    # route. Tries on later nets of its gated tree once left the key
    # capture registers 0.23 ns later than before.
    set predicted_late [expr {$start + $delay}]
    set predicted_early [expr {$predicted_late - ($late - $early)}]
    set predicted_miss [expr {max(0.0, $predicted_late - $high) + max(0.0, $low - $predicted_early)}]
    if {$predicted_miss >= $miss} continue
    lappend ranked [list [expr {abs($start + $delay - $goal)}] $distance $net]
  }
  set tries 0
  foreach item [lsort -real -index 0 $ranked] {
    if {$tries >= $tries_limit || [lindex $best 0] == 0.0} break
    incr tries
    set net [lindex $item 2]
    set others [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { iterm_pin $iterm } else continue }]
    set others_before [lmap pin $others { arrival $pin slow }]
    move_input $input $net
    lassign [window $sinks] early late
    set miss [expr {max(0.0, $late - $high) + max(0.0, $low - $early)}]
    set pushed [push $others $others_before]
    puts [format "  on %s: %.3f to %.3f ns, other loads %.3f ns later" [$net getName] $early $late $pushed]
    if {$pushed > $::balance_push} continue
    if {$miss < [lindex $best 0]} { set best [list $miss $net] }
  }
  if {[$input getNet] ne [lindex $best 1]} { move_input $input [lindex $best 1] }
  lassign [window $sinks] early late
  if {[lindex $best 1] eq $old && $tries > 0 && $late > $original_late + 0.01} {
    puts [format "  %s: back on its old net, its latest sink %.3f ns later than before the tries" \
      [$buffer getName] [expr {$late - $original_late}]]
  }
  list [lindex $best 1] $tries $early $late
}

# Sinks of clk below each buffer of its trees
set subtrees {}
# The trees of the capture gates held in pin channels are left as built:
# their registers take the read data of the SRAMs beside them, whose taps,
# checked below, are set against those registers. Moved 0.36 ns earlier, the
# key capture registers left the key stack's clocks 0.21 ns after them, and
# no net of the tree within reach came early enough for its taps.
set held_gates [lmap {gate lower upper} $channel_gates { set gate }]
set roots [list [[$block findBTerm clk] getNet]]
foreach inst [$block getInsts] {
  if {[string match sg13g2_slgcp* [[$inst getMaster] getName]] && [$inst getName] ni $held_gates} {
    lappend roots [output_net $inst]
  }
}
puts "clk: trees of [join $held_gates {, }] left as built"
foreach root $roots {
  foreach item [tree_nets $root] {
    set inst [[lindex $item 1] getInst]
    if {[string match clock_tap_* [$inst getName]] || [string match aclk_* [$inst getName]]} continue
    set sinks [subtree_sinks $inst]
    if {[llength $sinks]} { dict set subtrees [$inst getName] $sinks }
  }
}
set latest {}
set leaves 0
dict for {name sinks} $subtrees {
  set driven [lmap iterm [[output_net [$block findInst $name]] getITerms] {
    if {[$iterm isInputSignal]} { set iterm } else continue
  }]
  if {[llength $driven] == [llength $sinks]} {
    dict set latest $name [lindex [window $sinks] 1]
  }
}
set sorted [lsort -real [dict values $latest]]
set median [lindex $sorted [expr {[llength $sorted] / 2}]]
set high [expr {$median + $balance_spread}]
set low [expr {$median - $balance_spread}]
set goal [expr {$high - 0.10}]
puts [format "clk: %d buffers, %d leaf buffers, latest sink %.3f to %.3f ns, median %.3f, window %.3f to %.3f" \
  [dict size $subtrees] [dict size $latest] [lindex $sorted 0] [lindex $sorted end] $median $low $high]

# Move whole subtrees that are late throughout, largest first
set moved 0
foreach name [lsort -command {apply {{a b} {
  expr {[llength [dict get $::subtrees $b]] - [llength [dict get $::subtrees $a]]}
}}} [dict keys $subtrees]] {
  set sinks [dict get $subtrees $name]
  if {[dict exists $latest $name]} continue
  lassign [window $sinks] early late
  if {$late eq "" || $late <= $high || $early < $median} continue
  lassign [retap [$block findInst $name] $sinks $low $high $goal $balance_reach $balance_tries] net tries after_early after_late
  if {$after_late < $late} { incr moved }
  puts [format "subtree %s (%d sinks): %.3f to %.3f -> %.3f to %.3f ns on %s after %d tries" \
    $name [llength $sinks] $early $late $after_early $after_late [$net getName] $tries]
}

# Then single leaf buffers, latest first
foreach {name value} [lsort -real -decreasing -stride 2 -index 1 $latest] {
  if {$value <= $high} break
  set sinks [dict get $subtrees $name]
  lassign [window $sinks] early late
  if {$late eq "" || $late <= $high} continue
  lassign [retap [$block findInst $name] $sinks $low $high $goal $balance_reach $balance_tries] net tries after_early after_late
  if {$after_late < $late} { incr moved }
  puts [format "leaf %s: latest %.3f -> %.3f ns on %s after %d tries" $name $late $after_late [$net getName] $tries]
}
puts "clk buffers moved: $moved"

# Delay buffers between an SRAM's tap and its clock pins
proc tap_chain {tap} {
  set chain {}
  set net [output_net $tap]
  while {1} {
    set loads [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $loads] != 1 || ![is_tree_buffer [[lindex $loads 0] getInst]]} break
    set inst [[lindex $loads 0] getInst]
    lappend chain $inst
    set net [output_net $inst]
  }
  return $chain
}

proc sram_lead {inst pins} {
  set captures [lindex [window [lmap flop [capture_flops $inst] { get_pins "[$flop getName]/CLK" }]] 0]
  list $captures [expr {$captures - [lindex [window $pins] 1]}]
}

# Check each SRAM tap against its capture registers again
# An SRAM whose captures moved ahead of it first loses the delay buffers
# behind its tap, then its tap moves to an earlier net.
set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
foreach inst $srams {
  set pins [lmap name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    clock_pin $inst $name
  }]
  lassign [sram_lead $inst $pins] captures lead
  set before $lead
  set tap [$block findInst "clock_tap_[string map {.u_macro {}} [$inst getName]]"]
  set chain [tap_chain $tap]
  while {$lead < $sram_lead_min && [llength $chain]} {
    set name [[lindex $chain end] getName]
    set chain [lrange $chain 0 end-1]
    unset_dont_touch [get_cells $name]
    global_route -start_incremental
    remove_buffers [get_cells $name]
    global_route -end_incremental
    estimate_parasitics -global_routing
    lassign [sram_lead $inst $pins] captures lead
    puts [format "  without %s: lead %.3f ns" $name $lead]
  }
  if {$lead >= $sram_lead_min} {
    puts [format "SRAM %s: lead %.3f -> %.3f ns on its captures, %d delay buffers left" [$inst getName] $before $lead [llength $chain]]
    continue
  }
  unset_dont_touch [get_cells [$tap getName]]
  lassign [retap $tap $pins [expr {$captures - $sram_lead_max}] [expr {$captures - $sram_lead_min}] \
    [expr {$captures - ($sram_lead_min + $sram_lead_max) / 2.0}] $sram_reach $sram_tries] net tries
  set_dont_touch [get_cells [$tap getName]]
  lassign [sram_lead $inst $pins] captures lead
  puts [format "SRAM %s: lead %.3f -> %.3f ns on %s after %d tries" [$inst getName] $before $lead [$net getName] $tries]
}
report_slack balanced $reports/slack.txt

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
