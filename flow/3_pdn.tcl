# Power grid of urc_lane

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(BUILD_DIR)/2_floorplan.odb
set_platform_rc

# Connect supplies of cells, taps and macros
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid: M1 and M2 rails, M5 and M6 straps, M7 straps as the step up to M8 and M9, which carry the block pins
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 21.6 -offset 5.4
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# Spread the M6 to M7 cuts, or V6 breaks its spacing rule.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
# Spread the M8 to M9 cuts, or the stream-out check fails on them.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Macro grids: the core's M5 straps cross the macros' M4 supply pins
define_pdn_grid -name macros -voltage_domains CORE -macro -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0} -default
add_pdn_connect -grid macros -layers {M4 M5}

pdngen

# Check the grid before any cell is placed
check_supply_pins
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}

write_db $::env(BUILD_DIR)/3_pdn.odb
