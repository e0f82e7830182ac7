// L1 of the lane: the input port register and the input buffer of
// SLOT_CREDITS slots (Finfoot-TDU specification, Lane pipeline).
//
// The port register takes slot_valid and slot_data at every edge. While the
// buffer is empty the port register is the head of the buffer, so a slot
// registered at edge e can be taken by the byte aligner at edge e+1. Otherwise
// the port register writes the buffer and the oldest buffered slot is the
// head. One slot_credit pulse follows, one edge later, every slot that the
// aligner takes from the head.
module tdu_lane_input
  import tdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        slot_valid,
  input  logic [63:0] slot_data,
  output logic        slot_credit,
  output logic        head_valid,
  output logic [63:0] head_data,
  input  logic        head_take
);

  localparam int DEPTH = SLOT_CREDITS;
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  // port register
  logic              l1_valid;
  logic [63:0]       l1_data;

  // buffer: a ring with one-hot pointers
  logic [63:0]       buf_data [DEPTH];
  logic [DEPTH-1:0]  wr_ptr;
  logic [DEPTH-1:0]  rd_ptr;
  logic [COUNT_BITS-1:0] buf_count;
  logic              buf_any;

  logic              buf_push;
  logic              buf_pop;
  logic [63:0]       buf_head;
  logic [COUNT_BITS-1:0] buf_count_next;

  always_ff @(posedge clk) begin
    if (rst) begin
      l1_valid <= 1'b0;
    end else begin
      l1_valid <= slot_valid;
    end
  end

  always_ff @(posedge clk) begin
    l1_data <= slot_data;
  end

  // The head is the oldest buffered slot, or the port register when the
  // buffer is empty.
  always_comb begin
    buf_head = '0;
    for (int i = 0; i < DEPTH; i++) begin
      buf_head = buf_head | (buf_data[i] & {64{rd_ptr[i]}});
    end
  end

  assign head_valid = buf_any || l1_valid;
  assign head_data = buf_any ? buf_head : l1_data;

  // The port register goes into the buffer unless the aligner takes it
  // straight from the empty buffer.
  assign buf_pop = head_take && buf_any;
  assign buf_push = l1_valid && (buf_any || !head_take);

  always_comb begin
    buf_count_next = buf_count;
    if (buf_push && !buf_pop) begin
      buf_count_next = buf_count + 1'b1;
    end
    if (buf_pop && !buf_push) begin
      buf_count_next = buf_count - 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      wr_ptr <= DEPTH'(1);
      rd_ptr <= DEPTH'(1);
      buf_count <= '0;
      buf_any <= 1'b0;
      slot_credit <= 1'b0;
    end else begin
      if (buf_push) begin
        wr_ptr <= {wr_ptr[DEPTH-2:0], wr_ptr[DEPTH-1]};
      end
      if (buf_pop) begin
        rd_ptr <= {rd_ptr[DEPTH-2:0], rd_ptr[DEPTH-1]};
      end
      buf_count <= buf_count_next;
      buf_any <= buf_count_next != '0;
      slot_credit <= head_take;
    end
  end

  // The entry at the write pointer is free, so the port register is written
  // there whenever it holds a slot; the pointer moves only when the slot
  // stays in the buffer. This keeps head_take, and so pkt_ready, off the
  // enables of the buffer's data.
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (l1_valid && wr_ptr[i]) begin
        buf_data[i] <= l1_data;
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

  // The top sends a slot only with a credit, so the port register and the
  // buffer together never hold more than SLOT_CREDITS slots.
  a_input_within_credits: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    (32'(l1_valid) + 32'(buf_count)) <= SLOT_CREDITS)
    else $error("more slots in the lane than credits");

  a_input_no_overflow: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !(buf_push && !buf_pop && (buf_count == COUNT_BITS'(DEPTH))))
    else $error("input buffer overflow");

  // A credit only for a slot that was there to take.
  a_input_take_valid: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    head_take |-> head_valid)
    else $error("head taken from an empty input");

  a_input_credit: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    slot_credit |-> $past(head_take && head_valid))
    else $error("credit without a slot leaving the buffer");

  a_input_any: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    buf_any == (buf_count != '0))
    else $error("buffer flag and count disagree");

  a_input_pointers: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $onehot(wr_ptr) && $onehot(rd_ptr))
    else $error("buffer pointer not one-hot");
`endif

endmodule
