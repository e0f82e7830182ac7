package tdu_pkg;

  // sizing
  localparam int NUM_CONTEXTS = 32;
  localparam int CONTEXT_BITS = $clog2(NUM_CONTEXTS);
  localparam int STACK_DEPTH = 256 / NUM_CONTEXTS;
  localparam int STACK_BITS = $clog2(STACK_DEPTH);
  localparam int NUM_LANES = 4;

  // lane input buffer, sized to the credit round trip
  localparam int SLOT_CREDITS = 12;

  // speculation window and timestamp queues
  localparam int WINDOW_RECORDS = 256;
  localparam int IMPLICIT_COMMIT_RECORDS = 248;
  localparam int MERGE_FIFO_PAIRS = 128;
  localparam int MERGE_TIME_QUEUE = 16;
  localparam int MERGE_MAX_CREDITS = 8;

  // merge stall timers
  localparam int FLUSH_CYCLES = 16;
  localparam int RELEASE_CYCLES = 32;

  // record kinds, bits 63:60
  localparam logic [3:0] KIND_BRANCH = 4'h1;
  localparam logic [3:0] KIND_CALL = 4'h2;
  localparam logic [3:0] KIND_RETURN = 4'h3;
  localparam logic [3:0] KIND_EXCEPTION = 4'h4;
  localparam logic [3:0] KIND_TIMESTAMP = 4'h5;
  localparam logic [3:0] KIND_CONTEXT = 4'h6;
  localparam logic [3:0] KIND_ERROR = 4'hF;

  // record flag bits, within bits 52:48
  localparam int FLAG_SPECULATIVE = 48;
  localparam int FLAG_NO_TARGET = 49;
  localparam int FLAG_WRAP = 50;
  localparam int FLAG_NOT_TAKEN = 51;

  // packet headers
  localparam logic [7:0] HDR_PAD = 8'h00;
  localparam logic [7:0] HDR_SYNC = 8'h01;
  localparam logic [7:0] HDR_CONTEXT = 8'h02;
  localparam logic [7:0] HDR_CALL = 8'h08;
  localparam logic [7:0] HDR_RETURN = 8'h09;
  localparam logic [7:0] HDR_EXCEPTION = 8'h0A;
  localparam logic [7:0] HDR_COMMIT = 8'h0C;
  localparam logic [7:0] HDR_CANCEL = 8'h0D;
  localparam logic [63:0] SYNC_PATTERN = 64'h8000_0000_0000_0001;

  // packets from the parser to decode
  typedef enum logic [3:0] {
    PKT_NONE = 4'd0,
    PKT_CONTEXT = 4'd1,
    PKT_TIMESTAMP = 4'd2,
    PKT_BRANCH = 4'd3,
    PKT_ATOM = 4'd4,
    PKT_CALL = 4'd5,
    PKT_RETURN = 4'd6,
    PKT_EXCEPTION = 4'd7,
    PKT_COMMIT = 4'd8,
    PKT_CANCEL = 4'd9,
    PKT_ERROR = 4'd10
  } packet_type_t;

endpackage
