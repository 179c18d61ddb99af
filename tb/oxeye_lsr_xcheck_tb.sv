`timescale 1ns / 1ps
// Four-state check: after reset no control output of oxeye_lsr is unknown
module oxeye_lsr_xcheck_tb;

  localparam real FULL_NS = 0.941;
  localparam int CHECK_CYCLES = 400;

  logic clk_full;
  logic clk_half;
  logic clk_sel_half;
  logic rst_core_n;
  logic rx_clk0;
  logic rx_clk1;
  logic rx_clk2;
  logic rx_clk3;
  logic rst_rx_n;
  logic hclk;
  logic hresetn;
  logic ahb_hsel;
  logic [15:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [31:0] ahb_hwdata;
  logic [31:0] ahb_hrdata;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic ckpt_mark;

  wire pcs_tx0_valid;
  wire pcs_tx1_valid;
  wire pcs_tx2_valid;
  wire pcs_tx3_valid;
  wire fab_rx0_valid;
  wire fab_rx1_valid;
  wire fab_rx2_valid;
  wire fab_rx3_valid;
  wire [3:0] ckpt_viol_valid;
  wire [15:0] ckpt_viol_class;
  wire [7:0] ckpt_viol_epoch;
  wire ckpt_replay_busy;
  wire [15:0] scan_out;
  wire [143:0] unused_flits [0:7];
  wire [512:0] pt_out;

  // a reset left floating shows that the check catches an unknown control output
`ifdef XCHECK_UNDRIVEN_RESET
  wire core_reset_port = 1'bz;
