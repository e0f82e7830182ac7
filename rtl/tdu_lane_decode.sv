module tdu_lane_decode
  import tdu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst,
  input  logic                         scan_en,

  input  logic [1:0]                   pkt_valid,
  input  packet_type_t [1:0]           pkt_type,
  input  logic [1:0][63:0]             pkt_bytes,
  output logic                         pkt_ready,

  input  logic                         config_busy,
  output logic                         lookup,
  output logic [6:0]                   lookup_vector,

  input  logic                         op_ready,
  output logic [1:0]                   op_valid,
  output logic [1:0][10:1]             op_kind,
  output logic [1:0][CONTEXT_BITS-1:0] op_context,
  output logic [1:0][55:0]             op_data,
  output logic [1:0][5:0]              op_mask,
  output logic [1:0]                   op_flag,
  output logic                         op_event,
  output logic                         op_event_cancel,
  output logic                         op_event_after,

  output logic                         stack_push,
  output logic                         stack_pop,
  output logic                         stack_slot,
  output logic [CONTEXT_BITS-1:0]      stack_context,
  output logic [NUM_CONTEXTS-1:0]      stack_onehot,
  output logic                         stack_omitted,

  output logic                         stack_pop_next,
  output logic                         stack_restore_next,
  output logic [CONTEXT_BITS-1:0]      stack_context_next,
  output logic [NUM_CONTEXTS-1:0]      stack_onehot_next,
  output logic                         stack_omitted_next
);

  logic [CONTEXT_BITS-1:0] current_context;
  logic [55:0]             lane_time;
  logic [2:0]              first_done;
  logic [2:0]              second_done;

  // packet fields
  logic [1:0][15:0]             more;
  logic [1:0][CONTEXT_BITS-1:0] context_field;
  logic [1:0][55:0]             time_mask;
  logic [1:0][CONTEXT_BITS-1:0] packet_context;
  logic [1:0][55:0]             packet_time;
  logic [1:0][55:0]             packet_data;
  logic [1:0][5:0]              packet_mask;
  logic [1:0]                   packet_omitted;
  logic [1:0]                   packet_stack;
  logic [1:0]                   packet_lookup;
  logic [1:0]                   packet_timestamp;
  logic [1:0]                   packet_event;
  logic [1:0][7:0]              packet_flag;

  always_comb begin
    for (int p = 0; p < 2; p++) begin
      logic [7:0] header;
      header = pkt_bytes[p][7:0];

      // op count as a thermometer
      more[p] = '0;
      if (pkt_type[p] == PKT_ATOM) begin
        for (int k = 0; k < 6; k++) begin
          more[p][k] = pkt_valid[p] && (header[6:0] >> (k + 1)) != '0;
        end
      end else begin
        more[p][0] = pkt_valid[p];
      end

      packet_omitted[p] = pkt_bytes[p][8];
      packet_stack[p] = pkt_type[p] == PKT_CALL || pkt_type[p] == PKT_RETURN;
      packet_lookup[p] = pkt_type[p] == PKT_EXCEPTION && packet_omitted[p];
      packet_timestamp[p] = pkt_type[p] == PKT_TIMESTAMP;
      packet_event[p] = pkt_valid[p] && (pkt_type[p] == PKT_COMMIT || pkt_type[p] == PKT_CANCEL);
      packet_flag[p] = pkt_type[p] == PKT_ATOM ? ~header : {8{packet_omitted[p]}};
      context_field[p] = CONTEXT_BITS'(6'(pkt_bytes[p][12:8]) % 6'(NUM_CONTEXTS));
      for (int b = 0; b < 7; b++) begin
        time_mask[p][8*b +: 8] = {8{3'(b) < header[2:0]}};
      end

      packet_data[p] = '0;
      packet_mask[p] = '0;
      case (pkt_type[p])
        PKT_BRANCH: begin
          packet_data[p][47:0] = pkt_bytes[p][55:8];
          for (int b = 0; b < 6; b++) begin
            packet_mask[p][b] = 3'(b) < header[2:0];
          end
        end
        PKT_CALL: begin
          packet_data[p][23:0] = pkt_bytes[p][47:24];
          packet_data[p][39:24] = pkt_bytes[p][63:48];
          packet_mask[p] = 6'b000111;
        end
        PKT_RETURN, PKT_EXCEPTION: begin
          packet_data[p][39:0] = pkt_bytes[p][63:24];
          packet_mask[p] = 6'b011111;
        end
        PKT_ERROR: begin
          packet_data[p][7:0] = header;
        end
        default: ;
      endcase
    end
  end

  function automatic logic [55:0] merge_time(input logic [55:0] base, input logic [55:0] value,
                                             input logic [55:0] mask);
    return (base & ~mask) | (value & mask);
  endfunction

  // Context and time are chained packet by packet, not slot by slot. A
  // packet applied in an earlier cycle of the pair gives the same result
  // again, so neither chain waits for the slot selection.
  logic [CONTEXT_BITS-1:0] context_first;
  logic [55:0]             time_first;

  assign context_first = pkt_type[0] == PKT_CONTEXT ? context_field[0] : current_context;
  assign time_first = packet_timestamp[0] ? merge_time(lane_time, pkt_bytes[0][63:8], time_mask[0])
                                          : lane_time;
  assign packet_context[0] = context_first;
  assign packet_context[1] = pkt_type[1] == PKT_CONTEXT ? context_field[1] : context_first;
  assign packet_time[0] = time_first;
  assign packet_time[1] = packet_timestamp[1] ? merge_time(time_first, pkt_bytes[1][63:8], time_mask[1])
                                              : time_first;

  // op slots
  // Slot a takes the next op of the pair and slot b the one after. The atoms
  // of an atom packet are its ops in bit order, every other packet is one op.
  // A commit or cancel next to two atoms of the other packet leaves beside
  // the two slots as the event, before or after them, so that the pair still
  // takes one cycle.
  logic       event_lead;
  logic       event_tail;
  logic       first_a;
  logic       second_a;
  logic       exists_a;
  logic       first_b;
  logic       second_b;
  logic       conflict;
  logic       take_b;
  logic       go;
  logic       emit;
  logic [2:0] first_next;
  logic [2:0] second_next;
  logic       finish;

  assign event_lead = packet_event[0] && more[0][4'(first_done)] && more[1][4'(second_done) + 4'd1];
  assign event_tail = packet_event[1] && more[0][4'(first_done) + 4'd1] && !more[0][4'(first_done) + 4'd2];
  assign first_a = more[0][4'(first_done)] && !event_lead;
  assign second_a = !first_a && more[1][4'(second_done)];
  assign exists_a = first_a || second_a;
  assign first_b = first_a && more[0][4'(first_done) + 4'd1];
  assign second_b = first_a ? !first_b && more[1][4'(second_done)] : more[1][4'(second_done) + 4'd1];

  // Two stack operations or two vector lookups never leave in one cycle,
  // because the stack and the vector table each have one SRAM port.
  assign conflict = first_a && second_b
                    && ((packet_stack[0] && packet_stack[1]) || (packet_lookup[0] && packet_lookup[1]));
  assign take_b = (first_b || second_b) && !conflict;
  assign go = op_ready && !config_busy;
  assign emit = go && exists_a;
  assign first_next = first_done + 3'(first_a) + 3'(first_b) + 3'(event_lead);
  assign second_next = second_done + 3'(second_a) + 3'(take_b && second_b) + 3'(event_tail);

  // The op counts are thermometers, so the ops left after this cycle are
  // read at fixed offsets rather than behind the adders.
  assign finish = !more[0][4'(first_done) + 4'd2]
                  && !(second_a ? more[1][4'(second_done) + 4'd2]
                       : (first_a && second_b && take_b) || event_tail ? more[1][4'(second_done) + 4'd1]
                       : more[1][4'(second_done)]);
  assign pkt_ready = !pkt_valid[0] || (go && finish);

  always_ff @(posedge clk) begin
    if (rst) begin
      first_done <= '0;
      second_done <= '0;
    end else if (go && pkt_valid[0]) begin
      first_done <= finish ? 3'd0 : first_next;
      second_done <= finish ? 3'd0 : second_next;
    end
  end

  // slot fields
  logic                    packet_a;
  logic                    packet_b;
  packet_type_t            type_a;
  packet_type_t            type_b;
  logic                    flag_a;
  logic                    flag_b;

  assign packet_a = !first_a;
  assign packet_b = !first_b;
  assign type_a = pkt_type[packet_a];
  assign type_b = pkt_type[packet_b];
  assign flag_a = first_a ? packet_flag[0][first_done] : packet_flag[1][second_done];
  assign flag_b = first_b ? packet_flag[0][first_done + 3'd1]
                  : first_a ? packet_flag[1][second_done] : packet_flag[1][second_done + 3'd1];

  // lane state
  logic second_taken;
  logic timestamp_taken;
  logic time_clk;

  assign second_taken = second_a || (take_b && second_b);
  assign timestamp_taken = emit
                           && ((first_a && packet_timestamp[0]) || (second_taken && packet_timestamp[1]));

  tdu_clock_gate u_time_gate (
    .clk      (clk),
    .enable   (timestamp_taken || rst),
    .scan_en  (scan_en),
    .gated_clk(time_clk)
  );

  always_ff @(posedge time_clk) begin
    if (rst) begin
      lane_time <= '0;
    end else begin
      lane_time <= second_taken ? packet_time[1] : packet_time[0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      current_context <= '0;
    end else if (emit) begin
      current_context <= second_taken ? packet_context[1] : packet_context[0];
    end
  end

  // vector lookup
  logic lookup_a;

  assign lookup_a = packet_lookup[packet_a];
  assign lookup = emit && (lookup_a || (take_b && packet_lookup[packet_b]));
  assign lookup_vector = lookup_a ? pkt_bytes[packet_a][22:16] : pkt_bytes[packet_b][22:16];

  // stage register to record formation
  logic op_clk;

  tdu_clock_gate u_op_gate (
    .clk      (clk),
    .enable   (emit),
    .scan_en  (scan_en),
    .gated_clk(op_clk)
  );

  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= '0;
      op_event <= 1'b0;
    end else if (op_ready) begin
      op_valid <= {emit && take_b, emit};
      op_event <= emit && (event_lead || event_tail);
    end
  end

  always_ff @(posedge op_clk) begin
    for (int k = 1; k <= 10; k++) begin
      op_kind[0][k] <= type_a == packet_type_t'(k);
      op_kind[1][k] <= type_b == packet_type_t'(k);
    end
    op_context[0] <= packet_context[packet_a];
    op_context[1] <= packet_context[packet_b];
    op_data[0] <= packet_timestamp[packet_a] ? packet_time[packet_a] : packet_data[packet_a];
    op_data[1] <= packet_timestamp[packet_b] ? packet_time[packet_b] : packet_data[packet_b];
    op_mask[0] <= packet_mask[packet_a];
    op_mask[1] <= packet_mask[packet_b];
    op_flag[0] <= flag_a;
    op_flag[1] <= flag_b;
    op_event_cancel <= event_tail ? pkt_type[1] == PKT_CANCEL : pkt_type[0] == PKT_CANCEL;
    op_event_after <= event_tail;
  end

  // stack operation of the stage register
  // The stack operation is kept apart, with its context also decoded, so
  // that record formation starts the stack recurrence from registers.
  logic stack_a;
  logic stack_b;

  assign stack_a = packet_stack[packet_a];
  assign stack_b = take_b && packet_stack[packet_b];

  // The stack reads ahead for a pop while it is still here, so the register
  // inputs are also given to it.
  assign stack_pop_next = emit && ((stack_a && type_a == PKT_RETURN) || (stack_b && type_b == PKT_RETURN));
  assign stack_restore_next = stack_b && type_a == PKT_CANCEL;
  assign stack_context_next = stack_b ? packet_context[packet_b] : packet_context[packet_a];
  assign stack_omitted_next = stack_b ? packet_omitted[packet_b] : packet_omitted[packet_a];

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      stack_onehot_next[c] = stack_context_next == CONTEXT_BITS'(c);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stack_push <= 1'b0;
      stack_pop <= 1'b0;
    end else if (op_ready) begin
      stack_push <= emit && ((stack_a && type_a == PKT_CALL) || (stack_b && type_b == PKT_CALL));
      stack_pop <= stack_pop_next;
    end
  end

  always_ff @(posedge op_clk) begin
    stack_slot <= stack_b;
    stack_context <= stack_context_next;
    stack_omitted <= stack_omitted_next;
    stack_onehot <= stack_onehot_next;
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

  // A return that starts its pair leaves in the first cycle unless the decode
  // is held, and one behind it waits only for a stack operation or an atom run.
  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   pkt_valid[0] && pkt_type[0] == PKT_RETURN && first_done == '0 && second_done == '0 && go
                   -> emit);

  assert property (@(posedge clk) disable iff (!reset_seen || rst !== 1'b0)
                   pkt_valid[1] && pkt_type[1] == PKT_RETURN && first_done == '0 && second_done == '0 && go
                   && !packet_stack[0] && !more[0][1]
                   -> emit && (second_a || take_b));
`endif

endmodule
