module tdu_return_stack
  import tdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst,
  input  logic                    scan_en,

  input  logic                    advance,
  input  logic [1:0]              slot_commit,
  input  logic [1:0]              slot_cancel,

  input  logic                    push,
  input  logic                    pop,
  input  logic                    op_slot,
  input  logic [CONTEXT_BITS-1:0] op_context,
  input  logic [NUM_CONTEXTS-1:0] op_onehot,
  input  logic                    need_value,
  input  logic [47:0]             push_value,

  input  logic                    pop_next,
  input  logic                    restore_next,
  input  logic [CONTEXT_BITS-1:0] context_next,
  input  logic [NUM_CONTEXTS-1:0] onehot_next,
  input  logic                    need_value_next,

  output logic [47:0]             pop_value,
  output logic                    empty,
  output logic                    full,
  output logic                    refill_stall
);

  localparam int COUNT_BITS = $clog2(STACK_DEPTH + 1);

  logic [NUM_CONTEXTS-1:0][STACK_BITS-1:0] top_index;
  logic [NUM_CONTEXTS-1:0][COUNT_BITS-1:0] count;
  logic [NUM_CONTEXTS-1:0][STACK_BITS-1:0] saved_index;
  logic [NUM_CONTEXTS-1:0][COUNT_BITS-1:0] saved_count;
  logic [NUM_CONTEXTS-1:0][47:0]           top_entry;
  logic [NUM_CONTEXTS-1:0][47:0]           second_entry;
  logic [NUM_CONTEXTS-1:0]                 top_valid;
  logic [NUM_CONTEXTS-1:0]                 second_valid;

  logic                    read_valid;
  logic [CONTEXT_BITS-1:0] read_context;
  logic                    read_second;
  logic                    read_for_pop;
  logic [63:0]             sram_rdata;
  logic [47:0]             read_data;
  logic [15:0]             unused_rdata;

  assign unused_rdata = sram_rdata[63:48];

  function automatic logic [STACK_BITS-1:0] index_up(input logic [STACK_BITS-1:0] index);
    return index == STACK_BITS'(STACK_DEPTH - 1) ? '0 : index + 1'b1;
  endfunction

  function automatic logic [STACK_BITS-1:0] index_down(input logic [STACK_BITS-1:0] index);
    return index == '0 ? STACK_BITS'(STACK_DEPTH - 1) : index - 1'b1;
  endfunction

  function automatic logic [7:0] sram_address(input logic [CONTEXT_BITS-1:0] context_number,
                                              input logic [STACK_BITS-1:0] index);
    return 8'(context_number) * 8'(STACK_DEPTH) + 8'(index);
  endfunction

  // operand select
  logic [STACK_BITS-1:0]   live_index;
  logic [COUNT_BITS-1:0]   live_count;
  logic [STACK_BITS-1:0]   checkpoint_index;
  logic [COUNT_BITS-1:0]   checkpoint_count;
  logic [47:0]             top_select;
  logic [47:0]             second_select;
  logic                    top_valid_select;
  logic                    second_valid_select;

  always_comb begin
    live_index = '0;
    live_count = '0;
    checkpoint_index = '0;
    checkpoint_count = '0;
    top_select = '0;
    second_select = '0;
    top_valid_select = 1'b0;
    second_valid_select = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      live_index |= {STACK_BITS{op_onehot[c]}} & top_index[c];
      live_count |= {COUNT_BITS{op_onehot[c]}} & count[c];
      checkpoint_index |= {STACK_BITS{op_onehot[c]}} & saved_index[c];
      checkpoint_count |= {COUNT_BITS{op_onehot[c]}} & saved_count[c];
      top_select |= {48{op_onehot[c]}} & top_entry[c];
      second_select |= {48{op_onehot[c]}} & second_entry[c];
      top_valid_select |= op_onehot[c] & top_valid[c];
      second_valid_select |= op_onehot[c] & second_valid[c];
    end
  end

  // operation
  // A cancel ahead of the operation in the same cycle restores the pointer
  // first and leaves no valid register, so only the read issued for this
  // operation may supply its entry.
  logic                  cancel_before;
  logic                  cancel_after;
  logic                  arrival;
  logic [STACK_BITS-1:0] index_in;
  logic [COUNT_BITS-1:0] count_in;
  logic [47:0]           top_in;
  logic [47:0]           second_in;
  logic                  top_in_valid;
  logic                  second_in_valid;

  assign cancel_before = op_slot && slot_cancel[0];
  assign cancel_after = !op_slot && slot_cancel[1];
  assign arrival = read_valid && read_context == op_context && (!cancel_before || read_for_pop);
  assign index_in = cancel_before ? checkpoint_index : live_index;
  assign count_in = cancel_before ? checkpoint_count : live_count;
  assign top_in = arrival && !read_second ? read_data : top_select;
  assign second_in = arrival && read_second ? read_data : second_select;
  assign top_in_valid = (!cancel_before && top_valid_select) || (arrival && !read_second);
  assign second_in_valid = (!cancel_before && second_valid_select) || (arrival && read_second);

  assign empty = count_in == '0;
  assign full = count_in == COUNT_BITS'(STACK_DEPTH);
  assign pop_value = top_in;
  assign refill_stall = pop && need_value && !empty && !top_in_valid;

  logic                  pop_taken;
  logic                  push_taken;
  logic [STACK_BITS-1:0] index_out;
  logic [COUNT_BITS-1:0] count_out;
  logic [47:0]           top_out;
  logic                  top_out_valid;

  assign pop_taken = advance && pop && !empty;
  assign push_taken = advance && push;

  always_comb begin
    index_out = index_in;
    count_out = count_in;
    top_out = second_in;
    top_out_valid = second_in_valid;
    if (push) begin
      index_out = index_up(index_in);
      count_out = full ? count_in : count_in + 1'b1;
      top_out = push_value;
      top_out_valid = 1'b1;
    end else if (!empty) begin
      index_out = index_down(index_in);
      count_out = count_in - 1'b1;
    end
  end

  // next pop's pointer
  // The pop entering from decode is followed through this cycle's operation
  // and controls, so that its top entry can be read while it is still in
  // decode whenever no register will hold it.
  logic                  same_context;
  logic [STACK_BITS-1:0] next_live;
  logic [STACK_BITS-1:0] next_saved;
  logic                  next_top_valid;
  logic [STACK_BITS-1:0] ahead_index;
  logic [STACK_BITS-1:0] ahead_saved;
  logic                  ahead_valid;

  always_comb begin
    next_live = '0;
    next_saved = '0;
    next_top_valid = 1'b0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      next_live |= {STACK_BITS{onehot_next[c]}} & top_index[c];
      next_saved |= {STACK_BITS{onehot_next[c]}} & saved_index[c];
      next_top_valid |= onehot_next[c] & top_valid[c];
    end
  end

  assign same_context = (push || pop) && op_context == context_next;

  always_comb begin
    ahead_index = next_live;
    ahead_saved = next_saved;
    for (int j = 0; j < 2; j++) begin
      if (slot_cancel[j]) begin
        ahead_index = ahead_saved;
      end
      if (slot_commit[j]) begin
        ahead_saved = ahead_index;
      end
      if (same_context && int'(op_slot) == j) begin
        ahead_index = index_out;
      end
    end

    if (same_context && !cancel_after) begin
      ahead_valid = 1'b1;
    end else if (|slot_cancel) begin
      ahead_valid = 1'b0;
    end else begin
      ahead_valid = next_top_valid || (read_valid && !read_second && read_context == context_next);
    end
  end

  // sram port
  // After a pop the first missing register is read back, the top one when
  // no valid second register moved up, else the one below it. The early
  // read for the next pop goes ahead of that refill. A push that meets a
  // read, or finds an older write still waiting, leaves its write in the
  // pending register, which is written when the port is next free. Only a
  // push that meets both the early read and a waiting write costs the next
  // pop its own read.
  logic                  refill_wanted;
  logic                  refill_read;
  logic                  refill_second;
  logic                  early_read;
  logic                  stall_read;
  logic                  any_read;
  logic                  pending_valid;
  logic [7:0]            pending_address;
  logic [47:0]           pending_value;
  logic                  pending_write;
  logic                  push_write;
  logic                  pending_load;
  logic [7:0]            push_address;
  logic [7:0]            early_address;
  logic [7:0]            other_address;
  logic [7:0]            sram_addr;
  logic                  sram_write;
  logic                  sram_enable;

  assign early_read = pop_next && need_value_next && (restore_next || !ahead_valid)
                      && !(push_taken && pending_valid);
  assign refill_second = second_in_valid;
  assign refill_wanted = pop_taken && !cancel_after
                         && (refill_second ? count_out > COUNT_BITS'(1) : count_out != '0);
  assign refill_read = refill_wanted && !early_read;
  assign stall_read = refill_stall;
  assign any_read = early_read || refill_read || stall_read;

  // A push never meets a refill or a stall read, only the early read.
  assign pending_write = pending_valid && !any_read;
  assign push_write = push_taken && !pending_valid && !any_read;
  assign pending_load = push_taken && (pending_valid || early_read);
  assign sram_write = pending_write || push_write;
  assign sram_enable = any_read || pending_valid || push_taken;

  assign push_address = sram_address(op_context, index_out);
  assign early_address = sram_address(context_next, restore_next ? ahead_saved : ahead_index);

  always_comb begin
    if (refill_wanted) begin
      other_address = sram_address(op_context, refill_second ? index_down(index_out) : index_out);
    end else if (stall_read) begin
      other_address = sram_address(op_context, index_in);
    end else if (pending_valid) begin
      other_address = pending_address;
    end else begin
      other_address = push_address;
    end
  end

  // the early read is settled last in the cycle, so it selects last
  assign sram_addr = early_read ? early_address : other_address;

  tdu_sram_256x64 u_sram (
    .clk    (clk),
    .scan_en(scan_en),
    .enable (sram_enable),
    .write  (sram_write),
    .addr   (sram_addr),
    .wdata  ({16'h0000, pending_valid ? pending_value : push_value}),
    .rdata  (sram_rdata)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      pending_valid <= 1'b0;
    end else begin
      pending_valid <= pending_load || (pending_valid && !pending_write);
    end
  end

  logic pending_clk;

  tdu_clock_gate u_pending_gate (
    .clk      (clk),
    .enable   (pending_load),
    .scan_en  (scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    pending_address <= push_address;
    pending_value <= push_value;
  end

  // A read of the address that waits in the pending register, or that the
  // push of the same cycle moves there, takes the pending value instead. Both
  // addresses are compared before the early read selects, to keep the
  // compare off the address path.
  logic read_pending;
  logic early_pending;
  logic other_pending;

  assign early_pending = (pending_valid && pending_address == early_address)
                         || (push_taken && push_address == early_address);
  assign other_pending = pending_valid && pending_address == other_address;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= any_read;
    end
  end

  always_ff @(posedge clk) begin
    read_context <= early_read ? context_next : op_context;
    read_second <= refill_read && refill_second;
    read_for_pop <= early_read || stall_read;
    read_pending <= early_read ? early_pending : other_pending;
  end

  assign read_data = read_pending ? pending_value : sram_rdata[47:0];

  // pointers and checkpoints
  logic                                    any_cancel;
  logic                                    any_commit;
  logic [NUM_CONTEXTS-1:0]                 op_hit;
  logic [NUM_CONTEXTS-1:0][STACK_BITS-1:0] index_next;
  logic [NUM_CONTEXTS-1:0][COUNT_BITS-1:0] count_next;
  logic [NUM_CONTEXTS-1:0][STACK_BITS-1:0] saved_index_next;
  logic [NUM_CONTEXTS-1:0][COUNT_BITS-1:0] saved_count_next;

  assign any_cancel = advance && |slot_cancel;
  assign any_commit = advance && |slot_commit;
  assign op_hit = (push_taken || pop_taken) ? op_onehot : '0;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      index_next[c] = top_index[c];
      count_next[c] = count[c];
      saved_index_next[c] = saved_index[c];
      saved_count_next[c] = saved_count[c];
      if (advance) begin
        for (int j = 0; j < 2; j++) begin
          if (slot_cancel[j]) begin
            index_next[c] = saved_index_next[c];
            count_next[c] = saved_count_next[c];
          end
          if (slot_commit[j]) begin
            saved_index_next[c] = index_next[c];
            saved_count_next[c] = count_next[c];
          end
          if (op_hit[c] && int'(op_slot) == j) begin
            index_next[c] = index_out;
            count_next[c] = count_out;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_index <= '0;
      count <= '0;
    end else begin
      top_index <= index_next;
      count <= count_next;
    end
  end

  logic saved_clk;

  tdu_clock_gate u_saved_gate (
    .clk      (clk),
    .enable   (any_commit || rst),
    .scan_en  (scan_en),
    .gated_clk(saved_clk)
  );

  always_ff @(posedge saved_clk) begin
    if (rst) begin
      saved_index <= '0;
      saved_count <= '0;
    end else begin
      saved_index <= saved_index_next;
      saved_count <= saved_count_next;
    end
  end

  // entry registers
  // The operation's context takes the operation's result. Any other context
  // named by a returning read takes the read data.
  logic [NUM_CONTEXTS-1:0] arrival_here;

  always_comb begin
    arrival_here = '0;
    arrival_here[read_context] = read_valid;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      top_valid <= '0;
      second_valid <= '0;
    end else begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (op_hit[c]) begin
          top_valid[c] <= top_out_valid && !cancel_after;
          second_valid[c] <= push && top_in_valid && !cancel_after;
        end else if (any_cancel) begin
          top_valid[c] <= 1'b0;
          second_valid[c] <= 1'b0;
        end else if (arrival_here[c]) begin
          top_valid[c] <= top_valid[c] || !read_second;
          second_valid[c] <= second_valid[c] || read_second;
        end
      end
    end
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_entry
    logic        top_clk;
    logic        second_clk;
    logic [47:0] top_stored;
    logic [47:0] second_stored;

    assign top_entry[c] = top_stored;
    assign second_entry[c] = second_stored;

    tdu_clock_gate u_top_gate (
      .clk      (clk),
      .enable   (op_hit[c] || (arrival_here[c] && !read_second)),
      .scan_en  (scan_en),
      .gated_clk(top_clk)
    );

    tdu_clock_gate u_second_gate (
      .clk      (clk),
      .enable   ((op_hit[c] && push) || (arrival_here[c] && read_second)),
      .scan_en  (scan_en),
      .gated_clk(second_clk)
    );

    always_ff @(posedge top_clk) begin
      top_stored <= op_hit[c] ? top_out : read_data;
    end

    always_ff @(posedge second_clk) begin
      second_stored <= op_hit[c] ? top_in : read_data;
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

  // The refill stall lasts one cycle, because the read it issues returns in
  // the next cycle for the same held operation.
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0) $past(refill_stall) -> !refill_stall);

  // A pop that entered the stage with its entry read early never stalls. Only
  // a push that found a write waiting in the cycle before, or a pop held in
  // the stage, can leave it without its entry.
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   refill_stall -> $past(push_taken && pending_valid) || $past(pop && !advance));

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   $past(early_read) && pop -> !refill_stall);

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   !(push_taken && (refill_wanted || stall_read)));
`endif

endmodule
