// West-to-east pass-through, two register stages
module lsr_passthrough
  import lsr_pkg::*;
(
  input  logic            clk,
  input  logic [PT_W-1:0] pt_in,
  output logic [PT_W-1:0] pt_out
);

  logic [PT_W-1:0] west_stage;
  logic [PT_W-1:0] east_stage;

  always_ff @(posedge clk) begin
    west_stage <= pt_in;
    east_stage <= west_stage;
  end

  assign pt_out = east_stage;

endmodule
