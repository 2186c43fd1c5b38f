# Flow checks of secoc_cmac after placement

source flow/common.tcl
set mode $::env(CHECK_MODE)
set sdc [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "constraints/secoc_cmac_$mode.sdc"}]
set reports [expr {[info exists ::env(CHECK_REPORTS)] ? $::env(CHECK_REPORTS) : "$build/checks"}]
file mkdir $reports
read_views
read_db $build/place/$design.odb

# Plant faults, for the checks' own test
if {[info exists ::env(CHECK_FAULTS)]} {
  puts "Planting faults from $::env(CHECK_FAULTS)"
  source $::env(CHECK_FAULTS)
}

# Print each check's count, and fail the run at the end if any check failed.
set failures {}
proc judge {name count {detail ""}} {
  global failures
  if {$count == 0} {
    puts "PASS $name"
  } else {
    puts "FAIL $name: $count $detail"
    lappend failures $name
  }
}

# Constraints whose names match nothing
tee -variable sdc_messages [list read_sdc $sdc]
set channel [open $reports/$mode.sdc.log w]
puts -nonewline $channel $sdc_messages
close $channel
set unmatched [regexp -all -line {^\[WARNING STA-[0-9]+\].*(not found|does nothing)} $sdc_messages]
judge "$mode: constraint names that match nothing" $unmatched "warnings, see $reports/$mode.sdc.log"

# Endpoints without a constraint
source $platform/setRC.tcl
estimate_parasitics -placement
check_setup -verbose -unconstrained_endpoints > $reports/$mode.unconstrained.rpt
set channel [open $reports/$mode.unconstrained.rpt]
set text [read $channel]
close $channel
# A report that says something else than a count is not read as clean.
set unconstrained 0
if {![regexp {There (?:are|is) ([0-9]+) unconstrained endpoint} $text -> unconstrained] && [string trim $text] ne ""} {
  puts "  the report holds lines that are not a count of unconstrained endpoints"
  set unconstrained 1
}
judge "$mode: unconstrained endpoints" $unconstrained "endpoints, see $reports/$mode.unconstrained.rpt"

# Macros: placed, fixed, inside the core, on the grid, apart
set block [ord::get_db_block]
set grid [[ord::get_db_tech] getManufacturingGrid]
set core [$block getCoreArea]
set macros [lmap inst [$block getInsts] { if {[[$inst getMaster] isBlock]} { set inst } else continue }]
set bad_macros 0
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    puts "  $name is not fixed ([$inst getPlacementStatus])"
    incr bad_macros
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    puts "  $name lies outside the core"
    incr bad_macros
  }
  foreach value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$value % $grid} {
      puts "  $name is off the manufacturing grid"
      incr bad_macros
      break
    }
  }
  foreach other $macros {
    if {$other eq $inst || [string compare [$other getName] $name] < 0} continue
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      puts "  $name overlaps [$other getName]"
      incr bad_macros
    }
  }
}
judge "$mode: illegal, overlapping or off-grid macros" $bad_macros "faults among [llength $macros] macros"

set placement_faults [catch {tee -variable placement_messages { check_placement -verbose }} message]
if {$placement_faults} { puts "  $message" }
judge "$mode: cell placement" $placement_faults "errors"

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type || ![$net isSpecial]} {
      puts "  [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
      incr unconnected
    }
  }
}
judge "$mode: unconnected supply pins" $unconnected "pins"

set grid_faults 0
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $reports/$net.grid.rpt} message]} {
    puts "  $net: $message"
    incr grid_faults
  }
}
judge "$mode: power grid connectivity" $grid_faults "nets, see $reports"

if {[llength $failures]} {
  error "[llength $failures] flow checks failed: [join $failures {; }]"
}
puts "All flow checks passed in mode $mode"
