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

endmodule
