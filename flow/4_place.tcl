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
set_routing_layers -signal M2-M7 -clock M4-M7

# Fail on an illegal macro
check_macros

# Place globally, driven by timing, with every cell padded one site on each side
# The placer takes its padding only from its own -pad options: with set_placement_padding alone it saw 9,851 um2
# of movable cells against 11,661 with -pad_left 1 -pad_right 1 (place-8 against place-7), packed the write side
# to 23 pins per um2 in x 140 to 200 um, and the detailed router stalled there (route-7). The routability pass of
# global placement read -341.6 ps (place-6) and stays off.
global_placement -timing_driven -density $::env(PLACE_DENSITY) -pad_left 1 -pad_right 1

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan.tcl
scan_stitch_chains $::env(BUILD_DIR)/scan_chains.txt

# Split the large clock gates beside their registers
# The gate clones drive their registers without a tree, so that a gate's clock leads them only by its own delay.
source $::env(FLOW_DIR)/clock_gate_split.tcl
split_clock_gates $::env(CLOCK_GATE_SPLIT) $::env(CLOCK_GATE_CELL)

# Give each split gate's enable a buffer tree, ahead of the repair that would chain it along the lane
build_enable_trees 8 4 60 BUFx12f_ASAP7_75t_L

# Give every constant load its own tie cell
# Synthesis ties all constants to one cell per polarity, whose net no buffer repair touches.
foreach tie {TIEHIx1_ASAP7_75t_L/H TIELOx1_ASAP7_75t_L/L} {
    repair_tie_fanout -separation 1 $tie
}

# Buffer every switching port, the test ports too
# Case analysis holds scan_en and test_mode constant, so buffer_ports and repair_design would skip them and leave one
# port driving every clock gate's SE pin. Lift it for this step only.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -inputs -outputs

# Repair slew, capacitance and fanout, and long wires
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports {scan_en test_mode}]

# Clock the gates ahead of their registers
# After the tree a gate's clock arrives through fewer stages than that of its registers, 80 ps and more ahead of
# them (cts-2), and its enable loses that time. Placement repairs the enables against the early clock, while the
# gated clock at the gate's output keeps the registers' ideal latency. The lead is a flow setting only and stays
# out of the SDC that sign-off reads.
set gate_clock_pins {}
set gated_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ ICG*" *] {
    foreach pin [get_pins -of_objects $cell] {
        switch [get_property $pin lib_pin_name] {
            CLK {lappend gate_clock_pins $pin}
            GCLK {lappend gated_clock_pins $pin}
        }
    }
}
set_clock_latency -$::env(GATE_CLOCK_LEAD) $gate_clock_pins
set_clock_latency 0 $gated_clock_pins
puts "Clocking [llength $gate_clock_pins] clock gates $::env(GATE_CLOCK_LEAD) ps ahead of their registers"

# Repair setup
repair_timing -setup -skip_last_gasp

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

# Report timing and utilization with placement parasitics
estimate_parasitics -placement
report_stage_timing 4_place
report_design_area
report_utilization 4_place

write_db $::env(BUILD_DIR)/4_place.odb
