module tdu_merge_output
  import tdu_pkg::*;
(
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      beat_valid,
  input  logic [3:0]                beat_slots,
  input  logic [255:0]              beat_data,
  output logic                      beat_ready,

  output logic                      m_axis_tvalid,
  input  logic                      m_axis_tready,
  output logic [255:0]              m_axis_tdata,
  output logic [31:0]               m_axis_tkeep,
  output logic                      m_axis_tlast,

  output logic [NUM_LANES-1:0][2:0] sent,
  output logic [NUM_LANES-1:0]      sent_error,
  output logic [NUM_LANES-1:0]      sent_spec
);

  localparam int SLOTS = 4;

  logic         main_valid;
  logic [3:0]   main_slots;
  logic [255:0] main_data;
  logic         skid_valid;
  logic [3:0]   skid_slots;
  logic [255:0] skid_data;
  logic         main_load;
  logic         main_clk;
  logic         skid_clk;
  logic         taken;

  // The skid register follows the beat input while it is empty, so the ready
  // input steers only the output register. The order stage sends a beat only
  // while the skid register is empty.
  assign main_load = ~main_valid | m_axis_tready;
  assign beat_ready = ~skid_valid;
  assign taken = main_valid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (rst) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (main_load) begin
      main_valid <= skid_valid | beat_valid;
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= skid_valid | beat_valid;
    end
  end

  tdu_clock_gate u_main_gate (
    .clk      (clk),
    .enable   (main_load),
    .scan_en  (scan_en),
    .gated_clk(main_clk)
  );

  tdu_clock_gate u_skid_gate (
    .clk      (clk),
    .enable   (beat_ready),
    .scan_en  (scan_en),
    .gated_clk(skid_clk)
  );

  // the gate is open while the register is empty, so the slots take the reset
  always_ff @(posedge main_clk) begin
    if (rst) begin
      main_slots <= '0;
    end else begin
      main_slots <= skid_valid ? skid_slots : beat_slots;
    end
  end

  always_ff @(posedge main_clk) begin
    main_data <= skid_valid ? skid_data : beat_data;
  end

  always_ff @(posedge skid_clk) begin
    skid_slots <= beat_slots;
    skid_data <= beat_data;
  end

  assign m_axis_tvalid = main_valid;
  assign m_axis_tdata = main_data;
  assign m_axis_tlast = 1'b1;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      m_axis_tkeep[8 * s +: 8] = {8{main_slots[s]}};
    end
  end

  // records of each lane in a beat that is taken
  logic [NUM_LANES-1:0][2:0] beat_count;
  logic [NUM_LANES-1:0]      beat_error;
  logic [NUM_LANES-1:0]      beat_spec;

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      beat_count[j] = '0;
      beat_error[j] = 1'b0;
      beat_spec[j] = 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        if (main_slots[s] && (main_data[64 * s + 58 +: 2] == 2'(j))) begin
          beat_count[j] = beat_count[j] + 3'd1;
          beat_error[j] |= main_data[64 * s + 60 +: 4] == KIND_ERROR;
          // bit 48 of a timestamp record is part of its time
          beat_spec[j] |= main_data[64 * s + FLAG_SPECULATIVE] & (main_data[64 * s + 60 +: 4] != KIND_TIMESTAMP);
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      sent <= '0;
      sent_error <= '0;
      sent_spec <= '0;
    end else begin
      sent <= taken ? beat_count : '0;
      sent_error <= taken ? beat_error : '0;
      sent_spec <= taken ? beat_spec : '0;
    end
  end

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

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !$past(m_axis_tvalid && !m_axis_tready)
      || (m_axis_tvalid && m_axis_tdata == $past(m_axis_tdata) && m_axis_tkeep == $past(m_axis_tkeep)));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !m_axis_tvalid || main_slots inside {4'b0001, 4'b0011, 4'b0111, 4'b1111});
`endif

endmodule
