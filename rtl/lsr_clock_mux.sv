// Static clock test mux. The select may change only while both clocks are stopped. Each input passes two
// identical NAND stages (clk_functional on pin A twice, clk_test on pin B twice) so that rise and fall delays
// cancel, and the cell u_root drives the output.
module lsr_clock_mux (
  input  logic clk_functional,
  input  logic clk_test,
  input  logic test_mode,
  output logic clk_out
);

  logic functional_enable;
  logic functional_n;
  logic test_n;

  INVx1_ASAP7_75t_SL u_select_inv (
    .A (test_mode),
    .Y (functional_enable)
  );

  // first stage
  NAND2x1_ASAP7_75t_SL u_functional (
    .A (clk_functional),
    .B (functional_enable),
    .Y (functional_n)
  );

  NAND2x1_ASAP7_75t_SL u_test (
    .A (test_mode),
    .B (clk_test),
    .Y (test_n)
  );

  // output stage
  NAND2x1_ASAP7_75t_SL u_root (
    .A (functional_n),
    .B (test_n),
    .Y (clk_out)
  );

endmodule
