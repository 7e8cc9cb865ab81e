// ============================================================================
// bad_slvt.v: small netlist over the SLVT share
// ============================================================================
module mix_bad (clk, se, a, b, c, y);
  input clk;
  input se;
  input a;
  input b;
  input c;
  output y;
  wire n1;
  wire n2;
  wire n3;
  wire gclk;
  wire q;
  INVx1_ASAP7_75t_SL \u_front.inv (.A(a), .Y(n1));
  NAND2x1_ASAP7_75t_SL \u_front.nand (.A(n1), .B(b), .Y(n2));
  OAI222xp33_ASAP7_75t_L \u_front.oai (.A1(n1), .A2(n2), .B1(b), .B2(c), .C1(a), .C2(c), .Y(n3));
  ICGx1_ASAP7_75t_SL \u_back.gate (.CLK(clk), .ENA(b), .SE(se), .GCLK(gclk));
  SDFHx1_ASAP7_75t_SL \u_back.flop (.CLK(gclk), .D(n3), .SI(a), .SE(se), .QN(q));
  BUFx2_ASAP7_75t_L out_buffer (.A(q), .Y(y));
endmodule
