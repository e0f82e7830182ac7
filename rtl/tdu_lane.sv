module tdu_lane
  import tdu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         slot_valid,
  input  logic [63:0]  slot_data,
  output logic         slot_credit,

  output logic [1:0]   rec_valid,
  output logic [127:0] rec_data,
  input  logic         rec_credit,
  output logic         rec_hold,
  input  logic         rec_flush,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  // The register keeps rst_n and the inverse is taken after it, so that a
  // register that starts at zero holds the lane in reset.
  logic reset_held;
  logic rst;

  always_ff @(posedge core_clk) begin
    reset_held <= rst_n;
  end

  assign rst = !reset_held;

  // chains are stitched after placement
  logic unused_test;

  assign unused_test = ^{test_mode, scan_in};
  assign scan_out = '0;

  // L1 to L3
  logic [1:0]        pkt_valid;
  packet_type_t [1:0] pkt_type;
  logic [1:0][63:0]  pkt_bytes;
  logic              pkt_ready;

  tdu_lane_front u_front (
    .clk        (core_clk),
    .rst        (rst),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_credit(slot_credit),
    .pkt_valid  (pkt_valid),
    .pkt_type   (pkt_type),
    .pkt_bytes  (pkt_bytes),
    .pkt_ready  (pkt_ready)
  );

  // L4 decode
  logic                         config_busy;
  logic                         lookup;
  logic [6:0]                   lookup_vector;
  logic [47:0]                  vector_target;
  logic                         op_ready;
  logic [1:0]                   op_valid;
  logic [1:0][10:1]             op_kind;
  logic [1:0][CONTEXT_BITS-1:0] op_context;
  logic [1:0][55:0]             op_data;
  logic [1:0][5:0]              op_mask;
  logic [1:0]                   op_flag;
  logic                         op_event;
  logic                         op_event_cancel;
  logic                         op_event_after;
  logic                         stack_push;
  logic                         stack_pop;
  logic                         stack_slot;
  logic [CONTEXT_BITS-1:0]      stack_context;
  logic [NUM_CONTEXTS-1:0]      stack_onehot;
  logic                         stack_omitted;
  logic                         stack_pop_next;
  logic                         stack_restore_next;
  logic [CONTEXT_BITS-1:0]      stack_context_next;
  logic [NUM_CONTEXTS-1:0]      stack_onehot_next;
  logic                         stack_omitted_next;

  tdu_lane_decode u_decode (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .pkt_valid         (pkt_valid),
    .pkt_type          (pkt_type),
    .pkt_bytes         (pkt_bytes),
    .pkt_ready         (pkt_ready),
    .config_busy       (config_busy),
    .lookup            (lookup),
    .lookup_vector     (lookup_vector),
    .op_ready          (op_ready),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_context        (op_context),
    .op_data           (op_data),
    .op_mask           (op_mask),
    .op_flag           (op_flag),
    .op_event          (op_event),
    .op_event_cancel   (op_event_cancel),
    .op_event_after    (op_event_after),
    .stack_push        (stack_push),
    .stack_pop         (stack_pop),
    .stack_slot        (stack_slot),
    .stack_context     (stack_context),
    .stack_onehot      (stack_onehot),
    .stack_omitted     (stack_omitted),
    .stack_pop_next    (stack_pop_next),
    .stack_restore_next(stack_restore_next),
    .stack_context_next(stack_context_next),
    .stack_onehot_next (stack_onehot_next),
    .stack_omitted_next(stack_omitted_next)
  );

  tdu_vector_table u_vector_table (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .config_busy  (config_busy),
    .lookup       (lookup),
    .lookup_vector(lookup_vector),
    .vector_target(vector_target)
  );

  // L5 record formation
  logic             entry_ready;
  logic [1:0]       entry_valid;
  logic [1:0][1:0]  entry_kind;
  logic [1:0][63:0] entry_record;
  logic             entry_event;
  logic             entry_event_cancel;
  logic             entry_event_after;
  logic             record_advance;

  tdu_lane_record u_record (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .op_valid          (op_valid),
    .op_kind           (op_kind),
    .op_context        (op_context),
    .op_data           (op_data),
    .op_mask           (op_mask),
    .op_flag           (op_flag),
    .op_event          (op_event),
    .op_event_cancel   (op_event_cancel),
    .op_event_after    (op_event_after),
    .op_ready          (op_ready),
    .stack_push        (stack_push),
    .stack_pop         (stack_pop),
    .stack_slot        (stack_slot),
    .stack_context     (stack_context),
    .stack_onehot      (stack_onehot),
    .stack_omitted     (stack_omitted),
    .stack_pop_next    (stack_pop_next),
    .stack_restore_next(stack_restore_next),
    .stack_context_next(stack_context_next),
    .stack_onehot_next (stack_onehot_next),
    .stack_omitted_next(stack_omitted_next),
    .vector_target     (vector_target),
    .entry_ready       (entry_ready),
    .entry_valid       (entry_valid),
    .entry_kind        (entry_kind),
    .entry_record      (entry_record),
    .entry_event       (entry_event),
    .entry_event_cancel(entry_event_cancel),
    .entry_event_after (entry_event_after),
    .advance           (record_advance)
  );

  // L6 window and record bus
  logic [8:0]       committed;
  logic [1:0]       read_count;
  logic [1:0][63:0] read_record;
  logic [1:0]       read_returned;
  logic [1:0]       sent_timestamps;

  tdu_spec_window u_window (
    .clk               (core_clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .entry_valid       (entry_valid),
    .entry_kind        (entry_kind),
    .entry_record      (entry_record),
    .entry_event       (entry_event),
    .entry_event_cancel(entry_event_cancel),
    .entry_event_after (entry_event_after),
    .entry_ready       (entry_ready),
    .rec_flush         (rec_flush),
    .rec_hold          (rec_hold),
    .committed         (committed),
    .read_count        (read_count),
    .read_record       (read_record),
    .read_returned     (read_returned),
    .sent_timestamps   (sent_timestamps)
  );

  tdu_lane_output u_output (
    .clk            (core_clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .committed      (committed),
    .read_count     (read_count),
    .read_record    (read_record),
    .read_returned  (read_returned),
    .sent_timestamps(sent_timestamps),
    .rec_valid      (rec_valid),
    .rec_data       (rec_data),
    .rec_credit     (rec_credit)
  );

  // A return offered by the parser reaches the window three edges later
  // unless decode, record formation or the window holds it back.
  function automatic logic has_return(input logic [1:0] valid, input logic [1:0][10:1] kind);
    return (valid[0] && kind[0][PKT_RETURN]) || (valid[1] && kind[1][PKT_RETURN]);
  endfunction

  function automatic logic writes_return(input logic [1:0] valid, input logic [1:0][1:0] kind,
                                         input logic [1:0][63:0] record);
    return (valid[0] && kind[0] == 2'd0 && record[0][63:60] == KIND_RETURN)
           || (valid[1] && kind[1] == 2'd0 && record[1][63:60] == KIND_RETURN);
  endfunction

`ifndef SYNTHESIS
  // Checks start once reset has been asserted at two edges in a row, because
  // a single edge of it can come from a register's random start value.
  bit reset_last = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_last <= rst === 1'b1;
    if (reset_last && rst === 1'b1)
      reset_seen <= 1'b1;
  end

  assert property (@(posedge core_clk) disable iff (!reset_seen || rst !== 1'b0)
                   $past(op_ready, 2) && $past(has_return(op_valid, op_kind)) && $past(record_advance)
                   -> !entry_ready || writes_return(entry_valid, entry_kind, entry_record));
`endif

endmodule
