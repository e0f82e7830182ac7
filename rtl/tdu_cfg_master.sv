module tdu_cfg_master #(
  parameter int TARGETS = 5
) (
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic                          start,
  input  logic [TARGETS-1:0]            target,
  input  logic                          write,
  input  logic [9:0]                    addr,
  input  logic [31:0]                   wdata,
  output logic                          done,
  output logic [31:0]                   rdata,

  output logic [TARGETS-1:0]            cfg_req,
  output logic                          cfg_we,
  output logic [9:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic [TARGETS-1:0]            cfg_ack,
  input  logic [TARGETS-1:0][31:0]      cfg_rdata
);

  logic [TARGETS-1:0]       ack_q;
  logic [TARGETS-1:0][31:0] rdata_q;
  logic [TARGETS-1:0]       answered;
  logic [31:0]              answer;

  // partition port registers
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ack_q <= '0;
    end else begin
      ack_q <= cfg_ack;
    end
  end

  always_ff @(posedge core_clk) begin
    rdata_q <= cfg_rdata;
  end

  // level request, dropped once the acknowledge is seen
  assign answered = ack_q & cfg_req;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_req <= '0;
      done <= 1'b0;
    end else begin
      done <= |answered;
      if (start) begin
        cfg_req <= target;
      end else if (|answered) begin
        cfg_req <= '0;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      cfg_we <= 1'b0;
      cfg_addr <= '0;
      cfg_wdata <= '0;
    end else if (start) begin
      cfg_we <= write;
      cfg_addr <= addr;
      cfg_wdata <= wdata;
    end
  end

  // read data of the answering partition
  always_comb begin
    answer = '0;
    for (int t = 0; t < TARGETS; t++) begin
      answer |= answered[t] ? rdata_q[t] : '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (|answered) begin
      rdata <= answer;
    end
  end

endmodule
