module tdu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_qn;
  logic second_qn;
  logic reset_q;
  logic test_mode_n;

  // the first stage resets and the second sets, which lets the second take the first's QN with no gate between them
  DFFASRHQNx1_ASAP7_75t_R u_first_stage (
    .CLK(clk),
    .D(1'b1),
    .RESETN(reset_in_n),
    .SETN(1'b1),
    .QN(first_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_second_stage (
    .CLK(clk),
    .D(first_qn),
    .RESETN(1'b1),
    .SETN(reset_in_n),
    .QN(second_qn)
  );

  always_ff @(posedge clk) begin
    reset_q <= second_qn;
  end

  // bypass placed after the register, where scan shift through it cannot disturb the reset.
  // kit cells keep the select visible, so that test_mode held at 0 cuts the raw reset from every timing path.
  INVx1_ASAP7_75t_R u_bypass_select (
    .A(test_mode),
    .Y(test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1(test_mode),
    .A2(reset_in_n),
    .B1(test_mode_n),
    .B2(reset_q),
    .Y(reset_out_n)
  );

endmodule
