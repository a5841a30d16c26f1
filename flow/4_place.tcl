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

# Place globally, driven by timing, with the segment stage's cells padded wider than the rest
# Its slot registers packed into one block (x 120 to 180 um, y 60 to 100 um) where every repair that added cells
# stalled the detailed router (route-6, route-5c, route-5d). Two sites of padding on each side, against one for the
# other cells, keep that block at a lower density. Setup at placement read -104.9 ps with the padding and -300.6 ps
# without (place-8, place-7), on the same long clock-gate enable of the segment stage. The routability pass of global
# placement read -341.6 ps on that path (place-6) and stays off.
set_placement_padding -global -left 1 -right 1
set_placement_padding -instances [get_cells u_segment.*] -left 2 -right 2
global_placement -timing_driven -density $::env(PLACE_DENSITY)

# Stitch the scan chains by location
source $::env(FLOW_DIR)/scan.tcl
scan_stitch_chains $::env(BUILD_DIR)/scan_chains.txt

# Split the large clock gates beside their registers
# The gate clones drive their registers without a tree, so that a gate's clock leads them only by its own delay.
source $::env(FLOW_DIR)/clock_gate_split.tcl
split_clock_gates $::env(CLOCK_GATE_SPLIT) $::env(CLOCK_GATE_CELL)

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
