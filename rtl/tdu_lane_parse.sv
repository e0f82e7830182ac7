// L3 of the lane: the packet parser (Finfoot-TDU specification, Lane pipeline).
//
// The parser takes up to two packets per cycle, in stream order, from the
// packets that start in the L2 slot. A packet that runs into the next slot
// takes its last bytes from the head of the input buffer, which is the slot
// that the aligner works on in the same cycle; it waits while there is no
// next slot. Each packet goes to the output register with its header in
// byte 0 and zero bytes past its length.
//
// The output register is held while it offers packets and pkt_ready is low.
// The L2 slot is free for the next slot when every packet in it leaves in
// this cycle.
module tdu_lane_parse
  import tdu_pkg::*;
  import tdu_lane_header_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  // L2 register
  input  logic [63:0]             l2_data,
  input  logic [7:0]              l2_pend,
  output logic                    l2_free,
  output logic [7:0]              l2_sent,
  // the next slot, at the head of the input buffer
  input  logic                    head_valid,
  input  logic [63:0]             head_data,
  // L3 output register
  output logic [1:0]              pkt_valid,
  output packet_type_t [1:0]      pkt_type,
  output logic [1:0][63:0]        pkt_bytes,
  input  logic                    pkt_ready
);

  logic                  out_free;
  logic [127:0]          pair;
  logic [7:0]            span_at;
  logic [1:0][7:0]       start;
  logic [7:0]            rest0;
  logic [7:0]            rest1;
  logic [1:0][7:0]       hdr;
  logic [1:0][63:0]      raw;
  logic [1:0][3:0]       len;
  logic [1:0][63:0]      keep;
  logic [1:0]            spans;
  logic [1:0]            ready;
  logic [1:0]            offer;
  logic [1:0]            send;
  packet_type_t [1:0]    kind;

  assign out_free = (pkt_valid == 2'b00) || pkt_ready;

  // the first two pending packets, each as a one-hot start offset
  assign start[0] = l2_pend & (~l2_pend + 8'd1);
  assign rest0 = l2_pend & ~start[0];
  assign start[1] = rest0 & (~rest0 + 8'd1);
  assign rest1 = rest0 & ~start[1];

  // All pending packets leave in this cycle when there are at most two and
  // the output register is free (a packet that runs into the next slot needs
  // that slot, which the aligner takes in the same cycle).
  assign l2_free = (l2_pend == 8'd0) || (out_free && (rest1 == 8'd0));

  assign pair = {head_data, l2_data};

  // packets that run past the end of the L2 slot
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      span_at[p] = (5'(p) + 5'(header_length(l2_data[8*p +: 8]))) > 5'd8;
    end
  end

  always_comb begin
    for (int i = 0; i < 2; i++) begin
      hdr[i] = '0;
      raw[i] = '0;
      for (int p = 0; p < 8; p++) begin
        hdr[i] = hdr[i] | (l2_data[8*p +: 8] & {8{start[i][p]}});
        raw[i] = raw[i] | (pair[8*p +: 64] & {64{start[i][p]}});
      end
      len[i] = header_length(hdr[i]);
      kind[i] = header_type(hdr[i]);
      for (int j = 0; j < 8; j++) begin
        keep[i][8*j +: 8] = {8{4'(j) < len[i]}};
      end
      spans[i] = (start[i] & span_at) != 8'd0;
      ready[i] = (start[i] != 8'd0) && (!spans[i] || head_valid);
    end
  end

  // What the output register takes when it is free; pkt_ready only enables
  // the register.
  assign offer[0] = ready[0];
  assign offer[1] = ready[0] && ready[1];
  assign send = offer & {2{out_free}};
  assign l2_sent = (start[0] & {8{send[0]}}) | (start[1] & {8{send[1]}});

  always_ff @(posedge clk) begin
    if (rst) begin
      pkt_valid <= 2'b00;
      for (int i = 0; i < 2; i++) begin
        pkt_type[i] <= PKT_NONE;
      end
    end else begin
      if (out_free) begin
        pkt_valid <= offer;
        for (int i = 0; i < 2; i++) begin
          pkt_type[i] <= offer[i] ? kind[i] : PKT_NONE;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      for (int i = 0; i < 2; i++) begin
        pkt_bytes[i] <= raw[i] & keep[i] & {64{offer[i]}};
      end
    end
  end

`ifndef SYNTHESIS
  // Checks start once reset has been asserted at two edges in a row, because
  // a single edge of it can come from a register's random start value.
  bit reset_last = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    reset_last <= rst === 1'b1;
    if (reset_last && rst === 1'b1)
      reset_seen <= 1'b1;
  end

  a_parse_valid_order: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    pkt_valid != 2'b10)
    else $error("pkt_valid 2'b10");

  a_parse_hold: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    ($past(pkt_valid != 2'b00) && !$past(pkt_ready)) |->
      ((pkt_valid == $past(pkt_valid)) && (pkt_type == $past(pkt_type)) &&
       (pkt_bytes == $past(pkt_bytes))))
    else $error("output changed while held");

  for (genvar i = 0; i < 2; i++) begin : g_check
    a_parse_no_pad_sync: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
      pkt_valid[i] |-> ((pkt_type[i] != PKT_NONE) && (pkt_bytes[i][7:0] != HDR_PAD) && (pkt_bytes[i][7:0] != HDR_SYNC)))
      else $error("pad, sync or empty type offered");

    a_parse_type: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
      pkt_valid[i] |-> (pkt_type[i] == header_type(pkt_bytes[i][7:0])))
      else $error("type does not match the header");

    a_parse_zero_tail: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
      pkt_valid[i] |-> ((pkt_bytes[i] & ~({64{1'b1}} >> (64 - 8 * int'(header_length(pkt_bytes[i][7:0]))))) == 64'd0))
      else $error("bytes past the packet's length not zero");
  end
`endif

endmodule
