# Floorplan of secoc_cmac

source flow/common.tcl
set stage floorplan

read_views
read_verilog $synth_dir/$design.v
link_design $design
read_timing_setup

# Remove synthesis buffers
# Placement rebuilds the buffer trees from the placed cells. remove_buffers
# strips every buffer when its list is empty, so it runs only on a found list.
set buffers [get_cells -filter "ref_name =~ sg13g2_buf_*"]
puts "Removing [llength $buffers] synthesis buffers"
if {[llength $buffers] > 0} {
  remove_buffers [lmap cell $buffers { get_full_name $cell }]
}

# Measure the cells
set block [ord::get_db_block]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
puts [format "Standard cells %.0f um2, macros %.0f um2" $cell_area $macro_area]

# Size the macro rows
# Gaps between neighbours: a repeater channel, or the pin corridor.
proc macro_size {wrapper} {
  set master [[find_macro $wrapper] getMaster]
  list [um [$master getWidth]] [um [$master getHeight]]
}

set stack_width 0.0
foreach entry $key_stack {
  set stack_width [expr {max($stack_width, [lindex [macro_size [lindex $entry 0]] 0])}]
}

# Each macro may move up to one track to the east, onto the grid.
proc row_width {row stack_width} {
  global channel_width corridor_width track_pitch_x
  set width 0.0
  set gap 0.0
  foreach entry $row {
    switch -- $entry {
      corridor { set gap $corridor_width; continue }
      stack { set item $stack_width }
      default { set item [lindex [macro_size [lindex $entry 0]] 0] }
    }
    if {$width > 0} { set width [expr {$width + $gap}] }
    set width [expr {$width + $item + $track_pitch_x}]
    set gap $channel_width
  }
  return $width
}

set north_width [expr {[row_width $north_row $stack_width] + $macro_halo + $eco_zone_width}]
set south_width [expr {[row_width $south_row $stack_width] + 2 * ($macro_halo + [lindex $pass_region 0])}]

# Size the die and core
# The die has the aspect, and the core is the die less its margins, on the
# track and row grid. Utilization sets the area unless a macro row needs a
# wider core. A derivative with a die limit takes instead the widest die at
# the aspect that keeps to the limit, and a row that does not fit stops the
# stage.
set core_x [snap_up $die_margin $track_pitch_x]
set core_y [snap_up $die_margin $row_height]
set core_area [expr {($cell_area + $macro_area) / $core_utilization}]

# A core w wide is die_aspect * w + offset high, so utilization asks for the
# root of die_aspect * w^2 + offset * w = core_area.
set offset [expr {2 * ($die_aspect * $core_x - $core_y)}]
set utilization_width [expr {(sqrt($offset ** 2 + 4 * $die_aspect * $core_area) - $offset) / (2 * $die_aspect)}]
if {$die_area_max eq ""} {
  set core_width [snap_up [expr {max($utilization_width, $north_width, $south_width)}] $track_pitch_x]
} else {
  set core_width [expr {floor((sqrt($die_area_max / $die_aspect) - 2 * $core_x) / $track_pitch_x) * $track_pitch_x}]
  foreach {row width} [list north $north_width south $south_width] {
    if {$width > $core_width + 1e-6} {
      error [format "the %s row needs %.2f um, over the core's %.2f um" $row $width $core_width]
    }
  }
}
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$die_width * $die_aspect}]
set core_height [expr {floor(($die_height - 2 * $core_y) / $row_height + 1e-9) * $row_height}]
puts [format "Die %.2f x %.2f um, core %.2f x %.2f um (for utilization %.2f um wide, north row %.2f, south row %.2f)" \
  $die_width $die_height $core_width $core_height $utilization_width $north_width $south_width]

# Make the die, rows and tracks
# The core starts on the site and row grid, which is also the track grid.
# The north margin takes what whole rows leave of the die's height, so it is
# up to a row wider than the south margin.
set core_right [expr {$core_x + $core_width}]
set core_top [expr {$core_y + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y $core_right $core_top]

make_tracks
foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}

# Place the macros
proc place_wrapper {wrapper x y orient} {
  global track_pitch_x
  set inst [find_macro $wrapper]
  set x [snap_up $x $track_pitch_x]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  set master [$inst getMaster]
  return [list [expr {$x + [um [$master getWidth]]}] [expr {$y + [um [$master getHeight]]}]]
}

# The key stack is built upward from its lowest macro in pairs that face a
# shared pin channel; in the north row its top meets the core's top.
proc place_stack {x y} {
  global key_stack pin_channel_width channel_width
  set previous {}
  foreach item $key_stack {
    lassign $item wrapper orient
    if {$previous ne ""} {
      set y [expr {$y + ([lindex $previous 1] eq "MX" && $orient eq "R0" ? $pin_channel_width : $channel_width)}]
    }
    set y [lindex [place_wrapper $wrapper $x $y $orient] 1]
    set previous $item
  }
  return $y
}

