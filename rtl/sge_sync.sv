// ============================================================================
// sge_sync.sv: two-flop synchronizer
// ============================================================================

module sge_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] stage_1;
  logic [WIDTH-1:0] stage_2;

  // Every bit is a synchronizer of its own, so a bus must change one bit at a time.
  always_ff @(posedge clk) begin
    stage_1 <= data_in;
    stage_2 <= stage_1;
  end

  assign data_out = stage_2;

endmodule
