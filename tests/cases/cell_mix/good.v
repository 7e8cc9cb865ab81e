// ============================================================================
// good.v: small netlist within the SLVT share
// ============================================================================
module mix_good (clk, a, b, c, y);
  input clk;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire n4;
  wire q;
  INVx1_ASAP7_75t_L \u_front.inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_L \u_front.nand (.A(n1), .B(b), .Y(n2));
  AOI221x1_ASAP7_75t_L \u_front.aoi (.A1(n1), .A2(n2), .B1(b), .B2(c), .C(a), .Y(n3));
  NOR2x1_ASAP7_75t_SL \u_back.nor (.A(n3), .B(c), .Y(n4));
  DFFHQNx1_ASAP7_75t_L \u_back.flop (.CLK(clk), .D(n4), .QN(q));
  BUFx2_ASAP7_75t_L out_buffer (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