proc stack_height {} {
  global key_stack pin_channel_width channel_width
  set y 0.0
  set previous {}
  foreach item $key_stack {
    lassign $item wrapper orient
    if {$previous ne ""} {
      set y [expr {$y + ([lindex $previous 1] eq "MX" && $orient eq "R0" ? $pin_channel_width : $channel_width)}]
    }
    set y [expr {$y + [lindex [macro_size $wrapper] 1]}]
    set previous $item
  }
  return $y
}

set x $core_x
set gap 0.0
foreach entry $north_row {
  if {$entry eq "corridor"} {
    set corridor_left $x
    set x [expr {$x + $corridor_width}]
    set corridor_right $x
    set gap 0.0
    continue
  }
  set x [expr {$x + $gap}]
  set gap $channel_width
  if {$entry eq "stack"} {
    set x [snap_up $x $track_pitch_x]
    # A stack that ends the row moves east to a halo from the free zone or
    # the core's edge, because rows left beside it are too narrow for a
    # spare cluster and too far from any other.
    if {$entry eq [lindex $north_row end]} {
      set x [expr {max($x, floor(($core_right - $eco_zone_width - $macro_halo - $stack_width) / $track_pitch_x) * $track_pitch_x)}]
    }
    place_stack $x [expr {$core_top - [stack_height]}]
    set x [expr {$x + $stack_width}]
    continue
  }
  lassign $entry wrapper orient
  set height [lindex [macro_size $wrapper] 1]
  set x [lindex [place_wrapper $wrapper $x [expr {$core_top - $height}] $orient] 0]
}
set eco_left [expr {$core_right - $eco_zone_width}]
if {$x + $macro_halo > $eco_left + 1e-6} {
  error "north row reaches into the free zone at its east end"
}

set x [expr {$core_x + [lindex $pass_region 0] + $macro_halo}]
foreach entry $south_row {
  if {$entry eq "stack"} {
    place_stack $x $core_y
    set x [expr {$x + $stack_width + $channel_width}]
    continue
  }
  lassign $entry wrapper orient
  set x [expr {[lindex [place_wrapper $wrapper $x $core_y $orient] 0] + $channel_width}]
}

# Cut the rows under the macros, one row above and below them, and a strip
# beside them wide enough for the kit's well spacing to the SRAMs' buried
# n-layer
cut_rows -halo_width_x $macro_row_margin -halo_width_y $row_height

# Keep cells off the macros' edges
# Between two macros that face each other closer than a pin channel, the gap
# is a channel: a repeater channel gets a soft blockage, a pin channel none.
# Every other edge gets a hard halo, the side strips long enough to cover the
# corners.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}

