library (urc_lane_slow) {
  delay_model : table_lookup;
  capacitive_load_unit (1,fF);
  time_unit : "1ps";
  nom_voltage : 0.63;
  nom_temperature : 100;
  lu_table_template (load) { variable_1 : total_output_net_capacitance; index_1 ("1.44, 5.76, 23.04"); }
  type (in_data) { base_type : array; data_type : bit; bit_width : 256; bit_from : 255; bit_to : 0; }
  type (in_count) { base_type : array; data_type : bit; bit_width : 6; bit_from : 5; bit_to : 0; }
  type (in_ctx) { base_type : array; data_type : bit; bit_width : 6; bit_from : 5; bit_to : 0; }
  type (out_data) { base_type : array; data_type : bit; bit_width : 256; bit_from : 255; bit_to : 0; }
  type (out_count) { base_type : array; data_type : bit; bit_width : 6; bit_from : 5; bit_to : 0; }
  type (out_ctx) { base_type : array; data_type : bit; bit_width : 6; bit_from : 5; bit_to : 0; }
  type (out_flags) { base_type : array; data_type : bit; bit_width : 8; bit_from : 7; bit_to : 0; }
  type (axil_awaddr) { base_type : array; data_type : bit; bit_width : 12; bit_from : 11; bit_to : 0; }
  type (axil_araddr) { base_type : array; data_type : bit; bit_width : 12; bit_from : 11; bit_to : 0; }
  type (axil_wdata) { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; }
  type (axil_wstrb) { base_type : array; data_type : bit; bit_width : 4; bit_from : 3; bit_to : 0; }
  type (axil_bresp) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  type (axil_rdata) { base_type : array; data_type : bit; bit_width : 32; bit_from : 31; bit_to : 0; }
  type (axil_rresp) { base_type : array; data_type : bit; bit_width : 2; bit_from : 1; bit_to : 0; }
  cell (urc_lane) {
    pin (clk) {
      direction : input;
      clock : true;
      timing () { timing_type : min_clock_tree_path; cell_rise (scalar) { values ("450"); } }
      timing () { timing_type : max_clock_tree_path; cell_rise (scalar) { values ("580"); } }
    }
    pin (ctrl_clk) {
      direction : input;
      clock : true;
      timing () { timing_type : min_clock_tree_path; cell_rise (scalar) { values ("500"); } }
      timing () { timing_type : max_clock_tree_path; cell_rise (scalar) { values ("525"); } }
    }
    pin (in_valid) {
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-150"); } fall_constraint (scalar) { values ("-150"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("380"); } fall_constraint (scalar) { values ("380"); } }
    }
    pin (in_sop) {
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-150"); } fall_constraint (scalar) { values ("-150"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("380"); } fall_constraint (scalar) { values ("380"); } }
    }
    pin (in_eop) {
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-150"); } fall_constraint (scalar) { values ("-150"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("380"); } fall_constraint (scalar) { values ("380"); } }
    }
    bus (in_data) {
      bus_type : in_data;
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-150"); } fall_constraint (scalar) { values ("-150"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("380"); } fall_constraint (scalar) { values ("380"); } }
    }
    bus (in_count) {
      bus_type : in_count;
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-150"); } fall_constraint (scalar) { values ("-150"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("380"); } fall_constraint (scalar) { values ("380"); } }
    }
    bus (in_ctx) {
      bus_type : in_ctx;
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-150"); } fall_constraint (scalar) { values ("-150"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("380"); } fall_constraint (scalar) { values ("380"); } }
    }
    pin (in_ready) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("850, 860, 900"); } cell_fall (load) { values ("850, 860, 900"); } }
    }
    pin (out_ready) {
      direction : input;
      timing () { related_pin : "clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("-120"); } fall_constraint (scalar) { values ("-120"); } }
      timing () { related_pin : "clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("310"); } fall_constraint (scalar) { values ("310"); } }
    }
    pin (out_valid) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("835, 845, 885"); } cell_fall (load) { values ("835, 845, 885"); } }
    }
    pin (out_sop) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("835, 845, 885"); } cell_fall (load) { values ("835, 845, 885"); } }
    }
    pin (out_eop) {
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("835, 845, 885"); } cell_fall (load) { values ("835, 845, 885"); } }
    }
    bus (out_data) {
      bus_type : out_data;
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("1230, 1240, 1280"); } cell_fall (load) { values ("1230, 1240, 1280"); } }
    }
    bus (out_count) {
      bus_type : out_count;
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("835, 845, 885"); } cell_fall (load) { values ("835, 845, 885"); } }
    }
    bus (out_ctx) {
      bus_type : out_ctx;
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("835, 845, 885"); } cell_fall (load) { values ("835, 845, 885"); } }
    }
    bus (out_flags) {
      bus_type : out_flags;
      direction : output;
      timing () { related_pin : "clk"; timing_type : rising_edge; cell_rise (load) { values ("835, 845, 885"); } cell_fall (load) { values ("835, 845, 885"); } }
    }
    pin (axil_awvalid) {
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    pin (axil_wvalid) {
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    pin (axil_bready) {
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    pin (axil_arvalid) {
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    pin (axil_rready) {
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    bus (axil_awaddr) {
      bus_type : axil_awaddr;
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    bus (axil_araddr) {
      bus_type : axil_araddr;
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    bus (axil_wdata) {
      bus_type : axil_wdata;
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    bus (axil_wstrb) {
      bus_type : axil_wstrb;
      direction : input;
      timing () { related_pin : "ctrl_clk"; timing_type : setup_rising; rise_constraint (scalar) { values ("160"); } fall_constraint (scalar) { values ("160"); } }
      timing () { related_pin : "ctrl_clk"; timing_type : hold_rising; rise_constraint (scalar) { values ("400"); } fall_constraint (scalar) { values ("400"); } }
    }
    pin (axil_awready) {
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    pin (axil_wready) {
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    pin (axil_bvalid) {
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    pin (axil_arready) {
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    pin (axil_rvalid) {
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    bus (axil_bresp) {
      bus_type : axil_bresp;
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    bus (axil_rdata) {
      bus_type : axil_rdata;
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
    bus (axil_rresp) {
      bus_type : axil_rresp;
      direction : output;
      timing () { related_pin : "ctrl_clk"; timing_type : rising_edge; cell_rise (load) { values ("925, 935, 975"); } cell_fall (load) { values ("925, 935, 975"); } }
    }
  }
}
