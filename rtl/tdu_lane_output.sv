module tdu_lane_output
  import tdu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [8:0]       committed,
  output logic [1:0]       read_count,
  input  logic [1:0][63:0] read_record,
  input  logic [1:0]       read_returned,
  output logic [1:0]       sent_timestamps,

  output logic [1:0]       rec_valid,
  output logic [127:0]     rec_data,
  input  logic             rec_credit
);

  localparam int CREDIT_BITS = $clog2(MERGE_MAX_CREDITS + 1);

  logic                   credit_pulse;
  logic [CREDIT_BITS-1:0] credits;
  logic                   send;

  always_ff @(posedge clk) begin
    if (rst) begin
      credit_pulse <= 1'b0;
    end else begin
      credit_pulse <= rec_credit;
    end
  end

  // one credit per transfer
  assign send = credits != '0 && committed != '0;
  assign read_count = !send ? 2'd0 : (committed == 9'd1 ? 2'd1 : 2'd2);

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      rec_valid <= '0;
    end else begin
      credits <= credits + CREDIT_BITS'(credit_pulse) - CREDIT_BITS'(send);
      rec_valid <= {read_returned == 2'd2, read_returned != 2'd0};
    end
  end

  // port register
  logic data_clk;

  tdu_clock_gate u_data_gate (
    .clk      (clk),
    .enable   (read_returned != 2'd0),
    .scan_en  (scan_en),
    .gated_clk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    rec_data <= {read_record[1], read_record[0]};
  end

  assign sent_timestamps = 2'(rec_valid[0] && rec_data[63:60] == KIND_TIMESTAMP)
                           + 2'(rec_valid[1] && rec_data[127:124] == KIND_TIMESTAMP);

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) send -> credits != '0);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   credit_pulse -> credits < CREDIT_BITS'(MERGE_MAX_CREDITS));
`endif

endmodule
