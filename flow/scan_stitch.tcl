# Scan chain stitch of secoc_cmac

source flow/common.tcl
set stage scan_stitch
set reports $build/$stage/reports
file mkdir $reports
read_stage pdn

# Place once to learn where the flops are
global_placement {*}$stitch_place_options -density $place_density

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
proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Spare field
# Clusters go on a grid over the free standard-cell area, and at half the
# pitch over a box of each of the control, command and tag units, as this
# placement has put their registers. Each cluster is placed legally and
# LOCKED, so that the placer works around it and no later step moves it.
set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Row segments by height; macros split a row into several
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]
set row_step [expr {[lindex $row_ys 1] - [lindex $row_ys 0]}]

# The segment at a height that holds a span, or empty
proc segment_at {y x0 x1} {
  global row_segments
  if {![dict exists $row_segments $y]} { return {} }
  foreach segment [dict get $row_segments $y] {
    lassign $segment sx0 sx1
    if {$x0 >= $sx0 && $x1 <= $sx1} { return $segment }
  }
  return {}
}

# Boxes that no cluster may touch: macros and register boxes with their
# margins, and placement blockages
set keepouts {}
set halo [expr {int([dbu [expr {$macro_halo + $spare_macro_margin}]])}]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
    [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
}
set margin [expr {int([dbu $spare_region_margin])}]
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Cluster size from its masters
proc row_width {entries} {
  global db
  set width 0
  foreach entry $entries {
    lassign $entry kind master count
    incr width [expr {$count * [[$db findMaster $master] getWidth]}]
  }
  return $width
}
set cluster_width [expr {max([row_width $spare_flops], [row_width $spare_gates])}]
set cluster_height [expr {2 * $row_step}]
set cluster_area 0.0
foreach entry [concat $spare_flops $spare_gates] {
  lassign $entry kind master count
  set master [$db findMaster $master]
  set cluster_area [expr {$cluster_area + $count * [um [$master getWidth]] * [um [$master getHeight]]}]
}

# Standard-cell area and each unit's registers, from the placed logic
set cell_area 0.0
set box_names [dict keys $spare_boxes]
foreach name $box_names {
  set box_x($name) {}
  set box_y($name) {}
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master findMTerm CLK] eq "NULL" || [$master findMTerm GCLK] ne "NULL"} continue
  dict for {name pattern} $spare_boxes {
    if {[string match $pattern [$inst getName]]} {
      lassign [center $inst] x y
      lappend box_x($name) $x
      lappend box_y($name) $y
      break
    }
  }
}

# Dense boxes from the quantiles of their units' registers
proc quantiles {values low high} {
  set sorted [lsort -integer $values]
  set count [llength $sorted]
  list [lindex $sorted [expr {int($low * $count)}]] [lindex $sorted [expr {max(int($high * $count) - 1, 0)}]]
}
set dense_boxes {}
foreach name $box_names {
  if {![llength $box_x($name)]} { error "no register matches [dict get $spare_boxes $name] for spare box $name" }
  lassign [quantiles $box_x($name) {*}$spare_box_quantiles] x0 x1
  lassign [quantiles $box_y($name) {*}$spare_box_quantiles] y0 y1
  lappend dense_boxes [list $name $x0 $y0 $x1 $y1]
  puts [format "Spares: box %s (%.0f %.0f) (%.0f %.0f) um from %d registers" \
    $name [um $x0] [um $y0] [um $x1] [um $y1] [llength $box_x($name)]]
}

proc inside_core {x0 y0 x1 y1} {
  global core
  expr {$x0 >= [$core xMin] && $y0 >= [$core yMin] && $x1 <= [$core xMax] && $y1 <= [$core yMax]}
}
proc is_free {x0 y0 x1 y1} {
  global keepouts
  if {![inside_core $x0 $y0 $x1 $y1]} { return 0 }
  foreach box $keepouts {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} { return 0 }
  }
  return 1
}

