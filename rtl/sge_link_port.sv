// ============================================================================
// sge_link_port.sv: selection link stage beside the port
// ============================================================================

module sge_link_port #(
  parameter int WIDTH   = 137,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             accept,
  input  logic             throttle,
  input  logic [127:0]     in_data,
  input  logic [7:0]       in_keep,
  input  logic             in_last,
  input  logic             in_valid,
  output logic             in_ready,
  output logic [WIDTH-1:0] link_data,
  output logic             link_valid,
  input  logic             link_credit,
  input  logic             link_slow
);

  // one select per 64 data bits, so no select needs a buffer tree
  localparam int SELECT_COPIES = (WIDTH + 63) / 64;


  logic                     ready_q;
  logic                     held_valid_q;
  logic [SELECT_COPIES-1:0] held_select_q;
  logic [WIDTH-1:0]         held_q;
  logic                     launch_valid_q;
  logic [WIDTH-1:0]         launch_q;
  logic                     credit_q;
  logic [CREDITS-1:0]       credits_q;
  logic                     slow_q;
  logic                     lag_q;

  logic [CREDITS-1:0]       credits_kept;
  logic [CREDITS-1:0]       credits_spent;
  logic                     has_credit;
  logic                     last_credit;
  logic                     accepted;
  logic                     push;
  logic                     held_load;
  logic                     held_next;
  logic                     blocked;
  logic                     stall;
  logic                     ready_d;
  logic                     lag;
  logic                     extend;
  logic [WIDTH-1:0]         beat;
  logic [WIDTH-1:0]         launch_d;
  logic                     held_clk;
  logic                     launch_clk;

  // The free credits are held as a thermometer code, so in_valid reaches
  // the count through one select and no carry chain.
  assign credits_kept  = credit_q ? {credits_q[CREDITS-2:0], 1'b1} : credits_q;
  assign credits_spent = {1'b0, credits_kept[CREDITS-1:1]};
  assign has_credit    = credits_kept[0];
  assign last_credit   = credits_kept[0] & ~credits_kept[1];

  // A held beat goes first. A new beat goes straight to the launch flops
  // when nothing is held and a credit is free, and is held otherwise.
  assign accepted  = in_valid & ready_q;
  assign push      = has_credit & (held_valid_q | accepted);
  assign held_load = accepted & (held_valid_q | ~has_credit);
  assign held_next = held_load | (held_valid_q & ~has_credit);

  // Ready falls when the next accepted beat might find the held entry
  // full and no credit, and after every accepted beat while throttled.
  // Terms without in_valid come from flops, so in_valid meets two gates.
  //
  // A throttled beat is admitted every other cycle, the rate at which the
  // slice grants BSS beats, so a backlog left by a stall would never drain.
  // Each time the slice has held its ready low, the throttle keeps ready low
  // for one more cycle, until the slice keeps up again.
  assign blocked = held_valid_q & ~has_credit;
  assign stall   = ready_q & (~has_credit | (held_valid_q & last_credit) | throttle);
  assign lag     = lag_q | slow_q;
  assign extend  = throttle & ~ready_q & lag;
  assign ready_d = accept & ~blocked & ~(in_valid & stall) & ~extend;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q        <= 1'b0;
      held_valid_q   <= 1'b0;
      held_select_q  <= '0;
      launch_valid_q <= 1'b0;
      credit_q       <= 1'b0;
      credits_q      <= '1;
      slow_q         <= 1'b0;
      lag_q          <= 1'b0;
    end else begin
      ready_q        <= ready_d;
      held_valid_q   <= held_next;
      held_select_q  <= {SELECT_COPIES{held_next}};
      launch_valid_q <= push;
      credit_q       <= link_credit;
      credits_q      <= push ? credits_spent : credits_kept;
      slow_q         <= link_slow;
      lag_q          <= lag & ~extend;
    end
  end

  // entry clock gates
  sge_clock_gate u_held_gate (
    .clk       (clk),
    .enable    (held_load),
    .scan_en   (scan_en),
    .gated_clk (held_clk)
  );

  sge_clock_gate u_launch_gate (
    .clk       (clk),
    .enable    (push),
    .scan_en   (scan_en),
    .gated_clk (launch_clk)
  );

  // entry data
  assign beat = {in_last, in_keep, in_data};

  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      launch_d[i] = held_select_q[i / 64] ? held_q[i] : beat[i];
    end
  end

  always_ff @(posedge held_clk) begin
    held_q <= beat;
  end

  always_ff @(posedge launch_clk) begin
    launch_q <= launch_d;
  end

  assign link_data  = launch_q;
  assign link_valid = launch_valid_q;
  assign in_ready   = ready_q;

`ifndef SYNTHESIS
  // The checks start once this stage has seen its reset. Registers power up
  // in any state, and the pipelined reset reaches the stage some cycles
  // after the core reset, so its rst_n can read high before then.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (rst_n == 1'b0) reset_seen <= 1'b1;

  // A beat accepted with the held entry full and no credit would be lost.
  held_overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(accepted && held_valid_q && !has_credit));
`endif

endmodule
