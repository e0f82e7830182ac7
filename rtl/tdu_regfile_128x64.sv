module tdu_regfile_128x64 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,
  input  logic        write,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata
);

  logic read_clk;
  logic write_clk;

  tdu_clock_gate u_read_gate (
    .clk      (clk),
    .enable   (read),
    .scan_en  (scan_en),
    .gated_clk(read_clk)
  );

  tdu_clock_gate u_write_gate (
    .clk      (clk),
    .enable   (write),
    .scan_en  (scan_en),
    .gated_clk(write_clk)
  );

  fakeregfile_128x64 u_macro (
    .rclk     (read_clk),
    .ren_in   (read),
    .raddr_in (raddr),
    .rdata_out(rdata),
    .wclk     (write_clk),
    .wen_in   (write),
    .waddr_in (waddr),
    .wdata_in (wdata),
    .wmask_in ({64{1'b1}})
  );

endmodule
