# Clock arrivals of secoc_cmac at one corner and mode

source flow/settings.tcl
set corner $::env(CLOCK_CORNER)
set mode $::env(CLOCK_MODE)
set table $::env(CLOCK_TABLE)

# Views of the corner
proc corner_view {lib corner} {
  if {$corner eq "slow"} { return $lib }
  set name [expr {[string match *sg13g2_sram* $lib] ? "fast_1p32V_m55C" : "fast_1p32V_m40C"}]
  string map [list slow_1p08V_125C $name] $lib
}
define_corners $corner
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty -corner $corner [corner_view $lib $corner] }
read_def $::env(CLOCK_DEF)

# Parasitics: the extracted ones, else estimates from the placement
if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
}

# Constraints of the mode on the built trees
set ::clock_tree_built 1
read_sdc constraints/secoc_cmac_$mode.sdc
set_propagated_clock [all_clocks]

# Registers that take an SRAM's read data, found through the logic between.
set flop_masters {}
foreach cell [all_registers -edge_triggered -cells] { dict set flop_masters [get_property $cell ref_name] 1 }
proc capture_flops {inst} {
  global flop_masters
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
        if {[dict exists $flop_masters [$master getName]]} { dict set flops [$load getName] 1; continue }
        foreach out [$load getITerms] {
          if {[$out isOutputSignal] && [$out getNet] ne "NULL"} { lappend next [$out getNet] }
        }
      }
    }
    set front $next
  }
  dict keys $flops
}

# Kind, name, clocks and the early and late rising arrival of a clock pin,
# named as in the database.
proc pin_line {kind pin} {
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set iterm [sta::sta_to_db_pin $pin]
  list $kind "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [join $clocks ,] \
    [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]
}

# Write the table
set channel [open $table w]
puts $channel "# corner $corner mode $mode"
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] ni {A_CLK B_CLK}} continue
    if {[[sta::sta_to_db_pin $pin] getNet] eq "NULL"} continue
    dict set macro_pins [get_full_name $pin] 1
    puts $channel [join [pin_line sram $pin] \t]
  }
  set inst [sta::sta_to_db_inst $cell]
  foreach flop [capture_flops $inst] {
    puts $channel [join [list capture [$inst getName] $flop] \t]
  }
}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == sg13g2_slgcp_1"] -filter "lib_pin_name == CLK"] {
  puts $channel [join [pin_line gate $pin] \t]
}
foreach pin [all_registers -edge_triggered -clock_pins] {
  if {[dict exists $macro_pins [get_full_name $pin]]} continue
  puts $channel [join [pin_line register $pin] \t]
}
puts $channel "# end"
close $channel
puts "Wrote $table"
