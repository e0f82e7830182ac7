module tdu_ahb_slave (
  input  logic        hclk,
  input  logic        rst_n,
  input  logic        core_reset_n,

  input  logic        hsel,
  input  logic [15:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic [31:0] hrdata,
  output logic        hresp,
  output logic        irq,

  output logic        xfer_req,
  output logic        xfer_write,
  output logic [12:2] xfer_addr,
  output logic [31:0] xfer_wdata,
  input  logic        xfer_ack,
  input  logic        xfer_error,
  input  logic [31:0] xfer_rdata,
  input  logic        core_ready,
  input  logic        irq_pending
);

  localparam logic [1:0] HTRANS_NONSEQ = 2'b10;
  localparam logic [1:0] HTRANS_SEQ = 2'b11;

  // word registers at 0x000 to 0x028 and 0x030 to 0x04c, less 0x048
  localparam logic [31:0] LOW_WORDS = 32'h000B_F7FF;

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    REQUEST,
    ERROR
  } state_t;

  state_t      state;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [12:2] addr_q;
  logic        write_q;
  logic        start;
  logic        mapped;
  logic        legal;
  logic        ack_sync;
  logic        ready_sync;
  logic        irq_sync;
  logic        launch;

  tdu_sync u_ack_sync (
    .clk(hclk),
    .d(xfer_ack),
    .q(ack_sync)
  );

  tdu_sync u_ready_sync (
    .clk(hclk),
    .d(core_ready),
    .q(ready_sync)
  );

  tdu_sync u_irq_sync (
    .clk(hclk),
    .d(irq_pending),
    .q(irq_sync)
  );

  // address phase
  assign start = hsel && hready && (htrans == HTRANS_NONSEQ || htrans == HTRANS_SEQ);
  assign mapped = haddr[15:13] == '0 && (haddr[12] || (haddr[11:7] == '0 && LOW_WORDS[haddr[6:2]]));
  assign legal = hsize == 3'b010 && haddr[1:0] == 2'b00 && mapped;

  // a request starts only once the last acknowledge has fallen and the core side is out of reset and armed
  assign launch = ~xfer_req & ~ack_sync & ready_sync;

  always_ff @(posedge hclk) begin
    if (start && state == IDLE) begin
      addr_q <= haddr[12:2];
      write_q <= hwrite;
    end
  end

  always_ff @(posedge hclk) begin
    if (!rst_n) begin
      state <= IDLE;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
    end else begin
      case (state)
        IDLE: begin
          hresp_q <= 1'b0;
          if (start) begin
            hreadyout_q <= 1'b0;
            if (!legal || !core_reset_n) begin
              hresp_q <= 1'b1;
              state <= ERROR;
            end else begin
              state <= WAIT;
            end
          end
        end
        WAIT: begin
          if (!core_reset_n) begin
            hresp_q <= 1'b1;
            state <= ERROR;
          end else if (launch) begin
            state <= REQUEST;
          end
        end
        REQUEST: begin
          if (!core_reset_n || (ack_sync && xfer_error)) begin
            hresp_q <= 1'b1;
            state <= ERROR;
          end else if (ack_sync) begin
            hreadyout_q <= 1'b1;
            state <= IDLE;
          end
        end
        ERROR: begin
          hreadyout_q <= 1'b1;
          state <= IDLE;
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // the request is held until acknowledged, even through an ERROR to the bus or an hclk reset alone, so the core side never sees one withdrawn
  always_ff @(posedge hclk) begin
    if (!rst_n && !core_reset_n) begin
      xfer_req <= 1'b0;
    end else if (rst_n && state == WAIT && core_reset_n && launch) begin
      xfer_req <= 1'b1;
    end else if (ack_sync) begin
      xfer_req <= 1'b0;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == WAIT && launch) begin
      xfer_write <= write_q;
      xfer_addr <= addr_q;
      xfer_wdata <= hwdata;
    end
  end

  always_ff @(posedge hclk) begin
    if (state == REQUEST && ack_sync) begin
      hrdata <= xfer_rdata;
    end
  end

  assign hreadyout = hreadyout_q | ~rst_n;
  assign hresp = hresp_q & rst_n;
  assign irq = irq_sync & rst_n;

endmodule
