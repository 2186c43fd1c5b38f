# Key-store lock ECO settings for secoc_cmac

# Build folders
# The change starts from a revision's final database and writes its own
# folder; the start folder is only read.
set start_build $::env(KEYLOCK_START)
set keylock_build $::env(KEYLOCK_BUILD)
set cones_netlist $::env(KEYLOCK_CONES)
set constraints $::env(KEYLOCK_SDC)

# Cone ports and where they meet the layout
# Inputs: the Q of a register, or the net that drives a register's D before
# the change. Outputs: a register's D, the loads of a register's Q other
# than its own hold path and scan link, or a new register's D. A bus port
# binds bit i to register bit i.
set cone_inputs {
  aw_word     q     u_control.aw_word_q
  ar_word     q     u_control.ar_word_q
  w_strb      q     u_control.w_strb_q
  w_data      q     u_control.w_data_q
  aw_held     q     u_control.aw_held_q
  w_held      q     u_control.w_held_q
  bvalid      q     u_control.bvalid_q
  ar_held     q     u_control.ar_held_q
  rvalid      q     u_control.rvalid_q
  key_lock    new_q key_lock_q
  key_refused new_q key_refused_q
  rdata_next  old_d {u_control.rdata_q[2] u_control.rdata_q[3]}
}
set cone_outputs {
  strobe_checked   loads u_control.w_strb_q[0]
  key_lock_next    new_d key_lock_q
  key_refused_next new_d key_refused_q
  rdata_status     d     {u_control.rdata_q[2] u_control.rdata_q[3]}
}

# New registers
# Each takes a spare flop on the named clock and the reset net of a
# register of the same domain.
set new_registers {
  key_lock_q    aclk u_control.bvalid_q
  key_refused_q aclk u_control.bvalid_q
}

# Spare cells
set spare_prefix spare_
set new_net_prefix keylock_

# Fill, as in the final stage
set fill_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set keylock_fill_prefix KEYLOCK_FILL_
