`timescale 1ns/1ps

module tdu_tb_trace (
  input  logic         core_late,
  input  logic         core_rst_n,
  input  logic [31:0]  ctrl,
  output logic         trc_valid,
  output logic [255:0] trc_data,
  input  logic         trc_ready
);

  localparam int MAX_BEATS = 32768;

  logic [255:0] beats [MAX_BEATS];
  int beat_total;
  int next_beat;
  int stop_at;
  int accepted;
  int pads_accepted;
  bit running;
  bit gaps;
  bit offer_pad;
  bit presenting_pad;

  // stall runs: edges with trc_valid high and trc_ready low, the core domain out of reset
  int stall_edges;
  int run_length;
  int last_run;
  real run_first_time;

  int cycle;
  int lane_beats [4];
  int stalls;
  int failures;
  bit checking;

  int low_run;
  int high_run;
  bit blocked;
  bit ready_after_release;

  logic [31:0] random_state;

  int window_first;
  int window_last;
  int window_start_cycle;
  int window_end_cycle;
  real window_start_time;
  real window_end_time;
  int window_start_beats [4];
  int window_end_beats [4];
  int window_start_stalls;
  int window_end_stalls;
  bit window_done;

  initial begin
    beat_total = 0;
    next_beat = 0;
    stop_at = MAX_BEATS;
    accepted = 0;
    pads_accepted = 0;
    running = 0;
    gaps = 0;
    offer_pad = 0;
    presenting_pad = 0;
    stall_edges = 0;
    run_length = 0;
    last_run = 0;
    run_first_time = 0.0;
    cycle = 0;
    stalls = 0;
    failures = 0;
    checking = 0;
    low_run = 0;
    high_run = 0;
    blocked = 0;
    ready_after_release = 0;
    random_state = 32'h2545_f491;
    window_done = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
    window_start_time = 0.0;
    window_end_time = 0.0;
    window_first = 0;
    window_last = 0;
    for (int k = 0; k < 4; k++) begin
      lane_beats[k] = 0;
      window_start_beats[k] = 0;
      window_end_beats[k] = 0;
    end
    trc_valid = 1'b0;
    trc_data = '0;
  end

  task automatic fail(input string text);
    failures++;
    if (failures <= 20)
      $display("[core %0d] trace: %s", cycle, text);
  endtask

  task automatic load(input string dir, input int count);
    if (count > MAX_BEATS) begin
      fail($sformatf("%0d beats in %s, the bench holds %0d", count, dir, MAX_BEATS));
      count = MAX_BEATS;
    end
    if (count > 0)
      $readmemh({dir, "/beats.hex"}, beats, 0, count - 1);
    beat_total = count;
    next_beat = 0;
    stop_at = MAX_BEATS;
    accepted = 0;
    running = 0;
    window_first = (count / 8 > 32) ? count / 8 : 32;
    window_last = count - window_first;
    window_done = 0;
    window_start_cycle = -1;
    window_end_cycle = -1;
  endtask

  task automatic start(input bit with_gaps);
    gaps = with_gaps;
    running = 1;
  endtask

  function automatic bit finished();
    return running && accepted >= beat_total;
  endfunction

  // minimum over the enabled lanes of beats per 1000 cycles in the window
  function automatic int window_rate();
    int cycles;
    int lowest;
    if (!window_done)
      return -1;
    cycles = window_end_cycle - window_start_cycle;
    if (cycles <= 0)
      return -1;
    lowest = -1;
    for (int k = 0; k < 4; k++) begin
      int rate;
      if (!ctrl[k])
        continue;
      rate = (window_end_beats[k] - window_start_beats[k]) * 1000 / cycles;
      if (lowest < 0 || rate < lowest)
        lowest = rate;
    end
    return lowest;
  endfunction

  function automatic logic [31:0] next_random(input logic [31:0] state);
    logic [31:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // sample a quarter period before each core edge
  always @(posedge core_late) begin
    bit transfer;
    cycle++;

    // the domain leaves reset at the third edge after the pin rises
    if (core_rst_n !== 1'b1) begin
      low_run++;
      high_run = 0;
    end else if (low_run > 0) begin
      high_run++;
    end
    blocked = (high_run == 0 && low_run >= 2) || (low_run >= 1 && high_run >= 1 && high_run <= 3);
    if (blocked)
      checking = 1;

    if (high_run == 1)
      ready_after_release = 0;
    if (high_run >= 4 && trc_ready === 1'b1)
      ready_after_release = 1;
    if (high_run == 5) begin
      if (!ready_after_release)
        fail("trc_ready not high by the fifth core edge after core_rst_n rose");
      low_run = 0;
      high_run = 0;
    end

    transfer = 0;
    if (checking) begin
      if ($isunknown(trc_ready))
        fail("trc_ready unknown");
      else if (blocked && trc_ready)
        fail("trc_ready high while the core domain is in reset");
      transfer = trc_valid && trc_ready === 1'b1;
    end

    // the design's counters are held in reset with the core domain
    if (blocked) begin
      stalls = 0;
      for (int k = 0; k < 4; k++)
        lane_beats[k] = 0;
    end else if (checking && trc_valid && trc_ready !== 1'b1) begin
      stalls++;
    end

    if (checking && !blocked && trc_valid && trc_ready !== 1'b1) begin
      if (run_length == 0)
        run_first_time = $realtime;
      run_length++;
    end else if (run_length > 0) begin
      last_run = run_length;
      run_length = 0;
    end

    if (transfer) begin
      if (blocked)
        fail("beat accepted while the core domain is in reset");
      for (int k = 0; k < 4; k++)
        if (ctrl[k])
          lane_beats[k]++;
      if (presenting_pad) begin
        pads_accepted++;
        presenting_pad = 0;
        offer_pad = 0;
      end else begin
        accepted++;
        next_beat++;
        if (accepted == window_first) begin
          window_start_cycle = cycle;
          window_start_time = $realtime;
          window_start_stalls = stalls;
          for (int k = 0; k < 4; k++)
            window_start_beats[k] = lane_beats[k];
        end
        if (accepted == window_last && window_start_cycle >= 0) begin
          window_end_cycle = cycle;
          window_end_time = $realtime;
          window_end_stalls = stalls;
          for (int k = 0; k < 4; k++)
            window_end_beats[k] = lane_beats[k];
          window_done = 1;
        end
      end
    end
  end

  // drive a quarter period after each core edge
  always @(negedge core_late) begin
    random_state = next_random(random_state);
    if (offer_pad) begin
      trc_valid = 1'b1;
      trc_data = '0;
      presenting_pad = 1;
    end else if (stall_edges > 0) begin
      stall_edges--;
      trc_valid = 1'b1;
      trc_data = beats[next_beat];
    end else if (running && next_beat < beat_total && next_beat < stop_at) begin
      trc_valid = gaps ? (random_state[3:0] != 4'd0) : 1'b1;
      trc_data = beats[next_beat];
    end else begin
      trc_valid = 1'b0;
    end
  end

endmodule
