module tdu_core_regs
  import tdu_pkg::*;
(
  input  logic                          core_clk,
  input  logic                          rst_n,

  input  logic                          xfer_req,
  input  logic                          xfer_write,
  input  logic [12:2]                   xfer_addr,
  input  logic [31:0]                   xfer_wdata,
  output logic                          xfer_ack,
  output logic                          xfer_error,
  output logic [31:0]                   xfer_rdata,
  output logic                          core_ready,
  output logic                          irq_pending,

  output logic                          ctrl_write,
  output logic [NUM_LANES-1:0]          ctrl_enable_wdata,
  output logic [NUM_LANES-1:0][1:0]     ctrl_map_wdata,
  input  logic [NUM_LANES-1:0]          lane_enable,
  input  logic [NUM_LANES-1:0][1:0]     slot_map,
  input  logic [NUM_LANES-1:0]          beat_sent,
  input  logic                          stall,

  input  logic [NUM_LANES-1:0]          evt_error,
  input  logic [NUM_LANES-1:0]          evt_spec,
  input  logic                          evt_release,
  input  logic                          evt_flush,

  output logic                          cfg_start,
  output logic [NUM_LANES:0]            cfg_target,
  output logic                          cfg_write,
  output logic [9:0]                    cfg_addr,
  output logic [31:0]                   cfg_wdata,
  input  logic                          cfg_done,
  input  logic [31:0]                   cfg_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h5444_5502;
  localparam int IRQ_BITS = 2 * NUM_LANES + 3;

  // local register word index
  localparam int REG_ID = 0;
  localparam int REG_CTRL = 1;
  localparam int REG_IRQ_STATUS = 2;
  localparam int REG_IRQ_ENABLE = 3;
  localparam int REG_BEATS = 4;
  localparam int REG_STALLS = 8;
  localparam int REG_COUNT_CLEAR = 9;
  localparam int REG_STALL_LIMIT = 10;
  localparam int REG_WORDS = 11;

  typedef enum logic [2:0] {
    IDLE,
    DECODE,
    LOCAL,
    REMOTE,
    ACK
  } state_t;

  state_t                        state;
  logic                          req_sync;
  logic                          armed;
  logic                          acc_write;
  logic [12:2]                   acc_addr;
  logic [31:0]                   acc_wdata;
  logic [REG_WORDS-1:0]          reg_select;
  logic                          is_local;
  logic [NUM_LANES:0]            target;
  logic [31:0]                   read_value;

  logic [IRQ_BITS-1:0]           event_q;
  logic [IRQ_BITS-1:0]           irq_status;
  logic [IRQ_BITS-1:0]           irq_enable;
  logic [IRQ_BITS-1:0]           status_clear;
  logic [NUM_LANES-1:0][31:0]    beats;
  logic [31:0]                   stalls;
  logic                          count_clear;
  logic                          local_write;
  logic [15:0]                   stall_limit;
  logic [15:0]                   run_count;
  logic                          run_fired;
  logic                          stall_hit;

  tdu_sync u_req_sync (
    .clk(core_clk),
    .d(xfer_req),
    .q(req_sync)
  );

  // lanes from 0x1000 and the merge from 0x030 to 0x04c, the rest local
  assign is_local = ~acc_addr[12] && acc_addr[11:7] == '0 && acc_addr[6:2] < 5'd12;

  always_comb begin
    for (int k = 0; k < NUM_LANES; k++) begin
      target[k] = acc_addr[12] && acc_addr[11:10] == 2'(k);
    end
    target[NUM_LANES] = ~acc_addr[12] && ~is_local;
  end

  // handshake with the hclk side
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      state <= IDLE;
      armed <= 1'b0;
      xfer_ack <= 1'b0;
      xfer_error <= 1'b0;
      cfg_start <= 1'b0;
    end else begin
      cfg_start <= 1'b0;
      case (state)
        IDLE: begin
          if (!req_sync) begin
            armed <= 1'b1;
          end else if (armed) begin
            state <= DECODE;
          end else begin
            // a request already high when reset ended is answered, never served
            xfer_ack <= 1'b1;
            xfer_error <= 1'b1;
            state <= ACK;
          end
        end
        DECODE: begin
          if (is_local) begin
            state <= LOCAL;
          end else begin
            cfg_start <= 1'b1;
            state <= REMOTE;
          end
        end
        LOCAL: begin
          xfer_ack <= 1'b1;
          xfer_error <= 1'b0;
          state <= ACK;
        end
        REMOTE: begin
          if (cfg_done) begin
            xfer_ack <= 1'b1;
            xfer_error <= 1'b0;
            state <= ACK;
          end
        end
        ACK: begin
          if (!req_sync) begin
            xfer_ack <= 1'b0;
            armed <= 1'b1;
            state <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign core_ready = armed;

  // the hclk side holds the request bus while the request is high
  always_ff @(posedge core_clk) begin
    if (state == IDLE && req_sync && armed) begin
      acc_write <= xfer_write;
      acc_addr <= xfer_addr;
      acc_wdata <= xfer_wdata;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == DECODE) begin
      for (int r = 0; r < REG_WORDS; r++) begin
        reg_select[r] <= acc_addr[6:2] == 5'(r);
      end
      cfg_target <= target;
      cfg_write <= acc_write;
      cfg_addr <= {acc_addr[9:2], 2'b00};
      cfg_wdata <= acc_wdata;
    end
  end

  // read data, with counters as they stood before this cycle's increment
  always_comb begin
    read_value = '0;
    if (reg_select[REG_ID]) begin
      read_value = ID_VALUE;
    end
    if (reg_select[REG_CTRL]) begin
      read_value[NUM_LANES-1:0] = lane_enable;
      read_value[15:8] = slot_map;
    end
    if (reg_select[REG_IRQ_STATUS]) begin
      read_value[IRQ_BITS-1:0] = irq_status;
    end
    if (reg_select[REG_IRQ_ENABLE]) begin
      read_value[IRQ_BITS-1:0] = irq_enable;
    end
    for (int k = 0; k < NUM_LANES; k++) begin
      if (reg_select[REG_BEATS+k]) begin
        read_value = beats[k];
      end
    end
    if (reg_select[REG_STALLS]) begin
      read_value = stalls;
    end
    if (reg_select[REG_STALL_LIMIT]) begin
      read_value[15:0] = stall_limit;
    end
  end

  always_ff @(posedge core_clk) begin
    if (state == LOCAL) begin
      xfer_rdata <= acc_write ? '0 : read_value;
    end else if (state == REMOTE && cfg_done) begin
      xfer_rdata <= acc_write ? '0 : cfg_rdata;
    end
  end

  // register writes
  assign local_write = state == LOCAL && acc_write;
  assign status_clear = (local_write && reg_select[REG_IRQ_STATUS]) ? acc_wdata[IRQ_BITS-1:0] : '0;

  // registered strobes for the far and wide targets
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      ctrl_write <= 1'b0;
      count_clear <= 1'b0;
    end else begin
      ctrl_write <= local_write && reg_select[REG_CTRL];
      count_clear <= local_write && reg_select[REG_COUNT_CLEAR] && acc_wdata[0];
    end
  end

  assign ctrl_enable_wdata = acc_wdata[NUM_LANES-1:0];
  assign ctrl_map_wdata = acc_wdata[15:8];

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      irq_enable <= '0;
    end else if (local_write && reg_select[REG_IRQ_ENABLE]) begin
      irq_enable <= acc_wdata[IRQ_BITS-1:0];
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      stall_limit <= '0;
    end else if (local_write && reg_select[REG_STALL_LIMIT]) begin
      stall_limit <= acc_wdata[15:0];
    end
  end

  // stall run, one edge behind the pins like stall itself; the count holds at its top value
  always_ff @(posedge core_clk) begin
    if (!rst_n || !stall) begin
      run_count <= '0;
      run_fired <= 1'b0;
    end else begin
      if (run_count != '1) begin
        run_count <= run_count + 16'd1;
      end
      if (stall_hit) begin
        run_fired <= 1'b1;
      end
    end
  end

  // at most one event a run, however the limit changes during it
  assign stall_hit = stall && !run_fired && stall_limit != '0 && run_count >= stall_limit - 16'd1;

  // interrupt status, where a new event wins over a clear of the same bit
  always_ff @(posedge core_clk) begin
    if (!rst_n) begin
      event_q <= '0;
      irq_status <= '0;
      irq_pending <= 1'b0;
    end else begin
      event_q <= {stall_hit, evt_flush, evt_release, evt_spec, evt_error};
      irq_status <= (irq_status & ~status_clear) | event_q;
      irq_pending <= |(irq_status & irq_enable);
    end
  end

  // counters
  for (genvar k = 0; k < NUM_LANES; k++) begin : g_beats
    tdu_counter u_beats (
      .core_clk(core_clk),
      .rst_n(rst_n),
      .clear(count_clear),
      .increment(beat_sent[k]),
      .value(beats[k])
    );
  end

  tdu_counter u_stalls (
    .core_clk(core_clk),
    .rst_n(rst_n),
    .clear(count_clear),
    .increment(stall),
    .value(stalls)
  );

endmodule
