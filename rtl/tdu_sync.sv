module tdu_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic first_qn;
  logic second_qn;

  DFFHQNx1_ASAP7_75t_R u_first_stage (
    .CLK(clk),
    .D(d),
    .QN(first_qn)
  );

  always_ff @(posedge clk) begin
    second_qn <= first_qn;
  end

  assign q = ~second_qn;

endmodule
