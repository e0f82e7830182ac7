module tdu_capture_out (
  input  logic         core_clk,
  input  logic         rst_n,

  input  logic         m_axis_tvalid,
  output logic         m_axis_tready,
  input  logic [255:0] m_axis_tdata,
  input  logic [31:0]  m_axis_tkeep,
  input  logic         m_axis_tlast,

  output logic         cap_tvalid,
  input  logic         cap_tready,
  output logic [255:0] cap_tdata,
  output logic [31:0]  cap_tkeep,
  output logic         cap_tlast
);

  localparam int PAYLOAD_BITS = 256 + 32 + 1;

  logic [1:0][PAYLOAD_BITS-1:0] entry;
  logic                         write_pointer;
  logic                         read_pointer;
  logic [1:0]                   count;
  logic [1:0]                   count_next;
  logic                         ready_q;
  logic                         in_fire;
  logic                         out_fire;

  // two entries behind a read pointer keep cap_tready away from the payload registers
  assign m_axis_tready = ready_q;
  assign in_fire = m_axis_tvalid & ready_q;
  assign cap_tvalid = (count != 2'd0) & rst_n;
  assign out_fire = cap_tvalid & cap_tready;
  assign count_next = count + 2'(in_fire) - 2'(out_fire);

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      count <= '0;
      ready_q <= 1'b1;
      write_pointer <= 1'b0;
      read_pointer <= 1'b0;
    end else begin
      count <= count_next;
      ready_q <= count_next != 2'd2;
      if (in_fire) begin
        write_pointer <= ~write_pointer;
      end
      if (out_fire) begin
        read_pointer <= ~read_pointer;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    for (int i = 0; i < 2; i++) begin
      if (in_fire && write_pointer == 1'(i)) begin
        entry[i] <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
      end
    end
  end

  assign {cap_tlast, cap_tkeep, cap_tdata} = entry[read_pointer];

endmodule
