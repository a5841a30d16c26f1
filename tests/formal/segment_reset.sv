// Boundary list after a reset

module segment_reset
  import urc_pkg::*;
#(
  parameter int EVENTS_PER_CYCLE = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic decode_valid,
  input  logic [5:0] decode_ctx,
  input  logic decode_sop,
  input  logic decode_eop,
  input  logic [7:0] decode_flags,
  input  logic [SLOTS-1:0] decode_slot_valid,
  input  logic [SLOTS-1:0][7:0] decode_slot_data,
  input  logic m_ready,
  input  logic load_enable,
  input  logic [SEGMENT_STATE_BITS-1:0] load_state
);

  localparam int FIRST_RAW_SLOT = UTF8_SLOTS + ESCAPE_SLOTS;
  localparam int DECODE_BEAT_BITS = 6 + 1 + 1 + 8 + SLOTS + 8 * SLOTS;
  localparam int RESET_CYCLES = 4;

  logic decode_ready;
  logic split_valid;
  logic split_ready;
  logic [5:0] split_ctx;
  logic split_sop;
  logic split_eop;
  logic [7:0] split_flags;
  logic [SLOTS-1:0] split_slot_valid;
  logic [SLOTS-1:0][7:0] split_slot_data;
  logic skid_idle;
  logic m_valid;
  logic [5:0] m_ctx;
  logic m_sop;
  logic m_eop;
  logic [7:0] m_flags;
  logic [SLOTS-1:0] m_slot_keep;
  logic [SLOTS-1:0][7:0] m_slot_data;
  logic [5:0] m_keep_count;
  logic m_rewind;
  logic [4:0] m_rewind_index;
  logic [$clog2(EVENTS_PER_CYCLE+1)-1:0] m_push_count;
  logic [4:0] m_push_index;
  logic [EVENTS_PER_CYCLE-1:0][5:0] m_push_offset;
  logic [1:0] m_hold_dots;
  logic [SEGMENT_STATE_BITS-1:0] park_state;
  logic event_split;
  logic idle;

  // Skid and segment as the lane connects them
  urc_skid #(
    .WIDTH(DECODE_BEAT_BITS)
  ) u_decode_skid (
    .clk(clk),
    .reset(reset),
    .test_mode(1'b0),
    .s_valid(decode_valid),
    .s_ready(decode_ready),
    .s_data({decode_ctx, decode_sop, decode_eop, decode_flags, decode_slot_valid, decode_slot_data}),
    .m_valid(split_valid),
    .m_ready(split_ready),
    .m_data({split_ctx, split_sop, split_eop, split_flags, split_slot_valid, split_slot_data}),
    .idle(skid_idle)
  );

  urc_segment #(
    .EVENTS_PER_CYCLE(EVENTS_PER_CYCLE)
  ) u_segment (
    .clk(clk),
    .reset(reset),
    .test_mode(1'b0),
    .s_valid(split_valid),
    .s_ready(split_ready),
    .s_ctx(split_ctx),
    .s_sop(split_sop),
    .s_eop(split_eop),
    .s_flags(split_flags),
    .s_slot_valid(split_slot_valid),
    .s_slot_data(split_slot_data),
    .m_valid(m_valid),
    .m_ready(m_ready),
    .m_ctx(m_ctx),
    .m_sop(m_sop),
    .m_eop(m_eop),
    .m_flags(m_flags),
    .m_slot_keep(m_slot_keep),
    .m_slot_data(m_slot_data),
    .m_keep_count(m_keep_count),
    .m_rewind(m_rewind),
    .m_rewind_index(m_rewind_index),
    .m_push_count(m_push_count),
    .m_push_index(m_push_index),
    .m_push_offset(m_push_offset),
    .m_hold_dots(m_hold_dots),
    .park_state(park_state),
    .load_enable(load_enable),
    .load_state(load_state),
    .event_split(event_split),
    .idle(idle)
  );

  // Hold reset for the minimum length from any start state
  logic [2:0] cycles = 3'd0;

  always_ff @(posedge clk) begin
    if (cycles != 3'd7) begin
      cycles <= cycles + 3'd1;
    end
  end

  always_comb begin
    if (cycles < 3'(RESET_CYCLES)) begin
      assume (reset);
    end
  end

  // Keep slashes out of the decoder's slots ahead of the raw bytes
  always_comb begin
    for (int s = 0; s < FIRST_RAW_SLOT; s++) begin
      assume (!(decode_slot_valid[s] && decode_slot_data[s] == 8'h2F));
    end
  end

  // Check entry 33 without the valid bit
  // The skid's data register is neither reset nor loaded during reset, and the held beat takes
  // it at every reset cycle, so this is expected to fail.
  always_comb begin
    if (cycles > 3'(RESET_CYCLES)) begin
      assert (!u_segment.list_found[33]);
    end
  end

endmodule
