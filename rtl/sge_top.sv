// ============================================================================
// sge_top.sv: gather engine top with eight slices
// ============================================================================

module sge_top (
  // clock, reset and test
  input  logic         clk,
  input  logic         rst_n,
  input  logic         apb_pclk,
  input  logic         apb_presetn,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out,

  // memory streams
  input  logic [511:0] mem0_tdata,
  input  logic         mem0_tvalid,
  input  logic         mem0_tlast,
  output logic         mem0_tready,

  input  logic [511:0] mem1_tdata,
  input  logic         mem1_tvalid,
  input  logic         mem1_tlast,
  output logic         mem1_tready,

  input  logic [511:0] mem2_tdata,
  input  logic         mem2_tvalid,
  input  logic         mem2_tlast,
  output logic         mem2_tready,

  input  logic [511:0] mem3_tdata,
  input  logic         mem3_tvalid,
  input  logic         mem3_tlast,
  output logic         mem3_tready,

  input  logic [511:0] mem4_tdata,
  input  logic         mem4_tvalid,
  input  logic         mem4_tlast,
  output logic         mem4_tready,

  input  logic [511:0] mem5_tdata,
  input  logic         mem5_tvalid,
  input  logic         mem5_tlast,
  output logic         mem5_tready,

  input  logic [511:0] mem6_tdata,
  input  logic         mem6_tvalid,
  input  logic         mem6_tlast,
  output logic         mem6_tready,

  input  logic [511:0] mem7_tdata,
  input  logic         mem7_tvalid,
  input  logic         mem7_tlast,
  output logic         mem7_tready,

  // selection links
  input  logic [127:0] sel0_data,
  input  logic [7:0]   sel0_keep,
  input  logic         sel0_last,
  input  logic         sel0_valid,
  output logic         sel0_ready,

  input  logic [127:0] sel1_data,
  input  logic [7:0]   sel1_keep,
  input  logic         sel1_last,
  input  logic         sel1_valid,
  output logic         sel1_ready,

  input  logic [127:0] sel2_data,
  input  logic [7:0]   sel2_keep,
  input  logic         sel2_last,
  input  logic         sel2_valid,
  output logic         sel2_ready,

  input  logic [127:0] sel3_data,
  input  logic [7:0]   sel3_keep,
  input  logic         sel3_last,
  input  logic         sel3_valid,
  output logic         sel3_ready,

  input  logic [127:0] sel4_data,
  input  logic [7:0]   sel4_keep,
  input  logic         sel4_last,
  input  logic         sel4_valid,
  output logic         sel4_ready,

  input  logic [127:0] sel5_data,
  input  logic [7:0]   sel5_keep,
  input  logic         sel5_last,
  input  logic         sel5_valid,
  output logic         sel5_ready,

  input  logic [127:0] sel6_data,
  input  logic [7:0]   sel6_keep,
  input  logic         sel6_last,
  input  logic         sel6_valid,
  output logic         sel6_ready,

  input  logic [127:0] sel7_data,
  input  logic [7:0]   sel7_keep,
  input  logic         sel7_last,
  input  logic         sel7_valid,
  output logic         sel7_ready,

  // result streams
  output logic [511:0] res0_tdata,
  output logic [63:0]  res0_tkeep,
  output logic         res0_tlast,
  output logic         res0_tvalid,
  input  logic         res0_tready,

  output logic [511:0] res1_tdata,
  output logic [63:0]  res1_tkeep,
  output logic         res1_tlast,
  output logic         res1_tvalid,
  input  logic         res1_tready,

  output logic [511:0] res2_tdata,
  output logic [63:0]  res2_tkeep,
  output logic         res2_tlast,
  output logic         res2_tvalid,
  input  logic         res2_tready,

  output logic [511:0] res3_tdata,
  output logic [63:0]  res3_tkeep,
  output logic         res3_tlast,
  output logic         res3_tvalid,
  input  logic         res3_tready,

  output logic [511:0] res4_tdata,
  output logic [63:0]  res4_tkeep,
  output logic         res4_tlast,
  output logic         res4_tvalid,
  input  logic         res4_tready,

  output logic [511:0] res5_tdata,
  output logic [63:0]  res5_tkeep,
  output logic         res5_tlast,
  output logic         res5_tvalid,
  input  logic         res5_tready,

  output logic [511:0] res6_tdata,
  output logic [63:0]  res6_tkeep,
  output logic         res6_tlast,
  output logic         res6_tvalid,
  input  logic         res6_tready,

  output logic [511:0] res7_tdata,
  output logic [63:0]  res7_tkeep,
  output logic         res7_tlast,
  output logic         res7_tvalid,
  input  logic         res7_tready,

  // job interface
  input  logic         job_valid,
  output logic         job_ready,
  input  logic [2:0]   job_slice,
  input  logic         job_format,
  input  logic [1:0]   job_block,
  input  logic [15:0]  job_rows,
  output logic [7:0]   job_busy,
  output logic [7:0]   job_done,

  // APB
  input  logic [11:0]  apb_paddr,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr
);

  // ==========================================================================
  // signals
  // ==========================================================================

  // core-side registers of each slice
  localparam logic [1:0] REGISTER_VALUES = 2'd0;
  localparam logic [1:0] REGISTER_JOBS   = 2'd1;
  localparam logic [1:0] REGISTER_ERRORS = 2'd2;
  localparam logic [1:0] REGISTER_CLEAR  = 2'd3;

  logic                core_reset_n;
  logic                reset_root_n_q;
  logic                reset_control_n_q;
  logic [7:0]          reset_slice_n_q;
  logic                apb_reset_n;
  logic                apb_reset_n_q;
  logic                regs_pready;

  logic [7:0]          mem_ready;
  logic [7:0]          sel_ready;
  logic [7:0]          res_valid;
  logic                job_ready_core;
  logic [7:0]          job_busy_core;
  logic [7:0]          job_busy_next;
  logic [7:0]          job_done_core;
  logic [7:0]          throttle;

  logic [7:0][511:0]   slice_mem_tdata;
  logic [7:0]          slice_mem_tvalid;
  logic [7:0]          slice_mem_tlast;
  logic [7:0]          slice_mem_tready;
  logic [7:0][127:0]   slice_sel_data;
  logic [7:0][7:0]     slice_sel_keep;
  logic [7:0]          slice_sel_last;
  logic [7:0]          slice_sel_valid;
  logic [7:0]          slice_sel_ready;
  logic [7:0][511:0]   slice_res_tdata;
  logic [7:0][63:0]    slice_res_tkeep;
  logic [7:0]          slice_res_tlast;
  logic [7:0]          slice_res_tvalid;
  logic [7:0]          slice_res_tready;
  logic [7:0]          slice_job_valid;
  logic [7:0]          slice_job_ready;
  logic [7:0]          slice_job_format;
  logic [7:0][1:0]     slice_job_block;
  logic [7:0][15:0]    slice_job_rows;
  logic [7:0]          slice_job_done;
  logic [7:0][4:0]     slice_stat_values;
  logic [7:0][3:0]     slice_stat_errors;

  logic                cdc_start;
  logic                cdc_write;
  logic [4:0]          cdc_address;
  logic [4:0]          cdc_wdata;
  logic                cdc_done;
  logic                cdc_error;
  logic [31:0]         cdc_rdata;
  logic                cdc_core_ready;
  logic [7:0]          cdc_busy;
  logic [7:0]          dist_start;
  logic [7:0]          dist_drop;
  logic                dist_format;
  logic [1:0]          dist_block;
  logic [15:0]         dist_rows;
  logic [7:0]          stage_done;
  logic [7:0]          stage_busy;
  logic [7:0]          res_ready;
  logic [7:0]          res_last;

  logic [8:0]          access_valid;
  logic [8:0]          access_write;
  logic [8:0][4:0]     access_address;
  logic [8:0][4:0]     access_wdata;
  logic [8:0]          answer_valid;
  logic [8:0][31:0]    answer_data;

  // ==========================================================================
  // resets
  // ==========================================================================

  sge_reset_sync u_core_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_n)
  );

  sge_reset_sync u_apb_reset_sync (
    .clk        (apb_pclk),
    .rst_n      (apb_presetn),
    .test_mode  (test_mode),
    .rst_sync_n (apb_reset_n)
  );

  // The APB reset reaches its registers through one register stage, so that
  // the synchronizer's output feeds a single flop, as the core reset does.
  // The synchronizer's output still gates pready, which falls at once.
  always_ff @(posedge apb_pclk) begin
    apb_reset_n_q <= apb_reset_n;
  end

  assign apb_pready = regs_pready & apb_reset_n;

  // Two register stages carry the core reset, one at the centre of the row
  // and one beside each slice and beside the control logic. The copies are
  // equal on purpose and must not be merged.
  always_ff @(posedge clk) begin
    reset_root_n_q <= core_reset_n;
  end

  always_ff @(posedge clk) begin
    reset_control_n_q <= reset_root_n_q;
    reset_slice_n_q   <= {8{reset_root_n_q}};
  end

  // ==========================================================================
  // port handshakes
  // ==========================================================================

  // The ready and valid outputs are gated by the synchronizer's output, so
  // they fall as soon as rst_n is asserted, before the reset tree has acted.

  assign mem0_tready = mem_ready[0] & core_reset_n;
  assign mem1_tready = mem_ready[1] & core_reset_n;
  assign mem2_tready = mem_ready[2] & core_reset_n;
  assign mem3_tready = mem_ready[3] & core_reset_n;
  assign mem4_tready = mem_ready[4] & core_reset_n;
  assign mem5_tready = mem_ready[5] & core_reset_n;
  assign mem6_tready = mem_ready[6] & core_reset_n;
  assign mem7_tready = mem_ready[7] & core_reset_n;
  assign sel0_ready = sel_ready[0] & core_reset_n;
  assign sel1_ready = sel_ready[1] & core_reset_n;
  assign sel2_ready = sel_ready[2] & core_reset_n;
  assign sel3_ready = sel_ready[3] & core_reset_n;
  assign sel4_ready = sel_ready[4] & core_reset_n;
  assign sel5_ready = sel_ready[5] & core_reset_n;
  assign sel6_ready = sel_ready[6] & core_reset_n;
  assign sel7_ready = sel_ready[7] & core_reset_n;
  assign res0_tvalid = res_valid[0] & core_reset_n;
  assign res1_tvalid = res_valid[1] & core_reset_n;
  assign res2_tvalid = res_valid[2] & core_reset_n;
  assign res3_tvalid = res_valid[3] & core_reset_n;
  assign res4_tvalid = res_valid[4] & core_reset_n;
  assign res5_tvalid = res_valid[5] & core_reset_n;
  assign res6_tvalid = res_valid[6] & core_reset_n;
  assign res7_tvalid = res_valid[7] & core_reset_n;

  assign job_ready = job_ready_core & core_reset_n;
  assign job_busy  = job_busy_core & {8{core_reset_n}};
  assign job_done  = job_done_core & {8{core_reset_n}};

  assign res_ready = {res7_tready, res6_tready, res5_tready, res4_tready,
                      res3_tready, res2_tready, res1_tready, res0_tready};
  assign res_last  = {res7_tlast, res6_tlast, res5_tlast, res4_tlast,
                      res3_tlast, res2_tlast, res1_tlast, res0_tlast};

  // The constraints give the gates' path from the synchronizer three cycles
  // on release. That holds because the reset tree keeps every gated flop at
  // 0 for the first three cycles after the synchronizer's output rises, and
  // this assertion checks it in simulation.
  assert property (@(posedge clk)
    ((core_reset_n && !$past(core_reset_n)) ||
     ($past(core_reset_n) && !$past(core_reset_n, 2)) ||
     ($past(core_reset_n, 2) && !$past(core_reset_n, 3)))
    |-> ({mem_ready, sel_ready, res_valid, job_ready_core, job_busy_core, job_done_core} == '0))
    else $error("gated port flop set within three cycles of the core reset release");

  // chains are stitched after synthesis
  assign scan_out = 16'h0000;

  // ==========================================================================
  // APB registers and crossing
  // ==========================================================================

  sge_apb_regs u_apb_regs (
    .clk          (apb_pclk),
    .rst_n        (apb_reset_n_q),
    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (regs_pready),
    .apb_pslverr  (apb_pslverr),
    .core_start   (cdc_start),
    .core_write   (cdc_write),
    .core_address (cdc_address),
    .core_wdata   (cdc_wdata),
    .core_done    (cdc_done),
    .core_error   (cdc_error),
    .core_rdata   (cdc_rdata),
    .core_ready   (cdc_core_ready),
    .core_busy    (cdc_busy)
  );

  sge_cdc u_cdc (
    .apb_clk         (apb_pclk),
    .apb_rst_n       (apb_reset_n_q),
    .apb_start       (cdc_start),
    .apb_write       (cdc_write),
    .apb_address     (cdc_address),
    .apb_wdata       (cdc_wdata),
    .apb_done        (cdc_done),
    .apb_error       (cdc_error),
    .apb_rdata       (cdc_rdata),
    .apb_core_ready  (cdc_core_ready),
    .apb_busy        (cdc_busy),
    .core_clk        (clk),
    .core_rst_n      (reset_control_n_q),
    .core_busy       (job_busy_core),
    .command_valid   (access_valid[0]),
    .command_write   (access_write[0]),
    .command_address (access_address[0]),
    .command_wdata   (access_wdata[0]),
    .command_done    (answer_valid[0]),
    .command_rdata   (answer_data[0])
  );

  // ==========================================================================
  // job distributor
  // ==========================================================================

  sge_job_dist u_job_dist (
    .clk          (clk),
    .rst_n        (reset_control_n_q),
    .job_valid    (job_valid),
    .job_ready    (job_ready_core),
    .job_slice    (job_slice),
    .job_format   (job_format),
    .job_block    (job_block),
    .job_rows     (job_rows),
    .job_busy     (job_busy_core),
    .busy_next    (job_busy_next),
    .job_done     (job_done_core),
    .slice_start  (dist_start),
    .slice_drop   (dist_drop),
    .slice_format (dist_format),
    .slice_block  (dist_block),
    .slice_rows   (dist_rows),
    .slice_done   (stage_done),
    .throttle     (throttle)
  );

  // ==========================================================================
  // slice stages
  // ==========================================================================

  // Each slice has a stage of its own beside it, which holds the job
  // handover, the slice's counters and error flags, and one step of the
  // register access chain. Commands run east along the row and answers run
  // back west, one slice per cycle, so no register access crosses the row
  // in one cycle. One access is in flight at a time, so answers never meet.

  assign answer_valid[8] = 1'b0;
  assign answer_data[8]  = 32'd0;

  for (genvar k = 0; k < 8; k++) begin : g_slice_stage

    logic        hit;
    logic        access_valid_q;
    logic        access_write_q;
    logic [4:0]  access_address_q;
    logic [4:0]  access_wdata_q;
    logic        hit_q;
    logic        clear_q;
    logic [4:0]  flag_clear_q;
    logic [1:0]  register_q;
    logic [31:0] read_data;
    logic        answer_valid_q;
    logic [31:0] answer_data_q;

    logic [4:0]  stat_values_q;
    logic [3:0]  stat_errors_q;
    logic [31:0] values_q;
    logic [31:0] jobs_q;
    logic [4:0]  errors_q;

    logic        job_pending_q;
    logic        job_format_q;
    logic [1:0]  job_block_q;
    logic [15:0] job_rows_q;
    logic        busy_q;
    logic        tlast_in;
    logic        tlast_out;
    logic        tlast_held_q;
    logic        done_wait_q;
    logic        done_release;
    logic        done_q;

    // register access chain
    always_ff @(posedge clk) begin
      if (!reset_slice_n_q[k]) begin
        access_valid_q <= 1'b0;
      end else begin
        access_valid_q <= access_valid[k];
      end
    end

    always_ff @(posedge clk) begin
      access_write_q   <= access_write[k];
      access_address_q <= access_address[k];
      access_wdata_q   <= access_wdata[k];
    end

    assign access_valid[k + 1]   = access_valid_q;
    assign access_write[k + 1]   = access_write_q;
    assign access_address[k + 1] = access_address_q;
    assign access_wdata[k + 1]   = access_wdata_q;

    // decode and answer
    assign hit = access_valid_q & (access_address_q[4:2] == 3'(k));

    always_ff @(posedge clk) begin
      if (!reset_slice_n_q[k]) begin
        hit_q          <= 1'b0;
        clear_q        <= 1'b0;
        flag_clear_q   <= 5'd0;
        answer_valid_q <= 1'b0;
      end else begin
        hit_q          <= hit;
        clear_q        <= hit & access_write_q & (access_address_q[1:0] == REGISTER_CLEAR) & access_wdata_q[0];
        flag_clear_q   <= {5{hit & access_write_q & (access_address_q[1:0] == REGISTER_ERRORS)}} & access_wdata_q;
        answer_valid_q <= hit_q | answer_valid[k + 1];
      end
    end

    always_ff @(posedge clk) begin
      register_q    <= access_address_q[1:0];
      answer_data_q <= hit_q ? read_data : answer_data[k + 1];
    end

    always_comb begin
      case (register_q)
        REGISTER_VALUES: read_data = values_q;
        REGISTER_JOBS:   read_data = jobs_q;
        REGISTER_ERRORS: read_data = {27'd0, errors_q};
        default:         read_data = 32'd0;
      endcase
    end

    assign answer_valid[k] = answer_valid_q;
    assign answer_data[k]  = answer_data_q;

    // A clear restarts a counter from the count of its own cycle, so no value
    // is lost. The clear selects after the adder to keep it off the carry
    // path. A flag that is set and cleared in one cycle stays set.
    always_ff @(posedge clk) begin
      if (!reset_slice_n_q[k]) begin
        stat_values_q <= 5'd0;
        stat_errors_q <= 4'd0;
        values_q      <= 32'd0;
        jobs_q        <= 32'd0;
        errors_q      <= 5'd0;
      end else begin
        stat_values_q <= slice_stat_values[k];
        stat_errors_q <= slice_stat_errors[k];
        values_q      <= clear_q ? 32'(stat_values_q) : values_q + 32'(stat_values_q);
        jobs_q        <= clear_q ? 32'(done_q) : jobs_q + 32'(done_q);
        errors_q      <= (errors_q & ~flag_clear_q) | {dist_drop[k], stat_errors_q};
      end
    end

    // job handover
    always_ff @(posedge clk) begin
      if (!reset_slice_n_q[k]) begin
        job_pending_q <= 1'b0;
        busy_q        <= 1'b0;
      end else begin
        job_pending_q <= (job_pending_q & ~slice_job_ready[k]) | dist_start[k];
        busy_q        <= (busy_q & ~slice_job_done[k]) | dist_start[k];
      end
    end

    always_ff @(posedge clk) begin
      if (dist_start[k]) begin
        job_format_q <= dist_format;
        job_block_q  <= dist_block;
        job_rows_q   <= dist_rows;
      end
    end

    assign slice_job_valid[k]  = job_pending_q;
    assign slice_job_format[k] = job_format_q;
    assign slice_job_block[k]  = job_block_q;
    assign slice_job_rows[k]   = job_rows_q;
    // The memory register slice loads its ready from stage_busy of the
    // cycle before. stage_busy falls at least three cycles ahead of
    // job_busy, so the memory stream takes no line once job_busy is low.
    assign stage_busy[k]       = busy_q;

    // The slice ends its job once the tlast beat has entered the result
    // register slice, which may still hold it. The end is passed on only
    // after that beat has left the port, so job_done never runs ahead of it.
    assign tlast_in     = slice_res_tvalid[k] & slice_res_tready[k] & slice_res_tlast[k];
    assign tlast_out    = res_valid[k] & res_ready[k] & res_last[k];
    assign done_release = done_wait_q & ~tlast_held_q;

    always_ff @(posedge clk) begin
      if (!reset_slice_n_q[k]) begin
        tlast_held_q <= 1'b0;
        done_wait_q  <= 1'b0;
        done_q       <= 1'b0;
      end else begin
        tlast_held_q <= (tlast_held_q & ~tlast_out) | tlast_in;
        done_wait_q  <= (done_wait_q & ~done_release) | slice_job_done[k];
        done_q       <= done_release;
      end
    end

    assign stage_done[k] = done_q;

  end

  // ==========================================================================
  // slice 0
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_0 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[0]),
    .scan_en   (scan_en),
    .accept    (stage_busy[0]),
    .pause     (1'b0),
    .in_data   ({mem0_tlast, mem0_tdata}),
    .in_valid  (mem0_tvalid),
    .in_ready  (mem_ready[0]),
    .out_data  ({slice_mem_tlast[0], slice_mem_tdata[0]}),
    .out_valid (slice_mem_tvalid[0]),
    .out_ready (slice_mem_tready[0])
  );

  sge_link_pipe u_link_pipe_0 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[0]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[0]),
    .throttle  (throttle[0]),
    .in_data   (sel0_data),
    .in_keep   (sel0_keep),
    .in_last   (sel0_last),
    .in_valid  (sel0_valid),
    .in_ready  (sel_ready[0]),
    .out_data  (slice_sel_data[0]),
    .out_keep  (slice_sel_keep[0]),
    .out_last  (slice_sel_last[0]),
    .out_valid (slice_sel_valid[0]),
    .out_ready (slice_sel_ready[0])
  );

  sge_slice u_slice_0 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[0]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[0]),
    .job_ready   (slice_job_ready[0]),
    .job_format  (slice_job_format[0]),
    .job_block   (slice_job_block[0]),
    .job_rows    (slice_job_rows[0]),
    .job_done    (slice_job_done[0]),
    .mem_tdata   (slice_mem_tdata[0]),
    .mem_tvalid  (slice_mem_tvalid[0]),
    .mem_tlast   (slice_mem_tlast[0]),
    .mem_tready  (slice_mem_tready[0]),
    .sel_data    (slice_sel_data[0]),
    .sel_keep    (slice_sel_keep[0]),
    .sel_last    (slice_sel_last[0]),
    .sel_valid   (slice_sel_valid[0]),
    .sel_ready   (slice_sel_ready[0]),
    .res_tdata   (slice_res_tdata[0]),
    .res_tkeep   (slice_res_tkeep[0]),
    .res_tlast   (slice_res_tlast[0]),
    .res_tvalid  (slice_res_tvalid[0]),
    .res_tready  (slice_res_tready[0]),
    .stat_values (slice_stat_values[0]),
    .stat_errors (slice_stat_errors[0])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_0 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[0]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[0], slice_res_tkeep[0], slice_res_tdata[0]}),
    .in_valid  (slice_res_tvalid[0]),
    .in_ready  (slice_res_tready[0]),
    .out_data  ({res0_tlast, res0_tkeep, res0_tdata}),
    .out_valid (res_valid[0]),
    .out_ready (res0_tready)
  );

  // ==========================================================================
  // slice 1
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_1 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[1]),
    .scan_en   (scan_en),
    .accept    (stage_busy[1]),
    .pause     (1'b0),
    .in_data   ({mem1_tlast, mem1_tdata}),
    .in_valid  (mem1_tvalid),
    .in_ready  (mem_ready[1]),
    .out_data  ({slice_mem_tlast[1], slice_mem_tdata[1]}),
    .out_valid (slice_mem_tvalid[1]),
    .out_ready (slice_mem_tready[1])
  );

  sge_link_pipe u_link_pipe_1 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[1]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[1]),
    .throttle  (throttle[1]),
    .in_data   (sel1_data),
    .in_keep   (sel1_keep),
    .in_last   (sel1_last),
    .in_valid  (sel1_valid),
    .in_ready  (sel_ready[1]),
    .out_data  (slice_sel_data[1]),
    .out_keep  (slice_sel_keep[1]),
    .out_last  (slice_sel_last[1]),
    .out_valid (slice_sel_valid[1]),
    .out_ready (slice_sel_ready[1])
  );

  sge_slice u_slice_1 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[1]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[1]),
    .job_ready   (slice_job_ready[1]),
    .job_format  (slice_job_format[1]),
    .job_block   (slice_job_block[1]),
    .job_rows    (slice_job_rows[1]),
    .job_done    (slice_job_done[1]),
    .mem_tdata   (slice_mem_tdata[1]),
    .mem_tvalid  (slice_mem_tvalid[1]),
    .mem_tlast   (slice_mem_tlast[1]),
    .mem_tready  (slice_mem_tready[1]),
    .sel_data    (slice_sel_data[1]),
    .sel_keep    (slice_sel_keep[1]),
    .sel_last    (slice_sel_last[1]),
    .sel_valid   (slice_sel_valid[1]),
    .sel_ready   (slice_sel_ready[1]),
    .res_tdata   (slice_res_tdata[1]),
    .res_tkeep   (slice_res_tkeep[1]),
    .res_tlast   (slice_res_tlast[1]),
    .res_tvalid  (slice_res_tvalid[1]),
    .res_tready  (slice_res_tready[1]),
    .stat_values (slice_stat_values[1]),
    .stat_errors (slice_stat_errors[1])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_1 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[1]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[1], slice_res_tkeep[1], slice_res_tdata[1]}),
    .in_valid  (slice_res_tvalid[1]),
    .in_ready  (slice_res_tready[1]),
    .out_data  ({res1_tlast, res1_tkeep, res1_tdata}),
    .out_valid (res_valid[1]),
    .out_ready (res1_tready)
  );

  // ==========================================================================
  // slice 2
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_2 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[2]),
    .scan_en   (scan_en),
    .accept    (stage_busy[2]),
    .pause     (1'b0),
    .in_data   ({mem2_tlast, mem2_tdata}),
    .in_valid  (mem2_tvalid),
    .in_ready  (mem_ready[2]),
    .out_data  ({slice_mem_tlast[2], slice_mem_tdata[2]}),
    .out_valid (slice_mem_tvalid[2]),
    .out_ready (slice_mem_tready[2])
  );

  sge_link_pipe u_link_pipe_2 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[2]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[2]),
    .throttle  (throttle[2]),
    .in_data   (sel2_data),
    .in_keep   (sel2_keep),
    .in_last   (sel2_last),
    .in_valid  (sel2_valid),
    .in_ready  (sel_ready[2]),
    .out_data  (slice_sel_data[2]),
    .out_keep  (slice_sel_keep[2]),
    .out_last  (slice_sel_last[2]),
    .out_valid (slice_sel_valid[2]),
    .out_ready (slice_sel_ready[2])
  );

  sge_slice u_slice_2 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[2]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[2]),
    .job_ready   (slice_job_ready[2]),
    .job_format  (slice_job_format[2]),
    .job_block   (slice_job_block[2]),
    .job_rows    (slice_job_rows[2]),
    .job_done    (slice_job_done[2]),
    .mem_tdata   (slice_mem_tdata[2]),
    .mem_tvalid  (slice_mem_tvalid[2]),
    .mem_tlast   (slice_mem_tlast[2]),
    .mem_tready  (slice_mem_tready[2]),
    .sel_data    (slice_sel_data[2]),
    .sel_keep    (slice_sel_keep[2]),
    .sel_last    (slice_sel_last[2]),
    .sel_valid   (slice_sel_valid[2]),
    .sel_ready   (slice_sel_ready[2]),
    .res_tdata   (slice_res_tdata[2]),
    .res_tkeep   (slice_res_tkeep[2]),
    .res_tlast   (slice_res_tlast[2]),
    .res_tvalid  (slice_res_tvalid[2]),
    .res_tready  (slice_res_tready[2]),
    .stat_values (slice_stat_values[2]),
    .stat_errors (slice_stat_errors[2])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_2 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[2]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[2], slice_res_tkeep[2], slice_res_tdata[2]}),
    .in_valid  (slice_res_tvalid[2]),
    .in_ready  (slice_res_tready[2]),
    .out_data  ({res2_tlast, res2_tkeep, res2_tdata}),
    .out_valid (res_valid[2]),
    .out_ready (res2_tready)
  );

  // ==========================================================================
  // slice 3
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_3 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[3]),
    .scan_en   (scan_en),
    .accept    (stage_busy[3]),
    .pause     (1'b0),
    .in_data   ({mem3_tlast, mem3_tdata}),
    .in_valid  (mem3_tvalid),
    .in_ready  (mem_ready[3]),
    .out_data  ({slice_mem_tlast[3], slice_mem_tdata[3]}),
    .out_valid (slice_mem_tvalid[3]),
    .out_ready (slice_mem_tready[3])
  );

  sge_link_pipe u_link_pipe_3 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[3]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[3]),
    .throttle  (throttle[3]),
    .in_data   (sel3_data),
    .in_keep   (sel3_keep),
    .in_last   (sel3_last),
    .in_valid  (sel3_valid),
    .in_ready  (sel_ready[3]),
    .out_data  (slice_sel_data[3]),
    .out_keep  (slice_sel_keep[3]),
    .out_last  (slice_sel_last[3]),
    .out_valid (slice_sel_valid[3]),
    .out_ready (slice_sel_ready[3])
  );

  sge_slice u_slice_3 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[3]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[3]),
    .job_ready   (slice_job_ready[3]),
    .job_format  (slice_job_format[3]),
    .job_block   (slice_job_block[3]),
    .job_rows    (slice_job_rows[3]),
    .job_done    (slice_job_done[3]),
    .mem_tdata   (slice_mem_tdata[3]),
    .mem_tvalid  (slice_mem_tvalid[3]),
    .mem_tlast   (slice_mem_tlast[3]),
    .mem_tready  (slice_mem_tready[3]),
    .sel_data    (slice_sel_data[3]),
    .sel_keep    (slice_sel_keep[3]),
    .sel_last    (slice_sel_last[3]),
    .sel_valid   (slice_sel_valid[3]),
    .sel_ready   (slice_sel_ready[3]),
    .res_tdata   (slice_res_tdata[3]),
    .res_tkeep   (slice_res_tkeep[3]),
    .res_tlast   (slice_res_tlast[3]),
    .res_tvalid  (slice_res_tvalid[3]),
    .res_tready  (slice_res_tready[3]),
    .stat_values (slice_stat_values[3]),
    .stat_errors (slice_stat_errors[3])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_3 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[3]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[3], slice_res_tkeep[3], slice_res_tdata[3]}),
    .in_valid  (slice_res_tvalid[3]),
    .in_ready  (slice_res_tready[3]),
    .out_data  ({res3_tlast, res3_tkeep, res3_tdata}),
    .out_valid (res_valid[3]),
    .out_ready (res3_tready)
  );

  // ==========================================================================
  // slice 4
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_4 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[4]),
    .scan_en   (scan_en),
    .accept    (stage_busy[4]),
    .pause     (1'b0),
    .in_data   ({mem4_tlast, mem4_tdata}),
    .in_valid  (mem4_tvalid),
    .in_ready  (mem_ready[4]),
    .out_data  ({slice_mem_tlast[4], slice_mem_tdata[4]}),
    .out_valid (slice_mem_tvalid[4]),
    .out_ready (slice_mem_tready[4])
  );

  sge_link_pipe u_link_pipe_4 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[4]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[4]),
    .throttle  (throttle[4]),
    .in_data   (sel4_data),
    .in_keep   (sel4_keep),
    .in_last   (sel4_last),
    .in_valid  (sel4_valid),
    .in_ready  (sel_ready[4]),
    .out_data  (slice_sel_data[4]),
    .out_keep  (slice_sel_keep[4]),
    .out_last  (slice_sel_last[4]),
    .out_valid (slice_sel_valid[4]),
    .out_ready (slice_sel_ready[4])
  );

  sge_slice u_slice_4 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[4]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[4]),
    .job_ready   (slice_job_ready[4]),
    .job_format  (slice_job_format[4]),
    .job_block   (slice_job_block[4]),
    .job_rows    (slice_job_rows[4]),
    .job_done    (slice_job_done[4]),
    .mem_tdata   (slice_mem_tdata[4]),
    .mem_tvalid  (slice_mem_tvalid[4]),
    .mem_tlast   (slice_mem_tlast[4]),
    .mem_tready  (slice_mem_tready[4]),
    .sel_data    (slice_sel_data[4]),
    .sel_keep    (slice_sel_keep[4]),
    .sel_last    (slice_sel_last[4]),
    .sel_valid   (slice_sel_valid[4]),
    .sel_ready   (slice_sel_ready[4]),
    .res_tdata   (slice_res_tdata[4]),
    .res_tkeep   (slice_res_tkeep[4]),
    .res_tlast   (slice_res_tlast[4]),
    .res_tvalid  (slice_res_tvalid[4]),
    .res_tready  (slice_res_tready[4]),
    .stat_values (slice_stat_values[4]),
    .stat_errors (slice_stat_errors[4])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_4 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[4]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[4], slice_res_tkeep[4], slice_res_tdata[4]}),
    .in_valid  (slice_res_tvalid[4]),
    .in_ready  (slice_res_tready[4]),
    .out_data  ({res4_tlast, res4_tkeep, res4_tdata}),
    .out_valid (res_valid[4]),
    .out_ready (res4_tready)
  );

  // ==========================================================================
  // slice 5
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_5 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[5]),
    .scan_en   (scan_en),
    .accept    (stage_busy[5]),
    .pause     (1'b0),
    .in_data   ({mem5_tlast, mem5_tdata}),
    .in_valid  (mem5_tvalid),
    .in_ready  (mem_ready[5]),
    .out_data  ({slice_mem_tlast[5], slice_mem_tdata[5]}),
    .out_valid (slice_mem_tvalid[5]),
    .out_ready (slice_mem_tready[5])
  );

  sge_link_pipe u_link_pipe_5 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[5]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[5]),
    .throttle  (throttle[5]),
    .in_data   (sel5_data),
    .in_keep   (sel5_keep),
    .in_last   (sel5_last),
    .in_valid  (sel5_valid),
    .in_ready  (sel_ready[5]),
    .out_data  (slice_sel_data[5]),
    .out_keep  (slice_sel_keep[5]),
    .out_last  (slice_sel_last[5]),
    .out_valid (slice_sel_valid[5]),
    .out_ready (slice_sel_ready[5])
  );

  sge_slice u_slice_5 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[5]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[5]),
    .job_ready   (slice_job_ready[5]),
    .job_format  (slice_job_format[5]),
    .job_block   (slice_job_block[5]),
    .job_rows    (slice_job_rows[5]),
    .job_done    (slice_job_done[5]),
    .mem_tdata   (slice_mem_tdata[5]),
    .mem_tvalid  (slice_mem_tvalid[5]),
    .mem_tlast   (slice_mem_tlast[5]),
    .mem_tready  (slice_mem_tready[5]),
    .sel_data    (slice_sel_data[5]),
    .sel_keep    (slice_sel_keep[5]),
    .sel_last    (slice_sel_last[5]),
    .sel_valid   (slice_sel_valid[5]),
    .sel_ready   (slice_sel_ready[5]),
    .res_tdata   (slice_res_tdata[5]),
    .res_tkeep   (slice_res_tkeep[5]),
    .res_tlast   (slice_res_tlast[5]),
    .res_tvalid  (slice_res_tvalid[5]),
    .res_tready  (slice_res_tready[5]),
    .stat_values (slice_stat_values[5]),
    .stat_errors (slice_stat_errors[5])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_5 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[5]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[5], slice_res_tkeep[5], slice_res_tdata[5]}),
    .in_valid  (slice_res_tvalid[5]),
    .in_ready  (slice_res_tready[5]),
    .out_data  ({res5_tlast, res5_tkeep, res5_tdata}),
    .out_valid (res_valid[5]),
    .out_ready (res5_tready)
  );

  // ==========================================================================
  // slice 6
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_6 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[6]),
    .scan_en   (scan_en),
    .accept    (stage_busy[6]),
    .pause     (1'b0),
    .in_data   ({mem6_tlast, mem6_tdata}),
    .in_valid  (mem6_tvalid),
    .in_ready  (mem_ready[6]),
    .out_data  ({slice_mem_tlast[6], slice_mem_tdata[6]}),
    .out_valid (slice_mem_tvalid[6]),
    .out_ready (slice_mem_tready[6])
  );

  sge_link_pipe u_link_pipe_6 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[6]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[6]),
    .throttle  (throttle[6]),
    .in_data   (sel6_data),
    .in_keep   (sel6_keep),
    .in_last   (sel6_last),
    .in_valid  (sel6_valid),
    .in_ready  (sel_ready[6]),
    .out_data  (slice_sel_data[6]),
    .out_keep  (slice_sel_keep[6]),
    .out_last  (slice_sel_last[6]),
    .out_valid (slice_sel_valid[6]),
    .out_ready (slice_sel_ready[6])
  );

  sge_slice u_slice_6 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[6]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[6]),
    .job_ready   (slice_job_ready[6]),
    .job_format  (slice_job_format[6]),
    .job_block   (slice_job_block[6]),
    .job_rows    (slice_job_rows[6]),
    .job_done    (slice_job_done[6]),
    .mem_tdata   (slice_mem_tdata[6]),
    .mem_tvalid  (slice_mem_tvalid[6]),
    .mem_tlast   (slice_mem_tlast[6]),
    .mem_tready  (slice_mem_tready[6]),
    .sel_data    (slice_sel_data[6]),
    .sel_keep    (slice_sel_keep[6]),
    .sel_last    (slice_sel_last[6]),
    .sel_valid   (slice_sel_valid[6]),
    .sel_ready   (slice_sel_ready[6]),
    .res_tdata   (slice_res_tdata[6]),
    .res_tkeep   (slice_res_tkeep[6]),
    .res_tlast   (slice_res_tlast[6]),
    .res_tvalid  (slice_res_tvalid[6]),
    .res_tready  (slice_res_tready[6]),
    .stat_values (slice_stat_values[6]),
    .stat_errors (slice_stat_errors[6])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_6 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[6]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[6], slice_res_tkeep[6], slice_res_tdata[6]}),
    .in_valid  (slice_res_tvalid[6]),
    .in_ready  (slice_res_tready[6]),
    .out_data  ({res6_tlast, res6_tkeep, res6_tdata}),
    .out_valid (res_valid[6]),
    .out_ready (res6_tready)
  );

  // ==========================================================================
  // slice 7
  // ==========================================================================

  sge_axis_slice #(
    .WIDTH (513)
  ) u_mem_slice_7 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[7]),
    .scan_en   (scan_en),
    .accept    (stage_busy[7]),
    .pause     (1'b0),
    .in_data   ({mem7_tlast, mem7_tdata}),
    .in_valid  (mem7_tvalid),
    .in_ready  (mem_ready[7]),
    .out_data  ({slice_mem_tlast[7], slice_mem_tdata[7]}),
    .out_valid (slice_mem_tvalid[7]),
    .out_ready (slice_mem_tready[7])
  );

  sge_link_pipe u_link_pipe_7 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[7]),
    .scan_en   (scan_en),
    .accept    (job_busy_next[7]),
    .throttle  (throttle[7]),
    .in_data   (sel7_data),
    .in_keep   (sel7_keep),
    .in_last   (sel7_last),
    .in_valid  (sel7_valid),
    .in_ready  (sel_ready[7]),
    .out_data  (slice_sel_data[7]),
    .out_keep  (slice_sel_keep[7]),
    .out_last  (slice_sel_last[7]),
    .out_valid (slice_sel_valid[7]),
    .out_ready (slice_sel_ready[7])
  );

  sge_slice u_slice_7 (
    .clk         (clk),
    .rst_n       (reset_slice_n_q[7]),
    .scan_en     (scan_en),
    .scan_in     ('0),
    .scan_out    (),
    .job_valid   (slice_job_valid[7]),
    .job_ready   (slice_job_ready[7]),
    .job_format  (slice_job_format[7]),
    .job_block   (slice_job_block[7]),
    .job_rows    (slice_job_rows[7]),
    .job_done    (slice_job_done[7]),
    .mem_tdata   (slice_mem_tdata[7]),
    .mem_tvalid  (slice_mem_tvalid[7]),
    .mem_tlast   (slice_mem_tlast[7]),
    .mem_tready  (slice_mem_tready[7]),
    .sel_data    (slice_sel_data[7]),
    .sel_keep    (slice_sel_keep[7]),
    .sel_last    (slice_sel_last[7]),
    .sel_valid   (slice_sel_valid[7]),
    .sel_ready   (slice_sel_ready[7]),
    .res_tdata   (slice_res_tdata[7]),
    .res_tkeep   (slice_res_tkeep[7]),
    .res_tlast   (slice_res_tlast[7]),
    .res_tvalid  (slice_res_tvalid[7]),
    .res_tready  (slice_res_tready[7]),
    .stat_values (slice_stat_values[7]),
    .stat_errors (slice_stat_errors[7])
  );

  sge_axis_slice #(
    .WIDTH (577)
  ) u_res_slice_7 (
    .clk       (clk),
    .rst_n     (reset_slice_n_q[7]),
    .scan_en   (scan_en),
    .accept    (1'b1),
    .pause     (1'b0),
    .in_data   ({slice_res_tlast[7], slice_res_tkeep[7], slice_res_tdata[7]}),
    .in_valid  (slice_res_tvalid[7]),
    .in_ready  (slice_res_tready[7]),
    .out_data  ({res7_tlast, res7_tkeep, res7_tdata}),
    .out_valid (res_valid[7]),
    .out_ready (res7_tready)
  );

endmodule
