# Clock trees of secoc_cmac

source flow/common.tcl
source tools/pnr_hooks.tcl
set stage cts
set reports $build/$stage/reports
file mkdir $reports

# Read the placement at both corners
# read_stage loads the slow corner alone; hold repair needs the fast one too.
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
read_db $build/place/$design.odb
read_timing_setup
set block [ord::get_db_block]
set db [ord::get_db]

# Take the SRAM clock pins off clk
# The tree builder would give the SRAMs a tree of their own, balanced to
# their internal clock delay. They are hung on the register tree below.
set sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach name {A_CLK B_CLK} {
    set iterm [$inst findITerm $name]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    dict lappend sram_clock_pins [$inst getName] $name
    $iterm disconnect
  }
}
puts "Disconnected [llength [concat {*}[dict values $sram_clock_pins]]] clock pins of [dict size $sram_clock_pins] SRAMs"

# Build the trees
# IHP's fanout limit of 8 holds on clocks too. A leaf's registers lie within
# a bounded span, so that no leaf wire detours round a macro to reach one
# register in a pin channel: one such wire was 1.6 mm long and gave 255 ps
# of clock slew at the typical corner.
clock_tree_synthesis -sink_clustering_size 8 -sink_clustering_max_diameter $leaf_diameter {*}$tree_options
set ::clock_tree_built 1
estimate_parasitics -placement

# Hold the spare flops now that they are sinks of the trees
set spare_flops [lmap inst [[ord::get_db_block] getInsts] {
  if {[string match ${spare_prefix}* [$inst getName]] && ![$inst isDoNotTouch]} { $inst getName } else continue
}]
if {[llength $spare_flops]} { set_dont_touch [get_cells $spare_flops] }
puts "Spares: [llength $spare_flops] flops held"

# Hang a tap buffer on a net and time it: whether it fits the limits, the
# SRAM's slow arrival, and a line for the log. A misfit is taken off again.
proc try_tap {buffer inst pins net limit lead} {
  [$buffer findITerm A] connect $net
  estimate_parasitics -placement
  set fits 1
  set miss 0.0
  set late -1.0
  set report {}
  foreach scene {slow fast} {
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { arrival [clock_pin $inst $pin] $scene }]]
    lappend report [format "%s %.3f (limit %.3f)" $scene $latest [dict get $limit $scene]]
    if {$scene eq "slow"} {
      set slow $latest
      set miss [expr {max($miss, [dict get $limit slow] - $lead - $latest)}]
    }
    set miss [expr {max($miss, $latest - [dict get $limit $scene])}]
    set late [expr {max($late, $latest - [dict get $limit $scene])}]
    if {$latest > [dict get $limit $scene] || ($scene eq "slow" && $latest < [dict get $limit slow] - $lead)} {
      set fits 0
    }
  }
  if {!$fits} { [$buffer findITerm A] disconnect }
  list $fits $slow [join $report {; }] $miss $late
}

