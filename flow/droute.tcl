# Detailed routing of secoc_cmac

source flow/common.tcl
source tools/pnr_hooks.tcl
set stage droute
set reports $build/$stage/reports
file mkdir $reports

# Read the global routes at both corners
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
read_db $build/groute/$design.odb
set ::clock_tree_built 1
read_timing_setup
set_propagated_clock [all_clocks]

proc report_slack {label file} {
  set channel [open $file a]
  foreach scene {slow fast} {
    set corner [sta::find_scene $scene]
    set line [format "%-9s %-4s setup %7.3f %9.3f  hold %7.3f %9.3f" $label $scene \
      [expr {[sta::worst_slack_scene $corner max] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner max] * 1e9}] \
      [expr {[sta::worst_slack_scene $corner min] * 1e9}] [expr {[sta::total_negative_slack_scene_cmd $corner min] * 1e9}]]
    puts $line
    puts $channel $line
  }
  close $channel
}
file delete $reports/slack.txt

# Count the markers in a router report; a missing report is an error.
proc marker_count {file} {
  set channel [open $file]
  set count [regexp -all -line {^violation type:} [read $channel]]
  close $channel
  return $count
}

# Route
# The time limit ends a route that does not converge; its markers are
# then counted and the stage fails below.
set route_limit [expr {[info exists ::env(ROUTE_TIME_LIMIT)] ? $::env(ROUTE_TIME_LIMIT) : 5400}]
set bottom [lindex $signal_layers 1]
set top [lindex $signal_layers end]
file delete $reports/drc.rpt
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
  {*}[route_limit_options $route_limit] -verbose 1
set markers [marker_count $reports/drc.rpt]
puts "Router markers: $markers"

# Repair antennas the route left
set antennas [check_antennas -report_file $reports/antenna.rpt]
if {$antennas > 0} {
  repair_antennas sg13g2_antennanp -ratio_margin 10
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[route_limit_options $route_limit] -verbose 1
  set markers [marker_count $reports/drc.rpt]
  set antennas [check_antennas -report_file $reports/antenna.rpt]
}
puts "Antenna violations: $antennas"

# Write the routes before extraction, which drops the router's patches
write_stage $stage

# Time on extracted wires
# The extraction refuses a layout with shorts; the markers then tell why.
proc time_extracted {label} {
  global build stage design platform reports
  if {[catch { extract_routed } message]} {
    puts "No timing on extracted wires: $message"
    return 0
  }
  write_spef $build/$stage/$design.spef
  read_spef $build/$stage/$design.spef
  report_slack $label $reports/slack.txt
  return 1
}

# The project's own margins on the extracted wires: sign-off read hold
# within 5 ps of this stage, and a round that only met zero left 5 ps of
# hold at the fast corner. Sign-off read setup within 25 ps in release 1.2,
# but 85 ps below this stage's +0.238 ns on a trial base with the 2:1 die,
# so setup must reach the sign-off goal of 0.20 ns with 0.12 ns to spare.
set setup_goal 0.32
set hold_goal 0.04
set repair_rounds_max 6
proc timing_met {} {
  global setup_goal hold_goal
  foreach scene {slow fast} {
    if {[sta::worst_slack_scene [sta::find_scene $scene] max] < $setup_goal} { return 0 }
    if {[sta::worst_slack_scene [sta::find_scene $scene] min] < $hold_goal} { return 0 }
  }
  return 1
}

# Loads and slews within a share of their limits
# The sign-off's slow corner adds 12% to the extracted capacitance, so a
# net that uses over 85% of its limit here goes to another round: a repair
# buffer that drove 3.7 mm of detoured wire used 96% of its limit here and
# 107% at sign-off.
set load_share_spare 0.15
proc loads_met {} {
  global load_share_spare
  expr {[sta::max_capacitance_check_slack_limit] >= $load_share_spare && [sta::max_slew_check_slack_limit] >= $load_share_spare}
}

set extracted [time_extracted extracted]

