// ============================================================================
// sge_slice.sv: one gather slice, banks, lanes and packer
// ============================================================================

module sge_slice
  import sge_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_en,
  input  logic [11:0]         scan_in,
  output logic [11:0]         scan_out,

  // job
  input  logic                job_valid,
  output logic                job_ready,
  input  logic                job_format,
  input  logic [1:0]          job_block,
  input  logic [15:0]         job_rows,
  output logic                job_done,

  // memory stream
  input  logic [511:0]        mem_tdata,
  input  logic                mem_tvalid,
  input  logic                mem_tlast,
  output logic                mem_tready,

  // selection link
  input  logic [127:0]        sel_data,
  input  logic [7:0]          sel_keep,
  input  logic                sel_last,
  input  logic                sel_valid,
  output logic                sel_ready,

  // result stream
  output logic [511:0]        res_tdata,
  output logic [63:0]         res_tkeep,
  output logic                res_tlast,
  output logic                res_tvalid,
  input  logic                res_tready,

  // statistics
  output logic [4:0]          stat_values,
  output logic [3:0]          stat_errors
);

  // Scan chains are stitched by the flow after placement.
  assign scan_out = '0;

  // ==========================================================================
  // Nets
  // ==========================================================================

  logic                                job_start;
  logic                                format;
  logic [1:0]                          block_code;
  logic [15:0]                         rows;
  logic [12:0]                         stride_1;
  logic [12:0]                         stride_2;
  logic [12:0]                         stride_3;
  logic [9:0]                          blocks_total;
  logic [7:0]                          bss_lines;
  logic [STAMP_BITS-1:0]               now;

  logic                                release_valid;
  logic [12:0]                         release_line;
  logic                                block_valid;
  logic [8:0]                          block_oldest;
  logic                                queue_floor_valid;
  logic [12:0]                         queue_floor_line;
  logic                                mapper_floor_valid;
  logic [12:0]                         mapper_floor_line;

  logic                                write_en;
  logic [ADDR_BITS-1:0]                write_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]     write_data;
  logic [HEADERS-1:0]                  header_valid;
  logic [HEADERS-1:0][8:0]             header_block;
  logic [HEADERS-1:0][31:0]            header_base;
  logic [HEADERS-1:0][5:0]             header_width;
  logic [HEADERS-1:0][12:0]            header_start;
  logic [12:0]                         lines_done;
  logic                                ingest_done;

  logic                                err_order;
  logic                                err_range;
  logic                                err_width;
  logic                                err_tlast;

  logic       [7:0]                    mapped_valid;
  sge_grant_t [7:0]                    mapped_gather;
  logic       [7:0][BANKS-1:0]         mapped_mask_a;
  logic       [7:0][BANKS-1:0]         mapped_mask_b;
  logic       [7:0][ADDR_BITS-1:0]     mapped_line_a;
  logic       [7:0][ADDR_BITS-1:0]     mapped_line_b;
  logic       [7:0][12:0]              mapped_last_line;
  logic       [7:0][$clog2(LANES)-1:0] mapped_lane;
  logic                                mapped_ready;

  logic       [LANES-1:0]              window_valid;
  logic       [LANES-1:0]              window_resident;
  sge_grant_t [LANES-1:0]              window_gather;
  logic       [LANES-1:0][BANKS-1:0]   window_mask_a;
  logic       [LANES-1:0][BANKS-1:0]   window_mask_b;
  logic       [LANES-1:0][ADDR_BITS-1:0] window_line_a;
  logic       [LANES-1:0][ADDR_BITS-1:0] window_line_b;
  logic       [LANES-1:0][$clog2(LANES)-1:0] window_lane;
  logic       [LANES:0]                take;

  sge_grant_t [LANES-1:0]              grant;
  logic       [BANKS-1:0]              bank_read_en;
  logic       [BANKS-1:0][ADDR_BITS-1:0] bank_read_addr;
  logic       [BANKS-1:0][WORD_BITS-1:0] bank_data;

  sge_grant_t [LANES-1:0]              lane_grant;
  logic       [LANES-1:0][63:0]        lane_word_a;
  logic       [LANES-1:0][63:0]        lane_word_b;
  logic       [LANES-1:0]              value_valid;
  logic       [LANES-1:0][31:0]        value;
  logic       [LANES-1:0]              value_job_end;
  logic       [LANES-1:0][5:0]         value_stamp;

  logic                                grant_hold;
  logic                                end_sent;

  // ==========================================================================
  // Control
  // ==========================================================================

  sge_slice_ctrl u_ctrl (
    .clk                (clk),
    .rst_n              (rst_n),
    .job_valid          (job_valid),
    .job_ready          (job_ready),
    .job_format         (job_format),
    .job_block          (job_block),
    .job_rows           (job_rows),
    .job_done           (job_done),
    .job_start          (job_start),
    .format             (format),
    .block_code         (block_code),
    .rows               (rows),
    .stride_1           (stride_1),
    .stride_2           (stride_2),
    .stride_3           (stride_3),
    .blocks_total       (blocks_total),
    .bss_lines          (bss_lines),
    .ingest_done        (ingest_done),
    .end_sent           (end_sent),
    .queue_floor_valid  (queue_floor_valid),
    .queue_floor_line   (queue_floor_line),
    .mapper_floor_valid (mapper_floor_valid),
    .mapper_floor_line  (mapper_floor_line),
    .release_valid      (release_valid),
    .release_line       (release_line),
    .err_order          (err_order),
    .err_range          (err_range),
    .err_width          (err_width),
    .err_tlast          (err_tlast),
    .stat_errors        (stat_errors),
    .now                (now)
  );

  // ==========================================================================
  // Ingest and banks
  // ==========================================================================

  sge_ingest u_ingest (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_format    (format),
    .job_block     (block_code),
    .blocks_total  (blocks_total),
    .bss_lines     (bss_lines),
    .mem_tdata     (mem_tdata),
    .mem_tvalid    (mem_tvalid),
    .mem_tlast     (mem_tlast),
    .mem_tready    (mem_tready),
    .release_valid (release_valid),
    .release_line  (release_line),
    .block_valid   (block_valid),
    .block_oldest  (block_oldest),
    .write_en      (write_en),
    .write_addr    (write_addr),
    .write_data    (write_data),
    .header_valid  (header_valid),
    .header_block  (header_block),
    .header_base   (header_base),
    .header_width  (header_width),
    .header_start  (header_start),
    .lines_done    (lines_done),
    .done          (ingest_done),
    .err_width     (err_width),
    .err_tlast     (err_tlast)
  );

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    sge_sram_128x64 u_bank (
      .clk        (clk),
      .write_en   (write_en),
      .write_addr (write_addr),
      .write_data (write_data[b]),
      .read_en    (bank_read_en[b]),
      .read_addr  (bank_read_addr[b]),
      .read_data  (bank_data[b])
    );
  end

  // ==========================================================================
  // Mapper, queue and scheduler
  // ==========================================================================

  // A slice that keeps up grants the last part of a BSS value six cycles
  // after the mapper took its beat. Any later grant means a queue.
  localparam int GRANT_AGE = 6;

  logic grant_late;

  always_comb begin
    grant_late = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      if (grant[l].valid && grant[l].bss && !grant[l].job_end
          && (6'(now - grant[l].stamp) > 6'(GRANT_AGE))) begin
        grant_late = 1'b1;
      end
    end
  end

  sge_mapper u_mapper (
    .clk           (clk),
    .rst_n         (rst_n),
    .job_start     (job_start),
    .job_format    (format),
    .job_block     (block_code),
    .job_rows      (rows),
    .stride_1      (stride_1),
    .stride_2      (stride_2),
    .stride_3      (stride_3),
    .now           (now),
    .sel_data      (sel_data),
    .sel_keep      (sel_keep),
    .sel_last      (sel_last),
    .sel_valid     (sel_valid),
    .sel_ready     (sel_ready),
    .header_valid  (header_valid),
    .header_block  (header_block),
    .header_base   (header_base),
    .header_width  (header_width),
    .header_start  (header_start),
    .lines_done    (lines_done),
    .grant_late    (grant_late),
    .out_valid     (mapped_valid),
    .out_gather    (mapped_gather),
    .out_mask_a    (mapped_mask_a),
    .out_mask_b    (mapped_mask_b),
    .out_line_a    (mapped_line_a),
    .out_line_b    (mapped_line_b),
    .out_last_line (mapped_last_line),
    .out_lane      (mapped_lane),
    .out_ready     (mapped_ready),
    .block_valid   (block_valid),
    .block_oldest  (block_oldest),
    .floor_valid   (mapper_floor_valid),
    .floor_line    (mapper_floor_line),
    .err_order     (err_order),
    .err_range     (err_range)
  );

  sge_gather_queue u_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .lines_done      (lines_done),
    .in_valid        (mapped_valid),
    .in_gather       (mapped_gather),
    .in_mask_a       (mapped_mask_a),
    .in_mask_b       (mapped_mask_b),
    .in_line_a       (mapped_line_a),
    .in_line_b       (mapped_line_b),
    .in_last_line    (mapped_last_line),
    .in_lane         (mapped_lane),
    .in_ready        (mapped_ready),
    .window_valid    (window_valid),
    .window_resident (window_resident),
    .window_gather   (window_gather),
    .window_mask_a   (window_mask_a),
    .window_mask_b   (window_mask_b),
    .window_line_a   (window_line_a),
    .window_line_b   (window_line_b),
    .window_lane     (window_lane),
    .take            (take),
    .floor_valid     (queue_floor_valid),
    .floor_line      (queue_floor_line)
  );

  sge_scheduler u_scheduler (
    .clk             (clk),
    .rst_n           (rst_n),
    .window_valid    (window_valid),
    .window_resident (window_resident),
    .window_gather   (window_gather),
    .window_mask_a   (window_mask_a),
    .window_mask_b   (window_mask_b),
    .window_line_a   (window_line_a),
    .window_line_b   (window_line_b),
    .window_lane     (window_lane),
    .grant_hold      (grant_hold),
    .take            (take),
    .grant           (grant),
    .bank_read_en    (bank_read_en),
    .bank_read_addr  (bank_read_addr)
  );

  // ==========================================================================
  // Back end
  // ==========================================================================

  sge_read_xbar u_xbar (
    .clk         (clk),
    .rst_n       (rst_n),
    .grant       (grant),
    .bank_data   (bank_data),
    .lane_grant  (lane_grant),
    .lane_word_a (lane_word_a),
    .lane_word_b (lane_word_b)
  );

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    sge_lane u_lane (
      .clk         (clk),
      .rst_n       (rst_n),
      .grant       (lane_grant[l]),
      .word_a      (lane_word_a[l]),
      .word_b      (lane_word_b[l]),
      .value_valid (value_valid[l]),
      .value       (value[l]),
      .job_end     (value_job_end[l]),
      .stamp       (value_stamp[l])
    );
  end

  sge_packer u_packer (
    .clk         (clk),
    .rst_n       (rst_n),
    .value_valid (value_valid),
    .value       (value),
    .job_end     (value_job_end),
    .stamp       (value_stamp),
    .now         (now),
    .res_tdata   (res_tdata),
    .res_tkeep   (res_tkeep),
    .res_tlast   (res_tlast),
    .res_tvalid  (res_tvalid),
    .res_tready  (res_tready),
    .grant_hold  (grant_hold),
    .end_sent    (end_sent),
    .stat_values (stat_values)
  );

endmodule