# Hang each SRAM on the register tree
# Each SRAM gets a buffer on a tree net with a free load, chosen so that
# the SRAM's clock arrives no later than any register that captures its read
# data (a two-port read leaves about 0.5 ns) and at most sram_lead earlier.
# The latest nets within reach are tried first, and one is kept only if the
# timer agrees: every picosecond of lead adds to the SRAM's long input hold
# time (1 ns at the slow corner) and to the skew.
set sram_margin 0.05
# The skew limit counts SRAM clock pins too: the registers spread about 0.4 ns,
# so an SRAM may lead its captures by 0.2 ns at most.
set sram_lead 0.20
set sram_reach 600.0
set sram_tries 60
set tap_master [$db findMaster sg13g2_buf_4]
set halo_offset [expr {$macro_halo + 2.0}]
set taps {}
set candidates [tree_nets [[$block findBTerm clk] getNet]]
foreach {name pins} $sram_clock_pins {
  set inst [$block findInst $name]
  set flops [capture_flops $inst]
  if {![llength $flops]} { error "$name: no register takes its read data" }
  foreach scene {slow fast} {
    set times [lsearch -all -inline -not [lmap flop $flops { arrival [get_pins "[$flop getName]/CLK"] $scene }] {}]
    dict set limit $scene [expr {[tcl::mathfunc::min {*}$times] - $sram_margin}]
  }

  # Place the buffer outside the halo, off the edge that carries the pins
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [[$inst findITerm $pin] getAvgXY] ok x y
    lappend xs $x
    lappend ys $y
  }
  set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
  set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
  set box [$inst getBBox]
  if {$y - [$box yMin] < [$box yMax] - $y} {
    set y [expr {[$box yMin] - [dbu $halo_offset]}]
  } else {
    set y [expr {[$box yMax] + [dbu $halo_offset]}]
  }

  set ranked {}
  foreach item $candidates {
    lassign $item net driver
    if {[load_count $net] >= 8} continue
    lassign [$driver getAvgXY] ok dx dy
    if {abs($dx - $x) + abs($dy - $y) > [dbu $sram_reach]} continue
    set start [arrival [get_pins "[[$driver getInst] getName]/[[$driver getMTerm] getName]"] slow]
    if {$start eq "" || $start > [dict get $limit slow]} continue
    lappend ranked [list $start [expr {abs($dx - $x) + abs($dy - $y)}] $net]
  }

  set tap_name "clock_tap_[string map {.u_macro {}} $name]"
  set buffer [odb::dbInst_create $block $tap_master $tap_name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set tap_net [odb::dbNet_create $block $tap_name]
  $tap_net setSigType CLOCK
  [$buffer findITerm X] connect $tap_net
  foreach pin $pins { [$inst findITerm $pin] connect $tap_net }

  # Latest nets first, skipping those that the buffer's least delay so far
  # makes too late; then nearest first
  set chosen {}
  set tries 0
  set closest {}
  set early {}
  foreach order [list [lsort -real -decreasing -index 0 $ranked] [lsort -real -index 1 $ranked]] {
    set step {}
    foreach item [lrange $order 0 [expr {$sram_tries - 1}]] {
      lassign $item start distance net
      if {$step ne "" && $start + 0.8 * $step > [dict get $limit slow]} continue
      incr tries
      lassign [try_tap $buffer $inst $pins $net $limit $sram_lead] fits latest report miss late
      set step [expr {$step eq "" ? $latest - $start : min($step, $latest - $start)}]
      if {$fits} { set chosen $net; break }
      if {$closest eq "" || $miss < [lindex $closest 0]} { set closest [list $miss $net $report] }
      if {$late <= 0.0 && ($early eq "" || $miss < [lindex $early 0])} { set early [list $miss $net $report] }
    }
    if {$chosen ne ""} break
  }

  # Else hang on the nearest net that is early enough and add buffers
  # behind the tap until the SRAM's clock comes within the lead.
  if {$chosen eq "" && [llength $ranked]} {
    set net [lindex [lsort -real -index 1 $ranked] 0 2]
    lassign [try_tap $buffer $inst $pins $net $limit $sram_lead] fits latest report
    if {$latest <= [dict get $limit slow]} {
      [$buffer findITerm A] connect $net
      set added 0
      set increment 0.0
      while {!$fits && $added < 8 && $latest + $increment <= [dict get $limit slow]} {
        set before $latest
        insert_buffer -buffer_cell [$tap_master getName] -net $tap_name \
          -buffer_name ${tap_name}_delay_$added -net_name ${tap_name}_delay_$added
        incr added
        [$buffer findITerm A] disconnect
        lassign [try_tap $buffer $inst $pins $net $limit $sram_lead] fits latest report
        [$buffer findITerm A] connect $net
        set increment [expr {$latest - $before}]
      }
      if {$fits} {
        set chosen $net
        append report "; $added buffers behind the tap"
        lappend taps {*}[lmap cell [get_cells ${tap_name}_delay_*] { get_full_name $cell }]
      }
    }
  }
  # Else take the net that is early at both corners and misses the lead by
  # least: an early SRAM clock costs only hold buffers, a late one breaks
  # its read paths.
  if {$chosen eq "" && $early ne ""} {
    lassign $early miss chosen report
    [$buffer findITerm A] connect $chosen
    append report [format "; the closest early tap, %.3f ns more lead than wanted" $miss]
    puts "Warning: $name: no tap within the lead"
  }
  # Last, take the net that missed the limits by least. Hold repair and the
  # clock check then see the SRAM's clock as it is.
  if {$chosen eq "" && $closest ne ""} {
    lassign $closest miss chosen report
    [$buffer findITerm A] connect $chosen
    append report [format "; the closest tap, %.3f ns outside the limits" $miss]
    puts "Warning: $name: no tap within the limits"
  }
  if {$chosen eq ""} {
    error "$name: none of [llength $ranked] tree nets within $sram_reach um gives a clock arrival up to [expr {$sram_lead * 1000}] ps ahead of its capture registers"
  }
  puts "SRAM $name: [join $pins {, }] on [$chosen getName] through $tap_name after $tries tries, [llength $flops] capture registers, $report"
  lappend taps $tap_name
}
set_dont_touch [get_cells $taps]

