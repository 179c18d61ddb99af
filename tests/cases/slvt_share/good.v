// Four lanes of one SLVT and three other cells, and the top's own nine cells: 8 SLVT of 25
module \lane$top.u_lane (clk, d, q);
  input clk;
  input d;
  output q;
  wire clk;
  wire d;
  wire q;
  wire n1;
  wire n2;
  (* src = "lane.sv:4.3" *)
  DFFHQNx1_ASAP7_75t_L \q$_DFF_P_  (
    .CLK(clk),
    .D(n2),
    .QN(n1)
  );
  INVx1_ASAP7_75t_SL _1_ (
    .A(d),
    .Y(n2)
  );
  BUFx2_ASAP7_75t_R _2_ (
    .A(n1),
    .Y(q)
  );
  TIELOx1_ASAP7_75t_L _3_ (
    .L()
  );
endmodule

module top (clk, d, q, addr);
  input clk;
  input [3:0] d;
  output [3:0] q;
  input [6:0] addr;
  wire [3:0] lane_q;
  wire [63:0] rdata;
  assign q[3] = lane_q[3];
  \lane$top.u_lane  u_lane0 ( .clk(clk), .d(d[0]), .q(lane_q[0]) );
  \lane$top.u_lane  u_lane1 ( .clk(clk), .d(d[1]), .q(lane_q[1]) );
  \lane$top.u_lane  u_lane2 ( .clk(clk), .d(d[2]), .q(lane_q[2]) );
  \lane$top.u_lane  u_lane3 ( .clk(clk), .d(d[3]), .q(lane_q[3]) );
  BUFx4_ASAP7_75t_SL _10_ ( .A(lane_q[0]), .Y(q[0]) );
  BUFx4_ASAP7_75t_SL _11_ ( .A(lane_q[1]), .Y(q[1]) );
  BUFx4_ASAP7_75t_SL _12_ ( .A(lane_q[2]), .Y(q[2]) );
  INVx2_ASAP7_75t_SL _13_ ( .A(addr[0]), .Y() );
  NAND2xp5_ASAP7_75t_R _14_ ( .A(addr[1]), .B(addr[2]), .Y() );
  NOR2xp33_ASAP7_75t_R _15_ ( .A(addr[3]), .B(addr[4]), .Y() );
  AND2x2_ASAP7_75t_L _16_ ( .A(addr[5]), .B(addr[6]), .Y() );
  BUFx2_ASAP7_75t_R _17_ ( .A(clk), .Y() );
  DFFHQNx1_ASAP7_75t_R \r$_DFF_P_  ( .CLK(clk), .D(d[0]), .QN() );
  fakeram7_128x64 u_macro ( .clk(clk), .addr_in(addr), .rd_out(rdata) );
  TAPCELL_ASAP7_75t_R PHY_0 ();
  TAPCELL_ASAP7_75t_R PHY_1 ();
  FILLERxp5_ASAP7_75t_R FILLER_0 ();
  FILLERxp5_ASAP7_75t_R FILLER_1 ();
  DECAPx1_ASAP7_75t_R FILLER_2 ();
endmodule
