module tdu_vector_table (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        config_busy,
  input  logic        lookup,
  input  logic [6:0]  lookup_vector,
  output logic [47:0] vector_target
);

  // byte offsets are word aligned
  logic [1:0] unused_offset;

  assign unused_offset = cfg_addr[1:0];

  logic        request;
  logic        request_seen;
  logic        write;
  logic [9:2]  address;
  logic [31:0] wdata;

  always_ff @(posedge clk) begin
    if (rst) begin
      request <= 1'b0;
      request_seen <= 1'b0;
    end else begin
      request <= cfg_req;
      request_seen <= request;
    end
  end

  always_ff @(posedge clk) begin
    write <= cfg_we;
    address <= cfg_addr[9:2];
    wdata <= cfg_wdata;
  end

  // access
  // An access takes the SRAM in the cycle in which the registered request
  // rises, and the decode holds back its lookup in that cycle.
  logic        start;
  logic        low_write;
  logic        low_clk;
  logic [31:0] low_word;
  logic [63:0] rdata;

  assign start = request && !request_seen;
  assign low_write = write && !address[2];
  assign config_busy = start && !low_write;

  tdu_clock_gate u_low_gate (
    .clk      (clk),
    .enable   (start && low_write),
    .scan_en  (scan_en),
    .gated_clk(low_clk)
  );

  always_ff @(posedge low_clk) begin
    low_word <= wdata;
  end

  tdu_sram_128x64 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (config_busy || lookup),
    .write  (config_busy && write),
    .addr   (config_busy ? address[9:3] : lookup_vector),
    .wdata  ({wdata, low_word}),
    .rdata  (rdata)
  );

  // response
  logic respond;
  logic read_back;
  logic high_word;

  always_ff @(posedge clk) begin
    if (rst) begin
      respond <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      respond <= start;
      cfg_ack <= respond;
    end
  end

  always_ff @(posedge clk) begin
    read_back <= start && !write;
    high_word <= address[2];
    if (respond) begin
      cfg_rdata <= !read_back ? 32'h0 : high_word ? rdata[63:32] : rdata[31:0];
    end
  end

  // lookup data
  // The entry is held after its first cycle, because a configuration access
  // may take the SRAM while record formation is stalled.
  logic        lookup_done;
  logic        hold_clk;
  logic [47:0] vector_held;

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_done <= 1'b0;
    end else begin
      lookup_done <= lookup;
    end
  end

  tdu_clock_gate u_hold_gate (
    .clk      (clk),
    .enable   (lookup_done),
    .scan_en  (scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    vector_held <= rdata[47:0];
  end

  assign vector_target = lookup_done ? rdata[47:0] : vector_held;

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !(lookup && config_busy));
`endif

endmodule
