// ============================================================================
// sge_link_slice.sv: selection link stage beside the slice
// ============================================================================

module sge_link_slice #(
  parameter int WIDTH   = 137,
  parameter int CREDITS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic [WIDTH-1:0] link_data,
  input  logic             link_valid,
  output logic             link_credit,
  output logic             link_slow,
  output logic [127:0]     out_data,
  output logic [7:0]       out_keep,
  output logic             out_last,
  output logic             out_valid,
  input  logic             out_ready
);

  // one select per 64 data bits, so no select needs a buffer tree
  localparam int SELECT_COPIES = (WIDTH + 63) / 64;


  logic                     arrived_q;
  logic                     occupied_q;
  logic [2:0]               count_q;
  logic [1:0]               write_pointer_q;
  logic [1:0]               read_pointer_q [SELECT_COPIES];
  logic                     credit_q;
  logic                     slow_q;

  logic [2:0]               count;
  logic [1:0]               write_slot;
  logic                     full;
  logic                     pop;
  logic [2:0]               count_next;
  logic [CREDITS-1:0]       entry_load;
  logic [CREDITS-1:0]       entry_clk;
  logic [WIDTH-1:0]         entry [CREDITS];
  logic [WIDTH-1:0]         head;

  // The beat that arrived at the last edge is already in its entry and is
  // counted here, so link_valid goes to one flop and nowhere else.
  assign count      = count_q + {2'b00, arrived_q};
  assign write_slot = write_pointer_q + {1'b0, arrived_q};
  assign full       = (count == 3'(CREDITS));
  assign pop        = out_valid & out_ready;
  assign count_next = count - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrived_q       <= 1'b0;
      occupied_q      <= 1'b0;
      count_q         <= 3'd0;
      write_pointer_q <= 2'd0;
      read_pointer_q  <= '{default: 2'd0};
      credit_q        <= 1'b0;
      slow_q          <= 1'b0;
    end else begin
      arrived_q       <= link_valid;
      occupied_q      <= (count_next != 3'd0);
      count_q         <= count_next;
      write_pointer_q <= write_slot;
      for (int copy = 0; copy < SELECT_COPIES; copy++) begin
        read_pointer_q[copy] <= read_pointer_q[copy] + {1'b0, pop};
      end
      credit_q        <= pop;
      slow_q          <= ~out_ready;
    end
  end

  // The free entry at write_slot loads every cycle, so the link data
  // needs no gate. A beat can only arrive while an entry is free.
  for (genvar k = 0; k < CREDITS; k++) begin : g_entry

    logic [WIDTH-1:0] entry_q;

    assign entry_load[k] = ~full & (write_slot == 2'(k));

    sge_clock_gate u_gate (
      .clk       (clk),
      .enable    (entry_load[k]),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[k])
    );

    always_ff @(posedge entry_clk[k]) begin
      entry_q <= link_data;
    end

    assign entry[k] = entry_q;

  end

  // output
  always_comb begin
    for (int i = 0; i < WIDTH; i++) begin
      head[i] = entry[read_pointer_q[i / 64]][i];
    end
  end

  assign {out_last, out_keep, out_data} = head;
  assign out_valid   = occupied_q | arrived_q;
  assign link_credit = credit_q;
  assign link_slow   = slow_q;

`ifndef SYNTHESIS
  // The checks start once this stage has seen its reset. Registers power up
  // in any state, and the pipelined reset reaches the stage some cycles
  // after the core reset, so its rst_n can read high before then.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (rst_n == 1'b0) reset_seen <= 1'b1;

  credit_overrun: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    !(link_valid && full));
`endif

endmodule
