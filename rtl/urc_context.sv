// Flow context store

module urc_context
  import urc_pkg::*;
(
  input  logic clk,
  input  logic reset,
  input  logic test_mode,
  input  logic switch_request,
  input  logic [5:0] park_ctx,
  input  logic park_enable,
  input  logic [5:0] load_ctx,
  input  logic load_enable,
  output logic switch_done,
  input  logic pipe_idle,
  input  logic [DECODE_STATE_BITS-1:0] decode_state,
  input  logic [SEGMENT_STATE_BITS-1:0] segment_state,
  input  logic [RESOLVE_STATE_BITS-1:0] resolve_state,
  input  logic [7:0] rotate_flags,
  output logic load_pulse,
  output logic [DECODE_STATE_BITS-1:0] load_decode_state,
  output logic [SEGMENT_STATE_BITS-1:0] load_segment_state,
  output logic [RESOLVE_STATE_BITS-1:0] load_resolve_state,
  output logic [7:0] load_rotate_flags
);

  localparam int STACK_BITS = STACK_DEPTH * OFFSET_BITS;
  localparam int STACK_WORD_BITS = 256;
  localparam int SMALL_WORD_BITS = 28;
  localparam int STACK_PAD_BITS = STACK_WORD_BITS - 5 - STACK_BITS;
  localparam int ESCAPE_PAD_BITS = SMALL_WORD_BITS - DECODE_STATE_BITS;
  localparam int POINTER_PAD_BITS = SMALL_WORD_BITS - OFFSET_BITS - 8 - 1 - 2;

  // Split the carries into their fields
  logic segment_literal;
  logic [4:0] segment_depth;
  logic [1:0] segment_kind;
  logic [OFFSET_BITS-1:0] resolve_pointer;
  logic [STACK_BITS-1:0] resolve_stack;

  assign {segment_literal, segment_depth, segment_kind} = segment_state;
  assign {resolve_pointer, resolve_stack} = resolve_state;

  // Build the parked words
  logic [STACK_WORD_BITS-1:0] stack_park_word;
  logic [SMALL_WORD_BITS-1:0] escape_park_word;
  logic [SMALL_WORD_BITS-1:0] pointer_park_word;

  assign stack_park_word = {{STACK_PAD_BITS{1'b0}}, segment_depth, resolve_stack};
  assign escape_park_word = {{ESCAPE_PAD_BITS{1'b0}}, decode_state};
  assign pointer_park_word = {{POINTER_PAD_BITS{1'b0}}, resolve_pointer, rotate_flags, segment_literal, segment_kind};

  // Sequence the switch
  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PARK,
    STATE_LOAD,
    STATE_FINISH
  } switch_state_t;

  switch_state_t state;
  logic idle_seen;
  logic start;
  logic capture;
  logic memory_enable;
  logic memory_write;
  logic [5:0] memory_address;

  assign start = (state == STATE_IDLE) && switch_request && idle_seen && !switch_done;
  assign capture = start && park_enable;

  always_ff @(posedge clk) begin
    if (reset) begin
      idle_seen <= 1'b0;
    end else begin
      idle_seen <= pipe_idle;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      memory_enable <= 1'b0;
      memory_write <= 1'b0;
      memory_address <= '0;
      load_pulse <= 1'b0;
      switch_done <= 1'b0;
    end else begin
      load_pulse <= 1'b0;
      switch_done <= 1'b0;
      case (state)
        STATE_IDLE: begin
          if (start && park_enable) begin
            state <= STATE_PARK;
            memory_enable <= 1'b1;
            memory_write <= 1'b1;
            memory_address <= park_ctx;
          end else if (start && load_enable) begin
            state <= STATE_LOAD;
            memory_enable <= 1'b1;
            memory_write <= 1'b0;
            memory_address <= load_ctx;
          end else if (start) begin
            state <= STATE_FINISH;
            switch_done <= 1'b1;
          end
        end
        STATE_PARK: begin
          if (load_enable) begin
            state <= STATE_LOAD;
            memory_enable <= 1'b1;
            memory_write <= 1'b0;
            memory_address <= load_ctx;
          end else begin
            state <= STATE_FINISH;
            memory_enable <= 1'b0;
            memory_write <= 1'b0;
            switch_done <= 1'b1;
          end
        end
        STATE_LOAD: begin
          state <= STATE_FINISH;
          memory_enable <= 1'b0;
          load_pulse <= 1'b1;
          switch_done <= 1'b1;
        end
        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Hold the parked words for the write
  logic [STACK_WORD_BITS-1:0] stack_write_word;
  logic [SMALL_WORD_BITS-1:0] escape_write_word;
  logic [SMALL_WORD_BITS-1:0] pointer_write_word;
  logic park_gclk;

  urc_clock_gate u_park_gate (
    .clk(clk),
    .enable(capture | reset),
    .test_enable(test_mode),
    .gclk(park_gclk)
  );

  always_ff @(posedge park_gclk) begin
    stack_write_word <= stack_park_word;
    escape_write_word <= escape_park_word;
    pointer_write_word <= pointer_park_word;
  end

  // Context macros
  logic [STACK_WORD_BITS-1:0] stack_read_word;
  logic [SMALL_WORD_BITS-1:0] escape_read_word;
  logic [SMALL_WORD_BITS-1:0] pointer_read_word;

  urc_sram_64x256 u_stack (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(stack_write_word),
    .read_data(stack_read_word)
  );

  urc_sram_64x28 u_escape (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(escape_write_word),
    .read_data(escape_read_word)
  );

  urc_sram_64x28 u_pointer (
    .clk(clk),
    .enable(memory_enable),
    .write(memory_write),
    .address(memory_address),
    .write_data(pointer_write_word),
    .read_data(pointer_read_word)
  );

  // Unpack the loaded words
  logic [STACK_PAD_BITS-1:0] stack_read_pad;
  logic [4:0] stack_read_depth;
  logic [STACK_BITS-1:0] stack_read_stack;
  logic [ESCAPE_PAD_BITS-1:0] escape_read_pad;
  logic [POINTER_PAD_BITS-1:0] pointer_read_pad;
  logic [OFFSET_BITS-1:0] pointer_read_pointer;
  logic pointer_read_literal;
  logic [1:0] pointer_read_kind;

  assign {stack_read_pad, stack_read_depth, stack_read_stack} = stack_read_word;
  assign {escape_read_pad, load_decode_state} = escape_read_word;
  assign {pointer_read_pad, pointer_read_pointer, load_rotate_flags, pointer_read_literal, pointer_read_kind} = pointer_read_word;

  assign load_segment_state = {pointer_read_literal, stack_read_depth, pointer_read_kind};
  assign load_resolve_state = {pointer_read_pointer, stack_read_stack};

endmodule