proc box_of {inst} {
  set box [$inst getBBox]
  list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# A side strip that leaves less than a halo of rows to the core's edge takes
# those rows too, because a cell there could reach the logic only through
# the strip.
proc clip {box} {
  global core_x core_y core_right core_top macro_halo
  lassign $box x1 y1 x2 y2
  if {$x1 > $core_x && $x1 - $core_x < $macro_halo} { set x1 $core_x }
  if {$x2 < $core_right && $core_right - $x2 < $macro_halo} { set x2 $core_right }
  list [expr {max($x1, $core_x)}] [expr {max($y1, $core_y)}] [expr {min($x2, $core_right)}] [expr {min($y2, $core_top)}]
}

# Pieces of the span [low, high] left after cutting out the given spans.
proc subtract_spans {low high cuts} {
  set pieces [list [list $low $high]]
  foreach cut $cuts {
    lassign $cut cut_low cut_high
    set kept {}
    foreach piece $pieces {
      lassign $piece piece_low piece_high
      if {$cut_high <= $piece_low || $cut_low >= $piece_high} { lappend kept $piece; continue }
      if {$cut_low > $piece_low} { lappend kept [list $piece_low $cut_low] }
      if {$cut_high < $piece_high} { lappend kept [list $cut_high $piece_high] }
    }
    set pieces $kept
  }
  return [lmap piece $pieces { if {[lindex $piece 1] - [lindex $piece 0] > 1e-3} { set piece } else continue }]
}

set halos {}
set channels {}
set pin_channels {}
foreach inst $macros {
  lassign [box_of $inst] x1 y1 x2 y2
  foreach side {left right bottom top} {
    set cuts {}
    foreach other $macros {
      if {$other eq $inst} continue
      lassign [box_of $other] ox1 oy1 ox2 oy2
      switch $side {
        left   { set gap [expr {$x1 - $ox2}]; set span [list [expr {max($y1, $oy1)}] [expr {min($y2, $oy2)}]] }
        right  { set gap [expr {$ox1 - $x2}]; set span [list [expr {max($y1, $oy1)}] [expr {min($y2, $oy2)}]] }
        bottom { set gap [expr {$y1 - $oy2}]; set span [list [expr {max($x1, $ox1)}] [expr {min($x2, $ox2)}]] }
        top    { set gap [expr {$oy1 - $y2}]; set span [list [expr {max($x1, $ox1)}] [expr {min($x2, $ox2)}]] }
      }
      if {$gap < 0 || $gap > $pin_channel_width + 1.0 || [lindex $span 1] <= [lindex $span 0]} continue
      lappend cuts $span
      if {$side in {right top}} {
        if {$side eq "right"} {
          set gap_box [list $x2 [lindex $span 0] $ox1 [lindex $span 1]]
        } else {
          set gap_box [list [lindex $span 0] $y2 [lindex $span 1] $oy1]
        }
        if {$gap > $channel_width + 1.0} { lappend pin_channels $gap_box } else { lappend channels $gap_box }
      }
    }
    switch $side {
      left   { set pieces [subtract_spans [expr {$y1 - $macro_halo}] [expr {$y2 + $macro_halo}] $cuts] }
      right  { set pieces [subtract_spans [expr {$y1 - $macro_halo}] [expr {$y2 + $macro_halo}] $cuts] }
      bottom { set pieces [subtract_spans $x1 $x2 $cuts] }
      top    { set pieces [subtract_spans $x1 $x2 $cuts] }
    }
    foreach piece $pieces {
      lassign $piece low high
      switch $side {
        left   { set box [list [expr {$x1 - $macro_halo}] $low $x1 $high] }
        right  { set box [list $x2 $low [expr {$x2 + $macro_halo}] $high] }
        bottom { set box [list $low [expr {$y1 - $macro_halo}] $high $y1] }
        top    { set box [list $low $y2 $high [expr {$y2 + $macro_halo}]] }
      }
      set box [clip $box]
      lassign $box bx1 by1 bx2 by2
      if {$bx2 - $bx1 > 1e-3 && $by2 - $by1 > 1e-3} { lappend halos $box }
    }
  }
}

proc add_blockage {box soft} {
  lassign $box x1 y1 x2 y2
  set blockage [odb::dbBlockage_create [ord::get_db_block] [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
  if {$soft} { $blockage setSoft }
}
foreach box $halos { add_blockage $box 0 }
foreach box $channels { add_blockage $box 1 }
puts "Blockages: [llength $halos] halo strips, [llength $channels] repeater channels, [llength $pin_channels] pin channels"

# Group the pass-through stages and the egress output register
proc make_region {name box insts} {
  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign $box x1 y1 x2 y2
  odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts { $group addInst $inst }
  puts "Region $name: [llength $insts] cells in $box"
}

proc registers_matching {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] isSequential]} { lappend found $inst }
  }
  if {![llength $found]} { error "no register matches $pattern" }
  return $found
}

# The flop that drives an output port, through buffers and inverters.
proc port_register {port} {
  set net [[[ord::get_db_block] findBTerm $port] getNet]
  while {1} {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} { return {} }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} { return $inst }
    set inputs [lmap iterm [$inst getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1} { return {} }
    set net [[lindex $inputs 0] getNet]
  }
}

lassign $pass_region pass_width pass_height
make_region pass_stage1 [list $core_x $core_y [expr {$core_x + $pass_width}] [expr {$core_y + $pass_height}]] \
  [registers_matching $pass_stage1_pattern]
make_region pass_stage2 [list [expr {$core_right - $pass_width}] $core_y $core_right [expr {$core_y + $pass_height}]] \
  [registers_matching $pass_stage2_pattern]

set egress_registers {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[lsearch -exact $egress_ports [regsub {\[.*} $name {}]] < 0} continue
  set register [port_register $name]
  if {$register eq ""} { error "no register drives $name" }
  lappend egress_registers $register
}
lassign $egress_region egress_width egress_height
make_region egress_output [list [expr {$core_right - $egress_width}] [expr {$core_top - $egress_region_drop - $egress_height}] \
  $core_right [expr {$core_top - $egress_region_drop}]] \
  [lsort -unique $egress_registers]

# Hold each listed clock gate in the west end of the pin channel that its
# registers line, so that its tree starts inside the channel
foreach {gate lower upper} $channel_gates {
  lassign [box_of [find_macro $lower]] lx1 ly1 lx2 ly2
  lassign [box_of [find_macro $upper]] ux1 uy1 ux2 uy2
  set x1 [expr {max($lx1, $ux1)}]
  set inst [[ord::get_db_block] findInst $gate]
  if {$inst eq "NULL"} { error "no clock gate $gate" }
  make_region [string map {. _} $gate] [list $x1 $ly2 [expr {$x1 + $channel_gate_width}] $uy1] [list $inst]
}

