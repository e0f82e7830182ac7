module tdu_trace_in
  import tdu_pkg::*;
#(
  parameter int CREDIT_BITS = $clog2(SLOT_CREDITS + 1)
) (
  input  logic                                   core_clk,
  input  logic                                   rst_n,

  input  logic                                   trc_valid,
  output logic                                   trc_ready,
  input  logic [NUM_LANES-1:0][63:0]             trc_data,

  input  logic                                   ctrl_write,
  input  logic [NUM_LANES-1:0]                   ctrl_enable_wdata,
  input  logic [NUM_LANES-1:0][1:0]              ctrl_map_wdata,
  output logic [NUM_LANES-1:0]                   lane_enable,
  output logic [NUM_LANES-1:0][1:0]              slot_map,

  output logic [NUM_LANES-1:0]                   slot_valid,
  output logic [NUM_LANES-1:0][63:0]             slot_data,
  input  logic [NUM_LANES-1:0]                   slot_credit,

  output logic [NUM_LANES-1:0]                   beat_sent,
  output logic                                   stall,
  output logic [NUM_LANES-1:0][CREDIT_BITS-1:0]  credit_count
);

  localparam logic [NUM_LANES-1:0] ENABLE_RESET = '1;
  localparam logic [NUM_LANES-1:0][1:0] MAP_RESET = {2'd3, 2'd2, 2'd1, 2'd0};

  logic                                  ready_q;
  logic                                  accept;
  logic [NUM_LANES-1:0]                  enable_next;

  logic [NUM_LANES-1:0][63:0]            west_data;
  logic [NUM_LANES-1:0]                  west_valid;
  logic [NUM_LANES-1:0][1:0]             west_map;
  logic [NUM_LANES-1:0][63:0]            selected;
  logic [NUM_LANES-1:0]                  mid_valid;
  logic [NUM_LANES-1:0][63:0]            mid_data;
  logic [NUM_LANES-1:0]                  near_valid;
  logic [NUM_LANES-1:0][63:0]            near_data;

  logic [NUM_LANES-1:0]                  credit_near;
  logic [NUM_LANES-1:0]                  credit_mid;
  logic [NUM_LANES-1:0]                  credit_west;
  logic [NUM_LANES-1:0]                  sent;
  logic [NUM_LANES-1:0][CREDIT_BITS-1:0] credit_base;
  logic [NUM_LANES-1:0][CREDIT_BITS-1:0] credit_next;
  logic [NUM_LANES-1:0]                  lane_ok;

  // slot map and lane enables
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      lane_enable <= ENABLE_RESET;
      slot_map <= MAP_RESET;
    end else if (ctrl_write) begin
      lane_enable <= ctrl_enable_wdata;
      slot_map <= ctrl_map_wdata;
    end
  end

  assign enable_next = ctrl_write ? ctrl_enable_wdata : lane_enable;

  // west input register
  assign trc_ready = ready_q & rst_n;
  assign accept = trc_valid & trc_ready;
  assign sent = {NUM_LANES{accept}} & lane_enable;

  always_ff @(posedge core_clk) begin
    west_data <= trc_data;
    west_map <= slot_map;
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      west_valid <= '0;
      stall <= 1'b0;
    end else begin
      west_valid <= sent;
      stall <= trc_valid & ~trc_ready;
    end
  end

  assign beat_sent = west_valid;

  // slot selector, then the stages toward the lanes
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      selected[k] = west_data[west_map[k]];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      mid_valid <= '0;
      near_valid <= '0;
    end else begin
      mid_valid <= west_valid;
      near_valid <= mid_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int k = 0; k < NUM_LANES; k++) begin
      if (west_valid[k]) begin
        mid_data[k] <= selected[k];
      end
      if (mid_valid[k]) begin
        near_data[k] <= mid_data[k];
      end
    end
  end

  assign slot_valid = near_valid;
  assign slot_data = near_data;

  // credit return
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_near <= '0;
      credit_mid <= '0;
      credit_west <= '0;
    end else begin
      credit_near <= slot_credit;
      credit_mid <= credit_near;
      credit_west <= credit_mid;
    end
  end

  // credit counters
  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      credit_base[k] = credit_count[k] + CREDIT_BITS'(credit_west[k]);
      credit_next[k] = sent[k] ? credit_base[k] - 1'b1 : credit_base[k];
      lane_ok[k] = sent[k] ? credit_base[k] > CREDIT_BITS'(1) : credit_base[k] != '0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      credit_count <= {NUM_LANES{CREDIT_BITS'(SLOT_CREDITS)}};
    end else begin
      credit_count <= credit_next;
    end
  end

  // ready for the next beat, judged against the enables that will steer it
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ready_q <= 1'b1;
    end else begin
      ready_q <= &(~enable_next | lane_ok);
    end
  end

endmodule
