// L2 of the lane: the byte aligner (Finfoot-TDU specification, Alignment and Lane
// pipeline).
//
// The aligner takes the head slot of the input buffer and finds the packets
// that start in it. Its state is the entry offset of the next slot while
// aligned, or, while hunting for a sync, the offsets of the previous slot at
// which a sync may still start.
//
// The loop that carries the state is kept short. From the head slot's bytes
// alone, for every entry offset p in 0..7, the chain of packet starts
// p, p + length(p), ... is followed by pointer doubling over one-hot
// successors; this gives for each p the mask of starts, the exit offset into
// the next slot, and whether the chain ends in a decode error. The state then
// only selects one of the eight chains. A sync is found by comparing the
// eight byte offsets of the previous slot and the head slot with the sync
// pattern.
//
// The L2 register holds the slot that was taken last and the packets that
// start in it and have not yet gone to the parser (pads and syncs removed).
// Its bytes are also the previous slot for the sync compare.
module tdu_lane_align
  import tdu_pkg::*;
  import tdu_lane_header_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  // head of the input buffer
  input  logic        head_valid,
  input  logic [63:0] head_data,
  output logic        head_take,
  // L2 register to the parser
  output logic [63:0] l2_data,
  output logic [7:0]  l2_pend,
  input  logic        l2_free,
  input  logic [7:0]  l2_sent
);

  // aligner state, changed only when a slot is taken
  // st_pos:  one-hot entry offset of the next slot while aligned, zero while
  //          hunting
  // st_elig: offsets 1..7 of the previous slot at which a sync may start
  //          while hunting, zero while aligned
  // st_hunt: hunting for a sync
  logic [7:0]  st_pos;
  logic [7:1]  st_elig;
  logic        st_hunt;

  // per byte offset p of the head slot, from its bytes alone
  logic [7:0][7:0]  hdr;
  logic [7:0]       hdr_err;
  logic [7:0]       hdr_dec;
  logic [7:0][15:0] succ1;
  logic [7:0][15:0] succ2;
  logic [7:0][15:0] succ4;
  logic [7:0][15:0] succ8;
  logic [7:0][7:0]  chain1;
  logic [7:0][7:0]  chain2;
  logic [7:0][7:0]  chain4;
  logic [7:0][7:0]  chain8;
  logic [7:0][7:0]  tab_pend;
  logic [7:0][7:0]  tab_pos;
  logic [7:0][7:1]  tab_elig;
  logic [7:0]       tab_hunt;

  // sync compare over the previous slot and the head slot
  logic [127:0]     pair;
  logic [8:1]       sync_at;
  logic [7:1]       sync_prev;
  logic             sync_head;

  // the chain of this slot and the next state
  logic [7:0]  sel;
  logic        restart;
  logic [7:0]  sel_pend;
  logic [7:0]  sel_pos;
  logic [7:1]  sel_elig;
  logic        sel_hunt;
  logic [7:0]  pos_next;
  logic [7:1]  elig_next;
  logic        hunt_next;

  assign head_take = head_valid && l2_free;

  // Successor of each offset as a one-hot over stream offsets 0..15 of the
  // head slot and the next one; 8..15 are exits into the next slot. A decode
  // error ends its chain (its successor is marked 8 and is not used).
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      hdr[p] = head_data[8*p +: 8];
      hdr_err[p] = header_is_error(hdr[p]);
      hdr_dec[p] = header_is_decoded(hdr[p]);
      succ1[p] = '0;
      if (hdr_err[p]) begin
        succ1[p][8] = 1'b1;
      end else begin
        succ1[p][p + int'(header_length(hdr[p]))] = 1'b1;
      end
      chain1[p] = 8'(1) << p;
    end
  end

  // Pointer doubling: succ(2k)(p) = succ(k)(succ(k)(p)), and chain(2k)(p)
  // adds chain(k) of that successor. Exits stay where they are.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      succ2[p] = {succ1[p][15:8], 8'd0};
      chain2[p] = chain1[p];
      for (int q = p + 1; q < 8; q++) begin
        succ2[p] = succ2[p] | (succ1[q] & {16{succ1[p][q]}});
        chain2[p] = chain2[p] | (chain1[q] & {8{succ1[p][q]}});
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      succ4[p] = {succ2[p][15:8], 8'd0};
      chain4[p] = chain2[p];
      for (int q = p + 1; q < 8; q++) begin
        succ4[p] = succ4[p] | (succ2[q] & {16{succ2[p][q]}});
        chain4[p] = chain4[p] | (chain2[q] & {8{succ2[p][q]}});
      end
    end
  end

  always_comb begin
    for (int p = 0; p < 8; p++) begin
      succ8[p] = {succ4[p][15:8], 8'd0};
      chain8[p] = chain4[p];
      for (int q = p + 1; q < 8; q++) begin
        succ8[p] = succ8[p] | (succ4[q] & {16{succ4[p][q]}});
        chain8[p] = chain8[p] | (chain4[q] & {8{succ4[p][q]}});
      end
    end
  end

  // What each entry offset gives: the packets for the parser, the next
  // entry offset, or, after a decode error, the hunt from the byte after it.
  always_comb begin
    for (int p = 0; p < 8; p++) begin
      logic [7:0] err_at;
      err_at = chain8[p] & hdr_err;
      tab_pend[p] = chain8[p] & hdr_dec;
      tab_hunt[p] = err_at != 8'd0;
      tab_pos[p] = tab_hunt[p] ? 8'd0 : succ8[p][15:8];
      for (int k = 1; k < 8; k++) begin
        tab_elig[p][k] = (err_at & ((8'(1) << k) - 8'd1)) != 8'd0;
      end
    end
  end

  // Sync at offset k of the previous slot (1..7) or at offset 0 of the head
  // slot (k = 8). Two matches are never closer than eight bytes, so at most
  // one of them is set.
  assign pair = {head_data, l2_data};

  always_comb begin
    for (int k = 1; k <= 8; k++) begin
      sync_at[k] = pair[8*k +: 64] == SYNC_PATTERN;
    end
  end

  assign sync_prev = sync_at[7:1] & st_elig;
  assign sync_head = sync_at[8] && st_hunt;

  // The chain of this slot starts at the registered entry offset, or after a
  // sync that ends in this slot.
  assign sel = st_pos | {sync_prev, 1'b0};
  assign restart = st_hunt && (sync_prev == 7'd0) && !sync_head;

  always_comb begin
    sel_pend = '0;
    sel_pos = '0;
    sel_elig = '0;
    sel_hunt = 1'b0;
    for (int p = 0; p < 8; p++) begin
      sel_pend = sel_pend | (tab_pend[p] & {8{sel[p]}});
      sel_pos = sel_pos | (tab_pos[p] & {8{sel[p]}});
      sel_elig = sel_elig | (tab_elig[p] & {7{sel[p]}});
      sel_hunt = sel_hunt | (tab_hunt[p] & sel[p]);
    end
  end

  // A sync that fills the head slot aligns at offset 0 of the next slot.
  // Without a sync, every offset of this slot may start one.
  assign pos_next = sel_pos | {7'd0, sync_head};
  assign elig_next = sel_elig | {7{restart}};
  assign hunt_next = sel_hunt || restart;

  always_ff @(posedge clk) begin
    if (rst) begin
      st_pos <= 8'd0;
      st_elig <= 7'd0;
      st_hunt <= 1'b1;
      l2_pend <= 8'd0;
    end else begin
      if (head_take) begin
        st_pos <= pos_next;
        st_elig <= elig_next;
        st_hunt <= hunt_next;
        l2_pend <= sel_pend;
      end else begin
        l2_pend <= l2_pend & ~l2_sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_take) begin
      l2_data <= head_data;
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

  a_align_state: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    (st_hunt ? (st_pos == 8'd0) : ($onehot(st_pos) && (st_elig == 7'd0))))
    else $error("aligner state inconsistent");

  a_align_one_sync: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $onehot0({sync_prev, sync_head}))
    else $error("two sync matches in one slot pair");

  a_align_one_chain: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    $onehot0(sel))
    else $error("more than one chain selected");

  a_align_sent: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    (l2_sent & ~l2_pend) == 8'd0)
    else $error("parser sent a packet that was not pending");

  a_align_take_free: assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    head_take |-> ((l2_pend & ~l2_sent) == 8'd0))
    else $error("slot taken while the L2 slot still holds packets");
`endif

endmodule
