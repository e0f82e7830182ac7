`timescale 1ns/1ps

module tdu_tb_ahb (
  input  logic        hclk,
  input  logic        hclk_late,
  input  logic        hresetn,
  output logic        hsel,
  output logic [15:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp,
  input  logic        irq
);

  localparam logic [1:0] IDLE = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;
  localparam logic [2:0] WORD = 3'd2;

  // wait states allowed in one data phase
  localparam int TIMEOUT = 40;

  int failures;
  int transfers;
  int longest_wait;
  int cycle;
  bit checking;
  int low_run;
  int high_run;
  bit blocked;
  bit waiting;
  bit cut;
  logic selected;

  initial begin
    failures = 0;
    transfers = 0;
    longest_wait = 0;
    cycle = 0;
    checking = 0;
    low_run = 0;
    high_run = 0;
    blocked = 0;
    waiting = 0;
    cut = 0;
    selected = 1'b0;
    hsel = 1'b0;
    haddr = '0;
    htrans = IDLE;
    hwrite = 1'b0;
    hsize = WORD;
    hburst = '0;
    hprot = 4'b0011;
    hwdata = '0;
  end

  // hready comes from the slave of the current data phase, as in an interconnect
  assign hready = selected ? hreadyout : 1'b1;

  always @(posedge hclk or negedge hresetn)
    if (!hresetn)
      selected <= 1'b0;
    else if (hready)
      selected <= hsel;

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("[hclk %0d] ahb: %s", cycle, text);
  endtask

  // sample a quarter period before each hclk edge
  always @(posedge hclk_late) begin
    cycle++;
    if (hresetn !== 1'b1) begin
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
    if (blocked) begin
      checking = 1;
      if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)
        fail($sformatf("during hresetn hreadyout %b hresp %b irq %b, expected 1 0 0", hreadyout, hresp, irq));
    end else if (checking) begin
      if ($isunknown(hreadyout) || $isunknown(hresp) || $isunknown(irq))
        fail($sformatf("unknown output: hreadyout %b hresp %b irq %b", hreadyout, hresp, irq));
    end
  end

  task automatic address_phase(input logic [1:0] trans, input bit select, input bit writing,
                               input logic [15:0] addr, input logic [2:0] size);
    hsel = select;
    htrans = trans;
    hwrite = writing;
    haddr = addr;
    hsize = size;
    hburst = '0;
    hprot = 4'b0011;
  endtask

  task automatic bus_idle();
    hsel = 1'b0;
    htrans = IDLE;
    hwrite = 1'b0;
  endtask

  // wait for the end of a data phase, with error set by an ERROR response
  task automatic data_phase(input string what, input bit writing, output logic [31:0] rdata, output bit error);
    int waited;
    bit first_error;
    waited = 0;
    first_error = 0;
    error = 0;
    rdata = '0;
    cut = 0;
    waiting = 1;
    forever begin
      @(posedge hclk_late);

      // a master in reset gives the transfer up
      if (hresetn !== 1'b1) begin
        cut = 1;
        break;
      end

      if ($isunknown(hreadyout) || $isunknown(hresp)) begin
        fail($sformatf("%s: hreadyout %b hresp %b", what, hreadyout, hresp));
      end else if (hreadyout) begin
        if (hresp) begin
          if (!first_error)
            fail($sformatf("%s: ERROR response without its first cycle", what));
          error = 1;
        end else begin
          if (first_error)
            fail($sformatf("%s: ERROR response ended without hresp", what));
          rdata = hrdata;
          if (!writing && $isunknown(hrdata))
            fail($sformatf("%s: unknown read data %h", what, hrdata));
          if (writing && hrdata !== 32'h0)
            fail($sformatf("%s: hrdata %h at the end of a write, expected 0", what, hrdata));
        end
        break;
      end else if (hresp) begin
        first_error = 1;
      end else if (first_error) begin
        fail($sformatf("%s: hresp fell inside an ERROR response", what));
        first_error = 0;
      end
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("%s: hreadyout low for more than %0d cycles", what, TIMEOUT));
        $display("BENCH FAIL");
        $finish;
      end
    end
    waiting = 0;
    if (cut)
      return;
    if (waited > longest_wait)
      longest_wait = waited;
    transfers++;
  endtask

  // one single transfer, with the bus idle around it
  task automatic transfer(input bit writing, input logic [15:0] addr, input logic [31:0] wdata,
                          input logic [2:0] size, output logic [31:0] rdata, output bit error);
    string what;
    int waited;
    what = $sformatf("%s %04h", writing ? "write" : "read", addr);
    @(negedge hclk_late);
    address_phase(NONSEQ, 1'b1, writing, addr, size);
    waited = 0;
    forever begin
      @(posedge hclk_late);
      if (hready === 1'b1)
        break;
      waited++;
      if (waited > TIMEOUT) begin
        fail($sformatf("%s: hready low for more than %0d cycles before the address phase", what, TIMEOUT));
        $display("BENCH FAIL");
        $finish;
      end
    end
    @(negedge hclk_late);
    bus_idle();
    hwdata = writing ? wdata : 32'hDEAD_BEEF;
    data_phase(what, writing, rdata, error);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, addr, data, WORD, unused, error);
    if (error)
      fail($sformatf("write %04h: ERROR response", addr));
  endtask

  // a write that hresetn may cut in its data phase
  task automatic write_or_cut(input logic [15:0] addr, input logic [31:0] data, output bit was_cut);
    logic [31:0] unused;
    bit error;
    transfer(1'b1, addr, data, WORD, unused, error);
    was_cut = cut;
    if (error)
      fail($sformatf("write %04h: ERROR response", addr));
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data);
    bit error;
    transfer(1'b0, addr, '0, WORD, data, error);
    if (error)
      fail($sformatf("read %04h: ERROR response", addr));
  endtask

  task automatic check(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: read %04h gave %08h, expected %08h", what, addr, data, expected));
  endtask

  task automatic expect_error(input bit writing, input logic [15:0] addr, input logic [31:0] wdata,
                              input logic [2:0] size, input string what);
    logic [31:0] unused;
    bit error;
    transfer(writing, addr, wdata, size, unused, error);
    if (!error)
      fail($sformatf("%s: %s %04h size %0d got OKAY, expected ERROR", what, writing ? "write" : "read", addr, size));
  endtask

  // a write whose data phase overlaps the address phase of a read
  task automatic write_then_read(input logic [15:0] write_addr, input logic [31:0] wdata,
                                 input logic [15:0] read_addr, output logic [31:0] rdata,
                                 output bit read_error);
    logic [31:0] unused;
    bit error;
    @(negedge hclk_late);
    address_phase(NONSEQ, 1'b1, 1'b1, write_addr, WORD);
    do
      @(posedge hclk_late);
    while (hready !== 1'b1);
    @(negedge hclk_late);
    address_phase(NONSEQ, 1'b1, 1'b0, read_addr, WORD);
    hwdata = wdata;
    data_phase("pipelined write", 1'b1, unused, error);
    if (error)
      fail($sformatf("pipelined write %04h: ERROR response", write_addr));
    @(negedge hclk_late);
    bus_idle();
    data_phase("pipelined read", 1'b0, rdata, read_error);
  endtask

  // IDLE, BUSY or unselected transfer, which gets a zero-wait OKAY and does nothing
  task automatic empty_transfer(input logic [1:0] trans, input bit select, input bit writing,
                                input logic [15:0] addr, input logic [31:0] wdata);
    @(negedge hclk_late);
    address_phase(trans, select, writing, addr, WORD);
    @(posedge hclk_late);
    @(negedge hclk_late);
    bus_idle();
    hwdata = wdata;
    @(posedge hclk_late);
    if (select && (hreadyout !== 1'b1 || hresp !== 1'b0))
      fail($sformatf("htrans %0d to %04h: hreadyout %b hresp %b, expected a zero-wait OKAY",
                     trans, addr, hreadyout, hresp));
  endtask

  // number of hclk cycles until irq shows the level, or -1
  task automatic wait_irq(input logic level, input int limit, output int cycles);
    cycles = -1;
    for (int i = 0; i <= limit; i++) begin
      @(posedge hclk_late);
      if (irq === level) begin
        cycles = i;
        break;
      end
    end
  endtask

endmodule
