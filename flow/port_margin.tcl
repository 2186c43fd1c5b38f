# Port margins of secoc_cmac

source flow/common.tcl
set views $build/views
set corner $::env(MARGIN_CORNER)
set groups {
  m_axis_tdata {m_axis_tdata[*]}
  m_axis_tkeep {m_axis_tkeep[*]}
  m_axis_tlast {m_axis_tlast}
  m_axis_tuser {m_axis_tuser[*]}
  m_axis_tvalid {m_axis_tvalid}
  m_axis_tready {m_axis_tready}
  s_axis {s_axis_*}
  pt_in {pt_in_*}
  pt_out {pt_out_*}
  s_axil {s_axil_*}
}

# Read the final layout at one corner
# Each corner gets a session of its own, as in the sign-off, with the views'
# SPEF of that corner. The Liberty views are the platform's where it has
# them, as the sign-off reads them: the platform's standard cells are a
# later revision than the kit's.
proc corner_view {lib corner} {
  global platform
  if {$corner ne "slow"} {
    set name [expr {[string match *sg13g2_sram* $lib] ? "fast_1p32V_m55C" : "fast_1p32V_m40C"}]
    set lib [string map [list slow_1p08V_125C $name] $lib]
  }
  set copy $platform/lib/[file tail $lib]
  expr {[file exists $copy] ? $copy : $lib}
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $macro_lefs { read_lef $lef }
foreach lib $slow_libs { read_liberty [corner_view $lib $corner] }
read_db $build/final/$design.odb
read_spef $views/${design}_$corner.spef

# Read the constraints on the extracted wires
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints pick when they are read, so the parasitics come first.
# The output loads that the constraints set count only once the SPEF is
# read again.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
read_spef $views/${design}_$corner.spef

# Worst slack of the paths through each group's ports
# Setup at the slow corner, hold at the fast one.
set delay [dict get {slow max fast min} $corner]
proc worst_slack {delay direction ports} {
  sta::with_output_to_variable text { report_checks -path_delay $delay $direction $ports -digits 3 }
  if {![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} { error "no path $direction $ports" }
  return $slack
}
set channel [open $views/port_margin_$corner.txt w]
foreach {group patterns} $groups {
  set ports [get_ports $patterns]
  set inputs [lmap port $ports { expr {[get_property $port direction] eq "input" ? $port : [continue]} }]
  set outputs [lmap port $ports { expr {[get_property $port direction] eq "output" ? $port : [continue]} }]
  foreach {direction list} [list in $inputs out $outputs] {
    if {![llength $list]} continue
    set option [expr {$direction eq "in" ? "-from" : "-to"}]
    set line [format "%-14s %-4s %-5s %8s" $group $direction $corner [worst_slack $delay $option $list]]
    puts $line
    puts $channel $line
  }
}
close $channel
