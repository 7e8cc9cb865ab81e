// ============================================================================
// bad_cells.v: small netlist with three banned instances
// ============================================================================
module banned_bad (clk, scan_en, scan_in, a, b, c, d, e, y);
  input clk;
  input scan_en;
  input scan_in;
  input a;
  input b;
  input c;
  input d;
  input e;
  output y;
  wire n1;
  wire n2;
  wire gated;
  wire q;
  AOI221x1_ASAP7_75t_SL \u_front.aoi (.A1(a), .A2(b), .B1(c), .B2(d), .C(e), .Y(n1));
  OAI21xp5_ASAP7_75t_SL \u_front.oai (.A1(n1), .A2(e), .B(a), .Y(n2));
  ICGx1_ASAP7_75t_SL \u_back.gate (.CLK(clk), .ENA(n2), .SE(scan_en), .GCLK(gated));
  SDFHx1_ASAP7_75t_SL \u_back.flop[0]  (.CLK(gated),
    .D(n2),
    .SE(scan_en),
    .SI(scan_in),
    .QN(q));
  BUFx2_ASAP7_75t_L out_buffer (.A(q), .Y(y));
  TAPCELL_ASAP7_75t_L tap_0 ();
endmodule
