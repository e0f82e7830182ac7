`timescale 1ns / 1ps

module merge_order_tb;

  import tdu_pkg::*;

  localparam realtime PERIOD = 1.176;
  localparam int TIMEOUT_CYCLES = 200000;
  localparam int MAX_REPORTS = 40;
  localparam int LOG_CYCLES = 4096;
  localparam int SETTLE_CYCLES = 12;
  localparam int DRAIN_CYCLES = 400;

  // A timestamp written this many cycles before a record was sent is taken as
  // visible to the merge when that record is compared.
  localparam int VISIBLE_MARGIN = 3;

  localparam int RANDOM_CYCLES = 3000;
  localparam int RANDOM_SEEDS = 4;

  logic                 clk = 1'b0;
  logic                 rst_n = 1'b0;
  logic [3:0][1:0]      rec_valid = '0;
  logic [3:0][127:0]    rec_data = '0;
  logic [3:0]           rec_hold = '0;
  wire  [3:0]           rec_credit;
  wire  [3:0]           rec_flush;
  wire                  m_axis_tvalid;
  logic                 m_axis_tready = 1'b1;
  wire  [255:0]         m_axis_tdata;
  wire  [31:0]          m_axis_tkeep;
  wire                  m_axis_tlast;
  wire                  cfg_ack;
  wire  [31:0]          cfg_rdata;
  wire  [3:0]           evt_error;
  wire  [3:0]           evt_spec;
  wire                  evt_release;
  wire                  evt_flush;
  wire  [1:0]           scan_out;

  always #(PERIOD / 2) clk = ~clk;

  tdu_merge dut (
    .core_clk      (clk),
    .rst_n         (rst_n),
    .rec0_valid    (rec_valid[0]),
    .rec0_data     (rec_data[0]),
    .rec0_credit   (rec_credit[0]),
    .rec0_hold     (rec_hold[0]),
    .rec0_flush    (rec_flush[0]),
    .rec1_valid    (rec_valid[1]),
    .rec1_data     (rec_data[1]),
    .rec1_credit   (rec_credit[1]),
    .rec1_hold     (rec_hold[1]),
    .rec1_flush    (rec_flush[1]),
    .rec2_valid    (rec_valid[2]),
    .rec2_data     (rec_data[2]),
    .rec2_credit   (rec_credit[2]),
    .rec2_hold     (rec_hold[2]),
    .rec2_flush    (rec_flush[2]),
    .rec3_valid    (rec_valid[3]),
    .rec3_data     (rec_data[3]),
    .rec3_credit   (rec_credit[3]),
    .rec3_hold     (rec_hold[3]),
    .rec3_flush    (rec_flush[3]),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tkeep  (m_axis_tkeep),
    .m_axis_tlast  (m_axis_tlast),
    .cfg_req       (1'b0),
    .cfg_we        (1'b0),
    .cfg_addr      (10'd0),
    .cfg_wdata     (32'd0),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .evt_error     (evt_error),
    .evt_spec      (evt_spec),
    .evt_release   (evt_release),
    .evt_flush     (evt_flush),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (2'b00),
    .scan_out      (scan_out)
  );

  int    errors = 0;
  int    now = 0;
  int    base = 0;
  string case_name = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("[cycle %0d] %s: %s", now, case_name, message);
  endfunction

  // records
  int serial = 0;

  function automatic logic [63:0] timestamp(longint unsigned value);
    return {KIND_TIMESTAMP, 4'h0, 56'(value)};
  endfunction

  function automatic logic [63:0] branch();
    serial++;
    return {KIND_BRANCH, 2'b00, 5'd0, 5'd0, 48'(serial)};
  endfunction

  function automatic bit is_timestamp(logic [63:0] data);
    return data[63:60] == KIND_TIMESTAMP;
  endfunction

  // what each lane has sent, in its order
  typedef struct {
    logic [63:0] data;
    int          sent;
    longint      lane_time;
    int          written;
    int          index;
  } sent_t;

  typedef struct {
    longint time_value;
    int     written;
    int     beat;
  } stamp_t;

  typedef struct {
    int     lane;
    longint lane_time;
    int     sent;
    int     beat;
  } left_t;

  sent_t  expected [4][$];
  stamp_t stamps [4][$];
  left_t  departures [$];
  longint last_sent_time [4];
  int     credits [4];
  int     records_sent = 0;
  int     records_received = 0;
  int     beats = 0;
  int     last_timestamp_beat_cycle = -10;
  bit     order_checks = 1'b0;

  // pairs waiting to be driven, one per cycle while the lane holds credit
  typedef struct {
    logic [1:0]       valid;
    logic [1:0][63:0] record;
    logic [1:0][31:0] written;
    bit               exact;
  } pair_t;

  pair_t pairs [4][$];
  bit    hold_level [4];

  function automatic void send(int lane, logic [63:0] first, int count = 1, logic [63:0] second = '0);
    pair_t pair;
    pair.valid = count == 2 ? 2'b11 : 2'b01;
    pair.record[0] = first;
    pair.record[1] = second;
    pair.written[0] = now;
    pair.written[1] = now;
    pair.exact = 1'b1;
    pairs[lane].push_back(pair);
  endfunction

  function automatic void note_sent(int lane, logic [63:0] data, int written);
    sent_t entry;
    entry.data = data;
    entry.sent = now;
    entry.written = written;
    entry.index = -1;
    if (is_timestamp(data)) begin
      stamp_t stamp;
      last_sent_time[lane] = longint'(data[55:0]);
      stamp.time_value = last_sent_time[lane];
      stamp.written = written;
      stamp.beat = -1;
      entry.index = stamps[lane].size();
      stamps[lane].push_back(stamp);
    end
    entry.lane_time = last_sent_time[lane];
    expected[lane].push_back(entry);
    records_sent++;
  endfunction

  // per-cycle logs
  bit hold_log [4][LOG_CYCLES];
  int flush_cycles [4][$];
  int release_cycles [$];
  int flush_any_count = 0;
  int evt_flush_count = 0;
  int last_flush [4];

  function automatic bit hold_at(int lane, int cycle);
    if (cycle < base - SETTLE_CYCLES)
      return 1'b0;
    return hold_log[lane][cycle % LOG_CYCLES];
  endfunction

  function automatic int flushes_between(int lane, int first, int last);
    int count = 0;
    for (int i = 0; i < flush_cycles[lane].size(); i++)
      if (flush_cycles[lane][i] >= first && flush_cycles[lane][i] <= last)
        count++;
    return count;
  endfunction

  function automatic int first_flush_after(int lane, int cycle);
    for (int i = 0; i < flush_cycles[lane].size(); i++)
      if (flush_cycles[lane][i] > cycle)
        return flush_cycles[lane][i];
    return -1;
  endfunction

  function automatic int releases_between(int first, int last);
    int count = 0;
    foreach (release_cycles[i])
      if (release_cycles[i] >= first && release_cycles[i] <= last)
        count++;
    return count;
  endfunction

  // capture beats
  function automatic void take_beat();
    int count;
    int previous_lane;
    int from_lane [4];
    int stamps_in_beat;
    logic [31:0] keep;

    keep = m_axis_tkeep;
    case (keep)
      32'h0000_00FF: count = 1;
      32'h0000_FFFF: count = 2;
      32'h00FF_FFFF: count = 3;
      32'hFFFF_FFFF: count = 4;
      default: begin
        fail($sformatf("tkeep %h is not a packed set of slots", keep));
        count = 0;
      end
    endcase
    if (m_axis_tlast !== 1'b1)
      fail("tlast low on a beat");

    previous_lane = -1;
    from_lane = '{0, 0, 0, 0};
    stamps_in_beat = 0;
    for (int i = 0; i < count; i++) begin
      logic [63:0] data;
      int lane;
      data = m_axis_tdata[64 * i +: 64];
      lane = int'(data[59:58]);
      if (lane < previous_lane)
        fail($sformatf("slot %0d holds lane %0d after lane %0d", i, lane, previous_lane));
      previous_lane = lane;
      from_lane[lane]++;
      if (from_lane[lane] > 2)
        fail($sformatf("more than two records of lane %0d in one beat", lane));
      if (from_lane[lane] == 2 && is_timestamp(data))
        fail($sformatf("timestamp %0d of lane %0d leaves as the second record of its lane", data[55:0], lane));
      if (is_timestamp(data))
        stamps_in_beat++;
      if (expected[lane].size() == 0) begin
        fail($sformatf("record %h on lane %0d was never sent", data, lane));
      end else begin
        sent_t entry;
        logic [63:0] want;
        entry = expected[lane].pop_front();
        want = entry.data;
        want[59:58] = 2'(lane);
        if (data !== want)
          fail($sformatf("lane %0d record %h left as %h", lane, want, data));
        if (entry.index >= 0)
          stamps[lane][entry.index].beat = beats;
        if (order_checks) begin
          left_t departure;
          departure.lane = lane;
          departure.lane_time = entry.lane_time;
          departure.sent = entry.sent;
          departure.beat = beats;
          departures.push_back(departure);
        end
        records_received++;
      end
    end

    // With tready held high a beat leaves the output stage in the cycle
    // after it is formed, so the timestamp spacing shows at the pins.
    if (stamps_in_beat > 1)
      fail($sformatf("%0d timestamps in one beat", stamps_in_beat));
    if (stamps_in_beat != 0) begin
      if (now - last_timestamp_beat_cycle < 2)
        fail("timestamps in beats of consecutive cycles");
      last_timestamp_beat_cycle = now;
    end
    beats++;
  endfunction

  // The merge must not let a record leave while another lane holds an older
  // timestamp that had been written VISIBLE_MARGIN cycles before the record
  // was sent, so that stamp has to leave in an earlier beat.
  function automatic void check_order();
    foreach (departures[i]) begin
      left_t departure;
      departure = departures[i];
      for (int lane = 0; lane < 4; lane++) begin
        int latest;
        if (lane == departure.lane)
          continue;
        latest = -1;
        for (int j = 0; j < stamps[lane].size(); j++)
          if (stamps[lane][j].time_value < departure.lane_time
              && stamps[lane][j].written <= departure.sent - VISIBLE_MARGIN)
            latest = j;
        if (latest >= 0 && (stamps[lane][latest].beat < 0 || stamps[lane][latest].beat >= departure.beat))
          fail($sformatf("lane %0d record of time %0d in beat %0d left before lane %0d timestamp %0d (beat %0d)",
                         departure.lane, departure.lane_time, departure.beat, lane,
                         stamps[lane][latest].time_value, stamps[lane][latest].beat));
      end
    end
  endfunction

  // monitor, at the edge that ends cycle `now`
  always @(posedge clk) begin
    if (rst_n) begin
      for (int k = 0; k < 4; k++) begin
        hold_log[k][now % LOG_CYCLES] = rec_hold[k];
        if (rec_credit[k] === 1'b1)
          credits[k]++;
        if (credits[k] > MERGE_MAX_CREDITS)
          fail($sformatf("lane %0d holds %0d credits", k, credits[k]));
        if (rec_flush[k] === 1'b1) begin
          flush_cycles[k].push_back(now);
          last_flush[k] = now;
        end
      end
      if (rec_flush !== 4'b0000)
        flush_any_count++;
      if (evt_flush === 1'b1)
        evt_flush_count++;
      if (evt_release === 1'b1)
        release_cycles.push_back(now);
      if (m_axis_tvalid === 1'b1 && m_axis_tready === 1'b1)
        take_beat();
    end
    now++;
  end

  // lane models for the random case
  typedef struct {
    logic [63:0] data;
    bit          stamp;
    bit          committed;
    int          ready;
    int          written;
  } entry_t;

  entry_t window [4][$];
  bit     random_lanes = 1'b0;
  bit     generating = 1'b0;
  bit     speculating [4];
  int     commit_at [4];
  bit     window_held [4];
  int     replace_at [4];
  int     cancels = 0;
  int     replacements = 0;

  function automatic void write_entry(int lane, logic [63:0] data);
    entry_t entry;
    entry.data = data;
    entry.stamp = is_timestamp(data);
    entry.committed = !speculating[lane];
    entry.ready = now + 2;
    entry.written = now;
    window[lane].push_back(entry);
    if (entry.stamp)
      window_held[lane] = 1'b1;
  endfunction

  function automatic logic [63:0] new_stamp(int lane);
    return timestamp(64'(1000 + 4 * now + lane));
  endfunction

  function automatic void commit_all(int lane);
    for (int i = 0; i < window[lane].size(); i++)
      if (!window[lane][i].committed) begin
        window[lane][i].committed = 1'b1;
        window[lane][i].ready = now + 2;
      end
    speculating[lane] = 1'b0;
  endfunction

  function automatic void cancel_all(int lane);
    while (window[lane].size() != 0 && !window[lane][$].committed)
      void'(window[lane].pop_back());
    speculating[lane] = 1'b0;
    cancels++;
  endfunction

  function automatic bit speculative_stamp(int lane);
    for (int i = 0; i < window[lane].size(); i++)
      if (!window[lane][i].committed && window[lane][i].stamp)
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic void start_speculation(int lane);
    speculating[lane] = 1'b1;
    commit_at[lane] = now + $urandom_range(40, 1);
  endfunction

  function automatic void run_lane(int lane);
    bit flush_acts;
    bit flush_arrives;
    bit held;

    // rec_hold follows the window one cycle late, and a stamp sent or
    // cancelled in a cycle still counts in it
    hold_level[lane] = window_held[lane];
    held = 1'b0;
    for (int i = 0; i < window[lane].size(); i++)
      held |= window[lane][i].stamp;
    window_held[lane] = held;

    flush_acts = last_flush[lane] == now - 1;
    flush_arrives = rec_flush[lane] === 1'b1;

    if (flush_acts)
      commit_all(lane);

    // a cancel of the held stamp just ahead of the flush, and a new one
    if (flush_arrives && speculative_stamp(lane)) begin
      int pick;
      pick = $urandom_range(99);
      if (pick < 40) begin
        cancel_all(lane);
        replace_at[lane] = now + 1;
      end else if (pick < 55) begin
        cancel_all(lane);
        start_speculation(lane);
        write_entry(lane, new_stamp(lane));
        replacements++;
      end else if (pick < 70) begin
        replace_at[lane] = now + 1;
      end
    end
    if (replace_at[lane] == now) begin
      replace_at[lane] = -1;
      start_speculation(lane);
      write_entry(lane, new_stamp(lane));
      replacements++;
    end else if (generating) begin
      if (!speculating[lane] && $urandom_range(99) < 5)
        start_speculation(lane);
      if ($urandom_range(99) < 4 && !(window[lane].size() != 0 && window[lane][$].written == now && window[lane][$].stamp))
        write_entry(lane, new_stamp(lane));
      if ($urandom_range(99) < 35) begin
        write_entry(lane, branch());
        if ($urandom_range(1) == 0)
          write_entry(lane, branch());
      end
    end
    if (speculating[lane] && now >= commit_at[lane])
      commit_all(lane);

    // send up to two committed records on one credit
    if (credits[lane] > 0 && pairs[lane].size() == 0 && $urandom_range(9) != 0
        && window[lane].size() != 0 && window[lane][0].committed && window[lane][0].ready <= now) begin
      pair_t pair;
      entry_t first;
      first = window[lane].pop_front();
      pair.valid = 2'b01;
      pair.record[0] = first.data;
      pair.written[0] = first.written;
      pair.record[1] = '0;
      pair.written[1] = 0;
      pair.exact = 1'b0;
      if (window[lane].size() != 0 && window[lane][0].committed && window[lane][0].ready <= now
          && $urandom_range(3) != 0) begin
        entry_t second;
        second = window[lane].pop_front();
        pair.valid = 2'b11;
        pair.record[1] = second.data;
        pair.written[1] = second.written;
      end
      pairs[lane].push_back(pair);
    end
  endfunction

  // driving, half a cycle after each edge
  task automatic step();
    @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      if (random_lanes)
        run_lane(k);
      rec_valid[k] = 2'b00;
      rec_data[k] = '0;
      if (pairs[k].size() != 0) begin
        if (credits[k] > 0) begin
          pair_t pair;
          pair = pairs[k].pop_front();
          rec_valid[k] = pair.valid;
          rec_data[k] = {pair.record[1], pair.record[0]};
          credits[k]--;
          note_sent(k, pair.record[0], pair.written[0]);
          if (pair.valid[1])
            note_sent(k, pair.record[1], pair.written[1]);
        end else if (pairs[k][0].exact) begin
          fail($sformatf("lane %0d has no credit for a pair due now", k));
        end
      end
      rec_hold[k] = hold_level[k];
    end
  endtask

  // the next step drives cycle base + offset
  task automatic wait_for(int offset);
    while (now + 1 < base + offset)
      step();
  endtask

  task automatic restart(string name);
    @(negedge clk);
    rst_n = 1'b0;
    rec_valid = '0;
    rec_hold = '0;
    repeat (4) @(negedge clk);
    for (int k = 0; k < 4; k++) begin
      expected[k].delete();
      stamps[k].delete();
      pairs[k].delete();
      window[k].delete();
      flush_cycles[k].delete();
      hold_level[k] = 1'b0;
      last_sent_time[k] = 0;
      credits[k] = 0;
      last_flush[k] = -10;
      speculating[k] = 1'b0;
      window_held[k] = 1'b0;
      replace_at[k] = -1;
      for (int i = 0; i < LOG_CYCLES; i++)
        hold_log[k][i] = 1'b0;
    end
    departures.delete();
    release_cycles.delete();
    flush_any_count = 0;
    evt_flush_count = 0;
    last_timestamp_beat_cycle = -10;
    random_lanes = 1'b0;
    order_checks = 1'b0;
    case_name = name;
    rst_n = 1'b1;
    base = now + SETTLE_CYCLES;
    wait_for(0);
  endtask

  // let every record leave and check that none is missing
  task automatic drain();
    int waited = 0;
    bit busy = 1'b1;
    while (busy) begin
      step();
      waited++;
      busy = 1'b0;
      for (int k = 0; k < 4; k++)
        busy |= expected[k].size() != 0 || pairs[k].size() != 0 || window[k].size() != 0;
      if (waited > DRAIN_CYCLES) begin
        for (int k = 0; k < 4; k++)
          if (expected[k].size() != 0)
            fail($sformatf("lane %0d: %0d records never left, the first %h", k, expected[k].size(), expected[k][0].data));
        break;
      end
    end
    repeat (4)
      step();
    if (evt_flush_count != flush_any_count)
      fail($sformatf("evt_flush pulsed %0d times for %0d cycles with a flush", evt_flush_count, flush_any_count));
  endtask

  task automatic wait_first_flush(int lane, output int cycle);
    int waited = 0;
    while (flush_cycles[lane].size() == 0 && waited < 200) begin
      step();
      waited++;
    end
    cycle = flush_cycles[lane].size() != 0 ? flush_cycles[lane][0] : -1;
    if (cycle < 0)
      fail($sformatf("lane %0d never flushed", lane));
  endtask

  // timestamps that leave at once, so that each lane has a newest sent time
  task automatic send_first_stamps(longint times [4], bit used [4]);
    for (int k = 0; k < 4; k++)
      if (used[k])
        hold_level[k] = 1'b1;
    step();
    for (int k = 0; k < 4; k++)
      if (used[k])
        send(k, timestamp(times[k]), 2, branch());
    step();
    for (int k = 0; k < 4; k++)
      hold_level[k] = 1'b0;
    repeat (30)
      step();
    for (int k = 0; k < 4; k++)
      if (expected[k].size() != 0)
        fail($sformatf("lane %0d: first timestamp has not left", k));
  endtask

  // Lanes 0 and 1 deadlock after a backward step: each head waits for the
  // other lane's lower stamp behind it. Lane 0 raises rec_hold first so that
  // lane 1's head cannot leave before lane 0's pair is in.
  logic [63:0] head_zero;
  logic [63:0] head_one;

  function automatic void backward_step(int offset);
    if (offset == 50)
      hold_level[0] = 1'b1;
    if (offset == 53) begin
      head_one = branch();
      send(1, head_one, 2, timestamp(10));
    end
    if (offset == 56) begin
      head_zero = branch();
      send(0, head_zero, 2, timestamp(5));
    end
    if (offset == 59)
      hold_level[0] = 1'b0;
  endfunction

  // case 1
  int calibrated_flush = -1;

  task automatic run_settled_stall(int offset, bit calibrate);
    int first_flush;
    int arrival;
    int rise;
    int drop;
    int early;
    int lane_three [$];
    string name;
    bit used [4] = '{1'b1, 1'b1, 1'b1, 1'b1};
    longint times [4] = '{30, 40, 50, 100};

    name = calibrate ? "settled stall, calibration" : $sformatf("settled stall, lane 2 stamp at flush %0d", offset);
    restart(name);
    send_first_stamps(times, used);
    hold_level[3] = 1'b1;
    arrival = calibrate ? 1 << 30 : calibrated_flush + offset;
    rise = arrival - 2 < 62 ? arrival - 2 : 62;
    for (int t = 50; t <= 62 || t <= arrival + 1; t++) begin
      wait_for(t);
      backward_step(t);
      if (t == rise)
        hold_level[2] = 1'b1;
      if (t == arrival)
        send(2, timestamp(200));
      if (t == arrival + 1)
        hold_level[2] = 1'b0;
      if (calibrate && t == 62)
        break;
    end

    wait_first_flush(3, first_flush);
    if (calibrate) begin
      calibrated_flush = first_flush - base;
      $display("merge_order_tb: first flush of the deadlock at cycle %0d after setup", calibrated_flush);
    end else if (first_flush - base != calibrated_flush) begin
      fail($sformatf("first flush at %0d, not at %0d as in calibration", first_flush - base, calibrated_flush));
    end

    drop = first_flush + 17 * 6;
    wait_for(drop - base);
    early = releases_between(0, drop);

    // The release decision is made at count 32, one cycle before its flush
    // pin equivalent, and the stamp is in the FIFO two cycles after its pin.
    if (!calibrate) begin
      if (offset <= 14) begin
        if (early != 0)
          fail($sformatf("release at %0d while lane 2's stamp (pin %0d) is in its FIFO",
                         release_cycles[0] - first_flush, offset));
        for (int i = 0; i < flush_cycles[3].size(); i++)
          if (flush_cycles[3][i] > first_flush && flush_cycles[3][i] < drop)
            lane_three.push_back(flush_cycles[3][i]);
        if (lane_three.size() < 4)
          fail($sformatf("lane 3 flushed %0d times after the first while it holds back lane 2", lane_three.size()));
        else if (lane_three[0] < first_flush + 17)
          fail($sformatf("lane 3 flushed again %0d cycles after the first flush", lane_three[0] - first_flush));
        else if (offset <= 4 && lane_three[0] != first_flush + 17)
          fail($sformatf("lane 3's count-32 flush at %0d, not 17 after the first", lane_three[0] - first_flush));
        for (int i = 1; i < lane_three.size(); i++)
          if (lane_three[i] - lane_three[i - 1] != 17)
            fail($sformatf("lane 3 flushes %0d stalled cycles apart", lane_three[i] - lane_three[i - 1]));
        if (flushes_between(2, first_flush + 1, drop) != 0)
          fail("lane 2 flushed after its rec_hold fell");
      end else if (early != 1) begin
        fail($sformatf("%0d releases before lane 2's stamp (pin %0d) reached its FIFO", early, offset));
      end
    end

    wait_for(drop - base + 1);
    hold_level[2] = 1'b0;
    hold_level[3] = 1'b0;
    drain();
    if (!calibrate && release_cycles.size() != 1)
      fail($sformatf("%0d releases in all", release_cycles.size()));
  endtask

  // case 2
  task automatic run_rising_hold(int offset, bit sent);
    int first_flush;
    int rise;
    int stop;
    int count;
    bit flushed [4];
    int expected_flushes [4][$];
    bit used [4] = '{1'b0, 1'b1, 1'b1, 1'b0};
    longint times [4] = '{0, 20, 10, 0};

    restart($sformatf("rising hold at flush %0d%s", offset, sent ? ", stamp in the merge" : ""));
    send_first_stamps(times, used);
    hold_level[1] = 1'b1;
    hold_level[2] = 1'b1;
    wait_for(45);
    hold_level[0] = 1'b1;
    step();
    send(0, timestamp(50));
    step();
    hold_level[0] = 1'b0;

    wait_first_flush(1, first_flush);
    if (flush_cycles[2].size() == 0 || flush_cycles[2][0] != first_flush)
      fail("lanes 1 and 2 not flushed together");
    wait_for(first_flush - base + 2);
    if (sent) begin
      send(1, timestamp(30));
      step();
    end
    hold_level[1] = 1'b0;
    rise = first_flush + offset;
    wait_for(rise - base);
    hold_level[1] = 1'b1;
    stop = rise + 60;
    wait_for(stop - base);
    hold_level[1] = 1'b0;
    hold_level[2] = 1'b0;

    // The merge registers rec_hold one cycle after its pin and decides in
    // that cycle, and rec_flush is a register, so a flush decided in cycle
    // i is at the pin in i + 1.
    count = 16;
    flushed = '{1'b0, 1'b1, 1'b1, 1'b0};
    for (int i = first_flush; i < stop - 2; i++) begin
      bit send_flush [4];
      bit any;
      any = 1'b0;
      for (int k = 0; k < 4; k++) begin
        bit copy;
        bit copy_before;
        bit empty;
        copy = hold_at(k, i - 1);
        copy_before = hold_at(k, i - 2);
        empty = k != 0 && !(k == 1 && sent);
        if (copy && !copy_before)
          flushed[k] = 1'b0;
        send_flush[k] = copy && !flushed[k];
        if (count == 32 && empty && copy && copy_before)
          send_flush[k] = 1'b1;
        any |= send_flush[k];
      end
      if (any) begin
        count = 16;
        for (int k = 0; k < 4; k++)
          if (send_flush[k]) begin
            flushed[k] = 1'b1;
            expected_flushes[k].push_back(i + 1);
          end
      end else if (count < 32) begin
        count++;
      end
    end
    for (int k = 0; k < 4; k++) begin
      int seen [$];
      for (int i = 0; i < flush_cycles[k].size(); i++)
        if (flush_cycles[k][i] > first_flush && flush_cycles[k][i] < stop - 1)
          seen.push_back(flush_cycles[k][i]);
      if (seen != expected_flushes[k]) begin
        string text_seen = "";
        string text_expected = "";
        foreach (seen[i])
          text_seen = {text_seen, $sformatf(" %0d", seen[i] - first_flush)};
        for (int i = 0; i < expected_flushes[k].size(); i++)
          text_expected = {text_expected, $sformatf(" %0d", expected_flushes[k][i] - first_flush)};
        fail($sformatf("lane %0d flushes at%s, expected at%s (rec_hold rose at %0d)", k, text_seen, text_expected, offset));
      end
    end
    if (first_flush_after(1, first_flush) != rise + 2)
      fail($sformatf("lane 1's own flush %s, its rec_hold rose at %0d, expected at %0d", first_flush_after(1, first_flush) < 0 ? "missing"
                     : $sformatf("at %0d", first_flush_after(1, first_flush) - first_flush), offset, offset + 2));
    if (release_cycles.size() != 0)
      fail($sformatf("release at %0d in a stall that cannot settle", release_cycles[0] - first_flush));
    drain();
  endtask

  // case 3, lane 1 holds back lane 0's head and sends its stamp at count 32
  task automatic run_input_register(int offset);
    int first_flush;
    int send_cycle;
    bit used [4] = '{1'b1, 1'b1, 1'b0, 1'b0};
    longint times [4] = '{50, 20, 0, 0};

    restart($sformatf("stamp in the input register, sent at flush %0d", offset));
    send_first_stamps(times, used);
    hold_level[1] = 1'b1;
    wait_for(45);
    send(0, branch());
    wait_first_flush(1, first_flush);
    send_cycle = first_flush + offset;
    wait_for(send_cycle - base);
    send(1, timestamp(60));
    step();
    hold_level[1] = 1'b0;
    repeat (30)
      step();

    if (first_flush_after(1, first_flush) != first_flush + 17)
      fail($sformatf("lane 1 flushed %s after the first flush, not at 17", first_flush_after(1, first_flush) < 0 ? "never"
                     : $sformatf("at %0d", first_flush_after(1, first_flush) - first_flush)));
    if (flushes_between(1, first_flush + 1, first_flush + 16) != 0)
      fail("lane 1 flushed before count 32");
    if (release_cycles.size() != 0)
      fail("release while lane 1 holds back the head");
    drain();
  endtask

  // case 3, lane 2 raises rec_hold for one cycle with its stamp during a deadlock
  task automatic run_single_hold(int offset);
    int first_flush;
    int send_cycle;
    bit used [4] = '{1'b1, 1'b1, 1'b0, 1'b1};
    longint times [4] = '{30, 40, 0, 100};

    restart($sformatf("one-cycle rec_hold, stamp sent at flush %0d", offset));
    send_first_stamps(times, used);
    hold_level[3] = 1'b1;
    for (int t = 50; t <= 59; t++) begin
      wait_for(t);
      backward_step(t);
    end
    wait_first_flush(3, first_flush);
    send_cycle = first_flush + offset;
    wait_for(send_cycle - base);
    hold_level[2] = 1'b1;
    send(2, timestamp(200));
    step();
    hold_level[2] = 1'b0;
    repeat (80)
      step();

    // A stamp sent at count 31 is in the input register at count 32, and
    // lane 2 held back no head in the cycle before, so the stall is settled
    // and the release is made. A cycle in which a record leaves is not a
    // stalled cycle, so no flush goes with it.
    if (offset == 15) begin
      if (flush_cycles[2].size() != 0)
        fail($sformatf("lane 2 flushed at %0d in the cycle of the release", flush_cycles[2][0] - first_flush));
      if (release_cycles.size() != 1)
        fail($sformatf("%0d releases at count 32 with lane 2's stamp in the input register", release_cycles.size()));
    end else begin
      if (flush_cycles[2].size() != 1 || flush_cycles[2][0] != send_cycle + 2)
        fail($sformatf("lane 2 flushed %0d times, first at %0d, for rec_hold at %0d",
                       flush_cycles[2].size(), flush_cycles[2].size() != 0 ? flush_cycles[2][0] - first_flush : -1, offset));
      if (release_cycles.size() != 0)
        fail("release while lane 3 holds back lane 2's head");
    end
    hold_level[3] = 1'b0;
    drain();
    if (release_cycles.size() != 1)
      fail($sformatf("%0d releases in all", release_cycles.size()));
  endtask

  // case 4
  task automatic run_random(int seed);
    int released;
    restart($sformatf("rising time, seed %0d", seed));
    void'($urandom(seed));
    random_lanes = 1'b1;
    order_checks = 1'b1;
    generating = 1'b1;
    repeat (RANDOM_CYCLES)
      step();
    generating = 1'b0;
    for (int k = 0; k < 4; k++)
      commit_at[k] = now;
    drain();
    check_order();
    if (release_cycles.size() != 0)
      fail($sformatf("%0d releases while time rises on every lane, the first at cycle %0d",
                     release_cycles.size(), release_cycles[0]));
    $display("merge_order_tb: seed %0d, %0d records, %0d flush cycles, %0d cancels, %0d stamps replaced",
             seed, departures.size(), flush_any_count, cancels, replacements);
  endtask

  initial begin
    int seed;
    string only;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("case=%s", only))
      only = "all";
    void'($urandom(seed));

    if (only == "all" || only == "1") begin
      run_settled_stall(0, 1'b1);
      for (int offset = -12; offset <= 30; offset++)
        run_settled_stall(offset, 1'b0);
    end
    if (only == "all" || only == "2")
      for (int offset = 4; offset <= 44; offset++)
        run_rising_hold(offset, offset % 2);
    if (only == "all" || only == "3") begin
      for (int offset = 15; offset <= 18; offset++)
        run_input_register(offset);
      for (int offset = 13; offset <= 15; offset++)
        run_single_hold(offset);
    end
    if (only == "all" || only == "4")
      for (int i = 0; i < RANDOM_SEEDS; i++)
        run_random(seed * 16 + i);

    $display("merge_order_tb: %0d cycles, %0d records sent, %0d received", now, records_sent, records_received);
    if (errors == 0) begin
      $display("PASS merge_order_tb");
      $finish;
    end
    $display("FAIL merge_order_tb: %0d failures", errors);
    $fatal(1, "merge_order_tb failed");
  end

  initial begin
    #(TIMEOUT_CYCLES * PERIOD);
    $display("FAIL merge_order_tb: timeout in %s", case_name);
    $fatal(1, "merge_order_tb timed out");
  end

endmodule
