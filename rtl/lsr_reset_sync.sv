// Reset synchronizer: asynchronous assert, release after STAGES clock edges, port bypass in test mode.
// With three stages it also gives the cycle before the release, taken from the last two stages, since the first
// may be metastable. With two stages that output is held low.
module lsr_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst,
  output logic last_cycle
);

  logic first_stage;
  logic second_stage;
  logic synced;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_stage <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage <= 1'b0;
      second_stage <= first_stage;
    end
  end

  if (STAGES == 3) begin : g_lookahead
    logic third_stage;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        third_stage <= 1'b1;
      end else begin
        third_stage <= second_stage;
      end
    end

    assign synced = third_stage;
    assign last_cycle = !test_mode && !second_stage && third_stage;
  end else begin : g_plain
    assign synced = second_stage;
    assign last_cycle = 1'b0;
  end

  // in test mode the tester drives every reset from its port
  assign rst = test_mode ? !rst_n : synced;

endmodule
