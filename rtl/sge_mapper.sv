// ============================================================================
// sge_mapper.sv: row positions to bank, line and bit offset
// ============================================================================

module sge_mapper
  import sge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // current job
  input  logic                                  job_start,
  input  logic                                  job_format,
  input  logic       [1:0]                      job_block,
  input  logic       [15:0]                     job_rows,
  input  logic       [12:0]                     stride_1,
  input  logic       [12:0]                     stride_2,
  input  logic       [12:0]                     stride_3,
  input  logic       [STAMP_BITS-1:0]           now,

  // selection link
  input  logic       [127:0]                    sel_data,
  input  logic       [7:0]                      sel_keep,
  input  logic                                  sel_last,
  input  logic                                  sel_valid,
  output logic                                  sel_ready,

  // header table and line count from ingest
  input  logic       [HEADERS-1:0]              header_valid,
  input  logic       [HEADERS-1:0][8:0]         header_block,
  input  logic       [HEADERS-1:0][31:0]        header_base,
  input  logic       [HEADERS-1:0][5:0]         header_width,
  input  logic       [HEADERS-1:0][12:0]        header_start,
  input  logic       [12:0]                     lines_done,

  // a BSS part granted late, from the scheduler's grant register
  input  logic                                  grant_late,

  // mapped gathers to the queue
  output logic       [7:0]                      out_valid,
  output sge_grant_t [7:0]                      out_gather,
  output logic       [7:0][BANKS-1:0]           out_mask_a,
  output logic       [7:0][BANKS-1:0]           out_mask_b,
  output logic       [7:0][ADDR_BITS-1:0]       out_line_a,
  output logic       [7:0][ADDR_BITS-1:0]       out_line_b,
  output logic       [7:0][12:0]                out_last_line,
  output logic       [7:0][$clog2(LANES)-1:0]   out_lane,
  input  logic                                  out_ready,

  // release of headers and lines
  output logic                                  block_valid,
  output logic       [8:0]                      block_oldest,
  output logic                                  floor_valid,
  output logic       [12:0]                     floor_line,

  // error events
  output logic                                  err_order,
  output logic                                  err_range
);

  localparam int LANE_BITS = $clog2(LANES);

  // ==========================================================================
  // Selection input buffer
  // ==========================================================================

  // Two entries, so that the registered ready still takes a beat every cycle.
  logic [1:0][127:0]            beat_data;
  logic [1:0][7:0]              beat_keep;
  logic [1:0]                   beat_last;
  logic [1:0][STAMP_BITS-1:0]   beat_stamp;
  logic [1:0][7:0][8:0]         beat_block;
  logic [1:0][7:0][9:0]         beat_index;
  logic [7:0][8:0]              sel_block;
  logic [7:0][9:0]              sel_index;
  logic [1:0]                   beat_count;
  logic                         link_open;
  logic [3:0]                   backlog_hold;

  logic                         beat_accept;
  logic                         beat_pop;
  logic [1:0]                   beat_count_next;
  logic                         link_open_next;
  logic                         backlog;
  logic [7:0]                   passed;

  assign beat_accept = sel_valid & sel_ready;

  // Block and index within the block are split off as a beat is taken, so
  // the block size select stays off the header lookup.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      sel_block[k] = 9'(sel_data[16*k +: 16] >> (7 + job_block));
      sel_index[k] = sel_data[16*k +: 10] & ((10'd128 << job_block) - 10'd1);
    end
  end

  always_comb begin
    beat_count_next = beat_count - {1'b0, beat_pop} + {1'b0, beat_accept};
    link_open_next  = link_open;
    if (job_start) begin
      link_open_next = 1'b1;
    end
    if (beat_accept && sel_last) begin
      link_open_next = 1'b0;
    end
  end

  // The link sends BSS beats at the rate at which they are granted, so a
  // queue anywhere in the slice, even of one part, would stay for the rest
  // of the job. On a late grant ready falls for one cycle, and the link
  // answers with one more cycle of gap. Grants in the next BACKLOG_HOLD
  // cycles belong to beats that left the port before that gap, so they
  // raise no second drop.
  localparam int BACKLOG_HOLD = 12;

  assign backlog = (job_format == FORMAT_BSS) & grant_late & (backlog_hold == 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_count   <= '0;
      link_open    <= 1'b0;
      sel_ready    <= 1'b0;
      backlog_hold <= '0;
    end else begin
      beat_count   <= beat_count_next;
      link_open    <= link_open_next;
      sel_ready    <= link_open_next & (beat_count_next != 2'd2) & ~backlog;
      backlog_hold <= backlog ? 4'(BACKLOG_HOLD) : backlog_hold - {3'b000, backlog_hold != 4'd0};
    end
  end

  always_ff @(posedge clk) begin
    if (beat_pop) begin
      beat_data[0]  <= beat_data[1];
      beat_keep[0]  <= beat_keep[1];
      beat_last[0]  <= beat_last[1];
      beat_stamp[0] <= beat_stamp[1];
      beat_block[0] <= beat_block[1];
      beat_index[0] <= beat_index[1];
    end else begin
      beat_keep[0]  <= beat_keep[0] & ~passed;
    end
    if (beat_accept) begin
      if (beat_count == 2'd0 || (beat_count == 2'd1 && beat_pop)) begin
        beat_data[0]  <= sel_data;
        beat_keep[0]  <= sel_keep;
        beat_last[0]  <= sel_last;
        beat_stamp[0] <= now;
        beat_block[0] <= sel_block;
        beat_index[0] <= sel_index;
      end else begin
        beat_data[1]  <= sel_data;
        beat_keep[1]  <= sel_keep;
        beat_last[1]  <= sel_last;
        beat_stamp[1] <= now;
        beat_block[1] <= sel_block;
        beat_index[1] <= sel_index;
      end
    end
  end

  // ==========================================================================
  // Stage A: order and range checks, header presence, compaction
  // ==========================================================================

  logic                         head_valid;
  logic [7:0][15:0]             position;
  logic [7:0]                   present;
  logic [7:0]                   in_range;
  logic [7:0]                   order_error;
  logic [7:0]                   good;
  logic [7:0][8:0]              block;
  logic [7:0]                   miss;
  logic [7:0]                   blocked;
  logic [7:0]                   forward;
  logic                         stage_a_free;
  logic                         beat_clear;
  logic                         load_a;

  logic                         prev_valid;
  logic [15:0]                  prev_position;
  logic [8:0]                   last_block;
  logic [12:0]                  last_start;
  logic                         positions_done;

  logic [7:0][2:0]              rank;
  logic [7:0][9:0]              index;
  logic [7:0][5:0]              width;
  logic [7:0][12:0]             product_low;
  logic [7:0][11:0]             product_high;
  logic [7:0]                   split_pair;
  logic [7:0]                   slot_valid_next;
  logic [7:0][15:0]             slot_position_next;
  logic [7:0][3:0]              slot_entry_next;
  logic [7:0][12:0]             slot_low_next;
  logic [7:0][11:0]             slot_high_next;
  logic [7:0][5:0]              slot_width_next;

  assign head_valid = (beat_count != 2'd0);

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      position[k] = beat_data[0][16*k +: 16];
      present[k]  = head_valid & beat_keep[0][k];
      in_range[k] = position[k] < job_rows;
      block[k]    = beat_block[0][k];
      index[k]    = beat_index[0][k];
      width[k]    = header_width[block[k][3:0]];
    end
  end

  // FOR bit offset within the block, as two partial products of the low
  // and high width bits. They are formed before compaction, beside the
  // order checks, and summed with the block's start in stage B.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      product_low[k]  = 13'd64 + 13'(index[k]) * 13'(width[k][2:0]);
      product_high[k] = 12'(index[k]) * 12'(width[k][5:3]);
    end
  end

  // BSS split test on the low six address bits. Two bytes N apart share a
  // bank at two lines when the distance carries them into another line and
  // their bank bits agree.
  logic       stride_high;
  logic [5:0] stride_low;

  assign stride_high = |stride_1[12:6];
  assign stride_low  = stride_1[5:0];

  always_comb begin
    logic [5:0] first_low;
    logic [5:0] third_low;
    logic [6:0] second_sum;
    logic [6:0] fourth_sum;
    for (int k = 0; k < 8; k++) begin
      first_low     = position[k][5:0];
      third_low     = position[k][5:0] + stride_2[5:0];
      second_sum    = {1'b0, first_low} + {1'b0, stride_low};
      fourth_sum    = {1'b0, third_low} + {1'b0, stride_low};
      split_pair[k] = ((second_sum[6] | stride_high) & (second_sum[5:3] == first_low[5:3]))
                    | ((fourth_sum[6] | stride_high) & (fourth_sum[5:3] == third_low[5:3]));
    end
  end

  // A position that is itself out of order never raises the running
  // maximum, so every earlier in-range position can stand for the previous
  // one without waiting for its own verdict.
  always_comb begin
    for (int k = 0; k < 8; k++) begin
      order_error[k] = present[k] & prev_valid & (position[k] <= prev_position);
      for (int j = 0; j < k; j++) begin
        order_error[k] = order_error[k] | (present[k] & present[j] & in_range[j] & (position[k] <= position[j]));
      end
      good[k] = present[k] & ~order_error[k] & in_range[k];
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      miss[k] = (job_format == FORMAT_FOR) & good[k];
      if (header_valid[block[k][3:0]] && header_block[block[k][3:0]] == block[k]) begin
        miss[k] = 1'b0;
      end
    end
  end

  // A missing header holds its position and every later one of the beat;
  // the positions ahead of it go on.
  always_comb begin
    logic running;
    running = 1'b0;
    for (int k = 0; k < 8; k++) begin
      running    = running | miss[k];
      blocked[k] = running;
    end
  end

  always_comb begin
    for (int k = 0; k < 8; k++) begin
      passed[k]  = present[k] & ~blocked[k] & stage_a_free;
      forward[k] = passed[k] & good[k];
    end
  end

  assign beat_clear = stage_a_free & ~(|miss);
  assign beat_pop   = head_valid & beat_clear;
  assign load_a     = stage_a_free & head_valid & ((|forward) | (beat_clear & beat_last[0]));

  // The error events are counted a cycle late, from registered copies of
  // each position's verdict, to keep the header lookup off their path.
  logic [7:0]                   passed_order;
  logic [7:0]                   passed_range;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_order <= '0;
      passed_range <= '0;
    end else begin
      passed_order <= passed & order_error;
      passed_range <= passed & ~order_error & ~in_range;
    end
  end

  assign err_order = |passed_order;
  assign err_range = |passed_range;

  always_comb begin
    logic [2:0] seen;
    seen = '0;
    for (int k = 0; k < 8; k++) begin
      rank[k] = seen;
      seen    = seen + {2'b00, forward[k]};
    end
  end

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      slot_valid_next[s]    = 1'b0;
      slot_position_next[s] = '0;
      slot_entry_next[s]    = '0;
      slot_low_next[s]      = '0;
      slot_high_next[s]     = '0;
      slot_width_next[s]    = '0;
      for (int k = 0; k < 8; k++) begin
        if (forward[k] && rank[k] == 3'(s)) begin
          slot_valid_next[s]    = 1'b1;
          slot_position_next[s] = slot_position_next[s] | position[k];
          slot_entry_next[s]    = slot_entry_next[s] | block[k][3:0];
          slot_low_next[s]      = slot_low_next[s] | product_low[k];
          slot_high_next[s]     = slot_high_next[s] | product_high[k];
          slot_width_next[s]    = slot_width_next[s] | width[k];
        end
      end
    end
  end

  // running state of the job's positions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prev_valid     <= 1'b0;
      positions_done <= 1'b0;
    end else if (job_start) begin
      prev_valid     <= 1'b0;
      positions_done <= 1'b0;
    end else begin
      if (|forward) begin
        prev_valid <= 1'b1;
      end
      if (beat_pop && beat_last[0]) begin
        positions_done <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      last_block <= '0;
    end else begin
      for (int k = 0; k < 8; k++) begin
        if (forward[k]) begin
          prev_position <= position[k];
          last_block    <= block[k];
        end
      end
    end
  end

  // ==========================================================================
  // Stage A register
  // ==========================================================================

  logic                         a_valid;
  logic [7:0]                   a_slot_valid;
  logic [7:0][15:0]             a_position;
  logic [7:0][3:0]              a_entry;
  logic [7:0][12:0]             a_low;
  logic [7:0][11:0]             a_high;
  logic [7:0][5:0]              a_width;
  logic                         a_split;
  logic                         a_last;
  logic [STAMP_BITS-1:0]        a_stamp;
  logic [2:0]                   a_phase;
  logic                         a_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
    end else if (load_a) begin
      a_valid <= 1'b1;
    end else if (a_done) begin
      a_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load_a) begin
      a_slot_valid <= slot_valid_next;
      a_position   <= slot_position_next;
      a_entry      <= slot_entry_next;
      a_low        <= slot_low_next;
      a_high       <= slot_high_next;
      a_width      <= slot_width_next;
      a_split      <= (job_format == FORMAT_BSS) & (|(forward & split_pair));
      a_last       <= beat_clear & beat_last[0];
      a_stamp      <= beat_stamp[0];
      a_phase      <= '0;
    end else if (a_valid && out_ready) begin
      a_phase      <= a_phase + 3'd1;
    end
  end

  // ==========================================================================
  // Stage B: FOR bit addresses
  // ==========================================================================

  logic [8:0]                   a_block;
  logic [7:0][31:0]             for_base;
  logic [7:0][5:0]              for_width;
  logic [7:0][12:0]             for_start;
  logic [7:0][21:0]             for_bit;
  logic [7:0][21:0]             for_bit_next;
  logic [7:0][12:0]             for_line;
  logic [7:0][12:0]             for_line_next;
  logic [7:0]                   for_cross;
  logic [7:0][2:0]              for_bank;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      for_base[s]      = header_base[a_entry[s]];
      for_width[s]     = a_width[s];
      for_start[s]     = header_start[a_entry[s]];
      for_bit[s]       = {for_start[s], 9'd0} + 22'(a_low[s]) + 22'({a_high[s], 3'd0});
      for_bit_next[s]  = {for_start[s], 9'd0} + 22'(a_low[s]) + 22'({a_high[s], 3'd0}) + 22'd64;
      for_line[s]      = for_bit[s][21:9];
      for_bank[s]      = for_bit[s][8:6];
      for_cross[s]     = (7'(for_bit[s][5:0]) + 7'(for_width[s])) > 7'd64;
      for_line_next[s] = for_bit_next[s][21:9];
    end
  end

  // ==========================================================================
  // Stage B: BSS byte addresses
  // ==========================================================================

  logic [7:0][3:0][12:0]        byte_address;
  logic                         split;
  logic [7:0][3:0][2:0]         byte_bank;
  logic [7:0][3:0][6:0]         byte_line;

  assign split = a_split;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      byte_address[s][0] = a_position[s][12:0];
      byte_address[s][1] = a_position[s][12:0] + stride_1;
      byte_address[s][2] = a_position[s][12:0] + stride_2;
      byte_address[s][3] = a_position[s][12:0] + stride_3;
      for (int b = 0; b < 4; b++) begin
        byte_bank[s][b] = byte_address[s][b][5:3];
        byte_line[s][b] = byte_address[s][b][12:6];
      end
    end
  end

  // ==========================================================================
  // Stage B: phase sequence
  // ==========================================================================

  // A group is issued as one phase per half (two phases) or per stream (four
  // phases when split), then the job-end marker when the beat was the last.
  logic [2:0]                   data_phases;
  logic                         marker_phase;

  always_comb begin
    if (~(|a_slot_valid)) begin
      data_phases = 3'd0;
    end else if (job_format == FORMAT_FOR) begin
      data_phases = 3'd1;
    end else if (split) begin
      data_phases = 3'd4;
    end else begin
      data_phases = 3'd2;
    end
    marker_phase = (a_phase == data_phases);
    a_done       = a_valid & out_ready & (a_phase + 3'd1 == data_phases + {2'b00, a_last});
  end

  assign stage_a_free = ~a_valid | a_done;

  // ==========================================================================
  // Stage B: gather records
  // ==========================================================================

  logic       [7:0]             b_valid;
  sge_grant_t [7:0]             b_gather;
  logic       [7:0][BANKS-1:0]  b_mask_a;
  logic       [7:0][BANKS-1:0]  b_mask_b;
  logic       [7:0][6:0]        b_line_a;
  logic       [7:0][6:0]        b_line_b;
  logic       [7:0][12:0]       b_last_line;

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      b_valid[s]              = a_valid & a_slot_valid[s] & ~marker_phase;
      b_gather[s]             = '0;
      b_gather[s].valid       = 1'b1;
      b_gather[s].stamp       = a_stamp;
      b_mask_a[s]             = '0;
      b_mask_b[s]             = '0;
      b_line_a[s]             = '0;
      b_line_b[s]             = '0;
      b_last_line[s]          = '0;

      if (marker_phase) begin
        b_valid[s]            = a_valid & (s == 0);
        b_gather[s].job_end   = 1'b1;
        b_gather[s].bss       = job_format;
      end else if (job_format == FORMAT_FOR) begin
        b_gather[s].bank_a    = for_bank[s];
        b_gather[s].offset_a  = for_bit[s][5:0];
        b_gather[s].bank_b    = for_bank[s] + 3'd1;
        b_gather[s].width     = for_width[s];
        b_gather[s].base      = for_base[s];
        b_gather[s].final_part = 1'b1;
        b_mask_a[s]           = BANKS'(1) << for_bank[s];
        b_line_a[s]           = for_line[s][6:0];
        b_line_b[s]           = for_line_next[s][6:0];
        b_last_line[s]        = for_line[s];
        if (for_cross[s]) begin
          b_mask_b[s]         = BANKS'(1) << (for_bank[s] + 3'd1);
          b_last_line[s]      = for_line_next[s];
        end
      end else if (split) begin
        b_gather[s].bss          = 1'b1;
        b_gather[s].bank_a       = byte_bank[s][a_phase[1:0]];
        b_gather[s].offset_a     = {byte_address[s][a_phase[1:0]][2:0], 3'b000};
        b_gather[s].byte_a_en    = 1'b1;
        b_gather[s].byte_a_index = a_phase[1:0];
        b_gather[s].final_part   = (a_phase == 3'd3);
        b_mask_a[s]              = BANKS'(1) << byte_bank[s][a_phase[1:0]];
        b_line_a[s]              = byte_line[s][a_phase[1:0]];
        b_last_line[s]           = 13'(byte_line[s][a_phase[1:0]]);
      end else begin
        b_gather[s].bss          = 1'b1;
        b_gather[s].bank_a       = byte_bank[s][{a_phase[0], 1'b0}];
        b_gather[s].offset_a     = {byte_address[s][{a_phase[0], 1'b0}][2:0], 3'b000};
        b_gather[s].bank_b       = byte_bank[s][{a_phase[0], 1'b1}];
        b_gather[s].offset_b     = {byte_address[s][{a_phase[0], 1'b1}][2:0], 3'b000};
        b_gather[s].byte_a_en    = 1'b1;
        b_gather[s].byte_a_index = {a_phase[0], 1'b0};
        b_gather[s].byte_b_en    = 1'b1;
        b_gather[s].byte_b_index = {a_phase[0], 1'b1};
        b_gather[s].final_part   = a_phase[0];
        b_mask_a[s]              = BANKS'(1) << byte_bank[s][{a_phase[0], 1'b0}];
        b_mask_b[s]              = BANKS'(1) << byte_bank[s][{a_phase[0], 1'b1}];
        b_line_a[s]              = byte_line[s][{a_phase[0], 1'b0}];
        b_line_b[s]              = byte_line[s][{a_phase[0], 1'b1}];
        b_last_line[s]           = 13'(b_line_a[s] > b_line_b[s] ? b_line_a[s] : b_line_b[s]);
      end
    end
  end

  // ==========================================================================
  // Output register
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else if (out_ready) begin
      out_valid <= b_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (out_ready) begin
      out_gather    <= b_gather;
      out_mask_a    <= b_mask_a;
      out_mask_b    <= b_mask_b;
      out_line_a    <= b_line_a;
      out_line_b    <= b_line_b;
      out_last_line <= b_last_line;
      for (int s = 0; s < 8; s++) begin
        out_lane[s] <= LANE_BITS'(s);
      end
    end
  end

  // start line of the last block that stage B has taken
  always_ff @(posedge clk) begin
    if (job_start) begin
      last_start <= '0;
    end else if (a_valid && out_ready && a_phase == 3'd0) begin
      for (int s = 0; s < 8; s++) begin
        if (a_slot_valid[s]) begin
          last_start <= for_start[s];
        end
      end
    end
  end

  // ==========================================================================
  // Release of headers and lines
  // ==========================================================================

  logic                         first_good_miss;
  logic                         head_has_good;
  logic [8:0]                   first_good_block;

  always_comb begin
    logic found;
    found            = 1'b0;
    first_good_miss  = 1'b0;
    first_good_block = last_block;
    for (int k = 0; k < 8; k++) begin
      if (good[k] && !found) begin
        found            = 1'b1;
        first_good_miss  = miss[k];
        first_good_block = block[k];
      end
    end
    head_has_good = found;
  end

  assign a_block = 9'(a_position[0] >> (7 + job_block));

  // Oldest block that a waiting or future position may still look up. It
  // is registered, so the header table is released a cycle late. Positions
  // ascend, so the late value is never above the true one, and a new job
  // starts from block 0.
  logic                         block_valid_now;
  logic [8:0]                   block_oldest_now;

  always_comb begin
    block_valid_now  = 1'b1;
    block_oldest_now = last_block;
    if (a_valid && a_slot_valid[0] && a_phase == 3'd0) begin
      block_oldest_now = a_block;
    end else if (head_has_good) begin
      block_oldest_now = first_good_block;
    end else if (positions_done) begin
      block_valid_now  = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      block_valid  <= 1'b1;
      block_oldest <= '0;
    end else begin
      block_valid  <= block_valid_now;
      block_oldest <= block_oldest_now;
    end
  end

  // Lowest line that a waiting or future position of this stage may read.
  always_comb begin
    floor_valid = 1'b1;
    floor_line  = last_start;
    if (|out_valid && !out_gather[0].job_end) begin
      floor_line = {out_last_line[0][12:7], out_line_a[0]};
      if (out_line_a[0] > out_last_line[0][6:0]) begin
        floor_line = floor_line - 13'd128;
      end
    end else if (a_valid && a_slot_valid[0] && a_phase == 3'd0) begin
      floor_line = for_start[0];
    end else if (first_good_miss) begin
      floor_line = lines_done;
    end else if (positions_done && !head_valid) begin
      floor_valid = 1'b0;
    end
  end

endmodule
