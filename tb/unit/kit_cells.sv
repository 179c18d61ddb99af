// Behavioural models of the four kit cells that the RTL instantiates, for Verilator benches
// Every cell is zero-delay unless a delay in time units is defined for it at compile time (for example
// +define+NOR2_DELAY=150). The delay is a transport delay, so a pulse shorter than it still reaches the output
// and a glitch is never hidden.

`ifndef ICG_DELAY
`define ICG_DELAY 0
`endif
`ifndef NOR2_DELAY
`define NOR2_DELAY 0
`endif
`ifndef NAND2_DELAY
`define NAND2_DELAY 0
`endif
`ifndef INV_DELAY
`define INV_DELAY 0
`endif

// Each change of the input starts its own process, which keeps the value it saw and drives it after the delay.
module kit_cell_output #(
  parameter real DELAY = 0
) (
  input  wire  value,
  output logic out
);

  if (DELAY > 0) begin : transport
    initial out = 1'b0;

    always @(posedge value or negedge value) begin
      fork
        begin
          automatic logic sampled = value;
          #(DELAY) out = sampled;
        end
      join_none
    end
  end else begin : direct
    assign out = value;
  end

endmodule

// clock gate, latch open while CLK is low
module ICGx1_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);

  logic enabled;

  always_latch begin
    if (!CLK) begin
      enabled = ENA | SE;
    end
  end

  kit_cell_output #(.DELAY(`ICG_DELAY)) u_output (.value(CLK & enabled), .out(GCLK));

endmodule

module NOR2x1_ASAP7_75t_SL (
  output wire Y,
  input  wire A,
  input  wire B
);

  kit_cell_output #(.DELAY(`NOR2_DELAY)) u_output (.value(~(A | B)), .out(Y));

endmodule

module NAND2x1_ASAP7_75t_SL (
  output wire Y,
  input  wire A,
  input  wire B
);

  kit_cell_output #(.DELAY(`NAND2_DELAY)) u_output (.value(~(A & B)), .out(Y));

endmodule

module INVx1_ASAP7_75t_SL (
  output wire Y,
  input  wire A
);

  kit_cell_output #(.DELAY(`INV_DELAY)) u_output (.value(~A), .out(Y));

endmodule
