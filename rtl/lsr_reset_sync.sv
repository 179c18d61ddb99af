// Reset synchronizer: asynchronous assert, release after two clock edges, port bypass in test mode
module lsr_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic last_cycle
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // in test mode the tester drives every reset from its port
  assign rst = test_mode ? !rst_n : second_stage;

  // the cycle whose closing edge releases the reset
  assign last_cycle = !test_mode && !first_stage && second_stage;

endmodule
