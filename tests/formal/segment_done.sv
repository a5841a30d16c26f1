// End-of-beat flag of the segment stage

module segment_done
  import urc_pkg::*;
#(
  parameter bit FREE_LOAD = 1'b0,
  parameter int EVENTS_PER_CYCLE = 2
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic s_valid,
  input  logic [5:0] s_ctx,
  input  logic s_sop,
  input  logic s_eop,
  input  logic [7:0] s_flags,
  input  logic [SLOTS-1:0] s_slot_valid,
  input  logic [SLOTS-1:0][7:0] s_slot_data,
  input  logic m_ready,
  input  logic load_enable,
  input  logic [SEGMENT_STATE_BITS-1:0] load_state
);

  localparam int EVENTS = EVENTS_PER_CYCLE;
  localparam int POINTERS = SLOTS + 2;

  logic s_ready;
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

  urc_segment #(
    .EVENTS_PER_CYCLE(EVENTS_PER_CYCLE)
  ) u_segment (
    .clk(clk),
    .reset(reset),
    .test_mode(test_mode),
    .s_valid(s_valid),
    .s_ready(s_ready),
    .s_ctx(s_ctx),
    .s_sop(s_sop),
    .s_eop(s_eop),
    .s_flags(s_flags),
    .s_slot_valid(s_slot_valid),
    .s_slot_data(s_slot_data),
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

  // Keep functional mode
  always_comb begin
    assume (!test_mode);
  end

  // Load a parked flow only into an idle stage, as the lane does
  always_comb begin
    if (!FREE_LOAD && load_enable) begin
      assume (idle);
    end
  end

  // Check the registered end of the beat against the exhausted terms of the current sub-beat
  always_comb begin
    if (!first && u_segment.tab_valid) begin
      assert (u_segment.beat_done == (u_segment.exhausted && (u_segment.second_half || !u_segment.tab_has_cap)));
    end
  end

  // Check the iterator and tab facts that the induction step needs
  always_comb begin
    if (!first) begin
      assert (u_segment.first != u_segment.later);
      assert (u_segment.fast != u_segment.slow);
      assert (!u_segment.first || !u_segment.second_half);
      assert (u_segment.tab_valid || u_segment.first);
      assert (u_segment.pointer != '0 && (u_segment.pointer & (u_segment.pointer - 1'b1)) == '0);
      assert (!u_segment.tab_slow_step[POINTERS-1]);
      for (int k = 0; k < POINTERS; k++) begin
        assert (u_segment.tab_fast_step[k] != '0
                && (u_segment.tab_fast_step[k] & (u_segment.tab_fast_step[k] - 1'b1)) == '0);
        assert ($signed(u_segment.tab_fast_delta[k]) >= -EVENTS && $signed(u_segment.tab_fast_delta[k]) <= EVENTS);
        for (int i = 0; i <= EVENTS; i++) begin
          if (k + i >= POINTERS) begin
            assert (!u_segment.tab_fast_step[k][i]);
          end
        end
      end
    end
  end

endmodule
