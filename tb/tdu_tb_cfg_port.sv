`timescale 1ns/1ps

module tdu_tb_cfg_port (
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic        cfg_req,
  input  logic        cfg_we,
  input  logic [9:0]  cfg_addr,
  input  logic [31:0] cfg_wdata,
  input  logic        cfg_ack
);

  // Judging starts once rst_n has been low at two edges in a row, because a
  // single low sample can come from a register's random start value.
  bit armed = 1'b0;
  bit reset_last = 1'b0;
  int cycle = 0;

  bit request_last = 1'b0;
  bit ack_last = 1'b0;
  bit reset_past1 = 1'b0;
  bit reset_past2 = 1'b0;
  bit acked_past1 = 1'b0;
  bit acked_past2 = 1'b0;
  bit answered;
  bit open = 1'b0;
  bit ending = 1'b0;

  logic        held_we;
  logic [9:0]  held_addr;
  logic [31:0] held_wdata;

  always @(posedge core_clk) begin
    cycle++;
    reset_last <= !rst_n;
    if (reset_last && !rst_n)
      armed <= 1'b1;

    answered = 1'b0;
    if (armed) begin

      // acknowledge
      // rst_n is registered on the way in and cfg_ack on the way out, so the
      // acknowledge of an access that the reset ends can still show in the
      // first two samples of the reset, and none can show after that.
      if (cfg_ack) begin
        if (!reset_past2)
          $error("[core %0d] %m: cfg_ack while the partition is in reset", cycle);
        else if (ack_last)
          $error("[core %0d] %m: cfg_ack high for a second cycle", cycle);
        else if (!open && !ending)
          $error("[core %0d] %m: cfg_ack with no access open", cycle);
        answered = open || ending;
        open = 1'b0;
      end
      ending = 1'b0;

      // request held until the acknowledge
      if (open && rst_n) begin
        if (!cfg_req)
          $error("[core %0d] %m: cfg_req dropped before cfg_ack", cycle);
        else if (cfg_we !== held_we || cfg_addr !== held_addr || cfg_wdata !== held_wdata)
          $error("[core %0d] %m: cfg_we, cfg_addr or cfg_wdata changed before cfg_ack", cycle);
      end

      // request dropped after it
      if (acked_past2 && rst_n && reset_past1 && cfg_req && request_last)
        $error("[core %0d] %m: cfg_req still high two cycles after cfg_ack", cycle);

      // reset ends the open access
      if (!rst_n) begin
        ending = open;
        open = 1'b0;
      end

      // rising edge starts one access
      if (rst_n && cfg_req && !request_last) begin
        open = 1'b1;
        held_we = cfg_we;
        held_addr = cfg_addr;
        held_wdata = cfg_wdata;
      end
    end

    request_last <= cfg_req;
    ack_last <= cfg_ack;
    reset_past1 <= rst_n;
    reset_past2 <= reset_past1;
    acked_past1 <= answered;
    acked_past2 <= acked_past1;
  end

  final begin
    if (armed && open)
      $error("%m: access to %03h still open at the end of the run", held_addr);
  end

endmodule
