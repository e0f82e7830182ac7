`timescale 1ns / 1ps

module spec_window_tb;

  import tdu_pkg::*;

  localparam realtime PERIOD = 1.176;
  localparam int RANDOM_CYCLES = 6000;
  localparam int PHASE_CYCLES = 400;
  localparam int DRAIN_CYCLES = 2000;
  localparam int TIMEOUT_CYCLES = 40000;
  localparam int MAX_REPORTS = 30;

  // The window counts reads, cancels and range releases a cycle or two late,
  // so an entry may stay out this long after the rules let it in.
  localparam int WAIT_BOUND = 4;
  localparam int OFFER_BOUND = 4;
  localparam int HOLD_FALL_BOUND = 3;

  localparam logic [1:0] RECORD = 2'd0;
  localparam logic [1:0] COMMIT = 2'd1;
  localparam logic [1:0] CANCEL = 2'd2;

  localparam int SPECULATIVE = 0;
  localparam int EXPLICIT = 1;
  localparam int IMPLICIT = 2;

  logic             clk = 1'b0;
  logic             rst = 1'b1;
  logic             scan_en = 1'b0;
  logic [1:0]       entry_valid = '0;
  logic [1:0][1:0]  entry_kind = '0;
  logic [1:0][63:0] entry_record = '0;
  logic             entry_event = 1'b0;
  logic             entry_event_cancel = 1'b0;
  logic             entry_event_after = 1'b0;
  logic             entry_ready;
  logic             rec_flush = 1'b0;
  logic             rec_hold;
  logic [8:0]       committed;
  logic [1:0]       read_count;
  logic [1:0][63:0] read_record;
  logic [1:0]       read_returned;
  logic [1:0]       sent_timestamps = '0;

  always #(PERIOD / 2) clk = ~clk;

  tdu_spec_window dut (.*);

  // record credit
  logic read_enable = 1'b0;

  assign read_count = !read_enable ? 2'd0 : committed >= 9'd2 ? 2'd2 : committed[1:0];

  // pairs as the record stage presents them
  typedef struct packed {
    logic [1:0]       valid;
    logic [1:0][1:0]  kind;
    logic [1:0][63:0] record;
    logic             event_on;
    logic             cancel;
    logic             after;
  } pair_t;

  pair_t pairs[$];
  pair_t current;
  bit    current_valid = 1'b0;
  bit    current_done = 1'b0;
  bit    first_taken = 1'b0;
  bit    flush_next = 1'b0;
  int    serial = 0;

  function automatic logic [63:0] make_record(bit timestamp);
    logic [3:0] kinds [6] = '{KIND_BRANCH, KIND_CALL, KIND_RETURN, KIND_EXCEPTION, KIND_CONTEXT, KIND_ERROR};
    serial++;
    if (timestamp)
      return {KIND_TIMESTAMP, 4'h0, 24'($urandom), 32'(serial)};
    return {kinds[$urandom_range(5)], 2'b00, 5'($urandom), 1'b0, 3'($urandom), 1'b0, 16'($urandom), 32'(serial)};
  endfunction

  function automatic pair_t make_pair(logic [1:0] first, logic [1:0] second, bit two = 1'b1);
    pair_t pair;
    pair.valid = {two, 1'b1};
    pair.kind = {two ? second : RECORD, first};
    pair.record[0] = first == RECORD ? make_record($urandom_range(9) == 0) : 64'($urandom);
    pair.record[1] = two && second == RECORD ? make_record($urandom_range(9) == 0) : 64'($urandom);
    pair.event_on = 1'b0;
    pair.cancel = 1'b0;
    pair.after = 1'b0;
    return pair;
  endfunction

  function automatic pair_t make_event(bit cancel, bit after);
    pair_t pair;
    pair = make_pair(RECORD, RECORD);
    pair.event_on = 1'b1;
    pair.cancel = cancel;
    pair.after = after;
    return pair;
  endfunction

  // reference of the window
  typedef struct {
    logic [63:0] data;
    int          state;
  } held_t;

  held_t       window[$];
  logic [63:0] leaving[$];
  int          speculative_count = 0;
  int          live_timestamps = 0;
  int          quiet_cycles = 0;
  int          refused_cycles = 0;
  int          unoffered_cycles = 0;
  logic [1:0]  read_last = '0;
  bit          flush_last = 1'b0;

  int    errors = 0;
  int    cycle = 0;
  int    records_left = 0;
  string sequence_name = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("[cycle %0d] %s: %s", cycle, sequence_name, message);
  endfunction

  function automatic bit is_timestamp(logic [63:0] data);
    return data[63:60] == KIND_TIMESTAMP;
  endfunction

  function automatic int range_count();
    int count = 0;
    for (int i = 0; i < window.size(); i++)
      if (window[i].state == IMPLICIT && (i == 0 || window[i - 1].state != IMPLICIT))
        count++;
    return count;
  endfunction

  function automatic void commit_all(int state);
    for (int i = window.size() - speculative_count; i < window.size(); i++)
      window[i].state = state;
    speculative_count = 0;
  endfunction

  function automatic void cancel_all();
    repeat (speculative_count) begin
      if (is_timestamp(window[$].data))
        live_timestamps--;
      void'(window.pop_back());
    end
    speculative_count = 0;
  endfunction

  // returns whether the write committed the window implicitly
  function automatic bit write_record(logic [63:0] data);
    held_t entry;
    entry.data = data;
    entry.state = SPECULATIVE;
    if (window.size() >= WINDOW_RECORDS)
      fail($sformatf("record %h written into a full window", data));
    window.push_back(entry);
    speculative_count++;
    if (is_timestamp(data)) begin
      live_timestamps++;
      quiet_cycles = 0;
    end
    if (speculative_count == IMPLICIT_COMMIT_RECORDS) begin
      commit_all(IMPLICIT);
      return 1'b1;
    end
    return 1'b0;
  endfunction

  // A commit that finds speculative records while two ranges wait would
  // start a third range, so it must wait.
  function automatic bit commit_waits();
    return speculative_count != 0 && range_count() >= 2;
  endfunction

  // cases reached
  int flush_commit_second = 0;
  int flush_commit_second_waits = 0;
  int flush_cancel_first = 0;
  int flush_lead_cancel = 0;
  int flush_cancel_second = 0;
  int event_waits = 0;
  int event_cancel_two_ranges = 0;
  int event_with_flush = 0;
  int event_with_implicit = 0;
  int second_alone_implicit = 0;
  int implicit_commits = 0;
  int flushes = 0;
  int commits_waited = 0;
  int lead_near_full = 0;

  // Reads of a cycle are taken off the reference at its end, so a range
  // counts as waiting in the cycle in which its last record is read.
  always @(posedge clk) begin
    if (rst) begin
      window.delete();
      leaving.delete();
      speculative_count = 0;
      live_timestamps = 0;
      quiet_cycles = 0;
      refused_cycles = 0;
      unoffered_cycles = 0;
      read_last = '0;
      flush_last = 1'b0;
      current_done = 1'b1;
    end else begin
      bit         flush_now;
      bit         lead;
      bit         tail;
      bit         pending_first;
      bit         pending_second;
      bit         take_first;
      bit         take_second;
      bit         wait_first;
      bit         wait_second;
      bit         implicit_first;
      bit         implicit_second;
      bit         refused;
      bit         full_first;
      bit         full_second;
      int         ranges_start;
      int         occupied;
      int         sent;
      logic [1:0] returned;

      cycle++;

      // records that leave
      if (read_returned !== read_last)
        fail($sformatf("%0d records returned for a read of %0d", read_returned, read_last));
      returned = read_returned;
      sent = 0;
      for (int i = 0; i < 2; i++) begin
        if (i < returned) begin
          if (leaving.size() == 0) begin
            fail($sformatf("record %h left that the reference does not hold", read_record[i]));
          end else begin
            logic [63:0] expected;
            expected = leaving.pop_front();
            if (read_record[i] !== expected)
              fail($sformatf("record %0d left as %h, expected %h", expected[31:0], read_record[i], expected));
            records_left++;
          end
          sent += int'(is_timestamp(read_record[i]));
        end
      end

      // timestamp hold
      if (live_timestamps > 0 && rec_hold !== 1'b1)
        fail($sformatf("rec_hold low while %0d timestamps are unsent", live_timestamps));
      // A timestamp that is written and cancelled in one cycle may raise
      // rec_hold for a cycle, so the write also restarts the quiet count.
      quiet_cycles = live_timestamps > 0 ? 0 : quiet_cycles + 1;
      if (quiet_cycles > HOLD_FALL_BOUND && rec_hold !== 1'b0)
        fail($sformatf("rec_hold high %0d cycles after the last timestamp was sent", quiet_cycles));
      live_timestamps -= sent_timestamps;

      // flush ahead of the entries
      ranges_start = range_count();
      flush_now = flush_last && speculative_count != 0;
      if (flush_now) begin
        commit_all(IMPLICIT);
        flushes++;
      end

      // The window can take the first slot of a pair and hold the second,
      // which its ports do not show, so the slots taken are read from its
      // done signals and each one is checked against the rules below.
      lead = current_valid && current.event_on && !current.after;
      tail = current_valid && current.event_on && current.after;
      pending_first = current_valid && !current_done && current.valid[0] && !first_taken;
      pending_second = current_valid && !current_done && current.valid[1];
      take_first = pending_first && dut.done[0] === 1'b1;
      take_second = pending_second && dut.done[1] === 1'b1;
      implicit_first = 1'b0;
      implicit_second = 1'b0;
      refused = 1'b0;

      // Room is counted from the start of the cycle, because records that a
      // cancel of the same cycle removes are released a cycle later.
      occupied = window.size();
      if (!pending_first && dut.done[0] === 1'b1)
        fail("first slot taken twice");
      if (!pending_second && dut.done[1] === 1'b1)
        fail("second slot taken twice");

      if (pending_first) begin
        full_first = current.kind[0] == RECORD && occupied >= WINDOW_RECORDS;
        wait_first = (((lead && !current.cancel) || current.kind[0] == COMMIT) && commit_waits())
                     || (current.kind[0] == RECORD
                         && window.size() - (lead && current.cancel ? speculative_count : 0) >= WINDOW_RECORDS);

        if (flush_now && current.kind[0] == CANCEL)
          flush_cancel_first++;
        if (flush_now && lead && current.cancel)
          flush_lead_cancel++;
        if (flush_now && current.kind[0] == RECORD && !current.event_on && pending_second
            && current.kind[1] == COMMIT && ranges_start >= 1)
          flush_commit_second++;
        if (current.event_on && flush_now && take_first)
          event_with_flush++;
        if (lead && wait_first)
          event_waits++;
        if (current.kind[0] == COMMIT && wait_first)
          commits_waited++;

        if (take_first) begin
          if (wait_first)
            fail($sformatf("first slot (%s) taken while the rules hold it back, %0d ranges wait",
                           lead ? (current.cancel ? "lead cancel" : "lead commit") : current.kind[0] == COMMIT ? "commit" : "record",
                           range_count()));
          if (lead && speculative_count >= IMPLICIT_COMMIT_RECORDS - 2)
            lead_near_full++;
          if (lead && current.cancel) begin
            if (range_count() >= 2)
              event_cancel_two_ranges++;
            cancel_all();
          end else if (lead) begin
            commit_all(EXPLICIT);
          end
          occupied += int'(current.kind[0] == RECORD);
          case (current.kind[0])
            RECORD: implicit_first = write_record(current.record[0]);
            COMMIT: commit_all(EXPLICIT);
            default: cancel_all();
          endcase
        end else begin
          refused = !wait_first && !full_first;
          if (take_second)
            fail("second slot taken ahead of the first");
        end
      end

      if (pending_second && (take_first || !pending_first)) begin
        full_second = current.kind[1] == RECORD && occupied >= WINDOW_RECORDS;
        if (tail) begin
          implicit_second = speculative_count + 1 == IMPLICIT_COMMIT_RECORDS;
          wait_second = window.size() >= WINDOW_RECORDS
                        || (!current.cancel && !implicit_second
                            && (range_count() >= 2 || (ranges_start >= 1 && (flush_now || implicit_first))));
          if (!current.cancel && wait_second)
            event_waits++;
        end else if (current.kind[1] == COMMIT) begin
          wait_second = commit_waits();
          if (flush_now && take_first && current.kind[0] == RECORD && ranges_start >= 1 && wait_second)
            flush_commit_second_waits++;
          if (wait_second)
            commits_waited++;
        end else begin
          wait_second = current.kind[1] == RECORD && window.size() >= WINDOW_RECORDS;
        end

        if (flush_now && take_first && current.kind[0] == RECORD && current.kind[1] == CANCEL)
          flush_cancel_second++;
        if (tail && flush_now && take_second)
          event_with_flush++;

        if (take_second) begin
          if (wait_second)
            fail($sformatf("second slot (%s) taken while the rules hold it back, %0d ranges wait",
                           tail ? (current.cancel ? "tail cancel" : "tail commit") : current.kind[1] == COMMIT ? "commit" : "record",
                           range_count()));
          case (current.kind[1])
            RECORD: implicit_second = write_record(current.record[1]);
            COMMIT: commit_all(EXPLICIT);
            default: cancel_all();
          endcase
          if (tail && current.cancel) begin
            if (range_count() >= 2)
              event_cancel_two_ranges++;
            cancel_all();
          end else if (tail) begin
            commit_all(EXPLICIT);
          end
        end else begin
          refused = refused || (!wait_second && !full_second);
        end
      end
      implicit_commits += int'(implicit_first) + int'(implicit_second);
      if (implicit_second && !pending_first)
        second_alone_implicit++;
      if (current_valid && current.event_on && (implicit_first || implicit_second))
        event_with_implicit++;

      if (entry_ready !== ((!pending_first || take_first) && (!pending_second || take_second)))
        fail($sformatf("entry_ready %b does not match the slots taken", entry_ready));
      if (take_first)
        first_taken = 1'b1;
      if (entry_ready === 1'b1)
        current_done = 1'b1;

      // no entry waits once the rules let it in
      refused_cycles = refused ? refused_cycles + 1 : 0;
      if (refused_cycles > WAIT_BOUND)
        fail($sformatf("entries held %0d cycles after the rules let them in", refused_cycles));

      // reads
      for (int i = 0; i < read_count; i++) begin
        if (window.size() == 0) begin
          fail("read past the last record");
        end else if (window[0].state == SPECULATIVE) begin
          fail($sformatf("speculative record %0d offered as committed", window[0].data[31:0]));
          void'(window.pop_front());
        end else begin
          held_t entry;
          entry = window.pop_front();
          if (entry.state == IMPLICIT && !is_timestamp(entry.data))
            entry.data[FLAG_SPECULATIVE] = 1'b1;
          leaving.push_back(entry.data);
        end
      end
      unoffered_cycles = read_enable && read_count == 2'd0 && window.size() != 0 && window[0].state != SPECULATIVE
                         ? unoffered_cycles + 1 : 0;
      if (unoffered_cycles > OFFER_BOUND)
        fail($sformatf("committed record %0d not offered for %0d cycles", window[0].data[31:0], unoffered_cycles));

      // timestamps are sent a cycle after they return, as the output stage does
      read_last = read_count;
      flush_last = rec_flush;
      sent_timestamps <= 2'(sent);
    end
  end

  // driving, half a cycle after each edge
  task automatic step(int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      if (current_valid && current_done)
        current_valid = 1'b0;
      if (!current_valid && pairs.size() != 0) begin
        current = pairs.pop_front();
        current_valid = 1'b1;
        current_done = 1'b0;
        first_taken = 1'b0;
      end
      entry_valid = current_valid && !current_done ? current.valid : 2'b00;
      entry_kind = current.kind;
      entry_record = current.record;
      entry_event = current_valid && !current_done && current.event_on;
      entry_event_cancel = current.cancel;
      entry_event_after = current.after;
      rec_flush = flush_next;
      flush_next = 1'b0;
    end
  endtask

  task automatic idle(int limit = 600);
    int waited = 0;
    while ((current_valid && !current_done) || pairs.size() != 0) begin
      step();
      waited++;
      if (waited > limit) begin
        fail($sformatf("entries still waiting after %0d cycles", limit));
        pairs.delete();
        current_done = 1'b1;
      end
    end
    step();
  endtask

  task automatic records(int count);
    repeat (count / 2)
      pairs.push_back(make_pair(RECORD, RECORD));
    if (count % 2)
      pairs.push_back(make_pair(RECORD, RECORD, 1'b0));
    idle();
  endtask

  task automatic single(logic [1:0] kind);
    pairs.push_back(make_pair(kind, RECORD, 1'b0));
    idle();
  endtask

  // A flush raised one cycle acts in the next, when the window has
  // registered it, so the pair is presented one cycle after rec_flush.
  task automatic with_flush(pair_t pair);
    flush_next = 1'b1;
    step();
    pairs.push_back(pair);
    step();
  endtask

  task automatic flush();
    flush_next = 1'b1;
    step(3);
  endtask

  task automatic restart(string name);
    rst = 1'b1;
    read_enable = 1'b0;
    pairs.delete();
    current_valid = 1'b0;
    current_done = 1'b1;
    step(4);
    rst = 1'b0;
    sequence_name = name;
    step(2);
  endtask

  // commit what is left, let every record leave and check that none is missing
  task automatic drain();
    int waited = 0;
    read_enable = 1'b1;
    single(COMMIT);
    while (window.size() != 0 || leaving.size() != 0 || committed != 0) begin
      step();
      waited++;
      if (waited > DRAIN_CYCLES) begin
        fail($sformatf("window not drained, %0d records held and %0d in flight", window.size(), leaving.size()));
        break;
      end
    end
    step(4);
    if (window.size() != 0 || leaving.size() != 0)
      fail("records lost");
  endtask

  function automatic void reached(string name, int count);
    if (count == 0)
      fail($sformatf("case not reached: %s", name));
  endfunction

  // directed sequences
  task automatic run_flush_with_commit();
    int earlier;
    pair_t pair;
    restart("flush with a commit in the second slot");
    records(4);
    flush();
    records(2);
    single(COMMIT);
    records(2);
    earlier = flush_commit_second_waits;
    pair = make_pair(RECORD, COMMIT);
    with_flush(pair);
    step(4);
    reached("commit in the second slot waits on the flush's range", flush_commit_second_waits - earlier);

    // a later flush would give a third range while both still wait
    pairs.push_back(make_pair(RECORD, RECORD));
    step(4);
    flush();
    step(4);
    drain();

    restart("flush with a commit in the second slot, the oldest range leaves");
    records(4);
    flush();
    records(2);
    single(COMMIT);
    records(2);
    earlier = flush_commit_second_waits;
    with_flush(make_pair(RECORD, COMMIT));
    step(6);
    reached("commit in the second slot waits on the flush's range", flush_commit_second_waits - earlier);
    read_enable = 1'b1;
    idle();
    drain();

    // with the first range joined by the flush, one range is held
    restart("flush joining the only range, commit in the second slot");
    records(3);
    flush();
    records(3);
    earlier = flush_commit_second;
    with_flush(make_pair(RECORD, COMMIT));
    idle();
    reached("flush joining the only range, commit in the second slot", flush_commit_second - earlier);
    drain();
  endtask

  task automatic run_flush_with_cancel();
    int earlier;
    restart("flush with a cancel in the first slot");
    records(5);
    earlier = flush_cancel_first;
    with_flush(make_pair(CANCEL, RECORD));
    idle();
    reached("flush with a cancel in the first slot", flush_cancel_first - earlier);
    records(1);
    single(COMMIT);
    drain();

    restart("flush with a cancel in the first slot, cancel after");
    records(5);
    earlier = flush_cancel_first;
    with_flush(make_pair(CANCEL, RECORD));
    idle();
    reached("flush with a cancel in the first slot", flush_cancel_first - earlier);
    pairs.push_back(make_pair(RECORD, CANCEL));
    idle();
    records(3);
    drain();

    restart("flush with a lead cancel");
    records(7);
    earlier = flush_lead_cancel;
    with_flush(make_event(1'b1, 1'b0));
    idle();
    reached("flush with a lead cancel", flush_lead_cancel - earlier);
    drain();

    restart("flush with a cancel in the second slot");
    records(6);
    earlier = flush_cancel_second;
    with_flush(make_pair(RECORD, CANCEL));
    idle();
    reached("flush with a cancel in the second slot", flush_cancel_second - earlier);
    records(2);
    drain();

    restart("flush with a cancel alone");
    records(6);
    earlier = flush_cancel_first;
    with_flush(make_pair(CANCEL, RECORD, 1'b0));
    idle();
    reached("flush with a cancel alone", flush_cancel_first - earlier);
    records(2);
    single(CANCEL);
    drain();
  endtask

  task automatic two_ranges(int first, int second);
    records(first);
    flush();
    records(2);
    single(COMMIT);
    records(second);
    flush();
  endtask

  task automatic run_event_waits();
    int earlier;
    restart("tail commit while two ranges wait");
    two_ranges(4, 4);
    earlier = event_waits;
    pairs.push_back(make_event(1'b0, 1'b1));
    step(12);
    reached("tail commit waits on two ranges", event_waits - earlier);
    drain();

    restart("lead commit while two ranges wait");
    two_ranges(4, 4);
    records(1);
    earlier = event_waits;
    pairs.push_back(make_event(1'b0, 1'b0));
    step(12);
    reached("lead commit waits on two ranges", event_waits - earlier);
    drain();

    restart("tail cancel while two ranges wait");
    two_ranges(4, 4);
    records(3);
    earlier = event_cancel_two_ranges;
    pairs.push_back(make_event(1'b1, 1'b1));
    step(6);
    reached("tail cancel with two ranges", event_cancel_two_ranges - earlier);
    records(2);
    drain();

    restart("lead cancel while two ranges wait");
    two_ranges(4, 4);
    records(3);
    earlier = event_cancel_two_ranges;
    pairs.push_back(make_event(1'b1, 1'b0));
    step(6);
    reached("lead cancel with two ranges", event_cancel_two_ranges - earlier);
    drain();

    restart("tail commit with a flush, one range held");
    records(4);
    flush();
    records(2);
    single(COMMIT);
    records(3);
    earlier = event_with_flush;
    with_flush(make_event(1'b0, 1'b1));
    step(12);
    drain();
    reached("tail commit with a flush", event_with_flush - earlier);

    restart("tail commit with a flush joining the only range");
    records(4);
    flush();
    records(3);
    earlier = event_with_flush;
    with_flush(make_event(1'b0, 1'b1));
    idle();
    drain();
    reached("tail commit with a joining flush", event_with_flush - earlier);

    restart("lead commit with a flush, two ranges held");
    two_ranges(4, 4);
    records(3);
    earlier = event_with_flush;
    with_flush(make_event(1'b0, 1'b0));
    idle();
    drain();
    reached("lead commit with a flush", event_with_flush - earlier);

    restart("tail cancel with a flush");
    records(4);
    flush();
    records(2);
    single(COMMIT);
    records(3);
    earlier = event_with_flush;
    with_flush(make_event(1'b1, 1'b1));
    idle();
    records(2);
    drain();
    reached("tail cancel with a flush", event_with_flush - earlier);

    restart("lead cancel with a flush");
    records(4);
    flush();
    records(2);
    single(COMMIT);
    records(3);
    earlier = event_with_flush;
    with_flush(make_event(1'b1, 1'b0));
    idle();
    drain();
    reached("lead cancel with a flush", event_with_flush - earlier);

    restart("tail commit, the first record commits implicitly");
    read_enable = 1'b1;
    records(IMPLICIT_COMMIT_RECORDS - 1);
    earlier = event_with_implicit;
    pairs.push_back(make_event(1'b0, 1'b1));
    idle();
    drain();
    reached("tail commit in the cycle of the first record's implicit commit", event_with_implicit - earlier);

    restart("tail commit, the second record commits implicitly");
    read_enable = 1'b1;
    records(IMPLICIT_COMMIT_RECORDS - 2);
    earlier = event_with_implicit;
    pairs.push_back(make_event(1'b0, 1'b1));
    idle();
    drain();
    reached("tail commit with the second record's implicit commit", event_with_implicit - earlier);

    restart("tail cancel, the first record commits implicitly");
    read_enable = 1'b1;
    records(IMPLICIT_COMMIT_RECORDS - 1);
    earlier = event_with_implicit;
    pairs.push_back(make_event(1'b1, 1'b1));
    idle();
    drain();
    reached("tail cancel in the cycle of the first record's implicit commit", event_with_implicit - earlier);


    // a lead event clears the speculation ahead of its records, so neither commits implicitly
    restart("lead commit, one record short of the implicit commit");
    read_enable = 1'b1;
    records(IMPLICIT_COMMIT_RECORDS - 1);
    earlier = lead_near_full;
    pairs.push_back(make_event(1'b0, 1'b0));
    idle();
    reached("lead commit ahead of a nearly full window", lead_near_full - earlier);
    drain();

    restart("lead cancel, two records short of the implicit commit");
    read_enable = 1'b1;
    records(IMPLICIT_COMMIT_RECORDS - 2);
    earlier = lead_near_full;
    pairs.push_back(make_event(1'b1, 1'b0));
    idle();
    reached("lead cancel ahead of a nearly full window", lead_near_full - earlier);
    records(2);
    drain();

    // Committed records that are not read fill the window, so the second
    // record of the pair waits alone for space and then commits implicitly.
    restart("second record alone at the implicit commit");
    records(WINDOW_RECORDS - IMPLICIT_COMMIT_RECORDS + 1);
    single(COMMIT);
    records(IMPLICIT_COMMIT_RECORDS - 2);
    earlier = second_alone_implicit;
    pairs.push_back(make_pair(RECORD, RECORD));
    step(4);
    read_enable = 1'b1;
    idle();
    reached("second record alone at the implicit commit", second_alone_implicit - earlier);
    drain();
  endtask

  // random traffic against the reference
  task automatic run_random();
    int commit_weight;
    int cancel_weight;
    int event_weight;
    int flush_weight;
    int read_weight;
    int gap_weight;
    restart("random");
    for (int c = 0; c < RANDOM_CYCLES; c++) begin
      if (c % PHASE_CYCLES == 0) begin
        commit_weight = $urandom_range(2) == 0 ? 0 : $urandom_range(60);
        cancel_weight = $urandom_range(1) == 0 ? 0 : $urandom_range(20);
        event_weight = $urandom_range(40);
        flush_weight = $urandom_range(3) == 0 ? 0 : $urandom_range(40);
        read_weight = $urandom_range(1000);
        gap_weight = $urandom_range(500);

        // some phases fill the window with speculation alone
        if ($urandom_range(3) == 0) begin
          commit_weight = 0;
          cancel_weight = 0;
          event_weight = 0;
          flush_weight = 0;
        end
      end
      if (pairs.size() == 0 && $urandom_range(999) >= gap_weight) begin
        int pick;
        pick = $urandom_range(999);
        if (pick < event_weight * 5) begin
          pairs.push_back(make_event($urandom_range(999) < 300, $urandom_range(1)));
        end else begin
          logic [1:0] kind [2];
          for (int j = 0; j < 2; j++) begin
            int draw;
            draw = $urandom_range(999);
            kind[j] = draw < commit_weight ? COMMIT : draw < commit_weight + cancel_weight ? CANCEL : RECORD;
          end
          pairs.push_back(make_pair(kind[0], kind[1], $urandom_range(3) != 0));
        end
      end
      if ($urandom_range(999) < flush_weight * 2)
        flush_next = 1'b1;
      if ($urandom_range(15) == 0)
        read_enable = $urandom_range(999) < read_weight;
      step();
    end
    drain();
  endtask

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    run_flush_with_commit();
    run_flush_with_cancel();
    run_event_waits();
    run_random();

    $display("spec_window_tb: %0d cycles, %0d records left, %0d flushes, %0d implicit commits, %0d commits held back",
             cycle, records_left, flushes, implicit_commits, commits_waited);
    $display("spec_window_tb: flush with commit in the second slot %0d (%0d held back), flush with cancel first %0d, lead %0d, second %0d",
             flush_commit_second, flush_commit_second_waits, flush_cancel_first, flush_lead_cancel, flush_cancel_second);
    $display("spec_window_tb: cycles an event waited %0d, event with flush %0d, event with implicit commit %0d, event cancel with two ranges %0d",
             event_waits, event_with_flush, event_with_implicit, event_cancel_two_ranges);
    if (errors == 0) begin
      $display("PASS spec_window_tb: every record left in order with its flag, and every wait held");
      $finish;
    end
    $display("FAIL spec_window_tb: %0d check failures", errors);
    $fatal(1, "spec_window_tb failed");
  end

  initial begin
    #(TIMEOUT_CYCLES * PERIOD);
    $display("FAIL spec_window_tb: timeout after %0d cycles in %s", TIMEOUT_CYCLES, sequence_name);
    $fatal(1, "spec_window_tb timed out");
  end

endmodule