# Delay the SRAM clocks that lead their captures by far
# The global routes foretold the key stack's SRAM clocks about 0.2 ns later
# than they routed, so those SRAMs led their capture registers by 0.28 to
# 0.35 ns and set the clock skew. On the extracted wires each SRAM that
# leads by more than sram_lead_max at the slow corner gets one buffer behind
# its tap, kept if its lead stays at least sram_lead_min there and
# sram_fast_lead_min at the fast corner. A second buffer behind the tap of
# u_key_hi left hold misses at its data pins that repair could not clear at
# the fast corner. The new net is timed without wires until the next
# extraction, which makes the lead look a little longer than it is, hence
# the floors. The skew counts SRAM clock pins, and an SRAM that led by
# 0.244 ns was the earliest sink of 0.759 ns of skew. The registers of the
# gated base spread over 0.43 ns, so a skew of 0.55 ns leaves an SRAM
# 0.12 ns of lead. An SRAM that leads by less than a floor, as the key stack's
# did once the spare field took places near it, gets a stronger tap buffer
# instead, where one raises its lesser lead.
set sram_lead_min 0.08
set sram_fast_lead_min 0.03
set sram_lead_max 0.12
set sram_tap_masters {sg13g2_buf_8 sg13g2_buf_16}
set sram_trim_masters {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8}
proc sram_leads {captures pins} {
  lmap scene {slow fast} {
    set earliest [tcl::mathfunc::min {*}[lsearch -all -inline -not [lmap pin $captures { arrival $pin $scene }] {}]]
    expr {$earliest - [tcl::mathfunc::max {*}[lmap pin $pins { arrival $pin $scene }]]}
  }
}
# Put a buffer of a master between an SRAM's clock pins and their driver;
# the tool adds a number to the given name, so the new buffer's name comes
# from the SRAM's clock net, which it now drives.
proc trim_buffer {inst master net prefix} {
  insert_buffer -buffer_cell $master -net $net -buffer_name $prefix -net_name $prefix
  set name [lindex [lmap iterm [[[$inst findITerm A_CLK] getNet] getITerms] {
    if {[$iterm isOutputSignal]} { [$iterm getInst] getName } else continue
  }] 0]
  if {![string match ${prefix}* $name]} { error "$prefix: no new buffer drives [$inst getName]'s clock" }
  return $name
}

