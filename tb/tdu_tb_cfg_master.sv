`timescale 1ns/1ps

module tdu_tb_cfg_master (
  input  logic        core_late,
  input  logic        rst_n,
  output logic        cfg_req,
  output logic        cfg_we,
  output logic [9:0]  cfg_addr,
  output logic [31:0] cfg_wdata,
  input  logic        cfg_ack,
  input  logic [31:0] cfg_rdata
);

  localparam int TIMEOUT = 64;

  int failures;
  int accesses;
  int cut;

  initial begin
    failures = 0;
    accesses = 0;
    cut = 0;
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("cfg master: %s", text);
  endtask

  // Raise the request after an edge, hold it until cfg_ack is sampled and drop
  // it in the next cycle. The top's master shares the partition's reset, so a
  // reset sampled during the access drops the request with no answer.
  task automatic access(input bit write, input logic [9:0] addr, input logic [31:0] wdata,
                        output logic [31:0] rdata, output bit answered);
    int waited;
    answered = 1'b0;
    rdata = '0;
    waited = 0;
    @(negedge core_late);
    cfg_req = 1'b1;
    cfg_we = write;
    cfg_addr = addr;
    cfg_wdata = wdata;
    forever begin
      @(posedge core_late);
      if (rst_n !== 1'b1) begin
        cut++;
        break;
      end
      if (cfg_ack === 1'b1) begin
        answered = 1'b1;
        rdata = cfg_rdata;
        break;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("%s %03h: no cfg_ack in %0d cycles", write ? "write" : "read", addr, TIMEOUT));
        $display("BENCH FAIL");
        $finish;
      end
    end
    @(negedge core_late);
    cfg_req = 1'b0;
    cfg_we = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    accesses++;
  endtask

  task automatic write(input logic [9:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit answered;
    access(1'b1, addr, data, unused, answered);
    if (!answered)
      fail($sformatf("write %03h cut by a reset", addr));
  endtask

  task automatic check(input logic [9:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    bit answered;
    access(1'b0, addr, '0, data, answered);
    if (!answered)
      fail($sformatf("%s: read %03h cut by a reset", what, addr));
    else if (data !== expected)
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, addr, data, expected));
  endtask

endmodule
