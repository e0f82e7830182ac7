`timescale 1ns/1ps

module tdu_tb_capture (
  input  logic         core_late,
  input  logic         core_rst_n,
  input  int           accepted,
  input  logic         cap_tvalid,
  output logic         cap_tready,
  input  logic [255:0] cap_tdata,
  input  logic [31:0]  cap_tkeep,
  input  logic         cap_tlast
);

  localparam int MAX_RECORDS = 32768;
  localparam int MAX_BEATS = 32768;
  localparam logic [3:0] KIND_TIMESTAMP = 4'h5;
  localparam logic [3:0] KIND_ERROR = 4'hF;
  localparam logic [63:0] SYNC_PATTERN = 64'h8000_0000_0000_0001;

  // A timestamp whose packet ended ORDER_MARGIN accepted beats ago is surely in
  // its lane's window or in the merge, because the credits allow 12 beats
  // between the pins and the lane's decode, and the stages from L2 to L6 and
  // the hold signal add fewer than 20 more.
  localparam int ORDER_MARGIN = 32;

  // Beats the output path may hold between the merge's selection and the
  // pins, so a record on the pins was selected no earlier than the handshake
  // of the beat this many places ahead of it.
  localparam int OUTPUT_DEPTH = 8;

  // expected records, lane k from k * MAX_RECORDS
  logic [63:0] expected [4 * MAX_RECORDS];
  logic [63:0] alternative [4 * MAX_RECORDS];
  int expected_count [4];
  int next_record [4];
  logic [31:0] lane_enable;

  // timestamp records of each lane and the beat that completed their packet
  int stamp_count [4];
  int stamp_record [4 * MAX_RECORDS];
  logic [55:0] stamp_time [4 * MAX_RECORDS];
  int stamp_beat [4 * MAX_RECORDS];
  int stamp_next [4];
  logic [55:0] lane_time [4];

  // timestamp packets found in each slot of the trace
  logic [255:0] beats [MAX_BEATS];
  int packet_count [4];
  logic [55:0] packet_time [4 * MAX_RECORDS];
  int packet_beat [4 * MAX_RECORDS];
  int saved_beat [MAX_RECORDS];

  bit order_enabled;
  int order_checks;

  // two lanes given the same bytes in the same beats, while the others are quiet
  logic [3:0] paired_lanes;
  int paired_checks;

  // A record that a flush may commit ahead of the cancel that removes it in
  // the model. It may arrive once, just ahead of record optional_index of
  // optional_lane, or not at all.
  int optional_lane;
  int optional_index;
  logic [63:0] optional_record;
  bit optional_seen;

  // output state
  int cycle;
  int failures;
  bit checking;
  bit pressure;
  bit held;
  logic [255:0] held_data;
  logic [31:0] held_keep;
  logic held_last;
  int handshakes;
  int accepted_ring [OUTPUT_DEPTH];
  int records_seen [4];
  bit error_seen [4];
  bit flagged_seen [4];
  int extra_records;
  int pressure_left;
  bit closed;
  logic [31:0] random_state;

  int low_run;
  int high_run;
  bit blocked;

  initial begin
    for (int k = 0; k < 4; k++) begin
      expected_count[k] = 0;
      next_record[k] = 0;
      stamp_count[k] = 0;
      stamp_next[k] = 0;
      lane_time[k] = '0;
      packet_count[k] = 0;
      records_seen[k] = 0;
      error_seen[k] = 0;
      flagged_seen[k] = 0;
    end
    for (int i = 0; i < OUTPUT_DEPTH; i++)
      accepted_ring[i] = 0;
    lane_enable = '0;
    paired_lanes = '0;
    paired_checks = 0;
    optional_lane = -1;
    optional_index = 0;
    optional_record = '0;
    optional_seen = 0;
    order_enabled = 0;
    order_checks = 0;
    cycle = 0;
    failures = 0;
    checking = 0;
    pressure = 0;
    held = 0;
    held_data = '0;
    held_keep = '0;
    held_last = 1'b0;
    handshakes = 0;
    extra_records = 0;
    pressure_left = 0;
    closed = 0;
    random_state = 32'h7f4a_7c15;
    low_run = 0;
    high_run = 0;
    blocked = 0;
    cap_tready = 1'b1;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("[core %0d] capture: %s", cycle, text);
  endtask

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // list the timestamp packets of one slot with the lane time they set
  function automatic void scan_slot(input int slot, input int beat_total);
    logic [63:0] window;
    logic [55:0] time_value;
    logic [7:0] value;
    logic [7:0] header;
    bit aligned;
    int remaining;
    int received;
    int stamp_bytes;
    window = '0;
    time_value = '0;
    header = '0;
    aligned = 0;
    remaining = 0;
    received = 0;
    stamp_bytes = 0;
    packet_count[slot] = 0;
    for (int b = 0; b < beat_total; b++) begin
      for (int i = 0; i < 8; i++) begin
        value = beats[b][64 * slot + 8 * i +: 8];
        if (!aligned) begin
          window = {value, window[63:8]};
          if (window == SYNC_PATTERN) begin
            aligned = 1;
            remaining = 0;
          end
        end else if (remaining > 0) begin
          if (stamp_bytes > 0)
            time_value[8 * received +: 8] = value;
          received++;
          remaining--;
          if (remaining == 0 && stamp_bytes > 0) begin
            if (packet_count[slot] < MAX_RECORDS) begin
              packet_time[slot * MAX_RECORDS + packet_count[slot]] = time_value;
              packet_beat[slot * MAX_RECORDS + packet_count[slot]] = b;
              packet_count[slot]++;
            end
            stamp_bytes = 0;
          end
        end else begin
          header = value;
          received = 0;
          stamp_bytes = 0;
          if (header == 8'h00 || header == 8'h0C || header == 8'h0D || header >= 8'h81)
            remaining = 0;
          else if (header == 8'h01 || header == 8'h08 || header == 8'h09 || header == 8'h0A)
            remaining = 7;
          else if (header == 8'h02)
            remaining = 1;
          else if (header >= 8'h11 && header <= 8'h17) begin
            remaining = header - 8'h10;
            stamp_bytes = remaining;
          end else if (header >= 8'h21 && header <= 8'h26)
            remaining = header - 8'h20;
          else begin
            aligned = 0;
            window = '0;
          end
        end
      end
    end
  endfunction

  // Give each expected timestamp record of a lane the beat of the last packet
  // that set its time. Cancelled timestamps leave packets without a record.
  function automatic bit match_stamps(input int lane, input int slot);
    int position;
    bit monotonic;
    position = 0;
    monotonic = 1;
    for (int p = 1; p < packet_count[slot]; p++)
      if (packet_time[slot * MAX_RECORDS + p] < packet_time[slot * MAX_RECORDS + p - 1])
        monotonic = 0;
    for (int m = 0; m < stamp_count[lane]; m++) begin
      int index;
      int found;
      index = lane * MAX_RECORDS + m;
      found = -1;
      for (int p = position; p < packet_count[slot]; p++) begin
        if (packet_time[slot * MAX_RECORDS + p] == stamp_time[index]) begin
          found = p;
          break;
        end
        if (packet_time[slot * MAX_RECORDS + p] > stamp_time[index])
          break;
      end
      if (found < 0) begin
        stamp_beat[index] = -1;
      end else begin
        int last;
        last = found;
        while (last + 1 < packet_count[slot] && packet_time[slot * MAX_RECORDS + last + 1] == stamp_time[index])
          last++;
        if (stamp_beat[index] < packet_beat[slot * MAX_RECORDS + last])
          stamp_beat[index] = packet_beat[slot * MAX_RECORDS + last];
        position = found + 1;
      end
    end
    return monotonic;
  endfunction

  task automatic load(input string dir, input int beat_total, input int counts [4],
                      input logic [31:0] ctrl_before, input logic [31:0] ctrl_after);
    bit monotonic;
    monotonic = 1;
    for (int k = 0; k < 4; k++) begin
      if (counts[k] > MAX_RECORDS) begin
        fail($sformatf("%0d records for lane %0d in %s, the bench holds %0d", counts[k], k, dir, MAX_RECORDS));
        counts[k] = MAX_RECORDS;
      end
      if (counts[k] > 0) begin
        $readmemh({dir, $sformatf("/lane%0d.hex", k)}, expected, k * MAX_RECORDS, k * MAX_RECORDS + counts[k] - 1);
        $readmemh({dir, $sformatf("/lane%0d_alt.hex", k)}, alternative, k * MAX_RECORDS, k * MAX_RECORDS + counts[k] - 1);
      end
      expected_count[k] = counts[k];
      next_record[k] = 0;
      stamp_next[k] = 0;
      lane_time[k] = '0;
      records_seen[k] = 0;
      error_seen[k] = 0;
      flagged_seen[k] = 0;
      stamp_count[k] = 0;
      for (int i = 0; i < counts[k]; i++) begin
        logic [63:0] record;
        record = expected[k * MAX_RECORDS + i];
        if (record[59:58] != k[1:0] || alternative[k * MAX_RECORDS + i][59:58] != k[1:0])
          fail($sformatf("lane%0d.hex record %0d has lane field %0d", k, i, record[59:58]));
        if (record[63:60] == KIND_TIMESTAMP) begin
          stamp_record[k * MAX_RECORDS + stamp_count[k]] = i;
          stamp_time[k * MAX_RECORDS + stamp_count[k]] = record[55:0];
          stamp_beat[k * MAX_RECORDS + stamp_count[k]] = -1;
          if (stamp_count[k] > 0 && record[55:0] < stamp_time[k * MAX_RECORDS + stamp_count[k] - 1])
            monotonic = 0;
          stamp_count[k]++;
        end
      end
    end
    extra_records = 0;
    optional_lane = -1;
    optional_seen = 0;
    held = 0;
    handshakes = 0;
    order_checks = 0;
    lane_enable = ctrl_before & ctrl_after;

    if (beat_total > MAX_BEATS)
      beat_total = MAX_BEATS;
    if (beat_total > 0)
      $readmemh({dir, "/beats.hex"}, beats, 0, beat_total - 1);
    for (int s = 0; s < 4; s++)
      scan_slot(s, beat_total);

    // a lane whose slot changes in mid-traffic takes the later beat of both slots
    for (int k = 0; k < 4; k++) begin
      if (!lane_enable[k])
        continue;
      if (!match_stamps(k, ctrl_before[8 + 2 * k +: 2]))
        monotonic = 0;
      if (ctrl_after[8 + 2 * k +: 2] != ctrl_before[8 + 2 * k +: 2]) begin
        for (int m = 0; m < stamp_count[k]; m++)
          saved_beat[m] = stamp_beat[k * MAX_RECORDS + m];
        if (!match_stamps(k, ctrl_after[8 + 2 * k +: 2]))
          monotonic = 0;
        for (int m = 0; m < stamp_count[k]; m++)
          if (saved_beat[m] < 0 || stamp_beat[k * MAX_RECORDS + m] < 0)
            stamp_beat[k * MAX_RECORDS + m] = -1;
      end
    end
    order_enabled = monotonic;
  endtask

  function automatic bit all_arrived();
    for (int k = 0; k < 4; k++)
      if (next_record[k] < expected_count[k])
        return 0;
    return 1;
  endfunction

  task automatic report_missing();
    for (int k = 0; k < 4; k++)
      if (next_record[k] < expected_count[k])
        fail($sformatf("lane %0d: %0d of %0d records arrived, next expected %016h",
                       k, next_record[k], expected_count[k], expected[k * MAX_RECORDS + next_record[k]]));
  endtask

  // check one beat at its handshake
  task automatic take_beat();
    int slots;
    int previous_lane;
    int in_beat [4];
    int cutoff;
    int slot_lane [4];
    logic [55:0] slot_time [4];
    bit slot_stamp [4];

    if (handshakes >= OUTPUT_DEPTH)
      cutoff = accepted_ring[handshakes % OUTPUT_DEPTH];
    else
      cutoff = 0;
    accepted_ring[handshakes % OUTPUT_DEPTH] = accepted;
    handshakes++;

    if (cap_tlast !== 1'b1)
      fail("cap_tlast low on a beat");
    case (cap_tkeep)
      32'h0000_00FF: slots = 1;
      32'h0000_FFFF: slots = 2;
      32'h00FF_FFFF: slots = 3;
      32'hFFFF_FFFF: slots = 4;
      default: begin
        fail($sformatf("cap_tkeep %08h is not packed from slot 0", cap_tkeep));
        slots = 0;
      end
    endcase

    previous_lane = -1;
    for (int k = 0; k < 4; k++)
      in_beat[k] = 0;
    for (int s = 0; s < slots; s++) begin
      logic [63:0] record;
      logic [63:0] wanted;
      int lane;
      int index;
      record = cap_tdata[64 * s +: 64];
      slot_lane[s] = -1;
      if ($isunknown(record)) begin
        fail($sformatf("slot %0d holds an unknown record", s));
        continue;
      end
      lane = record[59:58];
      if (lane < previous_lane)
        fail($sformatf("slot %0d: lane %0d after lane %0d in one beat", s, lane, previous_lane));
      previous_lane = lane;
      in_beat[lane]++;
      if (in_beat[lane] > 2)
        fail($sformatf("more than two records of lane %0d in one beat", lane));
      if (in_beat[lane] == 2 && record[63:60] == KIND_TIMESTAMP)
        fail($sformatf("second record of lane %0d in one beat is a timestamp", lane));

      index = next_record[lane];
      if (lane == optional_lane && index == optional_index && !optional_seen && record === optional_record) begin
        optional_seen = 1;
        wanted = record;
      end else begin
        if (index >= expected_count[lane]) begin
          extra_records++;
          fail($sformatf("lane %0d: unexpected record %016h after the last expected one", lane, record));
          continue;
        end
        wanted = expected[lane * MAX_RECORDS + index];
        if (record !== wanted && record !== alternative[lane * MAX_RECORDS + index]) begin
          if (wanted === alternative[lane * MAX_RECORDS + index])
            fail($sformatf("lane %0d record %0d: got %016h, expected %016h", lane, index, record, wanted));
          else
            fail($sformatf("lane %0d record %0d: got %016h, expected %016h or %016h",
                           lane, index, record, wanted, alternative[lane * MAX_RECORDS + index]));
        end
        next_record[lane]++;
      end
      records_seen[lane]++;
      if (record[63:60] == KIND_ERROR)
        error_seen[lane] = 1;
      // bit 48 of a timestamp record is time, not the speculative-history flag
      if (record[48] && record[63:60] != KIND_TIMESTAMP)
        flagged_seen[lane] = 1;

      slot_lane[s] = lane;
      slot_stamp[s] = (wanted[63:60] == KIND_TIMESTAMP);
      if (slot_stamp[s])
        lane_time[lane] = wanted[55:0];
      slot_time[s] = lane_time[lane];
    end

    // Every lane is the same block and gets its slot through the same
    // register stages. With no timestamp in any window or FIFO no lane holds
    // another back, and a beat has room for two records from each of two
    // lanes. Two lanes that get the same bytes in the same beats, while the
    // others are quiet, must therefore have as many records in every beat.
    if ($countones(paired_lanes) == 2) begin
      int first;
      int second;
      first = -1;
      second = -1;
      for (int k = 0; k < 4; k++)
        if (paired_lanes[k]) begin
          if (first < 0)
            first = k;
          else
            second = k;
        end
      paired_checks++;
      if (in_beat[first] != in_beat[second])
        fail($sformatf("records in one beat: lane %0d %0d, lane %0d %0d, after the same bytes in both lanes",
                       first, in_beat[first], second, in_beat[second]));
    end

    // records of this beat no longer count as held
    for (int k = 0; k < 4; k++)
      while (stamp_next[k] < stamp_count[k] && stamp_record[k * MAX_RECORDS + stamp_next[k]] < next_record[k])
        stamp_next[k]++;

    // No record may leave while another lane surely holds an older timestamp.
    if (order_enabled) begin
      for (int s = 0; s < slots; s++) begin
        int lane;
        lane = slot_lane[s];
        if (lane < 0)
          continue;
        for (int other = 0; other < 4; other++) begin
          int index;
          if (other == lane || !lane_enable[other] || stamp_next[other] >= stamp_count[other])
            continue;
          index = other * MAX_RECORDS + stamp_next[other];
          if (stamp_beat[index] < 0 || cutoff < stamp_beat[index] + 1 + ORDER_MARGIN)
            continue;
          order_checks++;
          if (stamp_time[index] < slot_time[s] ||
              (slot_stamp[s] && stamp_time[index] == slot_time[s] && other < lane))
            fail($sformatf("order: lane %0d record %0d (time %0h) left while lane %0d held timestamp %0h from beat %0d",
                           lane, next_record[lane] - 1, slot_time[s], other, stamp_time[index], stamp_beat[index]));
        end
      end
    end
  endtask

  // sample a quarter period before each core edge
  always @(posedge core_late) begin
    cycle++;
    if (core_rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
    end else if (low_run > 0) begin
      high_run++;
      if (high_run > 3) begin
        low_run = 0;
        high_run = 0;
      end
    end
    blocked = (high_run == 0 && low_run >= 2) || (low_run >= 1 && high_run >= 1 && high_run <= 3);
    if (blocked)
      checking = 1;

    if (checking) begin
      if (blocked) begin
        if (cap_tvalid !== 1'b0)
          fail("cap_tvalid not low while the core domain is in reset");
        held = 0;
      end else if ($isunknown(cap_tvalid)) begin
        fail("cap_tvalid unknown");
      end else if (cap_tvalid) begin
        if (held && (cap_tdata !== held_data || cap_tkeep !== held_keep || cap_tlast !== held_last))
          fail("capture beat changed before cap_tready");
        if (cap_tready) begin
          take_beat();
          held = 0;
        end else begin
          held = 1;
          held_data = cap_tdata;
          held_keep = cap_tkeep;
          held_last = cap_tlast;
        end
      end else if (held) begin
        fail("cap_tvalid fell before cap_tready");
        held = 0;
      end
    end
  end

  // About one cycle in eight is low, and now and then a burst of 16 to 47 low
  // cycles lets the merge FIFOs and the lane windows fill.
  always @(negedge core_late) begin
    random_state = next_random(random_state);
    if (closed) begin
      cap_tready = 1'b0;
    end else if (!pressure) begin
      cap_tready = 1'b1;
    end else if (pressure_left > 0) begin
      pressure_left--;
      cap_tready = 1'b0;
    end else if (random_state[8:0] == 9'd0) begin
      pressure_left = 16 + random_state[13:9];
      cap_tready = 1'b0;
    end else begin
      cap_tready = (random_state[18:16] != 3'd0);
    end
  end

endmodule
