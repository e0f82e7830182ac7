module tdu_merge_order
  import tdu_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst,

  input  logic [NUM_LANES-1:0][1:0]           head_valid,
  input  logic [NUM_LANES-1:0][1:0]           head_stamp,
  input  logic [NUM_LANES-1:0][1:0][61:0]     head_data,
  input  logic [NUM_LANES-1:0]                nonempty,
  input  logic [NUM_LANES-1:0]                hold,
  input  logic [NUM_LANES-1:0]                stamp_held,
  input  logic [NUM_LANES-1:0]                stamp_arriving,
  input  logic [NUM_LANES-1:0][55:0]          bound_time,
  input  logic [NUM_LANES-1:0][55:0]          lane_time,
  input  logic [NUM_LANES-1:0]                stamp_taken,
  input  logic [NUM_LANES-1:0]                bound_drop,
  output logic [NUM_LANES-1:0][1:0]           take,

  input  logic                                beat_ready,
  output logic                                beat_valid,
  output logic [3:0]                          beat_slots,
  output logic [255:0]                        beat_data,

  output logic [NUM_LANES-1:0]                flush,
  output logic                                flush_event,
  output logic                                release_event
);

  localparam int SLOTS = 4;

  // eligibility from bounds and lane times
  logic [NUM_LANES-1:0]                bounded;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] bound_below;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] bound_equal;
  logic [NUM_LANES-1:0][NUM_LANES-1:0] bound_behind;
  logic [NUM_LANES-1:0]                lane_clear;
  logic [NUM_LANES-1:0]                stamp_clear;
  logic [NUM_LANES-1:0]                tie_clear;
  logic [NUM_LANES-1:0]                lane_clear_q;
  logic [NUM_LANES-1:0]                stamp_clear_q;
  logic [NUM_LANES-1:0]                tie_clear_q;
  logic [NUM_LANES-1:0]                holding;
  logic [NUM_LANES-1:0]                holding_q;

  // a stamp in the input register counts as held, as it is in the queue next cycle
  assign bounded = stamp_held | stamp_arriving | hold;

  // Times are compared byte by byte and the results joined as a tree, which keeps
  // this stage shallow.
  function automatic logic [1:0] compare_time(input logic [55:0] left, input logic [55:0] right);
    logic [6:0] below;
    logic [6:0] equal;
    logic [3:0] pair_below;
    logic [3:0] pair_equal;
    logic [1:0] half_below;
    logic [1:0] half_equal;
    for (int b = 0; b < 7; b++) begin
      below[b] = left[8 * b +: 8] < right[8 * b +: 8];
      equal[b] = left[8 * b +: 8] == right[8 * b +: 8];
    end
    for (int p = 0; p < 3; p++) begin
      pair_below[p] = below[2 * p + 1] | (equal[2 * p + 1] & below[2 * p]);
      pair_equal[p] = equal[2 * p + 1] & equal[2 * p];
    end
    pair_below[3] = below[6];
    pair_equal[3] = equal[6];
    for (int h = 0; h < 2; h++) begin
      half_below[h] = pair_below[2 * h + 1] | (pair_equal[2 * h + 1] & pair_below[2 * h]);
      half_equal[h] = pair_equal[2 * h + 1] & pair_equal[2 * h];
    end
    return {half_below[1] | (half_equal[1] & half_below[0]), half_equal[1] & half_equal[0]};
  endfunction

  always_comb begin
    bound_below = '0;
    bound_equal = '0;
    bound_behind = '0;
    for (int i = 0; i < NUM_LANES; i++) begin
      for (int j = i + 1; j < NUM_LANES; j++) begin
        {bound_below[i][j], bound_equal[i][j]} = compare_time(bound_time[i], bound_time[j]);
        bound_equal[j][i] = bound_equal[i][j];
        bound_below[j][i] = ~bound_below[i][j] & ~bound_equal[i][j];
      end
    end
    for (int i = 0; i < NUM_LANES; i++) begin
      for (int j = 0; j < NUM_LANES; j++) begin
        if (i != j) begin
          bound_behind[i][j] = compare_time(bound_time[i], lane_time[j])[1];
        end
      end
    end
  end

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      lane_clear[j] = 1'b1;
      stamp_clear[j] = 1'b1;
      tie_clear[j] = 1'b1;
      for (int i = 0; i < NUM_LANES; i++) begin
        if (i != j) begin
          lane_clear[j] &= ~(bounded[i] & bound_behind[i][j]);
          stamp_clear[j] &= ~(bounded[i] & bound_below[i][j]);
        end
        if (i < j) begin
          tie_clear[j] &= ~(bounded[i] & bound_equal[i][j]);
        end
      end
      tie_clear[j] &= stamp_clear[j];
    end
  end

  // lanes that keep another lane's head back
  always_comb begin
    for (int i = 0; i < NUM_LANES; i++) begin
      holding[i] = 1'b0;
      for (int j = 0; j < NUM_LANES; j++) begin
        if (i != j) begin
          if (head_stamp[j][0]) begin
            holding[i] |= head_valid[j][0] & (bound_below[i][j] | ((i < j) & bound_equal[i][j]));
          end else begin
            holding[i] |= head_valid[j][0] & bound_behind[i][j];
          end
        end
      end
      holding[i] &= bounded[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_clear_q <= '0;
      stamp_clear_q <= '0;
      tie_clear_q <= '0;
      holding_q <= '0;
    end else begin
      lane_clear_q <= lane_clear;
      stamp_clear_q <= stamp_clear;
      tie_clear_q <= tie_clear;
      holding_q <= holding;
    end
  end

  // Selection uses the current heads with last cycle's comparisons. A lane whose
  // timestamp left last cycle now runs on that stamp's time, which was compared
  // as its bound, and a stamp straight behind it waits one cycle. After a bound
  // may have fallen, every other lane waits one cycle.
  logic [NUM_LANES-1:0]      blocked;
  logic [NUM_LANES-1:0]      lane_ok;
  logic [NUM_LANES-1:0]      first_ok;
  logic [NUM_LANES-1:0]      second_ok;
  logic [NUM_LANES-1:0][1:0] want;

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      blocked[j] = 1'b0;
      for (int i = 0; i < NUM_LANES; i++) begin
        if (i != j) begin
          blocked[j] |= bound_drop[i];
        end
      end
      lane_ok[j] = stamp_taken[j] ? stamp_clear_q[j] : lane_clear_q[j];
      first_ok[j] = head_valid[j][0] & (head_stamp[j][0] ? ~stamp_taken[j] & tie_clear_q[j] : lane_ok[j]);
      second_ok[j] = head_valid[j][1] & ~head_stamp[j][1] & (head_stamp[j][0] ? stamp_clear_q[j] : lane_ok[j]);
      if (beat_ready & ~blocked[j] & first_ok[j]) begin
        want[j] = second_ok[j] ? 2'd2 : 2'd1;
      end else begin
        want[j] = 2'd0;
      end
    end
  end

  // slots go to the lanes in turn from the rotating first lane
  logic [1:0]                first_lane;
  logic [NUM_LANES-1:0][1:0] grant;
  logic [2:0]                room;
  logic [1:0]                lane;

  always_comb begin
    grant = '0;
    room = 3'(SLOTS);
    lane = first_lane;
    for (int k = 0; k < NUM_LANES; k++) begin
      grant[lane] = (3'(want[lane]) <= room) ? want[lane] : room[1:0];
      room = room - 3'(grant[lane]);
      lane = lane + 2'd1;
    end
  end

  // release of the lowest non-empty lane after a long stall
  logic [5:0]           stall_count;
  logic [NUM_LANES-1:0] release_pick;
  logic [NUM_LANES-1:0] head_ready;
  logic                 release_now;
  logic                 stalled;
  logic [NUM_LANES-1:0] flushed;
  logic [NUM_LANES-1:0] waiting_on;
  logic [NUM_LANES-1:0] flush_again;
  logic [NUM_LANES-1:0] flush_now;
  logic                 heads_loaded;
  logic                 heads_loaded_q;
  logic                 settled;

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      head_ready[j] = head_valid[j][0];
    end
  end

  // A lane's flush mark can outlive the timestamp that it was set for, when a
  // cancel removes that timestamp before the flush arrives and a new one is
  // written before rec_hold falls. An empty lane that keeps a head back
  // therefore stops the release, and is flushed again while its rec_hold is
  // high. A FIFO that has just taken a record has no head for two cycles, and
  // holding_q lags a cycle, so the release also waits until every head has
  // been loaded for a cycle.
  assign waiting_on = holding_q & ~nonempty;
  assign flush_again = (stall_count == 6'(RELEASE_CYCLES)) ? waiting_on & hold : '0;
  assign heads_loaded = (nonempty & ~head_ready) == '0;
  assign settled = (waiting_on == '0) & heads_loaded & heads_loaded_q;

  assign release_pick = nonempty & (~nonempty + 1'b1);
  assign release_now = (stall_count == 6'(RELEASE_CYCLES)) & settled & (want == '0) & beat_ready
                       & ((release_pick & head_ready) != '0);

  always_comb begin
    for (int j = 0; j < NUM_LANES; j++) begin
      take[j] = release_now ? {1'b0, release_pick[j]} : grant[j];
    end
  end

  // pack the beat in lane order
  logic [NUM_LANES:0][2:0] offset;

  assign offset[0] = '0;

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_offset
    assign offset[j + 1] = offset[j] + 3'(take[j]);
  end

  always_comb begin
    beat_data = '0;
    for (int s = 0; s < SLOTS; s++) begin
      beat_slots[s] = offset[NUM_LANES] > 3'(s);
      for (int j = 0; j < NUM_LANES; j++) begin
        for (int r = 0; r < 2; r++) begin
          if ((take[j] > 2'(r)) && (offset[j] + 3'(r) == 3'(s))) begin
            beat_data[64 * s +: 64] |= {head_data[j][r][61:58], 2'(j), head_data[j][r][57:0]};
          end
        end
      end
    end
  end

  assign beat_valid = beat_slots[0];

  // stall count, flush and release
  assign stalled = (nonempty != '0) & beat_ready & ~beat_valid;

  // A hold can rise after the stall's first flush, and the lane then keeps
  // the others back as the first ones did. It gets a flush of its own, and
  // the release waits again as long as after the first flush.
  assign flush_now = (stalled & (stall_count >= 6'(FLUSH_CYCLES - 1))) ? (hold & ~flushed) | flush_again : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      stall_count <= '0;
      heads_loaded_q <= 1'b0;
      first_lane <= '0;
      flush <= '0;
      flushed <= '0;
      flush_event <= 1'b0;
      release_event <= 1'b0;
    end else begin
      if (beat_valid) begin
        stall_count <= '0;
      end else if (flush_now != '0) begin
        stall_count <= 6'(FLUSH_CYCLES);
      end else if (stalled & (stall_count != 6'(RELEASE_CYCLES))) begin
        stall_count <= stall_count + 6'd1;
      end
      heads_loaded_q <= heads_loaded;
      first_lane <= first_lane + 2'd1;
      flush <= flush_now;
      flushed <= beat_valid ? '0 : (flushed | flush_now) & hold;
      flush_event <= flush_now != '0;
      release_event <= release_now;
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

  // order rule on every record that leaves, against the state it leaves from
  function automatic logic order_kept(
    input int                           lane_number,
    input logic [55:0]                  moment,
    input logic                         is_stamp,
    input logic [NUM_LANES-1:0]         held,
    input logic [NUM_LANES-1:0][55:0]   bound
  );
    order_kept = 1'b1;
    for (int i = 0; i < NUM_LANES; i++) begin
      order_kept &= !((i != lane_number) && held[i] && (bound[i] < moment));
      order_kept &= !((i < lane_number) && is_stamp && held[i] && (bound[i] == moment));
    end
  endfunction

  for (genvar j = 0; j < NUM_LANES; j++) begin : g_check
    assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
      take[j] == 2'd0 || release_now
        || order_kept(j, head_stamp[j][0] ? head_data[j][0][55:0] : lane_time[j], head_stamp[j][0],
                      stamp_held | $past(hold), bound_time));
    assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) take[j] != 2'd2 || !head_stamp[j][1]);
  end

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !beat_valid || beat_ready);
`endif

endmodule
