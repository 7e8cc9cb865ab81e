// ============================================================================
// sge_clock_gate--open.sv: bad lint case, stands in for rtl/sge_clock_gate.sv
// ============================================================================
// The clock gate's test enable is left open. Lint must refuse it.

module sge_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx2_ASAP7_75t_L u_cell (
    .CLK  (clk),
    .ENA  (enable),
    .SE   (),
    .GCLK (gated_clk)
  );

endmodule
