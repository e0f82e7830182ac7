// Front end of the lane: L1 input port and input buffer, L2 byte aligner and
// L3 packet parser (Finfoot-TDU specification, Lane pipeline).
//
// A slot registered at L1 at edge e is taken by the aligner at edge e+1 and
// its packets are in the L3 output register at edge e+2, when nothing
// stalls. A packet that runs into the next slot leaves together with the
// packets of the slot that it starts in, or, when that next slot has not yet
// arrived, in the cycle in which the aligner takes it.
module tdu_lane_front
  import tdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    slot_valid,
  input  logic [63:0]             slot_data,
  output logic                    slot_credit,
  output logic [1:0]              pkt_valid,
  output packet_type_t [1:0]      pkt_type,
  output logic [1:0][63:0]        pkt_bytes,
  input  logic                    pkt_ready
);

  logic        head_valid;
  logic [63:0] head_data;
  logic        head_take;
  logic [63:0] l2_data;
  logic [7:0]  l2_pend;
  logic        l2_free;
  logic [7:0]  l2_sent;

  tdu_lane_input u_input (
    .clk         (clk),
    .rst         (rst),
    .slot_valid  (slot_valid),
    .slot_data   (slot_data),
    .slot_credit (slot_credit),
    .head_valid  (head_valid),
    .head_data   (head_data),
    .head_take   (head_take)
  );

  tdu_lane_align u_align (
    .clk        (clk),
    .rst        (rst),
    .head_valid (head_valid),
    .head_data  (head_data),
    .head_take  (head_take),
    .l2_data    (l2_data),
    .l2_pend    (l2_pend),
    .l2_free    (l2_free),
    .l2_sent    (l2_sent)
  );

  tdu_lane_parse u_parse (
    .clk        (clk),
    .rst        (rst),
    .l2_data    (l2_data),
    .l2_pend    (l2_pend),
    .l2_free    (l2_free),
    .l2_sent    (l2_sent),
    .head_valid (head_valid),
    .head_data  (head_data),
    .pkt_valid  (pkt_valid),
    .pkt_type   (pkt_type),
    .pkt_bytes  (pkt_bytes),
    .pkt_ready  (pkt_ready)
  );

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

  // Stall of the front end in this cycle, from its two causes alone: the L2
  // slot holds packets while the back end holds the output register
  // (pkt_ready low while it offers packets), or it holds more than two.
  logic stalled;
  assign stalled = (l2_pend != 8'd0) &&
                   (((pkt_valid != 2'b00) && !pkt_ready) || ($countones(l2_pend) > 2));

  // The aligner takes the head slot in every cycle without a stall.
  a_front_take: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    (head_valid && !stalled) |-> head_take)
    else $error("head slot not taken without a stall");

  // Latency of the front end. A slot registered at L1 at edge e, with no
  // older slot waiting in the input buffer, is taken by the aligner at edge
  // e+1, and every packet whose last byte is in it is in the L3 output
  // register by edge e+2: the packets that start in it and end in it, and a
  // packet of the previous slot that runs into it. The exceptions are the
  // front end's stalls in the cycles before edges e+1 and e+2. A slot that
  // waits in the buffer is itself the result of an earlier stall.
  // Checked at edge e+2: the slot was taken at edge e+1, and at edge e+2 the
  // next slot was taken (so this one had nothing left) or this one has at
  // most a packet left that ends in the next slot.
  a_front_latency: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    ($past(u_input.l1_valid && !u_input.buf_any && !stalled, 2) && !$past(stalled, 1)) |->
      ($past(head_take, 2) && ($past(head_take, 1) || ((l2_pend & ~u_parse.span_at) == 8'd0))))
    else $error("front end latency above two cycles without a stall");

  // The pending packets of the L2 slot end with at most one that runs into
  // the next slot.
  a_front_one_span: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    ((l2_pend & u_parse.span_at) & ((l2_pend & u_parse.span_at) - 8'd1)) == 8'd0)
    else $error("two pending packets run into the next slot");
`endif

endmodule
