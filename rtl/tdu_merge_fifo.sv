module tdu_merge_fifo
  import tdu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic [1:0]       rec_valid,
  input  logic [127:0]     rec_data,
  input  logic             rec_hold,
  output logic             rec_credit,

  input  logic [1:0]       take,
  output logic [1:0]       head_valid,
  output logic [1:0]       head_stamp,
  output logic [1:0][61:0] head_data,

  output logic             nonempty,
  output logic             hold,
  output logic             stamp_held,
  output logic             stamp_arriving,
  output logic [55:0]      bound_time,
  output logic [55:0]      lane_time,
  output logic             stamp_taken,
  output logic             bound_drop
);

  localparam int PAIR_BITS = $clog2(MERGE_FIFO_PAIRS);
  localparam int QUEUE_BITS = $clog2(MERGE_TIME_QUEUE);

  // port registers
  logic [1:0]   arrival_valid;
  logic [127:0] arrival_data;
  logic         hold_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrival_valid <= '0;
      hold_q <= 1'b0;
    end else begin
      arrival_valid <= rec_valid;
      hold_q <= rec_hold;
    end
  end

  always_ff @(posedge clk) begin
    arrival_data <= rec_data;
  end

  assign hold = hold_q;

  // arriving timestamps
  logic        low_stamp;
  logic        high_stamp;
  logic        push_first;
  logic        push_second;
  logic [1:0]  pushes;
  logic [55:0] first_time;
  logic [55:0] newest_time;
  logic        low_back;
  logic        high_back;
  logic        first_back;

  assign low_stamp = arrival_valid[0] & (arrival_data[63:60] == KIND_TIMESTAMP);
  assign high_stamp = arrival_valid[1] & (arrival_data[127:124] == KIND_TIMESTAMP);
  assign push_first = low_stamp | high_stamp;
  assign push_second = low_stamp & high_stamp;
  assign pushes = {push_second, push_first & ~push_second};
  assign first_time = low_stamp ? arrival_data[55:0] : arrival_data[119:64];
  assign low_back = arrival_data[55:0] < newest_time;
  assign high_back = arrival_data[119:64] < newest_time;
  assign first_back = low_stamp ? low_back : high_back;
  assign stamp_arriving = push_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      newest_time <= '0;
    end else if (push_first) begin
      newest_time <= high_stamp ? arrival_data[119:64] : arrival_data[55:0];
    end
  end

  // timestamp queue
  logic [QUEUE_BITS-1:0]       stamp_write;
  logic [QUEUE_BITS-1:0]       stamp_next;
  logic [QUEUE_BITS:0]         stamp_count;
  logic [QUEUE_BITS:0]         stamp_counted;
  logic [55:0]                 stamp_time [MERGE_TIME_QUEUE];
  logic [MERGE_TIME_QUEUE-1:0] stamp_back;
  logic [55:0]                 even_time;
  logic [55:0]                 odd_time;
  logic                        even_back;
  logic                        odd_back;
  logic                        stamp_pop;

  // Even and odd entries each take one of the two arriving stamps, so no entry
  // needs an input mux. A second stamp in one pair is marked as a step back
  // without a comparison, which costs at most a one-cycle pause of the other lanes.
  assign even_time = stamp_write[0] ? arrival_data[119:64] : first_time;
  assign odd_time = stamp_write[0] ? first_time : arrival_data[119:64];
  assign even_back = stamp_write[0] | first_back;
  assign odd_back = ~stamp_write[0] | first_back;

  for (genvar e = 0; e < MERGE_TIME_QUEUE; e++) begin : g_stamp
    logic        load;
    logic        entry_clk;
    logic [55:0] entry_time;
    logic        entry_back;

    assign load = (push_first & (stamp_write == QUEUE_BITS'(e)))
                | (push_second & (stamp_write + 1'b1 == QUEUE_BITS'(e)));

    tdu_clock_gate u_gate (
      .clk      (clk),
      .enable   (load),
      .scan_en  (scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_time <= (e % 2 == 0) ? even_time : odd_time;
      entry_back <= (e % 2 == 0) ? even_back : odd_back;
    end

    assign stamp_time[e] = entry_time;
    assign stamp_back[e] = entry_back;
  end

  assign stamp_pop = (take != 2'd0) & head_stamp[0];
  assign stamp_counted = stamp_count + (QUEUE_BITS + 1)'(pushes);

  always_ff @(posedge clk) begin
    if (rst) begin
      stamp_write <= '0;
      stamp_next <= QUEUE_BITS'(1);
      stamp_count <= '0;
    end else begin
      stamp_write <= stamp_write + QUEUE_BITS'(pushes);
      if (stamp_pop) begin
        stamp_next <= stamp_next + 1'b1;
        stamp_count <= stamp_counted - 1'b1;
      end else begin
        stamp_count <= stamp_counted;
      end
    end
  end

  assign stamp_held = stamp_count != '0;

  // The bound is the queue head, or the newest stamp while the queue is empty.
  // It is kept in a register so that the comparisons start from one.
  always_ff @(posedge clk) begin
    if (rst) begin
      bound_time <= '0;
    end else if (stamp_pop & (stamp_count > 1)) begin
      bound_time <= stamp_time[stamp_next];
    end else if (push_first & (~stamp_held | ((stamp_count == 1) & stamp_pop))) begin
      bound_time <= first_time;
    end
  end

  // The order stage works on bounds one cycle old. Flag the cycles after which
  // this lane's bound may have fallen, so that the other lanes wait one cycle.
  logic drop_next;

  assign drop_next = (stamp_pop & (stamp_count > 1) & stamp_back[stamp_next])
                   | (push_first & first_back & (~stamp_held | ((stamp_count == 1) & stamp_pop)));

  always_ff @(posedge clk) begin
    if (rst) begin
      bound_drop <= 1'b0;
      stamp_taken <= 1'b0;
      lane_time <= '0;
    end else begin
      bound_drop <= drop_next;
      stamp_taken <= stamp_pop;
      if (stamp_pop) begin
        lane_time <= head_data[0][55:0];
      end
    end
  end

  // record memory
  logic [PAIR_BITS-1:0] write_pointer;
  logic [PAIR_BITS-1:0] read_pointer;
  logic [PAIR_BITS:0]   stored;
  logic                 write;
  logic                 read;
  logic [63:0]          write_high;
  logic [63:0]          read_low;
  logic [63:0]          read_high;

  assign write = arrival_valid[0];

  // bit 58 of the second record, zero from the lane, marks it present
  assign write_high = {arrival_data[127:123], arrival_valid[1], arrival_data[121:64]};

  tdu_regfile_128x64 u_low (
    .clk    (clk),
    .scan_en(scan_en),
    .read   (read),
    .raddr  (read_pointer),
    .rdata  (read_low),
    .write  (write),
    .waddr  (write_pointer),
    .wdata  (arrival_data[63:0])
  );

  tdu_regfile_128x64 u_high (
    .clk    (clk),
    .scan_en(scan_en),
    .read   (read),
    .raddr  (read_pointer),
    .rdata  (read_high),
    .write  (write),
    .waddr  (write_pointer),
    .wdata  (write_high)
  );

  // prefetch into the head registers
  logic        low_pending;
  logic        high_pending;
  logic        high_present;
  logic        kept_first;
  logic        kept_second;
  logic        fetch_first_valid;
  logic        fetch_second_valid;
  logic [63:0] fetch_first;
  logic        high_fetched;
  logic        drained;

  assign high_present = high_pending & read_high[58];
  assign kept_first = (take == 2'd0) ? head_valid[0] : (take == 2'd1) & head_valid[1];
  assign kept_second = (take == 2'd0) & head_valid[1];
  assign fetch_first_valid = low_pending | high_present;
  assign fetch_second_valid = low_pending & high_present;
  assign fetch_first = low_pending ? read_low : read_high;
  assign high_fetched = low_pending ? ~kept_first : ~kept_second;
  assign drained = (~low_pending | ~kept_second) & (~high_present | high_fetched);
  assign read = (stored != '0) & drained;

  always_ff @(posedge clk) begin
    if (rst) begin
      low_pending <= 1'b0;
      high_pending <= 1'b0;
    end else if (read) begin
      low_pending <= 1'b1;
      high_pending <= 1'b1;
    end else begin
      low_pending <= low_pending & kept_second;
      high_pending <= high_present & ~high_fetched;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= '0;
      head_stamp <= '0;
    end else begin
      head_valid[0] <= kept_first | fetch_first_valid;
      head_valid[1] <= kept_second | (kept_first ? fetch_first_valid : fetch_second_valid);
      if (kept_first) begin
        head_stamp[0] <= (take == 2'd0) ? head_stamp[0] : head_stamp[1];
      end else begin
        head_stamp[0] <= fetch_first[63:60] == KIND_TIMESTAMP;
      end
      if (!kept_second) begin
        head_stamp[1] <= (kept_first ? fetch_first[63:60] : read_high[63:60]) == KIND_TIMESTAMP;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (kept_first) begin
      head_data[0] <= (take == 2'd0) ? head_data[0] : head_data[1];
    end else begin
      head_data[0] <= {fetch_first[63:60], fetch_first[57:0]};
    end
    if (!kept_second) begin
      head_data[1] <= kept_first ? {fetch_first[63:60], fetch_first[57:0]} : {read_high[63:60], read_high[57:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer <= '0;
      stored <= '0;
    end else begin
      if (write) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (read) begin
        read_pointer <= read_pointer + 1'b1;
      end
      if (write & ~read) begin
        stored <= stored + 1'b1;
      end else if (read & ~write) begin
        stored <= stored - 1'b1;
      end
    end
  end

  // high_pending takes the mark of the second record one cycle after a read, while
  // low_pending is still set, which keeps the macro output off the stall and release paths.
  assign nonempty = (stored != '0) | low_pending | high_pending | head_valid[0];

  // the lane field is written by the order stage
  logic unused_lane_field;

  assign unused_lane_field = ^{arrival_data[122], fetch_first[59:58]};

  // credits to the lane
  logic [3:0] credits;
  logic       credit_next;

  assign credit_next = (credits < 4'(MERGE_MAX_CREDITS))
                     & (9'(stored) + 9'(credits) < 9'(MERGE_FIFO_PAIRS))
                     & (6'(stamp_count) + 6'({credits, 1'b0}) + 6'd2 <= 6'(MERGE_TIME_QUEUE));

  always_ff @(posedge clk) begin
    if (rst) begin
      credits <= '0;
      rec_credit <= 1'b0;
    end else begin
      credits <= credits + 4'(credit_next) - 4'(write);
      rec_credit <= credit_next;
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

  // checks
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) arrival_valid != 2'b10);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !write || credits != '0);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) !write || read || stored < (PAIR_BITS + 1)'(MERGE_FIFO_PAIRS));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) credits <= 4'(MERGE_MAX_CREDITS));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    stamp_count + (QUEUE_BITS + 1)'(pushes) <= (QUEUE_BITS + 1)'(MERGE_TIME_QUEUE) + (QUEUE_BITS + 1)'(stamp_pop));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) take <= {head_valid[1], head_valid[0] & ~head_valid[1]});
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
    !(head_valid[0] && head_stamp[0]) || (stamp_held && bound_time == head_data[0][55:0]));
`endif

endmodule
