`timescale 1ns/1ps

module tdu_tb;

  localparam logic [15:0] ADDR_ID = 16'h0000;
  localparam logic [15:0] ADDR_CTRL = 16'h0004;
  localparam logic [15:0] ADDR_IRQ_STATUS = 16'h0008;
  localparam logic [15:0] ADDR_IRQ_ENABLE = 16'h000C;
  localparam logic [15:0] ADDR_BEATS = 16'h0010;
  localparam logic [15:0] ADDR_STALLS = 16'h0020;
  localparam logic [15:0] ADDR_COUNT_CLEAR = 16'h0024;
  localparam logic [15:0] ADDR_STALL_LIMIT = 16'h0028;
  localparam logic [15:0] ADDR_RECORDS = 16'h0030;
  localparam logic [15:0] ADDR_RELEASES = 16'h0040;
  localparam logic [15:0] ADDR_FLUSHES = 16'h0044;
  localparam logic [15:0] ADDR_MERGE_CLEAR = 16'h004C;
  localparam logic [15:0] ADDR_VECTORS = 16'h1000;

  localparam logic [31:0] ID_VALUE = 32'h5444_5502;
  localparam logic [31:0] CTRL_RESET = 32'h0000_E40F;
  localparam logic [31:0] CTRL_MASK = 32'h0000_FF0F;
  localparam logic [31:0] IRQ_MASK = 32'h0000_07FF;
  localparam logic [31:0] STALL_LIMIT_MASK = 32'h0000_FFFF;
  localparam logic [31:0] STALL_BIT = 32'h0000_0400;

  localparam int MAX_WRITES = 4096;
  localparam int WATCHDOG_CYCLES = 4000;
  localparam int RUN_CYCLES_FIXED = 30000;
  localparam int RUN_CYCLES_PER_BEAT = 20;
  localparam int DRAIN_CYCLES = 300;
  localparam real HCLK_PERIOD = 5.0;

  // Each *_late signal rises a quarter period before its clock's rising edge,
  // where the bench samples, and falls a quarter period after it, where the
  // bench drives, so no check or stimulus sits on a clock edge.
  logic core_clk;
  logic core_late;
  logic hclk;
  logic hclk_late;
  logic core_rst_n;
  logic hresetn;

  logic         trc_valid;
  logic         trc_ready;
  logic [255:0] trc_data;
  logic         cap_tvalid;
  logic         cap_tready;
  logic [255:0] cap_tdata;
  logic [31:0]  cap_tkeep;
  logic         cap_tlast;
  logic         hsel;
  logic [15:0]  haddr;
  logic [1:0]   htrans;
  logic         hwrite;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hready;
  logic         hreadyout;
  logic [31:0]  hrdata;
  logic         hresp;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  logic [31:0] ctrl_shadow;

  tdu_top dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .hclk       (hclk),
    .hresetn    (hresetn),
    .trc_valid  (trc_valid),
    .trc_ready  (trc_ready),
    .trc_data   (trc_data),
    .cap_tvalid (cap_tvalid),
    .cap_tready (cap_tready),
    .cap_tdata  (cap_tdata),
    .cap_tkeep  (cap_tkeep),
    .cap_tlast  (cap_tlast),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  tdu_tb_trace trace (
    .core_late  (core_late),
    .core_rst_n (core_rst_n),
    .ctrl       (ctrl_shadow),
    .trc_valid  (trc_valid),
    .trc_data   (trc_data),
    .trc_ready  (trc_ready)
  );

  tdu_tb_capture capture (
    .core_late  (core_late),
    .core_rst_n (core_rst_n),
    .accepted   (trace.accepted),
    .cap_tvalid (cap_tvalid),
    .cap_tready (cap_tready),
    .cap_tdata  (cap_tdata),
    .cap_tkeep  (cap_tkeep),
    .cap_tlast  (cap_tlast)
  );

  tdu_tb_ahb ahb (
    .hclk       (hclk),
    .hclk_late  (hclk_late),
    .hresetn    (hresetn),
    .hsel       (hsel),
    .haddr      (haddr),
    .htrans     (htrans),
    .hwrite     (hwrite),
    .hsize      (hsize),
    .hburst     (hburst),
    .hprot      (hprot),
    .hwdata     (hwdata),
    .hready     (hready),
    .hreadyout  (hreadyout),
    .hrdata     (hrdata),
    .hresp      (hresp),
    .irq        (irq)
  );

  string test_name;
  string next_name;
  string case_dir;
  real core_period;
  real core_quarter;
  int failures;
  int cycle;
  int run_start_cycle;
  int extra_cycles;

  // case files
  logic [31:0] counts [7];
  logic [31:0] counts_next [7];
  logic [47:0] setup_writes [MAX_WRITES];
  logic [47:0] middle_writes [MAX_WRITES];
  logic [47:0] next_writes [MAX_WRITES];

  bit beats_exact;
  bit stalls_exact;

  initial begin
    core_clk = 1'b0;
    core_late = 1'b0;
    hclk = 1'b0;
    hclk_late = 1'b0;
    core_rst_n = 1'b0;
    hresetn = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    ctrl_shadow = CTRL_RESET;
    failures = 0;
    cycle = 0;
    run_start_cycle = 0;
    extra_cycles = 0;
    beats_exact = 1;
    stalls_exact = 1;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("[core %0d] bench: %s", cycle, text);
  endtask

  always @(posedge core_late)
    cycle++;

  // clocks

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

  task automatic run_hclk();
    #(1.913);
    forever begin
      hclk = 1'b1;
      #(HCLK_PERIOD / 4) hclk_late = 1'b0;
      #(HCLK_PERIOD / 4) hclk = 1'b0;
      #(HCLK_PERIOD / 4) hclk_late = 1'b1;
      #(HCLK_PERIOD / 4);
    end
  endtask

  // watchdog on beats, capture handshakes and bus transfers, and on the run's length
  task automatic watchdog();
    int last_progress;
    int last_cycle;
    last_progress = -1;
    last_cycle = 0;
    forever begin
      int progress;
      @(posedge core_late);
      progress = trace.accepted + trace.pads_accepted + capture.handshakes + ahb.transfers;
      if (cycle - run_start_cycle > RUN_CYCLES_FIXED + RUN_CYCLES_PER_BEAT * trace.beat_total + extra_cycles) begin
        $display("[core %0d] bench: watchdog, run longer than %0d cycles (%0d of %0d beats accepted)",
                 cycle, RUN_CYCLES_FIXED + RUN_CYCLES_PER_BEAT * trace.beat_total + extra_cycles, trace.accepted,
                 trace.beat_total);
        capture.report_missing();
        $display("BENCH FAIL");
        $finish;
      end
      if (progress != last_progress) begin
        last_progress = progress;
        last_cycle = cycle;
      end else if (cycle - last_cycle > WATCHDOG_CYCLES) begin
        $display("[core %0d] bench: watchdog, no beat, record or bus transfer for %0d cycles (%0d of %0d beats accepted)",
                 cycle, WATCHDOG_CYCLES, trace.accepted, trace.beat_total);
        capture.report_missing();
        $display("BENCH FAIL");
        $finish;
      end
    end
  endtask

  // case files

  task automatic read_counts(input string dir, output logic [31:0] values [7]);
    logic [31:0] loaded [7];
    int file;
    for (int i = 0; i < 7; i++)
      values[i] = '0;
    file = $fopen({dir, "/counts.hex"}, "r");
    if (file == 0) begin
      fail($sformatf("no case in %s", dir));
      return;
    end
    $fclose(file);
    for (int i = 0; i < 7; i++)
      loaded[i] = '0;
    $readmemh({dir, "/counts.hex"}, loaded, 0, 6);
    for (int i = 0; i < 7; i++) begin
      values[i] = loaded[i];
      if ($isunknown(loaded[i])) begin
        fail($sformatf("%s/counts.hex entry %0d unreadable", dir, i));
        values[i] = '0;
      end
    end
    if (values[0] == 0)
      fail($sformatf("%s holds no beats", dir));
    for (int i = 5; i < 7; i++)
      if (values[i] > MAX_WRITES) begin
        fail($sformatf("%s: %0d writes, the bench holds %0d", dir, values[i], MAX_WRITES));
        values[i] = MAX_WRITES;
      end
  endtask

  function automatic logic [31:0] ctrl_after(input logic [31:0] start, input logic [47:0] writes [MAX_WRITES],
                                             input int count);
    logic [31:0] value;
    value = start;
    for (int i = 0; i < count; i++)
      if (writes[i][47:32] == ADDR_CTRL)
        value = writes[i][31:0] & CTRL_MASK;
    return value;
  endfunction

  // a change of lane enables in traffic lands on a beat the bench can't know
  task automatic apply_writes(input logic [47:0] writes [MAX_WRITES], input int count, input bit in_traffic);
    for (int i = 0; i < count; i++) begin
      ahb.write(writes[i][47:32], writes[i][31:0]);
      if (writes[i][47:32] == ADDR_CTRL) begin
        if (in_traffic && writes[i][3:0] != ctrl_shadow[3:0])
          beats_exact = 0;
        ctrl_shadow = writes[i][31:0] & CTRL_MASK;
      end
    end
  endtask

  function automatic logic [31:0] swap_lanes_0_1(input logic [31:0] value);
    logic [31:0] swapped;
    swapped = value;
    swapped[9:8] = value[11:10];
    swapped[11:10] = value[9:8];
    return swapped;
  endfunction

  task automatic wait_core(input int edges);
    repeat (edges) @(posedge core_late);
  endtask

  task automatic wait_accepted(input int beats);
    while (trace.accepted < beats && !trace.finished())
      @(posedge core_late);
  endtask

  // all beats in, every record out, then a drain time for extra records
  task automatic wait_for_end();
    while (!trace.finished() || !capture.all_arrived())
      @(posedge core_late);
    wait_core(DRAIN_CYCLES);
  endtask

  // register checks

  task automatic check_reset_values();
    ahb.check(ADDR_ID, ID_VALUE, "ID");
    ahb.check(ADDR_CTRL, CTRL_RESET, "CTRL reset value");
    ahb.check(ADDR_STALL_LIMIT, 32'h0, "STALL_LIMIT reset value");
  endtask

  task automatic check_counters(input string what);
    if (beats_exact)
      for (int k = 0; k < 4; k++)
        ahb.check(ADDR_BEATS + 16'(4 * k), trace.lane_beats[k], $sformatf("%s: BEATS %0d", what, k));
    if (stalls_exact)
      ahb.check(ADDR_STALLS, trace.stalls, $sformatf("%s: STALLS", what));
    for (int k = 0; k < 4; k++)
      ahb.check(ADDR_RECORDS + 16'(4 * k), capture.records_seen[k], $sformatf("%s: RECORDS %0d", what, k));
  endtask

  // status bits 3:0 and 7:4 from the records seen, 8 and 9 from the counters, 10 clear
  task automatic check_status(output logic [31:0] status, output logic [31:0] releases);
    logic [31:0] flushes;
    logic [31:0] expected;
    logic [31:0] enable;
    int cycles;
    ahb.read(ADDR_RELEASES, releases);
    ahb.read(ADDR_FLUSHES, flushes);
    ahb.read(ADDR_IRQ_STATUS, status);
    ahb.read(ADDR_IRQ_ENABLE, enable);
    expected = '0;
    for (int k = 0; k < 4; k++) begin
      expected[k] = capture.error_seen[k];
      expected[4 + k] = capture.flagged_seen[k];
    end
    expected[8] = (releases != 0);
    expected[9] = (flushes != 0);
    if (status !== expected)
      fail($sformatf("IRQ_STATUS %08h, expected %08h from the records seen, %0d releases and %0d flushes",
                     status, expected, releases, flushes));
    ahb.wait_irq(|(status & enable), 6, cycles);
    if (cycles < 0)
      fail($sformatf("irq not %b with IRQ_STATUS %08h and IRQ_ENABLE %08h", |(status & enable), status, enable));
  endtask

  task automatic end_checks(input string what);
    logic [31:0] status;
    logic [31:0] releases;
    check_counters(what);
    check_status(status, releases);
  endtask

  // registers with no traffic, before the case's own setup
  task automatic check_registers_idle();
    logic [31:0] data;
    bit error;

    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS reset value");
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE reset value");
    for (int k = 0; k < 4; k++) begin
      ahb.check(ADDR_BEATS + 16'(4 * k), 32'h0, $sformatf("BEATS %0d reset value", k));
      ahb.check(ADDR_RECORDS + 16'(4 * k), 32'h0, $sformatf("RECORDS %0d reset value", k));
    end
    ahb.check(ADDR_STALLS, 32'h0, "STALLS reset value");
    ahb.check(ADDR_RELEASES, 32'h0, "RELEASES reset value");
    ahb.check(ADDR_FLUSHES, 32'h0, "FLUSHES reset value");
    ahb.check(ADDR_COUNT_CLEAR, 32'h0, "COUNT_CLEAR reads 0");
    ahb.check(ADDR_MERGE_CLEAR, 32'h0, "MERGE_CLEAR reads 0");

    // read and write
    ahb.write(ADDR_CTRL, 32'hFFFF_FFFF);
    ahb.check(ADDR_CTRL, CTRL_MASK, "CTRL unused bits");
    ahb.write(ADDR_CTRL, 32'h0000_1B05);
    ahb.check(ADDR_CTRL, 32'h0000_1B05, "CTRL written");
    ahb.write(ADDR_CTRL, CTRL_RESET);
    ahb.write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    ahb.check(ADDR_IRQ_ENABLE, IRQ_MASK, "IRQ_ENABLE unused bits");
    ahb.write(ADDR_IRQ_ENABLE, 32'h0000_0155);
    ahb.check(ADDR_IRQ_ENABLE, 32'h0000_0155, "IRQ_ENABLE written");
    ahb.write(ADDR_IRQ_ENABLE, 32'h0);
    if (irq !== 1'b0)
      fail("irq high with no status bit set");
    ahb.write(ADDR_STALL_LIMIT, 32'hFFFF_FFFF);
    ahb.check(ADDR_STALL_LIMIT, STALL_LIMIT_MASK, "STALL_LIMIT unused bits");
    ahb.write(ADDR_STALL_LIMIT, 32'hA5C3_1E87);
    ahb.check(ADDR_STALL_LIMIT, 32'h0000_1E87, "STALL_LIMIT written");
    ahb.write(ADDR_STALL_LIMIT, 32'h0);
    ahb.check(ADDR_STALL_LIMIT, 32'h0, "STALL_LIMIT written with 0");

    // read-only and write-one-to-clear
    ahb.write(ADDR_ID, 32'h0);
    ahb.check(ADDR_ID, ID_VALUE, "ID after a write");
    ahb.write(ADDR_BEATS, 32'h1234);
    ahb.check(ADDR_BEATS, 32'h0, "BEATS 0 after a write");
    ahb.write(ADDR_RECORDS + 16'h8, 32'h1234);
    ahb.check(ADDR_RECORDS + 16'h8, 32'h0, "RECORDS 2 after a write");
    ahb.write(ADDR_IRQ_STATUS, 32'hFFFF_FFFF);
    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after writing ones");

    // unmapped addresses and sizes other than a word
    ahb.expect_error(1'b0, 16'h002C, '0, 3'd2, "unmapped");
    ahb.expect_error(1'b1, 16'h002C, 32'h1, 3'd2, "unmapped");
    ahb.expect_error(1'b0, 16'h0048, '0, 3'd2, "unmapped");
    ahb.expect_error(1'b1, 16'h0048, 32'h1, 3'd2, "unmapped");
    ahb.expect_error(1'b0, 16'h0050, '0, 3'd2, "unmapped");
    ahb.expect_error(1'b0, 16'h0FFC, '0, 3'd2, "unmapped");
    ahb.expect_error(1'b0, 16'h2000, '0, 3'd2, "unmapped");
    ahb.expect_error(1'b1, 16'h8004, 32'h1, 3'd2, "unmapped");
    ahb.expect_error(1'b0, 16'hFFFC, '0, 3'd2, "unmapped");
    ahb.expect_error(1'b0, 16'h0002, '0, 3'd2, "misaligned");
    ahb.expect_error(1'b1, 16'h000D, 32'h3FF, 3'd2, "misaligned");
    ahb.expect_error(1'b0, ADDR_ID, '0, 3'd0, "byte size");
    ahb.expect_error(1'b0, ADDR_ID, '0, 3'd1, "halfword size");
    ahb.expect_error(1'b0, ADDR_ID, '0, 3'd3, "doubleword size");
    ahb.expect_error(1'b1, ADDR_IRQ_ENABLE, 32'h0000_00FF, 3'd0, "byte size");
    ahb.expect_error(1'b1, ADDR_CTRL, 32'h0000_0000, 3'd1, "halfword size");
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after an ERROR write");
    ahb.check(ADDR_CTRL, CTRL_RESET, "CTRL after an ERROR write");

    // IDLE, BUSY and unselected transfers do nothing
    ahb.empty_transfer(2'b00, 1'b1, 1'b1, ADDR_IRQ_ENABLE, 32'h0000_03FF);
    ahb.empty_transfer(2'b01, 1'b1, 1'b1, ADDR_IRQ_ENABLE, 32'h0000_03FF);
    ahb.empty_transfer(2'b10, 1'b0, 1'b1, ADDR_IRQ_ENABLE, 32'h0000_03FF);
    ahb.empty_transfer(2'b00, 1'b1, 1'b0, ADDR_ID, 32'h0);
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after IDLE, BUSY and unselected writes");

    // back-to-back transfers
    ahb.write_then_read(ADDR_IRQ_ENABLE, 32'h0000_02AA, ADDR_IRQ_ENABLE, data, error);
    if (error || data !== 32'h0000_02AA)
      fail($sformatf("pipelined read of IRQ_ENABLE gave %08h, expected 000002aa", data));
    ahb.write_then_read(ADDR_IRQ_ENABLE, 32'h0, ADDR_ID, data, error);
    if (error || data !== ID_VALUE)
      fail($sformatf("pipelined read of ID gave %08h", data));
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the pipelined write");
  endtask

  // Counters read in traffic lie between the bench's counts before and after
  // the read, widened by what the pipelines hold: a beat is counted after the
  // pins take it, and a record may be counted when the merge forms its beat.
  task automatic check_counters_live();
    for (int i = 0; i < 3; i++) begin
      int earlier;
      int later;
      logic [31:0] value;
      earlier = trace.lane_beats[i];
      ahb.read(ADDR_BEATS + 16'(4 * i), value);
      later = trace.lane_beats[i];
      if (int'(value) > later || int'(value) + 8 < earlier)
        fail($sformatf("BEATS %0d read %0d in traffic, bench counted %0d to %0d", i, value, earlier, later));
      earlier = capture.records_seen[i];
      ahb.read(ADDR_RECORDS + 16'(4 * i), value);
      later = capture.records_seen[i];
      if (int'(value) > later + 2 * capture.OUTPUT_DEPTH || int'(value) + 16 < earlier)
        fail($sformatf("RECORDS %0d read %0d in traffic, bench counted %0d to %0d", i, value, earlier, later));
    end
  endtask

  // registers after the traffic has drained
  task automatic check_registers_end();
    logic [31:0] status;
    logic [31:0] releases;
    int bit_index;
    int cycles;

    check_status(status, releases);

    // irq from one status bit at a time
    bit_index = -1;
    for (int i = 0; i < 10; i++)
      if (status[i] && bit_index < 0)
        bit_index = i;
    if (bit_index < 0) begin
      fail("no interrupt status bit set by the case, irq untested");
    end else begin
      ahb.write(ADDR_IRQ_ENABLE, 32'h0);
      ahb.wait_irq(1'b0, 6, cycles);
      if (cycles < 0)
        fail("irq high with IRQ_ENABLE 0");
      ahb.write(ADDR_IRQ_ENABLE, 32'h1 << bit_index);
      ahb.wait_irq(1'b1, 6, cycles);
      if (cycles < 0)
        fail($sformatf("irq not high within 6 cycles of enabling status bit %0d", bit_index));
      ahb.write(ADDR_IRQ_STATUS, 32'h0);
      ahb.check(ADDR_IRQ_STATUS, status, "IRQ_STATUS after writing 0");
      ahb.write(ADDR_IRQ_STATUS, ~(32'h1 << bit_index));
      ahb.check(ADDR_IRQ_STATUS, status & (32'h1 << bit_index), "IRQ_STATUS after clearing all other bits");
      if (irq !== 1'b1)
        fail("irq fell when other status bits were cleared");
      ahb.write(ADDR_IRQ_STATUS, 32'h1 << bit_index);
      ahb.wait_irq(1'b0, 6, cycles);
      if (cycles < 0)
        fail($sformatf("irq not low within 6 cycles of clearing status bit %0d", bit_index));
      ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after clearing the last bit");
      ahb.write(ADDR_IRQ_ENABLE, 32'h0);
    end

    // counter clears
    ahb.write(ADDR_COUNT_CLEAR, 32'h0);
    ahb.check(ADDR_BEATS, trace.lane_beats[0], "BEATS 0 after writing 0 to COUNT_CLEAR");
    ahb.write(ADDR_COUNT_CLEAR, 32'h1);
    for (int k = 0; k < 4; k++)
      ahb.check(ADDR_BEATS + 16'(4 * k), 32'h0, $sformatf("BEATS %0d after COUNT_CLEAR", k));
    ahb.check(ADDR_STALLS, 32'h0, "STALLS after COUNT_CLEAR");
    for (int k = 0; k < 4; k++)
      ahb.check(ADDR_RECORDS + 16'(4 * k), capture.records_seen[k], $sformatf("RECORDS %0d after COUNT_CLEAR", k));
    ahb.write(ADDR_MERGE_CLEAR, 32'h0);
    ahb.check(ADDR_RECORDS, capture.records_seen[0], "RECORDS 0 after writing 0 to MERGE_CLEAR");
    ahb.write(ADDR_MERGE_CLEAR, 32'h1);
    for (int k = 0; k < 4; k++)
      ahb.check(ADDR_RECORDS + 16'(4 * k), 32'h0, $sformatf("RECORDS %0d after MERGE_CLEAR", k));
    ahb.check(ADDR_RELEASES, 32'h0, "RELEASES after MERGE_CLEAR");
    ahb.check(ADDR_FLUSHES, 32'h0, "FLUSHES after MERGE_CLEAR");
    ahb.check(ADDR_BEATS + 16'h4, 32'h0, "BEATS 1 after MERGE_CLEAR");

    // vector entries: the low word is held until the high word is written
    for (int k = 0; k < 4; k++) begin
      logic [15:0] low_addr;
      logic [31:0] first_low;
      logic [31:0] first_high;
      logic [31:0] second_low;
      logic [31:0] second_high;
      low_addr = ADDR_VECTORS + 16'(16'h400 * k + 8 * (37 * k + 5));
      first_low = 32'h1357_0000 | k;
      first_high = 32'h0000_2468 | (k << 16);
      second_low = ~first_low;
      second_high = ~first_high;
      ahb.write(low_addr, first_low);
      ahb.write(low_addr + 16'h4, first_high);
      ahb.check(low_addr, first_low, $sformatf("vector entry of lane %0d, low word", k));
      ahb.check(low_addr + 16'h4, first_high, $sformatf("vector entry of lane %0d, high word", k));
      ahb.write(low_addr, second_low);
      ahb.check(low_addr, first_low, $sformatf("vector entry of lane %0d, low word held", k));
      ahb.write(low_addr + 16'h4, second_high);
      ahb.check(low_addr, second_low, $sformatf("vector entry of lane %0d, new low word", k));
      ahb.check(low_addr + 16'h4, second_high, $sformatf("vector entry of lane %0d, new high word", k));
    end

    // each lane holds its own low word across accesses to the other lanes
    for (int k = 0; k < 4; k++)
      ahb.write(ADDR_VECTORS + 16'(16'h400 * k + 8 * (11 + k)), 32'hC0DE_0000 | (k << 8));
    for (int k = 0; k < 4; k++)
      ahb.write(ADDR_VECTORS + 16'(16'h400 * k + 8 * (11 + k) + 4), 32'h0000_7700 | k);
    for (int k = 0; k < 4; k++) begin
      ahb.check(ADDR_VECTORS + 16'(16'h400 * k + 8 * (11 + k)), 32'hC0DE_0000 | (k << 8),
                $sformatf("vector entry of lane %0d, low word written between other lanes' words", k));
      ahb.check(ADDR_VECTORS + 16'(16'h400 * k + 8 * (11 + k) + 4), 32'h0000_7700 | k,
                $sformatf("vector entry of lane %0d, high word written between other lanes' words", k));
    end
  endtask

  // resets

  task automatic power_on_reset();
    wait_core(12);
    @(negedge hclk_late);
    #(0.4);
    hresetn = 1'b1;
    wait_core(4);
    @(negedge core_late);
    #(0.1);
    core_rst_n = 1'b1;
    wait_core(6);
    repeat (4) @(posedge hclk_late);
  endtask

  // a time between two core edges, clear of both
  task automatic between_core_edges();
    @(negedge core_late);
    #(core_quarter / 2);
  endtask

  task automatic between_hclk_edges();
    @(negedge hclk_late);
    #(0.6);
  endtask

  function automatic bit written(input logic [47:0] writes [MAX_WRITES], input int count, input logic [15:0] addr);
    for (int i = 0; i < count; i++)
      if (writes[i][47:32] == addr)
        return 1;
    return 0;
  endfunction

  task automatic run_resets();
    string dir_a;
    string dir_b;
    int counts_a [4];
    int counts_b [4];
    logic [15:0] spare;
    logic [31:0] ctrl_b;

    dir_a = "tests/cases/resets/a";
    dir_b = "tests/cases/resets/b";
    read_counts(dir_a, counts);
    read_counts(dir_b, counts_next);
    if (counts[5] > 0)
      $readmemh({dir_a, "/config.hex"}, setup_writes, 0, counts[5] - 1);
    if (counts_next[5] > 0)
      $readmemh({dir_b, "/config.hex"}, next_writes, 0, counts_next[5] - 1);
    for (int k = 0; k < 4; k++) begin
      counts_a[k] = counts[1 + k];
      counts_b[k] = counts_next[1 + k];
    end

    // a vector entry of lane 3 that neither phase configures
    spare = '0;
    for (int i = 127; i >= 0; i--) begin
      logic [15:0] addr;
      addr = ADDR_VECTORS + 16'h0C00 + 16'(8 * i);
      if (!written(setup_writes, counts[5], addr) && !written(setup_writes, counts[5], addr + 16'h4) &&
          !written(next_writes, counts_next[5], addr) && !written(next_writes, counts_next[5], addr + 16'h4)) begin
        spare = addr;
        break;
      end
    end

    check_reset_values();
    apply_writes(setup_writes, counts[5], 1'b0);
    ahb.write(spare, 32'hA5A5_0001);
    ahb.write(spare + 16'h4, 32'h0000_5A5A);
    trace.load(dir_a, counts[0]);
    capture.load(dir_a, counts[0], counts_a, ctrl_shadow, ctrl_shadow);
    trace.start(1'b1);
    capture.pressure = 1;
    wait_accepted(counts[0] / 2);

    // core reset alone, in mid-traffic; from then on a pad beat is offered
    between_core_edges();
    core_rst_n = 1'b0;
    trace.offer_pad = 1;
    wait_core(3);
    ctrl_shadow = CTRL_RESET;

    // accesses that start once the bus side has seen the reset
    repeat (2) @(posedge hclk);
    ahb.expect_error(1'b1, ADDR_IRQ_ENABLE, IRQ_MASK, 3'd2, "in core reset");
    ahb.expect_error(1'b1, spare, 32'hFFFF_FFFF, 3'd2, "in core reset");
    ahb.expect_error(1'b1, spare + 16'h4, 32'hFFFF_FFFF, 3'd2, "in core reset");
    ahb.expect_error(1'b0, ADDR_ID, '0, 3'd2, "in core reset");
    ahb.expect_error(1'b0, ADDR_CTRL, '0, 3'd2, "in core reset");
    ctrl_b = ctrl_after(CTRL_RESET, next_writes, counts_next[5]);
    trace.load(dir_b, counts_next[0]);
    capture.load(dir_b, counts_next[0], counts_b, ctrl_b, ctrl_b);
    wait_core(20);
    between_core_edges();
    core_rst_n = 1'b1;

    // first access served: address phase at the fourth hclk edge after the release
    repeat (3) @(posedge hclk);
    ahb.check(ADDR_CTRL, CTRL_RESET, "CTRL in the first cycle after core reset");
    ahb.check(spare, 32'hA5A5_0001, "vector entry after core reset, low word");
    ahb.check(spare + 16'h4, 32'h0000_5A5A, "vector entry after core reset, high word");
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset");
    while (trace.offer_pad)
      @(posedge core_late);

    apply_writes(next_writes, counts_next[5], 1'b0);
    ahb.write(ADDR_IRQ_ENABLE, 32'h0000_0155);
    trace.start(1'b1);
    wait_accepted(counts_next[0] / 3);

    // hresetn alone, in mid-traffic
    between_hclk_edges();
    hresetn = 1'b0;
    repeat (8) @(posedge hclk_late);
    between_hclk_edges();
    hresetn = 1'b1;
    repeat (2) @(negedge hclk_late);
    ahb.check(ADDR_CTRL, ctrl_shadow, "CTRL in the first cycle after hresetn");
    ahb.check(ADDR_IRQ_ENABLE, 32'h0000_0155, "IRQ_ENABLE after hresetn");

    wait_for_end();
    stalls_exact = 0;
    end_checks("resets");
    resets_under_access();
  endtask

  // A core reset that meets an access under way ends it with ERROR. The first
  // one meets a request already sent, which the core side answers without
  // serving once its reset ends. The second meets a read that waits behind
  // the acknowledge of a write.
  task automatic resets_under_access();
    logic [31:0] data;
    bit error;
    int done;

    fork
      ahb.expect_error(1'b1, ADDR_IRQ_ENABLE, 32'h0000_0003, 3'd2, "write under way at core reset");
      begin
        @(posedge hclk_late iff (hsel && htrans[1] && hready));
        @(negedge hclk_late);
        core_rst_n = 1'b0;
      end
    join
    release_core_reset();
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after the write that core reset cut, which is never served");

    done = ahb.transfers;
    fork
      ahb.write_then_read(ADDR_CTRL, 32'h0000_E40F, ADDR_IRQ_ENABLE, data, error);
      begin
        wait (ahb.transfers == done + 1);
        @(negedge hclk_late);
        core_rst_n = 1'b0;
      end
    join
    if (!error)
      fail($sformatf("read waiting behind a write got OKAY (%08h) across a core reset, expected ERROR", data));
    release_core_reset();
    ahb.check(ADDR_ID, ID_VALUE, "ID after a read cut by core reset");
  endtask

  // the first access served is the one sampled at the fourth hclk edge after the release
  task automatic release_core_reset();
    ctrl_shadow = CTRL_RESET;
    wait_core(20);
    between_core_edges();
    core_rst_n = 1'b1;
    repeat (3) @(posedge hclk);
  endtask

  // Each restart episode lets the records before the backward time step
  // drain, closes the capture output, and opens it once the step is in the
  // merge FIFOs. steps.hex gives for each episode the beat that closes the
  // output, the beat after which it opens, a mask of the stepped lanes, the
  // releases counted by the end, and the records of each lane before the
  // close and at the end.
  localparam int STEP_FIELDS = 12;
  localparam int RESTART_EPISODES = 3;
  localparam int SETTLE_CYCLES = 64;
  localparam int RELEASE_CYCLES = 32;

  function automatic bit lanes_reached(input logic [31:0] steps [STEP_FIELDS * RESTART_EPISODES], input int first);
    for (int k = 0; k < 4; k++)
      if (capture.next_record[k] < int'(steps[first + k]))
        return 0;
    return 1;
  endfunction

  task automatic run_restart_episodes();
    logic [31:0] steps [STEP_FIELDS * RESTART_EPISODES];
    logic [31:0] value;
    logic [31:0] counted;
    int cycles;

    $readmemh({case_dir, "/steps.hex"}, steps);
    counted = 0;
    ahb.write(ADDR_IRQ_ENABLE, 32'h0000_0100);
    for (int e = 0; e < RESTART_EPISODES; e++) begin
      int base;
      int opened;
      int first_arrival;
      int drained [4];
      base = STEP_FIELDS * e;
      for (int k = 0; k < 4; k++)
        drained[k] = steps[base + 4 + k];

      // drain, then close
      trace.stop_at = steps[base];
      wait_accepted(steps[base]);
      while (!lanes_reached(steps, base + 4))
        @(posedge core_late);
      wait_core(SETTLE_CYCLES);
      capture.closed = 1;

      // filler beats fill the output registers, then the step enters the FIFOs
      trace.stop_at = steps[base + 1];
      wait_accepted(steps[base + 1]);
      wait_core(SETTLE_CYCLES);
      ahb.check(ADDR_RELEASES, counted, $sformatf("restart episode %0d: RELEASES before the output opens", e));

      // the stepped lanes stay behind until the release
      opened = cycle;
      first_arrival = -1;
      capture.closed = 0;
      while (!lanes_reached(steps, base + 8)) begin
        @(posedge core_late);
        for (int k = 0; k < 4; k++)
          if (first_arrival < 0 && steps[base + 2][k] && capture.next_record[k] > drained[k])
            first_arrival = cycle;
      end
      if (first_arrival - opened < RELEASE_CYCLES)
        fail($sformatf("restart episode %0d: a stepped lane's record arrived %0d cycles after the output opened, before a release",
                       e, first_arrival - opened));

      // counter and status bit of the release
      counted = steps[base + 3];
      ahb.check(ADDR_RELEASES, counted, $sformatf("restart episode %0d: RELEASES", e));
      ahb.read(ADDR_IRQ_STATUS, value);
      if (!value[8])
        fail($sformatf("restart episode %0d: IRQ_STATUS %08h, bit 8 not set by the release", e, value));
      ahb.wait_irq(1'b1, 6, cycles);
      if (cycles < 0)
        fail($sformatf("restart episode %0d: irq not high with IRQ_STATUS bit 8 enabled", e));
      if (e == RESTART_EPISODES - 1)
        break;
      ahb.write(ADDR_IRQ_STATUS, 32'h0000_0100);
      ahb.read(ADDR_IRQ_STATUS, value);
      if (value[8])
        fail($sformatf("restart episode %0d: IRQ_STATUS bit 8 still set after writing 1", e));
      ahb.wait_irq(1'b0, 6, cycles);
      if (cycles < 0)
        fail($sformatf("restart episode %0d: irq still high with IRQ_STATUS bit 8 cleared", e));
    end
    ahb.write(ADDR_IRQ_ENABLE, 32'h0);
    trace.stop_at = trace.MAX_BEATS;
  endtask

  // flushes.hex gives for each hold its first beat, the beat after its
  // last, the lane whose held timestamp a flush releases, and the records of
  // each lane before the hold. The trace stops ahead of each hold until every
  // earlier record has arrived, then sends the hold's beats back to back.
  // The first hold follows the reset and the second follows records that
  // have left, and the stall count is zero in both, so the held timestamp
  // must take as many cycles in both.
  localparam int FLUSH_FIELDS = 7;
  localparam int FLUSH_HOLDS = 2;
  localparam int FLUSH_CYCLES = 16;

  task automatic run_flush_holds();
    logic [31:0] holds [FLUSH_FIELDS * FLUSH_HOLDS];
    int delay [FLUSH_HOLDS];
    bit gaps;

    $readmemh({case_dir, "/flushes.hex"}, holds);
    gaps = trace.gaps;
    for (int h = 0; h < FLUSH_HOLDS; h++) begin
      int base;
      int lane;
      int first;
      bit reached;
      base = FLUSH_FIELDS * h;
      lane = holds[base + 2];

      // every earlier record out, then the hold's beats without gaps
      trace.stop_at = holds[base];
      wait_accepted(holds[base]);
      do begin
        @(posedge core_late);
        reached = 1;
        for (int k = 0; k < 4; k++)
          if (capture.next_record[k] < int'(holds[base + 3 + k]))
            reached = 0;
      end while (!reached);
      wait_core(SETTLE_CYCLES);
      trace.gaps = 0;
      trace.stop_at = holds[base + 1];
      wait_accepted(holds[base] + 1);
      first = cycle;
      while (capture.next_record[lane] <= int'(holds[base + 3 + lane]))
        @(posedge core_late);
      delay[h] = cycle - first;
      trace.gaps = gaps;

      if (delay[h] < FLUSH_CYCLES)
        fail($sformatf("hold %0d: lane %0d's held timestamp arrived %0d cycles after its beat, before a flush", h, lane,
                       delay[h]));
      ahb.check(ADDR_FLUSHES, h + 1, $sformatf("hold %0d: FLUSHES", h));
      ahb.check(ADDR_RELEASES, 32'h0, $sformatf("hold %0d: RELEASES", h));
    end
    $display("flush holds: held timestamp %0d cycles after its beat after reset, %0d later", delay[0], delay[1]);
    if (delay[0] != delay[1])
      fail($sformatf("first flush after reset: held timestamp after %0d cycles, %0d in the same hold later",
                     delay[0], delay[1]));
  endtask

  // The flush sweep follows the restart case, with the merge counters and
  // IRQ_STATUS cleared. Its sweep.hex gives the number of points and for
  // each its delay d, the beat in which lanes 0 and 1 get their timestamps,
  // the beat d later in which lane 2 gets its own, the beat of the commits
  // that would end the holds, and the records of each lane before the point.
  // The timestamps are lane 1's, lane 2's and lane 0's, in order of time.
  // The trace stops ahead of each point until every earlier record has
  // arrived, then sends the point's beats back to back with the capture
  // output always ready.
  localparam int SWEEP_FIELDS = 8;
  localparam int SWEEP_POINTS_MAX = 64;
  localparam int SWEEP_STAMPS = 3;

  task automatic run_flush_sweep();
    logic [31:0] points [SWEEP_FIELDS * SWEEP_POINTS_MAX + 1];
    logic [31:0] sweep_counts [7];
    logic [31:0] flushes;
    logic [31:0] releases;
    logic [31:0] status;
    string dir;
    int lane_counts [4];
    int count;
    int flushed_before;

    dir = {case_dir, "/flushes"};
    read_counts(dir, sweep_counts);
    $readmemh({dir, "/sweep.hex"}, points);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = sweep_counts[1 + k];
    ahb.write(ADDR_IRQ_STATUS, IRQ_MASK);
    trace.load(dir, sweep_counts[0]);
    capture.load(dir, sweep_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    trace.stop_at = 0;
    trace.start(1'b0);
    count = points[0];
    if (count > SWEEP_POINTS_MAX) begin
      fail($sformatf("%0d sweep points in sweep.hex, the bench holds %0d", count, SWEEP_POINTS_MAX));
      count = SWEEP_POINTS_MAX;
    end
    capture.pressure = 0;
    flushed_before = 0;
    for (int p = 0; p < count; p++) begin
      int base;
      int delay;
      int beats [SWEEP_STAMPS];
      int accepted_at [SWEEP_STAMPS];
      int arrival [SWEEP_STAMPS];
      int lanes [SWEEP_STAMPS];
      int earlier [4];
      bit reached;
      base = 1 + SWEEP_FIELDS * p;
      delay = points[base];
      for (int i = 0; i < SWEEP_STAMPS; i++) begin
        beats[i] = points[base + 1 + i];
        accepted_at[i] = -1;
        arrival[i] = -1;
      end
      for (int k = 0; k < 4; k++)
        earlier[k] = points[base + 4 + k];
      lanes = '{1, 2, 0};

      // every earlier record out, then the point without gaps
      trace.stop_at = beats[0];
      wait_accepted(beats[0]);
      do begin
        @(posedge core_late);
        reached = 1;
        for (int k = 0; k < 4; k++)
          if (capture.next_record[k] < earlier[k])
            reached = 0;
      end while (!reached);
      wait_core(SETTLE_CYCLES);
      trace.stop_at = (p + 1 < count) ? int'(points[base + SWEEP_FIELDS + 1]) : trace.MAX_BEATS;

      // cycles at which the beats are taken and the three timestamps arrive
      while (arrival[0] < 0 || arrival[1] < 0 || arrival[2] < 0 || accepted_at[2] < 0) begin
        @(negedge core_late);
        for (int i = 0; i < SWEEP_STAMPS; i++) begin
          if (accepted_at[i] < 0 && trace.accepted > beats[i])
            accepted_at[i] = cycle;
          if (arrival[i] < 0 && capture.next_record[lanes[i]] > earlier[lanes[i]])
            arrival[i] = cycle;
        end
      end

      if (accepted_at[1] - accepted_at[0] != delay)
        fail($sformatf("sweep d = %0d: lane 2's timestamp taken %0d cycles after lane 0's", delay,
                       accepted_at[1] - accepted_at[0]));
      // lane 2's timestamp may wait for its commit once lane 0's has left
      for (int i = 0; i < SWEEP_STAMPS; i++)
        if (arrival[i] > accepted_at[2] && lanes[i] != 2)
          fail($sformatf("sweep d = %0d: lane %0d's timestamp arrived after the commit packets, not by a flush", delay,
                         lanes[i]));

      // A timestamp is surely held ORDER_MARGIN cycles after its beat, and a
      // record on the pins left the merge at most OUTPUT_DEPTH cycles earlier.
      for (int i = 0; i < SWEEP_STAMPS; i++)
        for (int j = i + 1; j < SWEEP_STAMPS; j++)
          if (arrival[j] < arrival[i] &&
              arrival[j] - capture.OUTPUT_DEPTH > accepted_at[i == 0 ? 0 : 1] + capture.ORDER_MARGIN)
            fail($sformatf("sweep d = %0d: lane %0d's timestamp left before lane %0d's older one", delay, lanes[j],
                           lanes[i]));

      // time rises on every lane, so no release, and each holding lane takes at most one flush
      ahb.read(ADDR_RELEASES, releases);
      ahb.read(ADDR_FLUSHES, flushes);
      $display("sweep d = %0d: lanes 1, 2 and 0 timestamps after %0d, %0d and %0d cycles, RELEASES %0d, flushes %0d",
               delay, arrival[0] - accepted_at[0], arrival[1] - accepted_at[0], arrival[2] - accepted_at[0], releases,
               int'(flushes) - flushed_before);
      if (releases != 0)
        fail($sformatf("sweep d = %0d: RELEASES %0d while time rises on every lane", delay, releases));
      if (int'(flushes) - flushed_before < 1 || int'(flushes) - flushed_before > 2)
        fail($sformatf("sweep d = %0d: %0d flushes, expected one or two", delay, int'(flushes) - flushed_before));
      flushed_before = flushes;
    end

    wait_for_end();
    check_counters("flush sweep");
    check_status(status, releases);
  endtask

  // The cancel sweep follows the flush sweep, with the merge counters and
  // IRQ_STATUS cleared again. Its sweep.hex gives the number of points and
  // for each the beat c of lane 1's cancel, the gap g behind it, the first
  // beat of the point, the beat of lane 1's new timestamp, the beat of its
  // commit, the records of each lane before the point, and the time of the
  // timestamp that the cancel removes, low word first. Lane 0's timestamp is
  // newer than both of lane 1's. Nothing fixes whether the first flush
  // reaches lane 1 ahead of the cancel, and one that does commits the
  // timestamp that the model cancels, so the capture takes that timestamp
  // as an optional record. In the second group the commit comes k beats
  // after the new timestamp.
  localparam int CANCEL_FIELDS = 11;
  localparam int CANCEL_POINTS_MAX = 176;
  localparam logic [3:0] KIND_TIMESTAMP = 4'h5;

  task automatic run_cancel_sweep();
    logic [31:0] points [CANCEL_FIELDS * CANCEL_POINTS_MAX + 1];
    logic [31:0] sweep_counts [7];
    logic [31:0] flushes;
    logic [31:0] releases;
    logic [31:0] status;
    string dir;
    int lane_counts [4];
    int count;
    int flushed_before;
    int released_before;
    logic [31:0] status_before;

    dir = {case_dir, "/cancels"};
    read_counts(dir, sweep_counts);
    $readmemh({dir, "/sweep.hex"}, points);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = sweep_counts[1 + k];
    ahb.write(ADDR_IRQ_STATUS, IRQ_MASK);
    trace.load(dir, sweep_counts[0]);
    capture.load(dir, sweep_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    trace.stop_at = 0;
    trace.start(1'b0);
    count = points[0];
    if (count > CANCEL_POINTS_MAX) begin
      fail($sformatf("%0d cancel sweep points in sweep.hex, the bench holds %0d", count, CANCEL_POINTS_MAX));
      count = CANCEL_POINTS_MAX;
    end
    capture.pressure = 0;
    flushed_before = 0;
    released_before = 0;
    status_before = '0;
    for (int p = 0; p < count; p++) begin
      int base;
      int cancel;
      int gap;
      int first;
      int renewed;
      int closed;
      int earlier [4];
      int first_at;
      int renewed_at;
      int closed_at;
      int cancelled_arrival;
      int renewed_arrival;
      int waiting_arrival;
      int flushed;
      string point;
      string cancelled_text;
      bit reached;
      bit late;
      base = 1 + CANCEL_FIELDS * p;
      cancel = points[base];
      gap = points[base + 1];
      first = points[base + 2];
      renewed = points[base + 3];
      closed = points[base + 4];
      for (int k = 0; k < 4; k++)
        earlier[k] = points[base + 5 + k];

      // Lane 0's timestamp is surely held ORDER_MARGIN beats after the first
      // beat, lane 1's second flush follows at most RELEASE_CYCLES stalled
      // cycles later, and what it commits reaches the merge within
      // ORDER_MARGIN beats. A commit packet later than that comes after the
      // flushes have let lane 0's timestamp out.
      late = (closed - first > 2 * capture.ORDER_MARGIN + RELEASE_CYCLES);
      if (late)
        point = $sformatf("cancel sweep c = %0d, g = %0d", cancel, gap);
      else
        point = $sformatf("cancel sweep c = %0d, g = %0d, k = %0d", cancel, gap, closed - renewed);

      // every earlier record out, then the point without gaps
      trace.stop_at = first;
      wait_accepted(first);
      do begin
        @(posedge core_late);
        reached = 1;
        for (int k = 0; k < 4; k++)
          if (capture.next_record[k] < earlier[k])
            reached = 0;
      end while (!reached);
      wait_core(SETTLE_CYCLES);
      capture.optional_record = {KIND_TIMESTAMP, 2'd1, 2'd0, points[base + 10][23:0], points[base + 9]};
      capture.optional_index = earlier[1];
      capture.optional_seen = 0;
      capture.optional_lane = 1;
      trace.stop_at = (p + 1 < count) ? int'(points[base + CANCEL_FIELDS + 2]) : trace.MAX_BEATS;

      // cycles at which the beats are taken and the timestamps arrive
      first_at = -1;
      renewed_at = -1;
      closed_at = -1;
      cancelled_arrival = -1;
      renewed_arrival = -1;
      waiting_arrival = -1;
      while (waiting_arrival < 0 || renewed_arrival < 0 || closed_at < 0) begin
        @(negedge core_late);
        if (first_at < 0 && trace.accepted > first)
          first_at = cycle;
        if (renewed_at < 0 && trace.accepted > renewed)
          renewed_at = cycle;
        if (closed_at < 0 && trace.accepted > closed)
          closed_at = cycle;
        if (cancelled_arrival < 0 && capture.optional_seen)
          cancelled_arrival = cycle;
        if (renewed_arrival < 0 && capture.next_record[1] > earlier[1])
          renewed_arrival = cycle;
        if (waiting_arrival < 0 && capture.next_record[0] > earlier[0])
          waiting_arrival = cycle;
      end

      if (renewed_at - first_at != renewed - first || closed_at - first_at != closed - first)
        fail($sformatf("%s: beats %0d and %0d taken %0d and %0d cycles after the first, not back to back", point,
                       renewed - first, closed - first, renewed_at - first_at, closed_at - first_at));
      if (late && waiting_arrival > closed_at)
        fail($sformatf("%s: lane 0's timestamp arrived after lane 1's commit packet, not by a flush", point));

      // A timestamp is surely held ORDER_MARGIN cycles after its beat, and a
      // record on the pins left the merge at most OUTPUT_DEPTH cycles earlier.
      if (waiting_arrival < renewed_arrival &&
          waiting_arrival - capture.OUTPUT_DEPTH > renewed_at + capture.ORDER_MARGIN)
        fail($sformatf("%s: lane 0's timestamp left %0d cycles after the first beat, before lane 1's older one",
                       point, waiting_arrival - first_at));
      if (cancelled_arrival >= 0 && waiting_arrival < cancelled_arrival &&
          waiting_arrival - capture.OUTPUT_DEPTH > first_at + capture.ORDER_MARGIN)
        fail($sformatf("%s: lane 0's timestamp left before lane 1's older flushed one", point));

      // time rises on every lane, so no release, and lane 1 takes at most two flushes
      ahb.read(ADDR_RELEASES, releases);
      ahb.read(ADDR_FLUSHES, flushes);
      ahb.read(ADDR_IRQ_STATUS, status);
      flushed = int'(flushes) - flushed_before;
      cancelled_text = (cancelled_arrival < 0) ? "none" : $sformatf("%0d", cancelled_arrival - first_at);
      $display("%s: lane 1 timestamps after %s and %0d cycles, lane 0 after %0d, RELEASES %0d, flushes %0d", point,
               cancelled_text, renewed_arrival - first_at, waiting_arrival - first_at, releases, flushed);
      if (int'(releases) != released_before)
        fail($sformatf("%s: RELEASES rose from %0d to %0d while time rises on every lane", point, released_before,
                       releases));
      if (status[8] && !status_before[8])
        fail($sformatf("%s: IRQ_STATUS %08h, bit 8 set while time rises on every lane", point, status));
      if (flushed > 2)
        fail($sformatf("%s: %0d flushes, expected at most two", point, flushed));
      if (flushed < 1 && (cancelled_arrival >= 0 || renewed_arrival < closed_at))
        fail($sformatf("%s: lane 1's timestamp left ahead of its commit packet without a flush", point));
      flushed_before = flushes;
      released_before = releases;
      status_before = status;
    end

    capture.optional_lane = -1;
    wait_for_end();
    check_counters("cancel sweep");
    check_status(status, releases);
  endtask

  // The release sweep follows the cancel sweep, with the merge counters and
  // IRQ_STATUS cleared again. In each point lane 1 steps back in time behind
  // a branch that waits for lane 0's timestamp, which waits in turn for lane
  // 1's older one, so only a release ends the stall. Lane 2 stays quiet, or
  // sends a speculative timestamp with a cancel behind it in every slot, at
  // a time newer than every waiting record or older than lane 1's branch.
  // Its sweep.hex gives the number of points and for each the shape, the
  // first beat, the beat of lane 1's commit, the last beat of lane 2's
  // stream, and the records of each lane before the point.
  localparam int RELEASE_FIELDS = 8;
  localparam int RELEASE_POINTS_MAX = 8;
  localparam int RELEASE_QUIET = 0;
  localparam int RELEASE_NEWER = 1;
  localparam int RELEASE_OLDER = 2;

  // cycles by which a release beside lane 2's stream may trail the quiet one
  localparam int RELEASE_MARGIN = 4;

  // stalled cycles from one repeated flush to the next
  localparam int REFLUSH_CYCLES = RELEASE_CYCLES - FLUSH_CYCLES + 1;

  function automatic bit records_reached(input int wanted [4]);
    for (int k = 0; k < 4; k++)
      if (capture.next_record[k] < wanted[k])
        return 0;
    return 1;
  endfunction

  task automatic run_release_sweep();
    logic [31:0] points [RELEASE_FIELDS * RELEASE_POINTS_MAX + 1];
    logic [31:0] sweep_counts [7];
    string dir;
    int lane_counts [4];
    int count;
    int quiet_delay;
    int earlier [4];
    logic [31:0] status;
    logic [31:0] releases;

    dir = {case_dir, "/releases"};
    read_counts(dir, sweep_counts);
    $readmemh({dir, "/sweep.hex"}, points);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = sweep_counts[1 + k];
    extra_cycles += cycle - run_start_cycle;
    ahb.write(ADDR_IRQ_STATUS, IRQ_MASK);
    trace.load(dir, sweep_counts[0]);
    capture.load(dir, sweep_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    trace.stop_at = 0;
    trace.start(1'b0);
    count = points[0];
    if (count > RELEASE_POINTS_MAX) begin
      fail($sformatf("%0d release sweep points in sweep.hex, the bench holds %0d", count, RELEASE_POINTS_MAX));
      count = RELEASE_POINTS_MAX;
    end
    capture.pressure = 0;
    quiet_delay = -1;

    // every record ahead of the first point out
    if (count > 0) begin
      for (int k = 0; k < 4; k++)
        earlier[k] = points[5 + k];
      trace.stop_at = points[2];
      wait_accepted(points[2]);
      while (!records_reached(earlier))
        @(posedge core_late);
      wait_core(SETTLE_CYCLES);
    end

    for (int p = 0; p < count; p++) begin
      int base;
      int shape;
      int first;
      int stepped;
      int ended;
      int middle;
      int later [4];
      int first_at;
      int stepped_at;
      int ended_at;
      int arrival;
      int delay;
      int flushed;
      int low;
      int high;
      logic [31:0] releases_before;
      logic [31:0] flushes_before;
      logic [31:0] releases_middle;
      logic [31:0] status_middle;
      logic [31:0] flushes;
      string point;
      base = 1 + RELEASE_FIELDS * p;
      shape = points[base];
      first = points[base + 1];
      stepped = points[base + 2];
      ended = points[base + 3];
      for (int k = 0; k < 4; k++)
        earlier[k] = points[base + 4 + k];
      middle = (stepped + ended) / 2;
      case (shape)
        RELEASE_QUIET: point = "release sweep, lane 2 quiet";
        RELEASE_NEWER: point = "release sweep, lane 2 newer";
        default: point = "release sweep, lane 2 older";
      endcase

      ahb.write(ADDR_IRQ_STATUS, 32'h0000_0300);
      ahb.read(ADDR_RELEASES, releases_before);
      ahb.read(ADDR_FLUSHES, flushes_before);
      trace.stop_at = (p + 1 < count) ? int'(points[base + RELEASE_FIELDS + 1]) : trace.MAX_BEATS;

      // cycles at which the beats are taken and the first deadlocked record arrives
      first_at = -1;
      stepped_at = -1;
      ended_at = -1;
      arrival = -1;
      releases_middle = '0;
      status_middle = '0;
      fork
        while (arrival < 0 || ended_at < 0) begin
          @(negedge core_late);
          if (first_at < 0 && trace.accepted > first)
            first_at = cycle;
          if (stepped_at < 0 && trace.accepted > stepped)
            stepped_at = cycle;
          if (ended_at < 0 && trace.accepted > ended)
            ended_at = cycle;
          if (arrival < 0 && (capture.next_record[0] > earlier[0] || capture.next_record[1] > earlier[1]))
            arrival = cycle;
        end
        begin
          wait_accepted(middle + 1);
          ahb.read(ADDR_RELEASES, releases_middle);
          ahb.read(ADDR_IRQ_STATUS, status_middle);
        end
      join

      // every record of the point out
      for (int k = 0; k < 4; k++)
        later[k] = (p + 1 < count) ? int'(points[base + RELEASE_FIELDS + 4 + k]) : capture.expected_count[k];
      while (!records_reached(later))
        @(posedge core_late);
      wait_core(SETTLE_CYCLES);
      ahb.read(ADDR_RELEASES, releases);
      ahb.read(ADDR_FLUSHES, flushes);
      ahb.read(ADDR_IRQ_STATUS, status);
      delay = arrival - stepped_at;
      flushed = int'(flushes - flushes_before);
      if (shape == RELEASE_QUIET)
        $display("%s: released %0d cycles after lane 1's commit beat, RELEASES %0d, flushes %0d", point, delay,
                 releases - releases_before, flushed);
      else
        $display("%s: released %0d cycles after lane 1's commit beat and %0d after lane 2's last beat, RELEASES %0d, flushes %0d",
                 point, delay, arrival - ended_at, releases - releases_before, flushed);

      if (stepped_at - first_at != stepped - first || ended_at - first_at != ended - first)
        fail($sformatf("%s: beats %0d and %0d taken %0d and %0d cycles after the first, not back to back", point,
                       stepped - first, ended - first, stepped_at - first_at, ended_at - first_at));
      if (releases - releases_before != 1)
        fail($sformatf("%s: RELEASES rose by %0d, expected one release for the deadlock", point,
                       releases - releases_before));
      if (!status[8])
        fail($sformatf("%s: IRQ_STATUS %08h, bit 8 not set by the release", point, status));

      // The stall begins once lane 1's branch is in the merge, surely
      // ORDER_MARGIN beats after its commit, and the release follows at
      // RELEASE_CYCLES stalled cycles, OUTPUT_DEPTH cycles at most from the pins.
      if (delay < RELEASE_CYCLES)
        fail($sformatf("%s: lane 0 or 1 sent a record %0d cycles after lane 1's commit beat, before a release",
                       point, delay));
      if (shape != RELEASE_OLDER && delay > capture.ORDER_MARGIN + RELEASE_CYCLES + capture.OUTPUT_DEPTH)
        fail($sformatf("%s: released %0d cycles after lane 1's commit beat, expected at most %0d", point, delay,
                       capture.ORDER_MARGIN + RELEASE_CYCLES + capture.OUTPUT_DEPTH));

      case (shape)
        RELEASE_QUIET: begin
          quiet_delay = delay;
          if (flushed != 0 || status[9])
            fail($sformatf("%s: %0d flushes and IRQ_STATUS %08h with no rec_hold high at a count of 16", point,
                           flushed, status));
        end

        // Lane 2 holds back no head, so it takes the first flush and nothing else.
        RELEASE_NEWER: begin
          if (quiet_delay >= 0 && delay > quiet_delay + RELEASE_MARGIN)
            fail($sformatf("%s: released %0d cycles after lane 1's commit beat, %0d with lane 2 quiet", point,
                           delay, quiet_delay));
          if (releases_middle == releases_before)
            fail($sformatf("%s: no release by beat %0d, halfway through lane 2's stream", point, middle));
          if (arrival > ended_at)
            fail($sformatf("%s: released only %0d cycles after lane 2's stream ended", point, arrival - ended_at));
          if (flushed != 1 || !status[9])
            fail($sformatf("%s: %0d flushes and IRQ_STATUS %08h, expected lane 2's flush at a count of 16 alone",
                           point, flushed, status));
        end

        // Lane 2 holds back lane 1's branch, so the stall never settles while
        // its stream lasts and it is flushed again every REFLUSH_CYCLES. Once
        // its rec_hold falls, within ORDER_MARGIN beats of its last beat, the
        // count already stands at FLUSH_CYCLES or more.
        default: begin
          low = (ended_at - stepped_at - capture.ORDER_MARGIN - RELEASE_CYCLES) / REFLUSH_CYCLES + 1;
          high = (ended_at - stepped_at + capture.ORDER_MARGIN - RELEASE_CYCLES) / REFLUSH_CYCLES + 2;
          if (releases_middle != releases_before || status_middle[8])
            fail($sformatf("%s: RELEASES rose by %0d, IRQ_STATUS %08h, halfway through lane 2's stream", point,
                           releases_middle - releases_before, status_middle));
          if (arrival <= ended_at)
            fail($sformatf("%s: lane 0 or 1 sent a record %0d cycles before lane 2's stream ended", point,
                           ended_at - arrival));
          else if (arrival - ended_at > capture.ORDER_MARGIN + REFLUSH_CYCLES + capture.OUTPUT_DEPTH)
            fail($sformatf("%s: released %0d cycles after lane 2's stream ended, expected at most %0d", point,
                           arrival - ended_at, capture.ORDER_MARGIN + REFLUSH_CYCLES + capture.OUTPUT_DEPTH));
          if (flushed < low || flushed > high || !status[9])
            fail($sformatf("%s: %0d flushes and IRQ_STATUS %08h, expected %0d to %0d", point, flushed, status,
                           low, high));
        end
      endcase
    end

    wait_for_end();
    check_counters("release sweep");
    check_status(status, releases);
  endtask

  // The refresh sweep follows the release sweep, with the merge counters and
  // IRQ_STATUS cleared again. In each point lane 0's timestamp waits behind
  // two lanes. The holding lane sends a speculative timestamp with a cancel
  // behind it in every slot, so its rec_hold stays high and no flush commits
  // anything. The refreshed lane's timestamp is committed by the first flush
  // and waits in the merge behind the holding lane, and a newer speculative
  // one then raises its rec_hold again within the same stall. Its sweep.hex
  // gives the number of points and for each the refreshed and the holding
  // lane, the first beat, the beats of lane 0's timestamp, of the new
  // timestamp, of the holding lane's last slot and of the refreshed lane's
  // commit, and the records of each lane before the point.
  localparam int REFRESH_FIELDS = 11;
  localparam int REFRESH_POINTS_MAX = 64;

  task automatic run_refresh_sweep();
    logic [31:0] points [REFRESH_FIELDS * REFRESH_POINTS_MAX + 1];
    logic [31:0] sweep_counts [7];
    logic [31:0] status;
    logic [31:0] releases;
    string dir;
    int lane_counts [4];
    int count;

    dir = {case_dir, "/refresh"};
    read_counts(dir, sweep_counts);
    $readmemh({dir, "/sweep.hex"}, points);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = sweep_counts[1 + k];
    extra_cycles += cycle - run_start_cycle;
    ahb.write(ADDR_IRQ_STATUS, IRQ_MASK);
    trace.load(dir, sweep_counts[0]);
    capture.load(dir, sweep_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    trace.stop_at = 0;
    trace.start(1'b0);
    count = points[0];
    if (count > REFRESH_POINTS_MAX) begin
      fail($sformatf("%0d refresh sweep points in sweep.hex, the bench holds %0d", count, REFRESH_POINTS_MAX));
      count = REFRESH_POINTS_MAX;
    end
    capture.pressure = 0;

    for (int p = 0; p < count; p++) begin
      int base;
      int refreshed;
      int holding;
      int first;
      int waiting;
      int renewed;
      int ended;
      int closed;
      int earlier [4];
      int first_at;
      int waiting_at;
      int renewed_at;
      int ended_at;
      int closed_at;
      int waiting_arrival;
      int flushed_arrival;
      int renewed_arrival;
      int flushed;
      int low;
      int high;
      logic [31:0] releases_before;
      logic [31:0] flushes_before;
      logic [31:0] flushes;
      string point;
      base = 1 + REFRESH_FIELDS * p;
      refreshed = points[base];
      holding = points[base + 1];
      first = points[base + 2];
      waiting = points[base + 3];
      renewed = points[base + 4];
      ended = points[base + 5];
      closed = points[base + 6];
      for (int k = 0; k < 4; k++)
        earlier[k] = points[base + 7 + k];
      point = $sformatf("refresh sweep, lane %0d renewed at r = %0d", refreshed, renewed - first);
      if (ended - renewed < 2 * capture.ORDER_MARGIN)
        fail($sformatf("%s: the holding lane stops %0d beats after the new timestamp, too soon for its flush", point,
                       ended - renewed));

      // every earlier record out, then the point without gaps
      trace.stop_at = first;
      wait_accepted(first);
      while (!records_reached(earlier))
        @(posedge core_late);
      wait_core(SETTLE_CYCLES);
      ahb.write(ADDR_IRQ_STATUS, 32'h0000_0300);
      ahb.read(ADDR_RELEASES, releases_before);
      ahb.read(ADDR_FLUSHES, flushes_before);
      trace.stop_at = (p + 1 < count) ? int'(points[base + REFRESH_FIELDS + 2]) : trace.MAX_BEATS;

      // cycles at which the beats are taken and the three timestamps arrive
      first_at = -1;
      waiting_at = -1;
      renewed_at = -1;
      ended_at = -1;
      closed_at = -1;
      waiting_arrival = -1;
      flushed_arrival = -1;
      renewed_arrival = -1;
      while (renewed_arrival < 0 || closed_at < 0) begin
        @(negedge core_late);
        if (first_at < 0 && trace.accepted > first)
          first_at = cycle;
        if (waiting_at < 0 && trace.accepted > waiting)
          waiting_at = cycle;
        if (renewed_at < 0 && trace.accepted > renewed)
          renewed_at = cycle;
        if (ended_at < 0 && trace.accepted > ended)
          ended_at = cycle;
        if (closed_at < 0 && trace.accepted > closed)
          closed_at = cycle;
        if (waiting_arrival < 0 && capture.next_record[0] > earlier[0])
          waiting_arrival = cycle;
        if (flushed_arrival < 0 && capture.next_record[refreshed] > earlier[refreshed])
          flushed_arrival = cycle;
        if (renewed_arrival < 0 && capture.next_record[refreshed] > earlier[refreshed] + 1)
          renewed_arrival = cycle;
      end
      ahb.read(ADDR_RELEASES, releases);
      ahb.read(ADDR_FLUSHES, flushes);
      ahb.read(ADDR_IRQ_STATUS, status);
      flushed = int'(flushes - flushes_before);
      $display("%s: lane %0d timestamps after %0d and %0d cycles, lane 0 after %0d, lane %0d's last slot after %0d, RELEASES %0d, flushes %0d",
               point, refreshed, flushed_arrival - first_at, renewed_arrival - first_at, waiting_arrival - first_at,
               holding, ended_at - first_at, releases - releases_before, flushed);

      if (waiting_at - first_at != waiting - first || renewed_at - first_at != renewed - first ||
          ended_at - first_at != ended - first || closed_at - first_at != closed - first)
        fail($sformatf("%s: beats %0d, %0d, %0d and %0d taken %0d, %0d, %0d and %0d cycles after the first, not back to back",
                       point, waiting - first, renewed - first, ended - first, closed - first, waiting_at - first_at,
                       renewed_at - first_at, ended_at - first_at, closed_at - first_at));

      // The holding lane's rec_hold stays high until its last slot is in its
      // window, and a stall with it holding back a head never settles.
      if (waiting_arrival <= ended_at || flushed_arrival <= ended_at)
        fail($sformatf("%s: lane 0's or lane %0d's first timestamp arrived %0d cycles before lane %0d's last slot was taken",
                       point, refreshed, ended_at - (waiting_arrival < flushed_arrival ? waiting_arrival : flushed_arrival),
                       holding));

      // lane 0's timestamp is the oldest and long in the merge when the holding lane lets go
      if (flushed_arrival <= waiting_arrival)
        fail($sformatf("%s: lane %0d's flushed timestamp arrived %0d cycles before lane 0's older one", point,
                       refreshed, waiting_arrival - flushed_arrival));

      // The new timestamp's rec_hold is registered high ORDER_MARGIN beats
      // after its beat, while the stall lasts, so its flush follows at once and
      // what it commits is in the merge within ORDER_MARGIN more, no later than
      // the holding lane's last slot. Once the flushed timestamp has left, the new
      // one is the head with nothing holding it back, and it leaves within
      // RELEASE_CYCLES stalled cycles or is released, OUTPUT_DEPTH cycles at
      // most from the pins. Without that flush it waits for its commit packet.
      if (renewed_arrival - flushed_arrival > RELEASE_CYCLES + capture.OUTPUT_DEPTH)
        fail($sformatf("%s: lane %0d's new timestamp arrived %0d cycles after its flushed one and %0d after its commit beat, expected at most %0d after the flushed one",
                       point, refreshed, renewed_arrival - flushed_arrival, renewed_arrival - closed_at,
                       RELEASE_CYCLES + capture.OUTPUT_DEPTH));

      // The stall runs from lane 0's timestamp, surely in the merge
      // ORDER_MARGIN beats after its beat, to the holding lane's rec_hold
      // falling, within ORDER_MARGIN beats of its last slot. It takes the
      // first flush at FLUSH_CYCLES, the holding lane's again every
      // REFLUSH_CYCLES and the refreshed lane's own, which may share a cycle
      // with one of them. The range allows one flush more at each end.
      low = (ended_at - waiting_at - capture.ORDER_MARGIN - RELEASE_CYCLES) / REFLUSH_CYCLES + 1;
      high = (ended_at - waiting_at + capture.ORDER_MARGIN - FLUSH_CYCLES) / REFLUSH_CYCLES + 3;
      if (releases != releases_before || status[8])
        fail($sformatf("%s: RELEASES rose by %0d, IRQ_STATUS %08h, while time rises on every lane", point,
                       releases - releases_before, status));
      if (flushed < low || flushed > high || !status[9])
        fail($sformatf("%s: %0d flushes and IRQ_STATUS %08h, expected %0d to %0d", point, flushed, status, low, high));
    end

    wait_for_end();
    check_counters("refresh sweep");
    check_status(status, releases);
  endtask

  // The role sweep follows the refresh sweep, with the merge counters and
  // IRQ_STATUS cleared again. In each point the holding lane's speculative
  // timestamp keeps the waiting lane's newer committed one back, and only
  // the first flush of the stall can let it out before the holding lane's
  // commit packet. Its sweep.hex gives the number of points and for each the
  // holding and the waiting lane, the first beat, the beat of the waiting
  // lane's timestamp, the beat of the holding lane's commit, and the records
  // of each lane before the point.
  localparam int ROLE_FIELDS = 9;
  localparam int ROLE_POINTS_MAX = 12;

  // Every lane takes its slots through the same three register stages of the
  // top and a port register of its own, the lanes are copies of one block,
  // and the stall and flush rules treat every lane alike. The held timestamp
  // must therefore take exactly as many cycles whichever lanes hold and wait.
  localparam int ROLE_SPREAD = 0;

  task automatic run_role_sweep();
    logic [31:0] points [ROLE_FIELDS * ROLE_POINTS_MAX + 1];
    logic [31:0] sweep_counts [7];
    logic [31:0] status;
    logic [31:0] releases;
    string dir;
    int lane_counts [4];
    int count;
    int delays [ROLE_POINTS_MAX];
    int shortest;
    int longest;

    dir = {case_dir, "/roles"};
    read_counts(dir, sweep_counts);
    $readmemh({dir, "/sweep.hex"}, points);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = sweep_counts[1 + k];
    extra_cycles += cycle - run_start_cycle;
    ahb.write(ADDR_IRQ_STATUS, IRQ_MASK);
    trace.load(dir, sweep_counts[0]);
    capture.load(dir, sweep_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    trace.stop_at = 0;
    trace.start(1'b0);
    count = points[0];
    if (count > ROLE_POINTS_MAX) begin
      fail($sformatf("%0d role sweep points in sweep.hex, the bench holds %0d", count, ROLE_POINTS_MAX));
      count = ROLE_POINTS_MAX;
    end
    capture.pressure = 0;

    for (int p = 0; p < count; p++) begin
      int base;
      int holding;
      int waiting;
      int first;
      int stamped;
      int closed;
      int earlier [4];
      int first_at;
      int stamped_at;
      int closed_at;
      int held_arrival;
      int waiting_arrival;
      int flushed;
      logic [31:0] flushes_before;
      logic [31:0] flushes;
      string point;
      base = 1 + ROLE_FIELDS * p;
      holding = points[base];
      waiting = points[base + 1];
      first = points[base + 2];
      stamped = points[base + 3];
      closed = points[base + 4];
      for (int k = 0; k < 4; k++)
        earlier[k] = points[base + 5 + k];
      point = $sformatf("role sweep, lane %0d holds lane %0d", holding, waiting);

      // every earlier record out, then the point without gaps
      trace.stop_at = first;
      wait_accepted(first);
      while (!records_reached(earlier))
        @(posedge core_late);
      wait_core(SETTLE_CYCLES);
      ahb.write(ADDR_IRQ_STATUS, 32'h0000_0300);
      ahb.read(ADDR_FLUSHES, flushes_before);
      trace.stop_at = (p + 1 < count) ? int'(points[base + ROLE_FIELDS + 2]) : trace.MAX_BEATS;

      // cycles at which the beats are taken and the two timestamps arrive
      first_at = -1;
      stamped_at = -1;
      closed_at = -1;
      held_arrival = -1;
      waiting_arrival = -1;
      while (held_arrival < 0 || waiting_arrival < 0 || closed_at < 0) begin
        @(negedge core_late);
        if (first_at < 0 && trace.accepted > first)
          first_at = cycle;
        if (stamped_at < 0 && trace.accepted > stamped)
          stamped_at = cycle;
        if (closed_at < 0 && trace.accepted > closed)
          closed_at = cycle;
        if (held_arrival < 0 && capture.next_record[holding] > earlier[holding])
          held_arrival = cycle;
        if (waiting_arrival < 0 && capture.next_record[waiting] > earlier[waiting])
          waiting_arrival = cycle;
      end
      ahb.read(ADDR_RELEASES, releases);
      ahb.read(ADDR_FLUSHES, flushes);
      ahb.read(ADDR_IRQ_STATUS, status);
      flushed = int'(flushes - flushes_before);
      delays[p] = held_arrival - stamped_at;
      $display("%s: held timestamp %0d cycles after the waiting lane's beat, waiting one after %0d, RELEASES %0d, flushes %0d",
               point, delays[p], waiting_arrival - stamped_at, releases, flushed);

      if (stamped_at - first_at != stamped - first || closed_at - first_at != closed - first)
        fail($sformatf("%s: beats %0d and %0d taken %0d and %0d cycles after the first, not back to back", point,
                       stamped - first, closed - first, stamped_at - first_at, closed_at - first_at));
      if (held_arrival > closed_at)
        fail($sformatf("%s: lane %0d's timestamp arrived after its commit packet, not by a flush", point, holding));
      if (delays[p] < FLUSH_CYCLES)
        fail($sformatf("%s: lane %0d's timestamp arrived %0d cycles after lane %0d's beat, before a flush", point,
                       holding, delays[p], waiting));
      if (waiting_arrival < held_arrival)
        fail($sformatf("%s: lane %0d's timestamp arrived %0d cycles before lane %0d's older one", point, waiting,
                       held_arrival - waiting_arrival, holding));

      // time rises on every lane, so no release, and the stall takes its first flush alone
      if (releases != 0 || status[8])
        fail($sformatf("%s: RELEASES %0d, IRQ_STATUS %08h, while time rises on every lane", point, releases, status));
      if (flushed != 1 || !status[9])
        fail($sformatf("%s: %0d flushes and IRQ_STATUS %08h, expected one flush at a count of %0d", point, flushed,
                       status, FLUSH_CYCLES));
    end

    // the same delay for every pair of lanes
    if (count > 0) begin
      shortest = delays[0];
      longest = delays[0];
      for (int p = 1; p < count; p++) begin
        if (delays[p] < shortest)
          shortest = delays[p];
        if (delays[p] > longest)
          longest = delays[p];
      end
      $display("role sweep: held timestamp %0d to %0d cycles after the waiting lane's beat over %0d pairs", shortest,
               longest, count);
      for (int p = 0; p < count; p++)
        if (delays[p] - shortest > ROLE_SPREAD)
          fail($sformatf("role sweep, lane %0d holds lane %0d: held timestamp after %0d cycles, %0d in the fastest pair",
                         points[1 + ROLE_FIELDS * p], points[2 + ROLE_FIELDS * p], delays[p], shortest));
    end

    wait_for_end();
    check_counters("role sweep");
    check_status(status, releases);
  endtask

  // Timestamp records whose time has bit 48 set leave with the bits 7:4 of
  // IRQ_STATUS enabled, and must set none of them.
  task automatic check_timestamp_flags();
    string dir;
    logic [31:0] stamp_counts [7];
    logic [31:0] status;
    logic [31:0] releases;
    int lane_counts [4];

    dir = {case_dir, "/timestamps"};
    read_counts(dir, stamp_counts);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = stamp_counts[1 + k];
    ahb.write(ADDR_IRQ_STATUS, IRQ_MASK);
    ahb.write(ADDR_IRQ_ENABLE, 32'h0000_00F0);
    ahb.write(ADDR_MERGE_CLEAR, 32'h1);
    ahb.write(ADDR_COUNT_CLEAR, 32'h1);
    trace.stalls = 0;
    for (int k = 0; k < 4; k++)
      trace.lane_beats[k] = 0;
    trace.load(dir, stamp_counts[0]);
    capture.load(dir, stamp_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    trace.start(1'b1);
    wait_for_end();
    check_counters("timestamps with bit 48 set");
    check_status(status, releases);
    ahb.write(ADDR_IRQ_ENABLE, 32'h0);
  endtask

  // pairs.hex gives for each paired beat its number, the mask of the two
  // lanes that get the same bytes in it, and the records of each lane
  // before it. The trace pauses after each paired beat until every record
  // ahead of the next one has arrived, so each paired slot is parsed with no
  // later slot in its lane's input buffer.
  localparam int PAIR_FIELDS = 6;
  localparam int PAIRED_BEATS = 14;

  task automatic run_paired_beats();
    logic [31:0] pairs [PAIR_FIELDS * PAIRED_BEATS];
    int checks_before;

    $readmemh({case_dir, "/pairs.hex"}, pairs);
    checks_before = capture.paired_checks;
    for (int p = 0; p < PAIRED_BEATS; p++) begin
      int base;
      bit reached;
      base = PAIR_FIELDS * p;

      // every earlier record out, then the paired beat alone
      trace.stop_at = pairs[base];
      wait_accepted(pairs[base]);
      do begin
        @(posedge core_late);
        reached = 1;
        for (int k = 0; k < 4; k++)
          if (capture.next_record[k] < int'(pairs[base + 2 + k]))
            reached = 0;
      end while (!reached);
      wait_core(SETTLE_CYCLES);
      capture.paired_lanes = pairs[base + 1][3:0];
      trace.stop_at = pairs[base] + 1;
      wait_accepted(pairs[base] + 1);
    end

    while (!capture.all_arrived())
      @(posedge core_late);
    wait_core(SETTLE_CYCLES);
    capture.paired_lanes = '0;
    trace.stop_at = trace.MAX_BEATS;
    if (capture.paired_checks - checks_before < PAIRED_BEATS)
      fail($sformatf("%0d capture beats from %0d paired beats", capture.paired_checks - checks_before, PAIRED_BEATS));
  endtask

  // merge counters cleared once releases have been counted
  task automatic check_merge_clear(input string what);
    ahb.write(ADDR_MERGE_CLEAR, 32'h1);
    for (int k = 0; k < 4; k++)
      ahb.check(ADDR_RECORDS + 16'(4 * k), 32'h0, $sformatf("%s: RECORDS %0d after MERGE_CLEAR", what, k));
    ahb.check(ADDR_RELEASES, 32'h0, $sformatf("%s: RELEASES after MERGE_CLEAR", what));
    ahb.check(ADDR_FLUSHES, 32'h0, $sformatf("%s: FLUSHES after MERGE_CLEAR", what));
  endtask

  // A vector-table read takes its lane's decode for one cycle. Ahead of the
  // measurement window of the returns run the trace runs at full rate, and
  // the vector entries of the setup are read back until the window starts,
  // so the trace may stall for at most one cycle a read. The lane never
  // makes up those cycles, so once the trace has stalled the lane has no
  // slot in hand, and a single cycle lost in the window stalls the trace.
  localparam int TRAFFIC_READS_MIN = 4;

  // beats that one read and the stall behind it may take, so that no read
  // reaches into the window
  localparam int TRAFFIC_READ_BEATS = 64;

  function automatic bit written_vectors(input logic [47:0] writes [MAX_WRITES], input int count);
    for (int i = 0; i < count; i++)
      if (writes[i][47:32] >= ADDR_VECTORS)
        return 1;
    return 0;
  endfunction

  task automatic read_vectors_in_traffic();
    int reads;
    int stalls_before;
    int stalls;
    if (!written_vectors(setup_writes, counts[5])) begin
      fail("no vector entry in the setup to read in traffic");
      return;
    end
    stalls_before = trace.stalls;
    reads = 0;
    while (trace.accepted + TRAFFIC_READ_BEATS < trace.window_first)
      for (int i = 0; i < counts[5] && trace.accepted + TRAFFIC_READ_BEATS < trace.window_first; i++)
        if (setup_writes[i][47:32] >= ADDR_VECTORS) begin
          ahb.check(setup_writes[i][47:32], setup_writes[i][31:0], "vector entry read in traffic");
          reads++;
        end
    stalls = trace.stalls - stalls_before;
    $display("vector-table reads in traffic %0d, trace stalls %0d", reads, stalls);
    if (reads < TRAFFIC_READS_MIN)
      fail($sformatf("%0d vector-table reads while the trace ran, expected at least %0d", reads, TRAFFIC_READS_MIN));
    if (stalls > reads)
      fail($sformatf("trace stalled in %0d cycles during %0d vector-table reads, at most one a read", stalls, reads));
    if (stalls == 0)
      fail($sformatf("trace never stalled during %0d vector-table reads, so the window would hide lost cycles", reads));
  endtask

  // Trace-stall interrupt. The stall case fills lane 0 while the capture
  // output is closed, so trc_ready stays low, and each run is then a number of
  // edges with trc_valid high. runs.hex gives the count of the model's runs
  // and for each the STALL_LIMIT written, the run's length and the edge of
  // the run at which bit 10 is set (0 for none).
  localparam int STALL_FIELDS = 3;
  localparam int STALL_RUNS_MAX = 16;
  localparam int FILL_RUN = 1000;
  localparam int FILL_CYCLES = 6000;

  // irq may show a status bit from the second hclk edge after it is set, past
  // the two synchronizer stages. The fourth edge leaves room for a core cycle
  // ahead of the synchronizer and for the clock phases.
  localparam int IRQ_EDGES_MIN = 2;
  localparam int IRQ_EDGES_MAX = 4;
  localparam real IRQ_MARGIN = 10 * HCLK_PERIOD;

  int stall_counts [7];
  int irq_edges;

  task automatic next_core_sample();
    @(posedge core_late);
    #(core_quarter / 2);
  endtask

  // time of edge n of the current run, the first edge being 1
  function automatic real run_edge(input int n);
    return trace.run_first_time + core_quarter + real'(n - 1) * core_period;
  endfunction

  task automatic start_run(input int edges, input string what);
    between_core_edges();
    trace.stall_edges = edges;
    for (int i = 0; i < 4 && trace.run_length == 0; i++)
      next_core_sample();
    if (trace.run_length == 0)
      fail($sformatf("%s: no stalled edge after trc_valid rose", what));
  endtask

  task automatic wait_run_length(input int edges, input string what);
    while (trace.run_length > 0 && trace.run_length < edges)
      next_core_sample();
    if (trace.run_length < edges)
      fail($sformatf("%s: run ended at %0d edges before reaching %0d", what, trace.last_run, edges));
  endtask

  task automatic end_run(input int edges, input string what);
    while (trace.run_length > 0 || trace.stall_edges > 0)
      next_core_sample();
    if (edges > 0 && trace.last_run != edges)
      fail($sformatf("%s: run of %0d stalled edges at the pins, expected %0d", what, trace.last_run, edges));
  endtask

  // Watch bit 10 until a time. When expected, irq rises within the edges
  // above, reads of IRQ_STATUS that end before the set time give 0 and reads
  // that start after it give 1. Otherwise irq stays low and every read gives 0.
  task automatic watch_bit10(input real set_time, input bit expected, input real end_time, input string what);
    irq_edges = -1;
    fork
      begin
        int edges;
        bit reported;
        edges = 0;
        reported = 0;
        while ($realtime < end_time && !(expected && edges >= IRQ_EDGES_MAX)) begin
          @(posedge hclk_late);
          if (expected && $realtime - 0.75 * HCLK_PERIOD > set_time)
            edges++;
          if (irq === 1'b1 && irq_edges < 0)
            irq_edges = edges;
          if (!reported && irq === 1'b1 && !expected) begin
            fail($sformatf("%s: irq high with bit 10 expected clear", what));
            reported = 1;
          end else if (!reported && irq === 1'b1 && edges < IRQ_EDGES_MIN) begin
            fail($sformatf("%s: irq high %0d hclk edges after bit 10 was set at %0.3f ns, expected %0d or more", what,
                           edges, set_time, IRQ_EDGES_MIN));
            reported = 1;
          end else if (!reported && expected && edges >= IRQ_EDGES_MAX && irq !== 1'b1) begin
            fail($sformatf("%s: irq not high %0d hclk edges after bit 10 was set", what, edges));
            reported = 1;
          end
        end
      end
      begin
        while ($realtime < end_time) begin
          real started;
          logic [31:0] value;
          started = $realtime;
          ahb.read(ADDR_IRQ_STATUS, value);
          if (value[10] && !expected)
            fail($sformatf("%s: IRQ_STATUS %08h read from %0.3f to %0.3f ns, bit 10 expected clear", what, value,
                           started, $realtime));
          if (value[10] && expected && $realtime < set_time)
            fail($sformatf("%s: IRQ_STATUS %08h read from %0.3f to %0.3f ns, bit 10 set before %0.3f ns", what, value,
                           started, $realtime, set_time));
          if (!value[10] && expected && started > set_time)
            fail($sformatf("%s: IRQ_STATUS %08h read from %0.3f ns, bit 10 not set at %0.3f ns", what, value,
                           started, set_time));
        end
      end
    join
  endtask

  task automatic clear_bit10(input string what);
    int cycles;
    ahb.write(ADDR_IRQ_STATUS, STALL_BIT);
    ahb.check(ADDR_IRQ_STATUS, 32'h0, $sformatf("%s: IRQ_STATUS after clearing bit 10", what));
    ahb.wait_irq(1'b0, 6, cycles);
    if (cycles < 0)
      fail($sformatf("%s: irq still high after clearing bit 10", what));
  endtask

  // a lone run, with bit 10 set at edge set_edge of the run or never
  task automatic stall_run(input logic [31:0] limit, input int length, input int set_edge, input string what);
    real end_time;
    logic [31:0] value;
    extra_cycles += length;
    ahb.write(ADDR_STALL_LIMIT, limit);
    ahb.check(ADDR_STALL_LIMIT, limit & STALL_LIMIT_MASK, $sformatf("%s: STALL_LIMIT", what));
    start_run(length, what);
    end_time = run_edge(length + 2) + IRQ_MARGIN;
    watch_bit10(run_edge(set_edge), set_edge > 0, end_time, what);
    end_run(length, what);
    if (set_edge > 0)
      $display("%s: STALL_LIMIT %0d, %0d edges, bit 10 at edge %0d, irq high at hclk edge %0d after it", what,
               limit & STALL_LIMIT_MASK, length, set_edge, irq_edges);
    else
      $display("%s: STALL_LIMIT %0d, %0d edges, bit 10 not set", what, limit & STALL_LIMIT_MASK, length);
    ahb.read(ADDR_IRQ_STATUS, value);
    if (value !== (set_edge > 0 ? STALL_BIT : 32'h0))
      fail($sformatf("%s: IRQ_STATUS %08h after a run of %0d edges with STALL_LIMIT %0d", what, value, length,
                     limit & STALL_LIMIT_MASK));
    if (set_edge > 0)
      clear_bit10(what);
  endtask

  // lane 0 full and trc_ready low, with trc_valid low once more
  task automatic fill_lane(input string dir);
    int lane_counts [4];
    int started;
    for (int k = 0; k < 4; k++)
      lane_counts[k] = stall_counts[1 + k];
    trace.load(dir, stall_counts[0]);
    capture.load(dir, stall_counts[0], lane_counts, ctrl_shadow, ctrl_shadow);
    capture.closed = 1;
    trace.start(1'b0);
    started = cycle;
    while (trace.run_length < FILL_RUN && cycle - started < FILL_CYCLES)
      next_core_sample();
    if (trace.run_length < FILL_RUN)
      fail($sformatf("stall case: trc_ready not low for %0d edges in a row with the capture output closed", FILL_RUN));
    trace.stop_at = trace.next_beat;
    end_run(0, "filling lane 0");
    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after a run of more than 1000 edges with STALL_LIMIT 0");
  endtask

  task automatic stall_writes_in_run();
    logic [31:0] value;
    int cycles;

    // a limit below the run's length sets the bit two edges after the write, and only once a run
    ahb.write(ADDR_STALL_LIMIT, 32'h0);
    start_run(900, "limit written in a run");
    wait_run_length(200, "limit written in a run");
    ahb.write(ADDR_STALL_LIMIT, 32'd100);
    ahb.check(ADDR_IRQ_STATUS, STALL_BIT, "IRQ_STATUS after writing a limit below the run's length");
    ahb.wait_irq(1'b1, 6, cycles);
    if (cycles < 0)
      fail("irq not high after writing a limit below the run's length");
    ahb.write(ADDR_IRQ_STATUS, STALL_BIT);
    ahb.write(ADDR_STALL_LIMIT, 32'd50);
    ahb.wait_irq(1'b0, 6, cycles);
    if (cycles < 0)
      fail("irq still high after clearing bit 10 in its run");
    watch_bit10(0.0, 1'b0, run_edge(900 + 2) + IRQ_MARGIN,
                "limit written again after bit 10 was set and cleared in the run");
    end_run(900, "limit written in a run");

    // a limit ahead of the run's length is reached as if written before the run
    ahb.write(ADDR_STALL_LIMIT, STALL_LIMIT_MASK);
    start_run(700, "limit lowered in a run");
    wait_run_length(100, "limit lowered in a run");
    ahb.write(ADDR_STALL_LIMIT, 32'd300);
    if (trace.run_length >= 290)
      fail($sformatf("limit lowered in a run: the write ended at edge %0d, too late for the check", trace.run_length));
    watch_bit10(run_edge(302), 1'b1, run_edge(702) + IRQ_MARGIN, "limit lowered to 300 in a run");
    end_run(700, "limit lowered in a run");
    clear_bit10("limit lowered in a run");

    // 0 stops the bit until a later write in the run makes the limit reachable
    ahb.write(ADDR_STALL_LIMIT, 32'd500);
    start_run(1000, "limit 0 in a run");
    wait_run_length(100, "limit 0 in a run");
    ahb.write(ADDR_STALL_LIMIT, 32'h0);
    if (trace.run_length >= 490)
      fail($sformatf("limit 0 in a run: the write ended at edge %0d, too late for the check", trace.run_length));
    watch_bit10(0.0, 1'b0, run_edge(600), "limit 0 written in a run");
    ahb.write(ADDR_STALL_LIMIT, 32'd700);
    if (trace.run_length >= 690)
      fail($sformatf("limit 700 in a run: the write ended at edge %0d, too late for the check", trace.run_length));
    watch_bit10(run_edge(702), 1'b1, run_edge(1002) + IRQ_MARGIN, "limit 700 written after 0 in a run");
    end_run(1000, "limit 0 in a run");
    clear_bit10("limit 0 in a run");

    // past 65,536 edges a run is still at least 0xFFFF edges long
    extra_cycles += 66000;
    ahb.write(ADDR_STALL_LIMIT, 32'h0);
    start_run(65800, "largest limit written late in a run");
    watch_bit10(0.0, 1'b0, run_edge(65700), "largest limit written late in a run");
    ahb.write(ADDR_STALL_LIMIT, STALL_LIMIT_MASK);
    ahb.check(ADDR_IRQ_STATUS, STALL_BIT, "IRQ_STATUS after writing 0xFFFF at edge 65,700 of a run");
    ahb.write(ADDR_IRQ_STATUS, STALL_BIT);
    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS cleared in a run of more than 0xFFFF edges");
    end_run(65800, "largest limit written late in a run");
    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS at the end of a run of 65,800 edges");
  endtask

  task automatic stall_clear_in_run();
    int cycles;
    ahb.write(ADDR_STALL_LIMIT, 32'd20);
    start_run(900, "clear in a run");
    watch_bit10(run_edge(22), 1'b1, run_edge(22) + IRQ_MARGIN, "clear in a run, setting");
    ahb.write(ADDR_IRQ_STATUS, STALL_BIT);
    ahb.wait_irq(1'b0, 6, cycles);
    if (cycles < 0)
      fail("irq still high after clearing bit 10 in its run");
    if (trace.run_length == 0)
      fail("clear in a run: the run ended before the clear");
    watch_bit10(0.0, 1'b0, run_edge(900 + 2) + IRQ_MARGIN, "cleared in the run that set it");
    end_run(900, "clear in a run");
  endtask

  task automatic stall_count_clear();
    int first_edge;
    int last_edge;
    logic [31:0] value;
    ahb.write(ADDR_STALL_LIMIT, 32'd300);
    start_run(300, "COUNT_CLEAR in a run");
    wait_run_length(100, "COUNT_CLEAR in a run");
    first_edge = trace.run_length;
    ahb.write(ADDR_COUNT_CLEAR, 32'h1);
    last_edge = trace.run_length;
    for (int k = 0; k < 4; k++)
      trace.lane_beats[k] = 0;
    watch_bit10(run_edge(302), 1'b1, run_edge(302) + IRQ_MARGIN, "COUNT_CLEAR in a run");
    end_run(300, "COUNT_CLEAR in a run");
    ahb.read(ADDR_STALLS, value);
    if (int'(value) < 300 - last_edge - 1 || int'(value) > 300 - first_edge + 1)
      fail($sformatf("STALLS %0d after a COUNT_CLEAR between edges %0d and %0d of a run of 300", value, first_edge,
                     last_edge));
    trace.stalls = value;
    for (int k = 0; k < 4; k++)
      ahb.check(ADDR_BEATS + 16'(4 * k), 32'h0, $sformatf("BEATS %0d after a COUNT_CLEAR in a run", k));
    clear_bit10("COUNT_CLEAR in a run");
  endtask

  task automatic stall_ctrl_write();
    ahb.write(ADDR_STALL_LIMIT, 32'd250);
    start_run(250, "CTRL write in a run");
    wait_run_length(30, "CTRL write in a run");
    ahb.write(ADDR_CTRL, CTRL_RESET & ~32'h8);
    ctrl_shadow = CTRL_RESET & ~32'h8;
    ahb.write(ADDR_CTRL, CTRL_RESET);
    ctrl_shadow = CTRL_RESET;
    watch_bit10(run_edge(252), 1'b1, run_edge(252) + IRQ_MARGIN, "CTRL writes in a run");
    end_run(250, "CTRL write in a run");
    clear_bit10("CTRL write in a run");
  endtask

  // hresetn alone leaves the run and bit 10 as they are
  task automatic stall_hresetn();
    int cycles;

    ahb.write(ADDR_STALL_LIMIT, 32'd400);
    start_run(400, "hresetn in a run");
    wait_run_length(20, "hresetn in a run");
    between_hclk_edges();
    hresetn = 1'b0;
    repeat (8) @(posedge hclk_late);
    between_hclk_edges();
    hresetn = 1'b1;
    repeat (2) @(negedge hclk_late);
    ahb.check(ADDR_STALL_LIMIT, 32'd400, "STALL_LIMIT in the first cycle after hresetn");
    ahb.check(ADDR_IRQ_ENABLE, STALL_BIT, "IRQ_ENABLE after hresetn in a run");
    if (trace.run_length >= 390)
      fail($sformatf("hresetn in a run: checks ended at edge %0d, too late for the next check", trace.run_length));
    watch_bit10(run_edge(402), 1'b1, run_edge(402) + IRQ_MARGIN, "hresetn early in a run");
    end_run(400, "hresetn in a run");
    clear_bit10("hresetn in a run");

    // bit 10 set while the AHB-Lite side is in reset
    ahb.write(ADDR_STALL_LIMIT, 32'd100);
    start_run(600, "hresetn over bit 10");
    wait_run_length(20, "hresetn over bit 10");
    between_hclk_edges();
    hresetn = 1'b0;
    wait_run_length(200, "hresetn over bit 10");
    between_hclk_edges();
    hresetn = 1'b1;
    repeat (2) @(negedge hclk_late);
    ahb.check(ADDR_IRQ_STATUS, STALL_BIT, "IRQ_STATUS in the first cycle after hresetn");
    ahb.wait_irq(1'b1, 6, cycles);
    if (cycles < 0)
      fail("irq not high after hresetn with bit 10 set and enabled");
    end_run(600, "hresetn over bit 10");
    clear_bit10("hresetn over bit 10");
  endtask

  // No hclk cycle is given by which a write has passed to the core domain, so
  // hresetn falls once irq shows the bit that the write sets while hreadyout
  // is still low, and a write answered before that is tried again in a new
  // run. A write cut before it has passed is left out, as no cycle is given
  // at which it surely has not.
  localparam int CUT_ATTEMPTS = 8;
  localparam int CUT_RUN = 400;

  task automatic stall_write_cut();
    bit cut;
    bit asserted;
    logic [31:0] limit;
    string what;

    cut = 0;
    for (int attempt = 0; attempt < CUT_ATTEMPTS && !cut; attempt++) begin
      what = $sformatf("STALL_LIMIT write cut by hresetn, attempt %0d", attempt);
      extra_cycles += CUT_RUN;
      limit = 32'd60 + 32'(attempt);
      ahb.write(ADDR_STALL_LIMIT, 32'h0);
      start_run(CUT_RUN, what);
      wait_run_length(100, what);
      if (irq !== 1'b0)
        fail($sformatf("%s: irq high before the write", what));

      // the limit is below the run's length, so the write sets bit 10
      asserted = 0;
      fork
        ahb.write_or_cut(ADDR_STALL_LIMIT, limit, cut);
        begin
          wait (ahb.waiting);
          while (ahb.waiting && !asserted) begin
            @(posedge hclk_late);
            if (ahb.waiting && hreadyout === 1'b0 && irq === 1'b1) begin
              #(0.2);
              hresetn = 1'b0;
              asserted = 1;
            end
          end
        end
      join
      if (cut != asserted)
        fail($sformatf("%s: the write was %s, but hresetn %s", what, cut ? "cut" : "answered",
                       asserted ? "fell in its data phase" : "stayed high"));

      if (cut) begin
        repeat (8) @(posedge hclk_late);
        between_hclk_edges();
        hresetn = 1'b1;
        repeat (2) @(negedge hclk_late);
        ahb.check(ADDR_STALL_LIMIT, limit,
                  "STALL_LIMIT in the first cycle after hresetn cut a write to it that had passed to the core domain");
        ahb.check(ADDR_IRQ_STATUS, STALL_BIT, "IRQ_STATUS after hresetn cut a STALL_LIMIT write that set bit 10");
        $display("%s: hresetn fell with irq high and hreadyout low, STALL_LIMIT %0d after it", what, limit);
      end
      end_run(CUT_RUN, what);
      clear_bit10(what);
    end
    if (!cut)
      fail($sformatf("irq never rose before the response in %0d STALL_LIMIT writes, so hresetn cut none of them",
                     CUT_ATTEMPTS));
  endtask

  // a core reset ends the run, clears STALL_LIMIT and the interrupt registers, and the trace stops
  task automatic core_reset_in_run();
    between_core_edges();
    core_rst_n = 1'b0;
    wait_core(20);
    between_core_edges();
    core_rst_n = 1'b1;
    ctrl_shadow = CTRL_RESET;
    repeat (3) @(posedge hclk);
  endtask

  task automatic stall_core_resets(input string dir, input logic [31:0] runs [STALL_FIELDS * STALL_RUNS_MAX + 1]);
    int cycles;

    // with bit 10 set and enabled, first access STALL_LIMIT
    ahb.write(ADDR_STALL_LIMIT, 32'd30);
    start_run(3000, "core reset with bit 10 set");
    watch_bit10(run_edge(32), 1'b1, run_edge(32) + IRQ_MARGIN, "core reset with bit 10 set");
    core_reset_in_run();
    ahb.check(ADDR_STALL_LIMIT, 32'h0, "STALL_LIMIT in the first cycle after core reset");
    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS after core reset in a run");
    ahb.check(ADDR_IRQ_ENABLE, 32'h0, "IRQ_ENABLE after core reset in a run");
    ahb.wait_irq(1'b0, 6, cycles);
    if (cycles < 0)
      fail("irq high after core reset");
    trace.stall_edges = 0;
    trace.stop_at = trace.next_beat;
    end_run(0, "core reset with bit 10 set");

    // after the reset runs count from their first stalled edge
    fill_lane(dir);
    ahb.write(ADDR_IRQ_ENABLE, STALL_BIT);
    for (int e = 0; e < int'(runs[0]); e++)
      if (runs[1 + STALL_FIELDS * e + 1] < FILL_RUN)
        stall_run(runs[1 + STALL_FIELDS * e], runs[1 + STALL_FIELDS * e + 1], runs[1 + STALL_FIELDS * e + 2],
                  $sformatf("stall run %0d after core reset", e));

    // before the limit is reached, first access IRQ_STATUS
    ahb.write(ADDR_STALL_LIMIT, 32'd45);
    start_run(3000, "core reset early in a run");
    wait_run_length(20, "core reset early in a run");
    core_reset_in_run();
    ahb.check(ADDR_IRQ_STATUS, 32'h0, "IRQ_STATUS in the first cycle after core reset");
    ahb.check(ADDR_STALL_LIMIT, 32'h0, "STALL_LIMIT after core reset early in a run");
    if (irq !== 1'b0)
      fail("irq high after core reset early in a run");
    trace.stall_edges = 0;
    trace.stop_at = trace.next_beat;
    end_run(0, "core reset early in a run");
  endtask

  task automatic check_stall_interrupt();
    string dir;
    logic [31:0] runs [STALL_FIELDS * STALL_RUNS_MAX + 1];
    logic [31:0] status;
    logic [31:0] releases;
    int lane_counts [4];

    dir = {case_dir, "/stall"};
    read_counts(dir, stall_counts);
    $readmemh({dir, "/runs.hex"}, runs);
    if (runs[0] > STALL_RUNS_MAX) begin
      fail($sformatf("%0d stall runs in runs.hex, the bench holds %0d", runs[0], STALL_RUNS_MAX));
      runs[0] = STALL_RUNS_MAX;
    end
    extra_cycles += 8 * FILL_CYCLES;

    // the model's runs
    fill_lane(dir);
    ahb.write(ADDR_IRQ_ENABLE, STALL_BIT);
    for (int e = 0; e < int'(runs[0]); e++)
      stall_run(runs[1 + STALL_FIELDS * e], runs[1 + STALL_FIELDS * e + 1], runs[1 + STALL_FIELDS * e + 2],
                $sformatf("stall run %0d", e));

    // requests that meet a run
    stall_writes_in_run();
    stall_clear_in_run();
    stall_count_clear();
    stall_ctrl_write();
    stall_hresetn();
    stall_write_cut();
    stall_core_resets(dir, runs);

    // the stall case drains with the output open
    for (int k = 0; k < 4; k++)
      lane_counts[k] = stall_counts[1 + k];
    trace.load(dir, stall_counts[0]);
    capture.load(dir, stall_counts[0], lane_counts, CTRL_RESET, CTRL_RESET);
    capture.closed = 0;
    ahb.write(ADDR_COUNT_CLEAR, 32'h1);
    trace.stalls = 0;
    for (int k = 0; k < 4; k++)
      trace.lane_beats[k] = 0;
    trace.start(1'b1);
    wait_for_end();
    check_counters("stall case");
    check_status(status, releases);
  endtask

  // The implicit commit case follows the specfull case after a core reset,
  // with no gaps in the trace and the capture output always ready.
  localparam int SPAN_SKIP = 200;
  localparam int SPAN_CYCLES = 2000;

  task automatic run_implicit_rate();
    string dir;
    int lane_counts [4];
    int first;
    int beats;

    dir = {case_dir, "/implicit"};
    read_counts(dir, counts_next);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = counts_next[1 + k];
    extra_cycles += cycle - run_start_cycle;
    core_reset_in_run();
    trace.load(dir, counts_next[0]);
    capture.load(dir, counts_next[0], lane_counts, CTRL_RESET, CTRL_RESET);
    capture.pressure = 0;
    trace.start(1'b0);

    // beats at the pins over a span of cycles from the first beat
    wait_accepted(1);
    wait_core(SPAN_SKIP);
    first = trace.lane_beats[0];
    wait_core(SPAN_CYCLES);
    beats = trace.lane_beats[0] - first;
    $display("implicit commit case: %0d beats in %0d cycles from cycle %0d", beats, SPAN_CYCLES, SPAN_SKIP);
    if (beats < SPAN_CYCLES)
      fail($sformatf("implicit commit case: %0d beats in %0d cycles, expected %0d", beats, SPAN_CYCLES, SPAN_CYCLES));

    wait_for_end();
    end_checks("implicit commit case");
  endtask

  // Return latency. tries.hex gives the number of tries and then eleven
  // fields for each, as the generator lists them. Only committed records
  // leave a lane, so the pins see the window write of the commit in the
  // return's last beat, which follows the return's own write by one cycle
  // unless a stall falls between the two. That beat reaches the lane's input
  // port three edges after it is accepted, and the try's first record is
  // sampled on cap_tdata nine cycles after the commit's window write.
  localparam int TRY_FIELDS = 11;
  localparam int TRIES_MAX = 512;
  localparam int TRY_NONE = 0;
  localparam int TRY_READ = 1;
  localparam int TRY_WRITE = 2;
  localparam int SHAPE_ALONE = 0;
  localparam int SHAPE_CONFLICT = 1;
  localparam int PATH_CYCLES = 12;
  localparam int RETURN_CYCLES = 6;
  localparam int LATENCY_MAX = 16;
  localparam int PIN_RECORDS = 4096;
  localparam int ACCESS_WAIT = 64;
  localparam int TRY_SETTLE = 16;
  localparam int PIN_BEATS = 32768;

  int pin_cycle;
  int pin_beats;
  int pin_records [4];
  int beat_cycle [PIN_BEATS];
  int record_cycle [4 * PIN_RECORDS];

  initial begin
    pin_cycle = 0;
    pin_beats = 0;
    for (int k = 0; k < 4; k++)
      pin_records[k] = 0;
  end

  // beats and records at the pins, by their own count of core samples
  always @(posedge core_late) begin
    pin_cycle++;
    if (trc_valid === 1'b1 && trc_ready === 1'b1) begin
      if (pin_beats < PIN_BEATS)
        beat_cycle[pin_beats] = pin_cycle;
      pin_beats++;
    end
    if (cap_tvalid === 1'b1 && cap_tready === 1'b1)
      for (int j = 0; j < 4; j++)
        if (cap_tkeep[8 * j] === 1'b1) begin
          int lane;
          lane = int'(cap_tdata[64 * j + 58 +: 2]);
          if (pin_records[lane] < PIN_RECORDS)
            record_cycle[lane * PIN_RECORDS + pin_records[lane]] = pin_cycle;
          pin_records[lane]++;
        end
  end

  // try classes
  localparam int CLASSES = 5;
  localparam int CLASS_ALONE = 0;
  localparam int CLASS_VECTOR = 1;
  localparam int CLASS_CONTROL = 2;
  localparam int CLASS_STACK = 3;
  localparam int CLASS_BOTH = 4;

  function automatic string class_name(input int number);
    case (number)
      CLASS_ALONE: return "return alone";
      CLASS_VECTOR: return "vector-table access";
      CLASS_CONTROL: return "burst without stack conflict";
      CLASS_STACK: return "stack conflict";
      default: return "stack conflict and vector-table access";
    endcase
  endfunction

  // the cycles of each class that a try may take, from the exact figure up
  function automatic int class_low(input int number);
    return (number == CLASS_STACK) ? RETURN_CYCLES + 1 : RETURN_CYCLES;
  endfunction

  function automatic int class_high(input int number);
    case (number)
      CLASS_ALONE: return RETURN_CYCLES;
      CLASS_CONTROL: return RETURN_CYCLES;
      CLASS_BOTH: return RETURN_CYCLES + 2;
      default: return RETURN_CYCLES + 1;
    endcase
  endfunction

  task automatic run_latency_tries();
    logic [31:0] tries [1 + TRY_FIELDS * TRIES_MAX];
    int try_count;
    int tally [CLASSES][LATENCY_MAX];
    int class_tries [CLASSES];
    int worst;
    int total;

    for (int i = 0; i <= TRY_FIELDS * TRIES_MAX; i++)
      tries[i] = '0;
    $readmemh({case_dir, "/tries.hex"}, tries);
    try_count = tries[0];
    if (try_count > TRIES_MAX) begin
      fail($sformatf("%0d latency tries, the bench holds %0d", try_count, TRIES_MAX));
      try_count = TRIES_MAX;
    end
    for (int c = 0; c < CLASSES; c++) begin
      class_tries[c] = 0;
      for (int n = 0; n < LATENCY_MAX; n++)
        tally[c][n] = 0;
    end
    worst = 0;
    total = 0;
    pin_beats = 0;
    for (int k = 0; k < 4; k++)
      pin_records[k] = 0;

    for (int t = 0; t < try_count; t++) begin
      int base;
      int lane;
      int last_beat;
      int first_record;
      int record;
      int kind;
      int lead;
      int number;
      int latency;
      int waited;
      int shape;
      bit access_done;
      logic [15:0] address;
      logic [31:0] data;
      base = 1 + TRY_FIELDS * t;
      lane = tries[base + 2];
      last_beat = tries[base + 3];
      first_record = tries[base + 4];
      record = tries[base + 5];
      kind = tries[base + 6];
      address = tries[base + 7][15:0];
      data = tries[base + 8];
      lead = tries[base + 9];
      shape = tries[base + 10];

      // every earlier record out
      trace.stop_at = tries[base];
      wait_accepted(tries[base]);
      while (pin_records[lane] < first_record)
        @(posedge core_late);
      wait_core(TRY_SETTLE);

      // the access starts, then the return follows after the lead
      access_done = 1;
      if (kind != TRY_NONE) begin
        access_done = 0;
        fork
          begin
            if (kind == TRY_READ)
              ahb.check(address, data, $sformatf("try %0d: vector word", t));
            else
              ahb.write(address, data);
            access_done = 1;
          end
        join_none
        waited = 0;
        do begin
          @(posedge core_late);
          waited++;
        end while (!(hsel === 1'b1 && htrans === 2'b10) && waited < ACCESS_WAIT);
        if (waited >= ACCESS_WAIT)
          fail($sformatf("try %0d: no address phase for the access to %04h", t, address));
      end
      wait_core(lead);
      trace.stop_at = tries[base + 1];
      wait_accepted(tries[base + 1]);
      while (!access_done)
        @(posedge core_late);
      while (pin_records[lane] <= record)
        @(posedge core_late);

      if (record >= PIN_RECORDS || last_beat >= PIN_BEATS) begin
        fail($sformatf("try %0d: record %0d or beat %0d past the bench's tables", t, record, last_beat));
        continue;
      end
      latency = record_cycle[lane * PIN_RECORDS + first_record] - beat_cycle[last_beat] - PATH_CYCLES;
      if (shape == SHAPE_ALONE)
        number = (kind == TRY_NONE) ? CLASS_ALONE : CLASS_VECTOR;
      else if (shape == SHAPE_CONFLICT)
        number = (kind == TRY_NONE) ? CLASS_STACK : CLASS_BOTH;
      else
        number = CLASS_CONTROL;
      class_tries[number]++;
      total++;
      if (latency >= 0 && latency < LATENCY_MAX)
        tally[number][latency]++;
      if (latency > worst)
        worst = latency;
      if (latency < class_low(number) || latency > class_high(number))
        fail($sformatf("try %0d (%s, lane %0d, lead %0d): return to window in %0d cycles, expected %0d to %0d",
                       t, class_name(number), lane, lead, latency, class_low(number), class_high(number)));
    end

    // results
    for (int c = 0; c < CLASSES; c++) begin
      string line;
      line = "";
      for (int n = 0; n < LATENCY_MAX; n++)
        if (tally[c][n] > 0)
          line = {line, $sformatf(", %0d in %0d cycles", tally[c][n], n)};
      $display("return to window, %s: %0d tries%s", class_name(c), class_tries[c], line);
    end
    $display("FIGURE return_to_window_cycles %0d", worst);
    if (total == 0)
      fail("no latency try in the case");
    if (tally[CLASS_VECTOR][RETURN_CYCLES + 1] == 0)
      fail("no vector-table access delayed a return");
    if (tally[CLASS_BOTH][RETURN_CYCLES + 2] == 0)
      fail("no return met both a vector-table access and the stack conflict");
  endtask

  task automatic run_case();
    int lane_counts [4];
    logic [31:0] ctrl_start;
    logic [31:0] ctrl_end;
    bit throughput;

    case_dir = {"tests/cases/", test_name};
    read_counts(case_dir, counts);
    if (counts[5] > 0)
      $readmemh({case_dir, "/config.hex"}, setup_writes, 0, counts[5] - 1);
    if (counts[6] > 0)
      $readmemh({case_dir, "/config_mid.hex"}, middle_writes, 0, counts[6] - 1);
    for (int k = 0; k < 4; k++)
      lane_counts[k] = counts[1 + k];
    throughput = (test_name == "workload" || test_name == "returns" || test_name == "idle");

    check_reset_values();
    if (test_name == "registers")
      check_registers_idle();
    apply_writes(setup_writes, counts[5], 1'b0);

    ctrl_start = ctrl_shadow;
    ctrl_end = ctrl_after(ctrl_start, middle_writes, counts[6]);
    if (test_name == "slotmap" && counts[6] == 0)
      ctrl_end = swap_lanes_0_1(ctrl_start);
    trace.load(case_dir, counts[0]);
    capture.load(case_dir, counts[0], lane_counts, ctrl_start, ctrl_end);
    if (!capture.order_enabled)
      $display("note: lane time steps back in this case, so merge order is not checked");

    // the restart episodes and the latency tries pace the trace themselves
    if (test_name == "restart" || test_name == "latency")
      trace.stop_at = 0;
    trace.start(!throughput && test_name != "latency");
    capture.pressure = !throughput && test_name != "restart" && test_name != "latency";

    // traffic
    if (test_name == "restart") begin
      run_flush_holds();
      run_restart_episodes();
      run_paired_beats();
    end else if (test_name == "slotmap" && counts[6] == 0) begin
      wait_accepted(counts[0] / 3);
      ahb.write(ADDR_CTRL, ctrl_end);
      ctrl_shadow = ctrl_end;
    end else if (counts[6] > 0) begin
      wait_accepted(counts[0] / 8);
      apply_writes(middle_writes, counts[6], 1'b1);
    end
    if (test_name == "registers") begin
      wait_accepted(counts[0] / 4);
      check_counters_live();
    end
    if (test_name == "returns")
      read_vectors_in_traffic();
    if (test_name == "latency") begin
      run_latency_tries();
      trace.stop_at = trace.MAX_BEATS;
    end

    wait_for_end();

    // results
    if (throughput) begin
      int rate;
      rate = trace.window_rate();
      if (test_name == "workload") begin
        $display("FIGURE lane_beats_per_kcycle %0d", rate);
        $display("FIGURE measure_start_ns %0d", int'(trace.window_start_time));
        $display("FIGURE measure_end_ns %0d", int'(trace.window_end_time));
      end else begin
        $display("lane beats per 1000 cycles %0d over %0d cycles, %0d stalls",
                 rate, trace.window_end_cycle - trace.window_start_cycle,
                 trace.window_end_stalls - trace.window_start_stalls);
      end
      if (rate < 1000)
        fail($sformatf("%0d beats per 1000 cycles in the measurement window, expected 1000", rate));
    end

    if (test_name == "registers") begin
      check_counters("registers");
      check_registers_end();
      check_stall_interrupt();
      check_timestamp_flags();
    end else begin
      logic [31:0] status;
      logic [31:0] releases;
      check_counters(test_name);
      check_status(status, releases);
      if (test_name == "hold" && !status[9])
        fail("no flush requested in the hold case, so the hold never ended by a flush");
      if (test_name == "staggered" && status[9:8] != 2'b00)
        fail($sformatf("IRQ_STATUS %08h, a flush or release in a case whose timestamps rise and are committed at once",
                       status));
      if (test_name == "restart") begin
        check_merge_clear(test_name);
        run_flush_sweep();
        check_merge_clear("flush sweep");
        run_cancel_sweep();
        check_merge_clear("cancel sweep");
        run_release_sweep();
        check_merge_clear("release sweep");
        run_refresh_sweep();
        check_merge_clear("refresh sweep");
        run_role_sweep();
      end
    end

    if (test_name == "specfull")
      run_implicit_rate();
  endtask

  // a second case in the same run starts from a core reset
  task automatic reset_between_cases();
    between_core_edges();
    core_rst_n = 1'b0;
    wait_core(8);
    ctrl_shadow = CTRL_RESET;
    between_core_edges();
    core_rst_n = 1'b1;
    wait_core(6);
    repeat (4) @(posedge hclk_late);
  endtask

  task automatic finish_run();
    int total;
    total = failures + trace.failures + capture.failures + ahb.failures;
    $display("test %s: %0d beats, records %0d %0d %0d %0d, %0d order checks, longest bus wait %0d hclk cycles",
             test_name, trace.accepted, capture.records_seen[0], capture.records_seen[1],
             capture.records_seen[2], capture.records_seen[3], capture.order_checks, ahb.longest_wait);
    $display("FIGURE cycles %0d", cycle - run_start_cycle);
    if (total == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d check failures", total);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 1.176;
    core_quarter = $floor(core_period * 250.0 + 0.5) / 1000.0;
    fork
      run_core_clock();
      run_hclk();
      watchdog();
    join_none

    power_on_reset();
    run_start_cycle = cycle;
    if (test_name == "resets")
      run_resets();
    else
      run_case();
    if ($value$plusargs("next=%s", next_name)) begin
      reset_between_cases();
      test_name = next_name;
      run_case();
    end
    finish_run();
  end

endmodule
