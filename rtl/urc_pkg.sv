// Lane constants

package urc_pkg;

  // beat and slot sizes
  localparam int BEAT_BYTES = 32;
  localparam int ESCAPE_SLOTS = 5;
  localparam int UTF8_SLOTS = 2;
  localparam int SLOTS = UTF8_SLOTS + ESCAPE_SLOTS + BEAT_BYTES;

  // buffer geometry
  localparam int CONTEXTS = 64;
  localparam int BANKS = 16;
  localparam int URI_BYTES = 512;
  localparam int OFFSET_BITS = 10;
  localparam int STACK_DEPTH = 24;

  // anomaly flag bits
  localparam int FLAG_BAD_ESCAPE = 0;
  localparam int FLAG_DOUBLE = 1;
  localparam int FLAG_UNICODE = 2;
  localparam int FLAG_OVERLONG = 3;
  localparam int FLAG_TRAVERSAL = 4;
  localparam int FLAG_DEPTH = 5;
  localparam int FLAG_LENGTH = 6;
  localparam int FLAG_NUL = 7;

  // parked flow state widths
  localparam int ESCAPE_STATE_BITS = 16;
  localparam int UTF8_STATE_BITS = 8;
  localparam int DECODE_STATE_BITS = ESCAPE_STATE_BITS + UTF8_STATE_BITS;
  localparam int SEGMENT_STATE_BITS = 8;
  localparam int RESOLVE_STATE_BITS = STACK_DEPTH * OFFSET_BITS + OFFSET_BITS;

endpackage