`else
  wire core_reset_port = rst_core_n;
`endif

  oxeye_lsr dut (
    .clk_full(clk_full),
    .clk_half(clk_half),
    .clk_sel_half(clk_sel_half),
    .rst_core_n(core_reset_port),
    .rx_clk0(rx_clk0),
    .rx_clk1(rx_clk1),
    .rx_clk2(rx_clk2),
    .rx_clk3(rx_clk3),
    .rst_rx0_n(rst_rx_n),
    .rst_rx1_n(rst_rx_n),
    .rst_rx2_n(rst_rx_n),
    .rst_rx3_n(rst_rx_n),
    .pcs_rx0_valid(1'b0),
    .pcs_rx0_flit(144'h0),
    .pcs_rx1_valid(1'b0),
    .pcs_rx1_flit(144'h0),
    .pcs_rx2_valid(1'b0),
    .pcs_rx2_flit(144'h0),
    .pcs_rx3_valid(1'b0),
    .pcs_rx3_flit(144'h0),
    .pcs_tx0_valid(pcs_tx0_valid),
    .pcs_tx0_flit(unused_flits[0]),
    .pcs_tx1_valid(pcs_tx1_valid),
    .pcs_tx1_flit(unused_flits[1]),
    .pcs_tx2_valid(pcs_tx2_valid),
    .pcs_tx2_flit(unused_flits[2]),
    .pcs_tx3_valid(pcs_tx3_valid),
    .pcs_tx3_flit(unused_flits[3]),
    .fab_rx0_valid(fab_rx0_valid),
    .fab_rx0_flit(unused_flits[4]),
    .fab_rx1_valid(fab_rx1_valid),
    .fab_rx1_flit(unused_flits[5]),
    .fab_rx2_valid(fab_rx2_valid),
    .fab_rx2_flit(unused_flits[6]),
    .fab_rx3_valid(fab_rx3_valid),
    .fab_rx3_flit(unused_flits[7]),
    .fab_tx0_valid(1'b0),
    .fab_tx0_flit(144'h0),
    .fab_tx1_valid(1'b0),
    .fab_tx1_flit(144'h0),
    .fab_tx2_valid(1'b0),
    .fab_tx2_flit(144'h0),
    .fab_tx3_valid(1'b0),
    .fab_tx3_flit(144'h0),
    .ckpt_mark(ckpt_mark),
    .ckpt_rewind_valid(1'b0),
    .ckpt_rewind_epoch(8'h0),
    .ckpt_viol_valid(ckpt_viol_valid),
    .ckpt_viol_class(ckpt_viol_class),
    .ckpt_viol_epoch(ckpt_viol_epoch),
    .ckpt_replay_busy(ckpt_replay_busy),
    .pt_in(513'h0),
    .pt_out(pt_out),
    .hclk(hclk),
    .hresetn(hresetn),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(3'b010),
    .ahb_hburst(3'b000),
    .ahb_hprot(4'h0),
    .ahb_hmastlock(1'b0),
    .ahb_hready(ahb_hreadyout),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .scan_clk(1'b0),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(16'h0),
    .scan_out(scan_out)
  );

  // The clock switch's select hold counter has no reset, since the switch runs through the core reset. Any start
  // value reaches the hold value within eight clk_full cycles, but a saturating counter never leaves X in a
  // four-state run, so this run starts it at the hold value. Every other register starts unknown.
  initial begin
    force dut.u_clock_switch.select_age = 3'd7;
    #0.001;
    release dut.u_clock_switch.select_age;
  end

  // clocks: clk_half edge-aligned with clk_full, rx clocks at their own phases, hclk asynchronous
  initial begin
    clk_full = 0;
    clk_half = 0;
    forever begin
      #(FULL_NS / 2.0);
      clk_full = ~clk_full;
      if (clk_full) clk_half = ~clk_half;
    end
  end

  initial begin
    rx_clk0 = 0;
    #0.2;
    forever #(FULL_NS / 2.0) rx_clk0 = ~rx_clk0;
  end

  initial begin
    rx_clk1 = 0;
    #0.4;
    forever #(FULL_NS / 2.0) rx_clk1 = ~rx_clk1;
  end

  initial begin
    rx_clk2 = 0;
    #0.6;
    forever #(FULL_NS / 2.0) rx_clk2 = ~rx_clk2;
  end

  initial begin
    rx_clk3 = 0;
    #0.8;
    forever #(FULL_NS / 2.0) rx_clk3 = ~rx_clk3;
  end

  initial begin
    hclk = 0;
    #0.33;
    forever #1.25 hclk = ~hclk;
  end

  integer failures;
  integer checked;
  reg checking;

  // control outputs once a cycle, sampled clear of every clock edge so that no race is judged
  always @(negedge clk_full) begin
    #0.1;
    if (checking) begin
      checked = checked + 1;
      if (unknown({pcs_tx0_valid, pcs_tx1_valid, pcs_tx2_valid, pcs_tx3_valid})) report("pcs_txN_valid");
      if (unknown({fab_rx0_valid, fab_rx1_valid, fab_rx2_valid, fab_rx3_valid})) report("fab_rxN_valid");
      if (unknown(ckpt_viol_valid)) report("ckpt_viol_valid");
      if (unknown(ckpt_viol_class)) report("ckpt_viol_class");
      if (unknown(ckpt_viol_epoch)) report("ckpt_viol_epoch");
      if (unknown(ckpt_replay_busy)) report("ckpt_replay_busy");
      if (unknown(scan_out)) report("scan_out");
    end
  end

  always @(negedge hclk) begin
    #0.1;
    if (checking) begin
      if (unknown(ahb_hreadyout)) report("ahb_hreadyout");
      if (unknown(ahb_hresp)) report("ahb_hresp");
    end
  end

  // any X or Z bit; wide enough for every output checked
  function unknown(input [31:0] value);
    unknown = (^value === 1'bx);
  endfunction

  task report(input [127:0] name);
    begin
      failures = failures + 1;
      if (failures <= 20) $display("XCHECK unknown %0s at %0.3f ns", name, $realtime);
    end
  endtask

  // one register read, so that the AHB outputs are also seen during a transfer
  task read_id;
    begin
      @(negedge hclk);
      ahb_hsel = 1;
      ahb_haddr = 16'h0000;
      ahb_htrans = 2'b10;
      ahb_hwrite = 0;
      @(negedge hclk);
      ahb_htrans = 2'b00;
      ahb_hsel = 0;
      repeat (60) begin
        @(negedge hclk);
      end
      if (ahb_hrdata !== 32'h4F4C_5303) $display("XCHECK note: ID reads %h", ahb_hrdata);
    end
  endtask

  initial begin
    failures = 0;
    checked = 0;
    checking = 0;
    clk_sel_half = 0;
    ckpt_mark = 0;
    ahb_hsel = 0;
    ahb_haddr = 16'h0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 0;
    ahb_hwdata = 32'h0;
    rst_core_n = 0;
    rst_rx_n = 0;
    hresetn = 0;

    // every reset at its minimum length
    #40;
    rst_core_n = 1;
    rst_rx_n = 1;
    hresetn = 1;

    // two synchronizer edges, then a margin of a few slow cycles
    #20;
    checking = 1;
    read_id;
    repeat (CHECK_CYCLES) @(posedge clk_full);
    @(negedge clk_full);
    ckpt_mark = 1;
    @(negedge clk_full);
    ckpt_mark = 0;
    repeat (CHECK_CYCLES) @(posedge clk_full);

    if (checked < CHECK_CYCLES) begin
      $display("XCHECK FAIL: only %0d cycles checked", checked);
    end else if (failures != 0) begin
      $display("XCHECK FAIL: %0d unknown control outputs after reset", failures);
    end else begin
      $display("XCHECK PASS: %0d core cycles with every control output known", checked);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("XCHECK FAIL: time-out");
    $finish;
  end

endmodule
