module tdu_counter #(
  parameter int BYTES = 4
) (
  input  logic                 core_clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic                 increment,
  output logic [8*BYTES-1:0]   value
);

  logic [BYTES-1:0][7:0] count;
  logic [BYTES-1:0][7:0] count_next;
  logic [BYTES-1:0]      full;
  logic                  carry;

  // the carry into each byte comes from registered all-ones flags and never ripples through the whole width
  always_comb begin
    carry = increment;
    for (int b = 0; b < BYTES; b++) begin
      count_next[b] = count[b] + 8'(carry);
      carry = carry & full[b];
    end
  end

  // a clear wins over an increment
  always_ff @(posedge core_clk) begin
    if (!rst_n || clear) begin
      count <= '0;
      full <= '0;
    end else begin
      count <= count_next;
      for (int b = 0; b < BYTES; b++) begin
        full[b] <= count_next[b] == 8'hFF;
      end
    end
  end

  assign value = count;

endmodule
