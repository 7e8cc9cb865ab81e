// ============================================================================
// sge_link_pipe.sv: two-stage selection link pipeline
// ============================================================================

module sge_link_pipe (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         accept,
  input  logic         throttle,
  input  logic [127:0] in_data,
  input  logic [7:0]   in_keep,
  input  logic         in_last,
  input  logic         in_valid,
  output logic         in_ready,
  output logic [127:0] out_data,
  output logic [7:0]   out_keep,
  output logic         out_last,
  output logic         out_valid,
  input  logic         out_ready
);

  localparam int WIDTH = 137;

  logic [WIDTH-1:0] middle_data;
  logic             middle_valid;
  logic             middle_ready;

  // port stage, west strip
  sge_axis_slice #(
    .WIDTH (WIDTH)
  ) u_port_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (accept),
    .pause     (throttle),
    .in_data   ({in_last, in_keep, in_data}),
    .in_valid  (in_valid),
    .in_ready  (in_ready),
    .out_data  (middle_data),
    .out_valid (middle_valid),
    .out_ready (middle_ready)
  );

  // Both stages have a registered ready, so the long wire to the slice is a
  // full cycle in each direction.
  sge_axis_slice #(
    .WIDTH (WIDTH)
  ) u_slice_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   (middle_data),
    .in_valid  (middle_valid),
    .in_ready  (middle_ready),
    .out_data  ({out_last, out_keep, out_data}),
    .out_valid (out_valid),
    .out_ready (out_ready)
  );

endmodule
