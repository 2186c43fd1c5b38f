# I/O revision settings for secoc_cmac

# Build folders
# The revision starts from the base's final database and writes its own
# folder; the base folder is only read.
set base_build [expr {[info exists ::env(ECO_BASE)] ? $::env(ECO_BASE) : "build/$design"}]
set eco_build [expr {[info exists ::env(ECO_BUILD)] ? $::env(ECO_BUILD) : "build/${design}_eco"}]

# Moved ports
# Placed west to east in this order, each bus by ascending bit, on the
# north edge inside the free zone.
set moved_ports {m_axis_tdata[*] m_axis_tkeep[*] m_axis_tlast m_axis_tuser[*] m_axis_tvalid m_axis_tready}
set moved_edge top
set moved_group_patterns {m_axis_*}

# Pins
# The pins alternate between the vertical pin layers, so that two pins on
# one layer stand two pitches apart. The row of pins is centred over the
# egress output register and kept this far from the zone's ends and from
# any other pin on the edge.
set moved_pin_pitch 1.92
set zone_margin 10.0
set pin_clearance 20.0

# Repair of the moved nets
# A moved net gets a buffer next to its new pin when its setup slack at the
# slow corner falls under the margin, its hold slack at the fast corner
# under zero, or its slowest edge over the slew bound (40% of the library's
# 2.5 ns, as repair_slew_margin keeps in the base).
set eco_setup_margin 0.10
set eco_hold_margin 0.0
set eco_slew_max 1.0
set eco_buffer sg13g2_buf_4
set eco_buffer_inset 5.0

# Fill
# Fill is taken out only under a new cell and this far beside it, and the
# gaps get new fill with its own prefix.
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set fill_window 10.0
set eco_fill_prefix ECO_FILL_
