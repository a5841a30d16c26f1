// Decode stages

module urc_decode
  import urc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic [7:0] subst,
  input  logic s_valid,
  output logic s_ready,
  input  logic [5:0] s_ctx,
  input  logic s_sop,
  input  logic s_eop,
  input  logic [5:0] s_count,
  input  logic [255:0] s_data,
  output logic m_valid,
  input  logic m_ready,
  output logic [5:0] m_ctx,
  output logic m_sop,
  output logic m_eop,
  output logic [7:0] m_flags,
  output logic [SLOTS-1:0] m_slot_valid,
  output logic [SLOTS-1:0][7:0] m_slot_data,
  output logic [DECODE_STATE_BITS-1:0] park_state,
  input  logic load_enable,
  input  logic [DECODE_STATE_BITS-1:0] load_state,
  output logic idle
);

  localparam int POSITIONS = ESCAPE_SLOTS + BEAT_BYTES;

  logic escape_valid;
  logic escape_ready;
  logic [5:0] escape_ctx;
  logic escape_sop;
  logic escape_eop;
  logic [7:0] escape_flags;
  logic [POSITIONS-1:0] escape_position_valid;
  logic [POSITIONS-1:0][7:0] escape_position_data;
  logic [ESCAPE_STATE_BITS-1:0] escape_park_state;
  logic [UTF8_STATE_BITS-1:0] utf8_park_state;
  logic escape_idle;

  // D1 percent decoding, classify and escape registers
  urc_decode_escape u_escape (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .subst(subst),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .s_ctx(s_ctx),
    .s_sop(s_sop),
    .s_eop(s_eop),
    .s_count(s_count),
    .s_data(s_data),
    .m_valid(escape_valid),
    .m_ready(escape_ready),
    .m_ctx(escape_ctx),
    .m_sop(escape_sop),
    .m_eop(escape_eop),
    .m_flags(escape_flags),
    .m_position_valid(escape_position_valid),
    .m_position_data(escape_position_data),
    .park_state(escape_park_state),
    .load_enable(load_enable),
    .load_state(load_state[ESCAPE_STATE_BITS-1:0]),
    .idle(escape_idle)
  );

  // D2 overlong UTF-8, case and separators
  urc_decode_utf8 u_utf8 (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .subst(subst),
    .s_valid(escape_valid),
    .s_ready(escape_ready),
    .s_ctx(escape_ctx),
    .s_sop(escape_sop),
    .s_eop(escape_eop),
    .s_flags(escape_flags),
    .s_position_valid(escape_position_valid),
    .s_position_data(escape_position_data),
    .m_valid(m_valid),
    .m_ready(m_ready),
    .m_ctx(m_ctx),
    .m_sop(m_sop),
    .m_eop(m_eop),
    .m_flags(m_flags),
    .m_slot_valid(m_slot_valid),
    .m_slot_data(m_slot_data),
    .park_state(utf8_park_state),
    .load_enable(load_enable),
    .load_state(load_state[DECODE_STATE_BITS-1:ESCAPE_STATE_BITS])
  );

  assign park_state = {utf8_park_state, escape_park_state};
  assign idle = escape_idle && !m_valid;

endmodule
