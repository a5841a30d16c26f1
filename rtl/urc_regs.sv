// Control registers

module urc_regs (
  input  logic ctrl_clk,
  input  logic ctrl_reset,
  input  logic ctrl_port_open,
  input  logic test_mode,
  input  logic axil_awvalid,
  output logic axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic axil_wvalid,
  output logic axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input  logic axil_bready,
  output logic [1:0] axil_bresp,
  input  logic axil_arvalid,
  output logic axil_arready,
  input  logic [11:0] axil_araddr,
  output logic axil_rvalid,
  input  logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic [7:0] subst,
  output logic [1:0] command_toggle,
  input  logic [31:0] counter_uris_in,
  input  logic [31:0] counter_uris_out,
  input  logic [31:0] counter_beats_dropped,
  input  logic [31:0] counter_uris_abandoned,
  input  logic [31:0] counter_count_errors,
  input  logic [31:0] counter_anomaly_uris,
  input  logic [3:0] status
);

  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h004;
  localparam logic [11:0] ADDRESS_COMMAND = 12'h008;
  localparam logic [11:0] ADDRESS_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_URIS_IN = 12'h010;
  localparam logic [11:0] ADDRESS_URIS_OUT = 12'h014;
  localparam logic [11:0] ADDRESS_BEATS_DROPPED = 12'h018;
  localparam logic [11:0] ADDRESS_URIS_ABANDONED = 12'h01C;
  localparam logic [11:0] ADDRESS_COUNT_ERRORS = 12'h020;
  localparam logic [11:0] ADDRESS_ANOMALY_URIS = 12'h024;

  localparam logic [31:0] BLOCK_ID = 32'h5552_4301;
  localparam logic [7:0] SUBST_RESET = 8'h3F;
  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  // Port handshakes
  logic aw_ready_register;
  logic w_ready_register;
  logic ar_ready_register;
  logic b_valid_register;
  logic r_valid_register;
  logic aw_transfer;
  logic w_transfer;
  logic b_transfer;
  logic ar_transfer;
  logic r_transfer;

  assign axil_awready = aw_ready_register && ctrl_port_open;
  assign axil_wready = w_ready_register && ctrl_port_open;
  assign axil_arready = ar_ready_register && ctrl_port_open;
  assign axil_bvalid = b_valid_register && ctrl_port_open;
  assign axil_rvalid = r_valid_register && ctrl_port_open;

  assign aw_transfer = axil_awvalid && axil_awready;
  assign w_transfer = axil_wvalid && axil_wready;
  assign b_transfer = axil_bvalid && axil_bready;
  assign ar_transfer = axil_arvalid && axil_arready;
  assign r_transfer = axil_rvalid && axil_rready;

  // Hold the write address and data
  logic aw_held;
  logic w_held;
  logic write_execute;
  logic [11:0] write_address;
  logic [7:0] write_data;
  logic write_strobe;

  assign write_execute = aw_held && w_held;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      aw_held <= 1'b0;
      write_address <= '0;
    end else if (aw_transfer) begin
      aw_held <= 1'b1;
      write_address <= axil_awaddr;
    end else if (write_execute) begin
      aw_held <= 1'b0;
    end
  end

  // Keep only the byte that holds writable bits
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      w_held <= 1'b0;
      write_data <= '0;
      write_strobe <= 1'b0;
    end else if (w_transfer) begin
      w_held <= 1'b1;
      write_data <= axil_wdata[7:0];
      write_strobe <= axil_wstrb[0];
    end else if (write_execute) begin
      w_held <= 1'b0;
    end
  end

  // Decode the write
  logic write_config;
  logic write_command;
  logic write_error;

  assign write_config = write_address == ADDRESS_CONFIG;
  assign write_command = write_address == ADDRESS_COMMAND;
  assign write_error = !write_config && !write_command;

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      subst <= SUBST_RESET;
    end else if (write_execute && write_config && write_strobe) begin
      subst <= write_data[7:0];
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      command_toggle <= '0;
    end else if (write_execute && write_command && write_strobe) begin
      command_toggle <= command_toggle ^ write_data[1:0];
    end
  end

  // Return the write response
  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      b_valid_register <= 1'b0;
      axil_bresp <= RESPONSE_OKAY;
    end else if (write_execute) begin
      b_valid_register <= 1'b1;
      axil_bresp <= write_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (b_transfer) begin
      b_valid_register <= 1'b0;
    end
  end

  // Take one write at a time
  logic aw_held_next;
  logic w_held_next;
  logic b_valid_next;

  assign aw_held_next = aw_transfer || (aw_held && !write_execute);
  assign w_held_next = w_transfer || (w_held && !write_execute);
  assign b_valid_next = write_execute || (b_valid_register && !b_transfer);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      aw_ready_register <= 1'b1;
      w_ready_register <= 1'b1;
    end else begin
      aw_ready_register <= !aw_held_next && !b_valid_next;
      w_ready_register <= !w_held_next && !b_valid_next;
    end
  end

  // Select the read value
  logic [31:0] read_value;
  logic read_error;

  always_comb begin
    read_value = '0;
    read_error = 1'b0;
    case (axil_araddr)
      ADDRESS_ID: read_value = BLOCK_ID;
      ADDRESS_CONFIG: read_value = {24'd0, subst};
      ADDRESS_COMMAND: read_value = '0;
      ADDRESS_STATUS: read_value = {28'd0, status};
      ADDRESS_URIS_IN: read_value = counter_uris_in;
      ADDRESS_URIS_OUT: read_value = counter_uris_out;
      ADDRESS_BEATS_DROPPED: read_value = counter_beats_dropped;
      ADDRESS_URIS_ABANDONED: read_value = counter_uris_abandoned;
      ADDRESS_COUNT_ERRORS: read_value = counter_count_errors;
      ADDRESS_ANOMALY_URIS: read_value = counter_anomaly_uris;
      default: read_error = 1'b1;
    endcase
  end

  // Capture the read data at the address transfer
  logic read_data_gclk;

  urc_clock_gate u_read_data_gate (
    .clk(ctrl_clk),
    .enable(ar_transfer | ctrl_reset),
    .test_enable(test_mode),
    .gclk(read_data_gclk)
  );

  always_ff @(posedge read_data_gclk) begin
    if (ctrl_reset) begin
      axil_rdata <= '0;
      axil_rresp <= RESPONSE_OKAY;
    end else begin
      axil_rdata <= read_value;
      axil_rresp <= read_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end
  end

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      r_valid_register <= 1'b0;
    end else if (ar_transfer) begin
      r_valid_register <= 1'b1;
    end else if (r_transfer) begin
      r_valid_register <= 1'b0;
    end
  end

  // Take one read at a time
  logic r_valid_next;

  assign r_valid_next = ar_transfer || (r_valid_register && !r_transfer);

  always_ff @(posedge ctrl_clk) begin
    if (ctrl_reset) begin
      ar_ready_register <= 1'b1;
    end else begin
      ar_ready_register <= !r_valid_next;
    end
  end

endmodule
