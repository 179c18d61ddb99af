// Gate-level clock switch run on the cone of the core root, with SDF delays
// Icarus reads SDF wire delays in the time unit of the module that calls $sdf_annotate, so this one runs in ns
// like the cell models. Figures are kept in ps and scaled at each delay and time read.
`timescale 1ns/1fs

module switch_tb;

  localparam real PS = 0.001;
  localparam real FULL_HALF_PERIOD = 470.588;
  localparam real PULSE_LIMIT = 470.0;
  localparam real DISTORTION_LIMIT = 0.5;
  localparam int SETTLE_CYCLES = 24;
  localparam int STEADY_CYCLES = 32;

  logic clk_full = 1'b0;
  logic clk_half = 1'b0;
  logic scan_clk = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic clk_sel_half = 1'b0;
  logic rst_core_n = 1'b0;
  wire  clk_core_root;

  oxeye_lsr_switch_cone dut (
    .clk_full      (clk_full),
    .clk_half      (clk_half),
    .scan_clk      (scan_clk),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .clk_sel_half  (clk_sel_half),
    .rst_core_n    (rst_core_n),
    .clk_core_root (clk_core_root)
  );

  string sdf_file;
  string corner = "unknown";

  initial begin
    if (!$value$plusargs("sdf=%s", sdf_file)) begin
      $display("SWITCH SIM FAIL no SDF given (+sdf=FILE)");
      $finish;
    end
    void'($value$plusargs("corner=%s", corner));
    $sdf_annotate(sdf_file, dut);
  end

  // Edge-aligned sources
  // clk_half toggles at every rising edge of clk_full, so its rising edges fall on every other one.
  initial begin
    forever begin
      #(FULL_HALF_PERIOD * PS);
      clk_full = !clk_full;
      if (clk_full) begin
        clk_half = !clk_half;
      end
    end
  end

  // Pulse measurement at the root
  // A window is open only while the root is known to run steadily on one source. Pulses outside the windows
  // still count towards the shortest pulse.
  typedef enum {NONE, FULL, HALF} window_t;
  window_t window = NONE;
  bit armed = 1'b0;
  real last_edge = 0.0;
  bit have_edge = 1'b0;
  int pulses = 0;
  real shortest_high = 1.0e9;
  real shortest_low = 1.0e9;
  real longest = 0.0;
  real full_high_sum = 0.0;
  real full_low_sum = 0.0;
  int full_highs = 0;
  int full_lows = 0;
  real full_high_min = 1.0e9;
  real full_high_max = 0.0;
  real full_low_min = 1.0e9;
  real full_low_max = 0.0;
  int half_pulses = 0;
  int failures = 0;
  string first_failure = "";

  task automatic note_failure(string message);
    failures++;
    if (first_failure == "") begin
      first_failure = message;
    end
  endtask

  always @(clk_core_root) begin
    if (armed) begin
      if ($isunknown(clk_core_root)) begin
        note_failure($sformatf("root unknown at %.3f ps", $realtime / PS));
      end else if (have_edge) begin
        real width;
        bit high;
        width = $realtime / PS - last_edge;
        high = (clk_core_root == 1'b0);
        pulses++;
        if (high && width < shortest_high) shortest_high = width;
        if (!high && width < shortest_low) shortest_low = width;
        if (width > longest) longest = width;
        if (width < PULSE_LIMIT) begin
          string level;
          if (high) level = "high";
          else level = "low";
          note_failure($sformatf("%s pulse of %.3f ps ends at %.3f ps", level, width, $realtime / PS));
        end
        if (window == FULL) begin
          if (high) begin
            full_high_sum += width;
            full_highs++;
            if (width < full_high_min) full_high_min = width;
            if (width > full_high_max) full_high_max = width;
          end else begin
            full_low_sum += width;
            full_lows++;
            if (width < full_low_min) full_low_min = width;
            if (width > full_low_max) full_low_max = width;
          end
        end
        if (window == HALF) begin
          if (width < 2.0 * FULL_HALF_PERIOD - 50.0 || width > 2.0 * FULL_HALF_PERIOD + 50.0) begin
            note_failure($sformatf("HALF pulse of %.3f ps ends at %.3f ps", width, $realtime / PS));
          end
          half_pulses++;
        end
      end
      if (!$isunknown(clk_core_root)) begin
        last_edge = $realtime / PS;
        have_edge = 1'b1;
      end
    end
  end

  task automatic full_cycles(int count);
    repeat (count) @(posedge clk_full);
  endtask

  // The select changes at offset ps after a rising edge that both sources share.
  task automatic change_select(bit half, real offset);
    @(posedge clk_half);
    #(offset * PS);
    clk_sel_half = half;
  endtask

  // One switch to HALF and back, each followed by a steady window
  task automatic round_trip(real offset);
    int half_before;
    half_before = half_pulses;
    change_select(1'b1, offset);
    full_cycles(SETTLE_CYCLES);
    @(posedge clk_core_root);
    window = HALF;
    full_cycles(STEADY_CYCLES);
    window = NONE;
    if (half_pulses - half_before < STEADY_CYCLES / 2) begin
      note_failure($sformatf("the root did not run on clk_half after a select change at %.3f ps", offset));
    end

    change_select(1'b0, offset);
    full_cycles(SETTLE_CYCLES);
    @(posedge clk_core_root);
    window = FULL;
    full_cycles(STEADY_CYCLES);
    window = NONE;
  endtask

  // A root that stops would leave the sequence waiting for its edges.
  initial begin
    #(4000.0 * FULL_HALF_PERIOD * PS);
    $display("SWITCH SIM FAIL corner %s: the run did not finish, %0d root pulses seen", corner, pulses);
    $finish;
  end

  // Sequence: reset, FULL, then a switch to HALF and back with the select changing between the edges, at a
  // shared rising edge, at the falling edge of clk_full and at the falling edge of clk_half
  initial begin
    real distortion;
    int expected;
    string summary;
    full_cycles(8);
    #(200.0 * PS);
    rst_core_n = 1'b1;
    full_cycles(8);
    armed = 1'b1;

    full_cycles(2);
    window = FULL;
    full_cycles(STEADY_CYCLES);
    window = NONE;

    round_trip(123.456);
    round_trip(0.0);
    round_trip(FULL_HALF_PERIOD);
    round_trip(2.0 * FULL_HALF_PERIOD);
    armed = 1'b0;

    expected = 5 * STEADY_CYCLES;
    if (full_highs < expected || full_lows < expected) begin
      note_failure($sformatf("too few steady FULL pulses (%0d high, %0d low)", full_highs, full_lows));
    end
    // Distortion is how far a steady FULL pulse moves from half the period, which is half the difference
    // between the high and the low pulse. It is the same figure as the static |fall - rise| delay difference.
    distortion = 0.0;
    if (full_highs > 0 && full_lows > 0) begin
      distortion = (full_high_sum / full_highs - full_low_sum / full_lows) / 2.0;
      if (distortion > DISTORTION_LIMIT || distortion < -DISTORTION_LIMIT) begin
        note_failure($sformatf("distortion %.3f ps in steady FULL", distortion));
      end
    end

    $display("Root pulses, corner %s: %0d pulses, %0d of them in steady HALF, longest %.3f ps", corner, pulses,
             half_pulses, longest);
    $display("  steady FULL high %.3f to %.3f ps, low %.3f to %.3f ps", full_high_min, full_high_max,
             full_low_min, full_low_max);
    summary = $sformatf("corner %s: shortest high %.3f ps, shortest low %.3f ps, %0d pulses, distortion %.3f ps",
                        corner, shortest_high, shortest_low, pulses, distortion);
    if (failures) begin
      $display("SWITCH SIM FAIL %s, %0d failures, first: %s", summary, failures, first_failure);
    end else begin
      $display("SWITCH SIM PASS %s", summary);
    end
    $finish;
  end

endmodule
