// PCS receive input register
module lsr_rx_capture
  import lsr_pkg::*;
(
  input  logic                 rx_clk,
  input  logic                 rst_rx,
  input  logic                 pcs_rx_valid,
  input  logic [FLIT_W-1:0]    pcs_rx_flit,
  output logic                 cap_valid,
  output logic [FLIT_W-1:0]    cap_flit
);

  always_ff @(posedge rx_clk) begin
    if (rst_rx) begin
      cap_valid <= 1'b0;
    end else begin
      cap_valid <= pcs_rx_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    cap_flit <= pcs_rx_flit;
  end

endmodule