# Match aclk's mean latency to clk's
# The control tree is smaller and so earlier; the crossings between the
# two clocks would otherwise need hold buffers for the whole difference.
set aclk_target 0.10
set aclk_steps 0
set clk_means [dict create slow [mean_clock_arrival clk slow] fast [mean_clock_arrival clk fast]]
while {1} {
  set gaps [dict map {scene mean} $clk_means { expr {$mean - [mean_clock_arrival aclk $scene]} }]
  puts [format "clk leads aclk by %.3f ns (slow), %.3f ns (fast) after %d delay buffers" \
    [dict get $gaps slow] [dict get $gaps fast] $aclk_steps]
  if {[dict get $gaps slow] <= $aclk_target || $aclk_steps >= 20} break
  set root [[$block findBTerm aclk] getNet]
  insert_buffer -buffer_cell sg13g2_buf_2 -net [$root getName] \
    -buffer_name aclk_delay_$aclk_steps -net_name aclk_delay_$aclk_steps
  incr aclk_steps
  estimate_parasitics -placement
}

# Constraints again, now with the port budgets on the built trees
read_timing_setup
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Worst slack and total negative slack at each corner, in ns.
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
report_slack tree $reports/slack.txt

# Repair setup, then hold
# Hold into the SRAMs needed a margin of 0.1 ns at sign-off, so every end
# gets it.
set hold_margin 0.10
repair_timing -setup -setup_margin 0.05
report_slack setup $reports/slack.txt
repair_timing -hold -hold_margin $hold_margin
report_slack hold $reports/slack.txt

detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack placed $reports/slack.txt

# Report the trees
foreach scene {slow fast} {
  report_clock_latency -scenes $scene -digits 3 > $reports/latency_$scene.rpt
}
report_cts -out_file $reports/cts.rpt
set channel [open $reports/sram_taps.txt w]
foreach {name pins} $sram_clock_pins {
  set inst [$block findInst $name]
  set flops [capture_flops $inst]
  foreach scene {slow fast} {
    set earliest [tcl::mathfunc::min {*}[lsearch -all -inline -not [lmap flop $flops { arrival [get_pins "[$flop getName]/CLK"] $scene }] {}]]
    set latest [tcl::mathfunc::max {*}[lmap pin $pins { arrival [clock_pin $inst $pin] $scene }]]
    set line [format "%-22s %-4s SRAM %.3f  earliest capture %.3f  lead %6.3f" $name $scene $latest $earliest [expr {$earliest - $latest}]]
    puts $line
    puts $channel $line
  }
}
close $channel
foreach clock {clk aclk} {
  foreach scene {slow fast} {
    puts [format "Mean latency of %s at %s: %.3f ns" $clock $scene [mean_clock_arrival $clock $scene]]
  }
}
report_checks -path_delay max -group_path_count 10 -fields {slew capacitance fanout} -digits 3 > $reports/setup_paths.rpt
report_checks -path_delay min -group_path_count 10 -digits 3 > $reports/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 3 > $reports/electrical.rpt
tee -file $reports/area.rpt report_design_area

write_stage $stage
