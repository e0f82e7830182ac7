`timescale 1ns/1ps

module tdu_lane_cfg_tb;

  localparam int ENTRIES = 16;
  localparam int RUN_CYCLES = 20000;

  logic core_clk;
  logic core_late;
  logic rst_n;
  real  core_period;
  real  core_quarter;
  int   cycle;
  int   failures;

  logic         slot_valid;
  logic [63:0]  slot_data;
  logic         slot_credit;
  logic [1:0]   rec_valid;
  logic [127:0] rec_data;
  logic         rec_credit;
  logic         rec_hold;
  logic         rec_flush;
  logic         cfg_req;
  logic         cfg_we;
  logic [9:0]   cfg_addr;
  logic [31:0]  cfg_wdata;
  logic         cfg_ack;
  logic [31:0]  cfg_rdata;
  logic [1:0]   scan_out;

  tdu_lane dut (
    .core_clk   (core_clk),
    .rst_n      (rst_n),
    .slot_valid (slot_valid),
    .slot_data  (slot_data),
    .slot_credit(slot_credit),
    .rec_valid  (rec_valid),
    .rec_data   (rec_data),
    .rec_credit (rec_credit),
    .rec_hold   (rec_hold),
    .rec_flush  (rec_flush),
    .cfg_req    (cfg_req),
    .cfg_we     (cfg_we),
    .cfg_addr   (cfg_addr),
    .cfg_wdata  (cfg_wdata),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (2'b00),
    .scan_out   (scan_out)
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
    slot_valid = 1'b0;
    slot_data = '0;
    rec_credit = 1'b0;
    rec_flush = 1'b0;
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

  // idle lane
  always @(posedge core_late)
    if (cycle > 12 && (rec_valid !== 2'b00 || slot_credit !== 1'b0))
      fail($sformatf("idle lane gave rec_valid %b slot_credit %b", rec_valid, slot_credit));

  function automatic logic [31:0] low_word(input int entry);
    return 32'h5A00_0000 | 32'(entry * 32'h0001_0203);
  endfunction

  function automatic logic [31:0] high_word(input int entry);
    return 32'hC300_0000 ^ 32'(entry * 32'h0304_0506);
  endfunction

  function automatic logic [9:0] entry_addr(input int entry, input bit high);
    return 10'(8 * entry + (high ? 4 : 0));
  endfunction

  task automatic check_entry(input int entry, input string what);
    master.check(entry_addr(entry, 1'b0), low_word(entry), $sformatf("%s, entry %0d low word", what, entry));
    master.check(entry_addr(entry, 1'b1), high_word(entry), $sformatf("%s, entry %0d high word", what, entry));
  endtask

  // a read, with a reset of the given length from offset cycles after its request rises
  task automatic read_cut(input int offset, input int length, input int entry);
    logic [31:0] data;
    bit answered;
    fork
      master.access(1'b0, entry_addr(entry, 1'b0), '0, data, answered);
      begin
        @(negedge core_late);
        repeat (offset) @(negedge core_late);
        rst_n = 1'b0;
        repeat (length) @(negedge core_late);
        rst_n = 1'b1;
      end
    join
    if (answered && data !== low_word(entry))
      fail($sformatf("read of entry %0d answered before a reset gave %08h, expected %08h", entry, data, low_word(entry)));
  endtask

  // a reset of the given length, with a read raised in its first cycle after
  task automatic read_after_reset(input int length, input int entry);
    @(negedge core_late);
    rst_n = 1'b0;
    fork
      begin
        repeat (length) @(negedge core_late);
        rst_n = 1'b1;
      end
      begin
        repeat (length - 1) @(negedge core_late);
        master.check(entry_addr(entry, 1'b1), high_word(entry), $sformatf("first cycle after a %0d-cycle reset", length));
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

    // fill and read back
    for (int i = 0; i < ENTRIES; i++) begin
      master.write(entry_addr(i, 1'b0), low_word(i));
      master.write(entry_addr(i, 1'b1), high_word(i));
    end
    master.write(entry_addr(127, 1'b0), low_word(127));
    master.write(entry_addr(127, 1'b1), high_word(127));
    for (int i = 0; i < ENTRIES; i++)
      check_entry(i, "after the writes");
    check_entry(127, "after the writes");

    // the held low word is written only with the high word
    master.write(entry_addr(3, 1'b0), 32'hFFFF_0000);
    check_entry(3, "low word written alone");
    master.write(entry_addr(4, 1'b1), high_word(4));
    master.check(entry_addr(4, 1'b0), 32'hFFFF_0000, "high word write takes the held low word");
    master.write(entry_addr(4, 1'b0), low_word(4));
    master.write(entry_addr(4, 1'b1), high_word(4));

    // resets that meet a read, from its first cycle on
    for (int length = 1; length <= 2; length++)
      for (int offset = 0; offset <= 4; offset++) begin
        read_cut(offset, length, offset + 5);
        repeat (6) @(posedge core_late);
        check_entry(offset + 5, $sformatf("after a %0d-cycle reset %0d cycles into a read", length, offset));
      end

    for (int length = 1; length <= 3; length++)
      read_after_reset(length, length);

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
