// Overlong UTF-8 and case stage

module urc_decode_utf8
  import urc_pkg::*;
#(
  localparam int POSITIONS = ESCAPE_SLOTS + BEAT_BYTES
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic [7:0] subst,
  input  logic s_valid,
  output logic s_ready,
  input  logic [5:0] s_ctx,
  input  logic s_sop,
  input  logic s_eop,
  input  logic [7:0] s_flags,
  input  logic [POSITIONS-1:0] s_position_valid,
  input  logic [POSITIONS-1:0][7:0] s_position_data,
  output logic m_valid,
  input  logic m_ready,
  output logic [5:0] m_ctx,
  output logic m_sop,
  output logic m_eop,
  output logic [7:0] m_flags,
  output logic [SLOTS-1:0] m_slot_valid,
  output logic [SLOTS-1:0][7:0] m_slot_data,
  output logic [UTF8_STATE_BITS-1:0] park_state,
  input  logic load_enable,
  input  logic [UTF8_STATE_BITS-1:0] load_state
);

  // held lead kinds
  localparam logic [1:0] HELD_NONE = 2'd0;
  localparam logic [1:0] HELD_C0 = 2'd1;
  localparam logic [1:0] HELD_E0 = 2'd2;
  localparam logic [1:0] HELD_E0_PAIR = 2'd3;

  // A decoded byte follows the one before it within six slots, because the longest escape
  // leaves five empty slots. Only the first decoded byte of a beat can lie further from a
  // held lead, up to slot 12, so the two prefix slots search a longer window.
  localparam int NEAR = 6;
  localparam int FAR = 12;

  logic transfer;
  logic [UTF8_STATE_BITS-1:0] utf8_state;
  logic [UTF8_STATE_BITS-1:0] utf8_next;
  logic [1:0] held_kind;

  logic [SLOTS-1:0] valid;
  logic [SLOTS-1:0][7:0] data;
  logic [SLOTS-1:0] lead_two;
  logic [SLOTS-1:0] lead_three;
  logic [SLOTS-1:0] continuation;
  logic [SLOTS-1:0] middle;

  logic [SLOTS-1:0][SLOTS-1:0] next_select;
  logic [SLOTS-1:0][SLOTS-1:0] previous_select;
  logic [SLOTS-1:0] next_exists;
  logic [SLOTS-1:0] next_continuation;
  logic [SLOTS-1:0] next_middle;
  logic [SLOTS-1:0] second_exists;
  logic [SLOTS-1:0] middle_complete;
  logic [SLOTS-1:0] next_middle_complete;
  logic [SLOTS-1:0] previous_two;
  logic [SLOTS-1:0] previous_three;
  logic [SLOTS-1:0] previous_bit;
  logic [SLOTS-1:0] previous_low;
  logic [SLOTS-1:0] previous_pair;

  logic [SLOTS-1:0] form_two;
  logic [SLOTS-1:0] form_three;
  logic [SLOTS-1:0] form_middle;
  logic [SLOTS-1:0] held_lead;
  logic [SLOTS-1:0] held_pair;
  logic [SLOTS-1:0] held_middle;
  logic [SLOTS-1:0] end_two;
  logic [SLOTS-1:0] end_three;
  logic [SLOTS-1:0] end_bit;
  logic [SLOTS-1:0] end_low;
  logic [SLOTS-1:0] end_zero;

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0][7:0] slot_data;
  logic [7:0] flags;

  logic stage_gclk;

  assign transfer = s_valid && s_ready;
  assign park_state = utf8_state;

  // Clear the carry at a start of URI
  always_comb begin
    held_kind = utf8_state[7:6];
    if (s_sop) begin
      held_kind = HELD_NONE;
    end
  end

  // Rebuild the held bytes ahead of the decoded bytes
  always_comb begin
    valid = '0;
    data = '0;
    valid[SLOTS-1:UTF8_SLOTS] = s_position_valid;
    data[SLOTS-1:UTF8_SLOTS] = s_position_data;
    case (held_kind)
      HELD_C0: begin
        valid[1] = 1'b1;
        data[1] = {7'b1100000, utf8_state[5]};
      end
      HELD_E0: begin
        valid[1] = 1'b1;
        data[1] = 8'hE0;
      end
      HELD_E0_PAIR: begin
        valid[1:0] = 2'b11;
        data[0] = 8'hE0;
        data[1] = {3'b100, utf8_state[4:0]};
      end
      default: begin
      end
    endcase
  end

  // Classify the decoded bytes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      lead_two[s] = valid[s] && data[s][7:1] == 7'b1100000;
      lead_three[s] = valid[s] && data[s] == 8'hE0;
      continuation[s] = valid[s] && data[s][7:6] == 2'b10;
      middle[s] = valid[s] && data[s][7:5] == 3'b100;
    end
  end

  // Return the byte after case folding and backslash turning
  function automatic logic [7:0] fold(input logic [7:0] value);
    if (value >= 8'h41 && value <= 8'h5A) begin
      return value | 8'h20;
    end
    if (value == 8'h5C) begin
      return 8'h2F;
    end
    return value;
  endfunction

  // Find the decoded bytes next to each slot
  always_comb begin
    next_select = '0;
    previous_select = '0;
    for (int s = 0; s < SLOTS; s++) begin
      for (int j = s + 1; j < SLOTS && j <= s + ((s < UTF8_SLOTS) ? FAR : NEAR); j++) begin
        logic between;
        between = 1'b0;
        for (int i = s + 1; i < j; i++) begin
          between |= valid[i];
        end
        next_select[s][j] = valid[j] && !between;
      end
    end
    for (int k = 0; k < SLOTS; k++) begin
      for (int j = k - 1; j >= 0 && (j >= k - NEAR || k <= FAR); j--) begin
        logic between;
        between = 1'b0;
        for (int i = j + 1; i < k; i++) begin
          between |= valid[i];
        end
        previous_select[k][j] = valid[j] && !between;
      end
    end
  end

  // Look one and two bytes ahead and behind
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      next_exists[s] = |next_select[s];
      next_continuation[s] = |(next_select[s] & continuation);
      next_middle[s] = |(next_select[s] & middle);
      previous_two[s] = |(previous_select[s] & lead_two);
      previous_three[s] = |(previous_select[s] & lead_three);
    end
    for (int s = 0; s < SLOTS; s++) begin
      logic [SLOTS-1:0] bit_zero;
      logic [SLOTS-1:0] low_zero;
      for (int j = 0; j < SLOTS; j++) begin
        bit_zero[j] = data[j][0];
        low_zero[j] = data[j][4:1] == 4'd0;
      end
      middle_complete[s] = middle[s] && previous_three[s] && next_continuation[s];
      second_exists[s] = |(next_select[s] & next_exists);
      previous_bit[s] = |(previous_select[s] & bit_zero);
      previous_low[s] = |(previous_select[s] & low_zero);
      previous_pair[s] = |(previous_select[s] & middle & previous_three);
    end
    for (int s = 0; s < SLOTS; s++) begin
      next_middle_complete[s] = |(next_select[s] & middle_complete);
    end
  end

  // Match the overlong forms
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      form_two[s] = lead_two[s] && next_continuation[s];
      form_three[s] = lead_three[s] && next_middle_complete[s];
      form_middle[s] = middle_complete[s];
      end_two[s] = continuation[s] && previous_two[s];
      end_three[s] = continuation[s] && previous_pair[s];
      end_bit[s] = previous_bit[s];
      end_low[s] = previous_low[s];
      held_lead[s] = !s_eop && (lead_two[s] || lead_three[s]) && !next_exists[s];
      held_pair[s] = !s_eop && lead_three[s] && next_middle[s] && !second_exists[s];
      held_middle[s] = !s_eop && middle[s] && previous_three[s] && !next_exists[s];
    end
  end

  // Decode the forms, fold case and turn backslashes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      slot_valid[s] = valid[s] && !form_two[s] && !form_three[s] && !form_middle[s] && !held_lead[s] && !held_pair[s] && !held_middle[s];
      end_zero[s] = (data[s][5:0] == 6'd0 && (end_two[s] || (end_three[s] && end_low[s])) && !end_bit[s]) || (end_three[s] && !end_low[s] && subst == 8'h00);
      if (end_two[s] || (end_three[s] && end_low[s])) begin
        slot_data[s] = end_bit[s] ? fold({2'b01, data[s][5:0]}) : {2'b00, data[s][5:0]};
      end else if (end_three[s]) begin
        slot_data[s] = fold(subst);
      end else begin
        slot_data[s] = fold(data[s]);
      end
    end
  end

  // Collect the flags of this beat
  always_comb begin
    flags = s_flags;
    flags[FLAG_OVERLONG] = |(form_two | form_three);
    flags[FLAG_NUL] = |end_zero;
    for (int s = 0; s < SLOTS; s++) begin
      flags[FLAG_NUL] |= valid[s] && data[s] == 8'h00;
    end
  end

  // Capture the lead that waits for the next beat
  always_comb begin
    utf8_next = '0;
    for (int s = 0; s < SLOTS; s++) begin
      if (held_lead[s] && lead_two[s]) begin
        utf8_next[7:6] |= HELD_C0;
        utf8_next[5] |= data[s][0];
      end
      if (held_lead[s] && lead_three[s]) begin
        utf8_next[7:6] |= HELD_E0;
      end
      if (held_pair[s]) begin
        utf8_next[7:6] |= HELD_E0_PAIR;
      end
      if (held_middle[s]) begin
        utf8_next[4:0] |= data[s][4:0];
      end
    end
  end

  // Hold the UTF-8 carry
  always_ff @(posedge clk) begin
    if (reset) begin
      utf8_state <= '0;
    end else if (load_enable) begin
      utf8_state <= load_state;
    end else if (transfer) begin
      utf8_state <= utf8_next;
    end
  end

  // Register the stage
  assign s_ready = !m_valid || m_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (s_ready) begin
      m_valid <= s_valid;
    end
  end

  urc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(transfer || reset),
    .test_enable(test_mode),
    .gclk(stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    if (reset) begin
      m_ctx <= '0;
      m_sop <= 1'b0;
      m_eop <= 1'b0;
      m_flags <= '0;
      m_slot_valid <= '0;
    end else begin
      m_ctx <= s_ctx;
      m_sop <= s_sop;
      m_eop <= s_eop;
      m_flags <= flags;
      m_slot_valid <= slot_valid;
    end
  end

  always_ff @(posedge stage_gclk) begin
    m_slot_data <= slot_data;
  end

endmodule