proc trim_sram_leads {} {
  global sram_lead_min sram_fast_lead_min sram_lead_max sram_tap_masters sram_trim_masters sram_trims_max
  set block [ord::get_db_block]
  set srams [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
  foreach inst $srams {
    set pins [lmap name {A_CLK B_CLK} {
      set iterm [$inst findITerm $name]
      if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
      clock_pin $inst $name
    }]
    set captures [lmap flop [capture_flops $inst] { get_pins "[$flop getName]/CLK" }]
    set before [sram_leads $captures $pins]
    set leads $before
    set added 0
    # Try each trim buffer behind the tap and keep the one that leaves the
    # least lead above both floors; a second may follow. Their delays differ
    # by tens of picoseconds, where one size left the lead at twice the bound.
    while {[lindex $leads 0] > $sram_lead_max && $added < $sram_trims_max} {
      set prefix "clock_trim_[string map {.u_macro {}} [$inst getName]]_$added"
      set net [[[$inst findITerm A_CLK] getNet] getName]
      set driver [get_cells -of_objects [get_pins -of_objects [get_nets $net] -filter "direction == output"]]
      unset_dont_touch $driver
      unset_dont_touch [get_nets $net]
      set best {}
      foreach master $sram_trim_masters {
        # Removing a trial buffer keeps its output net, so the SRAM's clock
        # net is found again before each try
        set net [[[$inst findITerm A_CLK] getNet] getName]
        unset_dont_touch [get_nets $net]
        set name [trim_buffer $inst $master $net $prefix]
        set trial [sram_leads $captures $pins]
        remove_buffers [get_cells $name]
        if {[$block findInst $name] ne "NULL"} { error "$name: the trial buffer could not be removed" }
        if {[lindex $trial 0] >= $sram_lead_min && [lindex $trial 1] >= $sram_fast_lead_min
            && ($best eq "" || [lindex $trial 0] < [lindex $best 1 0])} {
          set best [list $master $trial]
        }
      }
      if {$best eq ""} {
        set_dont_touch $driver
        break
      }
      set net [[[$inst findITerm A_CLK] getNet] getName]
      unset_dont_touch [get_nets $net]
      set name [trim_buffer $inst [lindex $best 0] $net $prefix]
      set_dont_touch [get_cells $name]
      set_dont_touch $driver
      set leads [sram_leads $captures $pins]
      incr added
    }

    set sized ""
    # Give a tap whose SRAM trails or barely leads its captures a stronger
    # buffer, the strongest that raises the lesser lead
    if {[lindex $leads 0] < $sram_lead_min || [lindex $leads 1] < $sram_fast_lead_min} {
      set tap [get_cells "clock_tap_[string map {.u_macro {}} [$inst getName]]"]
      set original [get_property [get_lib_cells -of_objects $tap] name]
      set best [list [tcl::mathfunc::min {*}$leads] $original $leads]
      unset_dont_touch $tap
      foreach master $sram_tap_masters {
        replace_cell $tap $master
        set trial [sram_leads $captures $pins]
        if {[tcl::mathfunc::min {*}$trial] > [lindex $best 0]} { set best [list [tcl::mathfunc::min {*}$trial] $master $trial] }
      }
      replace_cell $tap [lindex $best 1]
      set_dont_touch $tap
      set leads [lindex $best 2]
      if {[lindex $best 1] ne $original} { set sized ", tap now [lindex $best 1]" }
    }
    puts [format "SRAM %s: lead %.3f -> %.3f ns slow, %.3f -> %.3f ns fast, on %d captures, %d buffer behind its tap%s" \
      [$inst getName] [lindex $before 0] [lindex $leads 0] [lindex $before 1] [lindex $leads 1] [llength $captures] $added $sized]
  }
}

# Move far clock sinks to a nearer leaf
# A leaf of the tree can hold a register whose route detours round a macro:
# a capture register in the key stack's pin channel, on a leaf above the
# stack, got 1.6 mm of wire and 255 ps of clock slew at the typical corner,
# over the sign-off's 150 ps. On the extracted wires each
# register clock pin over clock_sink_slew_max at the slow corner therefore
# moves to the leaf net with a free load whose driver is nearest to it,
# among those within clock_sink_reach. Where none has room, it trades
# leaves with the sink of a nearer leaf that lies nearest to its own leaf
# buffer. A leaf buffer of its own made it the latest sink by 0.16 ns, and
# moving the register to its leaf left 370 fF on the SRAM output that it
# captures (64 fF allowed).
set clock_sink_slew_max 0.20
set clock_sink_reach 150.0
# A clock gate's tap sets the clock of every register behind it, so its
# clock pin moves only to a leaf whose buffer is no later than its own: a
# K1 capture gate moved 150 um to a leaf 1.1 ns later made its 128 capture
# registers launch that much later into round 1.
set clock_gate_later_max 0.02
proc leaf_arrival {driver} {
  set value [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
  expr {$value eq {} ? 1e9 : $value}
}
proc pin_slew {pin} {
  tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]
}
proc leaf_nets {} {
  set block [ord::get_db_block]
  set roots [list [[$block findBTerm clk] getNet] [[$block findBTerm aclk] getNet]]
  foreach inst [$block getInsts] {
    if {[string match sg13g2_slgcp* [[$inst getMaster] getName]]} { lappend roots [[$inst findITerm GCLK] getNet] }
  }
  set leaves {}
  foreach root $roots {
    foreach item [tree_nets $root] {
      lassign $item net driver
      set registers 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} { incr registers }
      }
      if {$registers} { lappend leaves [list $net $driver $root] }
    }
  }
  return $leaves
}
proc move_far_clock_sinks {} {
  global clock_sink_slew_max clock_sink_reach clock_gate_later_max
  set leaves [leaf_nets]
  set moved 0
  foreach leaf $leaves {
    lassign $leaf net driver root
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set inst [$iterm getInst]
      if {[$inst isDoNotTouch]} continue
      set pin [get_pins "[$inst getName]/CLK"]
      set before [pin_slew $pin]
      if {$before <= $clock_sink_slew_max} continue
      set gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
      set latest {}
      if {$gate} { set latest [expr {[leaf_arrival $driver] + $clock_gate_later_max}] }
      lassign [$inst getLocation] x y
      set ranked {}
      foreach other $leaves {
        lassign $other other_net other_driver other_root
        if {$other_net eq $net || $other_root ne $root || [load_count $other_net] >= 8} continue
        if {$gate && [leaf_arrival $other_driver] > $latest} continue
        lassign [$other_driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance <= [dbu $clock_sink_reach]} { lappend ranked [list $distance $other_net] }
      }
      if {[llength $ranked]} {
        set target [lindex [lsort -integer -index 0 $ranked] 0 1]
        $iterm disconnect
        $iterm connect $target
        puts [format "Clock sink %s: %s -> %s, slew %.3f ns before" [$inst getName] [$net getName] [$target getName] $before]
        incr moved
        continue
      }

      # Else trade places with the sink of a nearer full leaf that lies
      # nearest to this leaf's buffer, so that both wires get short
      set best {}
      lassign [$driver getAvgXY] ok lx ly
      foreach item [lsort -integer -index 0 [lmap other $leaves {
        lassign $other other_net other_driver other_root
        if {$other_net eq $net || $other_root ne $root} continue
        if {$gate && [leaf_arrival $other_driver] > $latest} continue
        lassign [$other_driver getAvgXY] ok dx dy
        set distance [expr {abs($dx - $x) + abs($dy - $y)}]
        if {$distance > [dbu $clock_sink_reach]} continue
        list $distance $other_net
      }]] {
        set other_net [lindex $item 1]
        foreach other_iterm [$other_net getITerms] {
          if {![$other_iterm isInputSignal] || [[$other_iterm getMTerm] getName] ne "CLK"} continue
          # Spare flops are dont_touch, so their clock pins stay where they are
          if {[[$other_iterm getInst] isDoNotTouch]} continue
          lassign [[$other_iterm getInst] getLocation] sx sy
          set distance [expr {abs($sx - $lx) + abs($sy - $ly)}]
          if {$best eq {} || $distance < [lindex $best 0]} { set best [list $distance $other_iterm $other_net] }
        }
      }
      if {$best eq {} || [lindex $best 0] > [dbu $clock_sink_reach]} {
        puts [format "Clock sink %s: %.3f ns of slew, no leaf within reach to move to or trade with" [$inst getName] $before]
        continue
      }
      lassign $best distance other_iterm other_net
      $iterm disconnect
      $other_iterm disconnect
      $iterm connect $other_net
      $other_iterm connect $net
      puts [format "Clock sink %s: %.3f ns of slew, traded leaves with %s (%s <-> %s)" [$inst getName] $before \
        [[$other_iterm getInst] getName] [$net getName] [$other_net getName]]
      incr moved
    }
  }
  puts "Clock sinks moved: $moved"
}