# Place the pins
proc edge_span {edge low high} {
  global core_x core_y core_right core_top corridor_left corridor_right macro_halo
  if {$low eq "corridor"} {
    return [list [expr {$corridor_left + $macro_halo}] [expr {$corridor_right - $macro_halo}]]
  }
  set origin [expr {$edge in {left right} ? $core_y : $core_x}]
  set end [expr {$edge in {left right} ? $core_top : $core_right}]
  lmap value [list $low $high] { expr {$value < 0 ? $end + $value : $origin + $value} }
}

foreach group $pin_groups {
  lassign $group edge low high patterns
  lassign [edge_span $edge $low $high] begin end
  set ports [get_ports $patterns]
  set_io_pin_constraint -pin_names $ports -region [format "%s:%.2f-%.2f" $edge $begin $end]
  puts [format "Pins %s: %d ports on %s %.2f to %.2f" $patterns [llength $ports] $edge $begin $end]
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Record the targets for the floorplan check
proc quoted {items} { join [lmap item $items { string cat \" $item \" }] ", " }

set macro_targets {}
foreach {row entries} [list north $north_row south $south_row] {
  foreach entry $entries {
    if {$entry eq "stack"} {
      foreach item $key_stack {
        lassign $item wrapper orient
        lappend macro_targets [format {{"instance": "%s.%s", "row": "%s", "orient": "%s", "stack": true}} \
          $wrapper $macro_cell $row $orient]
      }
      continue
    }
    if {[llength $entry] != 2} continue
    lassign $entry wrapper orient
    lappend macro_targets [format {{"instance": "%s.%s", "row": "%s", "orient": "%s", "stack": false}} \
      $wrapper $macro_cell $row $orient]
  }
}
set pin_targets {}
foreach group $pin_groups {
  lassign $group edge low high patterns
  lassign [edge_span $edge $low $high] begin end
  lappend pin_targets [format {{"edge": "%s", "begin": %.3f, "end": %.3f, "ports": [%s]}} $edge $begin $end [quoted $patterns]]
}
set box_targets [lmap {name pattern} $spare_boxes { format {{"name": "%s", "members": "%s"}} $name $pattern }]
set channel [open $build/$stage/targets.json w]
puts $channel "{
  \"lefs\": \[[quoted [concat $tech_lef $cell_lef $macro_lefs]]\],
  \"utilization\": {\"target\": $core_utilization, \"tolerance\": 0.01, \"placed_max\": $place_utilization_max},
  \"die_max_um2\": [expr {$die_area_max eq "" ? "null" : $die_area_max}],
  \"aspect\": $die_aspect,
  \"die_margin\": $die_margin,
  \"macro_halo\": $macro_halo,
  \"channel_width\": $channel_width,
  \"pin_channel_width\": $pin_channel_width,
  \"corridor_width\": $corridor_width,
  \"corridor_span\": \[[join $corridor_span {, }]\],
  \"eco_zone_width\": $eco_zone_width,
  \"macros\": \[
    [join $macro_targets ",\n    "]
  \],
  \"regions\": \[
    {\"name\": \"pass_stage1\", \"corner\": \"southwest\", \"members\": \"$pass_stage1_pattern\"},
    {\"name\": \"pass_stage2\", \"corner\": \"southeast\", \"members\": \"$pass_stage2_pattern\"},
    {\"name\": \"egress_output\", \"corner\": \"$egress_region_corner\", \"driving\": \[[quoted $egress_ports]\]}
  \],
  \"pins\": \[
    [join $pin_targets ",\n    "]
  \],
  \"scan\": {\"chains\": {\"clk\": $scan_chains_clk, \"aclk\": $scan_chains_aclk}, \"enable\": \"scan_en\",
           \"inputs\": \"scan_in\", \"outputs\": \"scan_out\", \"max_fanout\": 8,
           \"synchronizers\": \[[quoted $synchronizer_patterns]\]},
  \"layers\": {\"signal\": \[[quoted $signal_layers]\], \"track_pitch_x\": $track_pitch_x, \"track_pitch_y\": $track_pitch_y,
             \"supply_pins\": \"$strap_layer_vertical\", \"unused\": \[\"TopMetal2\"\],
             \"south_strap_layer\": \"$strap_layer_horizontal\", \"south_strap_share_max\": $strap_share_max},
  \"spares\": {\"boxes\": \[[join $box_targets {, }]\], \"box_quantiles\": \[[join $spare_box_quantiles {, }]\],
             \"box_share_min\": [expr {$spare_box_share_min eq "" ? "null" : $spare_box_share_min}]}
}"
close $channel

write_stage $stage
report_design_area
