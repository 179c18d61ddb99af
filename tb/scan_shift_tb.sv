`timescale 1ns / 1ps
// Scan shift of the gate-level netlist: each scan_out must return its scan_in after the chain's reported length
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam real PERIOD = 10.0;
  localparam int MAX_CYCLES = 32768;
  localparam int SEARCH = 32;

  logic scan_clk;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  wire [15:0] scan_out;
  logic reset_n;

  wire [143:0] unused_flits [0:7];
  wire [3:0] unused_valid [0:1];
  wire [15:0] unused_class;
  wire [7:0] unused_epoch;
  wire unused_busy;
  wire [512:0] unused_pass;
  wire [31:0] unused_rdata;
  wire unused_ready;
  wire unused_response;

  // Test mode puts scan_clk on every root and lets the reset ports act directly. The resets are held
  // released and the functional clocks low, so that only scan_clk moves.
  oxeye_lsr dut (
    .clk_full(1'b0),
    .clk_half(1'b0),
    .clk_sel_half(1'b0),
    .rst_core_n(reset_n),
    .rx_clk0(1'b0),
    .rx_clk1(1'b0),
    .rx_clk2(1'b0),
    .rx_clk3(1'b0),
    .rst_rx0_n(reset_n),
    .rst_rx1_n(reset_n),
    .rst_rx2_n(reset_n),
    .rst_rx3_n(reset_n),
    .pcs_rx0_valid(1'b0),
    .pcs_rx0_flit(144'h0),
    .pcs_rx1_valid(1'b0),
    .pcs_rx1_flit(144'h0),
    .pcs_rx2_valid(1'b0),
    .pcs_rx2_flit(144'h0),
    .pcs_rx3_valid(1'b0),
    .pcs_rx3_flit(144'h0),
    .pcs_tx0_valid(unused_valid[0][0]),
    .pcs_tx0_flit(unused_flits[0]),
    .pcs_tx1_valid(unused_valid[0][1]),
    .pcs_tx1_flit(unused_flits[1]),
    .pcs_tx2_valid(unused_valid[0][2]),
    .pcs_tx2_flit(unused_flits[2]),
    .pcs_tx3_valid(unused_valid[0][3]),
    .pcs_tx3_flit(unused_flits[3]),
    .fab_rx0_valid(unused_valid[1][0]),
    .fab_rx0_flit(unused_flits[4]),
    .fab_rx1_valid(unused_valid[1][1]),
    .fab_rx1_flit(unused_flits[5]),
    .fab_rx2_valid(unused_valid[1][2]),
    .fab_rx2_flit(unused_flits[6]),
    .fab_rx3_valid(unused_valid[1][3]),
    .fab_rx3_flit(unused_flits[7]),
    .fab_tx0_valid(1'b0),
    .fab_tx0_flit(144'h0),
    .fab_tx1_valid(1'b0),
    .fab_tx1_flit(144'h0),
    .fab_tx2_valid(1'b0),
    .fab_tx2_flit(144'h0),
    .fab_tx3_valid(1'b0),
    .fab_tx3_flit(144'h0),
    .ckpt_mark(1'b0),
    .ckpt_rewind_valid(1'b0),
    .ckpt_rewind_epoch(8'h0),
    .ckpt_viol_valid(),
    .ckpt_viol_class(unused_class),
    .ckpt_viol_epoch(unused_epoch),
    .ckpt_replay_busy(unused_busy),
    .pt_in(513'h0),
    .pt_out(unused_pass),
    .hclk(1'b0),
    .hresetn(reset_n),
    .ahb_hsel(1'b0),
    .ahb_haddr(16'h0),
    .ahb_htrans(2'b00),
    .ahb_hwrite(1'b0),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'h0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(1'b1),
    .ahb_hwdata(32'h0),
    .ahb_hrdata(unused_rdata),
    .ahb_hreadyout(unused_ready),
    .ahb_hresp(unused_response),
    .scan_clk(scan_clk),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // chain lengths and polarity from the chain report
  int length [CHAINS];
  bit inverted [CHAINS];
  int cycles;
  int flops;
  int seed;

  logic [CHAINS-1:0] sent [MAX_CYCLES];
  logic [CHAINS-1:0] seen [MAX_CYCLES];

  task automatic read_chains;
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int count;

    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL no +chains=FILE");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL cannot open %s", path);
      $finish;
    end
    for (int index = 0; index < CHAINS; index++) begin
      length[index] = 0;
    end
    count = 0;
    while ($fscanf(file, "%d %d %d", chain, chain_length, chain_inverted) == 3) begin
      if (chain < 0 || chain >= CHAINS || chain_length <= 0) begin
        $display("SCAN SHIFT FAIL bad entry in %s: chain %0d length %0d", path, chain, chain_length);
        $finish;
      end
      length[chain] = chain_length;
      inverted[chain] = chain_inverted != 0;
      count++;
    end
    $fclose(file);
    if (count != CHAINS) begin
      $display("SCAN SHIFT FAIL %s lists %0d chains, not %0d", path, count, CHAINS);
      $finish;
    end
  endtask

  // scan_out against scan_in delayed by shift stages, over the cycles where both are known
  function automatic int mismatches(int chain, int shift, bit invert);
    int count;
    count = 0;
    for (int cycle = shift; cycle < cycles; cycle++) begin
      if (seen[cycle][chain] !== (sent[cycle - shift][chain] ^ invert)) begin
        count++;
      end
    end
    return count;
  endfunction

  // shift
  initial begin
    int longest;
    int failed;
    int wrong;
    int shift;
    bit matched;
    string failed_list;
    string found;

    read_chains();
    longest = 0;
    flops = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops += length[chain];
      if (length[chain] > longest) longest = length[chain];
    end
    if (!$value$plusargs("cycles=%d", cycles)) cycles = 2 * longest + 64;
    if (cycles < 2 * longest || cycles > MAX_CYCLES) begin
      $display("SCAN SHIFT FAIL %0d shift cycles for a longest chain of %0d", cycles, longest);
      $finish;
    end
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = $random(seed);
    end

    scan_clk = 1'b0;
    scan_en = 1'b1;
    test_mode = 1'b1;
    reset_n = 1'b1;
    scan_in = '0;
    #(PERIOD);

    // The tester drives scan_in a quarter period after the rising edge and strobes scan_out just
    // before the next one, so the first flop takes a value one edge after it is driven.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_clk = 1'b1;
      #(PERIOD / 4);
      scan_in = sent[cycle];
      #(PERIOD / 4);
      scan_clk = 1'b0;
      #(PERIOD * 2 / 5);
      seen[cycle] = scan_out;
      #(PERIOD / 10);
    end

    // one line a chain
    failed = 0;
    failed_list = "";
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = mismatches(chain, length[chain], inverted[chain]);
      if (wrong == 0) begin
        $display("chain %2d  %5d flops  %s  %5d bits  PASS", chain, length[chain],
                 inverted[chain] ? "inverted" : "true    ", cycles - length[chain]);
      end else begin
        // The nearest shift that would match is a hint for the diagnosis, never a pass.
        matched = 1'b0;
        found = "no shift within 32 of the report matches";
        for (int offset = 0; offset <= SEARCH && !matched; offset++) begin
          for (int sign = -1; sign <= 1 && !matched; sign += 2) begin
            shift = length[chain] + sign * offset;
            for (int invert = 0; invert <= 1 && !matched; invert++) begin
              if (shift > 0 && shift < cycles - longest && mismatches(chain, shift, invert) == 0) begin
                matched = 1'b1;
                if (invert) begin
                  $sformat(found, "scan_out matches after %0d shifts, inverted", shift);
                end else begin
                  $sformat(found, "scan_out matches after %0d shifts, true", shift);
                end
              end
            end
          end
        end
        $display("chain %2d  %5d flops  %s  %5d bits  FAIL  %0d wrong, %s", chain, length[chain],
                 inverted[chain] ? "inverted" : "true    ", cycles - length[chain], wrong, found);
        failed++;
        $sformat(failed_list, "%s %0d", failed_list, chain);
      end
    end

    if (failed == 0) begin
      $display("SCAN SHIFT PASS %0d chains, %0d flops, %0d shift cycles of %0.1f ns", CHAINS, flops, cycles, PERIOD);
    end else begin
      $display("SCAN SHIFT FAIL %0d of %0d chains:%s", failed, CHAINS, failed_list);
    end
    $finish;
  end

endmodule
