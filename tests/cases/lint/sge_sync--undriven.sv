// ============================================================================
// sge_sync--undriven.sv: bad lint case, stands in for rtl/sge_sync.sv
// ============================================================================
// The synchronizer's output also reads a signal that nothing drives. Lint
// must refuse it.

module sge_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;
  logic [WIDTH-1:0] never_driven;

  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  assign data_out = stage_2 ^ never_driven;

endmodule
