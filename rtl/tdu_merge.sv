module tdu_merge
  import tdu_pkg::*;
(
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic [1:0]   rec0_valid,
  input  logic [127:0] rec0_data,
  output logic         rec0_credit,
  input  logic         rec0_hold,
  output logic         rec0_flush,

  input  logic [1:0]   rec1_valid,
  input  logic [127:0] rec1_data,
  output logic         rec1_credit,
  input  logic         rec1_hold,
  output logic         rec1_flush,

  input  logic [1:0]   rec2_valid,
  input  logic [127:0] rec2_data,
  output logic         rec2_credit,
  input  logic         rec2_hold,
  output logic         rec2_flush,

  input  logic [1:0]   rec3_valid,
  input  logic [127:0] rec3_data,
  output logic         rec3_credit,
  input  logic         rec3_hold,
  output logic         rec3_flush,

  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [255:0] m_axis_tdata,
  output logic [31:0]  m_axis_tkeep,
  output logic         m_axis_tlast,

  input  logic         cfg_req,
  input  logic         cfg_we,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic [3:0]   evt_error,
  output logic [3:0]   evt_spec,
  output logic         evt_release,
  output logic         evt_flush,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [1:0]   scan_in,
  output logic [1:0]   scan_out
);

  logic rst;

  always_ff @(posedge core_clk) begin
    rst <= ~rst_n;
  end

  // chains are stitched after placement
  logic unused_test;

  assign scan_out = '0;
  assign unused_test = ^{test_mode, scan_in, cfg_wdata[31:1]};

  // lane ports as arrays
  logic [NUM_LANES-1:0][1:0]   rec_valid;
  logic [NUM_LANES-1:0][127:0] rec_data;
  logic [NUM_LANES-1:0]        rec_hold;
  logic [NUM_LANES-1:0]        rec_credit;
  logic [NUM_LANES-1:0]        rec_flush;

  assign rec_valid = {rec3_valid, rec2_valid, rec1_valid, rec0_valid};
  assign rec_data = {rec3_data, rec2_data, rec1_data, rec0_data};
  assign rec_hold = {rec3_hold, rec2_hold, rec1_hold, rec0_hold};
  assign {rec3_credit, rec2_credit, rec1_credit, rec0_credit} = rec_credit;
  assign {rec3_flush, rec2_flush, rec1_flush, rec0_flush} = rec_flush;

  // lane FIFOs
  logic [NUM_LANES-1:0][1:0]       take;
  logic [NUM_LANES-1:0][1:0]       head_valid;
  logic [NUM_LANES-1:0][1:0]       head_stamp;
  logic [NUM_LANES-1:0][1:0][61:0] head_data;
  logic [NUM_LANES-1:0]            nonempty;
  logic [NUM_LANES-1:0]            hold;
  logic [NUM_LANES-1:0]            stamp_held;
  logic [NUM_LANES-1:0]            stamp_arriving;
  logic [NUM_LANES-1:0][55:0]      bound_time;
  logic [NUM_LANES-1:0][55:0]      lane_time;
  logic [NUM_LANES-1:0]            stamp_taken;
  logic [NUM_LANES-1:0]            bound_drop;

  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane
    tdu_merge_fifo u_fifo (
      .clk           (core_clk),
      .rst           (rst),
      .scan_en       (scan_en),
      .rec_valid     (rec_valid[k]),
      .rec_data      (rec_data[k]),
      .rec_hold      (rec_hold[k]),
      .rec_credit    (rec_credit[k]),
      .take          (take[k]),
      .head_valid    (head_valid[k]),
      .head_stamp    (head_stamp[k]),
      .head_data     (head_data[k]),
      .nonempty      (nonempty[k]),
      .hold          (hold[k]),
      .stamp_held    (stamp_held[k]),
      .stamp_arriving(stamp_arriving[k]),
      .bound_time    (bound_time[k]),
      .lane_time     (lane_time[k]),
      .stamp_taken   (stamp_taken[k]),
      .bound_drop    (bound_drop[k])
    );
  end

  // order selection
  logic         beat_ready;
  logic         beat_valid;
  logic [3:0]   beat_slots;
  logic [255:0] beat_data;
  logic         flush_event;
  logic         release_event;

  tdu_merge_order u_order (
    .clk           (core_clk),
    .rst           (rst),
    .head_valid    (head_valid),
    .head_stamp    (head_stamp),
    .head_data     (head_data),
    .nonempty      (nonempty),
    .hold          (hold),
    .stamp_held    (stamp_held),
    .stamp_arriving(stamp_arriving),
    .bound_time    (bound_time),
    .lane_time     (lane_time),
    .stamp_taken   (stamp_taken),
    .bound_drop    (bound_drop),
    .take          (take),
    .beat_ready    (beat_ready),
    .beat_valid    (beat_valid),
    .beat_slots    (beat_slots),
    .beat_data     (beat_data),
    .flush         (rec_flush),
    .flush_event   (flush_event),
    .release_event (release_event)
  );

  assign evt_flush = flush_event;
  assign evt_release = release_event;

  // capture output
  logic [NUM_LANES-1:0][2:0] sent;

  tdu_merge_output u_output (
    .clk          (core_clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .beat_valid   (beat_valid),
    .beat_slots   (beat_slots),
    .beat_data    (beat_data),
    .beat_ready   (beat_ready),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .sent         (sent),
    .sent_error   (evt_error),
    .sent_spec    (evt_spec)
  );

  // counters
  tdu_merge_regs u_regs (
    .clk          (core_clk),
    .rst          (rst),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_clear    (cfg_wdata[0]),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .sent         (sent),
    .release_event(release_event),
    .flush_event  (flush_event)
  );

endmodule
