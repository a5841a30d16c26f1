# urc_lane scan shift mode

source /opt/signoff/sdc.tcl

# Scan clocks
# The tester drives both clock ports at 10 ns while the clock generator bypasses its divider, so ctrl_clk is a clock of its own here.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ctrl_clk -period 10000 [get_ports ctrl_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan enable is held high while the chains shift.
set_case_analysis 1 [get_ports scan_en]
# Test mode bypasses the reset synchronizers and opens every clock gate.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so their arcs take 10% instead of 5%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram*]

# Port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# Core clock ports
set core_outside [at_mean_arrival clk]
set core_inputs [get_ports {in_valid in_data[*] in_count[*] in_ctx[*] in_sop in_eop out_ready scan_en test_mode scan_in[*]}]
set core_outputs [get_ports {in_ready out_valid out_data[*] out_count[*] out_ctx[*] out_sop out_eop out_flags[*] scan_out[*]}]
set_input_delay {*}$core_outside -max 3000 $core_inputs
set_input_delay {*}$core_outside -min 0 $core_inputs
set_output_delay {*}$core_outside -max 3000 $core_outputs
set_output_delay {*}$core_outside -min 0 $core_outputs

# Control clock ports
set control_outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$control_outside -max 3000 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 3000 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs

# Resets
set_input_delay {*}$core_outside -max 3000 [get_ports rst_n]
set_input_delay {*}$core_outside -min 0 [get_ports rst_n]
set_input_delay {*}$control_outside -max 3000 [get_ports ctrl_rst_n]
set_input_delay {*}$control_outside -min 0 [get_ports ctrl_rst_n]
# In test mode the synchronizers are bypassed and the tester drives both resets on its clock,
# so they are timed as clocked inputs with their budget and hold check, and carry no bound.
