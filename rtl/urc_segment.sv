// Segment stage

module urc_segment
  import urc_pkg::*;
#(
  parameter int EVENTS_PER_CYCLE = 4
) (
  input  logic clk,
  input  logic reset,
  input  logic test_mode,

  input  logic s_valid,
  output logic s_ready,
  input  logic [5:0] s_ctx,
  input  logic s_sop,
  input  logic s_eop,
  input  logic [7:0] s_flags,
  input  logic [SLOTS-1:0] s_slot_valid,
  input  logic [SLOTS-1:0][7:0] s_slot_data,

  output logic m_valid,
  input  logic m_ready,
  output logic [5:0] m_ctx,
  output logic m_sop,
  output logic m_eop,
  output logic [7:0] m_flags,
  output logic [SLOTS-1:0] m_slot_keep,
  output logic [SLOTS-1:0][7:0] m_slot_data,
  output logic [5:0] m_keep_count,
  output logic m_rewind,
  output logic [4:0] m_rewind_index,
  output logic [$clog2(EVENTS_PER_CYCLE+1)-1:0] m_push_count,
  output logic [4:0] m_push_index,
  output logic [EVENTS_PER_CYCLE-1:0][5:0] m_push_offset,
  output logic [1:0] m_hold_dots,

  output logic [SEGMENT_STATE_BITS-1:0] park_state,
  input  logic load_enable,
  input  logic [SEGMENT_STATE_BITS-1:0] load_state,

  output logic event_split,
  output logic idle
);

  localparam int EVENTS = EVENTS_PER_CYCLE;
  localparam int COUNT_BITS = $clog2(EVENTS_PER_CYCLE + 1);
  localparam int POSITIONS = SLOTS + 1;
  localparam int END_POSITION = SLOTS;
  localparam int ORDINAL_BITS = 6;
  localparam int LEVELS = $clog2(POSITIONS);
  localparam int RAW_FIRST_SLOT = UTF8_SLOTS + ESCAPE_SLOTS;
  localparam int MAX_DEPTH = STACK_DEPTH;

  localparam logic [1:0] KIND_EMPTY = 2'd0;
  localparam logic [1:0] KIND_DOT = 2'd1;
  localparam logic [1:0] KIND_DOTDOT = 2'd2;
  localparam logic [1:0] KIND_OTHER = 2'd3;

  // Append the bytes of one piece of a segment to another
  function automatic logic [1:0] join_kind(input logic [1:0] head, input logic [1:0] tail);
    if (head == KIND_EMPTY) begin
      return tail;
    end
    if (tail == KIND_EMPTY) begin
      return head;
    end
    if (head == KIND_DOT && tail == KIND_DOT) begin
      return KIND_DOTDOT;
    end
    return KIND_OTHER;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot facts of the incoming beat

  logic [POSITIONS-1:0] in_boundary;
  logic [SLOTS-1:0][1:0] in_byte_kind;
  logic [LEVELS:0][POSITIONS-1:0][ORDINAL_BITS-1:0] boundary_scan;
  logic [LEVELS:0][POSITIONS-1:0] reset_scan;
  logic [LEVELS:0][POSITIONS-1:0][1:0] kind_scan;
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] in_ordinal;
  logic [POSITIONS-1:0][1:0] in_end_kind;
  logic [5:0] in_byte_count;
  logic in_has_cap;
  logic in_late_dotdot;
  logic in_simple;

  // Mark the boundaries and classify the bytes
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_boundary[s] = s_slot_valid[s] && s_slot_data[s] == 8'h2F;
      if (!s_slot_valid[s] || in_boundary[s]) begin
        in_byte_kind[s] = KIND_EMPTY;
      end else if (s_slot_data[s] == 8'h2E) begin
        in_byte_kind[s] = KIND_DOT;
      end else begin
        in_byte_kind[s] = KIND_OTHER;
      end
    end
    in_boundary[END_POSITION] = s_eop;
  end

  // Count boundaries and join segment pieces with a parallel prefix
  always_comb begin
    for (int s = 0; s < POSITIONS; s++) begin
      if (s < SLOTS) begin
        boundary_scan[0][s] = ORDINAL_BITS'(in_boundary[s]);
        reset_scan[0][s] = in_boundary[s];
        kind_scan[0][s] = in_byte_kind[s];
      end else begin
        boundary_scan[0][s] = '0;
        reset_scan[0][s] = 1'b0;
        kind_scan[0][s] = KIND_EMPTY;
      end
    end
  end

  for (genvar level = 1; level <= LEVELS; level++) begin : g_scan
    always_comb begin
      for (int s = 0; s < POSITIONS; s++) begin
        if (s >= (1 << (level - 1))) begin
          boundary_scan[level][s] = boundary_scan[level-1][s] + boundary_scan[level-1][s-(1<<(level-1))];
          reset_scan[level][s] = reset_scan[level-1][s] || reset_scan[level-1][s-(1<<(level-1))];
          if (reset_scan[level-1][s]) begin
            kind_scan[level][s] = kind_scan[level-1][s];
          end else begin
            kind_scan[level][s] = join_kind(kind_scan[level-1][s-(1<<(level-1))], kind_scan[level-1][s]);
          end
        end else begin
          boundary_scan[level][s] = boundary_scan[level-1][s];
          reset_scan[level][s] = reset_scan[level-1][s];
          kind_scan[level][s] = kind_scan[level-1][s];
        end
      end
    end
  end

  // Number each boundary and give the kind of the piece that it ends
  always_comb begin
    in_ordinal[0] = '0;
    in_end_kind[0] = KIND_EMPTY;
    for (int s = 1; s < POSITIONS; s++) begin
      in_ordinal[s] = boundary_scan[LEVELS][s-1];
      in_end_kind[s] = kind_scan[LEVELS][s-1];
    end
  end

  // Find beats that need no split
  always_comb begin
    in_byte_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      in_byte_count = in_byte_count + 6'(s_slot_valid[s]);
    end
    in_has_cap = in_byte_count > 6'(BEAT_BYTES);
    in_late_dotdot = 1'b0;
    for (int s = 0; s < POSITIONS; s++) begin
      if (in_boundary[s] && in_end_kind[s] == KIND_DOTDOT && in_ordinal[s] != '0) begin
        in_late_dotdot = 1'b1;
      end
    end
    in_simple = !in_has_cap && !in_late_dotdot && (7'(in_ordinal[END_POSITION]) + 7'(s_eop) <= 7'(EVENTS));
  end

  // ---------------------------------------------------------------------------
  // Held beat

  logic hold_valid;
  logic hold_simple;
  logic hold_load;
  logic hold_gclk;
  logic [5:0] hold_ctx;
  logic hold_sop;
  logic hold_eop;
  logic [7:0] hold_flags;
  logic hold_has_cap;
  logic [SLOTS-1:0] hold_slot_valid;
  logic [SLOTS-1:0][7:0] hold_slot_data;
  logic [POSITIONS-1:0] hold_boundary;
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] hold_ordinal;
  logic [POSITIONS-1:0][1:0] hold_end_kind;

  logic advance;
  logic beat_done;
  logic part_ready;

  assign s_ready = !hold_valid || (hold_simple && part_ready);
  assign hold_load = s_valid && s_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
      hold_simple <= 1'b0;
    end else if (hold_load) begin
      hold_valid <= 1'b1;
      hold_simple <= in_simple;
    end else if (advance && beat_done) begin
      hold_valid <= 1'b0;
    end
  end

  urc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(hold_load | reset),
    .test_enable(test_mode),
    .gclk(hold_gclk)
  );

  always_ff @(posedge hold_gclk) begin
    hold_ctx <= s_ctx;
    hold_sop <= s_sop;
    hold_eop <= s_eop;
    hold_flags <= s_flags;
    hold_has_cap <= in_has_cap;
    hold_slot_valid <= s_slot_valid;
    hold_slot_data <= s_slot_data;
    hold_boundary <= in_boundary;
    hold_ordinal <= in_ordinal;
    hold_end_kind <= in_end_kind;
  end

  // ---------------------------------------------------------------------------
  // Sub-beat iterator

  logic [EVENTS:0][ORDINAL_BITS-1:0] target;
  logic [ORDINAL_BITS-1:0] next_boundary;
  logic second_half;
  logic carry_literal;
  logic [4:0] carry_depth;
  logic [1:0] carry_kind;

  logic first_part;
  logic clean_start;
  logic start_literal;
  logic [4:0] start_depth;
  logic [1:0] start_kind;

  logic [EVENTS:0][SLOTS-1:0] member;
  logic hit;
  logic [EVENTS:0] found;
  logic [EVENTS:0] found_high;
  logic [EVENTS:0] found_end;
  logic [EVENTS:0][1:0] found_kind;
  logic [EVENTS:0] usable;
  logic [EVENTS:0][1:0] kind;
  logic carried;

  assign next_boundary = target[0];
  assign first_part = next_boundary == '0 && !second_half;
  assign clean_start = hold_sop && first_part;
  assign start_literal = clean_start ? 1'b0 : carry_literal;
  assign start_depth = clean_start ? 5'd1 : carry_depth;
  assign start_kind = clean_start ? KIND_EMPTY : carry_kind;

  // Look up the next boundaries by number
  always_comb begin
    for (int i = 0; i <= EVENTS; i++) begin
      found[i] = 1'b0;
      found_high[i] = 1'b0;
      found_end[i] = 1'b0;
      found_kind[i] = KIND_EMPTY;
      for (int s = 0; s < POSITIONS; s++) begin
        hit = hold_boundary[s] && hold_ordinal[s] == target[i];
        found[i] = found[i] | hit;
        found_high[i] = found_high[i] | (hit && s >= RAW_FIRST_SLOT);
        found_end[i] = found_end[i] | (hit && s == END_POSITION);
        found_kind[i] = found_kind[i] | (hold_end_kind[s] & {2{hit}});
      end
      usable[i] = found[i] && (!hold_has_cap || found_high[i] == second_half);
      for (int s = 0; s < SLOTS; s++) begin
        member[i][s] = hold_ordinal[s] == target[i];
      end
    end
  end

  // Join the first segment with the segment carried from the beat before
  always_comb begin
    kind = found_kind;
    if (next_boundary == '0) begin
      kind[0] = join_kind(start_kind, found_kind[0]);
    end
    carried = next_boundary == '0 && start_kind != KIND_EMPTY;
  end

  logic [EVENTS:0] chain_stop;
  logic [EVENTS:0] chain_exhausted;
  logic [EVENTS:0] chain_literal;
  logic [EVENTS:0] chain_kept;
  logic [EVENTS:0] chain_rewind;
  logic [EVENTS:0] chain_traversal;
  logic [EVENTS:0] chain_depth_flag;
  logic [EVENTS:0][4:0] chain_depth;
  logic [EVENTS:0][4:0] chain_rewind_index;
  logic [EVENTS:0][COUNT_BITS-1:0] chain_pushes;
  logic [EVENTS-1:0] take;
  logic [EVENTS-1:0] slash_keep;
  logic [EVENTS-1:0] pushed;
  logic [EVENTS:0] segment_keep;
  logic [EVENTS:0] byte_keep;
  logic exhausted;
  logic [2*EVENTS:0][ORDINAL_BITS-1:0] ahead;
  logic [EVENTS:0] stop_at;
  logic [EVENTS:0][ORDINAL_BITS-1:0] following_target;
  logic [4:0] push_index;
  logic [1:0] trailing_kind;

  // Resolve the boundaries in order
  always_comb begin
    chain_stop[0] = 1'b0;
    chain_exhausted[0] = 1'b0;
    chain_literal[0] = start_literal;
    chain_kept[0] = 1'b0;
    chain_rewind[0] = 1'b0;
    chain_traversal[0] = 1'b0;
    chain_depth_flag[0] = 1'b0;
    chain_depth[0] = start_depth;
    chain_rewind_index[0] = '0;
    chain_pushes[0] = '0;
  end

  for (genvar i = 0; i < EVENTS; i++) begin : g_chain
    always_comb begin
      chain_literal[i+1] = chain_literal[i];
      chain_kept[i+1] = chain_kept[i];
      chain_rewind[i+1] = chain_rewind[i];
      chain_traversal[i+1] = chain_traversal[i];
      chain_depth_flag[i+1] = chain_depth_flag[i];
      chain_depth[i+1] = chain_depth[i];
      chain_rewind_index[i+1] = chain_rewind_index[i];
      chain_pushes[i+1] = chain_pushes[i];
      slash_keep[i] = 1'b0;
      pushed[i] = 1'b0;
      segment_keep[i] = chain_literal[i] || kind[i] == KIND_OTHER || !found[i];

      // Stop at a rewind that would follow a kept byte
      take[i] = !chain_stop[i] && usable[i] && !(!chain_literal[i] && kind[i] == KIND_DOTDOT && chain_kept[i]);
      chain_stop[i+1] = chain_stop[i] || !take[i];
      chain_exhausted[i+1] = chain_exhausted[i] || (!chain_stop[i] && !usable[i]);

      if (take[i]) begin
        if (chain_literal[i]) begin
          slash_keep[i] = kind[i] != KIND_EMPTY && !found_end[i];
          chain_kept[i+1] = chain_kept[i] || kind[i] != KIND_EMPTY;
        end else if (kind[i] == KIND_EMPTY && chain_depth[i] >= 5'd2) begin
          chain_kept[i+1] = chain_kept[i];
        end else if (kind[i] == KIND_DOTDOT && chain_depth[i] >= 5'd3) begin
          chain_depth[i+1] = chain_depth[i] - 5'd1;
          chain_rewind[i+1] = 1'b1;
          chain_rewind_index[i+1] = chain_depth[i] - 5'd2;
        end else if (kind[i] == KIND_DOT || kind[i] == KIND_DOTDOT) begin
          chain_traversal[i+1] = chain_traversal[i] || kind[i] == KIND_DOTDOT;
          if (i == 0 && carried) begin
            chain_rewind[i+1] = 1'b1;
            chain_rewind_index[i+1] = chain_depth[i] - 5'd1;
          end
        end else if (!found_end[i]) begin
          slash_keep[i] = 1'b1;
          chain_kept[i+1] = 1'b1;
          if (chain_depth[i] < 5'(MAX_DEPTH)) begin
            pushed[i] = 1'b1;
            chain_depth[i+1] = chain_depth[i] + 5'd1;
            chain_pushes[i+1] = chain_pushes[i] + COUNT_BITS'(1);
          end else begin
            chain_depth_flag[i+1] = 1'b1;
            chain_literal[i+1] = 1'b1;
          end
        end
      end
    end
  end

  always_comb begin
    segment_keep[EVENTS] = chain_literal[EVENTS] || kind[EVENTS] == KIND_OTHER || !found[EVENTS];
    exhausted = chain_exhausted[EVENTS] || (!chain_stop[EVENTS] && !usable[EVENTS]);
  end

  logic [EVENTS:0] hold;

  // Mark the segments whose bytes fall in this sub-beat
  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      byte_keep[i] = segment_keep[i] && !chain_stop[i] && (take[i] || exhausted);
    end
    byte_keep[EVENTS] = segment_keep[EVENTS] && !chain_stop[EVENTS] && exhausted;
  end

  // Mark the dots of an open '.' or '..' segment kept at the end of the beat
  always_comb begin
    for (int i = 0; i <= EVENTS; i++) begin
      hold[i] = byte_keep[i] && !found[i] && !chain_literal[i] && !hold_eop
                && (trailing_kind == KIND_DOT || trailing_kind == KIND_DOTDOT);
    end
  end

  // Find where the next sub-beat starts
  always_comb begin
    for (int k = 0; k <= 2 * EVENTS; k++) begin
      ahead[k] = next_boundary + ORDINAL_BITS'(k);
    end
    for (int j = 0; j <= EVENTS; j++) begin
      stop_at[j] = !chain_stop[j] && (j == EVENTS || !take[j % EVENTS]);
    end
    for (int i = 0; i <= EVENTS; i++) begin
      following_target[i] = '0;
      for (int j = 0; j <= EVENTS; j++) begin
        if (stop_at[j]) begin
          following_target[i] = following_target[i] | ahead[i+j];
        end
      end
    end
    push_index = chain_depth[EVENTS] - 5'(chain_pushes[EVENTS]);
  end

  assign beat_done = exhausted && (second_half || !hold_has_cap);
  assign advance = hold_valid && part_ready;

  // Carry the open segment into the next beat
  always_comb begin
    if (hold_ordinal[END_POSITION] != '0) begin
      trailing_kind = hold_end_kind[END_POSITION];
    end else begin
      trailing_kind = join_kind(start_kind, hold_end_kind[END_POSITION]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset || (advance && beat_done)) begin
      for (int i = 0; i <= EVENTS; i++) begin
        target[i] <= ORDINAL_BITS'(i);
      end
      second_half <= 1'b0;
    end else if (advance) begin
      target <= following_target;
      second_half <= second_half || exhausted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      carry_literal <= 1'b0;
      carry_depth <= 5'd1;
      carry_kind <= KIND_EMPTY;
    end else if (load_enable) begin
      carry_literal <= load_state[7];
      carry_depth <= load_state[6:2];
      carry_kind <= load_state[1:0];
    end else if (advance) begin
      carry_literal <= chain_literal[EVENTS];
      carry_depth <= chain_depth[EVENTS];
      carry_kind <= beat_done ? trailing_kind : start_kind;
    end
  end

  assign park_state = {carry_literal, carry_depth, carry_kind};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_split <= 1'b0;
    end else begin
      event_split <= advance && !beat_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Sub-beat register

  logic part_valid;
  logic part_gclk;
  logic [5:0] part_ctx;
  logic part_sop;
  logic part_eop;
  logic [7:0] part_flags;
  logic [SLOTS-1:0] part_slot_valid;
  logic [SLOTS-1:0][7:0] part_slot_data;
  logic [SLOTS-1:0] part_slash;
  logic [EVENTS:0][SLOTS-1:0] part_member;
  logic [EVENTS-1:0] part_slash_keep;
  logic [EVENTS:0] part_byte_keep;
  logic [EVENTS:0] part_hold;
  logic [EVENTS-1:0] part_pushed;
  logic [COUNT_BITS-1:0] part_push_count;
  logic [4:0] part_push_index;
  logic part_rewind;
  logic [4:0] part_rewind_index;
  logic [SLOTS-1:0] in_half;

  logic output_ready;
  logic output_load;

  assign part_ready = !part_valid || output_ready;

  // Select the slots of the current half
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      in_half[s] = !hold_has_cap || ((s >= RAW_FIRST_SLOT) == second_half);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else if (advance) begin
      part_valid <= 1'b1;
    end else if (output_ready) begin
      part_valid <= 1'b0;
    end
  end

  urc_clock_gate u_part_gate (
    .clk(clk),
    .enable(advance | reset),
    .test_enable(test_mode),
    .gclk(part_gclk)
  );

  always_ff @(posedge part_gclk) begin
    part_ctx <= hold_ctx;
    part_sop <= clean_start;
    part_eop <= hold_eop && beat_done;
    part_flags <= hold_flags | (8'(chain_traversal[EVENTS]) << FLAG_TRAVERSAL) | (8'(chain_depth_flag[EVENTS]) << FLAG_DEPTH);
    part_slot_valid <= hold_slot_valid & in_half;
    part_slot_data <= hold_slot_data;
    part_slash <= hold_boundary[SLOTS-1:0];
    part_member <= member;
    part_slash_keep <= slash_keep;
    part_byte_keep <= byte_keep;
    part_hold <= hold;
    part_pushed <= pushed;
    part_push_count <= chain_pushes[EVENTS];
    part_push_index <= push_index;
    part_rewind <= chain_rewind[EVENTS];
    part_rewind_index <= chain_rewind_index[EVENTS];
  end

  // ---------------------------------------------------------------------------
  // Keep bits and push offsets

  logic [SLOTS-1:0] keep;
  logic [EVENTS-1:0][SLOTS-1:0] kept_through;
  logic [EVENTS-1:0][5:0] kept_through_count;
  logic [5:0] keep_count;
  logic [EVENTS-1:0][COUNT_BITS-1:0] pushes_before;
  logic [EVENTS-1:0][5:0] push_offset;

  // Count the ones of a slot vector with an adder tree
  function automatic logic [5:0] count_ones(input logic [SLOTS-1:0] bits);
    logic [63:0][5:0] sum;
    for (int k = 0; k < 64; k++) begin
      sum[k] = (k < SLOTS) ? 6'(bits[k % SLOTS]) : 6'd0;
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        sum[k] = sum[2*k] + sum[2*k+1];
      end
    end
    return sum[0];
  endfunction

  // Decide the keep bit of every slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep[s] = 1'b0;
      for (int i = 0; i <= EVENTS; i++) begin
        if (part_slash[s]) begin
          keep[s] = keep[s] | (part_member[i][s] && i < EVENTS && part_slash_keep[i % EVENTS]);
        end else begin
          keep[s] = keep[s] | (part_member[i][s] && part_byte_keep[i]);
        end
      end
      keep[s] = keep[s] && part_slot_valid[s];
    end
  end

  logic [SLOTS-1:0] held;
  logic [1:0] hold_dots;

  // Count the held dots, at most two, from the parity and any of them
  always_comb begin
    held = '0;
    for (int i = 0; i <= EVENTS; i++) begin
      held = held | (part_member[i] & {SLOTS{part_hold[i]}});
    end
    held = held & keep;
    hold_dots = {(|held) && !(^held), ^held};
  end

  // Count kept slots up to each boundary of the window
  always_comb begin
    keep_count = count_ones(keep);
    for (int i = 0; i < EVENTS; i++) begin
      kept_through[i] = keep & part_member[0];
      for (int j = 1; j <= i; j++) begin
        kept_through[i] = kept_through[i] | (keep & part_member[j]);
      end
      kept_through_count[i] = count_ones(kept_through[i]);
    end
  end

  // Gather the offsets of the pushed slashes
  always_comb begin
    pushes_before[0] = '0;
  end

  for (genvar i = 1; i < EVENTS; i++) begin : g_pushes_before
    assign pushes_before[i] = pushes_before[i-1] + COUNT_BITS'(part_pushed[i-1]);
  end

  always_comb begin
    for (int j = 0; j < EVENTS; j++) begin
      push_offset[j] = '0;
      for (int i = j; i < EVENTS; i++) begin
        if (part_pushed[i] && pushes_before[i] == COUNT_BITS'(j)) begin
          push_offset[j] = push_offset[j] | kept_through_count[i];
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Output register

  logic output_gclk;

  assign output_ready = !m_valid || m_ready;
  assign output_load = part_valid && output_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (output_load) begin
      m_valid <= 1'b1;
    end else if (m_ready) begin
      m_valid <= 1'b0;
    end
  end

  urc_clock_gate u_output_gate (
    .clk(clk),
    .enable(output_load | reset),
    .test_enable(test_mode),
    .gclk(output_gclk)
  );

  always_ff @(posedge output_gclk) begin
    m_ctx <= part_ctx;
    m_sop <= part_sop;
    m_eop <= part_eop;
    m_flags <= part_flags;
    m_slot_keep <= keep;
    m_slot_data <= part_slot_data;
    m_keep_count <= keep_count;
    m_rewind <= part_rewind;
    m_rewind_index <= part_rewind_index;
    m_push_count <= part_push_count;
    m_push_index <= part_push_index;
    m_push_offset <= push_offset;
    m_hold_dots <= hold_dots;
  end

  assign idle = !hold_valid && !part_valid && !m_valid;

endmodule
