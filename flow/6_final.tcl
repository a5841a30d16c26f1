# Final database of urc_lane

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/eco.tcl
source $::env(FLOW_DIR)/rename.tcl
# The Vt and patch stages put cells on RVT, which the platform reads for its buffers only. Without these views the final
# report left those cells untimed and read hold 12 ps better at FF than sign-off did (route-5b: +2.9 against -9.6 ps).
read_rvt_views
read_db $::env(BUILD_DIR)/5_8_port.odb
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Rename the instances that share a net's name (none are left after the patch stage; the check stays)
rename_net_named_instances

# Check placement and supplies
check_placement -verbose
global_connect
check_supply_pins

# Write the database, DEF and netlist ahead of extraction
# Extraction drops the router's patches, so nothing is written after it.
set final [file join $::env(BUILD_DIR) 6_final]
write_db $final.odb
write_def $final.def
write_verilog -remove_cells [get_lib_cells {FILLER* DECAP* TAPCELL*}] $final.v

# Extract parasitics and report final timing on them at both corners
extract_routed $final.spef
read_routed_spef $final.spef
report_stage_timing 6_final
report_utilization 6_final