# Lower left corner of a legal cluster box nearest to a point: on a row
# with one more row above it, on the site grid, clear of every keep-out and
# of the clusters placed so far. Offsets are tried nearest first, out to
# the reach; empty if none is free.
proc offsets {reach} {
  set step [expr {int([dbu 10.0])}]
  set found {}
  for {set dy -$reach} {$dy <= $reach} {incr dy $step} {
    for {set dx -$reach} {$dx <= $reach} {incr dx $step} {
      lappend found [list [expr {abs($dx) + abs($dy)}] $dx $dy]
    }
  }
  lsort -integer -index 0 $found
}
proc cluster_spot {x y reach taken} {
  global row_ys row_step cluster_width cluster_height site_width offset_cache
  if {![info exists offset_cache($reach)]} { set offset_cache($reach) [offsets $reach] }
  set bottom [lindex $row_ys 0]
  foreach offset $offset_cache($reach) {
    lassign $offset distance dx dy
    set index [expr {int(round(double($y + $dy - $cluster_height / 2 - $bottom) / $row_step))}]
    set row_y [expr {$bottom + $index * $row_step}]
    set x0 [expr {$x + $dx - $cluster_width / 2}]
    set segment [segment_at $row_y $x0 [expr {$x0 + $cluster_width}]]
    if {$segment eq {}} continue
    set x0 [expr {[lindex $segment 0] + (($x0 - [lindex $segment 0]) / $site_width) * $site_width}]
    set x1 [expr {$x0 + $cluster_width}]
    set y1 [expr {$row_y + $cluster_height}]
    if {[segment_at $row_y $x0 $x1] eq {} || [segment_at [expr {$row_y + $row_step}] $x0 $x1] eq {}} continue
    if {![is_free $x0 $row_y $x1 $y1]} continue
    set clash 0
    foreach box $taken {
      lassign $box tx0 ty0 tx1 ty1
      if {$x0 < $tx1 && $tx0 < $x1 && $row_y < $ty1 && $ty0 < $y1} { set clash 1; break }
    }
    if {$clash} continue
    return [list $distance $x0 $row_y]
  }
  return {}
}

# Grid points: the pitch gives the field its share of the cell area
# Each box then takes a lattice at half the pitch, centred on the box, with
# a point in every cell of the box, so a box narrower than the half pitch
# still gets one. A lattice point is left out where a point already planned
# lies in the same box within a quarter pitch on both axes.
proc lattice {low high step} {
  set count [expr {max(1, int(ceil(double($high - $low) / $step)))}]
  set first [expr {($low + $high) / 2 - ($count - 1) * $step / 2}]
  set values {}
  for {set index 0} {$index < $count} {incr index} { lappend values [expr {$first + $index * $step}] }
  return $values
}
proc grid_points {pitch} {
  global core dense_boxes
  set points {}
  for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
      lappend points [list $x $y {}]
    }
  }
  set half [expr {$pitch / 2}]
  set quarter [expr {$pitch / 4}]
  foreach box $dense_boxes {
    lassign $box name x0 y0 x1 y1
    foreach x [lattice $x0 $x1 $half] {
      foreach y [lattice $y0 $y1 $half] {
        set near 0
        foreach point $points {
          lassign $point px py
          if {$px >= $x0 && $px <= $x1 && $py >= $y0 && $py <= $y1 &&
              abs($px - $x) < $quarter && abs($py - $y) < $quarter} { set near 1; break }
        }
        if {!$near} { lappend points [list $x $y $name] }
      }
    }
  }
  return $points
}
proc place_clusters {pitch} {
  global cluster_width cluster_height
  set spots {}
  set taken {}
  foreach point [grid_points $pitch] {
    lassign $point x y box
    set reach [expr {$box ne {} ? $pitch / 4 : $pitch / 2}]
    set spot [cluster_spot $x $y $reach $taken]
    if {$spot eq {}} continue
    lassign $spot distance x0 y0
    lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
    lappend spots [list $x0 $y0 $box]
  }
  return $spots
}
set wanted [expr {$spare_area_share * $cell_area / $cluster_area}]
set free_area [expr {double([$core dx]) * [$core dy]}]
foreach box $keepouts {
  lassign $box x0 y0 x1 y1
  set free_area [expr {$free_area - double($x1 - $x0) * ($y1 - $y0)}]
}
set pitch_step [expr {int([dbu 10.0])}]
set pitch [expr {(int(sqrt(max($free_area, 0.0) / $wanted) / $pitch_step) + 4) * $pitch_step}]
set spots [place_clusters $pitch]
while {[llength $spots] >= $wanted} {
  set pitch [expr {$pitch + $pitch_step}]
  set spots [place_clusters $pitch]
}
while {[llength $spots] < $wanted && $pitch > 10 * $pitch_step} {
  set pitch [expr {$pitch - $pitch_step}]
  set spots [place_clusters $pitch]
}
puts [format "Spares: pitch %.0f um, %d clusters for %.0f wanted, %.1f um2 each" \
  [um $pitch] [llength $spots] $wanted $cluster_area]

