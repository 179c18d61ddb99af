`timescale 1ps / 1fs
// Unit bench of the AHB bridge: a core reset at every offset around the acknowledge of an access
module ahb_bridge_tb;

  localparam real CORE_PERIOD = 941.176;
  localparam real HCLK_PERIOD = 2500.0;
  localparam int PHASE_STEP_PS = 50;
  localparam int PHASES = 50;
  localparam int EARLY_EDGES = 10;
  localparam int LATE_EDGES = 4;
  localparam int RESET_CYCLES = 43;
  localparam int RESPONSE_LIMIT = 200;

  logic        hclk = 1'b0;
  logic        rst_h = 1'b1;
  logic        launch = 1'b0;
  logic        launch_write = 1'b0;
  logic [15:0] launch_addr = '0;
  logic [31:0] launch_wdata = '0;
  wire         response_valid;
  wire         response_error;
  wire  [31:0] response_rdata;
  logic        clk_core = 1'b0;
  logic        rst_core = 1'b1;
  wire         access;
  wire         access_write;
  wire  [15:0] access_addr;
  wire  [31:0] access_wdata;
  logic        access_done = 1'b0;
  logic        access_error = 1'b0;
  logic [31:0] access_rdata = '0;

  lsr_ahb_bridge dut (
    .hclk           (hclk),
    .rst_h          (rst_h),
    .launch         (launch),
    .launch_write   (launch_write),
    .launch_addr    (launch_addr),
    .launch_wdata   (launch_wdata),
    .response_valid (response_valid),
    .response_error (response_error),
    .response_rdata (response_rdata),
    .clk_core       (clk_core),
    .rst_core       (rst_core),
    .access         (access),
    .access_write   (access_write),
    .access_addr    (access_addr),
    .access_wdata   (access_wdata),
    .access_done    (access_done),
    .access_error   (access_error),
    .access_rdata   (access_rdata)
  );

  // reporting
  int errors;
  string stimulus = "start";

  function automatic void fail(string message);
    errors++;
    if (errors <= 30) $display("BENCH FAIL at %0.3f ns, %s: %s", $realtime / 1000.0, stimulus, message);
    if (errors == 30) $display("BENCH FAIL: further failures not shown");
  endfunction

  // clocks
  // Each trial starts both clocks from low, the core clock PHASE ps after hclk, so that every trial with the
  // same phase and stimulus runs exactly the same way up to its reset.
  bit clocks_on;
  bit clocks_stopped;

  task automatic run_clocks(real phase);
    fork
      begin
        while (clocks_on) begin
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b1;
          #(HCLK_PERIOD / 2.0);
          hclk = 1'b0;
        end
      end
      begin
        #(phase);
        while (clocks_on) begin
          #(CORE_PERIOD / 2.0);
          clk_core = 1'b1;
          #(CORE_PERIOD / 2.0);
          clk_core = 1'b0;
        end
      end
    join
  endtask

  task automatic start_clocks(real phase);
    clocks_on = 1;
    clocks_stopped = 0;
    fork
      begin
        run_clocks(phase);
        clocks_stopped = 1;
      end
    join_none
  endtask

  task automatic stop_clocks();
    clocks_on = 0;
    wait (clocks_stopped);
  endtask

  // core side, answering like the register file
  // The bridge takes the answer at the core edge that sees access_done high with rst_core low, so the bench
  // records it as acknowledged at that same edge.
  int   core_edges;
  int   reset_edge = -1;
  int   reset_left;
  real  reset_time;
  bit   reset_rose;
  int   latency = 1;
  int   countdown;
  bit   answer_error;
  logic [31:0] answer_rdata;
  int   accesses;
  bit   acknowledged;
  bit   ack_error;
  logic [31:0] ack_rdata;
  logic        expect_write;
  logic [15:0] expect_addr;
  logic [31:0] expect_wdata;

  always @(posedge clk_core) begin
    core_edges++;

    if (access_done && !rst_core) begin
      acknowledged = 1;
      ack_error = access_error;
      ack_rdata = access_rdata;
    end

    if (access && !rst_core) begin
      accesses++;
      if (access_write !== expect_write || access_addr !== expect_addr ||
          (expect_write && access_wdata !== expect_wdata)) begin
        fail($sformatf("access write %b address %h data %h, launched as %b %h %h", access_write, access_addr,
                       access_wdata, expect_write, expect_addr, expect_wdata));
      end
    end

    if (rst_core) begin
      access_done <= 1'b0;
      access_error <= 1'b0;
      access_rdata <= '0;
      countdown = 0;
    end else begin
      access_done <= 1'b0;
      if (countdown > 0) begin
        countdown--;
        if (countdown == 0) begin
          access_done <= 1'b1;
          access_error <= answer_error;
          access_rdata <= answer_rdata;
        end
      end
      if (access) begin
        countdown = latency;
      end
    end

    if (core_edges == reset_edge) begin
      rst_core <= 1'b1;
      reset_time = $realtime;
      reset_rose = 1;
      reset_left = RESET_CYCLES;
    end else if (reset_left > 0) begin
      reset_left--;
      if (reset_left == 0) begin
        rst_core <= 1'b0;
      end
    end
  end

  // hclk side
  // A response registered at an hclk edge may be an ERROR caused by the core reset only when that edge is at
  // least the third after rst_core rose: two synchronizer edges, then the edge that acts on it.
  bit   checking;
  int   edges_after_reset;
  int   core_edges_at_hclk;
  bit   outstanding;
  int   waited;
  bit   got_error;
  logic [31:0] got_rdata;
  int   response_core_edges;
  int   reset_errors;
  int   answers;
  int   answers_in_reset;

  always @(posedge hclk) begin
    if (response_valid && checking) begin
      if (!outstanding) begin
        fail("response with no access outstanding");
      end
      outstanding = 0;
      got_error = response_error;
      got_rdata = response_rdata;
      response_core_edges = core_edges_at_hclk;
      judge();
    end
    if (outstanding) begin
      waited++;
      if (waited == RESPONSE_LIMIT) begin
        fail($sformatf("no response %0d hclk cycles after the launch", RESPONSE_LIMIT));
        outstanding = 0;
      end
    end
    core_edges_at_hclk = core_edges;
    if (reset_rose && $realtime > reset_time) begin
      edges_after_reset++;
    end
  end

  function automatic string answer_name(bit error);
    if (error) return "ERROR";
    return "OKAY";
  endfunction

  function automatic void judge();
    bit answer_given;
    bit reset_seen;

    answer_given = acknowledged && got_error == ack_error && (ack_error || expect_write || got_rdata == ack_rdata);
    reset_seen = reset_rose && edges_after_reset >= 3;
    if (answer_given) begin
      answers++;
      if (reset_rose && edges_after_reset >= 1) answers_in_reset++;
    end else if (got_error && reset_seen) begin
      reset_errors++;
    end else if (!acknowledged) begin
      fail($sformatf("%s for an access that the core never acknowledged, %0d hclk edges after rst_core rose",
                     answer_name(got_error), edges_after_reset));
    end else if (got_error && reset_rose) begin
      fail($sformatf("ERROR for an access acknowledged as OKAY, at hclk edge %0d after rst_core rose, %s",
                     edges_after_reset, "before the reset can reach the hclk side"));
    end else begin
      fail($sformatf("answer %s %h for an access acknowledged as %s %h", answer_name(got_error), got_rdata,
                     answer_name(ack_error), ack_rdata));
    end
  endfunction

  // One access from launch to response. The core answers LATENCY cycles after it takes the access.
  task automatic transfer(bit write, bit error);
    @(posedge hclk);
    expect_write = write;
    expect_addr = 16'($urandom);
    expect_wdata = $urandom;
    answer_error = error;
    answer_rdata = $urandom;
    acknowledged = 0;
    accesses = 0;
    waited = 0;
    outstanding = 1;
    launch <= 1'b1;
    launch_write <= write;
    launch_addr <= expect_addr;
    launch_wdata <= expect_wdata;
    @(posedge hclk);
    launch <= 1'b0;
    while (outstanding) @(posedge hclk);
  endtask

  // One trial: clocks started at PHASE, an access with a core reset at core edge RESET (none when negative),
  // then, once the reset has ended, an access that must get its own answer. ANSWER_EDGE returns the last core
  // edge before the hclk edge that registered the first response. An access answered OKAY is a read, so that
  // its data is checked too, and one answered ERROR is a write.
  task automatic trial(int phase, int reset, bit error, output int answer_edge);
    reset_edge = reset;
    reset_rose = 0;
    edges_after_reset = 0;
    core_edges = 0;
    start_clocks(real'(phase));

    repeat (2) @(posedge hclk);
    transfer(error, error);
    answer_edge = response_core_edges;
    if (accesses > 1) begin
      fail($sformatf("one launch gave %0d accesses to the core", accesses));
    end
    if (reset >= 0) begin
      while (core_edges <= reset || reset_left > 0 || rst_core) @(posedge clk_core);
      repeat (12) @(posedge hclk);
    end

    reset_rose = 0;
    transfer(!error, !error);
    if (!acknowledged || accesses != 1) begin
      fail("the access after the reset was not served exactly once");
    end
    repeat (4) @(posedge hclk);
    stop_clocks();
  endtask

  int trials;
  int reset_trials;
  int errors_before;
  int answers_before;
  int reset_errors_before;
  int offset_reset_errors [EARLY_EDGES + LATE_EDGES + 1];
  int offset_trials [EARLY_EDGES + LATE_EDGES + 1];
  int offset_answers [EARLY_EDGES + LATE_EDGES + 1];
  int offset_failures [EARLY_EDGES + LATE_EDGES + 1];

  initial begin : run
    int answer_edge;
    int unused_edge;

    // both resets from power-up
    reset_edge = 1;
    start_clocks(0.0);
    repeat (4) @(posedge hclk);
    rst_h <= 1'b0;
    while (core_edges <= 1 || reset_left > 0 || rst_core) @(posedge clk_core);
    repeat (12) @(posedge hclk);
    stop_clocks();
    checking = 1;

    for (int phase = 0; phase < PHASES * PHASE_STEP_PS; phase += PHASE_STEP_PS) begin
      latency = 1 + (phase / PHASE_STEP_PS) % 3;

      stimulus = $sformatf("phase %0d ps, latency %0d, no reset", phase, latency);
      trial(phase, -1, 1'b0, answer_edge);
      trials++;

      for (int offset = -EARLY_EDGES; offset <= LATE_EDGES; offset++) begin
        for (int error = 0; error < 2; error++) begin
          stimulus = $sformatf("phase %0d ps, latency %0d, answer %s, rst_core at core edge %0d from the answer",
                               phase, latency, answer_name(error[0]), offset);
          errors_before = errors;
          answers_before = answers;
          reset_errors_before = reset_errors;
          trial(phase, answer_edge + offset, error[0], unused_edge);
          trials++;
          reset_trials++;
          offset_trials[offset + EARLY_EDGES]++;
          if (errors != errors_before) offset_failures[offset + EARLY_EDGES]++;
          if (answers - answers_before == 2) offset_answers[offset + EARLY_EDGES]++;
          if (reset_errors != reset_errors_before) offset_reset_errors[offset + EARLY_EDGES]++;
        end
      end
    end

    $display("Access across rst_core, which rises at core edge n from the last one before the answer's hclk edge:");
    for (int i = 0; i <= EARLY_EDGES + LATE_EDGES; i++) begin
      $display("  n = %3d: %3d trials, %3d answered as acknowledged, %3d ERROR from the reset, %3d failed",
               i - EARLY_EDGES, offset_trials[i], offset_answers[i], offset_reset_errors[i], offset_failures[i]);
    end
    $display("ahb_bridge: %0d trials, %0d with a core reset, %0d responses", trials, reset_trials,
             answers + reset_errors);
    $display("ahb_bridge: %0d as acknowledged (%0d of them after rst_core rose), %0d ERROR from the core reset",
             answers, answers_in_reset, reset_errors);
    $display("ahb_bridge: %0d errors", errors);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

  initial begin : watchdog
    #(500_000_000.0);
    fail("watchdog: still running after 500 us");
    $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
