module tdu_merge_regs
  import tdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,

  input  logic                      cfg_req,
  input  logic                      cfg_we,
  input  logic [9:0]                cfg_addr,
  input  logic                      cfg_clear,
  output logic                      cfg_ack,
  output logic [31:0]               cfg_rdata,

  input  logic [NUM_LANES-1:0][2:0] sent,
  input  logic                      release_event,
  input  logic                      flush_event
);

  localparam logic [9:0] ADDR_RECORDS = 10'h030;
  localparam logic [9:0] ADDR_RELEASES = 10'h040;
  localparam logic [9:0] ADDR_FLUSHES = 10'h044;
  localparam logic [9:0] ADDR_MERGE_CLEAR = 10'h04C;

  // port registers
  logic       request;
  logic       request_seen;
  logic       write;
  logic [9:0] address;
  logic       clear_bit;
  logic       start;
  logic       clear;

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
    address <= cfg_addr;
    clear_bit <= cfg_clear;
  end

  assign start = request & ~request_seen;
  assign clear = start & write & (address == ADDR_MERGE_CLEAR) & clear_bit;

  // counters
  logic [NUM_LANES-1:0][31:0] records;
  logic [31:0]                releases;
  logic [31:0]                flushes;

  always_ff @(posedge clk) begin
    if (rst | clear) begin
      records <= '0;
      releases <= '0;
      flushes <= '0;
    end else begin
      for (int j = 0; j < NUM_LANES; j++) begin
        records[j] <= records[j] + 32'(sent[j]);
      end
      releases <= releases + 32'(release_event);
      flushes <= flushes + 32'(flush_event);
    end
  end

  // reads return the value before this cycle's increment
  logic [31:0] value;

  always_comb begin
    value = '0;
    for (int j = 0; j < NUM_LANES; j++) begin
      if (address == ADDR_RECORDS + 10'(4 * j)) begin
        value = records[j];
      end
    end
    if (address == ADDR_RELEASES) begin
      value = releases;
    end
    if (address == ADDR_FLUSHES) begin
      value = flushes;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= start;
      if (start) begin
        cfg_rdata <= write ? '0 : value;
      end
    end
  end

endmodule
