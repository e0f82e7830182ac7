// Header decode of the trace protocol (Finfoot-TDU specification, Trace stream, Packets).
// Shared by the byte aligner and the packet parser of the lane front end.
package tdu_lane_header_pkg;

  import tdu_pkg::*;

  // 0x11 to 0x17: timestamp of 1 to 7 time bytes
  function automatic logic header_is_timestamp(input logic [7:0] h);
    return (h[7:3] == 5'b00010) && (h[2:0] != 3'd0);
  endfunction

  // 0x21 to 0x26: branch of 1 to 6 target bytes
  function automatic logic header_is_branch(input logic [7:0] h);
    return (h[7:3] == 5'b00100) && (h[2:0] != 3'd0) && (h[2:0] != 3'd7);
  endfunction

  // 0x81 to 0xFF: atom
  function automatic logic header_is_atom(input logic [7:0] h);
    return h[7] && (h[6:0] != 7'd0);
  endfunction

  // 0x08, 0x09, 0x0A: call, return and exception, eight bytes each
  function automatic logic header_is_long(input logic [7:0] h);
    return (h == HDR_CALL) || (h == HDR_RETURN) || (h == HDR_EXCEPTION);
  endfunction

  // every header value that the packet table does not name
  function automatic logic header_is_error(input logic [7:0] h);
    logic known;
    known = (h == HDR_PAD) || (h == HDR_SYNC) || (h == HDR_CONTEXT);
    known = known || header_is_long(h);
    known = known || (h == HDR_COMMIT) || (h == HDR_CANCEL);
    known = known || header_is_timestamp(h) || header_is_branch(h);
    known = known || header_is_atom(h);
    return !known;
  endfunction

  // pads and syncs are not passed to decode; every other header is
  function automatic logic header_is_decoded(input logic [7:0] h);
    return (h != HDR_PAD) && (h != HDR_SYNC);
  endfunction

  // length in bytes, 1 to 8; a header that is a decode error counts as one byte
  function automatic logic [3:0] header_length(input logic [7:0] h);
    logic [3:0] len;
    len = 4'd1;
    if ((h == HDR_SYNC) || header_is_long(h)) begin
      len = 4'd8;
    end
    if (h == HDR_CONTEXT) begin
      len = 4'd2;
    end
    if (header_is_timestamp(h) || header_is_branch(h)) begin
      len = {1'b0, h[2:0]} + 4'd1;
    end
    return len;
  endfunction

  // packet type for decode; pads and syncs give PKT_NONE
  function automatic packet_type_t header_type(input logic [7:0] h);
    packet_type_t t;
    t = PKT_ERROR;
    if ((h == HDR_PAD) || (h == HDR_SYNC)) begin
      t = PKT_NONE;
    end
    if (h == HDR_CONTEXT) begin
      t = PKT_CONTEXT;
    end
    if (h == HDR_CALL) begin
      t = PKT_CALL;
    end
    if (h == HDR_RETURN) begin
      t = PKT_RETURN;
    end
    if (h == HDR_EXCEPTION) begin
      t = PKT_EXCEPTION;
    end
    if (h == HDR_COMMIT) begin
      t = PKT_COMMIT;
    end
    if (h == HDR_CANCEL) begin
      t = PKT_CANCEL;
    end
    if (header_is_timestamp(h)) begin
      t = PKT_TIMESTAMP;
    end
    if (header_is_branch(h)) begin
      t = PKT_BRANCH;
    end
    if (header_is_atom(h)) begin
      t = PKT_ATOM;
    end
    return t;
  endfunction

endpackage
