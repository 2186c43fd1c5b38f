# Synthesis of secoc_cmac

set design $::env(DESIGN)
set out $::env(SYNTH_DIR)
set reports $::env(SYNTH_REPORTS)
set_thread_count $::env(THREADS)

# Libraries, slow corner, macros last
read_liberty $::env(STDCELL_LIB)
foreach lib $::env(MACRO_LIBS) { read_liberty $lib }
read_lef -tech $::env(TECH_LEF)
read_lef -library $::env(CELL_LEF)
foreach lef $::env(MACRO_LEFS) { read_lef -library $lef }

# Cells left to later steps
# Scan flops come in by swap after the floorplan, and hold and fill cells
# belong to layout.
set_dont_use {sg13g2_sdf* sg13g2_dl* sg13g2_lgcp_1 sg13g2_sighold sg13g2_ebufn_* sg13g2_einvn_* sg13g2_antennanp sg13g2_decap_* sg13g2_fill_* sg13g2_dfrbp_2}

# Register rules
# Keep every register of the text under its own name and polarity, so that
# the sign-off's register check and the equivalence check can pair them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design and its functional constraints
set includes {}
foreach folder $::env(RTL_INCLUDES) { lappend includes -include $folder }
read_rtl {*}$includes -top $design {*}$::env(RTL_FILES)
read_sdc -read_dir $::env(SIGNOFF_SDC_DIR) $::env(SDC_FILE)

# Keep the instantiated clock gates, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]
puts "Keeping [llength $clock_gates] clock gates"
set_dont_touch $clock_gates

# Build at high effort
# It also builds at the default effort and keeps the better netlist; the
# faster logic leaves placement less to repair.
synthesize -effort high -stages $out/stages

# Write the netlist and reports
write_netlist $out/$design.v
report_results > $reports/results.rpt
report_cell_usage > $reports/cell_usage.rpt
report_design_area > $reports/area.rpt
report_checks -path_count 20 > $reports/paths.rpt
report_estimate > $reports/estimate.rpt
