# Equivalence reference of secoc_cmac

read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
set includes {}
foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
read_rtl {*}$includes -top $::env(DESIGN) {*}$::env(RTL_FILES)

# Drop the scan outputs: the RTL ties them low and the placed netlist drives
# them from the chains.
remove_ports scan_out

write_reference -findings $::env(REFERENCE).found $::env(REFERENCE)

# Choose how the checker treats x in the reference
# Where the RTL leaves a value open (x, undriven, a full or parallel case),
# the reference holds an x there, and the netlist may hold any value.
set channel [open $::env(REFERENCE).found]
set findings [read $channel]
close $channel
set open_values [regexp -all -line {^(x|undriven|full_case|parallel_case) } $findings]
set golden_x [expr {$open_values ? "dont_care" : "free"}]
puts "Reference: $open_values values that the RTL leaves open, golden_x $golden_x"
set channel [open $::env(REFERENCE).golden_x w]
puts $channel $golden_x
close $channel
