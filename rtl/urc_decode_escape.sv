// Percent decoding stages

module urc_decode_escape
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
  input  logic [5:0] s_count,
  input  logic [255:0] s_data,
  output logic m_valid,
  input  logic m_ready,
  output logic [5:0] m_ctx,
  output logic m_sop,
  output logic m_eop,
  output logic [7:0] m_flags,
  output logic [POSITIONS-1:0] m_position_valid,
  output logic [POSITIONS-1:0][7:0] m_position_data,
  output logic [ESCAPE_STATE_BITS-1:0] park_state,
  input  logic load_enable,
  input  logic [ESCAPE_STATE_BITS-1:0] load_state,
  output logic idle
);

  // held form codes
  localparam logic [3:0] HELD_NONE = 4'd0;
  localparam logic [3:0] HELD_PERCENT = 4'd1;
  localparam logic [3:0] HELD_HEX = 4'd2;
  localparam logic [3:0] HELD_25 = 4'd3;
  localparam logic [3:0] HELD_25_HEX = 4'd4;
  localparam logic [3:0] HELD_U = 4'd5;
  localparam logic [3:0] HELD_U_HEX1 = 4'd6;
  localparam logic [3:0] HELD_U_HEX2 = 4'd7;
  localparam logic [3:0] HELD_U_HEX3 = 4'd8;

  localparam int LEVELS = $clog2(BEAT_BYTES + 1);
  localparam int HEAD = ESCAPE_SLOTS;
  localparam int WINDOW = 2 * ESCAPE_SLOTS;

  // Outcome of a percent sign, from the five bytes after it
  typedef struct packed {
    logic doubled;
    logic hex;
    logic percent;
    logic unicode;
    logic high;
    logic waiting;
    logic [ESCAPE_STATE_BITS-1:0] held;
  } form_t;

  // Attributes of one byte
  typedef struct packed {
    logic present;
    logic percent;
    logic hex;
    logic two;
    logic five;
    logic u;
    logic [3:0] nibble;
  } attribute_t;

  logic classify_transfer;
  logic escape_transfer;
  logic classify_ready;

  attribute_t [BEAT_BYTES+ESCAPE_SLOTS-1:0] raw_attribute;
  logic [(BEAT_BYTES+ESCAPE_SLOTS)*$bits(attribute_t)-1:0] raw_attribute_bits;
  logic [BEAT_BYTES-1:0] raw_percent;
  logic [BEAT_BYTES:0] level_found [0:LEVELS];
  logic [BEAT_BYTES:0] level_parity [0:LEVELS];
  logic [BEAT_BYTES-1:0] raw_start;
  logic [BEAT_BYTES-1:0] raw_run;
  form_t [BEAT_BYTES-1:0] raw_form;
  logic [BEAT_BYTES-1:0] raw_waiting;
  logic [ESCAPE_STATE_BITS-1:0] raw_held;

  // classify register
  logic classify_valid;
  logic [5:0] classify_ctx;
  logic classify_sop;
  logic classify_eop;
  logic [BEAT_BYTES-1:0][7:0] classify_byte;
  logic [BEAT_BYTES-1:0] classify_present;
  logic [BEAT_BYTES-1:0] classify_start;
  logic [BEAT_BYTES-1:0] classify_run;
  logic [BEAT_BYTES-1:0] classify_double;
  logic [BEAT_BYTES-1:0] classify_hex;
  logic [BEAT_BYTES-1:0] classify_percent;
  logic [BEAT_BYTES-1:0] classify_unicode;
  logic [BEAT_BYTES-1:0] classify_high;
  logic [BEAT_BYTES-1:0] classify_waiting;
  attribute_t [ESCAPE_SLOTS-1:0] classify_head;
  logic [ESCAPE_STATE_BITS-1:0] classify_held;

  logic [ESCAPE_STATE_BITS-1:0] escape_state;
  logic [ESCAPE_STATE_BITS-1:0] escape_next;
  logic [3:0] held_code;
  logic [11:0] held_nibbles;
  logic held_percent;
  logic escape_percent;

  attribute_t [WINDOW-1:0] window;
  logic [WINDOW*$bits(attribute_t)-1:0] window_bits;
  logic [ESCAPE_SLOTS-1:0][7:0] held_literal;
  form_t [ESCAPE_SLOTS-1:0] held_form;
  logic [POSITIONS-1:0] present;
  logic [POSITIONS-1:0][7:0] literal;
  logic [POSITIONS-1:0][3:0] nibble;
  logic [POSITIONS-1:0] start;
  logic [POSITIONS-1:0] waiting;
  logic [POSITIONS-1:0] match_double;
  logic [POSITIONS-1:0] match_hex;
  logic [POSITIONS-1:0] match_percent;
  logic [POSITIONS-1:0] match_unicode;
  logic [POSITIONS-1:0] unicode_high;

  logic [POSITIONS-1:0] form_double;
  logic [POSITIONS-1:0] form_hex;
  logic [POSITIONS-1:0] form_percent;
  logic [POSITIONS-1:0] form_unicode;
  logic [POSITIONS-1:0] form_bad;
  logic [POSITIONS-1:0] held_start;

  logic [POSITIONS-1:0] hidden;
  logic [POSITIONS-1:0] position_valid;
  logic [POSITIONS-1:0][7:0] position_data;
  logic [7:0] flags;

  logic classify_gclk;
  logic stage_gclk;
  logic state_gclk;

  // Return the ASCII digit of a nibble
  function automatic logic [7:0] hex_char(input logic [3:0] value);
    if (value < 4'd10) begin
      return 8'h30 + {4'd0, value};
    end
    return 8'h57 + {4'd0, value};
  endfunction

  // Return the value of a hexadecimal digit
  function automatic logic [3:0] hex_value(input logic [7:0] character);
    if (character[6]) begin
      return character[3:0] + 4'd9;
    end
    return character[3:0];
  endfunction

  // Classify one byte
  function automatic attribute_t classify(input logic [7:0] character, input logic available);
    attribute_t result;
    result.present = available;
    result.percent = available && character == 8'h25;
    result.hex = available && ((character >= 8'h30 && character <= 8'h39) || (character >= 8'h41 && character <= 8'h46) || (character >= 8'h61 && character <= 8'h66));
    result.two = available && character == 8'h32;
    result.five = available && character == 8'h35;
    result.u = available && (character == 8'h75 || character == 8'h55);
    result.nibble = hex_value(character);
    return result;
  endfunction

  // Match the forms after a percent sign and find whether the next beat can still complete one
  function automatic form_t match(input attribute_t [5:1] next, input logic eop);
    form_t result;
    logic wait_one;
    logic wait_two;
    logic wait_three;
    logic wait_four;
    logic wait_five;
    result.doubled = next[1].two && next[2].five && next[3].hex && next[4].hex;
    result.hex = next[1].hex && next[2].hex;
    result.percent = next[1].percent;
    result.unicode = next[1].u && next[2].hex && next[3].hex && next[4].hex && next[5].hex;
    result.high = next[2].nibble != 4'd0 || next[3].nibble != 4'd0 || next[4].nibble[3];

    wait_one = !next[1].present;
    wait_two = next[1].present && !next[2].present && (next[1].hex || next[1].u);
    wait_three = next[2].present && !next[3].present && ((next[1].two && next[2].five) || (next[1].u && next[2].hex));
    wait_four = next[3].present && !next[4].present && ((next[1].two && next[2].five && next[3].hex) || (next[1].u && next[2].hex && next[3].hex));
    wait_five = next[4].present && !next[5].present && next[1].u && next[2].hex && next[3].hex && next[4].hex;
    result.waiting = !eop && (wait_one || wait_two || wait_three || wait_four || wait_five);

    result.held = '0;
    if (wait_one) begin
      result.held[15:12] |= HELD_PERCENT;
    end
    if (wait_two && next[1].hex) begin
      result.held[15:12] |= HELD_HEX;
      result.held[3:0] |= next[1].nibble;
    end
    if (wait_two && next[1].u) begin
      result.held[15:12] |= HELD_U;
    end
    if (wait_three && next[1].two) begin
      result.held[15:12] |= HELD_25;
    end
    if (wait_three && next[1].u) begin
      result.held[15:12] |= HELD_U_HEX1;
      result.held[3:0] |= next[2].nibble;
    end
    if (wait_four && next[1].two) begin
      result.held[15:12] |= HELD_25_HEX;
      result.held[3:0] |= next[3].nibble;
    end
    if (wait_four && next[1].u) begin
      result.held[15:12] |= HELD_U_HEX2;
      result.held[7:0] |= {next[2].nibble, next[3].nibble};
    end
    if (wait_five) begin
      result.held[15:12] |= HELD_U_HEX3;
      result.held[11:0] |= {next[2].nibble, next[3].nibble, next[4].nibble};
    end
    return result;
  endfunction

  assign classify_transfer = s_valid && s_ready;
  assign escape_transfer = classify_valid && classify_ready;
  assign park_state = escape_state;
  assign idle = !classify_valid && !m_valid;

  // Classify the raw bytes
  always_comb begin
    raw_attribute = '0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      raw_attribute[i] = classify(s_data[8*i +: 8], 6'(i) < s_count);
      raw_percent[i] = s_data[8*i +: 8] == 8'h25;
    end
  end

  // Find the last byte ahead of each position that is not a percent sign
  // Runs of percent signs pair up from the left, so a percent sign starts a form when its
  // distance to that byte is odd. A prefix tree keeps this at six levels for any run length.
  always_comb begin
    level_found[0][0] = 1'b1;
    level_parity[0][0] = 1'b1;
    for (int e = 1; e <= BEAT_BYTES; e++) begin
      level_found[0][e] = !raw_percent[e-1];
      level_parity[0][e] = (e % 2) == 0;
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int e = 0; e <= BEAT_BYTES; e++) begin
        if (e >= (1 << level) && !level_found[level][e]) begin
          level_found[level+1][e] = level_found[level][e-(1<<level)];
          level_parity[level+1][e] = level_parity[level][e-(1<<level)];
        end else begin
          level_found[level+1][e] = level_found[level][e];
          level_parity[level+1][e] = level_parity[level][e];
        end
      end
    end
    for (int i = 0; i < BEAT_BYTES; i++) begin
      raw_start[i] = raw_attribute[i].percent && (level_parity[LEVELS][i] != ((i % 2) == 1));
    end
  end

  // Mark the run of percent signs that opens the beat
  always_comb begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      raw_run[i] = raw_attribute[i].present;
      for (int j = 0; j <= i; j++) begin
        raw_run[i] &= raw_percent[j];
      end
    end
  end

  // Match the forms that start in this beat
  assign raw_attribute_bits = raw_attribute;

  always_comb begin
    raw_held = '0;
    for (int i = 0; i < BEAT_BYTES; i++) begin
      raw_form[i] = match(raw_attribute_bits[(i+1)*$bits(attribute_t) +: 5*$bits(attribute_t)], s_eop);
      raw_waiting[i] = raw_attribute[i].percent && raw_form[i].waiting;
      if (raw_waiting[i]) begin
        raw_held |= raw_form[i].held;
      end
    end
  end

  // Register the classified beat
  assign s_ready = !classify_valid || classify_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      classify_valid <= 1'b0;
    end else if (s_ready) begin
      classify_valid <= s_valid;
    end
  end

  urc_clock_gate u_classify_gate (
    .clk(clk),
    .enable(classify_transfer || reset),
    .test_enable(test_mode),
    .gclk(classify_gclk)
  );

  always_ff @(posedge classify_gclk) begin
    if (reset) begin
      classify_ctx <= '0;
      classify_sop <= 1'b0;
      classify_eop <= 1'b0;
      classify_present <= '0;
    end else begin
      classify_ctx <= s_ctx;
      classify_sop <= s_sop;
      classify_eop <= s_eop;
      for (int i = 0; i < BEAT_BYTES; i++) begin
        classify_present[i] <= raw_attribute[i].present;
      end
    end
  end

  always_ff @(posedge classify_gclk) begin
    for (int i = 0; i < BEAT_BYTES; i++) begin
      classify_byte[i] <= s_data[8*i +: 8];
      classify_start[i] <= raw_start[i];
      classify_run[i] <= raw_run[i];
      classify_double[i] <= raw_form[i].doubled;
      classify_hex[i] <= raw_form[i].hex;
      classify_percent[i] <= raw_form[i].percent;
      classify_unicode[i] <= raw_form[i].unicode;
      classify_high[i] <= raw_form[i].high;
      classify_waiting[i] <= raw_waiting[i];
    end
    classify_head <= raw_attribute[ESCAPE_SLOTS-1:0];
    classify_held <= raw_held;
  end

  // Clear the carry at a start of URI
  always_comb begin
    held_code = escape_state[15:12];
    held_nibbles = escape_state[11:0];
    if (classify_sop) begin
      held_code = HELD_NONE;
    end
    held_percent = escape_percent && !classify_sop;
  end

  // Rebuild the held bytes ahead of the first five bytes of the beat
  // Held bytes sit right-aligned in positions 0 to 4, next to raw byte 0 in position 5. A held
  // hex digit comes back in lower case, which case folding makes equal to the raw digit.
  always_comb begin
    window = '0;
    held_literal = '0;
    window[WINDOW-1:HEAD] = classify_head;
    case (held_code)
      HELD_PERCENT: begin
        window[4] = classify('h25, 1'b1);
        held_literal[4] = 8'h25;
      end
      HELD_HEX: begin
        window[3] = classify('h25, 1'b1);
        window[4] = classify(hex_char(held_nibbles[3:0]), 1'b1);
        held_literal[3] = 8'h25;
        held_literal[4] = hex_char(held_nibbles[3:0]);
      end
      HELD_25: begin
        window[2] = classify('h25, 1'b1);
        window[3] = classify('h32, 1'b1);
        window[4] = classify('h35, 1'b1);
        held_literal[2] = 8'h25;
        held_literal[3] = 8'h32;
        held_literal[4] = 8'h35;
      end
      HELD_25_HEX: begin
        window[1] = classify('h25, 1'b1);
        window[2] = classify('h32, 1'b1);
        window[3] = classify('h35, 1'b1);
        window[4] = classify(hex_char(held_nibbles[3:0]), 1'b1);
        held_literal[1] = 8'h25;
        held_literal[2] = 8'h32;
        held_literal[3] = 8'h35;
        held_literal[4] = hex_char(held_nibbles[3:0]);
      end
      HELD_U: begin
        window[3] = classify('h25, 1'b1);
        window[4] = classify('h75, 1'b1);
        held_literal[3] = 8'h25;
        held_literal[4] = 8'h75;
      end
      HELD_U_HEX1: begin
        window[2] = classify('h25, 1'b1);
        window[3] = classify('h75, 1'b1);
        window[4] = classify(hex_char(held_nibbles[3:0]), 1'b1);
        held_literal[2] = 8'h25;
        held_literal[3] = 8'h75;
        held_literal[4] = hex_char(held_nibbles[3:0]);
      end
      HELD_U_HEX2: begin
        window[1] = classify('h25, 1'b1);
        window[2] = classify('h75, 1'b1);
        window[3] = classify(hex_char(held_nibbles[7:4]), 1'b1);
        window[4] = classify(hex_char(held_nibbles[3:0]), 1'b1);
        held_literal[1] = 8'h25;
        held_literal[2] = 8'h75;
        held_literal[3] = hex_char(held_nibbles[7:4]);
        held_literal[4] = hex_char(held_nibbles[3:0]);
      end
      HELD_U_HEX3: begin
        window[0] = classify('h25, 1'b1);
        window[1] = classify('h75, 1'b1);
        window[2] = classify(hex_char(held_nibbles[11:8]), 1'b1);
        window[3] = classify(hex_char(held_nibbles[7:4]), 1'b1);
        window[4] = classify(hex_char(held_nibbles[3:0]), 1'b1);
        held_literal[0] = 8'h25;
        held_literal[1] = 8'h75;
        held_literal[2] = hex_char(held_nibbles[11:8]);
        held_literal[3] = hex_char(held_nibbles[7:4]);
        held_literal[4] = hex_char(held_nibbles[3:0]);
      end
      default: begin
      end
    endcase
  end

  // Resolve the starts
  // A held lone percent sign takes the first raw byte when that is a percent sign too, so the
  // opening run of percent signs pairs up the other way round.
  assign window_bits = window;

  always_comb begin
    for (int k = 0; k < ESCAPE_SLOTS; k++) begin
      held_form[k] = match(window_bits[(k+1)*$bits(attribute_t) +: 5*$bits(attribute_t)], classify_eop);
      present[k] = window[k].present;
      literal[k] = held_literal[k];
      nibble[k] = window[k].nibble;
      start[k] = window[k].percent;
      waiting[k] = held_form[k].waiting;
      match_double[k] = held_form[k].doubled;
      match_hex[k] = held_form[k].hex;
      match_percent[k] = held_form[k].percent;
      match_unicode[k] = held_form[k].unicode;
      unicode_high[k] = held_form[k].high;
    end
    for (int i = 0; i < BEAT_BYTES; i++) begin
      present[HEAD+i] = classify_present[i];
      literal[HEAD+i] = classify_byte[i];
      nibble[HEAD+i] = hex_value(classify_byte[i]);
      start[HEAD+i] = classify_start[i] ^ (classify_run[i] && held_percent);
      waiting[HEAD+i] = classify_waiting[i];
      match_double[HEAD+i] = classify_double[i];
      match_hex[HEAD+i] = classify_hex[i];
      match_percent[HEAD+i] = classify_percent[i];
      match_unicode[HEAD+i] = classify_unicode[i];
      unicode_high[HEAD+i] = classify_high[i];
    end
  end

  // Resolve the forms in order of priority
  always_comb begin
    for (int k = 0; k < POSITIONS; k++) begin
      held_start[k] = start[k] && waiting[k];
      form_double[k] = start[k] && !waiting[k] && match_double[k];
      form_hex[k] = start[k] && !waiting[k] && !match_double[k] && match_hex[k];
      form_percent[k] = start[k] && !waiting[k] && match_percent[k];
      form_unicode[k] = start[k] && !waiting[k] && match_unicode[k];
      form_bad[k] = start[k] && !waiting[k] && !match_hex[k] && !match_percent[k] && !match_unicode[k];
    end
  end

  // Place each decoded byte at the last raw byte of its form
  always_comb begin
    for (int t = 0; t < POSITIONS; t++) begin
      logic end_percent;
      logic end_pair;
      logic end_unicode;
      logic end_high;
      hidden[t] = form_double[t] || form_hex[t] || form_percent[t] || form_unicode[t] || held_start[t];
      for (int d = 1; d <= 4; d++) begin
        if (t >= d) begin
          hidden[t] |= held_start[t-d];
          hidden[t] |= form_unicode[t-d];
          if (d <= 3) begin
            hidden[t] |= form_double[t-d];
          end
          if (d <= 1) begin
            hidden[t] |= form_hex[t-d];
          end
        end
      end
      end_percent = t >= 1 && form_percent[t-1];
      end_pair = (t >= 2 && form_hex[t-2]) || (t >= 4 && form_double[t-4]);
      end_unicode = t >= 5 && form_unicode[t-5];
      end_high = t >= 5 && unicode_high[t-5];
      position_valid[t] = present[t] && !hidden[t];
      if (end_percent) begin
        position_data[t] = 8'h25;
      end else if (end_pair || (end_unicode && !end_high)) begin
        position_data[t] = {nibble[t-1], nibble[t]};
      end else if (end_unicode) begin
        position_data[t] = subst;
      end else begin
        position_data[t] = literal[t];
      end
    end
  end

  // Collect the flags of this beat
  always_comb begin
    flags = '0;
    flags[FLAG_BAD_ESCAPE] = |form_bad;
    flags[FLAG_DOUBLE] = |form_double;
    flags[FLAG_UNICODE] = |(form_unicode & unicode_high);
  end

  // Capture the form that waits for the next beat
  // At most one percent sign can wait, the last one of the URI so far, so its held form was
  // chosen in the classify stage and only its start is resolved here.
  always_comb begin
    escape_next = '0;
    if (|held_start[BEAT_BYTES+HEAD-1:HEAD]) begin
      escape_next = classify_held;
    end
    for (int k = 0; k < ESCAPE_SLOTS; k++) begin
      if (held_start[k]) begin
        escape_next |= held_form[k].held;
      end
    end
  end

  // Hold the escape carry
  // The carry has its own gate, so the loop from the carry back to itself has no feedback mux.
  urc_clock_gate u_state_gate (
    .clk(clk),
    .enable(escape_transfer || load_enable || reset),
    .test_enable(test_mode),
    .gclk(state_gclk)
  );

  always_ff @(posedge state_gclk) begin
    if (reset) begin
      escape_state <= '0;
    end else if (load_enable) begin
      escape_state <= load_state;
    end else begin
      escape_state <= escape_next;
    end
  end

  // Keep a decoded copy of a held lone percent sign
  // It flips the starts of every opening percent sign, and a decode of the state code would
  // drive that load from a gate in the carry loop.
  always_ff @(posedge state_gclk) begin
    if (reset) begin
      escape_percent <= 1'b0;
    end else if (load_enable) begin
      escape_percent <= load_state[15:12] == HELD_PERCENT;
    end else begin
      escape_percent <= escape_next[15:12] == HELD_PERCENT;
    end
  end

  // Register the decoded beat
  assign classify_ready = !m_valid || m_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      m_valid <= 1'b0;
    end else if (classify_ready) begin
      m_valid <= classify_valid;
    end
  end

  urc_clock_gate u_stage_gate (
    .clk(clk),
    .enable(escape_transfer || reset),
    .test_enable(test_mode),
    .gclk(stage_gclk)
  );

  always_ff @(posedge stage_gclk) begin
    if (reset) begin
      m_ctx <= '0;
      m_sop <= 1'b0;
      m_eop <= 1'b0;
      m_flags <= '0;
      m_position_valid <= '0;
    end else begin
      m_ctx <= classify_ctx;
      m_sop <= classify_sop;
      m_eop <= classify_eop;
      m_flags <= flags;
      m_position_valid <= position_valid;
    end
  end

  always_ff @(posedge stage_gclk) begin
    m_position_data <= position_data;
  end

endmodule
