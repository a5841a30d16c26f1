# urc_lane functional mode

source /opt/signoff/sdc.tcl

# Core clock
create_clock -name clk -period 1000 [get_ports clk]

# Control clock
# The clock generator divides clk by 2 and delivers ctrl_clk in phase at the west edge, so crossings stay timed over one core cycle.
create_generated_clock -name ctrl_clk -source [get_ports clk] -divide_by 2 [get_ports ctrl_clk]

# Uncertainty
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Crossings take the 10 ps that the clock generator may skew clk against ctrl_clk at the pins, on top of 30 and 8 ps.
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctrl_clk] -setup 40
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks clk] -setup 40
set_clock_uncertainty -from [get_clocks clk] -to [get_clocks ctrl_clk] -hold 18
set_clock_uncertainty -from [get_clocks ctrl_clk] -to [get_clocks clk] -hold 18

# Scan is off in functional mode.
set_case_analysis 0 [get_ports scan_en]
# Test mode is off, so the reset synchronizers and clock gates work normally.
set_case_analysis 0 [get_ports test_mode]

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

# Ingress, north edge
set core_outside [at_mean_arrival clk]
set ingress_inputs [get_ports {in_valid in_data[*] in_count[*] in_ctx[*] in_sop in_eop}]
set_input_delay {*}$core_outside -max 400 $ingress_inputs
set_input_delay {*}$core_outside -min 0 $ingress_inputs
set_output_delay {*}$core_outside -max 400 [get_ports in_ready]
set_output_delay {*}$core_outside -min 0 [get_ports in_ready]

# Egress, south edge
set_input_delay {*}$core_outside -max 400 [get_ports out_ready]
set_input_delay {*}$core_outside -min 0 [get_ports out_ready]
set egress_outputs [get_ports {out_valid out_data[*] out_count[*] out_ctx[*] out_sop out_eop out_flags[*]}]
set_output_delay {*}$core_outside -max 400 $egress_outputs
set_output_delay {*}$core_outside -min 0 $egress_outputs

# AXI4-Lite, west edge
set control_outside [at_mean_arrival ctrl_clk]
set axi_inputs [get_ports {axil_awvalid axil_awaddr[*] axil_wvalid axil_wdata[*] axil_wstrb[*] axil_bready axil_arvalid axil_araddr[*] axil_rready}]
set axi_outputs [get_ports {axil_awready axil_wready axil_bvalid axil_bresp[*] axil_arready axil_rvalid axil_rdata[*] axil_rresp[*]}]
set_input_delay {*}$control_outside -max 1100 $axi_inputs
set_input_delay {*}$control_outside -min 0 $axi_inputs
set_output_delay {*}$control_outside -max 1100 $axi_outputs
set_output_delay {*}$control_outside -min 0 $axi_outputs

# Test ports, west edge
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core_outside -max 400 $test_inputs
set_input_delay {*}$core_outside -min 0 $test_inputs
set_output_delay {*}$core_outside -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core_outside -min 0 [get_ports {scan_out[*]}]

# Resets, west edge
# The resets count from the clock at the pin, not from the mean register arrival, because their bound below
# ignores clock latency; a budget after the tree would otherwise charge the whole insertion delay to them.
set_input_delay -clock clk -max 400 [get_ports rst_n]
set_input_delay -clock clk -min 0 [get_ports rst_n]
set_input_delay -clock ctrl_clk -max 400 [get_ports ctrl_rst_n]
set_input_delay -clock ctrl_clk -min 0 [get_ports ctrl_rst_n]

# rst_n and ctrl_rst_n are asynchronous and enter two-stage synchronizers, so they get a bound instead of a clocked budget.
set_max_delay -ignore_clock_latency 1000 -from [get_ports {rst_n ctrl_rst_n}]
# A synchronizer's first stage may go metastable, so no hold check applies on the reset inputs.
set_false_path -hold -from [get_ports {rst_n ctrl_rst_n}]
