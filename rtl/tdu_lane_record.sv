module tdu_lane_record
  import tdu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [1:0]                   op_valid,
  input  logic [1:0][10:1]             op_kind,
  input  logic [1:0][CONTEXT_BITS-1:0] op_context,
  input  logic [1:0][55:0]             op_data,
  input  logic [1:0][5:0]              op_mask,
  input  logic [1:0]                   op_flag,
  input  logic                         op_event,
  input  logic                         op_event_cancel,
  input  logic                         op_event_after,
  output logic                         op_ready,

  input  logic                         stack_push,
  input  logic                         stack_pop,
  input  logic                         stack_slot,
  input  logic [CONTEXT_BITS-1:0]      stack_context,
  input  logic [NUM_CONTEXTS-1:0]      stack_onehot,
  input  logic                         stack_omitted,
  input  logic                         stack_pop_next,
  input  logic                         stack_restore_next,
  input  logic [CONTEXT_BITS-1:0]      stack_context_next,
  input  logic [NUM_CONTEXTS-1:0]      stack_onehot_next,
  input  logic                         stack_omitted_next,

  input  logic [47:0]                  vector_target,

  input  logic                         entry_ready,
  output logic [1:0]                   entry_valid,
  output logic [1:0][1:0]              entry_kind,
  output logic [1:0][63:0]             entry_record,
  output logic                         entry_event,
  output logic                         entry_event_cancel,
  output logic                         entry_event_after,

  output logic                         advance
);

  localparam logic [1:0] ENTRY_RECORD = 2'd0;
  localparam logic [1:0] ENTRY_COMMIT = 2'd1;
  localparam logic [1:0] ENTRY_CANCEL = 2'd2;

  logic [NUM_CONTEXTS-1:0][47:0] last_address;

  // slot decode
  logic [1:0]                   slot_commit;
  logic [1:0]                   slot_cancel;
  logic [1:0]                   stack_commit;
  logic [1:0]                   stack_cancel;
  logic [1:0][NUM_CONTEXTS-1:0] onehot;
  logic [1:0][47:0]             last_select;
  logic [1:0][47:0]             replace_mask;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      slot_commit[j] = op_valid[j] && op_kind[j][PKT_COMMIT];
      slot_cancel[j] = op_valid[j] && op_kind[j][PKT_CANCEL];
      onehot[j] = '0;
      onehot[j][op_context[j]] = 1'b1;
      last_select[j] = '0;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        last_select[j] |= {48{onehot[j][c]}} & last_address[c];
      end
      for (int b = 0; b < 6; b++) begin
        replace_mask[j][8*b +: 8] = {8{op_mask[j][b]}};
      end
    end
  end

  // The event comes only with two atoms, which leave the stack alone, so the
  // stack may take it in either position.
  always_comb begin
    stack_commit = slot_commit;
    stack_cancel = slot_cancel;
    stack_commit[op_event_after] |= op_event && !op_event_cancel;
    stack_cancel[op_event_after] |= op_event && op_event_cancel;
  end

  // return stack
  logic [47:0]             push_value;
  logic [47:0]             pop_value;
  logic                    stack_empty;
  logic                    stack_full;
  logic [1:0][47:0]        base;
  logic                    refill_stall;

  assign push_value = {base[stack_slot][47:16], op_data[stack_slot][39:24]};

  tdu_return_stack u_stack (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .advance        (advance),
    .slot_commit    (stack_commit),
    .slot_cancel    (stack_cancel),
    .push           (stack_push),
    .pop            (stack_pop),
    .op_slot        (stack_slot),
    .op_context     (stack_context),
    .op_onehot      (stack_onehot),
    .need_value     (stack_omitted),
    .push_value     (push_value),
    .pop_next       (stack_pop_next),
    .restore_next   (stack_restore_next),
    .context_next   (stack_context_next),
    .onehot_next    (stack_onehot_next),
    .need_value_next(stack_omitted_next),
    .pop_value      (pop_value),
    .empty          (stack_empty),
    .full           (stack_full),
    .refill_stall   (refill_stall)
  );

  // targets
  // The second slot starts from the first slot's target when that one sets
  // the last address, because both then share a context.
  logic [1:0][47:0] target;
  logic [1:0]       no_target;
  logic [1:0]       sets_last;

  function automatic logic [47:0] slot_target(input logic from_stack, input logic from_vector,
                                              input logic [47:0] start, input logic [47:0] data,
                                              input logic [47:0] mask, input logic [47:0] popped,
                                              input logic [47:0] vector);
    if (from_stack) begin
      return popped;
    end
    if (from_vector) begin
      return vector;
    end
    return (start & ~mask) | (data & mask);
  endfunction

  logic [1:0] from_stack;
  logic [1:0] from_vector;
  logic [1:0] has_target;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      from_stack[j] = op_kind[j][PKT_RETURN] && op_flag[j];
      from_vector[j] = op_kind[j][PKT_EXCEPTION] && op_flag[j];
      has_target[j] = op_kind[j][PKT_BRANCH] || op_kind[j][PKT_CALL] || op_kind[j][PKT_RETURN]
                      || op_kind[j][PKT_EXCEPTION];
    end
  end

  logic [47:0] popped;

  assign popped = stack_empty ? '0 : pop_value;
  assign no_target[0] = from_stack[0] && stack_empty;
  assign no_target[1] = from_stack[1] && stack_empty;

  logic [47:0] first_target;
  logic [47:0] second_base;
  logic        first_sets_last;

  assign first_target = slot_target(from_stack[0], from_vector[0], last_select[0], op_data[0][47:0],
                                    replace_mask[0], popped, vector_target);
  assign first_sets_last = op_valid[0] && has_target[0] && !no_target[0];
  assign second_base = first_sets_last ? first_target : last_select[1];

  assign base = {second_base, last_select[0]};
  assign target[0] = first_target;
  assign target[1] = slot_target(from_stack[1], from_vector[1], second_base, op_data[1][47:0],
                                 replace_mask[1], popped, vector_target);
  assign sets_last[0] = first_sets_last;
  assign sets_last[1] = op_valid[1] && has_target[1] && !no_target[1];

  // records
  logic [1:0][63:0] record;
  logic [1:0][1:0]  kind;

  always_comb begin
    for (int j = 0; j < 2; j++) begin
      logic [4:0] context_field;
      logic [4:0] flags;
      logic [3:0] record_kind;
      context_field = 5'(op_context[j]);
      flags = '0;
      flags[FLAG_NOT_TAKEN - 48] = op_kind[j][PKT_ATOM] && op_flag[j];
      flags[FLAG_WRAP - 48] = op_kind[j][PKT_CALL] && stack_full;
      flags[FLAG_NO_TARGET - 48] = no_target[j];
      record_kind = op_kind[j][PKT_CONTEXT] ? KIND_CONTEXT
                    : op_kind[j][PKT_BRANCH] || op_kind[j][PKT_ATOM] ? KIND_BRANCH
                    : op_kind[j][PKT_CALL] ? KIND_CALL
                    : op_kind[j][PKT_RETURN] ? KIND_RETURN
                    : op_kind[j][PKT_EXCEPTION] ? KIND_EXCEPTION
                    : KIND_ERROR;

      if (op_kind[j][PKT_TIMESTAMP]) begin
        record[j] = {KIND_TIMESTAMP, 4'h0, op_data[j]};
      end else if (op_kind[j][PKT_CONTEXT]) begin
        record[j] = {record_kind, 2'b00, context_field, flags, 48'h0};
      end else if (op_kind[j][PKT_ERROR]) begin
        record[j] = {record_kind, 2'b00, context_field, flags, 40'h0, op_data[j][7:0]};
      end else begin
        record[j] = {record_kind, 2'b00, context_field, flags, target[j]};
      end

      kind[j] = op_kind[j][PKT_COMMIT] ? ENTRY_COMMIT
                : op_kind[j][PKT_CANCEL] ? ENTRY_CANCEL
                : ENTRY_RECORD;
    end
  end

  // stage control
  assign advance = op_valid[0] && entry_ready && !refill_stall;
  assign op_ready = !op_valid[0] || advance;

  // last addresses
  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_last
    logic        hit_first;
    logic        hit_second;
    logic        last_clk;
    logic [47:0] stored;

    assign hit_first = sets_last[0] && onehot[0][c];
    assign hit_second = sets_last[1] && onehot[1][c];

    tdu_clock_gate u_last_gate (
      .clk      (clk),
      .enable   ((advance && (hit_first || hit_second)) || rst),
      .scan_en  (scan_en),
      .gated_clk(last_clk)
    );

    always_ff @(posedge last_clk) begin
      if (rst) begin
        stored <= '0;
      end else begin
        stored <= hit_second ? target[1] : target[0];
      end
    end

    assign last_address[c] = stored;
  end

  // stage register to the window
  logic entry_clk;

  tdu_clock_gate u_entry_gate (
    .clk      (clk),
    .enable   (advance),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_valid <= '0;
      entry_event <= 1'b0;
    end else if (entry_ready) begin
      entry_valid <= advance ? op_valid : 2'b00;
      entry_event <= advance && op_event;
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_kind <= kind;
    entry_record <= record;
    entry_event_cancel <= op_event_cancel;
    entry_event_after <= op_event_after;
  end

endmodule
