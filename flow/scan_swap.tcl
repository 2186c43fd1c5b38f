# Scan flop swap of secoc_cmac

source flow/common.tcl
set stage scan_swap
read_stage floorplan

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Swap each flop for its scan twin
# This runs by database edits and before the power grid, because the stock
# scan_replace has been seen to crash once the grid is built. An instance
# keeps its name, place, group and connections. Its scan enable joins
# scan_en, and its scan input waits for the stitch after placement.
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master_name [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $master_name]} continue
  set scan_master [$db findMaster [dict get $scan_flop_map $master_name]]
  if {$scan_master eq "NULL"} { error "no master [dict get $scan_flop_map $master_name]" }

  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $connections {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  if {$group ne "NULL"} { $group addInst $scan_inst }
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}
puts "Swapped $swapped flops for scan flops"

# Check that no plain flop is left
set plain 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isSequential] && [$master findMTerm SCE] eq "NULL" && ![$master isBlock]} {
    puts "Plain flop left: [$inst getName] ([$master getName])"
    incr plain
  }
}
if {$plain} { error "$plain flops have no scan twin" }

write_stage $stage
report_design_area