# Repair what the detailed routes cost, and route the changes
# A round reroutes only the nets it touched; a few rounds may be needed.
# The first round always runs, for the slews and loads of long routes. The
# sign-off's slow corner adds 12% to the extracted capacitance, and read
# 0.25 ns less setup slack than this stage, hence the setup margin.
# Stop once a round gains less than 5 ps of setup with the loads met. Later
# rounds then only reroute what they touch around the congestion, and a
# sixth round's detours took 0.17 ns of setup from the base's key captures.
set round 0
set progress 1
set last_setup -1e9
while {$extracted && $progress && ($round == 0 || ![timing_met] || ![loads_met]) && $round < $repair_rounds_max} {
  incr round
  global_route -start_incremental
  if {$round == 1} {
    trim_sram_leads
    move_far_clock_sinks
  }
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin 0.30
  repair_timing -hold -hold_margin 0.10 -skip_size_down
  # Repair loads again: hold buffers hung on repair buffers left three of
  # them over their capacitance limit at the sign-off's slow corner. Hold
  # comes last, because those load buffers sped up paths into u_key_lo's
  # data pins and left them 5 ps of hold. Hold repair pads with buffers and
  # makes no cell smaller: it took back the load repair's sizes on 31 cells
  # in every round, and left a buf_1 of the path into u_sub_lo's data pins
  # with 960 um of wire, 4% over its limit at the sign-off's slow corner.
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -hold -hold_margin 0.10 -skip_size_down
  detailed_placement
  global_route -end_incremental
  file delete $reports/drc.rpt
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[route_limit_options $route_limit] -verbose 1
  set markers [marker_count $reports/drc.rpt]
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "After repair round $round: $markers router markers, $antennas antenna violations"
  write_stage $stage
  set extracted [time_extracted "round $round"]
  if {$extracted} {
    set setup_now [sta::worst_slack_scene [sta::find_scene slow] max]
    set progress [expr {![loads_met] || $setup_now > $last_setup + 0.005}]
    set last_setup $setup_now
  }
}

# Repair loads and size the worst paths once more on the wires extracted
# with the cut resistances of sizing_cut_ohms. Load repair buffers only the
# nets over their limits there, and timing repair only sizes cells, so routes
# change little where the layout is crowded: with those resistances in every
# round, the first round's buffers left the derivative 40 router markers.
if {$extracted && $markers == 0 && $antennas == 0 && [llength $sizing_cut_ohms]} {
  set extraction_cut_ohms $sizing_cut_ohms
  time_extracted "cut ohms"
  global_route -start_incremental
  repair_design -slew_margin $repair_slew_margin -cap_margin $repair_cap_margin
  repair_timing -setup -setup_margin 0.30 -skip_buffering -skip_gate_cloning
  detailed_placement
  global_route -end_incremental
  file delete $reports/drc.rpt
  detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $bottom -top_routing_layer $top \
    {*}[route_limit_options $route_limit] -verbose 1
  set markers [marker_count $reports/drc.rpt]
  set antennas [check_antennas -report_file $reports/antenna.rpt]
  puts "After sizing: $markers router markers, $antennas antenna violations"
  write_stage $stage
  set extracted [time_extracted "sized"]
}

if {$extracted} {
  report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
  report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
}

if {$markers > 0 || $antennas > 0} {
  error "routing left $markers router markers and $antennas antenna violations; see $reports"
}
