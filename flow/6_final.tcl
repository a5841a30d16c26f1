# Final database of urc_lane

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/eco.tcl
# The Vt and patch stages put cells on RVT, which the platform reads for its buffers only. Without these views the final
# report left those cells untimed and read hold 12 ps better at FF than sign-off did (route-5b: +2.9 against -9.6 ps).
read_rvt_views
read_db $::env(BUILD_DIR)/5_7_vt.odb
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Rename the instances that share a net's name
# Verilog gives nets and instances one namespace. The enable trees of the placement stage named each buffer and its
# output net alike, so the netlist of route-12 failed to compile in Icarus, Verilator and Yosys ("has already been
# declared"). Only names change here: no cell, pin or wire does.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$block findNet $name] eq "NULL"} continue
    set new ${name}_cell
    for {set k 1} {[$block findInst $new] ne "NULL" || [$block findNet $new] ne "NULL"} {incr k} {
        set new ${name}_cell$k
    }
    if {![$inst rename $new]} {
        error "could not rename instance $name"
    }
    incr renamed
}
puts "Renamed $renamed instances that shared a net's name"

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
