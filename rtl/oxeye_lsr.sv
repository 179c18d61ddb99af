// Oxeye-LSR top level
module oxeye_lsr
  import lsr_pkg::*;
(
  // core clocks and reset
  input  logic                 clk_full,
  input  logic                 clk_half,
  input  logic                 clk_sel_half,
  input  logic                 rst_core_n,

  // link receive clocks and resets
  input  logic                 rx_clk0,
  input  logic                 rx_clk1,
  input  logic                 rx_clk2,
  input  logic                 rx_clk3,
  input  logic                 rst_rx0_n,
  input  logic                 rst_rx1_n,
  input  logic                 rst_rx2_n,
  input  logic                 rst_rx3_n,

  // PCS receive
  input  logic                 pcs_rx0_valid,
  input  logic [FLIT_W-1:0]    pcs_rx0_flit,
  input  logic                 pcs_rx1_valid,
  input  logic [FLIT_W-1:0]    pcs_rx1_flit,
  input  logic                 pcs_rx2_valid,
  input  logic [FLIT_W-1:0]    pcs_rx2_flit,
  input  logic                 pcs_rx3_valid,
  input  logic [FLIT_W-1:0]    pcs_rx3_flit,

  // PCS transmit
  output logic                 pcs_tx0_valid,
  output logic [FLIT_W-1:0]    pcs_tx0_flit,
  output logic                 pcs_tx1_valid,
  output logic [FLIT_W-1:0]    pcs_tx1_flit,
  output logic                 pcs_tx2_valid,
  output logic [FLIT_W-1:0]    pcs_tx2_flit,
  output logic                 pcs_tx3_valid,
  output logic [FLIT_W-1:0]    pcs_tx3_flit,

  // fabric, received flits out
  output logic                 fab_rx0_valid,
  output logic [FLIT_W-1:0]    fab_rx0_flit,
  output logic                 fab_rx1_valid,
  output logic [FLIT_W-1:0]    fab_rx1_flit,
  output logic                 fab_rx2_valid,
  output logic [FLIT_W-1:0]    fab_rx2_flit,
  output logic                 fab_rx3_valid,
  output logic [FLIT_W-1:0]    fab_rx3_flit,

  // fabric, flits to transmit in
  input  logic                 fab_tx0_valid,
  input  logic [FLIT_W-1:0]    fab_tx0_flit,
  input  logic                 fab_tx1_valid,
  input  logic [FLIT_W-1:0]    fab_tx1_flit,
  input  logic                 fab_tx2_valid,
  input  logic [FLIT_W-1:0]    fab_tx2_flit,
  input  logic                 fab_tx3_valid,
  input  logic [FLIT_W-1:0]    fab_tx3_flit,

  // checkpoint controller
  input  logic                 ckpt_mark,
  input  logic                 ckpt_rewind_valid,
  input  logic [EPOCH_W-1:0]   ckpt_rewind_epoch,
  output logic [LINKS-1:0]     ckpt_viol_valid,
  output logic [4*LINKS-1:0]   ckpt_viol_class,
  output logic [EPOCH_W-1:0]   ckpt_viol_epoch,
  output logic                 ckpt_replay_busy,

  // pass-through between compute tiles
  input  logic [PT_W-1:0]      pt_in,
  output logic [PT_W-1:0]      pt_out,

  // AHB-Lite register port
  input  logic                 hclk,
  input  logic                 hresetn,
  input  logic                 ahb_hsel,
  input  logic [15:0]          ahb_haddr,
  input  logic [1:0]           ahb_htrans,
  input  logic                 ahb_hwrite,
  input  logic [2:0]           ahb_hsize,
  input  logic [2:0]           ahb_hburst,
  input  logic [3:0]           ahb_hprot,
  input  logic                 ahb_hmastlock,
  input  logic                 ahb_hready,
  input  logic [31:0]          ahb_hwdata,
  output logic [31:0]          ahb_hrdata,
  output logic                 ahb_hreadyout,
  output logic                 ahb_hresp,

  // test
  input  logic                 scan_clk,
  input  logic                 scan_en,
  input  logic                 test_mode,
  input  logic [15:0]          scan_in,
  output logic [15:0]          scan_out
);

  // core clock and reset
  logic clk_core;
  logic rst_core;
  logic clock_half;
  logic switching;

  lsr_clock_switch u_clock_switch (
    .clk_full    (clk_full),
    .clk_half    (clk_half),
    .scan_clk    (scan_clk),
    .test_mode   (test_mode),
    .select_half (clk_sel_half),
    .rst_core    (rst_core),
    .clk_core    (clk_core),
    .clock_half  (clock_half),
    .switching   (switching)
  );

  lsr_reset_sync u_rst_core (
    .clk        (clk_core),
    .rst_n      (rst_core_n),
    .test_mode  (test_mode),
    .rst        (rst_core),
    .last_cycle ()
  );

  // receive clocks and resets
  logic [LINKS-1:0] rx_clock;
  logic [LINKS-1:0] rst_rx;

  lsr_clock_mux u_rx_clock_mux0 (
    .clk_functional (rx_clk0),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[0])
  );

  lsr_clock_mux u_rx_clock_mux1 (
    .clk_functional (rx_clk1),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[1])
  );

  lsr_clock_mux u_rx_clock_mux2 (
    .clk_functional (rx_clk2),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[2])
  );

  lsr_clock_mux u_rx_clock_mux3 (
    .clk_functional (rx_clk3),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (rx_clock[3])
  );

  lsr_reset_sync u_rst_rx0 (
    .clk        (rx_clock[0]),
    .rst_n      (rst_rx0_n),
    .test_mode  (test_mode),
    .rst        (rst_rx[0]),
    .last_cycle ()
  );

  lsr_reset_sync u_rst_rx1 (
    .clk        (rx_clock[1]),
    .rst_n      (rst_rx1_n),
    .test_mode  (test_mode),
    .rst        (rst_rx[1]),
    .last_cycle ()
  );

  lsr_reset_sync u_rst_rx2 (
    .clk        (rx_clock[2]),
    .rst_n      (rst_rx2_n),
    .test_mode  (test_mode),
    .rst        (rst_rx[2]),
    .last_cycle ()
  );

  lsr_reset_sync u_rst_rx3 (
    .clk        (rx_clock[3]),
    .rst_n      (rst_rx3_n),
    .test_mode  (test_mode),
    .rst        (rst_rx[3]),
    .last_cycle ()
  );

  // AHB clock and reset
  logic hclk_root;
  logic rst_h;
  logic rst_h_last_cycle;

  lsr_clock_mux u_hclk_mux (
    .clk_functional (hclk),
    .clk_test       (scan_clk),
    .test_mode      (test_mode),
    .clk_out        (hclk_root)
  );

  // The AHB slave reads the cycle before the release, which needs a third stage.
  lsr_reset_sync #(
    .STAGES (3)
  ) u_rst_hclk (
    .clk        (hclk_root),
    .rst_n      (hresetn),
    .test_mode  (test_mode),
    .rst        (rst_h),
    .last_cycle (rst_h_last_cycle)
  );

  // pass-through
  lsr_passthrough u_passthrough (
    .clk    (clk_core),
    .pt_in  (pt_in),
    .pt_out (pt_out)
  );

  // rewind controller
  logic                          mark;
  logic [EPOCH_W-1:0]            epoch;
  logic                          rewind;
  logic [EPOCH_W-1:0]            rewind_epoch;
  logic [LINKS-1:0][3:0]         viol_class;
  logic [LINKS-1:0][EPOCH_W-1:0] viol_epoch;
  logic [LINKS-1:0]              replay_busy;
  logic                          epoch_write;
  logic [EPOCH_W-1:0]            epoch_wdata;
  logic                          replay_active;
  logic                          err_mark_in_replay;

  lsr_rewind_ctrl u_rewind (
    .clk                (clk_core),
    .rst                (rst_core),
    .ckpt_mark          (ckpt_mark),
    .ckpt_rewind_valid  (ckpt_rewind_valid),
    .ckpt_rewind_epoch  (ckpt_rewind_epoch),
    .ckpt_viol_valid    (ckpt_viol_valid),
    .ckpt_viol_class    (ckpt_viol_class),
    .ckpt_viol_epoch    (ckpt_viol_epoch),
    .ckpt_replay_busy   (ckpt_replay_busy),
    .mark               (mark),
    .epoch              (epoch),
    .rewind             (rewind),
    .rewind_epoch       (rewind_epoch),
    .link_viol_class    (viol_class),
    .link_viol_epoch    (viol_epoch),
    .link_replay_busy   (replay_busy),
    .epoch_write        (epoch_write),
    .epoch_wdata        (epoch_wdata),
    .replay_active      (replay_active),
    .err_mark_in_replay (err_mark_in_replay)
  );

  // links
  logic [19:0]                    cycle;
  logic [LINKS-1:0]               arm;
  logic [LINKS-1:0]               log_hold;
  logic [LINKS-1:0][TAG_W-1:0]    start_tag;
  logic [LINKS-1:0][8:0]          flits;
  logic [LINKS-1:0][FLIGHT_W-1:0] flight;
  logic [LINKS-1:0]               checking;
  logic [LINKS-1:0]               suspended;
  logic [LINKS-1:0]               aligned;
  logic [LINKS-1:0]               rx_in_reset;
  logic [LINKS-1:0]               err_align;
  logic [LINKS-1:0]               err_rewind_not_held;
  logic [LINKS-1:0]               err_skid;
  logic [LINKS-1:0]               err_mark_misplaced;
  logic [LINKS-1:0][15:0]         log_count;
  logic [LINKS-1:0]               ctx_req;
  logic                           ctx_we;
  logic [SLOT_W-1:0]              ctx_addr;
  logic [63:0]                    ctx_wdata;
  logic [LINKS-1:0]               ctx_ack;
  logic [LINKS-1:0][63:0]         ctx_rdata;
  logic [LINKS-1:0]               log_req;
  logic [LOG_ADDR_W-1:0]          log_addr;
  logic [LINKS-1:0]               log_ack;
  logic [LINKS-1:0][63:0]         log_rdata;

  lsr_link u_link0 (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .rx_clk              (rx_clock[0]),
    .rst_rx              (rst_rx[0]),
    .pcs_rx_valid        (pcs_rx0_valid),
    .pcs_rx_flit         (pcs_rx0_flit),
    .fab_rx_valid        (fab_rx0_valid),
    .fab_rx_flit         (fab_rx0_flit),
    .fab_tx_valid        (fab_tx0_valid),
    .fab_tx_flit         (fab_tx0_flit),
    .pcs_tx_valid        (pcs_tx0_valid),
    .pcs_tx_flit         (pcs_tx0_flit),
    .mark                (mark),
    .epoch               (epoch),
    .rewind              (rewind),
    .rewind_epoch        (rewind_epoch),
    .switching           (switching),
    .cycle               (cycle),
    .viol_class          (viol_class[0]),
    .viol_epoch          (viol_epoch[0]),
    .replay_busy         (replay_busy[0]),
    .arm                 (arm[0]),
    .log_hold            (log_hold[0]),
    .start_tag           (start_tag[0]),
    .flits               (flits[0]),
    .flight              (flight[0]),
    .checking            (checking[0]),
    .suspended           (suspended[0]),
    .aligned             (aligned[0]),
    .rx_in_reset         (rx_in_reset[0]),
    .err_align           (err_align[0]),
    .err_rewind_not_held (err_rewind_not_held[0]),
    .err_skid            (err_skid[0]),
    .err_mark_misplaced  (err_mark_misplaced[0]),
    .log_count           (log_count[0]),
    .ctx_req             (ctx_req[0]),
    .ctx_we              (ctx_we),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack[0]),
    .ctx_rdata           (ctx_rdata[0]),
    .log_req             (log_req[0]),
    .log_addr            (log_addr),
    .log_ack             (log_ack[0]),
    .log_rdata           (log_rdata[0])
  );

  lsr_link u_link1 (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .rx_clk              (rx_clock[1]),
    .rst_rx              (rst_rx[1]),
    .pcs_rx_valid        (pcs_rx1_valid),
    .pcs_rx_flit         (pcs_rx1_flit),
    .fab_rx_valid        (fab_rx1_valid),
    .fab_rx_flit         (fab_rx1_flit),
    .fab_tx_valid        (fab_tx1_valid),
    .fab_tx_flit         (fab_tx1_flit),
    .pcs_tx_valid        (pcs_tx1_valid),
    .pcs_tx_flit         (pcs_tx1_flit),
    .mark                (mark),
    .epoch               (epoch),
    .rewind              (rewind),
    .rewind_epoch        (rewind_epoch),
    .switching           (switching),
    .cycle               (cycle),
    .viol_class          (viol_class[1]),
    .viol_epoch          (viol_epoch[1]),
    .replay_busy         (replay_busy[1]),
    .arm                 (arm[1]),
    .log_hold            (log_hold[1]),
    .start_tag           (start_tag[1]),
    .flits               (flits[1]),
    .flight              (flight[1]),
    .checking            (checking[1]),
    .suspended           (suspended[1]),
    .aligned             (aligned[1]),
    .rx_in_reset         (rx_in_reset[1]),
    .err_align           (err_align[1]),
    .err_rewind_not_held (err_rewind_not_held[1]),
    .err_skid            (err_skid[1]),
    .err_mark_misplaced  (err_mark_misplaced[1]),
    .log_count           (log_count[1]),
    .ctx_req             (ctx_req[1]),
    .ctx_we              (ctx_we),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack[1]),
    .ctx_rdata           (ctx_rdata[1]),
    .log_req             (log_req[1]),
    .log_addr            (log_addr),
    .log_ack             (log_ack[1]),
    .log_rdata           (log_rdata[1])
  );

  lsr_link u_link2 (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .rx_clk              (rx_clock[2]),
    .rst_rx              (rst_rx[2]),
    .pcs_rx_valid        (pcs_rx2_valid),
    .pcs_rx_flit         (pcs_rx2_flit),
    .fab_rx_valid        (fab_rx2_valid),
    .fab_rx_flit         (fab_rx2_flit),
    .fab_tx_valid        (fab_tx2_valid),
    .fab_tx_flit         (fab_tx2_flit),
    .pcs_tx_valid        (pcs_tx2_valid),
    .pcs_tx_flit         (pcs_tx2_flit),
    .mark                (mark),
    .epoch               (epoch),
    .rewind              (rewind),
    .rewind_epoch        (rewind_epoch),
    .switching           (switching),
    .cycle               (cycle),
    .viol_class          (viol_class[2]),
    .viol_epoch          (viol_epoch[2]),
    .replay_busy         (replay_busy[2]),
    .arm                 (arm[2]),
    .log_hold            (log_hold[2]),
    .start_tag           (start_tag[2]),
    .flits               (flits[2]),
    .flight              (flight[2]),
    .checking            (checking[2]),
    .suspended           (suspended[2]),
    .aligned             (aligned[2]),
    .rx_in_reset         (rx_in_reset[2]),
    .err_align           (err_align[2]),
    .err_rewind_not_held (err_rewind_not_held[2]),
    .err_skid            (err_skid[2]),
    .err_mark_misplaced  (err_mark_misplaced[2]),
    .log_count           (log_count[2]),
    .ctx_req             (ctx_req[2]),
    .ctx_we              (ctx_we),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack[2]),
    .ctx_rdata           (ctx_rdata[2]),
    .log_req             (log_req[2]),
    .log_addr            (log_addr),
    .log_ack             (log_ack[2]),
    .log_rdata           (log_rdata[2])
  );

  lsr_link u_link3 (
    .clk_core            (clk_core),
    .rst_core            (rst_core),
    .rx_clk              (rx_clock[3]),
    .rst_rx              (rst_rx[3]),
    .pcs_rx_valid        (pcs_rx3_valid),
    .pcs_rx_flit         (pcs_rx3_flit),
    .fab_rx_valid        (fab_rx3_valid),
    .fab_rx_flit         (fab_rx3_flit),
    .fab_tx_valid        (fab_tx3_valid),
    .fab_tx_flit         (fab_tx3_flit),
    .pcs_tx_valid        (pcs_tx3_valid),
    .pcs_tx_flit         (pcs_tx3_flit),
    .mark                (mark),
    .epoch               (epoch),
    .rewind              (rewind),
    .rewind_epoch        (rewind_epoch),
    .switching           (switching),
    .cycle               (cycle),
    .viol_class          (viol_class[3]),
    .viol_epoch          (viol_epoch[3]),
    .replay_busy         (replay_busy[3]),
    .arm                 (arm[3]),
    .log_hold            (log_hold[3]),
    .start_tag           (start_tag[3]),
    .flits               (flits[3]),
    .flight              (flight[3]),
    .checking            (checking[3]),
    .suspended           (suspended[3]),
    .aligned             (aligned[3]),
    .rx_in_reset         (rx_in_reset[3]),
    .err_align           (err_align[3]),
    .err_rewind_not_held (err_rewind_not_held[3]),
    .err_skid            (err_skid[3]),
    .err_mark_misplaced  (err_mark_misplaced[3]),
    .log_count           (log_count[3]),
    .ctx_req             (ctx_req[3]),
    .ctx_we              (ctx_we),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack[3]),
    .ctx_rdata           (ctx_rdata[3]),
    .log_req             (log_req[3]),
    .log_addr            (log_addr),
    .log_ack             (log_ack[3]),
    .log_rdata           (log_rdata[3])
  );

  // AHB-Lite front end
  logic        launch;
  logic        launch_write;
  logic [15:0] launch_addr;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;
  logic        access;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_done;
  logic        access_error;
  logic [31:0] access_rdata;

  lsr_ahb_slave u_ahb_slave (
    .hclk             (hclk_root),
    .rst_h            (rst_h),
    .rst_h_last_cycle (rst_h_last_cycle),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hready       (ahb_hready),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .launch           (launch),
    .launch_write     (launch_write),
    .launch_addr      (launch_addr),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  lsr_ahb_bridge u_ahb_bridge (
    .hclk           (hclk_root),
    .rst_h          (rst_h),
    .launch         (launch),
    .launch_write   (launch_write),
    .launch_addr    (launch_addr),
    .launch_wdata   (ahb_hwdata),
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

  lsr_regfile u_regfile (
    .clk                 (clk_core),
    .rst                 (rst_core),
    .access              (access),
    .access_write        (access_write),
    .access_addr         (access_addr),
    .access_wdata        (access_wdata),
    .access_done         (access_done),
    .access_error        (access_error),
    .access_rdata        (access_rdata),
    .clock_half          (clock_half),
    .switching           (switching),
    .replay_busy         (ckpt_replay_busy),
    .replay_active       (replay_active),
    .epoch               (epoch),
    .err_mark_in_replay  (err_mark_in_replay),
    .epoch_write         (epoch_write),
    .epoch_wdata         (epoch_wdata),
    .cycle               (cycle),
    .arm                 (arm),
    .log_hold            (log_hold),
    .start_tag           (start_tag),
    .flits               (flits),
    .flight              (flight),
    .checking            (checking),
    .suspended           (suspended),
    .aligned             (aligned),
    .rx_in_reset         (rx_in_reset),
    .err_align           (err_align),
    .err_rewind_not_held (err_rewind_not_held),
    .err_skid            (err_skid),
    .err_mark_misplaced  (err_mark_misplaced),
    .log_count           (log_count),
    .ctx_req             (ctx_req),
    .ctx_we              (ctx_we),
    .ctx_addr            (ctx_addr),
    .ctx_wdata           (ctx_wdata),
    .ctx_ack             (ctx_ack),
    .ctx_rdata           (ctx_rdata),
    .log_req             (log_req),
    .log_addr            (log_addr),
    .log_ack             (log_ack),
    .log_rdata           (log_rdata)
  );

  // Scan chains are inserted after floorplan, so the RTL has only the ports.
  assign scan_out = '0;

endmodule
