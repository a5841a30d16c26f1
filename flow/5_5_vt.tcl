# Metal-free Vt pass of urc_lane on its repaired wires

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/eco.tcl
read_rvt_views
read_db $::env(BUILD_DIR)/5_4_eco.odb
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)

# Time both corners on the extracted wires of the repair stage
# Routing the lane again moved setup by up to 60 ps on paths that met before it (route-3), and made short paths
# faster than the repair saw (route-4: hold -20.6 ps at FF).
read_routed_spef $::env(BUILD_DIR)/5_4_eco.spef
report_stage_timing 5_5_vt_before

# Every swap below keeps the cell's footprint and pins, so the database needs no routing after it.
# Swap the logic of failing setup paths to SLVT
swap_critical_vt 30 8

# Sharpen the edges that break the slew limit with SLVT drivers
set slew_drivers [swap_slew_drivers]

# Slow the cells of failing hold paths by one Vt step where setup has room
# A cell keeps 25 ps of setup slack and an output edge under 200 ps at the slow corner; the slew drivers stay.
swap_hold_vt 25.0 200.0 8 $slew_drivers
lassign [vt_counts] cells slvt
puts [format "vt pass: SLVT %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]
report_stage_timing 5_5_vt
write_db $::env(BUILD_DIR)/5_5_vt.odb
