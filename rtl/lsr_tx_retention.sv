// Transmit path of one link with retention and replay.
module lsr_tx_retention
  import lsr_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,

  // fabric in, PCS out
  input  logic                 fab_tx_valid,
  input  logic [FLIT_W-1:0]    fab_tx_flit,
  output logic                 pcs_tx_valid,
  output logic [FLIT_W-1:0]    pcs_tx_flit,

  // broadcast from the rewind controller
  input  logic                 mark,
  input  logic [EPOCH_W-1:0]   epoch,
  input  logic                 rewind,
  input  logic [EPOCH_W-1:0]   rewind_epoch,
  input  logic [FLIGHT_W-1:0]  flight,

  // replay state and errors
  output logic                 replay_busy,
  output logic                 err_rewind_not_held,
  output logic                 err_skid
);

endmodule
