module tdu_capture_out (
  input  logic         core_clk,
  input  logic         rst_n,
  input  logic         scan_en,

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

  logic                    out_valid;
  logic                    skid_valid;
  logic [PAYLOAD_BITS-1:0] out_payload;
  logic [PAYLOAD_BITS-1:0] skid_payload;
  logic                    in_fire;
  logic                    out_free;
  logic                    out_load;
  logic                    skid_load;
  logic                    out_clk;
  logic                    skid_clk;

  // skid buffer with the output register on the pins
  assign m_axis_tready = !skid_valid;
  assign in_fire = m_axis_tvalid && !skid_valid;
  assign out_free = !out_valid || cap_tready;
  assign out_load = out_free && (skid_valid || in_fire);
  assign skid_load = !out_free && in_fire;

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        out_valid <= skid_valid || in_fire;
        skid_valid <= 1'b0;
      end else if (in_fire) begin
        skid_valid <= 1'b1;
      end
    end
  end

  // cap_tready arrives late in the cycle, so it reaches the payload registers only through their clock gates
  // the gate also opens in reset, so that tkeep and tlast reset with the valid
  tdu_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(out_load || !rst_n),
    .scan_en(scan_en),
    .gated_clk(out_clk)
  );

  tdu_clock_gate u_skid_gate (
    .clk(core_clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_payload[255:0] <= skid_valid ? skid_payload[255:0] : m_axis_tdata;
  end

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_payload[PAYLOAD_BITS-1:256] <= '0;
    end else begin
      out_payload[PAYLOAD_BITS-1:256] <= skid_valid ? skid_payload[PAYLOAD_BITS-1:256] : {m_axis_tlast, m_axis_tkeep};
    end
  end

  always_ff @(posedge skid_clk) begin
    skid_payload <= {m_axis_tlast, m_axis_tkeep, m_axis_tdata};
  end

  assign cap_tvalid = out_valid && rst_n;
  assign {cap_tlast, cap_tkeep, cap_tdata} = out_payload;

endmodule
