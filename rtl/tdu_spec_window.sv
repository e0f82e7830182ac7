module tdu_spec_window
  import tdu_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                scan_en,

  input  logic [1:0]          entry_valid,
  input  logic [1:0][1:0]     entry_kind,
  input  logic [1:0][63:0]    entry_record,
  input  logic                entry_event,
  input  logic                entry_event_cancel,
  input  logic                entry_event_after,
  output logic                entry_ready,

  input  logic                rec_flush,
  output logic                rec_hold,

  output logic [8:0]          committed,
  input  logic [1:0]          read_count,
  output logic [1:0][63:0]    read_record,
  output logic [1:0]          read_returned,
  input  logic [1:0]          sent_timestamps
);

  localparam logic [1:0] ENTRY_RECORD = 2'd0;
  localparam logic [1:0] ENTRY_COMMIT = 2'd1;
  localparam logic [8:0] CAPACITY = 9'(WINDOW_RECORDS);

  // The implicit commit leaves entries free for the records that arrive
  // before the free count shows the first reads of the committed ones.
  localparam logic [8:0] IMPLICIT_POINT = 9'(IMPLICIT_COMMIT_RECORDS);

  // Pointers count records modulo 512, so that a full window of 256 differs
  // from an empty one.
  logic [8:0] write_pointer;
  logic [8:0] commit_pointer;
  logic [8:0] read_pointer;
  logic [8:0] free;
  logic [8:0] released;
  logic [8:0] released_timestamps;
  logic [1:0] read_held;
  logic [1:0] written_held;
  logic [1:0] sent_held;
  logic [8:0] speculative;
  logic       speculative_zero;
  logic       speculative_full;
  logic       speculative_almost_full;
  logic [8:0] speculative_timestamps;
  logic [8:0] unsent_timestamps;
  logic       first_done;
  logic       flush_request;

  // Implicitly committed records are kept as at most two ranges of sequence
  // numbers. A commit packet waits while both are in use and records are
  // speculative, so that a later implicit commit always extends the second.
  // A range is entered a cycle after its commit, and the read side sees the
  // commit pointer a cycle late to match.
  logic [1:0]      range_valid;
  logic [1:0][8:0] range_start;
  logic [1:0][8:0] range_end;
  logic            append_held;
  logic [8:0]      append_start;
  logic [8:0]      append_finish;
  logic [8:0]      commit_visible;
  logic            ranges_full;

  function automatic logic reached(input logic [8:0] position, input logic [8:0] boundary);
    return 9'(position - boundary) < 9'd256;
  endfunction

  function automatic logic in_range(input logic valid, input logic [8:0] start,
                                    input logic [8:0] finish, input logic [8:0] position);
    return valid && reached(position, start) && !reached(position, finish);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_request <= 1'b0;
    end else begin
      flush_request <= rec_flush;
    end
  end

  // entry processing
  // A flush acts ahead of the cycle's entries. Every implicit commit then
  // starts at the commit pointer register, and at most one happens a cycle.
  // Each pointer is picked from values of the registers, because a chain of
  // two slots through the adders does not fit the cycle.
  // The event goes with two records, ahead of the first (lead) and taken with
  // it, or behind the second (tail) and taken with it.
  logic            flush;
  logic            lead;
  logic            tail;
  logic            lead_blocked;
  logic            tail_blocked;
  logic            lead_taken;
  logic            lead_cancel;
  logic            tail_commit;
  logic            tail_cancel;
  logic [1:0]      is_record;
  logic [1:0]      is_commit;
  logic [1:0]      is_cancel;
  logic [1:0]      is_timestamp;
  logic            active_first;
  logic            first_empty;
  logic            first_full;
  logic            first_almost_full;
  logic            second_empty;
  logic            second_full;
  logic [1:0]      done;
  logic [1:0]      write;
  logic [1:0]      implicit;
  logic [1:0]      cancel;
  logic [1:0]      clear;
  logic [1:0][8:0] sequence_number;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      is_record[j] = entry_kind[j] == ENTRY_RECORD;
      is_commit[j] = entry_kind[j] == ENTRY_COMMIT;
      is_cancel[j] = !is_record[j] && !is_commit[j];
      is_timestamp[j] = entry_record[j][63:60] == KIND_TIMESTAMP;
    end
  end

  assign flush = flush_request && !speculative_zero;
  assign ranges_full = range_valid[1] || (append_held && range_valid[0]);
  assign active_first = entry_valid[0] && !first_done;

  // speculative count ahead of each slot, from flags kept beside the count
  assign first_empty = flush_request || speculative_zero;
  assign first_full = !flush_request && speculative_full;
  assign first_almost_full = !flush_request && speculative_almost_full;

  assign lead = entry_event && !entry_event_after;
  assign tail = entry_event && entry_event_after;
  assign lead_blocked = lead && !entry_event_cancel && ranges_full && !first_empty;

  assign done[0] = active_first && !lead_blocked
                   && (is_record[0] ? free != '0
                       : is_commit[0] ? !(ranges_full && !first_empty) : 1'b1);
  assign lead_taken = lead && done[0];
  assign lead_cancel = lead_taken && entry_event_cancel;
  assign write[0] = done[0] && is_record[0];
  assign implicit[0] = write[0] && first_full && !lead;
  assign cancel[0] = done[0] && is_cancel[0];
  assign clear[0] = done[0] && (is_commit[0] || is_cancel[0] || implicit[0]);

  assign second_empty = active_first ? clear[0] : first_empty;
  assign second_full = active_first ? write[0] && first_almost_full && !lead : first_full;

  // A tail commit of records that are still speculative waits while an
  // implicit commit of this cycle would take the second range, because the
  // next implicit commit would then need a third.
  assign tail_blocked = tail && !entry_event_cancel
                        && !(active_first ? first_almost_full : first_full)
                        && (ranges_full
                            || ((flush || (active_first && first_full)) && (range_valid[0] || append_held)));

  // A commit in the second slot also waits while one range is held and a
  // flush of the same cycle starts another, because the range registers see
  // the flush's range a cycle late.
  logic second_ranges_full;

  assign second_ranges_full = ranges_full || (flush && (range_valid[0] || append_held));

  assign done[1] = entry_valid[1] && (!active_first || done[0]) && !tail_blocked
                   && (is_record[1] ? (write[0] ? free > 9'd1 : free != '0)
                       : is_commit[1] ? !(second_ranges_full && !second_empty) : 1'b1);
  assign write[1] = done[1] && is_record[1];
  assign implicit[1] = write[1] && second_full;
  assign cancel[1] = done[1] && is_cancel[1];
  assign clear[1] = done[1] && (is_commit[1] || is_cancel[1] || implicit[1]);
  assign tail_commit = tail && done[1] && !entry_event_cancel;
  assign tail_cancel = tail && done[1] && entry_event_cancel;

  // pointers
  // A lead cancel writes its records from the commit pointer, which a flush
  // has already moved up to the write pointer.
  logic [8:0] write_plus_one;
  logic [8:0] write_plus_two;
  logic [8:0] commit_plus_one;
  logic [8:0] commit_plus_two;
  logic [8:0] write_base;
  logic [8:0] write_base_plus_one;
  logic [8:0] write_base_plus_two;
  logic [8:0] write_second;
  logic [8:0] commit_first;
  logic [8:0] write_after;
  logic [8:0] commit_after;
  logic [8:0] write_next;
  logic [8:0] commit_next;
  logic       append;
  logic [8:0] append_end;

  assign write_plus_one = write_pointer + 9'd1;
  assign write_plus_two = write_pointer + 9'd2;
  assign commit_plus_one = commit_pointer + 9'd1;
  assign commit_plus_two = commit_pointer + 9'd2;
  assign write_base = lead_cancel && !flush_request ? commit_pointer : write_pointer;
  assign write_base_plus_one = lead_cancel && !flush_request ? commit_plus_one : write_plus_one;
  assign write_base_plus_two = lead_cancel && !flush_request ? commit_plus_two : write_plus_two;

  // A cancel in the first slot keeps what a flush of the same cycle committed.
  logic [8:0] kept_pointer;
  logic [8:0] kept_plus_one;

  assign kept_pointer = flush_request ? write_pointer : commit_pointer;
  assign kept_plus_one = flush_request ? write_plus_one : commit_plus_one;
  assign write_second = cancel[0] ? kept_pointer : write[0] ? write_base_plus_one : write_base;
  assign sequence_number[0] = write_base;
  assign sequence_number[1] = write_second;

  always_comb begin
    if (flush || lead_taken || (done[0] && is_commit[0])) begin
      commit_first = write_base;
    end else if (implicit[0]) begin
      commit_first = write_plus_one;
    end else begin
      commit_first = commit_pointer;
    end

    if (cancel[1]) begin
      write_after = commit_first;
    end else if (cancel[0]) begin
      write_after = write[1] ? kept_plus_one : kept_pointer;
    end else if (write[1]) begin
      write_after = write[0] ? write_base_plus_two : write_base_plus_one;
    end else begin
      write_after = write[0] ? write_base_plus_one : write_base;
    end

    if (done[1] && is_commit[1]) begin
      commit_after = write_second;
    end else if (implicit[1]) begin
      commit_after = write[0] ? write_plus_two : write_plus_one;
    end else begin
      commit_after = commit_first;
    end

    write_next = tail_cancel ? commit_after : write_after;
    commit_next = tail_commit ? write_after : commit_after;

    append = flush || implicit[0] || implicit[1];
    if (flush) begin
      append_end = write_pointer;
    end else if (implicit[0]) begin
      append_end = write_plus_one;
    end else begin
      append_end = write[0] ? write_plus_two : write_plus_one;
    end
  end

  // counts
  logic [8:0] speculative_head;
  logic [8:0] timestamps_head;
  logic [8:0] speculative_after;
  logic [8:0] timestamps_after;
  logic [8:0] speculative_first;
  logic [8:0] speculative_second;
  logic [8:0] speculative_next;
  logic [8:0] timestamps_first;
  logic [8:0] timestamps_second;
  logic [8:0] speculative_timestamps_next;
  logic [8:0] records_removed;
  logic [8:0] timestamps_removed;
  logic [1:0] timestamps_written;

  function automatic logic [8:0] count_up(input logic [8:0] base, input logic [8:0] plus_one,
                                          input logic [8:0] plus_two, input logic [1:0] step);
    return step == 2'd0 ? base : step == 2'd1 ? plus_one : plus_two;
  endfunction

  logic [8:0] speculative_one;
  logic [8:0] speculative_two;
  logic [8:0] timestamps_one;
  logic [8:0] timestamps_two;
  logic [1:0] write_count;

  assign speculative_head = flush_request ? '0 : speculative;
  assign timestamps_head = flush_request ? '0 : speculative_timestamps;
  assign speculative_first = lead_taken ? '0 : speculative_head;
  assign timestamps_first = lead_taken ? '0 : timestamps_head;
  assign speculative_one = speculative_first + 9'd1;
  assign speculative_two = speculative_first + 9'd2;
  assign timestamps_one = timestamps_first + 9'd1;
  assign timestamps_two = timestamps_first + 9'd2;
  assign speculative_second = clear[0] ? '0 : write[0] ? speculative_one : speculative_first;
  assign timestamps_second = clear[0] ? '0
                             : write[0] && is_timestamp[0] ? timestamps_one : timestamps_first;
  assign timestamps_written = 2'(write[0] && is_timestamp[0]) + 2'(write[1] && is_timestamp[1]);
  assign write_count = 2'(write[0]) + 2'(write[1]);

  always_comb begin
    if (clear[1]) begin
      speculative_after = '0;
      timestamps_after = '0;
    end else if (clear[0]) begin
      speculative_after = 9'(write[1]);
      timestamps_after = 9'(write[1] && is_timestamp[1]);
    end else begin
      speculative_after = count_up(speculative_first, speculative_one, speculative_two, write_count);
      timestamps_after = count_up(timestamps_first, timestamps_one, timestamps_two, timestamps_written);
    end
  end

  assign speculative_next = tail_commit || tail_cancel ? '0 : speculative_after;
  assign speculative_timestamps_next = tail_commit || tail_cancel ? '0 : timestamps_after;

  always_comb begin
    if (lead_cancel) begin
      records_removed = speculative_head;
      timestamps_removed = timestamps_head;
    end else if (cancel[0]) begin
      records_removed = speculative_first;
      timestamps_removed = timestamps_first;
    end else if (cancel[1]) begin
      records_removed = speculative_second;
      timestamps_removed = timestamps_second;
    end else if (tail_cancel) begin
      records_removed = speculative_after;
      timestamps_removed = timestamps_after;
    end else begin
      records_removed = '0;
      timestamps_removed = '0;
    end
  end

  // Reads, cancels and sent timestamps are counted a cycle late, so the
  // window and rec_hold are held one cycle longer. A timestamp written now
  // raises rec_hold at once and is counted a cycle later.
  logic [8:0] unsent_next;
  logic [8:0] free_base;

  assign unsent_next = unsent_timestamps + 9'(written_held) - 9'(sent_held) - released_timestamps;
  assign free_base = free + 9'(read_held) + released;

  assign entry_ready = !(entry_valid[0] && !first_done && !done[0]) && !(entry_valid[1] && !done[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= '0;
      commit_pointer <= '0;
      free <= CAPACITY;
      released <= '0;
      released_timestamps <= '0;
      read_held <= '0;
      written_held <= '0;
      sent_held <= '0;
      speculative <= '0;
      speculative_zero <= 1'b1;
      speculative_full <= 1'b0;
      speculative_almost_full <= 1'b0;
      speculative_timestamps <= '0;
      unsent_timestamps <= '0;
      first_done <= 1'b0;
      rec_hold <= 1'b0;
      append_held <= 1'b0;
      commit_visible <= '0;
    end else begin
      write_pointer <= write_next;
      commit_pointer <= commit_next;
      free <= count_up(free_base, free_base - 9'd1, free_base - 9'd2, write_count);
      released <= records_removed;
      read_held <= read_count;
      released_timestamps <= timestamps_removed;
      speculative <= speculative_next;
      speculative_zero <= tail_commit || tail_cancel || clear[1]
                          || (clear[0] ? !write[1] : first_empty && write_count == 2'd0);
      speculative_full <= speculative_next == IMPLICIT_POINT - 9'd1;
      speculative_almost_full <= speculative_next == IMPLICIT_POINT - 9'd2;
      speculative_timestamps <= speculative_timestamps_next;
      unsent_timestamps <= unsent_next;
      written_held <= timestamps_written;
      sent_held <= sent_timestamps;
      first_done <= !entry_ready && (first_done || done[0]);
      append_held <= append;
      commit_visible <= commit_pointer;
      rec_hold <= unsent_next != '0 || timestamps_written != 2'd0;
    end
  end

  // read side
  logic [8:0]       read_next;
  logic [8:0]       read_second;
  logic [1:0]       flag;
  logic [1:0]       bank_read;
  logic [1:0][6:0]  bank_read_address;
  logic             swap;
  logic [1:0]       flag_held;
  logic [1:0][63:0] bank_rdata;

  assign committed = commit_visible - read_pointer;
  assign read_returned = read_held;
  assign read_second = read_pointer + 9'd1;
  assign read_next = count_up(read_pointer, read_second, read_pointer + 9'd2, read_count);
  assign flag[0] = in_range(range_valid[0], range_start[0], range_end[0], read_pointer)
                   || in_range(range_valid[1], range_start[1], range_end[1], read_pointer);
  assign flag[1] = in_range(range_valid[0], range_start[0], range_end[0], read_second)
                   || in_range(range_valid[1], range_start[1], range_end[1], read_second);

  always_comb begin
    for (int b = 0; b < 2; b++) begin
      logic own;
      own = read_pointer[0] == b[0];
      bank_read[b] = own ? read_count != 2'd0 : read_count == 2'd2;
      bank_read_address[b] = own ? read_pointer[7:1] : read_second[7:1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_pointer <= '0;
    end else begin
      read_pointer <= read_next;
    end
  end

  always_ff @(posedge clk) begin
    swap <= read_pointer[0];
    flag_held <= flag;
  end

  always_comb begin
    read_record[0] = swap ? bank_rdata[1] : bank_rdata[0];
    read_record[1] = swap ? bank_rdata[0] : bank_rdata[1];
    // bit 48 of a timestamp record is a time bit, so it is never flagged
    read_record[0][FLAG_SPECULATIVE] = read_record[0][FLAG_SPECULATIVE] || (flag_held[0] && read_record[0][63:60] != KIND_TIMESTAMP);
    read_record[1][FLAG_SPECULATIVE] = read_record[1][FLAG_SPECULATIVE] || (flag_held[1] && read_record[1][63:60] != KIND_TIMESTAMP);
  end

  // flag ranges
  // The head range is dropped once the read pointer register has passed it,
  // a cycle late, so both ranges are searched for the flag. Reads advance the
  // pointer by at most two, so it then stands on the end or just past it.
  logic dequeue;
  logic extend_second;
  logic extend_first;
  logic add_second;
  logic add_first;

  assign dequeue = range_valid[0]
                   && (read_pointer == range_end[0] || read_pointer == range_end[0] + 9'd1);
  assign extend_second = append_held && range_valid[1] && !dequeue;
  assign extend_first = append_held && !extend_second
                        && (dequeue ? range_valid[1] && range_end[1] == append_start
                                    : range_valid[0] && range_end[0] == append_start);
  assign add_second = append_held && !extend_second && !extend_first
                      && (dequeue ? range_valid[1] : range_valid[0]);
  assign add_first = append_held && !extend_second && !extend_first && !add_second;

  // A head range that is extended while it is being read starts again at the
  // read pointer, because the range test covers at most 256 records and the
  // records behind the pointer have left.
  logic [8:0] extend_base;
  logic       extend_from_read;
  logic [8:0] extend_start;

  assign extend_base = dequeue ? range_start[1] : range_start[0];
  assign extend_from_read = reached(read_pointer, extend_base);
  assign extend_start = extend_from_read ? read_pointer : extend_base;

  always_ff @(posedge clk) begin
    if (append) begin
      append_start <= commit_pointer;
      append_finish <= append_end;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      range_valid <= '0;
    end else begin
      range_valid[0] <= add_first || (dequeue ? range_valid[1] : range_valid[0]);
      range_valid[1] <= add_second || (range_valid[1] && !dequeue);
    end
  end

  always_ff @(posedge clk) begin
    if (add_first) begin
      range_start[0] <= append_start;
    end else if (extend_first) begin
      range_start[0] <= extend_start;
    end else if (dequeue) begin
      range_start[0] <= range_start[1];
    end
    if (add_first || extend_first) begin
      range_end[0] <= append_finish;
    end else if (dequeue) begin
      range_end[0] <= range_end[1];
    end
    if (add_second) begin
      range_start[1] <= append_start;
    end
    if (add_second || extend_second) begin
      range_end[1] <= append_finish;
    end
  end

  // banks
  for (genvar b = 0; b < 2; b++) begin : g_bank
    logic        bank_write;
    logic [6:0]  bank_write_address;
    logic [63:0] bank_wdata;

    always_comb begin
      if (write[0] && sequence_number[0][0] == b[0]) begin
        bank_write = 1'b1;
        bank_write_address = sequence_number[0][7:1];
        bank_wdata = entry_record[0];
      end else begin
        bank_write = write[1] && sequence_number[1][0] == b[0];
        bank_write_address = sequence_number[1][7:1];
        bank_wdata = entry_record[1];
      end
    end

    tdu_regfile_128x64 u_bank (
      .clk    (clk),
      .scan_en(scan_en),
      .read   (bank_read[b]),
      .raddr  (bank_read_address[b]),
      .rdata  (bank_rdata[b]),
      .write  (bank_write),
      .waddr  (bank_write_address),
      .wdata  (bank_wdata)
    );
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

  // the event comes only with two records
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   entry_event -> entry_valid == 2'b11 && is_record[0] && is_record[1]);

  // with both ranges in use the next implicit commit must extend the second
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   append_held && range_valid[1] && !dequeue -> range_end[1] == append_start);

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) write_pointer - read_pointer <= CAPACITY);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) speculative_zero == (speculative == '0));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) speculative_full == (speculative == IMPLICIT_POINT - 9'd1));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   free + released + 9'(read_held) == CAPACITY - (write_pointer - read_pointer));
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   commit_visible - read_pointer <= write_pointer - read_pointer);
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) 9'(read_count) <= committed);

  // event counts for the bench log
  int unsigned flush_with_cancel = 0;
  int unsigned flush_with_commit = 0;
  int unsigned event_waits = 0;
  int unsigned event_with_flush = 0;
  int unsigned event_with_implicit = 0;
  int unsigned long_extensions = 0;

  always @(posedge clk) begin
    if (reset_seen && rst === 1'b0) begin
      if (flush && cancel[0])
        flush_with_cancel++;
      if (flush && write[0] && entry_valid[1] && is_commit[1] && (range_valid[0] || append_held))
        flush_with_commit++;
      if (lead_blocked || tail_blocked)
        event_waits++;
      if (entry_event && flush)
        event_with_flush++;
      if (entry_event && (implicit[0] || implicit[1]))
        event_with_implicit++;
      if (extend_first && !reached(append_finish - 9'd1, extend_base))
        long_extensions++;
    end
  end

  final begin
    if (flush_with_cancel + flush_with_commit + event_waits + event_with_flush + event_with_implicit + long_extensions != 0)
      $display("%m: flush with cancel %0d, flush with commit %0d, event waits %0d, event with flush %0d, event with implicit commit %0d, head ranges extended past 256 records %0d",
               flush_with_cancel, flush_with_commit, event_waits, event_with_flush, event_with_implicit, long_extensions);
  end
`endif

endmodule
