# Faults for the flow checks' own test

set block [ord::get_db_block]

# Move one SRAM off the grid and onto its neighbour
set moved [$block findInst u_stage_hi.u_macro]
$moved setPlacementStatus PLACED
set target [[$block findInst u_stage_lo.u_macro] getBBox]
$moved setLocation [expr {[$target xMin] + 1003}] [$target yMin]

# Take one cell off the ground net
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm VSS]
  if {$pin ne "NULL"} {
    $pin disconnect
    puts "Disconnected [$inst getName]/VSS"
    break
  }
}
