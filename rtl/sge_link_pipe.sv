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

  localparam int WIDTH   = 137;
  localparam int CREDITS = 4;

  // The two stages lie up to a row's length apart, and every signal between
  // them runs from a flop in one stage straight to a flop in the other. The
  // port stage sends a beat only against a credit for a free slice stage
  // entry. A credit comes back four cycles after it is spent, so four entries
  // keep full rate. With the port stage's held entry, up to five beats wait
  // ahead of the slice.
  logic [WIDTH-1:0] link_data;
  logic             link_valid;
  logic             link_credit;
  logic             link_slow;

  // ==========================================================================
  // port stage, west strip
  // ==========================================================================
  sge_link_port #(
    .WIDTH   (WIDTH),
    .CREDITS (CREDITS)
  ) u_port_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .accept      (accept),
    .throttle    (throttle),
    .in_data     (in_data),
    .in_keep     (in_keep),
    .in_last     (in_last),
    .in_valid    (in_valid),
    .in_ready    (in_ready),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_credit (link_credit),
    .link_slow   (link_slow)
  );

  // ==========================================================================
  // slice stage, channel beside the slice
  // ==========================================================================
  sge_link_slice #(
    .WIDTH   (WIDTH),
    .CREDITS (CREDITS)
  ) u_slice_stage (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .link_data   (link_data),
    .link_valid  (link_valid),
    .link_credit (link_credit),
    .link_slow   (link_slow),
    .out_data    (out_data),
    .out_keep    (out_keep),
    .out_last    (out_last),
    .out_valid   (out_valid),
    .out_ready   (out_ready)
  );

endmodule
