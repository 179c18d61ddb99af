// One scheduled link: receive capture, elastic buffer, schedule checker and event log on the receive side,
// transmit retention and replay on the transmit side.
module lsr_link
  import lsr_pkg::*;
(
  // core clock and synchronous core reset
  input  logic                 clk_core,
  input  logic                 rst_core,

  // receive clock and its synchronous reset
  input  logic                 rx_clk,
  input  logic                 rst_rx,

  // PCS receive, rx_clk
  input  logic                 pcs_rx_valid,
  input  logic [FLIT_W-1:0]    pcs_rx_flit,

  // fabric receive out
  output logic                 fab_rx_valid,
  output logic [FLIT_W-1:0]    fab_rx_flit,

  // fabric transmit in, PCS transmit out
  input  logic                 fab_tx_valid,
  input  logic [FLIT_W-1:0]    fab_tx_flit,
  output logic                 pcs_tx_valid,
  output logic [FLIT_W-1:0]    pcs_tx_flit,

  // broadcast from the rewind controller
  input  logic                 mark,
  input  logic [EPOCH_W-1:0]   epoch,
  input  logic                 rewind,
  input  logic [EPOCH_W-1:0]   rewind_epoch,
  input  logic                 switching,
  input  logic [19:0]          cycle,

  // events and replay to the rewind controller
  output logic [3:0]           viol_class,
  output logic [EPOCH_W-1:0]   viol_epoch,
  output logic                 replay_busy,

  // configuration
  input  logic                 arm,
  input  logic [TAG_W-1:0]     start_tag,
  input  logic [8:0]           flits,
  input  logic [FLIGHT_W-1:0]  flight,

  // status and error pulses
  output logic                 checking,
  output logic                 suspended,
  output logic                 aligned,
  output logic                 rx_in_reset,
  output logic                 err_align,
  output logic                 err_rewind_not_held,
  output logic                 err_skid,
  output logic                 err_mark_misplaced,
  output logic [15:0]          log_count,

  // context access while disarmed
  input  logic                 ctx_req,
  input  logic                 ctx_we,
  input  logic [SLOT_W-1:0]    ctx_addr,
  input  logic [63:0]          ctx_wdata,
  output logic                 ctx_ack,
  output logic [63:0]          ctx_rdata,

  // log read
  input  logic                 log_req,
  input  logic [LOG_ADDR_W-1:0] log_addr,
  output logic                 log_ack,
  output logic [63:0]          log_rdata
);

endmodule
