// ============================================================================
// sge_packer.sv: ordered packing of values into result beats
// ============================================================================

module sge_packer
  import sge_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [LANES-1:0]        value_valid,
  input  logic [LANES-1:0][31:0]  value,
  input  logic [LANES-1:0]        job_end,
  input  logic [LANES-1:0][5:0]   stamp,
  input  logic [5:0]              now,
  output logic [511:0]            res_tdata,
  output logic [63:0]             res_tkeep,
  output logic                    res_tlast,
  output logic                    res_tvalid,
  input  logic                    res_tready,
  output logic                    grant_hold,
  output logic                    end_sent,
  output logic [4:0]              stat_values
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  // A value granted in cycle g reaches these inputs in cycle g + 5. Once the
  // occupancy passes HOLD_LEVEL, grants still arrive from the five pipeline
  // cycles, the cycle in which grant_hold is registered and the cycle in
  // which the level was crossed, so seven cycles of LANES values must fit.
  localparam int SLOTS      = 16;
  localparam int ROWS       = 4;
  localparam int IN_FLIGHT  = 7 * LANES;
  localparam int CAPACITY   = ROWS * SLOTS;
  localparam int HOLD_LEVEL = CAPACITY - IN_FLIGHT;
  localparam int DUE_AGE    = SLICE_LATENCY - 1;

  typedef logic [1:0] row_t;
  typedef logic [4:0] count_t;

  // ==========================================================================
  // Row ring
  // ==========================================================================

  // Rows from head up to tail are closed beats waiting for the output
  // register. The row at tail is the open beat, filled from slot 0 upwards.
  logic [SLOTS-1:0][31:0] row_data  [ROWS];
  count_t                 row_count [ROWS];
  logic                   row_last  [ROWS];

  row_t   head;
  row_t   tail;
  row_t   closed_rows;
  count_t open_count;
  logic   [5:0] open_stamp;
  logic   open_late;
  logic   open_end;

  assign closed_rows = tail - head;

  // ==========================================================================
  // Slot of each arriving value
  // ==========================================================================

  logic [LANES-1:0][4:0] position;
  logic [3:0]            arrivals;

  always_comb begin
    arrivals = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      position[lane] = open_count + 5'(arrivals);
      arrivals       = arrivals + 4'(value_valid[lane]);
    end
  end

  // Values that pass slot 15 spill into the next row at the same slot index,
  // so every row takes its data from one rotated copy of the lanes.
  logic [SLOTS-1:0][31:0] slot_data;
  logic [SLOTS-1:0]       slot_in_open;
  logic [SLOTS-1:0]       slot_in_spill;
  logic [5:0]             first_stamp;

  always_comb begin
    slot_data     = '0;
    slot_in_open  = '0;
    slot_in_spill = '0;
    first_stamp   = '0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        if (value_valid[lane] && (position[lane][3:0] == 4'(slot))) begin
          slot_data[slot]     = slot_data[slot] | value[lane];
          slot_in_open[slot]  = slot_in_open[slot] | !position[lane][4];
          slot_in_spill[slot] = slot_in_spill[slot] | position[lane][4];
        end
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      if (value_valid[lane] && (position[lane][3:0] == 4'd0)) begin
        first_stamp = first_stamp | stamp[lane];
      end
    end
  end

  // ==========================================================================
  // Close rule
  // ==========================================================================

  count_t merged_count;
  logic   row_full;
  count_t beat_count;
  count_t spill_count;
  logic   end_seen;
  logic   end_now;
  logic   beat_last;

  assign merged_count = open_count + 5'(arrivals);
  assign row_full     = merged_count >= 5'(SLOTS);
  assign beat_count   = row_full ? 5'(SLOTS) : merged_count;
  assign spill_count  = row_full ? merged_count - 5'(SLOTS) : 5'd0;
  assign end_seen     = |job_end;
  assign end_now      = open_end || end_seen;
  assign beat_last    = end_now && (merged_count <= 5'(SLOTS));

  // Ages are taken modulo 64, and 11 to 63 all count as due. A row that
  // stays due while the output is stalled keeps open_late, so that the age
  // wrapping round does not make it look young again.
  logic [5:0] open_age;
  logic       open_due;
  logic       arrival_due;
  logic       due;

  assign open_age = now - open_stamp;
  assign open_due = (open_count != 5'd0) && (open_late || (open_age >= 6'(DUE_AGE)));

  always_comb begin
    arrival_due = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (value_valid[lane] && (6'(now - stamp[lane]) >= 6'(DUE_AGE))) begin
        arrival_due = 1'b1;
      end
    end
  end

  assign due = open_due || arrival_due;

  // A due beat is only closed when it can go straight to the output
  // register. While the output is stalled it keeps filling instead, so that
  // stalls do not leave part-filled rows in the ring.
  logic have_closed;
  logic open_want;
  logic load;
  logic ship_closed;
  logic ship_open;
  logic close_open;
  logic open_done;

  assign have_closed = closed_rows != 2'd0;
  assign open_want   = row_full || end_now || due;
  assign load        = !res_tvalid || res_tready;
  assign ship_closed = load && have_closed;
  assign ship_open   = load && !have_closed && open_want;
  assign close_open  = !ship_open && (row_full || end_now) && ((closed_rows != 2'(ROWS - 1)) || ship_closed);
  assign open_done   = ship_open || close_open;

  // ==========================================================================
  // Ring update
  // ==========================================================================

  row_t   head_next;
  row_t   tail_next;
  count_t open_count_next;

  assign head_next       = head + row_t'(ship_closed || ship_open);
  assign tail_next       = tail + row_t'(open_done);
  assign open_count_next = open_done ? spill_count : merged_count;

  // The hold level is compared for both outcomes of the output handshake,
  // because res_tready arrives late in the cycle. Closed rows count as
  // full, since the row ending a job may be short. With the hold level
  // below one row, every case reduces to whether the open row passes the
  // level, and that is a threshold on the arrival count taken from a
  // one-hot select that is registered a cycle ahead.
  logic [LANES:0]      arrivals_above;
  logic [LANES:0]      hold_select;
  logic                open_over;
  logic [LANES:0]      hold_select_next;
  logic                open_over_next;
  logic                merged_over;

  always_comb begin
    for (int level = 0; level <= LANES; level++) begin
      arrivals_above[level] = arrivals > 4'(level);
    end
  end

  assign merged_over = open_over || (|(arrivals_above & hold_select));

  always_comb begin
    hold_select_next = '0;
    open_over_next   = open_count_next > 5'(HOLD_LEVEL);
    for (int level = 0; level <= LANES; level++) begin
      if (5'(HOLD_LEVEL - level) == open_count_next) begin
        hold_select_next[level] = 1'b1;
      end
    end
  end

  // A spill holds at most LANES - 1 values, so it passes the level only in
  // a configuration whose lane count is above the level plus one.
  logic spill_over;
  logic hold_loaded;
  logic hold_stalled;

  assign spill_over   = (LANES > HOLD_LEVEL + 1) && (spill_count > 5'(HOLD_LEVEL));
  assign hold_loaded  = have_closed ? ((closed_rows != 2'd1) || end_now || merged_over)
                                    : (open_want ? spill_over : merged_over);
  assign hold_stalled = have_closed || end_now || merged_over;

  always_ff @(posedge clk) begin
    for (int row = 0; row < ROWS; row++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (((row_t'(row) == tail) && slot_in_open[slot]) || ((row_t'(row) == tail + 2'd1) && slot_in_spill[slot])) begin
          row_data[row][slot] <= slot_data[slot];
        end
      end
    end

    if (close_open) begin
      row_count[tail] <= beat_count;
      row_last[tail]  <= beat_last;
    end

    if (slot_in_open[0] || slot_in_spill[0]) begin
      open_stamp <= first_stamp;
    end

    if (!rst_n) begin
      head        <= '0;
      tail        <= '0;
      open_count  <= '0;
      open_late   <= 1'b0;
      open_end    <= 1'b0;
      grant_hold  <= 1'b0;
      hold_select <= (LANES+1)'(1) << HOLD_LEVEL;
      open_over   <= 1'b0;
    end else begin
      head        <= head_next;
      tail        <= tail_next;
      open_count  <= open_count_next;
      open_late   <= !open_done && open_due;
      open_end    <= open_done ? (end_now && !beat_last) : end_now;
      grant_hold  <= load ? hold_loaded : hold_stalled;
      hold_select <= hold_select_next;
      open_over   <= open_over_next;
    end
  end

  // ==========================================================================
  // Result output register
  // ==========================================================================

  // With no closed row waiting, head equals tail, so the open row is read
  // through the same head select and merged with the arriving values.
  logic [SLOTS-1:0][31:0] head_data;
  count_t                 next_count;
  logic                   next_last;
  logic [SLOTS-1:0]       next_keep;
  logic [SLOTS-1:0][31:0] next_data;
  count_t                 result_count;
  logic [SLOTS-1:0]       result_keep;

  assign head_data  = row_data[head];
  assign next_count = have_closed ? row_count[head] : beat_count;
  assign next_last  = have_closed ? row_last[head] : beat_last;

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      next_keep[slot] = 5'(slot) < next_count;
      if (have_closed || (5'(slot) < open_count)) begin
        next_data[slot] = head_data[slot];
      end else begin
        next_data[slot] = slot_data[slot];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      res_tdata    <= next_data;
      result_keep  <= next_keep;
      result_count <= next_count;
      res_tlast    <= next_last;
    end
    if (!rst_n) begin
      res_tvalid <= 1'b0;
    end else if (load) begin
      res_tvalid <= have_closed || open_want;
    end
  end

  always_comb begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      res_tkeep[4*slot +: 4] = {4{result_keep[slot]}};
    end
  end

  // ==========================================================================
  // Transfer status
  // ==========================================================================

  // Both are registered, so no path runs from res_tready to an output. They
  // report the beat transferred in the previous cycle.
  logic transfer;

  assign transfer = res_tvalid && res_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      end_sent    <= 1'b0;
      stat_values <= '0;
    end else begin
      end_sent    <= transfer && res_tlast;
      stat_values <= transfer ? result_count : 5'd0;
    end
  end

`ifndef SYNTHESIS
  // The checks start once this stage has seen its reset. Registers power up
  // in any state, and the pipelined reset reaches the stage some cycles
  // after the core reset, so its rst_n can read high before then.
  logic reset_seen = 1'b0;
  always @(posedge clk) if (rst_n == 1'b0) reset_seen <= 1'b1;

  // No value may be left without a slot.
  overflow: assert property (@(posedge clk) disable iff (rst_n !== 1'b1 || !reset_seen)
    open_done || (merged_count <= 5'(SLOTS)));
`endif

endmodule