# Fill the gaps
# A point of the rows that no cluster reaches within the diagonal of a grid
# square, such as a strip between a macro's margin and a register box's
# margin, where no grid point finds room, takes a cluster at the free spot
# nearest to it.
proc row_samples {} {
  global core row_segments row_step keepouts macro_halo spare_macro_margin block
  set step [dbu 20.0]
  set columns [expr {max(1, round([$core dx] / $step))}]
  set lines [expr {max(1, round([$core dy] / $step))}]
  set margin [expr {int([dbu [expr {$macro_halo + $spare_macro_margin}]])}]
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  foreach region [$block getRegions] {
    foreach box [$region getBoundaries] { lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] }
  }
  set samples {}
  for {set line 0} {$line < $lines} {incr line} {
    set y [expr {[$core yMin] + ($line + 0.5) * [$core dy] / $lines}]
    set spans {}
    dict for {row_y segments} $row_segments {
      if {$row_y <= $y && $y < $row_y + $row_step} { lappend spans {*}$segments }
    }
    for {set column 0} {$column < $columns} {incr column} {
      set x [expr {[$core xMin] + ($column + 0.5) * [$core dx] / $columns}]
      set on_row 0
      foreach span $spans {
        if {[lindex $span 0] <= $x && $x < [lindex $span 1]} { set on_row 1; break }
      }
      if {!$on_row} continue
      set kept 1
      foreach box $boxes {
        lassign $box x0 y0 x1 y1
        if {$x0 <= $x && $x <= $x1 && $y0 <= $y && $y <= $y1} { set kept 0; break }
      }
      if {$kept} { lappend samples [list $x $y] }
    }
  }
  return $samples
}
proc nearest_cluster {x y spots} {
  global cluster_width row_step
  set nearest Inf
  foreach spot $spots {
    lassign $spot x0 y0
    set nearest [expr {min($nearest, hypot($x0 + $cluster_width / 2 - $x, $y0 + $row_step - $y))}]
  }
  return $nearest
}
set limit [expr {sqrt(2.0) * $pitch}]
set taken [lmap spot $spots {
  lassign $spot x0 y0
  list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]
}]
set filled 0
foreach sample [row_samples] {
  lassign $sample x y
  if {[nearest_cluster $x $y $spots] <= $limit} continue
  set spot [cluster_spot [expr {int($x)}] [expr {int($y)}] [expr {int($limit)}] $taken]
  if {$spot eq {}} continue
  lassign $spot distance x0 y0
  lappend taken [list $x0 $y0 [expr {$x0 + $cluster_width}] [expr {$y0 + $cluster_height}]]
  lappend spots [list $x0 $y0 {}]
  incr filled
  puts [format "Spares: a cluster at (%.1f, %.1f) um fills the gap at (%.1f, %.1f) um" \
    [um [expr {$x0 + $cluster_width / 2}]] [um [expr {$y0 + $row_step}]] [um [expr {int($x)}]] [um [expr {int($y)}]]]
}
puts "Spares: clusters added in gaps of the grid: $filled"

# Clock of each cluster's flops: that of most flops around it
proc nearby_count {insts x y radius} {
  set count 0
  foreach inst $insts {
    lassign [center $inst] ix iy
    if {abs($ix - $x) <= $radius && abs($iy - $y) <= $radius} { incr count }
  }
  return $count
}
set clk_flops [scan_flops clk]
set aclk_flops [scan_flops aclk]

# Make each cluster: flops on its lower row, the rest on the upper row,
# every input tied, no output connected. The flops take the clock port's
# own net, never the output of a clock gate, because the registers around
# a cluster may be gated and a spare flop must keep a free-running clock.
set clock_net(clk) [[$block findBTerm clk] getNet]
set clock_net(aclk) [[$block findBTerm aclk] getNet]
set scan_enable_net [[$block findBTerm scan_en] getNet]
set plan {}
set number 0
foreach spot $spots {
  lassign $spot x0 y0 box
  set cluster [format c%03d $number]
  incr number
  set cx [expr {$x0 + $cluster_width / 2}]
  set cy [expr {$y0 + $row_step}]
  set radius [expr {int([dbu $spare_clock_radius])}]
  set clock [expr {[nearby_count $aclk_flops $cx $cy $radius] > [nearby_count $clk_flops $cx $cy $radius] ? "aclk" : "clk"}]

  set made {}
  foreach entries [list $spare_flops $spare_gates] row_y [list $y0 [expr {$y0 + $row_step}]] {
    set orient [lindex [segment_at $row_y $x0 [expr {$x0 + $cluster_width}]] 2]
    set x $x0
    foreach entry $entries {
      lassign $entry kind master_name count
      set master [$db findMaster $master_name]
      for {set copy 0} {$copy < $count} {incr copy} {
        set inst [odb::dbInst_create $block $master "${spare_prefix}${cluster}_${kind}_$copy"]
        $inst setOrient $orient
        $inst setLocation $x $row_y
        $inst setPlacementStatus LOCKED
        dict lappend made $kind $inst
        incr x [$master getWidth]
      }
    }
  }

  # Tie every input: resets high, the rest low, a tie cell for each
  # group of inputs up to the fanout limit
  set high [odb::dbNet_create $block "${spare_prefix}${cluster}_high"]
  [[lindex [dict get $made tiehi] 0] findITerm L_HI] connect $high
  set low_nets [lmap tie [dict get $made tielo] {
    set net [odb::dbNet_create $block "[$tie getName]_low"]
    [$tie findITerm L_LO] connect $net
    set net
  }]
  set loads 0
  dict for {kind insts} $made {
    foreach inst $insts {
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [[$iterm getMTerm] getName]
        switch -- $pin {
          CLK { $iterm connect $clock_net($clock) }
          SCE { $iterm connect $scan_enable_net }
          SCD { }
          RESET_B { $iterm connect $high }
          default {
            $iterm connect [lindex $low_nets [expr {$loads / $spare_tie_fanout}]]
            incr loads
          }
        }
      }
    }
  }
  if {$loads > $spare_tie_fanout * [llength $low_nets]} {
    error "cluster $cluster has $loads tied inputs for [llength $low_nets] tie cells"
  }
  lappend plan [list $cluster [um $cx] [um $cy] $clock $box]
}
global_connect

