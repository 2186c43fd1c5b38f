# Scan chain stitch of secoc_cmac

source flow/common.tcl
set stage scan_stitch
set reports $build/$stage/reports
file mkdir $reports
read_stage pdn

# Place once to learn where the flops are
global_placement -density $place_density

set block [ord::get_db_block]
set db [ord::get_db]

# Sort the scan flops by clock
proc scan_flops {clock} {
  set found {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { lappend found $inst }
  }
  return $found
}
set clk_flops [scan_flops clk]
set aclk_flops [scan_flops aclk]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr count }
}
if {$count != [llength $clk_flops] + [llength $aclk_flops]} {
  error "$count scan flops, but [llength $clk_flops] on clk and [llength $aclk_flops] on aclk"
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order flops in bands of rows, snaking east and west, so that each link is short.
proc snake {insts} {
  global scan_band
  set band [dbu $scan_band]
  set keyed {}
  foreach inst $insts {
    lassign [center $inst] x y
    set row [expr {$y / $band}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $inst]
  }
  lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Split flops into equal chains, in slices from west to east.
proc split_chains {insts count} {
  set keyed [lmap inst $insts { list [lindex [center $inst] 0] $inst }]
  set sorted [lmap item [lsort -integer -index 0 $keyed] { lindex $item 1 }]
  set chains {}
  set total [llength $sorted]
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    lappend chains [snake [lrange $sorted $first $last]]
  }
  return $chains
}

proc is_synchronizer {inst} {
  global synchronizer_patterns
  foreach pattern $synchronizer_patterns {
    if {[string match $pattern [$inst getName]]} { return 1 }
  }
  return 0
}

# A flop whose reset pin is driven by logic, not by a tie cell.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  set net [$iterm getNet]
  if {[llength [$net getBTerms]]} { return 1 }
  foreach other [$net getITerms] {
    if {[$other isOutputSignal]} {
      return [expr {![string match sg13g2_tie* [[[$other getInst] getMaster] getName]]}]
    }
  }
  return 0
}

# End each chain on a flop with reset, so that scan_out is known once reset
# is asserted. A synchronizer flop never ends a chain.
proc settle_end {chain} {
  for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
    set inst [lindex $chain $index]
    if {![is_synchronizer $inst] && [has_reset $inst]} break
  }
  if {$index < 0} { error "a chain holds no flop with reset outside the synchronizers" }
  set last [lindex $chain $index]
  concat [lreplace $chain $index $index] [list $last]
}

# A flop that may end a chain
proc can_end {inst} {
  expr {![is_synchronizer $inst] && [has_reset $inst]}
}

# Give a chain that holds no flop that may end it the nearest such flop of
# another chain of its clock that has one to spare, appended at its end.
# Chains cut by location can fall wholly on registers without reset, such as
# the pass-through's.
proc lend_ends {chains} {
  for {set index 0} {$index < [llength $chains]} {incr index} {
    set chain [lindex $chains $index]
    set eligible 0
    foreach inst $chain { if {[can_end $inst]} { incr eligible } }
    if {$eligible} continue
    lassign [[lindex $chain end] getLocation] x y
    set best {}
    for {set other_index 0} {$other_index < [llength $chains]} {incr other_index} {
      if {$other_index == $index} continue
      set other [lindex $chains $other_index]
      set spare 0
      foreach inst $other { if {[can_end $inst]} { incr spare } }
      if {$spare < 2} continue
      foreach inst $other {
        if {![can_end $inst]} continue
        lassign [$inst getLocation] ox oy
        set distance [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $other_index $inst]
        }
      }
    }
    if {$best eq {}} { error "no chain has a flop with reset to spare for chain $index" }
    lassign $best distance other_index inst
    set other [lindex $chains $other_index]
    set other [lreplace $other [lsearch -exact $other $inst] [lsearch -exact $other $inst]]
    lset chains $other_index $other
    lset chains $index [concat $chain [list $inst]]
    puts "Chain $index: borrowed [$inst getName] from chain $other_index, [format %.1f [expr {$distance / 1000.0}]] um away"
  }
  return $chains
}

set chains [concat [lend_ends [split_chains $clk_flops $scan_chains_clk]] [split_chains $aclk_flops $scan_chains_aclk]]

# The net on a flop's Q, made if Q drives nothing yet.
proc output_net {inst} {
  set iterm [$inst findITerm Q]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_scan_q"]
    $iterm connect $net
  }
  return $net
}

# Free a scan output port of the tie cell that holds it low. Once synthesis
# buffers are gone the port may share its tie net with other constant pins:
# then the port alone moves to a net of its own.
proc free_port {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  set shared 0
  if {$net ne "NULL"} {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { set shared 1 }
    }
    if {[llength [$net getBTerms]] > 1} { set shared 1 }
  }
  if {$net eq "NULL" || $shared} {
    if {$net ne "NULL"} { $bterm disconnect }
    set net [odb::dbNet_create $block "${port}_chain"]
    $bterm connect $net
    return $net
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$inst getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { odb::dbInst_destroy $inst }
  }
  return $net
}

proc input_net {port} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# Stitch each chain from its scan_in to its scan_out port
set buffer_master [$db findMaster $scan_out_buffer]
set channel [open $reports/chains.txt w]
set index 0
foreach chain $chains {
  set chain [settle_end $chain]
  set net [input_net "scan_in\[$index\]"]
  foreach inst $chain {
    [$inst findITerm SCD] connect $net
    set net [output_net $inst]
  }
  set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$index"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm X] connect [free_port "scan_out\[$index\]"]
  lassign [center [lindex $chain end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$index < $scan_chains_clk ? "clk" : "aclk"}]
  puts "Chain $index on $clock: [llength $chain] flops, ends at [[lindex $chain end] getName]"
  puts $channel "chain $index $clock [llength $chain]"
  foreach inst $chain { puts $channel "  [$inst getName]" }
  incr index
}
close $channel
global_connect

write_stage $stage
