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
  localparam int WINDOW = 1 << (LEVELS - 1);
  localparam int RAW_FIRST_SLOT = UTF8_SLOTS + ESCAPE_SLOTS;
  localparam int MAX_DEPTH = STACK_DEPTH;
  localparam int ENTRIES = POSITIONS;
  localparam int POINTERS = ENTRIES + 1;
  localparam int PADDED = POINTERS + EVENTS + 1;
  localparam int DELTA_BITS = 4;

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

  // Check a depth against the limits of a whole beat
  function automatic logic fits_at_depth(input logic [4:0] at, input logic [6:0] floor, input logic [6:0] pushes);
    return at >= 5'd1 && at <= 5'(STACK_DEPTH) && 7'(at) >= floor && 7'(at) + pushes <= 7'(STACK_DEPTH);
  endfunction

  // Count the ones of a position vector with an adder tree
  function automatic logic [5:0] count_positions(input logic [POSITIONS-1:0] bits);
    logic [63:0][5:0] sum;
    for (int k = 0; k < 64; k++) begin
      sum[k] = (k < POSITIONS) ? 6'(bits[k % POSITIONS]) : 6'd0;
    end
    for (int width = 32; width >= 1; width = width / 2) begin
      for (int k = 0; k < width; k++) begin
        sum[k] = sum[2*k] + sum[2*k+1];
      end
    end
    return sum[0];
  endfunction

  // ---------------------------------------------------------------------------
  // Slot facts of the incoming beat

  logic [POSITIONS-1:0] in_boundary;
  logic [SLOTS-1:0][1:0] in_byte_kind;
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] in_near_count;
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] in_far_count;
  logic [POSITIONS-1:0][1:0] in_end_kind;
  logic [POSITIONS-1:0] in_dotdot;
  logic [POSITIONS-1:0] in_other;
  logic [5:0] in_byte_count;
  logic in_has_cap;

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
  for (genvar level = 0; level <= LEVELS; level++) begin : g_scan
    logic [POSITIONS-1:0][1:0] kind;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [POSITIONS-1:0][ORDINAL_BITS-1:0] count;
    logic [POSITIONS-1:0] closed;
    /* verilator lint_on UNUSEDSIGNAL */

    if (level == 0) begin : g_leaf
      always_comb begin
        for (int s = 0; s < POSITIONS; s++) begin
          count[s] = (s < SLOTS) ? ORDINAL_BITS'(in_boundary[s]) : '0;
          closed[s] = (s < SLOTS) && in_boundary[s];
          kind[s] = (s < SLOTS) ? in_byte_kind[s % SLOTS] : KIND_EMPTY;
        end
      end
    end else begin : g_node
      localparam int SPAN = 1 << (level - 1);
      localparam logic [ORDINAL_BITS-1:0] MASK = ORDINAL_BITS'((1 << level) - 1);

      always_comb begin
        for (int s = 0; s < POSITIONS; s++) begin
          if (s >= SPAN) begin
            count[s] = (g_scan[level-1].count[s] & MASK) + (g_scan[level-1].count[s-SPAN] & MASK);
            closed[s] = g_scan[level-1].closed[s] || g_scan[level-1].closed[s-SPAN];
            if (g_scan[level-1].closed[s]) begin
              kind[s] = g_scan[level-1].kind[s];
            end else begin
              kind[s] = join_kind(g_scan[level-1].kind[s-SPAN], g_scan[level-1].kind[s]);
            end
          end else begin
            count[s] = g_scan[level-1].count[s];
            closed[s] = g_scan[level-1].closed[s];
            kind[s] = g_scan[level-1].kind[s];
          end
        end
      end
    end
  end

  // Count the boundaries before each position in two windows, and give the kind of the piece that each ends
  // The list stage adds the two counts, so that the last adder level stays out of the input path.
  always_comb begin
    in_near_count[0] = '0;
    in_far_count[0] = '0;
    in_end_kind[0] = KIND_EMPTY;
    for (int s = 1; s < POSITIONS; s++) begin
      in_near_count[s] = g_scan[LEVELS-1].count[s-1];
      in_far_count[s] = (s > WINDOW) ? g_scan[LEVELS-1].count[(s-1-WINDOW) % POSITIONS] : '0;
      in_end_kind[s] = g_scan[LEVELS].kind[s-1];
    end
  end

  // Mark the boundaries that pop or push in the middle of the stack
  always_comb begin
    for (int s = 0; s < POSITIONS; s++) begin
      in_dotdot[s] = in_boundary[s] && in_end_kind[s] == KIND_DOTDOT;
      in_other[s] = in_boundary[s] && in_end_kind[s] == KIND_OTHER && s != END_POSITION;
    end
  end

  // Find beats that grow beyond a beat of bytes
  always_comb begin
    in_byte_count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      in_byte_count = in_byte_count + 6'(s_slot_valid[s]);
    end
    in_has_cap = in_byte_count > 6'(BEAT_BYTES);
  end

  // ---------------------------------------------------------------------------
  // Held beat

  logic hold_valid;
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
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] hold_near_count;
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] hold_far_count;
  logic [POSITIONS-1:0][1:0] hold_end_kind;
  logic [POSITIONS-1:0] hold_dotdot;
  logic [POSITIONS-1:0] hold_other;

  logic list_ready;

  assign s_ready = !hold_valid || list_ready;
  assign hold_load = s_valid && s_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      hold_valid <= 1'b0;
    end else if (s_ready) begin
      hold_valid <= s_valid;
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
    hold_near_count <= in_near_count;
    hold_far_count <= in_far_count;
    hold_end_kind <= in_end_kind;
    hold_dotdot <= in_dotdot;
    hold_other <= in_other;
  end

  // ---------------------------------------------------------------------------
  // Boundary list

  logic [ENTRIES-1:0] entry_found;
  logic [ENTRIES-1:0][1:0] entry_kind;
  logic [ENTRIES-1:0] entry_end;
  logic [ENTRIES-1:0] entry_high;
  logic [POSITIONS-1:0][ORDINAL_BITS-1:0] hold_ordinal;
  logic [1:0] kind_carry;
  logic [1:0] beat_start_kind;
  logic [1:0] beat_trailing_kind;
  logic [1:0] first_raw_kind;
  logic later_empty;

  // Finish the boundary numbers of the last slots, left open by the prefix stage
  always_comb begin
    for (int s = 0; s < POSITIONS; s++) begin
      hold_ordinal[s] = hold_near_count[s] + hold_far_count[s];
    end
  end

  // Gather the boundaries in order of their numbers
  always_comb begin
    for (int k = 0; k < ENTRIES; k++) begin
      entry_found[k] = 1'b0;
      entry_kind[k] = KIND_EMPTY;
      entry_end[k] = 1'b0;
      entry_high[k] = 1'b0;
      for (int s = k; s < POSITIONS; s++) begin
        if (hold_boundary[s] && hold_ordinal[s] == ORDINAL_BITS'(k)) begin
          entry_found[k] = 1'b1;
          entry_kind[k] = entry_kind[k] | hold_end_kind[s];
          entry_end[k] = entry_end[k] | (s == END_POSITION);
          entry_high[k] = entry_high[k] | (s >= RAW_FIRST_SLOT);
        end
      end
    end
    beat_start_kind = hold_sop ? KIND_EMPTY : kind_carry;
    first_raw_kind = entry_kind[0];
    entry_kind[0] = join_kind(beat_start_kind, entry_kind[0]);
    if (hold_ordinal[END_POSITION] != '0) begin
      beat_trailing_kind = hold_end_kind[END_POSITION];
    end else begin
      beat_trailing_kind = join_kind(beat_start_kind, hold_end_kind[END_POSITION]);
    end
  end

  // Mark the collapses after the first boundary
  always_comb begin
    later_empty = 1'b0;
    for (int s = 0; s < POSITIONS; s++) begin
      if (hold_boundary[s] && hold_ordinal[s] != '0 && hold_end_kind[s] == KIND_EMPTY && s != END_POSITION) begin
        later_empty = 1'b1;
      end
    end
  end

  logic list_valid;
  logic list_load;
  logic list_gclk;
  logic tab_ready;
  logic [5:0] list_ctx;
  logic list_sop;
  logic list_eop;
  logic [7:0] list_flags;
  logic list_has_cap;
  logic list_carried;
  logic [1:0] list_trailing_kind;
  logic [1:0] list_first_raw_kind;
  logic [5:0] list_dotdots;
  logic [5:0] list_others;
  logic list_later_empty;
  logic [ENTRIES-1:0] list_found;
  logic [ENTRIES-1:0][1:0] list_kind;
  logic [ENTRIES-1:0] list_end;
  logic [ENTRIES-1:0] list_high;
  logic [SLOTS-1:0] list_slot_valid;
  logic [SLOTS-1:0][7:0] list_slot_data;
  logic [SLOTS-1:0] list_slash;
  logic [SLOTS-1:0][ORDINAL_BITS-1:0] list_ordinal;

  assign list_ready = !list_valid || tab_ready;
  assign list_load = hold_valid && list_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      list_valid <= 1'b0;
    end else if (list_ready) begin
      list_valid <= hold_valid;
    end
  end

  // Carry the kind of the open segment from beat to beat
  always_ff @(posedge clk) begin
    if (reset) begin
      kind_carry <= KIND_EMPTY;
    end else if (load_enable) begin
      kind_carry <= load_state[1:0];
    end else if (list_load) begin
      kind_carry <= beat_trailing_kind;
    end
  end

  urc_clock_gate u_list_gate (
    .clk(clk),
    .enable(list_load | reset),
    .test_enable(test_mode),
    .gclk(list_gclk)
  );

  always_ff @(posedge list_gclk) begin
    list_ctx <= hold_ctx;
    list_sop <= hold_sop;
    list_eop <= hold_eop;
    list_flags <= hold_flags;
    list_has_cap <= hold_has_cap;
    list_carried <= beat_start_kind != KIND_EMPTY;
    list_trailing_kind <= beat_trailing_kind;
    list_first_raw_kind <= first_raw_kind;
    list_dotdots <= count_positions(hold_dotdot);
    list_others <= count_positions(hold_other);
    list_later_empty <= later_empty;
    list_found <= entry_found;
    list_kind <= entry_kind;
    list_end <= entry_end;
    list_high <= entry_high;
    list_slot_valid <= hold_slot_valid;
    list_slot_data <= hold_slot_data;
    list_slash <= hold_boundary[SLOTS-1:0];
    for (int s = 0; s < SLOTS; s++) begin
      list_ordinal[s] <= hold_ordinal[s];
    end
  end

  // ---------------------------------------------------------------------------
  // Sub-beat tables

  logic [PADDED-1:0] padded_found;
  logic [PADDED-1:0][1:0] padded_kind;
  logic [PADDED-1:0] padded_end;
  logic [PADDED-1:0] padded_high;
  logic [POINTERS-1:0][EVENTS:0] fast_step;
  logic [POINTERS-1:0] fast_exhausted;
  logic [POINTERS-1:0][DELTA_BITS-1:0] fast_delta;
  logic [POINTERS-1:0] slow_step;
  logic [POINTERS-1:0] slow_exhausted;
  logic [MAX_DEPTH:1] depth_fits;

  // Extend the list with absent entries
  always_comb begin
    padded_found = '0;
    padded_kind = '0;
    padded_end = '0;
    padded_high = '0;
    padded_found[ENTRIES-1:0] = list_found;
    padded_kind[ENTRIES-1:0] = list_kind;
    padded_end[ENTRIES-1:0] = list_end;
    padded_high[ENTRIES-1:0] = list_high;
  end

  // Split the beat from each boundary, assuming the depth stays clear of both limits
  // The iterator uses these steps only for a beat that cannot reach either limit, and takes one boundary a cycle otherwise.
  always_comb begin
    logic [EVENTS:0] stop;
    logic [EVENTS:0] terminal;
    logic kept;
    logic push;
    logic pop;
    logic take;
    for (int k = 0; k < POINTERS; k++) begin
      stop = '0;
      kept = 1'b0;
      fast_exhausted[k] = 1'b0;
      fast_delta[k] = '0;
      fast_step[k] = '0;
      for (int j = 0; j <= EVENTS; j++) begin
        terminal[j] = !padded_found[k+j] || (list_has_cap && !padded_high[k] && padded_high[k+j]);
      end
      for (int j = 0; j < EVENTS; j++) begin
        push = !padded_end[k+j] && (padded_kind[k+j] == KIND_OTHER
               || (k + j == 0 && list_sop && padded_kind[k+j] == KIND_EMPTY));
        pop = padded_kind[k+j] == KIND_DOTDOT;
        take = !stop[j] && !terminal[j] && !(pop && kept);
        if (!stop[j] && terminal[j]) begin
          fast_exhausted[k] = 1'b1;
        end
        if (!stop[j] && !take) begin
          fast_step[k][j] = 1'b1;
        end
        stop[j+1] = stop[j] || !take;
        if (take) begin
          kept = kept || push;
          fast_delta[k] = fast_delta[k] + DELTA_BITS'(push) - DELTA_BITS'(pop);
        end
      end
      if (!stop[EVENTS]) begin
        fast_step[k][EVENTS] = 1'b1;
        if (terminal[EVENTS]) begin
          fast_exhausted[k] = 1'b1;
        end
      end
      slow_step[k] = !terminal[0];
      slow_exhausted[k] = terminal[0] || terminal[1];
    end
  end

  logic first_dotdot;
  logic first_push;
  logic first_root;
  logic first_empty;
  logic [6:0] beat_dotdots;
  logic [6:0] beat_pushes;
  logic beat_needs_floor;
  logic [6:0] depth_floor;

  // Find the depths at which the whole beat keeps clear of both limits
  always_comb begin
    first_dotdot = list_found[0] && list_kind[0] == KIND_DOTDOT;
    first_root = list_found[0] && !list_end[0] && list_sop && list_kind[0] == KIND_EMPTY;
    first_push = list_found[0] && !list_end[0] && list_kind[0] == KIND_OTHER;
    first_empty = list_found[0] && !list_end[0] && !list_sop && list_kind[0] == KIND_EMPTY;
    beat_dotdots = 7'(list_dotdots) + 7'(first_dotdot)
                   - 7'(list_found[0] && list_first_raw_kind == KIND_DOTDOT);
    beat_pushes = 7'(list_others) + 7'(first_push) + 7'(first_root)
                  - 7'(list_found[0] && !list_end[0] && list_first_raw_kind == KIND_OTHER);
    beat_needs_floor = beat_dotdots != '0 || list_later_empty || first_empty;
    depth_floor = beat_needs_floor ? beat_dotdots + 7'd2 - 7'(first_root) : 7'd0;
    for (int d = 1; d <= MAX_DEPTH; d++) begin
      depth_fits[d] = 7'(d) >= depth_floor && 7'(d) + beat_pushes <= 7'(MAX_DEPTH);
    end
  end

  logic tab_valid;
  logic tab_load;
  logic tab_gclk;
  logic [5:0] tab_ctx;
  logic tab_sop;
  logic tab_eop;
  logic [7:0] tab_flags;
  logic tab_has_cap;
  logic tab_split_first;
  logic tab_carried;
  logic [1:0] tab_trailing_kind;
  logic [MAX_DEPTH:1] tab_depth_fits;
  logic [PADDED-1:0] tab_found;
  logic [PADDED-1:0][1:0] tab_kind;
  logic [PADDED-1:0] tab_end;
  logic [POINTERS-1:0][EVENTS:0] tab_fast_step;
  logic [POINTERS-1:0] tab_fast_exhausted;
  logic [POINTERS-1:0][DELTA_BITS-1:0] tab_fast_delta;
  logic [POINTERS-1:0] tab_slow_step;
  logic [POINTERS-1:0] tab_slow_exhausted;
  logic [SLOTS-1:0] tab_slot_valid;
  logic [SLOTS-1:0][7:0] tab_slot_data;
  logic [SLOTS-1:0] tab_slash;
  logic [SLOTS-1:0][ORDINAL_BITS-1:0] tab_ordinal;

  logic advance;
  logic beat_done;

  assign tab_ready = !tab_valid || (advance && beat_done);
  assign tab_load = list_valid && tab_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tab_valid <= 1'b0;
    end else if (tab_ready) begin
      tab_valid <= list_valid;
    end
  end

  urc_clock_gate u_tab_gate (
    .clk(clk),
    .enable(tab_load | reset),
    .test_enable(test_mode),
    .gclk(tab_gclk)
  );

  always_ff @(posedge tab_gclk) begin
    tab_ctx <= list_ctx;
    tab_sop <= list_sop;
    tab_eop <= list_eop;
    tab_flags <= list_flags;
    tab_has_cap <= list_has_cap;
    tab_split_first <= list_has_cap && list_high[0];
    tab_carried <= list_carried;
    tab_trailing_kind <= list_trailing_kind;
    tab_depth_fits <= depth_fits;
    tab_found <= padded_found;
    tab_kind <= padded_kind;
    tab_end <= padded_end;
    tab_fast_step <= fast_step;
    tab_fast_exhausted <= fast_exhausted;
    tab_fast_delta <= fast_delta;
    tab_slow_step <= slow_step;
    tab_slow_exhausted <= slow_exhausted;
    tab_slot_valid <= list_slot_valid;
    tab_slot_data <= list_slot_data;
    tab_slash <= list_slash;
    tab_ordinal <= list_ordinal;
  end

  // ---------------------------------------------------------------------------
  // Sub-beat iterator

  logic iterator_gclk;
  logic [POINTERS-1:0] pointer;
  logic [POINTERS-1:0] pointer_clear;
  logic first;
  logic later;
  logic first_look;
  logic later_look;
  logic [1:0] number_start;
  logic second_half;
  logic fast;
  logic slow;
  logic literal;
  logic [4:0] depth;
  logic x_ready;

  logic clean_start;
  logic start_literal;
  logic [4:0] start_depth;
  logic start_fits;
  logic use_fast;
  logic split_now;
  logic [POINTERS-1:0] position;
  logic [31:0] fits_by_depth;
  logic slow_take;
  logic [EVENTS:0] first_step;
  logic first_exhausted;
  logic [DELTA_BITS-1:0] first_delta;
  logic [EVENTS:0] fast_select;
  logic [EVENTS:0] slow_select;
  logic fast_exhausted_select;
  logic slow_exhausted_select;
  logic [DELTA_BITS-1:0] delta_select;
  logic [POINTERS-1:0] fast_next;
  logic [POINTERS-1:0] slow_next;
  logic [EVENTS:0] step;
  logic exhausted;
  logic [POINTERS-1:0] next_pointer;
  logic first_exhausted_fast;
  logic first_exhausted_slow;
  logic [DELTA_BITS-1:0] delta;
  logic [1:0] pointer_kind;
  logic pointer_end;
  logic [4:0] fast_depth;
  logic [4:0] slow_depth;
  logic slow_literal;
  logic [4:0] next_depth;
  logic next_literal;
  logic [POINTERS-1:0] fast_landing;
  logic [POINTERS-1:0] slow_landing;
  logic fast_landing_select;
  logic slow_landing_select;
  logic first_landing;
  logic exhausted_after;
  logic later_done;
  logic list_done_fast;
  logic list_done_slow;
  logic [2*EVENTS:0] window_done;
  logic [2*EVENTS:0] delta_match;
  logic fixed_done;
  logic fast_start_done;
  logic slow_pop;
  logic slow_push;
  logic slow_start_done;
  logic start_fixed;
  logic advance_start_done;
  logic idle_fast;
  logic idle_start_done;
  logic next_beat_done;

  assign advance = tab_valid && x_ready;
  assign clean_start = first && tab_sop;
  assign start_literal = clean_start ? 1'b0 : literal;
  assign start_depth = clean_start ? 5'd1 : depth;

  // Start every beat at its first boundary
  always_comb begin
    position[0] = first || pointer[0];
    for (int k = 1; k < POINTERS; k++) begin
      position[k] = pointer[k] && later;
    end
  end

  // Choose the fast split at the first sub-beat of a beat
  always_comb begin
    fits_by_depth = '0;
    fits_by_depth[MAX_DEPTH:1] = tab_depth_fits;
    start_fits = clean_start ? tab_depth_fits[1] : fits_by_depth[depth];
    use_fast = first ? (start_literal || start_fits) : fast;
    split_now = first && tab_split_first;
  end

  // Step from the first boundary
  always_comb begin
    first_exhausted_fast = split_now || tab_fast_exhausted[0];
    first_exhausted_slow = split_now || tab_slow_exhausted[0];
    first_exhausted = use_fast ? first_exhausted_fast : first_exhausted_slow;
    first_delta = split_now ? '0 : tab_fast_delta[0];
    if (split_now) begin
      first_step = (EVENTS+1)'(1);
    end else if (use_fast) begin
      first_step = tab_fast_step[0];
    end else begin
      first_step = tab_slow_step[0] ? (EVENTS+1)'(2) : (EVENTS+1)'(1);
    end
  end

  // Step from a later boundary in both modes
  always_comb begin
    fast_select = '0;
    slow_select = '0;
    fast_exhausted_select = 1'b0;
    slow_exhausted_select = 1'b0;
    delta_select = '0;
    for (int k = 1; k < POINTERS; k++) begin
      fast_select = fast_select | (tab_fast_step[k] & {(EVENTS+1){position[k]}});
      slow_select[1] = slow_select[1] | (position[k] && tab_slow_step[k]);
      slow_select[0] = slow_select[0] | (position[k] && !tab_slow_step[k]);
      fast_exhausted_select = fast_exhausted_select | (position[k] && tab_fast_exhausted[k]);
      slow_exhausted_select = slow_exhausted_select | (position[k] && tab_slow_exhausted[k]);
      delta_select = delta_select | (tab_fast_delta[k] & {DELTA_BITS{position[k]}});
    end
    for (int j = 0; j < POINTERS; j++) begin
      fast_next[j] = 1'b0;
      for (int i = 0; i <= EVENTS; i++) begin
        if (j - i >= 1) begin
          fast_next[j] = fast_next[j] | (position[j-i] && tab_fast_step[j-i][i]);
        end
      end
      slow_next[j] = (j >= 2 && position[j-1] && tab_slow_step[j-1]) || (j >= 1 && position[j] && !tab_slow_step[j]);
    end
  end

  // Move the pointer by the step
  always_comb begin
    for (int j = 0; j < POINTERS; j++) begin
      next_pointer[j] = (j <= EVENTS && position[0] && first_step[j % (EVENTS + 1)]) || (fast ? fast_next[j] : slow_next[j]);
    end
    step = (first_step & {(EVENTS+1){position[0]}}) | (slow ? slow_select : fast_select);
    exhausted = (position[0] && first_exhausted) || (slow ? slow_exhausted_select : fast_exhausted_select);
    delta = position[0] ? first_delta : delta_select;
  end

  // Update the depth by the pushes and pops of the sub-beat
  always_comb begin
    pointer_kind = KIND_EMPTY;
    pointer_end = 1'b0;
    slow_take = 1'b0;
    for (int k = 0; k < POINTERS; k++) begin
      pointer_kind = pointer_kind | (tab_kind[k] & {2{position[k]}});
      pointer_end = pointer_end | (tab_end[k] && position[k]);
      slow_take = slow_take | (tab_slow_step[k] && position[k]);
    end
    slow_take = slow_take && !split_now;
    fast_depth = start_literal ? start_depth : start_depth + {{(5-DELTA_BITS){delta[DELTA_BITS-1]}}, delta};
    slow_depth = start_depth;
    slow_literal = start_literal;
    if (slow_take && !start_literal) begin
      if (pointer_kind == KIND_DOTDOT && start_depth >= 5'd3) begin
        slow_depth = start_depth - 5'd1;
      end else if ((pointer_kind == KIND_OTHER || (pointer_kind == KIND_EMPTY && start_depth == 5'd1)) && !pointer_end) begin
        if (start_depth < 5'(MAX_DEPTH)) begin
          slow_depth = start_depth + 5'd1;
        end else begin
          slow_literal = 1'b1;
        end
      end
    end
    next_depth = use_fast ? fast_depth : slow_depth;
    next_literal = use_fast ? start_literal : slow_literal;
  end

  // Find where each step from a boundary lands, and whether the beat is exhausted there
  always_comb begin
    for (int k = 0; k < POINTERS; k++) begin
      fast_landing[k] = 1'b0;
      for (int i = 0; i <= EVENTS; i++) begin
        if (k + i < POINTERS) begin
          fast_landing[k] = fast_landing[k] | (tab_fast_step[k][i] && tab_fast_exhausted[(k + i) % POINTERS]);
        end
      end
      if (tab_slow_step[k]) begin
        slow_landing[k] = k + 1 < POINTERS && tab_slow_exhausted[(k + 1) % POINTERS];
      end else begin
        slow_landing[k] = tab_slow_exhausted[k];
      end
    end
  end

  // Tell whether the next sub-beat of this beat ends it
  always_comb begin
    fast_landing_select = 1'b0;
    slow_landing_select = 1'b0;
    for (int k = 1; k < POINTERS; k++) begin
      fast_landing_select = fast_landing_select | (position[k] && fast_landing[k]);
      slow_landing_select = slow_landing_select | (position[k] && slow_landing[k]);
    end
    if (split_now) begin
      first_landing = use_fast ? tab_fast_exhausted[0] : tab_slow_exhausted[0];
    end else begin
      first_landing = use_fast ? fast_landing[0] : slow_landing[0];
    end
    exhausted_after = (position[0] && first_landing) || (slow ? slow_landing_select : fast_landing_select);
    later_done = exhausted_after && (second_half || exhausted || !tab_has_cap);
  end

  // Tell whether the listed beat's first sub-beat ends it at each depth that this sub-beat can leave
  // The window is compared with the listed limits directly, so that only the pick below waits for this sub-beat.
  always_comb begin
    list_done_fast = !list_has_cap && fast_exhausted[0];
    list_done_slow = !list_has_cap && slow_exhausted[0];
    for (int v = 0; v <= 2 * EVENTS; v++) begin
      if (fits_at_depth(5'(start_depth + 5'(v - EVENTS)), depth_floor, beat_pushes)) begin
        window_done[v] = list_done_fast;
      end else begin
        window_done[v] = list_done_slow;
      end
      delta_match[v] = delta == DELTA_BITS'(v - EVENTS);
    end
    if (list_sop) begin
      fixed_done = depth_fits[1] ? list_done_fast : list_done_slow;
    end else begin
      fixed_done = list_done_fast;
    end
  end

  // Pick the outcome by the depth change of this sub-beat
  always_comb begin
    fast_start_done = 1'b0;
    for (int v = 0; v <= 2 * EVENTS; v++) begin
      fast_start_done = fast_start_done | (delta_match[v] && window_done[v]);
    end
    slow_pop = slow_take && pointer_kind == KIND_DOTDOT && start_depth >= 5'd3;
    slow_push = slow_take && !pointer_end
                && (pointer_kind == KIND_OTHER || (pointer_kind == KIND_EMPTY && start_depth == 5'd1));
    slow_start_done = (slow_pop && window_done[EVENTS-1])
                      || (slow_push && (start_depth < 5'(MAX_DEPTH) ? window_done[EVENTS+1] : list_done_fast))
                      || (!slow_pop && !slow_push && window_done[EVENTS]);
    start_fixed = list_sop || start_literal;
    advance_start_done = (start_fixed && fixed_done) || (!start_fixed && use_fast && fast_start_done)
                         || (!start_fixed && !use_fast && slow_start_done);
  end

  // Tell whether the listed beat's first sub-beat ends it when it loads into an empty tab register
  always_comb begin
    if (list_sop) begin
      idle_fast = depth_fits[1];
    end else begin
      idle_fast = literal || fits_at_depth(depth, depth_floor, beat_pushes);
    end
    idle_start_done = idle_fast ? list_done_fast : list_done_slow;
  end

  // Follow the next sub-beat of this beat, the next beat after an advance that ends this one, or a beat that loads
  // A stalled sub-beat keeps its flag. The depth only changes on an advance, since a flow is loaded while the stage is
  // idle.
  always_comb begin
    if (advance) begin
      next_beat_done = beat_done ? advance_start_done : later_done;
    end else begin
      next_beat_done = tab_load ? idle_start_done : beat_done;
    end
  end

  // Register the end of the beat a sub-beat ahead
  // Keep beat_done in a flop, because the tab, list and held-beat gates and s_ready follow it. The exhausted terms
  // are about 16 gates deep, and the list gate is split into clones along the strip.
  always_ff @(posedge clk) begin
    if (reset) begin
      beat_done <= 1'b0;
    end else begin
      beat_done <= next_beat_done;
    end
  end

  urc_clock_gate u_iterator_gate (
    .clk(clk),
    .enable(advance | reset),
    .test_enable(test_mode),
    .gclk(iterator_gclk)
  );

  // Keep a second pointer, in the other polarity, for the window lookup
  always_ff @(posedge iterator_gclk) begin
    if (reset) begin
      pointer <= POINTERS'(1);
      pointer_clear <= ~POINTERS'(1);
      second_half <= 1'b0;
      first <= 1'b1;
      later <= 1'b0;
      fast <= 1'b0;
      slow <= 1'b1;
    end else begin
      pointer <= next_pointer;
      pointer_clear <= ~next_pointer;
      second_half <= !beat_done && (second_half || exhausted);
      first <= beat_done;
      later <= !beat_done;
      fast <= use_fast;
      slow <= !use_fast;
    end
  end

  // Keep copies of the start flag on the free-running clock, so that they stay separate registers
  always_ff @(posedge clk) begin
    if (reset) begin
      first_look <= 1'b1;
      later_look <= 1'b0;
    end else if (advance) begin
      first_look <= beat_done;
      later_look <= !beat_done;
    end
  end

  // Reset these two start flags to 0 to keep them separate registers, which is safe because the pointer numbers 0 after reset
  always_ff @(posedge iterator_gclk) begin
    if (reset) begin
      number_start[0] <= 1'b0;
    end else begin
      number_start[0] <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      number_start[1] <= 1'b0;
    end else if (advance) begin
      number_start[1] <= beat_done;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      literal <= 1'b0;
      depth <= 5'd1;
    end else if (load_enable) begin
      literal <= load_state[7];
      depth <= load_state[6:2];
    end else if (advance) begin
      literal <= next_literal;
      depth <= next_depth;
    end
  end

  assign park_state = {literal, depth, kind_carry};

  always_ff @(posedge clk) begin
    if (reset) begin
      event_split <= 1'b0;
    end else begin
      event_split <= advance && !beat_done;
    end
  end

  // ---------------------------------------------------------------------------
  // Window register

  logic [EVENTS:0] window_found;
  logic [EVENTS:0][1:0] window_kind;
  logic [EVENTS:0] window_end;
  logic [EVENTS:0][SLOTS-1:0] member;
  logic [SLOTS-1:0] in_half;
  logic [ORDINAL_BITS-1:0] pointer_number;
  logic [ORDINAL_BITS-1:0] clear_number;
  logic [3:0][ORDINAL_BITS-1:0] start_number;
  logic [SLOTS-1:0][ORDINAL_BITS-1:0] distance;

  // Number the first boundary of the window four times, from both pointer copies and four start flags, to split the load
  always_comb begin
    pointer_number = '0;
    clear_number = '0;
    for (int k = 1; k < POINTERS; k++) begin
      pointer_number = pointer_number | (ORDINAL_BITS'(k) & {ORDINAL_BITS{pointer[k]}});
      clear_number = clear_number | (ORDINAL_BITS'(k) & {ORDINAL_BITS{!pointer_clear[k]}});
    end
    start_number[0] = number_start[0] ? '0 : pointer_number;
    start_number[1] = later_look ? pointer_number : '0;
    start_number[2] = first_look ? '0 : clear_number;
    start_number[3] = number_start[1] ? '0 : clear_number;
    for (int s = 0; s < SLOTS; s++) begin
      distance[s] = tab_ordinal[s] - start_number[s / 10];
    end
  end

  // Look up the boundaries of the window
  always_comb begin
    for (int i = 0; i <= EVENTS; i++) begin
      window_found[i] = 1'b0;
      window_kind[i] = KIND_EMPTY;
      window_end[i] = 1'b0;
      for (int k = 0; k < POINTERS; k++) begin
        window_found[i] = window_found[i] | (!pointer_clear[k] && tab_found[k+i]);
        window_kind[i] = window_kind[i] | (tab_kind[k+i] & {2{!pointer_clear[k]}});
        window_end[i] = window_end[i] | (!pointer_clear[k] && tab_end[k+i]);
      end
      if (first_look) begin
        window_found[i] = tab_found[i];
        window_kind[i] = tab_kind[i];
        window_end[i] = tab_end[i];
      end
      for (int s = 0; s < SLOTS; s++) begin
        member[i][s] = distance[s] == ORDINAL_BITS'(i);
      end
    end
    for (int s = 0; s < SLOTS; s++) begin
      in_half[s] = !tab_has_cap || ((s >= RAW_FIRST_SLOT) == second_half);
    end
  end

  logic x_valid;
  logic x_gclk;
  logic part_ready;
  logic [5:0] x_ctx;
  logic x_sop;
  logic x_eop;
  logic x_last;
  logic [7:0] x_flags;
  logic x_carried;
  logic [1:0] x_trailing_kind;
  logic x_literal;
  logic [4:0] x_depth;
  logic [EVENTS:0] x_step;
  logic x_exhausted;
  logic [EVENTS:0] x_found;
  logic [EVENTS:0][1:0] x_kind;
  logic [EVENTS:0] x_end;
  logic [EVENTS:0][SLOTS-1:0] x_member;
  logic [SLOTS-1:0] x_slot_valid;
  logic [SLOTS-1:0][7:0] x_slot_data;
  logic [SLOTS-1:0] x_slash;

  assign x_ready = !x_valid || part_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      x_valid <= 1'b0;
    end else if (x_ready) begin
      x_valid <= tab_valid;
    end
  end

  urc_clock_gate u_x_gate (
    .clk(clk),
    .enable(advance | reset),
    .test_enable(test_mode),
    .gclk(x_gclk)
  );

  always_ff @(posedge x_gclk) begin
    x_ctx <= tab_ctx;
    x_sop <= clean_start;
    x_eop <= tab_eop;
    x_last <= tab_eop && beat_done;
    x_flags <= tab_flags;
    x_carried <= (first_look || !pointer_clear[0]) && tab_carried;
    x_trailing_kind <= tab_trailing_kind;
    x_literal <= start_literal;
    x_depth <= start_depth;
    x_step <= step;
    x_exhausted <= exhausted;
    x_found <= window_found;
    x_kind <= window_kind;
    x_end <= window_end;
    x_member <= member;
    x_slot_valid <= tab_slot_valid & in_half;
    x_slot_data <= tab_slot_data;
    x_slash <= tab_slash;
  end

  // ---------------------------------------------------------------------------
  // Boundary resolution

  logic [EVENTS:0] take;
  logic first_literal;
  logic first_pop;
  logic first_rewind;
  logic traversal;
  logic depth_flag;
  logic later_literal;
  logic [EVENTS-1:0] slash_keep;
  logic [EVENTS-1:0] pushed;
  logic [EVENTS-1:0] popped;
  logic [EVENTS:0] segment_keep;
  logic [EVENTS:0] byte_keep;
  logic [EVENTS:0] hold;
  logic [COUNT_BITS-1:0] push_count;
  logic [COUNT_BITS-1:0] pop_count;
  logic [4:0] push_index;
  logic [4:0] rewind_index;
  logic rewind;

  // Mark the boundaries taken by this sub-beat
  always_comb begin
    for (int i = 0; i <= EVENTS; i++) begin
      take[i] = 1'b0;
      for (int m = i + 1; m <= EVENTS; m++) begin
        take[i] = take[i] | x_step[m];
      end
    end
  end

  // Resolve the first boundary against the depth
  always_comb begin
    first_literal = x_literal;
    first_pop = 1'b0;
    first_rewind = 1'b0;
    traversal = 1'b0;
    depth_flag = 1'b0;
    slash_keep[0] = 1'b0;
    pushed[0] = 1'b0;
    if (take[0]) begin
      if (x_literal) begin
        slash_keep[0] = x_kind[0] != KIND_EMPTY && !x_end[0];
      end else if (x_kind[0] == KIND_EMPTY && x_depth >= 5'd2) begin
        slash_keep[0] = 1'b0;
      end else if (x_kind[0] == KIND_DOTDOT && x_depth >= 5'd3) begin
        first_pop = 1'b1;
      end else if (x_kind[0] == KIND_DOT || x_kind[0] == KIND_DOTDOT) begin
        traversal = x_kind[0] == KIND_DOTDOT;
        first_rewind = x_carried;
      end else if (!x_end[0]) begin
        slash_keep[0] = 1'b1;
        if (x_depth < 5'(MAX_DEPTH)) begin
          pushed[0] = 1'b1;
        end else begin
          depth_flag = 1'b1;
          first_literal = 1'b1;
        end
      end
    end
    popped[0] = first_pop;
    later_literal = first_literal;
  end

  // Resolve the later boundaries, which stay clear of both limits
  always_comb begin
    for (int i = 1; i < EVENTS; i++) begin
      slash_keep[i] = 1'b0;
      pushed[i] = 1'b0;
      popped[i] = 1'b0;
      if (take[i]) begin
        if (later_literal) begin
          slash_keep[i] = x_kind[i] != KIND_EMPTY && !x_end[i];
        end else if (x_kind[i] == KIND_DOTDOT) begin
          popped[i] = 1'b1;
        end else if (x_kind[i] == KIND_OTHER && !x_end[i]) begin
          slash_keep[i] = 1'b1;
          pushed[i] = 1'b1;
        end
      end
    end
  end

  // Mark the segments whose bytes fall in this sub-beat
  always_comb begin
    for (int i = 0; i <= EVENTS; i++) begin
      segment_keep[i] = (i == 0 ? x_literal : later_literal) || x_kind[i] == KIND_OTHER || !x_found[i];
      byte_keep[i] = segment_keep[i] && (take[i] || (x_step[i] && x_exhausted));
      hold[i] = byte_keep[i] && !x_found[i] && !(i == 0 ? x_literal : later_literal) && !x_eop
                && (x_trailing_kind == KIND_DOT || x_trailing_kind == KIND_DOTDOT);
    end
  end

  // Count the pushes and pops and place the stack indices
  always_comb begin
    push_count = '0;
    pop_count = '0;
    for (int i = 0; i < EVENTS; i++) begin
      push_count = push_count + COUNT_BITS'(pushed[i]);
      pop_count = pop_count + COUNT_BITS'(popped[i]);
    end
    push_index = x_depth - 5'(pop_count);
    rewind = pop_count != '0 || first_rewind;
    rewind_index = push_index - 5'd1;
  end

  logic [SLOTS-1:0] keep;
  logic [EVENTS-1:0][SLOTS-1:0] kept_through;
  logic [SLOTS-1:0] held;

  // Decide the keep bit of every slot
  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      keep[s] = 1'b0;
      for (int i = 0; i <= EVENTS; i++) begin
        if (x_slash[s]) begin
          keep[s] = keep[s] | (x_member[i][s] && i < EVENTS && slash_keep[i % EVENTS]);
        end else begin
          keep[s] = keep[s] | (x_member[i][s] && byte_keep[i]);
        end
      end
      keep[s] = keep[s] && x_slot_valid[s];
    end
  end

  // Mark the kept slots up to each boundary of the window, and the held dots
  always_comb begin
    for (int i = 0; i < EVENTS; i++) begin
      kept_through[i] = keep & x_member[0];
      for (int j = 1; j <= i; j++) begin
        kept_through[i] = kept_through[i] | (keep & x_member[j]);
      end
    end
    held = '0;
    for (int i = 0; i <= EVENTS; i++) begin
      held = held | (x_member[i] & {SLOTS{hold[i]}});
    end
    held = held & keep;
  end

  logic part_valid;
  logic part_load;
  logic part_gclk;
  logic [5:0] part_ctx;
  logic part_sop;
  logic part_eop;
  logic [7:0] part_flags;
  logic [SLOTS-1:0][7:0] part_slot_data;
  logic [SLOTS-1:0] part_keep;
  logic [EVENTS-1:0][SLOTS-1:0] part_kept_through;
  logic [SLOTS-1:0] part_held;
  logic [EVENTS-1:0] part_pushed;
  logic [COUNT_BITS-1:0] part_push_count;
  logic [4:0] part_push_index;
  logic part_rewind;
  logic [4:0] part_rewind_index;

  logic output_ready;
  logic output_load;

  assign part_ready = !part_valid || output_ready;
  assign part_load = x_valid && part_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      part_valid <= 1'b0;
    end else if (part_ready) begin
      part_valid <= x_valid;
    end
  end

  urc_clock_gate u_part_gate (
    .clk(clk),
    .enable(part_load | reset),
    .test_enable(test_mode),
    .gclk(part_gclk)
  );

  always_ff @(posedge part_gclk) begin
    part_ctx <= x_ctx;
    part_sop <= x_sop;
    part_eop <= x_last;
    part_flags <= x_flags | (8'(traversal) << FLAG_TRAVERSAL) | (8'(depth_flag) << FLAG_DEPTH);
    part_slot_data <= x_slot_data;
    part_keep <= keep;
    part_kept_through <= kept_through;
    part_held <= held;
    part_pushed <= pushed;
    part_push_count <= push_count;
    part_push_index <= push_index;
    part_rewind <= rewind;
    part_rewind_index <= rewind_index;
  end

  // ---------------------------------------------------------------------------
  // Keep counts and push offsets

  logic [EVENTS-1:0][5:0] kept_through_count;
  logic [5:0] keep_count;
  logic [EVENTS-1:0][COUNT_BITS-1:0] pushes_before;
  logic [EVENTS-1:0][5:0] push_offset;
  logic [1:0] hold_dots;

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

  // Count the kept slots, in all and up to each boundary
  always_comb begin
    keep_count = count_ones(part_keep);
    for (int i = 0; i < EVENTS; i++) begin
      kept_through_count[i] = count_ones(part_kept_through[i]);
    end
  end

  // Count the held dots, at most two, from the parity and any of them
  assign hold_dots = {(|part_held) && !(^part_held), ^part_held};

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
    m_slot_keep <= part_keep;
    m_slot_data <= part_slot_data;
    m_keep_count <= keep_count;
    m_rewind <= part_rewind;
    m_rewind_index <= part_rewind_index;
    m_push_count <= part_push_count;
    m_push_index <= part_push_index;
    m_push_offset <= push_offset;
    m_hold_dots <= hold_dots;
  end

  assign idle = !hold_valid && !list_valid && !tab_valid && !x_valid && !part_valid && !m_valid;

endmodule
