module tdu_top
  import tdu_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         hclk,
  input  logic         hresetn,

  input  logic         trc_valid,
  output logic         trc_ready,
  input  logic [255:0] trc_data,

  output logic         cap_tvalid,
  input  logic         cap_tready,
  output logic [255:0] cap_tdata,
  output logic [31:0]  cap_tkeep,
  output logic         cap_tlast,

  input  logic         hsel,
  input  logic [15:0]  haddr,
  input  logic [1:0]   htrans,
  input  logic         hwrite,
  input  logic [2:0]   hsize,
  input  logic [2:0]   hburst,
  input  logic [3:0]   hprot,
  input  logic [31:0]  hwdata,
  input  logic         hready,
  output logic         hreadyout,
  output logic [31:0]  hrdata,
  output logic         hresp,
  output logic         irq,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [8:0]   scan_in,
  output logic [8:0]   scan_out
);

  localparam int CREDIT_BITS = $clog2(SLOT_CREDITS + 1);
  localparam int TARGETS = NUM_LANES + 1;

  logic                                  core_reset_n;
  logic                                  ahb_reset_n;
  logic                                  core_reset_hclk_n;

  logic [NUM_LANES-1:0]                  slot_valid;
  logic [NUM_LANES-1:0][63:0]            slot_data;
  logic [NUM_LANES-1:0]                  slot_credit;
  logic [NUM_LANES-1:0]                  lane_enable;
  logic [NUM_LANES-1:0][1:0]             slot_map;
  logic                                  ctrl_write;
  logic [NUM_LANES-1:0]                  ctrl_enable_wdata;
  logic [NUM_LANES-1:0][1:0]             ctrl_map_wdata;
  logic [NUM_LANES-1:0]                  beat_sent;
  logic                                  stall;
  logic [NUM_LANES-1:0][CREDIT_BITS-1:0] credit_count;

  logic [NUM_LANES-1:0][1:0]             rec_valid;
  logic [NUM_LANES-1:0][127:0]           rec_data;
  logic [NUM_LANES-1:0]                  rec_credit;
  logic [NUM_LANES-1:0]                  rec_hold;
  logic [NUM_LANES-1:0]                  rec_flush;

  logic                                  m_axis_tvalid;
  logic                                  m_axis_tready;
  logic [255:0]                          m_axis_tdata;
  logic [31:0]                           m_axis_tkeep;
  logic                                  m_axis_tlast;
  logic [NUM_LANES-1:0]                  evt_error;
  logic [NUM_LANES-1:0]                  evt_spec;
  logic                                  evt_release;
  logic                                  evt_flush;

  logic                                  xfer_req;
  logic                                  xfer_write;
  logic [12:2]                           xfer_addr;
  logic [31:0]                           xfer_wdata;
  logic                                  xfer_ack;
  logic                                  xfer_error;
  logic [31:0]                           xfer_rdata;
  logic                                  core_ready;
  logic                                  irq_pending;

  logic                                  cfg_start;
  logic [TARGETS-1:0]                    cfg_target;
  logic                                  cfg_write;
  logic [9:0]                            cfg_access_addr;
  logic [31:0]                           cfg_access_wdata;
  logic                                  cfg_done;
  logic [31:0]                           cfg_answer;
  logic [TARGETS-1:0]                    cfg_req;
  logic                                  cfg_we;
  logic [9:0]                            cfg_addr;
  logic [31:0]                           cfg_wdata;
  logic [TARGETS-1:0]                    cfg_ack;
  logic [TARGETS-1:0][31:0]              cfg_rdata;

  logic [NUM_LANES-1:0][1:0]             lane_scan_out;
  logic [1:0]                            merge_scan_out;
  logic                                  unused_inputs;

  // resets
  tdu_reset_sync u_core_reset_sync (
    .clk(core_clk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_n)
  );

  tdu_reset_sync u_ahb_reset_sync (
    .clk(hclk),
    .reset_in_n(hresetn),
    .test_mode(test_mode),
    .reset_out_n(ahb_reset_n)
  );

  // the AHB side sees every core reset, however short, from the pin itself
  tdu_reset_sync u_core_reset_hclk_sync (
    .clk(hclk),
    .reset_in_n(core_rst_n),
    .test_mode(test_mode),
    .reset_out_n(core_reset_hclk_n)
  );

  // trace input
  tdu_trace_in u_trace_in (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .trc_valid(trc_valid),
    .trc_ready(trc_ready),
    .trc_data(trc_data),
    .ctrl_write(ctrl_write),
    .ctrl_enable_wdata(ctrl_enable_wdata),
    .ctrl_map_wdata(ctrl_map_wdata),
    .lane_enable(lane_enable),
    .slot_map(slot_map),
    .slot_valid(slot_valid),
    .slot_data(slot_data),
    .slot_credit(slot_credit),
    .beat_sent(beat_sent),
    .stall(stall),
    .credit_count(credit_count)
  );

  // capture output
  tdu_capture_out u_capture_out (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .cap_tvalid(cap_tvalid),
    .cap_tready(cap_tready),
    .cap_tdata(cap_tdata),
    .cap_tkeep(cap_tkeep),
    .cap_tlast(cap_tlast)
  );

  // register access
  tdu_ahb_slave u_ahb_slave (
    .hclk(hclk),
    .rst_n(ahb_reset_n),
    .core_reset_n(core_reset_hclk_n),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hrdata(hrdata),
    .hresp(hresp),
    .irq(irq),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata),
    .core_ready(core_ready),
    .irq_pending(irq_pending)
  );

  tdu_core_regs u_core_regs (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .xfer_req(xfer_req),
    .xfer_write(xfer_write),
    .xfer_addr(xfer_addr),
    .xfer_wdata(xfer_wdata),
    .xfer_ack(xfer_ack),
    .xfer_error(xfer_error),
    .xfer_rdata(xfer_rdata),
    .core_ready(core_ready),
    .irq_pending(irq_pending),
    .ctrl_write(ctrl_write),
    .ctrl_enable_wdata(ctrl_enable_wdata),
    .ctrl_map_wdata(ctrl_map_wdata),
    .lane_enable(lane_enable),
    .slot_map(slot_map),
    .beat_sent(beat_sent),
    .stall(stall),
    .evt_error(evt_error),
    .evt_spec(evt_spec),
    .evt_release(evt_release),
    .evt_flush(evt_flush),
    .cfg_start(cfg_start),
    .cfg_target(cfg_target),
    .cfg_write(cfg_write),
    .cfg_addr(cfg_access_addr),
    .cfg_wdata(cfg_access_wdata),
    .cfg_done(cfg_done),
    .cfg_rdata(cfg_answer)
  );

  tdu_cfg_master #(
    .TARGETS(TARGETS)
  ) u_cfg_master (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .start(cfg_start),
    .target(cfg_target),
    .write(cfg_write),
    .addr(cfg_access_addr),
    .wdata(cfg_access_wdata),
    .done(cfg_done),
    .rdata(cfg_answer),
    .cfg_req(cfg_req),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  // lanes
  tdu_lane u_lane0 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .slot_valid(slot_valid[0]),
    .slot_data(slot_data[0]),
    .slot_credit(slot_credit[0]),
    .rec_valid(rec_valid[0]),
    .rec_data(rec_data[0]),
    .rec_credit(rec_credit[0]),
    .rec_hold(rec_hold[0]),
    .rec_flush(rec_flush[0]),
    .cfg_req(cfg_req[0]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[0]),
    .cfg_rdata(cfg_rdata[0]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[1:0]),
    .scan_out(lane_scan_out[0])
  );

  tdu_lane u_lane1 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .slot_valid(slot_valid[1]),
    .slot_data(slot_data[1]),
    .slot_credit(slot_credit[1]),
    .rec_valid(rec_valid[1]),
    .rec_data(rec_data[1]),
    .rec_credit(rec_credit[1]),
    .rec_hold(rec_hold[1]),
    .rec_flush(rec_flush[1]),
    .cfg_req(cfg_req[1]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[1]),
    .cfg_rdata(cfg_rdata[1]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[3:2]),
    .scan_out(lane_scan_out[1])
  );

  tdu_lane u_lane2 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .slot_valid(slot_valid[2]),
    .slot_data(slot_data[2]),
    .slot_credit(slot_credit[2]),
    .rec_valid(rec_valid[2]),
    .rec_data(rec_data[2]),
    .rec_credit(rec_credit[2]),
    .rec_hold(rec_hold[2]),
    .rec_flush(rec_flush[2]),
    .cfg_req(cfg_req[2]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[2]),
    .cfg_rdata(cfg_rdata[2]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[5:4]),
    .scan_out(lane_scan_out[2])
  );

  tdu_lane u_lane3 (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .slot_valid(slot_valid[3]),
    .slot_data(slot_data[3]),
    .slot_credit(slot_credit[3]),
    .rec_valid(rec_valid[3]),
    .rec_data(rec_data[3]),
    .rec_credit(rec_credit[3]),
    .rec_hold(rec_hold[3]),
    .rec_flush(rec_flush[3]),
    .cfg_req(cfg_req[3]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[3]),
    .cfg_rdata(cfg_rdata[3]),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in[7:6]),
    .scan_out(lane_scan_out[3])
  );

  // merge
  tdu_merge u_merge (
    .core_clk(core_clk),
    .rst_n(core_reset_n),
    .rec0_valid(rec_valid[0]),
    .rec0_data(rec_data[0]),
    .rec0_credit(rec_credit[0]),
    .rec0_hold(rec_hold[0]),
    .rec0_flush(rec_flush[0]),
    .rec1_valid(rec_valid[1]),
    .rec1_data(rec_data[1]),
    .rec1_credit(rec_credit[1]),
    .rec1_hold(rec_hold[1]),
    .rec1_flush(rec_flush[1]),
    .rec2_valid(rec_valid[2]),
    .rec2_data(rec_data[2]),
    .rec2_credit(rec_credit[2]),
    .rec2_hold(rec_hold[2]),
    .rec2_flush(rec_flush[2]),
    .rec3_valid(rec_valid[3]),
    .rec3_data(rec_data[3]),
    .rec3_credit(rec_credit[3]),
    .rec3_hold(rec_hold[3]),
    .rec3_flush(rec_flush[3]),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tkeep(m_axis_tkeep),
    .m_axis_tlast(m_axis_tlast),
    .cfg_req(cfg_req[NUM_LANES]),
    .cfg_we(cfg_we),
    .cfg_addr(cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack(cfg_ack[NUM_LANES]),
    .cfg_rdata(cfg_rdata[NUM_LANES]),
    .evt_error(evt_error),
    .evt_spec(evt_spec),
    .evt_release(evt_release),
    .evt_flush(evt_flush),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(lane_scan_out[0]),
    .scan_out(merge_scan_out)
  );

  // chains 0 and 1 run on through the merge, and chain 8 is stitched after placement
  assign scan_out[1:0] = merge_scan_out;
  assign scan_out[3:2] = lane_scan_out[1];
  assign scan_out[5:4] = lane_scan_out[2];
  assign scan_out[7:6] = lane_scan_out[3];
  assign scan_out[8] = 1'b0;

  // ignored inputs
  assign unused_inputs = ^{hburst, hprot, scan_in[8]};

`ifndef SYNTHESIS
  // Checks start once reset has been asserted at two edges in a row, because
  // a single edge of it can come from a register's random start value.
  bit reset_last = 1'b0;
  bit reset_seen = 1'b0;

  always @(posedge core_clk) begin
    reset_last <= core_reset_n === 1'b0;
    if (reset_last && core_reset_n === 1'b0)
      reset_seen <= 1'b1;
  end

  // trace timing and flow control
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_lane_checks
    a_beat_reaches_lane: assert property (@(posedge core_clk) disable iff (!reset_seen)
      $past(trc_valid && trc_ready && lane_enable[k], 3) === 1'b1 && $past(core_reset_n, 2) === 1'b1 && $past(core_reset_n, 1) === 1'b1
        -> slot_valid[k] && slot_data[k] == $past(trc_data[64 * slot_map[k] +: 64], 3));

    a_slot_from_beat: assert property (@(posedge core_clk) disable iff (!reset_seen)
      $past(core_reset_n, 3) === 1'b1 && $past(core_reset_n, 2) === 1'b1 && $past(core_reset_n, 1) === 1'b1 && slot_valid[k] === 1'b1
        -> $past(trc_valid && trc_ready && lane_enable[k], 3));

    // an underflow wraps above the limit and fails the same bound
    a_credit_range: assert property (@(posedge core_clk) disable iff (!reset_seen)
      $past(core_reset_n, 2) === 1'b1 && $past(core_reset_n, 1) === 1'b1 -> credit_count[k] <= CREDIT_BITS'(SLOT_CREDITS));
  end

  a_no_beat_in_reset: assert property (@(posedge core_clk) disable iff (!reset_seen)
    core_reset_n === 1'b0 -> !(trc_valid && trc_ready));

  a_no_capture_in_reset: assert property (@(posedge core_clk) disable iff (!reset_seen)
    core_reset_n === 1'b0 -> !(cap_tvalid && cap_tready));
`endif

endmodule
