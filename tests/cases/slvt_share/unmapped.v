// A netlist that still holds behavioural logic, which the check cannot count
module top (clk, d, q);
  input clk;
  input d;
  output q;
  reg q;
  BUFx2_ASAP7_75t_SL _1_ ( .A(d), .Y() );
  always @(posedge clk)
    q <= d;
endmodule