# Keep repair and sizing off the spare gates. The flops stay free here,
# because the tree builder refuses a sink that is dont_touch; the clock
# tree stage holds them once it has built the tree.
foreach inst [$block getInsts] {
  if {![string match ${spare_prefix}* [$inst getName]]} continue
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} continue
  $inst setDoNotTouch 1
}
foreach net [$block getNets] {
  if {[string match ${spare_prefix}* [$net getName]]} { $net setDoNotTouch 1 }
}

# Write the plan for the floorplan check
# No point of the rows may lie farther from a complete cluster than the
# diagonal of a grid square: a point may lose one grid neighbour to a
# keep-out, not two.
set kinds {}
foreach entry [concat $spare_flops $spare_gates] {
  lassign $entry kind master count
  lappend kinds "\"$kind\": {\"master\": \"$master\", \"count\": $count}"
}
set boxes [lmap box $dense_boxes {
  lassign $box name x0 y0 x1 y1
  format {{"name": "%s", "members": "%s", "registers": %d, "region": [%.2f, %.2f, %.2f, %.2f]}} \
    $name [dict get $spare_boxes $name] [llength $box_x($name)] [um $x0] [um $y0] [um $x1] [um $y1]
}]
set clusters [lmap item $plan {
  lassign $item name x y clock box
  format {{"name": "%s", "x": %.2f, "y": %.2f, "clock": "%s", "dense": %s, "box": %s}} $name $x $y $clock \
    [expr {$box ne {} ? "true" : "false"}] [expr {$box ne {} ? "\"$box\"" : "null"}]
}]
set channel [open $build/$stage/spares.json w]
puts $channel "{"
puts $channel "  \"prefix\": \"$spare_prefix\","
puts $channel "  \"pitch_um\": [format %.1f [um $pitch]],"
puts $channel "  \"kinds\": {[join $kinds {, }]},"
puts $channel "  \"box_quantiles\": \[[join $spare_box_quantiles {, }]\],"
puts $channel "  \"boxes\": \[\n    [join $boxes ",\n    "]\n  \],"
puts $channel "  \"clusters\": \[\n    [join $clusters ",\n    "]\n  \],"
puts $channel "  \"radius_um\": $spare_radius,"
puts $channel "  \"macro_margin_um\": $spare_macro_margin,"
puts $channel "  \"max_gap_um\": [format %.1f [expr {sqrt(2.0) * [um $pitch]}]]"
puts $channel "}"
close $channel
set on_aclk [llength [lsearch -all -index 3 $plan aclk]]
set counts [lmap name $box_names { string cat $name " " [llength [lsearch -all -exact -index 4 $plan $name]] }]
puts "Spares: [llength $plan] clusters, $on_aclk with flops on aclk, added at the half pitch: [join $counts {, }]"

# Count the scan flops again, spares included
set clk_flops [scan_flops clk]
set aclk_flops [scan_flops aclk]
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] ne "NULL"} { incr count }
}
if {$count != [llength $clk_flops] + [llength $aclk_flops]} {
  error "$count scan flops, but [llength $clk_flops] on clk and [llength $aclk_flops] on aclk"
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

# A flop whose reset pin is driven by logic, not by a tie cell. A timing-driven
# first placement may buffer a tie net, so the search looks through buffers
# and inverters.
proc has_reset {inst} {
  set iterm [$inst findITerm RESET_B]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} { return 0 }
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} { return 1 }
    set driver {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} { set driver [$other getInst] }
    }
    if {$driver eq ""} { return 0 }
    set master [[$driver getMaster] getName]
    if {![regexp {^sg13g2_(buf|inv)_[0-9]+$} $master]} { return [expr {![string match sg13g2_tie* $master]}] }
    set net [[$driver findITerm A] getNet]
    if {$net eq "NULL"} { return 0 }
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
