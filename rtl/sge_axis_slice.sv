// ============================================================================
// sge_axis_slice.sv: two-entry stream register slice
// ============================================================================

module sge_axis_slice #(
  parameter int WIDTH = 513
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             pause,
  input  logic [WIDTH-1:0] in_data,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] out_data,
  output logic             out_valid,
  input  logic             out_ready
);

  // one read select per 64 data bits, so the select needs no buffer tree
  localparam int SELECT_COPIES = (WIDTH + 63) / 64;

  logic                     ready_q;
  logic                     out_valid_q;
  logic [1:0]               entry_valid_q;
  logic                     write_select_q;
  logic [SELECT_COPIES-1:0] read_select_q;
  logic [WIDTH-1:0]         entry_0_q;
  logic [WIDTH-1:0]         entry_1_q;

  logic                     out_fire;
  logic [1:0]               entry_held;
  logic [1:0]               entry_open;
  logic [1:0]               entry_load;
  logic                     room;
  logic                     stall;
  logic                     ready_d;
  logic                     entry_0_clk;
  logic                     entry_1_clk;

  // ==========================================================================
  // entry control
  // ==========================================================================

  // Every term that does not depend on in_valid is formed first from flops
  // and the downstream ready, so in_valid meets at most two gates before a
  // flop or a clock gate.
  assign out_fire   = out_valid_q & out_ready;
  assign entry_held = entry_valid_q & ~{out_fire & read_select_q[0], out_fire & ~read_select_q[0]};
  assign entry_open = {ready_q & write_select_q, ready_q & ~write_select_q};
  assign entry_load = {in_valid & entry_open[1], in_valid & entry_open[0]};

  // Ready falls when a transfer would fill the second entry, and after every
  // transfer while the source is paused.
  assign room    = accept & ~(entry_held[0] & entry_held[1]);
  assign stall   = ready_q & (entry_held[0] | entry_held[1] | pause);
  assign ready_d = room & ~(in_valid & stall);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      out_valid_q    <= 1'b0;
      entry_valid_q  <= 2'b00;
      write_select_q <= 1'b0;
      read_select_q  <= '0;
    end else begin
      ready_q        <= ready_d;
      out_valid_q    <= entry_held[0] | entry_held[1] | (in_valid & ready_q);
      entry_valid_q  <= entry_held | entry_load;
      write_select_q <= write_select_q ^ (in_valid & ready_q);
      read_select_q  <= read_select_q ^ {SELECT_COPIES{out_fire}};
    end
  end

  // entry clock gates
  sge_clock_gate u_entry_0_gate (
    .clk       (clk),
    .enable    (entry_load[0]),
    .scan_en   (scan_en),
    .gated_clk (entry_0_clk)
  );

  sge_clock_gate u_entry_1_gate (
    .clk       (clk),
    .enable    (entry_load[1]),
    .scan_en   (scan_en),
    .gated_clk (entry_1_clk)
  );

  // entry data
  always_ff @(posedge entry_0_clk) begin
    entry_0_q <= in_data;
  end

  always_ff @(posedge entry_1_clk) begin
    entry_1_q <= in_data;
  end

  // The output is one select cell behind the entries. Its select and the
  // valid bit are registered, so no input reaches an output in one cycle.
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      out_data[i] = read_select_q[i / 64] ? entry_1_q[i] : entry_0_q[i];
    end
  end

  assign in_ready  = ready_q;
  assign out_valid = out_valid_q;

endmodule
