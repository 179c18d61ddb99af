`timescale 1ps / 1fs
// Unit bench of the core clock switch: short select pulses against the core root
module clock_switch_tb;

  localparam real FULL_PERIOD = 941.176;
  localparam real HALF_PERIOD = 2.0 * FULL_PERIOD;
  localparam real FULL_HIGH = FULL_PERIOD / 2.0;
  localparam real HALF_HIGH = HALF_PERIOD / 2.0;
  localparam real TOLERANCE = 2.0;
  localparam int FLAG_EDGES = 4;
  localparam int STEADY_PERIODS = 24;
  localparam int SETTLE_LIMIT = 400;
  localparam int WIDTHS_PS [6] = '{100, 250, 500, 941, 1500, 3000};
  localparam int OFFSET_FIRST_PS = -200;
  localparam int OFFSET_STEP_PS = 50;
  localparam int OFFSET_COUNT = 9;

  logic clk_full = 1'b0;
  logic clk_half = 1'b0;
  logic scan_clk = 1'b0;
  logic test_mode = 1'b0;
  logic select_half = 1'b0;
  logic rst_core = 1'b1;
  wire  clk_core;
  wire  clock_half;
  wire  switching;

  lsr_clock_switch dut (
    .clk_full    (clk_full),
    .clk_half    (clk_half),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .select_half (select_half),
    .rst_core    (rst_core),
    .clk_core    (clk_core),
    .clock_half  (clock_half),
    .switching   (switching)
  );

  // edge-aligned sources
  initial begin
    forever begin
      #(FULL_HIGH);
      clk_full = !clk_full;
      if (clk_full) begin
        clk_half = !clk_half;
      end
    end
  end

  // reporting
  int errors;
  int pulses;
  int root_edges;
  string stimulus = "reset";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) begin
      $display("BENCH FAIL at %0.3f ns, root edge %0d, after %s: %s", $realtime / 1000.0, root_edges, stimulus,
               message);
    end
    if (errors == 30) $display("BENCH FAIL: further failures not shown");
  endfunction

  // root measurement
  // A period is judged against the source that drove its high phase: a 470.588 ps high is clk_full, a
  // 941.176 ps high is clk_half. A longer period is a lost or stretched cycle, and the links must then see
  // switching high at one of the next FLAG_EDGES falling edges, which is where its value from each rising edge
  // is read.
  bit   measuring;
  real  last_rise;
  real  last_fall;
  real  last_high;
  bit   seen_rise;
  bit   seen_fall;
  int   flag_deadline;
  real  lost_period;
  real  lost_time;
  int   steady_periods;
  real  steady_target;
  int   lost_cycles;
  int   lost_flagged;

  function automatic bit near(real value, real target);
    return value > target - TOLERANCE && value < target + TOLERANCE;
  endfunction

  always @(posedge clk_core) begin
    real period;
    real low;
    real expected;

    root_edges++;
    period = $realtime - last_rise;
    low = $realtime - last_fall;
    if (measuring && seen_rise && seen_fall) begin
      if (low < FULL_HIGH - TOLERANCE) begin
        fail($sformatf("root low of %0.3f ps", low));
      end
      expected = near(last_high, HALF_HIGH) ? HALF_PERIOD : FULL_PERIOD;
      if (period > expected + TOLERANCE) begin
        lost_cycles++;
        if (flag_deadline == 0) begin
          lost_period = period;
          lost_time = $realtime;
          flag_deadline = FLAG_EDGES;
        end
      end
      if (near(period, steady_target)) begin
        steady_periods++;
      end else begin
        steady_periods = 0;
      end
    end
    last_rise = $realtime;
    seen_rise = 1;
  end

  always @(negedge clk_core) begin
    last_high = $realtime - last_rise;
    last_fall = $realtime;
    seen_fall = 1;
    if (measuring && seen_rise) begin
      if (!near(last_high, FULL_HIGH) && !near(last_high, HALF_HIGH)) begin
        fail($sformatf("root high of %0.3f ps", last_high));
      end
      if (switching) begin
        steady_periods = 0;
      end
      if (flag_deadline > 0) begin
        if (switching) begin
          lost_flagged++;
          flag_deadline = 0;
        end else if (flag_deadline == 1) begin
          fail($sformatf("root period of %0.3f ps ending at %0.3f ns, switching low for %0d edges after it",
                         lost_period, lost_time / 1000.0, FLAG_EDGES));
          flag_deadline = 0;
        end else begin
          flag_deadline--;
        end
      end
    end
  end

  // Wait for the root to run on the mode's source with switching low for STEADY_PERIODS periods.
  task automatic settle(bit half, string what);
    int cycles;

    steady_target = half ? HALF_PERIOD : FULL_PERIOD;
    steady_periods = 0;
    cycles = 0;
    while (steady_periods < STEADY_PERIODS || flag_deadline > 0) begin
      @(posedge clk_full);
      cycles++;
      if (cycles == SETTLE_LIMIT) begin
        fail($sformatf("root not steady on %s %0d cycles after %s", half ? "clk_half" : "clk_full", cycles, what));
        return;
      end
    end
    if (clock_half != half) begin
      fail($sformatf("clock_half reads %b after %s", clock_half, what));
    end
  endtask

  // One pulse of the select away from its level, centred OFFSET ps from a rising edge of clk_full. A shared
  // edge is one at which clk_half rises too.
  task automatic pulse(bit half, int width, int offset, bit shared);
    real start;
    string level = "high";
    string edge_kind = "an unshared";

    if (half) level = "low";
    if (shared) edge_kind = "a shared";
    do @(posedge clk_full); while (clk_half != shared);
    stimulus = $sformatf("a %0d ps %s pulse at %0d ps from %s edge", width, level, offset, edge_kind);
    start = 2.0 * FULL_PERIOD + real'(offset) - real'(width) / 2.0;
    #(start);
    select_half = !half;
    #(real'(width));
    select_half = half;
    pulses++;
  endtask

  // Counts per pulse width: pulses that cost the root a cycle, and of those, the ones that switching showed
  int taken [6];
  int flagged [6];
  int tried [6];

  task automatic sweep(bit half);
    int lost_before;
    int flagged_before;

    for (int w = 0; w < 6; w++) begin
      for (int shared = 0; shared < 2; shared++) begin
        for (int o = 0; o < OFFSET_COUNT; o++) begin
          lost_before = lost_cycles;
          flagged_before = lost_flagged;
          pulse(half, WIDTHS_PS[w], OFFSET_FIRST_PS + o * OFFSET_STEP_PS, shared[0]);
          settle(half, stimulus);
          tried[w]++;
          if (lost_cycles != lost_before) taken[w]++;
          if (lost_flagged != flagged_before) flagged[w]++;
        end
      end
    end
  endtask

  initial begin : run
    real start_time;

    // reset on the root, as the block's synchronizer gives it
    repeat (12) @(posedge clk_core);
    rst_core <= 1'b0;
    repeat (8) @(posedge clk_core);
    @(posedge clk_full);
    start_time = $realtime;
    @(posedge clk_core);
    $display("root lags clk_full by %0.3f ps", $realtime - start_time);
    measuring = 1;
    settle(0, "reset");

    $display("FULL: select low, pulses high");
    sweep(0);

    select_half = 1'b1;
    stimulus = "the switch to HALF";
    settle(1, stimulus);
    for (int w = 0; w < 6; w++) begin
      $display("  %4d ps: %2d pulses, %2d cost a root cycle, %2d shown by switching", WIDTHS_PS[w], tried[w],
               taken[w], flagged[w]);
      tried[w] = 0;
      taken[w] = 0;
      flagged[w] = 0;
    end

    $display("HALF: select high, pulses low");
    sweep(1);

    select_half = 1'b0;
    stimulus = "the switch to FULL";
    settle(0, stimulus);
    for (int w = 0; w < 6; w++) begin
      $display("  %4d ps: %2d pulses, %2d cost a root cycle, %2d shown by switching", WIDTHS_PS[w], tried[w],
               taken[w], flagged[w]);
    end

    $display("clock_switch: %0d pulses, %0d root edges, %0d lost or stretched cycles, %0d errors", pulses,
             root_edges, lost_cycles, errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(200_000_000.0);
    fail("watchdog: still running after 200 us");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
