# Global route of urc_lane

source $::env(FLOW_DIR)/platform.tcl
read_db $::env(BUILD_DIR)/5_1_cts.odb
set_platform_dont_use
set_platform_rc
set ::clock_tree_built 1
read_constraints $::env(SDC_FILE)
set reports [file join $::env(BUILD_DIR) reports]
file mkdir $reports

# Route signals and clocks on M2 to M7
# M1 stays with the cell pins, and M8 and M9 carry only the grid. The lane's buses all run along the strip, so the
# horizontal layers carry the load while M5 and M7 stay nearly empty. With a quarter of every layer held back, M2, M4
# and M6 overflowed in 468 cells between x 120 and 160 um (grt-1), and with a tenth above M3 the frozen RTL still
# left 49 (grt-2). The router keeps a fifth of M2 and M3 and a twentieth above, and any overflow that remains after
# twenty rounds is reported and left to detailed routing. Clocks keep to M4 and above, where the tree stage estimated
# them: on M2 and M3 the same tree read 155 ps of hold misses at FF before repair (grt-2).
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M3 0.20
set_global_routing_layer_adjustment M4-M7 0.05

# Route globally, keeping the usage table with the congestion map
pin_access
tee -file $reports/5_2_grt_usage.rpt [list global_route -congestion_iterations 20 -allow_congestion \
    -congestion_report_file $reports/5_2_grt_congestion.rpt -verbose]

# Report the clocks and timing before repair
source $::env(FLOW_DIR)/clock_skew.tcl
source scripts/clock_balance.tcl
estimate_parasitics -global_routing
report_clock_balance
report_clock_slew
report_worst_slack -max
report_worst_slack -min

# Balance the SRAM clocks and ctrl_clk again with global-route parasitics
# The tree stage balances with placement estimates and clock wires on M5, and with global routes ctrl_clk led clk
# by 47 ps at the crossing registers (grt-4). Here the SRAM clocks are brought to 30 ps ahead of the registers' mean
# and ctrl_clk is delayed to meet clk one stage at a time, measured on the routed wires. Each inserted cell reroutes its nets at once
# through the router's incremental updates, so this pass adds tens of cells, not thousands: the gates and leaves
# keep the tree stage's balance (grt-5 did not finish their pass in 25 minutes). Moving pins by connect and
# disconnect in this session leaves the parasitics inconsistent (EST-0104, grt-6, grt-7), so the SRAMs are hung on
# the register tree at the tree stage.
if {$::env(GRT_CLOCK_PASS)} {
    set ::clock_parasitics -global_routing
    # The detailed placer places each new cell, and is set up by a first run
    detailed_placement
    set sram_target [expr {[clock_mean clk slow] - 30.0}]
    delay_srams clk $sram_target BUFx4_ASAP7_75t_L 28.0
    trim_control_clock
    estimate_parasitics -global_routing
    report_clock_balance
    report_clock_slew
    report_worst_slack -max
    report_worst_slack -min
}

# Repair slew, setup and hold with global-route parasitics, then route what moved
# GRT_REPAIR = 0 skips the repair, for a trial that goes straight on to detailed routing.
if {$::env(GRT_REPAIR)} {
    repair_design
    repair_timing -setup -skip_last_gasp
    # Free the platform's delay cells for hold only, as in the clock tree stage
    unset_dont_use [get_lib_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}]
    repair_timing -hold -hold_margin 10
    global_route -start_incremental
    detailed_placement
    tee -file $reports/5_2_grt_usage_repaired.rpt [list global_route -end_incremental -verbose \
        -congestion_report_file $reports/5_2_grt_congestion_repaired.rpt]
}
check_placement -verbose
global_connect
check_supply_pins

# Check antennas
# The ASAP7 technology LEF states no antenna rules, so this check is expected to find nothing.
check_antennas -report_file $reports/5_2_grt_antennas.rpt

# Report timing and utilization
estimate_parasitics -global_routing
report_stage_timing 5_2_grt
report_design_area
report_utilization 5_2_grt

write_db $::env(BUILD_DIR)/5_2_grt.odb
