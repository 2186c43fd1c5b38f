set "::so::activity(clk)" {2.5e+08 0.5}
set "::so::activity(enable)" {1e+06 0.25}
set "::so::activity(u_core.u_clock_gate.u_cell.GATE)" {1e+06 0.25}
set "::so::activity(u_core.u_unit_gate.u_cell.GATE)" {1e+06 0.5}
set "::so::activity(u_core.value\[0\]\$_DFF_PN0_.CLK)" {6.25e+07 0.125}
foreach {objects setter} [list [get_pins -hierarchical *] sta::set_power_pin_activity] {
    foreach object $objects {
        set name [string map {\\ {} / .} [get_full_name $object]]
        if {[info exists ::so::activity($name)]} { $setter $object {*}$::so::activity($name) }
    }
}
