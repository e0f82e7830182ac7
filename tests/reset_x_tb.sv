`timescale 1ns / 1ps

module reset_x_tb;

  localparam realtime CORE_PERIOD = 1.176;
  localparam realtime HCLK_PERIOD = 5.0;
  localparam int RESET_CYCLES = 16;
  localparam int SETTLE_CYCLES = 8;
  localparam int RUN_CYCLES = 32;
  localparam int OUTPUTS = 7;

  logic         core_clk = 1'b0;
  logic         hclk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         hresetn = 1'b0;

  logic         trc_valid = 1'b0;
  wire          trc_ready;
  logic [255:0] trc_data = '0;

  wire          cap_tvalid;
  logic         cap_tready = 1'b1;
  wire  [255:0] cap_tdata;
  wire  [31:0]  cap_tkeep;
  wire          cap_tlast;

  logic         hsel = 1'b0;
  logic [15:0]  haddr = '0;
  logic [1:0]   htrans = '0;
  logic         hwrite = 1'b0;
  logic [2:0]   hsize = 3'b010;
  logic [2:0]   hburst = '0;
  logic [3:0]   hprot = 4'b0011;
  logic [31:0]  hwdata = '0;
  logic         hready = 1'b1;
  wire          hreadyout;
  wire  [31:0]  hrdata;
  wire          hresp;
  wire          irq;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [8:0]   scan_in = '0;
  wire  [8:0]   scan_out;

  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(HCLK_PERIOD / 2) hclk = ~hclk;

  tdu_top dut (.*);

  // control outputs
  // scan_out is left out: its value is defined only while the chains shift
  string names [OUTPUTS] = '{"trc_ready", "cap_tvalid", "cap_tlast", "cap_tkeep", "hreadyout", "hresp", "irq"};
  logic [OUTPUTS-1:0] unknown;

  assign unknown = {$isunknown(irq), $isunknown(hresp), $isunknown(hreadyout),
                    $isunknown(cap_tkeep), $isunknown(cap_tlast), $isunknown(cap_tvalid), $isunknown(trc_ready)};

  // first time each output was seen unknown, in reset and after it
  int phase = -1;
  string phase_names [2] = '{"in reset", "after reset"};
  realtime first_seen [2][OUTPUTS];
  string first_value [2][OUTPUTS];
  bit seen [2][OUTPUTS];

  function automatic string value_of(int output_index);
    case (output_index)
      0: return $sformatf("%b", trc_ready);
      1: return $sformatf("%b", cap_tvalid);
      2: return $sformatf("%b", cap_tlast);
      3: return $sformatf("%h", cap_tkeep);
      4: return $sformatf("%b", hreadyout);
      5: return $sformatf("%b", hresp);
      default: return $sformatf("%b", irq);
    endcase
  endfunction

  // sampled while each clock is low, where the receiving side would see them
  always @(negedge core_clk or negedge hclk) begin
    if (phase >= 0) begin
      for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
        if (unknown[output_index] && !seen[phase][output_index]) begin
          first_seen[phase][output_index] = $realtime;
          first_value[phase][output_index] = value_of(output_index);
          seen[phase][output_index] = 1'b1;
        end
      end
    end
  end

  initial begin
    int failed;

    // both resets held, then released apart and off the clock edges
    repeat (SETTLE_CYCLES) @(posedge hclk);
    phase = 0;
    repeat (RESET_CYCLES - SETTLE_CYCLES) @(posedge hclk);
    #1.3 core_rst_n = 1'b1;
    @(posedge hclk);
    #0.7 hresetn = 1'b1;
    phase = 1;
    repeat (RUN_CYCLES) @(posedge hclk);

    failed = 0;
    foreach (seen[checked, output_index]) begin
      if (seen[checked][output_index]) begin
        $error("%s unknown %s, first at %0.3f ns as %s", names[output_index], phase_names[checked],
               first_seen[checked][output_index], first_value[checked][output_index]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("every control output known from %0d hclk cycles into reset to %0d cycles after it", SETTLE_CYCLES,
               RUN_CYCLES);
    end
    $finish;
  end

endmodule
