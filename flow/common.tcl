# Shared steps of the layout stages

source flow/settings.tcl

proc read_views {} {
  global tech_lef cell_lef macro_lefs slow_libs
  read_lef $tech_lef
  read_lef $cell_lef
  foreach lef $macro_lefs { read_lef $lef }
  foreach lib $slow_libs { read_liberty $lib }
}

# Load the constraints and wire values for the layout's own timing.
proc read_timing_setup {} {
  global constraints free_test_ports platform dont_use_cells
  read_sdc $constraints
  unset_case_analysis [get_ports $free_test_ports]
  source $platform/setRC.tcl
  set_dont_use $dont_use_cells
}

# Read the checkpoint of an earlier stage.
proc read_stage {stage} {
  global build design
  read_views
  read_db $build/$stage/$design.odb
  read_timing_setup
}

# Write the stage's checkpoint for the next stage and a DEF for other tools.
proc write_stage {stage} {
  global build design
  file mkdir $build/$stage
  write_db $build/$stage/$design.odb
  write_def $build/$stage/$design.def
}

# Extract the routed wires, with the cut resistances of the settings
proc extract_routed {} {
  global platform extraction_cut_ohms
  foreach {layer ohms} $extraction_cut_ohms {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
}

proc um {dbu} { ord::dbu_to_microns $dbu }
proc dbu {um} { ord::microns_to_dbu $um }

proc snap_up {value pitch} { expr {ceil($value / $pitch - 1e-9) * $pitch} }

# The macro inside a wrapper instance.
proc find_macro {wrapper} {
  global macro_cell
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [$inst getName] eq "$wrapper.$macro_cell"} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "expected one macro $wrapper.$macro_cell, found [llength $found]"
  }
  return [lindex $found 0]
}

# Move logic out of the repeater channels
# Their soft blockages steer only global placement, and legalization can
# leave a logic cell in one. Hold the channels' buffers, inverters and tie
# cells where they are, close the channels, legalize, and open them again.
proc clear_channels {} {
  set block [ord::get_db_block]
  set channels [lmap blockage [$block getBlockages] { if {[$blockage isSoft]} { $blockage getBBox } else continue }]
  set held {}
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} continue
    set box [$inst getBBox]
    foreach channel $channels {
      if {[$box xMin] < [$channel xMax] && [$channel xMin] < [$box xMax] &&
          [$box yMin] < [$channel yMax] && [$channel yMin] < [$box yMax]} {
        if {[regexp {^sg13g2_(buf|inv)_[0-9]+$|^sg13g2_tie(hi|lo)$} [$master getName]]} {
          lappend held $inst
        } else {
          incr moved
        }
        break
      }
    }
  }
  puts "Channels: [llength $held] repeaters and tie cells stay, $moved other cells move out"
  if {!$moved} return
  foreach inst $held { $inst setPlacementStatus FIRM }
  set closed [lmap channel $channels {
    odb::dbBlockage_create $block [$channel xMin] [$channel yMin] [$channel xMax] [$channel yMax]
  }]
  detailed_placement
  foreach blockage $closed { odb::dbBlockage_destroy $blockage }
  foreach inst $held { $inst setPlacementStatus PLACED }
}

# Clock tree queries

# Rising-edge arrival at a pin, midway between early and late; empty where
# the pin sees only the falling edge.
proc arrival {pin scene} {
  sta::with_output_to_variable text [list report_arrival -scene $scene -digits 5 $pin]
  # A pin that no edge reaches reads "--"
  if {[regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]
      && [string is double -strict $early] && [string is double -strict $late]} {
    return [expr {($early + $late) / 2.0}]
  }
  return {}
}

proc clock_pin {inst name} { get_pins "[$inst getName]/$name" }

# Registers that take an SRAM's read data, found through the logic between.
proc capture_flops {inst} {
  set seen {}
  set flops {}
  set front [lmap iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { $iterm getNet } else continue
  }]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      if {[dict exists $seen [$net getId]]} continue
      dict set seen [$net getId] 1
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set load [$iterm getInst]
        set master [$load getMaster]
        if {[$master isBlock]} continue
        if {[$master isSequential]} { dict set flops [$load getName] $load; continue }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  dict values $flops
}

# Nets of a clock's tree below a root net and ahead of any clock gate, each
# with its driver.
proc tree_nets {root} {
  set found {}
  set front [list $root]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![string match sg13g2_buf_* [[$inst getMaster] getName]] && ![string match sg13g2_inv_* [[$inst getMaster] getName]]} continue
        foreach out [$inst getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
            lappend next [$out getNet]
            lappend found [list [$out getNet] $out]
          }
        }
      }
    }
    set front $next
  }
  return $found
}

proc load_count {net} {
  llength [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
}
