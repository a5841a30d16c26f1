// Event counters and status

module urc_counters (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic ctrl_port_open,
  input  logic [1:0] command_toggle,
  input  logic event_uri_in,
  input  logic event_uri_out,
  input  logic event_dropped,
  input  logic event_abandoned,
  input  logic event_count_error,
  input  logic event_anomaly,
  output logic [31:0] counter_uris_in,
  output logic [31:0] counter_uris_out,
  output logic [31:0] counter_beats_dropped,
  output logic [31:0] counter_uris_abandoned,
  output logic [31:0] counter_count_errors,
  output logic [31:0] counter_anomaly_uris,
  output logic [3:0] status
);

  localparam int COMMAND_CLEAR_COUNTERS = 0;
  localparam int COMMAND_CLEAR_STATUS = 1;

  // Detect command toggles
  logic [1:0] command_seen;
  logic [1:0] command_pulse;

  always_ff @(posedge clk) begin
    command_seen <= command_toggle;
  end

  assign command_pulse = (reset || !ctrl_port_open) ? 2'b00 : (command_toggle ^ command_seen);

  // Count events
  logic clear_counters;
  logic [5:0] counter_event;
  logic [5:0][31:0] counter_value;

  assign clear_counters = command_pulse[COMMAND_CLEAR_COUNTERS];
  assign counter_event = {event_anomaly, event_count_error, event_abandoned, event_dropped, event_uri_out, event_uri_in};

  for (genvar c = 0; c < 6; c++) begin : g_counter
    logic counter_gclk;
    logic [31:0] count;

    urc_clock_gate u_counter_gate (
      .clk(clk),
      .enable(counter_event[c] | clear_counters | reset),
      .test_enable(test_mode),
      .gclk(counter_gclk)
    );

    always_ff @(posedge counter_gclk) begin
      if (reset || clear_counters) begin
        count <= '0;
      end else if (counter_event[c]) begin
        count <= count + 32'd1;
      end
    end

    assign counter_value[c] = count;
  end

  assign counter_uris_in = counter_value[0];
  assign counter_uris_out = counter_value[1];
  assign counter_beats_dropped = counter_value[2];
  assign counter_uris_abandoned = counter_value[3];
  assign counter_count_errors = counter_value[4];
  assign counter_anomaly_uris = counter_value[5];

  // Keep sticky status
  logic clear_status;
  logic [3:0] status_event;

  assign clear_status = command_pulse[COMMAND_CLEAR_STATUS];
  assign status_event = {event_anomaly, event_count_error, event_abandoned, event_dropped};

  always_ff @(posedge clk) begin
    if (reset || clear_status) begin
      status <= '0;
    end else begin
      status <= status | status_event;
    end
  end

endmodule
