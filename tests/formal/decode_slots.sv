// Decoded slots ahead of the raw bytes

module decode_slots
  import urc_pkg::*;
#(
  parameter logic [7:0] FORBIDDEN = 8'h2F
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic [7:0] subst,
  input  logic s_valid,
  input  logic [5:0] s_ctx,
  input  logic s_sop,
  input  logic s_eop,
  input  logic [5:0] s_count,
  input  logic [255:0] s_data,
  input  logic split_ready,
  input  logic load_enable,
  input  logic [DECODE_STATE_BITS-1:0] load_state
);

  localparam int FIRST_RAW_SLOT = UTF8_SLOTS + ESCAPE_SLOTS;
  localparam int DECODE_BEAT_BITS = 6 + 1 + 1 + 8 + SLOTS + 8 * SLOTS;

  typedef struct packed {
    logic [5:0] ctx;
    logic sop;
    logic eop;
    logic [7:0] flags;
    logic [SLOTS-1:0] slot_valid;
    logic [SLOTS-1:0][7:0] slot_data;
  } beat_t;

  logic ingress_ready;
  logic decode_valid;
  logic decode_ready;
  logic [5:0] decode_ctx;
  logic decode_sop;
  logic decode_eop;
  logic [7:0] decode_flags;
  logic [SLOTS-1:0] decode_slot_valid;
  logic [SLOTS-1:0][7:0] decode_slot_data;
  logic [DECODE_STATE_BITS-1:0] decode_park_state;
  logic decode_idle;
  logic split_valid;
  beat_t split_beat;
  logic skid_idle;

  // Decode and skid as the lane connects them
  urc_decode u_decode (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .subst(subst),
    .s_valid(s_valid),
    .s_ready(ingress_ready),
    .s_ctx(s_ctx),
    .s_sop(s_sop),
    .s_eop(s_eop),
    .s_count(s_count),
    .s_data(s_data),
    .m_valid(decode_valid),
    .m_ready(decode_ready),
    .m_ctx(decode_ctx),
    .m_sop(decode_sop),
    .m_eop(decode_eop),
    .m_flags(decode_flags),
    .m_slot_valid(decode_slot_valid),
    .m_slot_data(decode_slot_data),
    .park_state(decode_park_state),
    .load_enable(load_enable),
    .load_state(load_state),
    .idle(decode_idle)
  );

  urc_skid #(
    .WIDTH(DECODE_BEAT_BITS)
  ) u_decode_skid (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .s_valid(decode_valid),
    .s_ready(decode_ready),
    .s_data({decode_ctx, decode_sop, decode_eop, decode_flags, decode_slot_valid, decode_slot_data}),
    .m_valid(split_valid),
    .m_ready(split_ready),
    .m_data(split_beat),
    .idle(skid_idle)
  );

  // Start from a reset
  logic first = 1'b1;

  always_ff @(posedge clk) begin
    first <= 1'b0;
  end

  always_comb begin
    if (first) begin
      assume (reset);
    end
  end

  // Return whether a byte can stand in an escape slot
  function automatic logic escape_byte(input logic [7:0] value);
    return value == 8'h25 || value == 8'h75 || (value >= 8'h30 && value <= 8'h39) || (value >= 8'h61 && value <= 8'h66);
  endfunction

  // Return whether a byte can stand in a UTF-8 slot
  function automatic logic utf8_byte(input logic [7:0] value);
    return value == 8'hC0 || value == 8'hC1 || value == 8'hE0 || (value >= 8'h80 && value <= 8'h9F);
  endfunction

  // Return whether the slots ahead of the raw bytes hold only held bytes
  function automatic logic held_only(input logic [SLOTS-1:0] valid, input logic [SLOTS-1:0][7:0] data);
    logic result;
    result = 1'b1;
    for (int s = 0; s < FIRST_RAW_SLOT; s++) begin
      if (valid[s] && !(s < UTF8_SLOTS ? utf8_byte(data[s]) : escape_byte(data[s]))) begin
        result = 1'b0;
      end
    end
    return result;
  endfunction

  // Check the beat presented to the segment stage
  always_comb begin
    if (!first && split_valid) begin
      for (int s = 0; s < FIRST_RAW_SLOT; s++) begin
        assert (!(split_beat.slot_valid[s] && split_beat.slot_data[s] == FORBIDDEN));
      end
    end
  end

  // Check the held bytes stage by stage
  always_comb begin
    if (!first) begin
      for (int k = 0; k < ESCAPE_SLOTS; k++) begin
        assert (!u_decode.u_escape.m_position_valid[k] || escape_byte(u_decode.u_escape.m_position_data[k]));
      end
      assert (held_only(decode_slot_valid, decode_slot_data));
      assert (!u_decode_skid.spare_valid || held_only(beat_t'(u_decode_skid.spare_data).slot_valid, beat_t'(u_decode_skid.spare_data).slot_data));
      assert (!split_valid || held_only(split_beat.slot_valid, split_beat.slot_data));
    end
  end

endmodule
