// ============================================================================
// sge_ingest.sv: memory stream to banks and header table
// ============================================================================

module sge_ingest
  import sge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // current job
  input  logic                                  job_start,
  input  logic                                  job_format,
  input  logic       [1:0]                      job_block,
  input  logic       [9:0]                      blocks_total,
  input  logic       [7:0]                      bss_lines,

  // memory stream
  input  logic       [LINE_BITS-1:0]            mem_tdata,
  input  logic                                  mem_tvalid,
  input  logic                                  mem_tlast,
  output logic                                  mem_tready,

  // release of lines and headers
  input  logic                                  release_valid,
  input  logic       [12:0]                     release_line,
  input  logic                                  block_valid,
  input  logic       [8:0]                      block_oldest,

  // bank writes, one line to all banks
  output logic                                  write_en,
  output logic       [ADDR_BITS-1:0]            write_addr,
  output logic       [BANKS-1:0][WORD_BITS-1:0] write_data,

  // header table
  output logic       [HEADERS-1:0]              header_valid,
  output logic       [HEADERS-1:0][8:0]         header_block,
  output logic       [HEADERS-1:0][31:0]        header_base,
  output logic       [HEADERS-1:0][5:0]         header_width,
  output logic       [HEADERS-1:0][12:0]        header_start,

  // progress and errors
  output logic       [12:0]                     lines_done,
  output logic                                  done,
  output logic                                  err_width,
  output logic                                  err_tlast
);

  // ==========================================================================
  // Input register
  // ==========================================================================

  logic                         in_valid;
  logic [LINE_BITS-1:0]         in_data;
  logic                         in_tlast;
  logic [12:0]                  in_line;
  logic [ADDR_BITS-1:0]         in_address;
  logic                         in_header;

  logic                         active;
  logic [12:0]                  accepted;
  logic                         accept;
  logic                         accept_header;

  assign accept = mem_tvalid & mem_tready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      in_data    <= mem_tdata;
      in_tlast   <= mem_tlast;
      in_line    <= accepted;
      in_address <= accepted[ADDR_BITS-1:0];
      in_header  <= accept_header;
    end
  end

  // ==========================================================================
  // Block layout from the header in the input register
  // ==========================================================================

  logic [12:0]                  header_line;
  logic [9:0]                   header_index;
  logic                         total_known;
  logic [12:0]                  total;

  logic [5:0]                   width_raw;
  logic                         width_bad;
  logic [5:0]                   width_used;
  logic [16:0]                  block_bits;
  logic [7:0]                   block_lines;
  logic                         header_now;
  logic [12:0]                  header_line_now;
  logic [9:0]                   header_index_now;
  logic                         total_known_now;
  logic [12:0]                  total_now;
  logic [10:0]                  table_limit;
  logic [1:0]                   table_open_at;
  logic                         last_block_held;
  logic                         last_block_after;
  logic                         header_single;
  logic                         header_double;

  assign width_raw  = in_data[37:32];
  assign width_bad  = (width_raw == 6'd0) | (width_raw > 6'd32);
  assign width_used = width_bad ? 6'd32 : width_raw;

  // lines of a block: ceil((64 + BLOCK * width) / 512)
  assign block_bits  = 17'd575 + (17'(width_used) << (7 + job_block));
  assign block_lines = 8'(block_bits >> 9);

  assign header_now = in_valid & in_header;

  always_comb begin
    header_line_now  = header_line;
    header_index_now = header_index;
    total_known_now  = total_known;
    total_now        = total;
    if (header_now) begin
      header_line_now  = in_line + 13'(block_lines);
      header_index_now = header_index + 10'd1;
      if (last_block_held) begin
        total_known_now = 1'b1;
        total_now       = in_line + 13'(block_lines);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      header_line  <= '0;
      header_index <= '0;
      total_known  <= (job_format == FORMAT_BSS);
      total        <= 13'(bss_lines);
    end else begin
      header_line  <= header_line_now;
      header_index <= header_index_now;
      total_known  <= total_known_now;
      total        <= total_now;
    end
  end


  // ==========================================================================
  // Stream ready
  // ==========================================================================

  // The ready for the next cycle is worked out twice, for a line taken in
  // this cycle and for none, and mem_tvalid only picks one at the end. That
  // keeps the memory stream's input delay off the comparisons.
  logic [1:0][12:0]             next_line;
  logic [1:0]                   window_open;
  logic [1:0]                   line_open;
  logic                         table_open;
  logic                         table_open_after;
  logic                         ready_next;

  // A header of block b takes table entry b mod 16 from block b - 16. Each
  // test is made for the index as held and as advanced by a header in the
  // input register, so the header's own decode stays off the compare.

  assign table_limit      = {2'b00, block_oldest} + 11'd16;
  assign table_open_at[0] = ~block_valid | ({1'b0, header_index} + 11'd1 < table_limit);
  assign table_open_at[1] = ~block_valid | ({1'b0, header_index} + 11'd2 < table_limit);
  assign table_open       = header_now ? table_open_at[0] : (~block_valid | ({1'b0, header_index} < table_limit));
  assign table_open_after = header_now ? table_open_at[1] : table_open_at[0];

  assign last_block_held  = (header_index + 10'd1 == blocks_total);
  assign last_block_after = (header_index + 10'd2 == blocks_total);

  // While a header sits in the input register, accepted is in_line + 1, so
  // every compare against the next header or the job's end reduces to the
  // block's line count.
  assign header_single = (block_lines == 8'd1);
  assign header_double = (block_lines == 8'd2);

  always_comb begin
    if (header_now) begin
      accept_header = (job_format == FORMAT_FOR) & header_single & ~last_block_held;
    end else begin
      accept_header = (job_format == FORMAT_FOR) & (accepted == header_line) & (header_index != blocks_total);
    end
  end

  // A block takes a second line when BLOCK x width exceeds 448 bits, which
  // the width field of the line now on the stream shows in time for the
  // next ready. Bad widths count as 32.
  logic [5:0]                   stream_width;
  logic                         stream_multi_line;

  assign stream_width = mem_tdata[37:32];

  always_comb begin
    case (job_block)
      2'd0:    stream_multi_line = (stream_width >= 6'd4);
      2'd1:    stream_multi_line = (stream_width >= 6'd2);
      default: stream_multi_line = 1'b1;
    endcase
    if (stream_width == 6'd0) begin
      stream_multi_line = 1'b1;
    end
  end

  // The line after a header that is only now taken is either more of the
  // same block, the next header, or past the job's end. It is taken at once
  // unless it is a header with no table entry free or lies past the end.
  always_comb begin
    for (int taken = 0; taken < 2; taken++) begin
      next_line[taken]   = accepted + 13'(taken);
      // Line L overwrites line L - 128 in every bank.
      window_open[taken] = ~release_valid | ({1'b0, next_line[taken]} < {1'b0, release_line} + 14'd128);
      if (header_now) begin
        if (taken == 1 && job_format == FORMAT_FOR && header_single && !last_block_held) begin
          line_open[taken] = stream_multi_line | (~last_block_after & table_open_at[1]);
        end else if (last_block_held) begin
          line_open[taken] = 8'(taken + 1) < block_lines;
        end else if (taken == 0 ? header_single : header_double) begin
          line_open[taken] = table_open_at[0];
        end else begin
          line_open[taken] = 1'b1;
        end
      end else begin
        if (taken == 1 && accept_header) begin
          line_open[taken] = stream_multi_line | (~last_block_held & table_open_at[0]);
        end else if (total_known) begin
          line_open[taken] = next_line[taken] < total;
        end else if (next_line[taken] == header_line) begin
          line_open[taken] = table_open;
        end else begin
          line_open[taken] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    if (accept) begin
      ready_next = window_open[1] & line_open[1];
    end else begin
      ready_next = window_open[0] & line_open[0];
    end
    ready_next = ready_next & active & ~job_start;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active     <= 1'b0;
      mem_tready <= 1'b0;
    end else begin
      if (job_start) begin
        active <= 1'b1;
      end else if (done) begin
        active <= 1'b0;
      end
      mem_tready <= ready_next;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      accepted <= '0;
    end else if (accept) begin
      accepted <= accepted + 13'd1;
    end
  end

  // ==========================================================================
  // Bank writes and progress
  // ==========================================================================

  logic                         last_expected;

  assign write_en   = in_valid;
  // The banks' write address has its own copy of the line's low bits, so the
  // macro pins do not load the header arithmetic.
  assign write_addr = in_address;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      write_data[b] = in_data[WORD_BITS*b +: WORD_BITS];
    end
  end

  always_comb begin
    if (header_now && last_block_held) begin
      last_expected = header_single;
    end else begin
      last_expected = total_known & (in_line + 13'd1 == total);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_done <= '0;
      done       <= 1'b0;
    end else if (job_start) begin
      lines_done <= '0;
      done       <= 1'b0;
    end else if (in_valid) begin
      lines_done <= lines_done + 13'd1;
      if (last_expected) begin
        done <= 1'b1;
      end
    end
  end

  assign err_tlast = in_valid & (in_tlast != last_expected);
  assign err_width = header_now & width_bad;

  // ==========================================================================
  // Header table
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_valid <= '0;
    end else if (job_start) begin
      header_valid <= '0;
    end else if (header_now) begin
      header_valid[header_index[3:0]] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (header_now) begin
      header_block[header_index[3:0]] <= header_index[8:0];
      header_base[header_index[3:0]]  <= in_data[31:0];
      header_width[header_index[3:0]] <= width_used;
      header_start[header_index[3:0]] <= in_line;
    end
  end

endmodule
