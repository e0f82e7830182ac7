`timescale 1ns/1ps

module tdu_merge_cfg_tb;

  localparam logic [9:0] ADDR_RECORDS = 10'h030;
  localparam logic [9:0] ADDR_RELEASES = 10'h040;
  localparam logic [9:0] ADDR_FLUSHES = 10'h044;
  localparam logic [9:0] ADDR_MERGE_CLEAR = 10'h04C;
  localparam int RUN_CYCLES = 20000;

  logic core_clk;
  logic core_late;
  logic rst_n;
  real  core_period;
  real  core_quarter;
  int   cycle;
  int   failures;

  logic [3:0]         credit;
  logic [3:0]         flush;
  logic               m_axis_tvalid;
  logic [255:0]       m_axis_tdata;
  logic [31:0]        m_axis_tkeep;
  logic               m_axis_tlast;
  logic               cfg_req;
  logic               cfg_we;
  logic [9:0]         cfg_addr;
  logic [31:0]        cfg_wdata;
  logic               cfg_ack;
  logic [31:0]        cfg_rdata;
  logic [3:0]         evt_error;
  logic [3:0]         evt_spec;
  logic               evt_release;
  logic               evt_flush;
  logic [1:0]         scan_out;

  tdu_merge dut (
    .core_clk     (core_clk),
    .rst_n        (rst_n),
    .rec0_valid   (2'b00),
    .rec0_data    ('0),
    .rec0_credit  (credit[0]),
    .rec0_hold    (1'b0),
    .rec0_flush   (flush[0]),
    .rec1_valid   (2'b00),
    .rec1_data    ('0),
    .rec1_credit  (credit[1]),
    .rec1_hold    (1'b0),
    .rec1_flush   (flush[1]),
    .rec2_valid   (2'b00),
    .rec2_data    ('0),
    .rec2_credit  (credit[2]),
    .rec2_hold    (1'b0),
    .rec2_flush   (flush[2]),
    .rec3_valid   (2'b00),
    .rec3_data    ('0),
    .rec3_credit  (credit[3]),
    .rec3_hold    (1'b0),
    .rec3_flush   (flush[3]),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(1'b1),
    .m_axis_tdata (m_axis_tdata),
    .m_axis_tkeep (m_axis_tkeep),
    .m_axis_tlast (m_axis_tlast),
    .cfg_req      (cfg_req),
    .cfg_we       (cfg_we),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .evt_error    (evt_error),
    .evt_spec     (evt_spec),
    .evt_release  (evt_release),
    .evt_flush    (evt_flush),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (2'b00),
    .scan_out     (scan_out)
  );

  tdu_tb_cfg_master master (
    .core_late(core_late),
    .rst_n    (rst_n),
    .cfg_req  (cfg_req),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack),
    .cfg_rdata(cfg_rdata)
  );

  tdu_tb_cfg_port port (
    .core_clk (core_clk),
    .rst_n    (rst_n),
    .cfg_req  (cfg_req),
    .cfg_we   (cfg_we),
    .cfg_addr (cfg_addr),
    .cfg_wdata(cfg_wdata),
    .cfg_ack  (cfg_ack)
  );

  initial begin
    core_clk = 1'b0;
    core_late = 1'b0;
    rst_n = 1'b0;
    cycle = 0;
    failures = 0;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("[core %0d] bench: %s", cycle, text);
  endtask

  // core_late rises a quarter period before each core edge, where the bench
  // samples, and falls a quarter period after it, where the bench drives
  task automatic run_core_clock();
    #(0.37);
    forever begin
      core_clk = 1'b1;
      #(core_quarter) core_late = 1'b0;
      #(core_quarter) core_clk = 1'b0;
      #(core_quarter) core_late = 1'b1;
      #(core_quarter);
    end
  endtask

  always @(posedge core_late) begin
    cycle++;
    if (cycle > RUN_CYCLES) begin
      $display("[core %0d] bench: watchdog, run longer than %0d cycles", cycle, RUN_CYCLES);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // idle merge
  always @(posedge core_late)
    if (cycle > 12 && (m_axis_tvalid !== 1'b0 || evt_release !== 1'b0 || evt_flush !== 1'b0))
      fail($sformatf("idle merge gave m_axis_tvalid %b evt_release %b evt_flush %b", m_axis_tvalid, evt_release, evt_flush));

  task automatic check_counters(input string what);
    for (int k = 0; k < 4; k++)
      master.check(ADDR_RECORDS + 10'(4 * k), 32'h0, $sformatf("%s, RECORDS %0d", what, k));
    master.check(ADDR_RELEASES, 32'h0, $sformatf("%s, RELEASES", what));
    master.check(ADDR_FLUSHES, 32'h0, $sformatf("%s, FLUSHES", what));
    master.check(ADDR_MERGE_CLEAR, 32'h0, $sformatf("%s, MERGE_CLEAR", what));
  endtask

  // a read, with a reset of the given length from offset cycles after its request rises
  task automatic read_cut(input int offset, input int length);
    logic [31:0] data;
    bit answered;
    fork
      master.access(1'b0, ADDR_RELEASES, '0, data, answered);
      begin
        @(negedge core_late);
        repeat (offset) @(negedge core_late);
        rst_n = 1'b0;
        repeat (length) @(negedge core_late);
        rst_n = 1'b1;
      end
    join
    if (answered && data !== 32'h0)
      fail($sformatf("RELEASES read answered before a reset gave %08h, expected 0", data));
  endtask

  // a reset of the given length, with a read raised in its first cycle after
  task automatic read_after_reset(input int length);
    @(negedge core_late);
    rst_n = 1'b0;
    fork
      begin
        repeat (length) @(negedge core_late);
        rst_n = 1'b1;
      end
      begin
        repeat (length - 1) @(negedge core_late);
        master.check(ADDR_FLUSHES, 32'h0, $sformatf("first cycle after a %0d-cycle reset", length));
      end
    join
  endtask

  initial begin : main
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    core_quarter = $floor(core_period * 250.0 + 0.5) / 1000.0;
    fork
      run_core_clock();
    join_none

    repeat (8) @(posedge core_late);
    @(negedge core_late);
    rst_n = 1'b1;
    repeat (4) @(posedge core_late);

    // reads and clears of an idle merge
    check_counters("after reset");
    master.write(ADDR_MERGE_CLEAR, 32'h0000_0001);
    check_counters("after MERGE_CLEAR");
    master.write(ADDR_MERGE_CLEAR, 32'h0000_0000);
    check_counters("after a write of 0 to MERGE_CLEAR");

    // resets that meet a read, from its first cycle on
    for (int length = 1; length <= 2; length++)
      for (int offset = 0; offset <= 3; offset++) begin
        read_cut(offset, length);
        repeat (6) @(posedge core_late);
        check_counters($sformatf("after a %0d-cycle reset %0d cycles into a read", length, offset));
      end

    for (int length = 1; length <= 3; length++)
      read_after_reset(length);

    repeat (8) @(posedge core_late);
    failures += master.failures;
    $display("test config: %0d accesses, %0d cut by a reset", master.accesses, master.cut);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check failures", failures);
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
