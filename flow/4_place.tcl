# Placement of urc_lane

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(BUILD_DIR)/3_pdn.odb
set_platform_dont_use
set_platform_rc
read_constraints $::env(SDC_FILE)

# Fail on an unconstrained endpoint or any other setup fault
tee -quiet -variable setup_report {check_setup -verbose}
if {[string trim $setup_report] ne ""} {
    puts $setup_report
    error "check_setup is not clean"
}
puts "check_setup is clean"

# Keep signals on M2 to M7
set_routing_layers -signal M2-M7 -clock M2-M7

# Fail on an illegal macro
check_macros

# Place globally, driven by timing
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Give every constant load its own tie cell
# Synthesis ties all constants to one cell per polarity, whose net no buffer repair touches.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 $tie
}

# Repair slew, capacitance and fanout, and long wires
estimate_parasitics -placement
repair_design

# Legalize
detailed_placement
optimize_mirroring
check_placement -verbose

# Connect the new buffers and check the supplies
global_connect
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net
}

# Report timing at SS, with placement parasitics
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} -digits 1
report_checks -path_delay min -group_path_count 3 -digits 1
report_wns -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_design_area

# Report utilization of cells and macros over the core
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
puts [format "Utilization: %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

write_db $::env(BUILD_DIR)/4_place.odb
