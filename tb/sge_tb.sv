// ============================================================================
// sge_tb.sv: self-checking top-level testbench
// ============================================================================

`timescale 1ns/1ps

module sge_tb;

  import sge_model_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam int     SLICES         = 8;
  localparam int     MAX_JOBS       = 512;
  localparam int     LATENCY_LIMIT  = 15;
  localparam int     READY_LIMIT    = 16;
  localparam int     WATCHDOG       = 6000;
  localparam int     RUN_LIMIT      = 400000;
  localparam int     RESIDENT_WAIT  = 8;
  localparam int     STAGE_DEPTH    = 2;    // lines a memory register stage holds ahead of its slice
  localparam int     LINK_DEPTH     = 5;    // beats a selection link pipeline holds ahead of its slice
  localparam int     APB_TIMEOUT    = 40;
  localparam int     RECOVERY       = 32;   // cycles after the last delayed value before the bound holds again
  localparam int     DELAY_SEED     = 20251; // seed of the random beats with short delays
  localparam real    APB_PERIOD_NS  = 10.0;
  localparam longint NEVER          = 64'h7fff_ffff_ffff_ffff;

  // rows whose fields end just short of a word boundary, exactly on one, or
  // cross it into the next word or line, lines 127 and 255 among them, in
  // blocks 12 bits wide and, from row 10240, 31 bits wide
  localparam int     WORD_EDGE_ROWS [9] = '{10, 15, 31, 37, 5242, 10270, 10303, 10336, 10337};

  // BSS sizes at which the model finds groups for the lane clash case often
  localparam int     LANE_CLASH_ROWS [8] = '{1286, 901, 775, 1734, 1223, 838, 1349, 1594};

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_VALUES  = 12'h100;
  localparam logic [11:0] ADDRESS_JOBS    = 12'h104;
  localparam logic [11:0] ADDRESS_ERRORS  = 12'h108;
  localparam logic [11:0] ADDRESS_CLEAR   = 12'h10C;
  localparam logic [31:0] ID_VALUE        = 32'h5347_4501;

  // ==========================================================================
  // Clocks
  // ==========================================================================

  logic clk;
  logic apb_pclk;
  real  period_ns;

  initial begin
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.714;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // The APB clock starts at an offset so that its edges drift against clk.
  initial begin
    apb_pclk = 1'b0;
    #3.1;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic                rst_n;
  logic                apb_presetn;
  logic                scan_en;
  logic                test_mode;
  logic [15:0]         scan_in;
  wire  [15:0]         scan_out;

  logic [511:0]        mem_tdata  [SLICES];
  logic [SLICES-1:0]   mem_tvalid;
  logic [SLICES-1:0]   mem_tlast;
  wire  [SLICES-1:0]   mem_tready;

  logic [127:0]        sel_data   [SLICES];
  logic [7:0]          sel_keep   [SLICES];
  logic [SLICES-1:0]   sel_last;
  logic [SLICES-1:0]   sel_valid;
  wire  [SLICES-1:0]   sel_ready;

  wire  [511:0]        res_tdata  [SLICES];
  wire  [63:0]         res_tkeep  [SLICES];
  wire  [SLICES-1:0]   res_tlast;
  wire  [SLICES-1:0]   res_tvalid;
  logic [SLICES-1:0]   res_tready;

  logic                job_valid;
  wire                 job_ready;
  logic [2:0]          job_slice;
  logic                job_format;
  logic [1:0]          job_block;
  logic [15:0]         job_rows;
  wire  [SLICES-1:0]   job_busy;
  wire  [SLICES-1:0]   job_done;

  logic [11:0]         apb_paddr;
  logic                apb_psel;
  logic                apb_penable;
  logic                apb_pwrite;
  logic [31:0]         apb_pwdata;
  wire  [31:0]         apb_prdata;
  wire                 apb_pready;
  wire                 apb_pslverr;

  sge_top dut (
    .clk             (clk),
    .rst_n           (rst_n),

    .apb_pclk        (apb_pclk),
    .apb_presetn     (apb_presetn),

    .scan_en         (scan_en),
    .test_mode       (test_mode),
    .scan_in         (scan_in),
    .scan_out        (scan_out),

    .mem0_tdata      (mem_tdata[0]),
    .mem0_tvalid     (mem_tvalid[0]),
    .mem0_tlast      (mem_tlast[0]),
    .mem0_tready     (mem_tready[0]),

    .mem1_tdata      (mem_tdata[1]),
    .mem1_tvalid     (mem_tvalid[1]),
    .mem1_tlast      (mem_tlast[1]),
    .mem1_tready     (mem_tready[1]),

    .mem2_tdata      (mem_tdata[2]),
    .mem2_tvalid     (mem_tvalid[2]),
    .mem2_tlast      (mem_tlast[2]),
    .mem2_tready     (mem_tready[2]),

    .mem3_tdata      (mem_tdata[3]),
    .mem3_tvalid     (mem_tvalid[3]),
    .mem3_tlast      (mem_tlast[3]),
    .mem3_tready     (mem_tready[3]),

    .mem4_tdata      (mem_tdata[4]),
    .mem4_tvalid     (mem_tvalid[4]),
    .mem4_tlast      (mem_tlast[4]),
    .mem4_tready     (mem_tready[4]),

    .mem5_tdata      (mem_tdata[5]),
    .mem5_tvalid     (mem_tvalid[5]),
    .mem5_tlast      (mem_tlast[5]),
    .mem5_tready     (mem_tready[5]),

    .mem6_tdata      (mem_tdata[6]),
    .mem6_tvalid     (mem_tvalid[6]),
    .mem6_tlast      (mem_tlast[6]),
    .mem6_tready     (mem_tready[6]),

    .mem7_tdata      (mem_tdata[7]),
    .mem7_tvalid     (mem_tvalid[7]),
    .mem7_tlast      (mem_tlast[7]),
    .mem7_tready     (mem_tready[7]),

    .sel0_data       (sel_data[0]),
    .sel0_keep       (sel_keep[0]),
    .sel0_last       (sel_last[0]),
    .sel0_valid      (sel_valid[0]),
    .sel0_ready      (sel_ready[0]),

    .sel1_data       (sel_data[1]),
    .sel1_keep       (sel_keep[1]),
    .sel1_last       (sel_last[1]),
    .sel1_valid      (sel_valid[1]),
    .sel1_ready      (sel_ready[1]),

    .sel2_data       (sel_data[2]),
    .sel2_keep       (sel_keep[2]),
    .sel2_last       (sel_last[2]),
    .sel2_valid      (sel_valid[2]),
    .sel2_ready      (sel_ready[2]),

    .sel3_data       (sel_data[3]),
    .sel3_keep       (sel_keep[3]),
    .sel3_last       (sel_last[3]),
    .sel3_valid      (sel_valid[3]),
    .sel3_ready      (sel_ready[3]),

    .sel4_data       (sel_data[4]),
    .sel4_keep       (sel_keep[4]),
    .sel4_last       (sel_last[4]),
    .sel4_valid      (sel_valid[4]),
    .sel4_ready      (sel_ready[4]),

    .sel5_data       (sel_data[5]),
    .sel5_keep       (sel_keep[5]),
    .sel5_last       (sel_last[5]),
    .sel5_valid      (sel_valid[5]),
    .sel5_ready      (sel_ready[5]),

    .sel6_data       (sel_data[6]),
    .sel6_keep       (sel_keep[6]),
    .sel6_last       (sel_last[6]),
    .sel6_valid      (sel_valid[6]),
    .sel6_ready      (sel_ready[6]),

    .sel7_data       (sel_data[7]),
    .sel7_keep       (sel_keep[7]),
    .sel7_last       (sel_last[7]),
    .sel7_valid      (sel_valid[7]),
    .sel7_ready      (sel_ready[7]),

    .res0_tdata      (res_tdata[0]),
    .res0_tkeep      (res_tkeep[0]),
    .res0_tlast      (res_tlast[0]),
    .res0_tvalid     (res_tvalid[0]),
    .res0_tready     (res_tready[0]),

    .res1_tdata      (res_tdata[1]),
    .res1_tkeep      (res_tkeep[1]),
    .res1_tlast      (res_tlast[1]),
    .res1_tvalid     (res_tvalid[1]),
    .res1_tready     (res_tready[1]),

    .res2_tdata      (res_tdata[2]),
    .res2_tkeep      (res_tkeep[2]),
    .res2_tlast      (res_tlast[2]),
    .res2_tvalid     (res_tvalid[2]),
    .res2_tready     (res_tready[2]),

    .res3_tdata      (res_tdata[3]),
    .res3_tkeep      (res_tkeep[3]),
    .res3_tlast      (res_tlast[3]),
    .res3_tvalid     (res_tvalid[3]),
    .res3_tready     (res_tready[3]),

    .res4_tdata      (res_tdata[4]),
    .res4_tkeep      (res_tkeep[4]),
    .res4_tlast      (res_tlast[4]),
    .res4_tvalid     (res_tvalid[4]),
    .res4_tready     (res_tready[4]),

    .res5_tdata      (res_tdata[5]),
    .res5_tkeep      (res_tkeep[5]),
    .res5_tlast      (res_tlast[5]),
    .res5_tvalid     (res_tvalid[5]),
    .res5_tready     (res_tready[5]),

    .res6_tdata      (res_tdata[6]),
    .res6_tkeep      (res_tkeep[6]),
    .res6_tlast      (res_tlast[6]),
    .res6_tvalid     (res_tvalid[6]),
    .res6_tready     (res_tready[6]),

    .res7_tdata      (res_tdata[7]),
    .res7_tkeep      (res_tkeep[7]),
    .res7_tlast      (res_tlast[7]),
    .res7_tvalid     (res_tvalid[7]),
    .res7_tready     (res_tready[7]),

    .job_valid       (job_valid),
    .job_ready       (job_ready),
    .job_slice       (job_slice),
    .job_format      (job_format),
    .job_block       (job_block),
    .job_rows        (job_rows),
    .job_busy        (job_busy),
    .job_done        (job_done),

    .apb_paddr       (apb_paddr),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr)

  );

  // ==========================================================================
  // Bench state
  // ==========================================================================

  string  test;
  int     trace_slice;
  longint cycle;
  longint last_progress;
  int     error_count;
  bit     in_reset;
  bit     reset_checks;
  bit     apb_checks;

  // traffic shape
  int     mem_gap_percent;
  int     sel_gap_percent;
  int     ready_percent;
  int     stall_start_percent;
  int     stall_max;
  int     mem_period;
  logic [SLICES-1:0] check_latency;
  logic [SLICES-1:0] sel_hold;
  logic [SLICES-1:0] res_hold;
  logic [SLICES-1:0] latency_log;
  bit                job_hold;

  // jobs by number
  job_t    job_param        [MAX_JOBS];
  int      job_slice_of     [MAX_JOBS];
  int      job_lines        [MAX_JOBS];
  int      job_lines_in     [MAX_JOBS];
  int      job_beats_in     [MAX_JOBS];
  bit      job_accepted     [MAX_JOBS];
  longint  job_open         [MAX_JOBS];
  bit      job_wait_lines   [MAX_JOBS];
  int      job_values       [MAX_JOBS];
  int      job_seen         [MAX_JOBS];
  int      job_first_values [MAX_JOBS];
  longint  job_first        [MAX_JOBS];
  longint  job_last         [MAX_JOBS];
  bit      job_after_accept [MAX_JOBS];
  longint  job_line_open    [MAX_JOBS];
  longint  job_lines_done   [MAX_JOBS];
  longint  job_ended        [MAX_JOBS];
  longint  job_tlast_at     [MAX_JOBS];
  int      job_total;
  int      job_issue_q      [$];

  // memory streams
  line_t        mem_line_q  [SLICES][$];
  bit           mem_last_q  [SLICES][$];
  int           mem_job_q   [SLICES][$];
  int           mem_stall_run     [SLICES];
  int           mem_steady_stalls [SLICES];

  // selection links
  logic [127:0] sel_data_q  [SLICES][$];
  logic [7:0]   sel_keep_q  [SLICES][$];
  bit           sel_last_q  [SLICES][$];
  int           sel_job_q   [SLICES][$];
  int           sel_delay_q [SLICES][$];
  int           sel_count_q [SLICES][$];
  int           sel_idle          [SLICES];
  int           sel_pushback      [SLICES];

  // result streams
  value_t       expect_q     [SLICES][$];
  int           result_job_q [SLICES][$];
  longint       accept_q     [SLICES][$];
  int           job_got      [SLICES];
  bit           res_held     [SLICES];
  logic [511:0] res_held_data [SLICES];
  logic [63:0]  res_held_keep [SLICES];
  bit           res_held_last [SLICES];
  int           stall_left   [SLICES];
  int           res_low_run  [SLICES];
  longint       logged_accept  [SLICES][$];
  int           logged_latency [SLICES][$];

  // per-slice counts since the last clear or core reset
  int           values_sent   [SLICES];
  int           jobs_ended    [SLICES];
  errors_t      flags_expected [SLICES];
  int           tlast_count   [SLICES];
  int           done_count    [SLICES];
  bit           done_before   [SLICES];
  int           max_latency   [SLICES];
  int           latency_samples;
  int           values_checked;
  int           lines_early;
  int           beats_early;

  // staging area for the next job
  line_t        stage_lines     [$];
  bit           stage_tlast     [$];
  position_t    stage_positions [$];
  logic [127:0] stage_beat_data [$];
  logic [7:0]   stage_beat_keep [$];
  int           stage_beat_delay [$];

  // ==========================================================================
  // Reporting
  // ==========================================================================

  function automatic void fail(input string message);
    error_count++;
    if (error_count <= 30)
      $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_run();
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL (%0d errors in test %s)", error_count, test);
    $finish;
  endfunction

  // ==========================================================================
  // Job staging
  // ==========================================================================

  function automatic job_t make_job(input logic format, input int block_code, input int rows);
    job_t job;

    job.format = format;
    job.block  = block_code[1:0];
    job.rows   = rows[15:0];
    return job;
  endfunction

  function automatic void stage_for(input job_t job, input int unsigned width[$]);
    value_t      base[$];
    value_t      field[$];
    int unsigned widths[$];

    for (int b = 0; b < block_count(job); b++) begin
      base.push_back($urandom());
      widths.push_back(width[b % width.size()]);
      for (int r = 0; r < block_rows(job); r++)
        field.push_back($urandom());
    end
    build_for(job, base, widths, field, stage_lines, stage_tlast);
  endfunction

  function automatic void stage_bss(input job_t job);
    value_t value[$];

    for (int i = 0; i < job.rows; i++)
      value.push_back($urandom());
    build_bss(job, value, stage_lines, stage_tlast);
  endfunction

  function automatic void stage_random_positions(input int first, input int rows, input int percent);
    for (int r = first; r < rows; r++)
      if ($urandom_range(99) < percent)
        stage_positions.push_back(r[15:0]);
  endfunction

  // Present positions, at most eight, as one beat with a prefix keep.
  function automatic void stage_beat(input position_t positions[$], input int delay);
    logic [127:0] data;
    logic [7:0]   keep;

    data = {$urandom(), $urandom(), $urandom(), $urandom()};
    keep = '0;
    foreach (positions[k]) begin
      data[16 * k +: 16] = positions[k];
      keep[k]            = 1'b1;
    end
    stage_beat_data.push_back(data);
    stage_beat_keep.push_back(keep);
    stage_beat_delay.push_back(delay);
  endfunction

  // A beat with every slot's data given and any keep pattern. Slots whose
  // keep bit is 0 carry in-range rows on purpose, so that a design which
  // reads them as present gives a visible order error.
  function automatic void stage_beat_slots(input position_t slots[8], input logic [7:0] keep, input int delay);
    logic [127:0] data;

    foreach (slots[k])
      data[16 * k +: 16] = slots[k];
    stage_beat_data.push_back(data);
    stage_beat_keep.push_back(keep);
    stage_beat_delay.push_back(delay);
  endfunction

  // The staged positions as full beats, the last one partial.
  function automatic void stage_pack(input int delay);
    position_t beat[$];

    foreach (stage_positions[k]) begin
      beat.push_back(stage_positions[k]);
      if (beat.size() == 8 || k == stage_positions.size() - 1) begin
        stage_beat(beat, delay);
        beat = {};
      end
    end
    stage_positions = {};
  endfunction

  function automatic void stage_clear();
    stage_lines      = {};
    stage_tlast      = {};
    stage_positions  = {};
    stage_beat_data  = {};
    stage_beat_keep  = {};
    stage_beat_delay = {};
  endfunction

  function automatic void staged_positions(output position_t present[$], output int unsigned group_size[$]);
    present    = {};
    group_size = {};
    foreach (stage_beat_data[b]) begin
      group_size.push_back(0);
      for (int k = 0; k < 8; k++)
        if (stage_beat_keep[b][k]) begin
          present.push_back(stage_beat_data[b][16 * k +: 16]);
          group_size[b]++;
        end
    end
  endfunction

  // Hands the staged job to the drivers and the scoreboard. With wait_lines
  // its positions are held until every line of the job has been taken.
  function automatic int submit(input int slice, input job_t job, input bit wait_lines);
    int          id;
    position_t   present[$];
    int unsigned group_size[$];
    value_t      values[$];
    bit          gives_value[$];
    errors_t     errors;
    int unsigned line_count;
    int          position;
    int          count;

    id = job_total;
    job_total++;
    if (job_total > MAX_JOBS)
      fail("bench job table overflow");

    // the model on the staged lines and beats
    if (stage_beat_data.size() == 0)
      stage_beat(present, 0);
    staged_positions(present, group_size);
    expect_job(job, stage_lines, stage_tlast, present, values, gives_value, errors, line_count);

    job_param[id]        = job;
    job_slice_of[id]     = slice;
    job_lines[id]        = line_count;
    job_lines_in[id]     = 0;
    job_beats_in[id]     = 0;
    job_accepted[id]     = 1'b0;
    job_wait_lines[id]   = wait_lines;
    job_open[id]         = wait_lines ? NEVER : 0;
    job_values[id]       = values.size();
    job_seen[id]         = 0;
    job_first_values[id] = 0;
    job_first[id]        = 0;
    job_last[id]         = 0;
    job_after_accept[id] = 1'b0;
    job_line_open[id]    = 0;
    job_lines_done[id]   = 0;
    job_ended[id]        = 0;
    job_tlast_at[id]     = 0;
    flags_expected[slice] |= errors;
    job_issue_q.push_back(id);

    if (job_dropped(job)) begin
      stage_clear();
      return id;
    end
    if (line_count != stage_lines.size())
      fail($sformatf("job %0d: model takes %0d lines, %0d were built", id, line_count, stage_lines.size()));

    // lines
    for (int k = 0; k < line_count; k++) begin
      mem_line_q[slice].push_back(stage_lines[k]);
      mem_last_q[slice].push_back(stage_tlast[k]);
      mem_job_q[slice].push_back(id);
    end

    // beats, with the number of values that each gives
    position = 0;
    foreach (stage_beat_data[b]) begin
      count = 0;
      for (int k = 0; k < group_size[b]; k++) begin
        count += gives_value[position];
        position++;
      end
      sel_data_q[slice].push_back(stage_beat_data[b]);
      sel_keep_q[slice].push_back(stage_beat_keep[b]);
      sel_last_q[slice].push_back(b == stage_beat_data.size() - 1);
      sel_job_q[slice].push_back(id);
      sel_delay_q[slice].push_back(stage_beat_delay[b]);
      sel_count_q[slice].push_back(count);
    end

    // expected values
    foreach (values[k])
      expect_q[slice].push_back(values[k]);
    result_job_q[slice].push_back(id);

    stage_clear();
    return id;
  endfunction

  // ==========================================================================
  // Flush on core reset
  // ==========================================================================

  function automatic void flush_core();
    for (int id = 0; id < job_total; id++)
      if (job_accepted[id] && job_ended[id] == 0)
        job_ended[id] = -1;
    job_issue_q = {};
    for (int s = 0; s < SLICES; s++) begin
      mem_line_q[s]     = {};
      mem_last_q[s]     = {};
      mem_job_q[s]      = {};
      sel_data_q[s]     = {};
      sel_keep_q[s]     = {};
      sel_last_q[s]     = {};
      sel_job_q[s]      = {};
      sel_delay_q[s]    = {};
      sel_count_q[s]    = {};
      expect_q[s]       = {};
      result_job_q[s]   = {};
      accept_q[s]       = {};
      job_got[s]        = 0;
      res_held[s]       = 1'b0;
      values_sent[s]    = 0;
      jobs_ended[s]     = 0;
      flags_expected[s] = '0;
      tlast_count[s]    = 0;
      done_count[s]     = 0;
      done_before[s]    = 1'b0;
      mem_stall_run[s]  = 0;
    end
  endfunction

  function automatic int pending_work();
    int total;

    total = job_issue_q.size();
    for (int s = 0; s < SLICES; s++)
      total += mem_line_q[s].size() + sel_data_q[s].size() + result_job_q[s].size();
    return total;
  endfunction

  // ==========================================================================
  // Stream drivers, monitors and scoreboards
  // ==========================================================================

  function automatic int keep_values(input logic [63:0] keep);
    int ones;

    ones = $countones(keep);
    if (ones % 4 != 0 || keep != (ones == 64 ? {64{1'b1}} : (64'd1 << ones) - 64'd1))
      return -1;
    return ones / 4;
  endfunction

  function automatic logic [511:0] value_mask(input logic [63:0] keep);
    logic [511:0] mask;

    for (int k = 0; k < 64; k++)
      mask[8 * k +: 8] = {8{keep[k]}};
    return mask;
  endfunction

  // The job that a slice's next job_done ends. Dropped jobs never start.
  function automatic int oldest_job(input int slice);
    for (int id = 0; id < job_total; id++)
      if (job_slice_of[id] == slice && job_accepted[id] && job_ended[id] == 0 && !job_dropped(job_param[id]))
        return id;
    return -1;
  endfunction

  always @(posedge clk) begin
    int     id;
    int     count;
    int     values;
    int     latency;
    value_t seen;

    cycle++;

    // core reset: nothing may be accepted or presented
    if (!rst_n) begin
      if (!in_reset) begin
        flush_core();
        mem_tvalid <= '0;
        sel_valid  <= '0;
        job_valid  <= 1'b0;
      end
      in_reset = 1'b1;
      if (reset_checks && (mem_tready !== '0 || sel_ready !== '0 || res_tvalid !== '0 ||
                           job_ready !== 1'b0 || job_busy !== '0 || job_done !== '0))
        fail($sformatf("core in reset: mem_tready %b sel_ready %b res_tvalid %b job_ready %b job_busy %b job_done %b",
                       mem_tready, sel_ready, res_tvalid, job_ready, job_busy, job_done));
    end else begin
      in_reset = 1'b0;
    end

    // job interface
    if (job_valid && job_ready && !in_reset) begin
      id = job_issue_q.pop_front();
      job_accepted[id] = 1'b1;
      last_progress    = cycle;
    end
    if (!(job_valid && !job_ready) && job_issue_q.size() > 0 && !job_hold) begin
      id = job_issue_q[0];
      job_valid  <= 1'b1;
      job_slice  <= job_slice_of[id][2:0];
      job_format <= job_param[id].format;
      job_block  <= job_param[id].block;
      job_rows   <= job_param[id].rows;
    end else if (!(job_valid && !job_ready)) begin
      job_valid  <= 1'b0;
    end

    for (int s = 0; s < SLICES; s++) begin

      // a slice with no job accepts nothing
      if (!in_reset && job_busy[s] === 1'b0 && (sel_ready[s] !== 1'b0 || mem_tready[s] !== 1'b0))
        fail($sformatf("slice %0d: sel_ready %b and mem_tready %b while job_busy is 0", s, sel_ready[s], mem_tready[s]));

      // memory stream
      if (mem_tvalid[s] && mem_tready[s] && !in_reset) begin
        if (!job_busy[s])
          fail($sformatf("slice %0d took a line with no job running", s));
        id = mem_job_q[s].pop_front();
        void'(mem_line_q[s].pop_front());
        void'(mem_last_q[s].pop_front());
        job_lines_in[id]++;
        if (!job_accepted[id]) begin
          lines_early++;
          if (job_lines_in[id] > STAGE_DEPTH)
            fail($sformatf("slice %0d took line %0d of job %0d before the job was accepted", s, job_lines_in[id] - 1, id));
        end
        if (s == trace_slice)
          $display("trace cycle %0d: line %0d of job %0d, tlast %0d", cycle, job_lines_in[id] - 1, id, mem_tlast[s]);
        if (job_lines_in[id] == job_lines[id]) begin
          job_lines_done[id] = cycle;
          if (job_wait_lines[id])
            job_open[id] = cycle + RESIDENT_WAIT;
        end
        last_progress = cycle;
      end
      if (mem_tvalid[s] && !mem_tready[s]) begin
        mem_stall_run[s]++;
        if (mem_job_q[s].size() > 0 && job_lines_in[mem_job_q[s][0]] >= 32) begin
          mem_steady_stalls[s]++;
          if (s == trace_slice)
            $display("trace cycle %0d: mem_tready low at line %0d of job %0d", cycle, job_lines_in[mem_job_q[s][0]], mem_job_q[s][0]);
        end
      end else begin
        mem_stall_run[s] = 0;
      end
      if (!(mem_tvalid[s] && !mem_tready[s])) begin
        if (mem_line_q[s].size() > 0 && job_line_open[mem_job_q[s][0]] <= cycle &&
            (job_accepted[mem_job_q[s][0]] || !job_after_accept[mem_job_q[s][0]]) &&
            $urandom_range(99) >= mem_gap_percent && (mem_period == 0 || cycle % mem_period == 0)) begin
          mem_tvalid[s] <= 1'b1;
          mem_tdata[s]  <= mem_line_q[s][0];
          mem_tlast[s]  <= mem_last_q[s][0];
        end else begin
          mem_tvalid[s] <= 1'b0;
        end
      end

      // selection link
      if (sel_valid[s] && sel_ready[s] && !in_reset) begin
        if (!job_busy[s])
          fail($sformatf("slice %0d took a selection beat with no job running", s));
        id    = sel_job_q[s].pop_front();
        count = sel_count_q[s].pop_front();
        void'(sel_data_q[s].pop_front());
        void'(sel_keep_q[s].pop_front());
        void'(sel_last_q[s].pop_front());
        void'(sel_delay_q[s].pop_front());
        job_beats_in[id]++;
        if (!job_accepted[id]) begin
          beats_early++;
          if (job_beats_in[id] > LINK_DEPTH)
            fail($sformatf("slice %0d took beat %0d of job %0d before the job was accepted", s, job_beats_in[id] - 1, id));
        end
        for (int k = 0; k < count; k++)
          accept_q[s].push_back(cycle);
        if (s == trace_slice)
          $display("trace cycle %0d: beat of job %0d, keep %b, last %0d, %0d values", cycle, id, sel_keep[s], sel_last[s], count);
        sel_idle[s]   = 0;
        last_progress = cycle;
      end else begin
        sel_idle[s]++;
      end
      if (sel_valid[s] && !sel_ready[s] && res_low_run[s] >= 32)
        sel_pushback[s]++;
      if (!(sel_valid[s] && !sel_ready[s])) begin
        if (sel_data_q[s].size() > 0 && !sel_hold[s] && job_open[sel_job_q[s][0]] <= cycle &&
            (job_accepted[sel_job_q[s][0]] || !job_after_accept[sel_job_q[s][0]]) &&
            sel_idle[s] >= sel_delay_q[s][0] && $urandom_range(99) >= sel_gap_percent) begin
          sel_valid[s] <= 1'b1;
          sel_data[s]  <= sel_data_q[s][0];
          sel_keep[s]  <= sel_keep_q[s][0];
          sel_last[s]  <= sel_last_q[s][0];
        end else begin
          sel_valid[s] <= 1'b0;
        end
      end

      // result stream
      if (res_held[s] && !res_tvalid[s] && !in_reset)
        fail($sformatf("slice %0d: res_tvalid withdrawn before tready", s));
      if (res_tvalid[s] && !in_reset) begin
        values = keep_values(res_tkeep[s]);
        if (values < 0) begin
          fail($sformatf("slice %0d: tkeep %h is not a prefix of whole values", s, res_tkeep[s]));
          values = 0;
        end

        if (res_held[s]) begin
          if (res_tkeep[s] !== res_held_keep[s] || res_tlast[s] !== res_held_last[s] ||
              (res_tdata[s] & value_mask(res_tkeep[s])) !== res_held_data[s])
            fail($sformatf("slice %0d: result beat changed while tvalid was held", s));
        end else begin
          for (int k = 0; k < values; k++) begin
            if (k >= accept_q[s].size()) begin
              fail($sformatf("slice %0d: value presented before its position was accepted", s));
              break;
            end
            latency = int'(cycle - accept_q[s][k]);
            latency_samples++;
            if (latency_log[s]) begin
              logged_accept[s].push_back(accept_q[s][k]);
              logged_latency[s].push_back(latency);
            end
            if (latency > max_latency[s])
              max_latency[s] = latency;
            if (check_latency[s] && latency > LATENCY_LIMIT)
              fail($sformatf("slice %0d: value %0d of the beat presented %0d cycles after its selection beat",
                             s, k, latency));
          end
        end

        if (res_tready[s]) begin
          last_progress = cycle;
          if (s == trace_slice)
            $display("trace cycle %0d: result beat of %0d values, tlast %0d", cycle, values, res_tlast[s]);
          if (result_job_q[s].size() == 0) begin
            fail($sformatf("slice %0d: result beat with no job running", s));
          end else begin
            id = result_job_q[s][0];
            if (values == 0 && !res_tlast[s])
              fail($sformatf("slice %0d: beat with tkeep zero and no tlast", s));
            if (values > job_values[id] - job_got[s]) begin
              fail($sformatf("slice %0d: beat of %0d values, job %0d has %0d left", s, values, id,
                             job_values[id] - job_got[s]));
              values = job_values[id] - job_got[s];
            end
            for (int k = 0; k < values; k++) begin
              seen = res_tdata[s][32 * k +: 32];
              if (seen !== expect_q[s][0])
                fail($sformatf("slice %0d job %0d value %0d: got %h, expected %h", s, id, job_got[s] + k,
                               seen, expect_q[s][0]));
              void'(expect_q[s].pop_front());
              void'(accept_q[s].pop_front());
              values_checked++;
            end
            if (values > 0) begin
              if (job_first[id] == 0) begin
                job_first[id]        = cycle;
                job_first_values[id] = values;
              end
              job_last[id] = cycle;
            end
            job_got[s]     += values;
            job_seen[id]   += values;
            values_sent[s] += values;
            if (res_tlast[s]) begin
              if (job_got[s] != job_values[id])
                fail($sformatf("slice %0d job %0d: tlast after %0d of %0d values", s, id, job_got[s], job_values[id]));
              void'(result_job_q[s].pop_front());
              job_tlast_at[id] = cycle;
              for (int k = job_got[s]; k < job_values[id]; k++) begin
                void'(expect_q[s].pop_front());
                void'(accept_q[s].pop_front());
              end
              job_got[s] = 0;
              tlast_count[s]++;
            end
          end
        end
      end
      res_held[s]      = res_tvalid[s] && !res_tready[s] && !in_reset;
      res_held_data[s] = res_tdata[s] & value_mask(res_tkeep[s]);
      res_held_keep[s] = res_tkeep[s];
      res_held_last[s] = res_tlast[s];

      // result back-pressure, with long stalls where asked
      res_low_run[s] = res_tready[s] ? 0 : res_low_run[s] + 1;
      if (stall_left[s] > 0)
        stall_left[s]--;
      else if (stall_start_percent > 0 && $urandom_range(99) < stall_start_percent)
        stall_left[s] = $urandom_range(stall_max, 1);
      res_tready[s] <= !res_hold[s] && stall_left[s] == 0 && $urandom_range(99) < ready_percent;

      // job completion
      if (done_before[s] && job_busy[s] && !in_reset)
        fail($sformatf("slice %0d: job_busy still high in the cycle after job_done", s));
      done_before[s] = 1'b0;
      if (job_done[s] && !in_reset) begin
        if (s == trace_slice)
          $display("trace cycle %0d: job_done", cycle);
        done_count[s]++;
        jobs_ended[s]++;
        done_before[s] = 1'b1;
        if (!job_busy[s])
          fail($sformatf("slice %0d: job_done without job_busy", s));
        // The stage passes job_done on only after the tlast beat has left
        // res<i>, so job_done never counts ahead of the tlast beats taken.
        if (done_count[s] > tlast_count[s])
          fail($sformatf("slice %0d: job_done of a job whose tlast beat is not yet sent", s));
        id = oldest_job(s);
        if (id >= 0) begin
          job_ended[id] = cycle;
          if (job_lines_in[id] != job_lines[id])
            fail($sformatf("slice %0d: job_done of job %0d after %0d of its %0d lines", s, id,
                           job_lines_in[id], job_lines[id]));
        end
      end
    end

    // watchdog
    if (pending_work() == 0)
      last_progress = cycle;
    if (cycle - last_progress > WATCHDOG) begin
      fail($sformatf("watchdog: no transfer for %0d cycles with work pending", WATCHDOG));
      report_pending();
      finish_run();
    end
    if (cycle > RUN_LIMIT || error_count > 200) begin
      fail("run stopped");
      finish_run();
    end
  end

  // ==========================================================================
  // APB master
  // ==========================================================================

  always @(posedge apb_pclk)
    if (apb_checks && !apb_presetn && apb_pready !== 1'b0)
      fail("apb_pready not 0 during the APB reset");

  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit error, output int waits,
                            output bit aborted);
    read_data = '0;
    error     = 1'b0;
    waits     = 0;
    aborted   = 1'b0;

    // setup phase
    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= write;
    apb_paddr   <= address;
    apb_pwdata  <= write ? data : $urandom();
    @(posedge apb_pclk);
    if (!apb_presetn) begin
      aborted = 1'b1;
    end else begin

      // access phase
      apb_penable <= 1'b1;
      forever begin
        @(posedge apb_pclk);
        if (!apb_presetn) begin
          aborted = 1'b1;
          break;
        end
        if (apb_pready === 1'b1)
          break;
        waits++;
        if (waits > APB_TIMEOUT) begin
          fail($sformatf("APB %s of %h: no pready after %0d cycles", write ? "write" : "read", address, waits));
          break;
        end
      end
      read_data = apb_prdata;
      error     = apb_pslverr;
    end

    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    last_progress = cycle;
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    int waits;
    bit aborted;

    apb_access(1'b0, address, '0, data, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("APB read of %h ended with pslverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    bit          error;
    int          waits;
    bit          aborted;

    apb_access(1'b1, address, data, ignored, error, waits, aborted);
    if (error || aborted)
      fail($sformatf("APB write of %h ended with pslverr %0d, aborted %0d", address, error, aborted));
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] data;

    apb_read(address, data);
    if (data !== expected)
      fail($sformatf("%s (%h): read %h, expected %h", what, address, data, expected));
  endtask

  task automatic apb_expect_error(input bit write, input logic [11:0] address, input bit at_once, input string what);
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;

    apb_access(write, address, 32'hFFFF_FFFF, data, error, waits, aborted);
    if (!error || aborted || (!write && data !== '0) || (at_once && waits != 0))
      fail($sformatf("%s (%h): pslverr %0d, prdata %h, %0d wait states", what, address, error, data, waits));
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  task automatic clocks(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic drain(input int limit);
    int waited;

    waited = 0;
    while (pending_work() > 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (pending_work() > 0) begin
      fail($sformatf("work still pending after %0d cycles", limit));
      report_pending();
    end
    clocks(20);
  endtask

  function automatic void report_pending();
    for (int s = 0; s < SLICES; s++)
      if (mem_line_q[s].size() + sel_data_q[s].size() + result_job_q[s].size() > 0)
        $display("  slice %0d: %0d lines, %0d beats, %0d jobs and %0d values still expected",
                 s, mem_line_q[s].size(), sel_data_q[s].size(), result_job_q[s].size(), expect_q[s].size());
    if (job_issue_q.size() > 0)
      $display("  %0d jobs not accepted", job_issue_q.size());
  endfunction

  task automatic set_traffic(input int mem_gap, input int sel_gap, input int ready, input int stall_start,
                             input int stall_length);
    mem_gap_percent     = mem_gap;
    sel_gap_percent     = sel_gap;
    ready_percent       = ready;
    stall_start_percent = stall_start;
    stall_max       = stall_length;
  endtask

  task automatic core_reset_assert();
    @(posedge clk);
    #(period_ns / 4.0);
    rst_n = 1'b0;
  endtask

  // Returns the cycles from the release of rst_n to the first job_ready.
  task automatic core_reset_release(output int ready_after);
    longint released;

    @(posedge clk);
    #(period_ns / 3.0);
    rst_n    = 1'b1;
    released = cycle;
    ready_after = -1;
    for (int k = 0; k < 4 * READY_LIMIT; k++) begin
      @(posedge clk);
      if (job_ready === 1'b1) begin
        ready_after = int'(cycle - released);
        break;
      end
    end
  endtask

  task automatic wait_core_ready_apb();
    logic [31:0] status;

    for (int k = 0; k < 20; k++) begin
      apb_read(ADDRESS_STATUS, status);
      if (status[0])
        return;
    end
    fail("STATUS.CORE_READY never rose");
  endtask

  task automatic wait_mem_full(input logic [SLICES-1:0] slices, input int run, input int limit);
    bit full;

    for (int k = 0; k < limit; k++) begin
      @(posedge clk);
      full = 1'b1;
      for (int s = 0; s < SLICES; s++)
        if (slices[s] && mem_stall_run[s] < run)
          full = 1'b0;
      if (full)
        return;
    end
    fail($sformatf("the memory streams did not stall within %0d cycles", limit));
  endtask

  function automatic int lines_taken(input int slice);
    int total;

    total = 0;
    for (int id = 0; id < job_total; id++)
      if (job_slice_of[id] == slice)
        total += job_lines_in[id];
    return total;
  endfunction

  // ==========================================================================
  // Job builders
  // ==========================================================================

  function automatic int random_for(input int slice, input int block_code, input int rows, input int width,
                                    input int percent, input int delay, input bit wait_lines);
    job_t        job;
    int unsigned widths[$];

    job = make_job(FORMAT_FOR, block_code, rows);
    widths.push_back(width);
    stage_for(job, widths);
    stage_random_positions(0, rows, percent);
    stage_pack(delay);
    return submit(slice, job, wait_lines);
  endfunction

  function automatic int random_bss(input int slice, input int rows, input int percent, input int delay,
                                    input bit wait_lines);
    job_t job;

    job = make_job(FORMAT_BSS, 0, rows);
    stage_bss(job);
    stage_random_positions(0, rows, percent);
    stage_pack(delay);
    return submit(slice, job, wait_lines);
  endfunction

  task automatic check_counters(input string when);
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(ADDRESS_VALUES + 12'h10 * s, values_sent[s], $sformatf("%s: VALUES of slice %0d", when, s));
      apb_expect(ADDRESS_JOBS + 12'h10 * s, jobs_ended[s], $sformatf("%s: JOBS of slice %0d", when, s));
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  task automatic test_workload();
    real rate;
    real lowest;
    real values;
    real cycles;

    set_traffic(0, 0, 100, 0, 0);
    for (int round = 0; round < 6; round++)
      for (int s = 0; s < SLICES; s++)
        void'(random_for(s, 3, 5120, 12, 10, 0, 1'b1));
    drain(20000);

    lowest = 1.0e9;
    for (int s = 0; s < SLICES; s++) begin
      values = 0.0;
      cycles = 0.0;
      for (int id = 0; id < job_total; id++)
        if (job_slice_of[id] == s && job_last[id] > job_first[id]) begin
          values += job_seen[id] - job_first_values[id];
          cycles += job_last[id] - job_first[id];
        end
      rate = cycles > 0.0 ? values / cycles / LANES : 0.0;
      $display("slice %0d: %0.0f values in %0.0f steady-state cycles, %0.3f per cycle per lane",
               s, values, cycles, rate);
      if (rate < lowest)
        lowest = rate;
    end
    $display("FIGURE gather_rate %0.3f", lowest);
    if (lowest < 0.6)
      fail($sformatf("gather rate %0.3f is below 0.6 values per cycle per lane", lowest));
    $display("CHECK workload: %0d jobs of FOR 12-bit BLOCK 1024 at 10%%, lines held, positions at full rate",
             job_total);
  endtask

  task automatic test_line_rate();
    set_traffic(0, 0, 100, 0, 0);
    for (int s = 0; s < SLICES; s++)
      mem_steady_stalls[s] = 0;
    for (int round = 0; round < 2; round++)
      for (int s = 0; s < SLICES; s++)
        void'(random_for(s, 3, 12 * 1024, 12, 10, 0, 1'b0));
    drain(20000);
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d cycles of mem_tready low in the steady state", s, mem_steady_stalls[s]);
      if (mem_steady_stalls[s] != 0)
        fail($sformatf("slice %0d: mem_tready fell at line rate", s));
    end
    $display("CHECK line_rate: %0d jobs of 300 lines at one line per cycle, 10%% of a 12-bit column", job_total);
  endtask

  // Single positions, full beats and back-to-back beats, each group
  // checked against the model to be free of bank conflicts.
  function automatic void latency_job(input int slice, input job_t job);
    position_t   beat[$];
    position_t   present[$];
    int unsigned group_size[$];
    int          rows;
    int          first;
    int          start;
    int          singles;
    int          fulls;
    int          runs;
    bit          conflict;
    line_t       lines_copy[$];

    rows = job.rows;
    if (job.format == FORMAT_FOR) begin
      int unsigned widths[$];
      widths.push_back(12);
      stage_for(job, widths);
    end else begin
      stage_bss(job);
    end
    lines_copy = stage_lines;

    // single positions
    singles = 0;
    first   = 0;
    for (int k = 0; k < 10; k++) begin
      start = first + $urandom_range(rows / 40, 1);
      beat  = {};
      beat.push_back(start[15:0]);
      group_size = {1};
      conflict = job.format == FORMAT_FOR ? for_conflict(job, lines_copy, beat) : bss_conflict(job, beat, group_size);
      if (!conflict) begin
        stage_beat(beat, 30);
        singles++;
      end
      first = start + 1;
    end

    // full beats, one at a time
    fulls = 0;
    for (int k = 0; k < 6; k++) begin
      for (int attempt = 0; attempt < 16; attempt++) begin
        start = first + $urandom_range(rows / 40, 1);
        if (attempt >= 8)
          start = (start + 7) & ~7;
        beat  = {};
        for (int j = 0; j < 8; j++)
          beat.push_back(16'(start + j));
        group_size = {8};
        conflict = job.format == FORMAT_FOR ? for_conflict(job, lines_copy, beat) : bss_conflict(job, beat, group_size);
        if (!conflict)
          break;
      end
      if (!conflict && start + 8 < rows) begin
        stage_beat(beat, 30);
        fulls++;
        first = start + 8;
      end
    end

    // back-to-back beats of consecutive values from an aligned start
    runs    = 0;
    first   = (first + 8) & ~7;
    present = {};
    group_size = {};
    for (int k = 0; k < 8 && first + 8 * k + 8 <= rows; k++) begin
      for (int j = 0; j < 8; j++)
        present.push_back(16'(first + 8 * k + j));
      group_size.push_back(8);
    end
    conflict = job.format == FORMAT_FOR ? for_conflict(job, lines_copy, present) : bss_conflict(job, present, group_size);
    if (!conflict) begin
      foreach (group_size[g]) begin
        beat = present[8 * g : 8 * g + 7];
        stage_beat(beat, g == 0 ? 30 : 0);
        runs++;
      end
    end

    $display("slice %0d: %s rows %0d, %0d single positions, %0d full beats, %0d back-to-back beats",
             slice, job.format == FORMAT_FOR ? "FOR 12-bit BLOCK 1024" : "BSS", rows, singles, fulls, runs);
    if (singles == 0 || fulls == 0 || runs == 0)
      fail($sformatf("slice %0d: no conflict-free case found for the latency job", slice));
    void'(submit(slice, job, 1'b1));
  endfunction

  task automatic test_latency();
    int worst;

    set_traffic(0, 0, 100, 0, 0);
    check_latency = '1;
    latency_job(0, make_job(FORMAT_FOR, 3, 5120));
    latency_job(1, make_job(FORMAT_FOR, 3, 4000));
    latency_job(2, make_job(FORMAT_FOR, 3, 2048));
    latency_job(3, make_job(FORMAT_FOR, 3, 5000));
    latency_job(4, make_job(FORMAT_BSS, 0, 1000));
    latency_job(5, make_job(FORMAT_BSS, 0, 1960));
    latency_job(6, make_job(FORMAT_BSS, 0, 184));
    latency_job(7, make_job(FORMAT_BSS, 0, 1040));
    drain(20000);
    worst = 0;
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: worst latency %0d cycles", s, max_latency[s]);
      if (max_latency[s] > worst)
        worst = max_latency[s];
    end
    $display("CHECK latency: %0d values, worst %0d cycles, limit %0d", latency_samples, worst, LATENCY_LIMIT);
  endtask

  function automatic void bss_short_beats(input int slice, input int rows, input int beat_size);
    job_t      job;
    position_t beat[$];
    int        row;

    job = make_job(FORMAT_BSS, 0, rows);
    stage_bss(job);
    row = $urandom_range(3);
    while (row < rows) begin
      beat = {};
      for (int k = 0; k < beat_size && row < rows; k++) begin
        beat.push_back(row[15:0]);
        row += $urandom_range(3, 1);
      end
      stage_beat(beat, 0);
    end
    void'(submit(slice, job, 1'b0));
  endfunction

  task automatic test_bss();
    int sizes [SLICES] = '{2048, 1024, 1000, 100, 8, 2047, 64, 1};

    set_traffic(10, 0, 90, 0, 0);
    for (int s = 0; s < SLICES; s++)
      void'(random_bss(s, sizes[s], 100, 0, 1'b0));
    for (int s = 0; s < SLICES; s++)
      void'(random_bss(s, sizes[(s + 3) % SLICES], 30, 0, 1'b0));
    drain(30000);

    // Beats of one to seven values put both halves of one value, which
    // share a lane, into one scheduler window. The lines follow the
    // positions, so the window is full when they become resident.
    for (int s = 0; s < SLICES; s++)
      bss_short_beats(s, sizes[(s + 5) % SLICES] < 64 ? 300 : sizes[(s + 5) % SLICES], s % 7 + 1);
    drain(30000);
    $display("CHECK bss: N = 2048, 1024, 1000, 100, 8, 2047, 64 and 1, every value, then 30%%, then beats of 1 to 7 values, %0d values compared",
             values_checked);
  endtask

  task automatic test_header_stall();
    int taken;
    int limit;

    set_traffic(0, 0, 100, 0, 0);
    sel_hold = '1;
    for (int s = 0; s < 4; s++)
      void'(random_for(s, 0, 128 * 200, 3, 10, 0, 1'b0));
    for (int s = 4; s < SLICES; s++)
      void'(random_for(s, 0, 128 * 24, 32, 10, 0, 1'b0));
    wait_mem_full('1, 40, 4000);
    for (int s = 0; s < SLICES; s++) begin
      taken = lines_taken(s);
      limit = (s < 4 ? HEADERS : LINES) + STAGE_DEPTH;
      $display("slice %0d: %0d lines taken before the first position (limit %0d)", s, taken, limit);
      if (taken > limit)
        fail($sformatf("slice %0d took %0d lines with no position, more than %0d", s, taken, limit));
    end
    sel_hold = '0;
    drain(30000);
    $display("CHECK header_stall: BLOCK 128 at width 3 (one header a line) and width 32, selection held until the stream stalled");
  endtask

  task automatic test_grant_rule();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];

    set_traffic(0, 0, 100, 0, 0);
    check_latency = '1;
    widths.push_back(12);
    for (int s = 0; s < SLICES; s++) begin
      job = make_job(FORMAT_FOR, 3, 3072);
      stage_for(job, widths);
      for (int b = 0; b < 3; b++) begin
        beat = {0, 1, 2, 3, 13, 20, 37, 48};
        foreach (beat[k])
          beat[k] += 16'(1024 * b);
        if (for_conflict(job, stage_lines, beat))
          fail("grant rule beat has a bank conflict in the model");
        stage_beat(beat, 40);
      end
      void'(submit(s, job, 1'b1));
    end
    drain(10000);
    $display("CHECK grant_rule: positions {0,1,2,3,13,20,37,48} of a 12-bit column in three blocks on 8 slices, %0d values within %0d cycles",
             latency_samples, LATENCY_LIMIT);
  endtask

  task automatic test_window_edge();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];

    set_traffic(0, 0, 100, 0, 0);
    sel_hold = 8'b0011_1010;

    // BLOCK 128 width 3: one beat across 17 blocks
    for (int s = 0; s < 2; s++) begin
      job = make_job(FORMAT_FOR, 0, 4096);
      widths = {3};
      stage_for(job, widths);
      beat = {0, 1, 2, 3, 4, 5, 6, 2048};
      stage_beat(beat, 0);
      stage_random_positions(2049, 4096, 5);
      stage_pack(0);
      void'(submit(s, job, 1'b0));
    end

    // BLOCK 1024 width 32: positions 0 and 2048 are 130 lines apart
    for (int s = 2; s < 4; s++) begin
      job = make_job(FORMAT_FOR, 3, 3072);
      widths = {32};
      stage_for(job, widths);
      beat = {0, 2048};
      stage_beat(beat, 0);
      beat = {2049, 2500, 3071};
      stage_beat(beat, 0);
      void'(submit(s, job, 1'b0));
    end

    // header reuse: last position of a block, then one in the next block
    for (int s = 4; s < 6; s++) begin
      job = make_job(FORMAT_FOR, 0, 128 * 64);
      widths = {3};
      stage_for(job, widths);
      for (int b = 0; b < 40; b++) begin
        stage_positions.push_back(16'(128 * b + 127));
        stage_positions.push_back(16'(128 * (b + 1) + (s == 4 ? 0 : b)));
      end
      stage_pack(0);
      void'(submit(s, job, 1'b0));
    end

    // both again at mixed widths, positions flowing at once
    job = make_job(FORMAT_FOR, 0, 4096);
    widths = {3, 1, 32, 7};
    stage_for(job, widths);
    beat = {0, 1, 2, 3, 4, 5, 6, 2048};
    stage_beat(beat, 0);
    void'(submit(6, job, 1'b0));
    job = make_job(FORMAT_FOR, 3, 3072);
    widths = {32, 31, 32};
    stage_for(job, widths);
    beat = {5, 1030, 2048};
    stage_beat(beat, 0);
    void'(submit(7, job, 1'b0));

    wait_mem_full(8'b0011_1010, 40, 4000);
    for (int s = 0; s < SLICES; s++)
      if (sel_hold[s])
        $display("slice %0d: selection released after %0d lines", s, lines_taken(s));
    sel_hold = '0;
    drain(30000);
    $display("CHECK window_edge: beats across 17 headers and across 130 lines, header reuse at block ends, %0d values",
             values_checked);
  endtask

  task automatic test_core_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    int          ready_after;
    int          sent_before;
    job_t        job;

    reset_checks = 1'b1;
    set_traffic(0, 0, 100, 0, 0);
    apb_write(ADDRESS_SCRATCH, 32'hC0DE_1234);

    // long jobs on every slice, with a RANGE error on slice 0
    job = make_job(FORMAT_FOR, 3, 30 * 1024);
    begin
      int unsigned widths[$];
      position_t   beat[$];
      widths.push_back(12);
      stage_for(job, widths);
      beat.push_back(16'(30 * 1024 + 5));
      stage_beat(beat, 0);
      stage_random_positions(0, 30 * 1024, 10);
      stage_pack(0);
      void'(submit(0, job, 1'b0));
    end
    for (int s = 1; s < SLICES; s++)
      if (s % 2)
        void'(random_bss(s, 2048, 100, 0, 1'b0));
      else
        void'(random_for(s, 3, 30 * 1024, 12, 10, 0, 1'b0));
    clocks(300);
    apb_expect(ADDRESS_ERRORS, 32'h2, "before the core reset: ERRORS of slice 0");
    sent_before = 0;
    for (int s = 0; s < SLICES; s++) begin
      sent_before += values_sent[s];
      if (result_job_q[s].size() == 0)
        fail($sformatf("slice %0d finished before the core reset", s));
    end
    $display("core reset after %0d values, with every slice busy", sent_before);

    // reset in mid-traffic, new traffic offered while it is asserted
    core_reset_assert();
    clocks(3);
    for (int s = 0; s < SLICES - 1; s++)
      if (s % 2)
        void'(random_bss(s, 500, 40, 0, 1'b0));
      else
        void'(random_for(s, 2, 4096, 12, 10, 0, 1'b0));
    repeat (4) @(posedge apb_pclk);
    apb_expect_error(1'b0, ADDRESS_VALUES, 1'b1, "VALUES during the core reset");
    apb_expect_error(1'b1, ADDRESS_CLEAR + 12'h10, 1'b1, "CLEAR during the core reset");
    apb_expect(ADDRESS_SCRATCH, 32'hC0DE_1234, "SCRATCH during the core reset");
    apb_expect(ADDRESS_STATUS, 32'h0, "STATUS during the core reset");
    repeat (2) @(posedge apb_pclk);
    core_reset_release(ready_after);
    $display("job_ready %0d cycles after rst_n rose", ready_after);
    if (ready_after < 0 || ready_after > READY_LIMIT)
      fail($sformatf("core not ready within %0d cycles of the reset release", READY_LIMIT));

    // APB in the first cycle after readiness
    wait_core_ready_apb();
    apb_access(1'b0, ADDRESS_VALUES + 12'h70, '0, data, error, waits, aborted);
    if (data !== 32'd0 || error || aborted)
      fail($sformatf("first access after the core reset: VALUES of slice 7 %h, pslverr %0d", data, error));
    apb_expect(ADDRESS_JOBS + 12'h70, 32'd0, "after the core reset: JOBS of slice 7");
    apb_expect(ADDRESS_ERRORS, 32'd0, "after the core reset: ERRORS of slice 0");
    apb_expect(ADDRESS_SCRATCH, 32'hC0DE_1234, "after the core reset: SCRATCH");
    void'(random_for(7, 3, 4096, 12, 10, 0, 1'b0));
    drain(20000);
    check_counters("after the core reset");
    $display("CHECK core_reset: traffic on every slice lost at reset, new jobs complete, SCRATCH kept, counters and flags cleared");
  endtask

  task automatic test_apb_reset();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    int          sent_before;
    int          sent_during;

    set_traffic(5, 0, 95, 0, 0);
    apb_write(ADDRESS_SCRATCH, 32'h1234_5678);
    for (int s = 0; s < SLICES; s++)
      if (s % 2)
        void'(random_bss(s, 2048, 100, 0, 1'b0));
      else
        void'(random_for(s, 3, 30 * 1024, 12, 10, 0, 1'b0));
    clocks(200);

    // APB reset in the access phase of a core-side read
    fork
      apb_access(1'b0, ADDRESS_VALUES + 12'h30, '0, data, error, waits, aborted);
      begin
        @(posedge apb_pclk);
        @(posedge apb_pclk);
        #(APB_PERIOD_NS / 3.0);
        apb_presetn = 1'b0;
      end
    join
    if (!aborted)
      fail("the APB access was not cut by the APB reset");
    sent_before = 0;
    for (int s = 0; s < SLICES; s++)
      sent_before += values_sent[s];
    repeat (6) @(posedge apb_pclk);
    sent_during = -sent_before;
    for (int s = 0; s < SLICES; s++)
      sent_during += values_sent[s];
    $display("%0d values sent while the APB domain was in reset", sent_during);
    if (sent_during <= 0)
      fail("jobs stopped during the APB reset");

    // first access right after the release
    #(APB_PERIOD_NS / 4.0);
    apb_presetn = 1'b1;
    @(posedge apb_pclk);
    apb_access(1'b0, ADDRESS_SCRATCH, '0, data, error, waits, aborted);
    if (data !== 32'd0 || error || aborted)
      fail($sformatf("first access after the APB reset: SCRATCH %h, pslverr %0d", data, error));
    $display("first access after the APB reset ended after %0d wait states", waits);
    apb_expect(ADDRESS_ID, ID_VALUE, "after the APB reset: ID");
    apb_read(ADDRESS_VALUES, data);
    apb_write(ADDRESS_SCRATCH, 32'h0BAD_F00D);
    apb_expect(ADDRESS_SCRATCH, 32'h0BAD_F00D, "after the APB reset: SCRATCH");
    drain(30000);
    check_counters("after the APB reset");
    $display("CHECK apb_reset: reset in an access and mid-traffic, jobs went on, core counters kept, SCRATCH cleared");
  endtask

  task automatic test_backpressure();
    set_traffic(5, 0, 60, 3, 300);
    for (int s = 0; s < SLICES; s++) begin
      void'(random_for(s, 2, 4096, 1 + 3 * s, 25, 0, 1'b0));
      void'(random_bss(s, 600, 50, 0, 1'b0));
    end
    drain(60000);

    // every row selected, so that stalled beats fill all four rows and spill
    for (int s = 0; s < SLICES; s++)
      void'(random_for(s, 0, 1024, 2 + s, 100, 0, 1'b0));
    drain(60000);
    for (int s = 0; s < SLICES; s++) begin
      $display("slice %0d: %0d cycles of sel_ready low behind a stalled result stream", s, sel_pushback[s]);
      if (sel_pushback[s] == 0)
        fail($sformatf("slice %0d: no selection back-pressure seen", s));
    end
    $display("CHECK backpressure: %0d values in order under random and long res_tready stalls, at 25%%, 50%% and 100%% selected",
             values_checked);
  endtask

  task automatic test_errors();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];
    logic [31:0] data;
    errors_t     lowest;

    set_traffic(0, 0, 100, 0, 0);

    // ORDER, inside a beat and across beats
    job = make_job(FORMAT_FOR, 0, 1024);
    widths = {12};
    stage_for(job, widths);
    beat = {5, 10, 10, 7, 20, 21, 22, 23};
    stage_beat(beat, 0);
    beat = {22, 30, 40};
    stage_beat(beat, 0);
    void'(submit(0, job, 1'b0));

    // ORDER within one beat, with gaps in keep and beside RANGE
    job = make_job(FORMAT_FOR, 0, 1024);
    widths = {12};
    stage_for(job, widths);
    stage_beat_slots('{10, 500, 20, 600, 30, 40, 700, 50}, 8'b1011_0101, 0);
    stage_beat_slots('{60, 55, 70, 70, 80, 2000, 90, 90}, 8'hFF, 0);
    stage_beat_slots('{1000, 1001, 1002, 1003, 1004, 1005, 90, 1006}, 8'b0100_0000, 0);
    stage_beat_slots('{5, 6, 7, 8, 9, 11, 88, 120}, 8'b1100_0000, 0);
    stage_beat_slots('{130, 125, 3000, 140, 140, 150, 145, 160}, 8'hFF, 0);
    void'(submit(0, job, 1'b0));

    // RANGE
    job = make_job(FORMAT_FOR, 0, 1000);
    stage_for(job, widths);
    beat = {3, 999, 1000, 1003, 16'hFFFF};
    stage_beat(beat, 0);
    void'(submit(1, job, 1'b0));

    // WIDTH 0 and 40, laid out as 32
    job = make_job(FORMAT_FOR, 1, 1024);
    widths = {5, 0, 40, 12};
    stage_for(job, widths);
    for (int b = 0; b < 4; b++) begin
      stage_positions.push_back(16'(256 * b));
      stage_random_positions(256 * b + 1, 256 * b + 255, 10);
      stage_positions.push_back(16'(256 * b + 255));
    end
    stage_pack(0);
    void'(submit(2, job, 1'b0));

    // TLAST early, and missing
    job = make_job(FORMAT_FOR, 3, 2048);
    widths = {12};
    stage_for(job, widths);
    stage_tlast[10] = 1'b1;
    stage_random_positions(0, 2048, 10);
    stage_pack(0);
    void'(submit(3, job, 1'b0));
    job = make_job(FORMAT_BSS, 0, 500);
    stage_bss(job);
    stage_tlast[stage_tlast.size() - 1] = 1'b0;
    stage_random_positions(0, 500, 20);
    stage_pack(0);
    void'(submit(4, job, 1'b0));

    // JOB: dropped, then a good job on the same slice
    void'(submit(5, make_job(FORMAT_FOR, 0, 0), 1'b0));
    void'(submit(6, make_job(FORMAT_BSS, 0, 2049), 1'b0));
    void'(submit(7, make_job(FORMAT_BSS, 0, 4000), 1'b0));
    void'(random_for(5, 0, 512, 9, 20, 0, 1'b0));
    void'(random_bss(7, 300, 20, 0, 1'b0));

    drain(20000);
    clocks(50);

    // flags over APB, then W1C
    for (int s = 0; s < SLICES; s++) begin
      apb_expect(ADDRESS_ERRORS + 12'h10 * s, flags_expected[s], $sformatf("ERRORS of slice %0d", s));
      if (flags_expected[s] == 0)
        fail($sformatf("slice %0d: the errors test expects a flag here", s));
    end
    for (int s = 0; s < SLICES; s++) begin
      lowest = flags_expected[s] & (~flags_expected[s] + 5'd1);
      data   = 32'(lowest);
      apb_write(ADDRESS_ERRORS + 12'h10 * s, data);
      apb_expect(ADDRESS_ERRORS + 12'h10 * s, 32'(flags_expected[s]) & ~data, $sformatf("ERRORS of slice %0d after clearing %h", s, data));
      apb_write(ADDRESS_ERRORS + 12'h10 * s, 32'h0);
      apb_expect(ADDRESS_ERRORS + 12'h10 * s, 32'(flags_expected[s]) & ~data, $sformatf("ERRORS of slice %0d after writing 0", s));
      apb_write(ADDRESS_ERRORS + 12'h10 * s, 32'h1F);
      apb_expect(ADDRESS_ERRORS + 12'h10 * s, 32'h0, $sformatf("ERRORS of slice %0d after clearing all", s));
      flags_expected[s] = '0;
    end
    check_counters("after the errors");
    $display("CHECK errors: ORDER, RANGE, WIDTH 0 and 40, TLAST early and missing, JOB (rows 0, BSS 2049 and 4000), read and cleared");
  endtask

  task automatic test_registers();
    logic [31:0] data;
    int          first;

    set_traffic(5, 5, 90, 0, 0);

    // APB-side registers
    apb_expect(ADDRESS_ID, ID_VALUE, "ID");
    apb_write(ADDRESS_ID, 32'h0);
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_SCRATCH, 32'h0, "SCRATCH after reset");
    apb_write(ADDRESS_SCRATCH, 32'hDEAD_BEEF);
    apb_expect(ADDRESS_SCRATCH, 32'hDEAD_BEEF, "SCRATCH");
    apb_write(ADDRESS_SCRATCH, 32'h3C5A_A5C3);
    apb_expect(ADDRESS_SCRATCH, 32'h3C5A_A5C3, "SCRATCH");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS when idle");
    apb_expect(ADDRESS_CLEAR, 32'h0, "CLEAR of slice 0");
    for (int s = 0; s < SLICES; s++)
      apb_expect(ADDRESS_VALUES + 12'h10 * s, 32'h0, $sformatf("VALUES of slice %0d after reset", s));

    // unmapped addresses
    apb_expect_error(1'b0, 12'h00C, 1'b0, "unmapped read");
    apb_expect_error(1'b1, 12'h010, 1'b0, "unmapped write");
    apb_expect_error(1'b0, 12'h0FC, 1'b0, "unmapped read");
    apb_expect_error(1'b0, 12'h180, 1'b0, "unmapped read");
    apb_expect_error(1'b1, 12'h200, 1'b0, "unmapped write");
    apb_expect_error(1'b0, 12'hFFC, 1'b0, "unmapped read");
    apb_expect(ADDRESS_SCRATCH, 32'h3C5A_A5C3, "SCRATCH after unmapped writes");

    // counters after jobs
    for (int s = 0; s < SLICES; s++)
      if (s % 3 == 2)
        void'(random_bss(s, 700, 30, 0, 1'b0));
      else
        void'(random_for(s, s % 4, 2048, 3 + s, 20, 0, 1'b0));
    drain(20000);
    check_counters("after one job a slice");
    for (int s = 0; s < 4; s++)
      void'(random_for(s, 1, 1024, 17, 30, 0, 1'b0));
    drain(20000);
    check_counters("after a second job");

    // CLEAR
    apb_write(ADDRESS_CLEAR + 12'h20, 32'h0);
    check_counters("after a CLEAR write of 0");
    apb_write(ADDRESS_CLEAR + 12'h20, 32'h1);
    values_sent[2] = 0;
    jobs_ended[2]  = 0;
    check_counters("after CLEAR of slice 2");

    // a job for a busy slice waits and holds back the next request
    sel_hold[0] = 1'b1;
    first = random_for(0, 3, 2048, 12, 10, 0, 1'b0);
    void'(random_for(0, 3, 2048, 12, 10, 0, 1'b0));
    void'(random_for(1, 3, 2048, 12, 10, 0, 1'b0));
    clocks(300);
    if (job_busy !== 8'b0000_0001)
      fail($sformatf("busy slice: job_busy %b, expected only slice 0", job_busy));
    if (job_ready !== 1'b0 || job_issue_q.size() != 1)
      fail($sformatf("busy slice: job_ready %b with %0d jobs waiting", job_ready, job_issue_q.size()));
    apb_read(ADDRESS_STATUS, data);
    if (data !== 32'h0000_0101)
      fail($sformatf("STATUS with slice 0 busy: %h", data));
    sel_hold[0] = 1'b0;
    drain(20000);
    check_counters("after the queued jobs");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS when idle again");
    $display("CHECK registers: ID, SCRATCH, STATUS, six unmapped addresses, CLEAR, VALUES and JOBS of %0d jobs, job %0d waiting on a busy slice",
             job_total, first + 1);
  endtask

  // Jobs follow each other on every slice with their lines back to back, so
  // a slice that takes one line too many takes the next job's first line.
  // Blocks of BLOCK 128 at widths 1 to 3 take one line each. The BSS jobs
  // have N of 2 above a multiple of 64, so their beats are split.
  task automatic test_job_chain();
    job_t        job;
    int unsigned widths[$];

    set_traffic(0, 0, 100, 0, 0);
    for (int round = 0; round < 4; round++)
      for (int s = 0; s < SLICES; s++) begin
        if ((s + round) % 4 == 3) begin
          void'(random_bss(s, 130 + 64 * s, 30, 0, 1'b0));
        end else begin
          job    = make_job(FORMAT_FOR, 0, 128 * (1 + (s + round) % 6) - 5 * (s % 2));
          widths = {1 + (s + round) % 3, 3, 2};
          stage_for(job, widths);
          stage_random_positions(0, job.rows, 20);
          stage_pack(0);
          void'(submit(s, job, 1'b0));
        end
      end
    drain(20000);
    $display("CHECK job_chain: %0d jobs back to back, blocks of one line at their ends, %0d values", job_total, values_checked);
  endtask

  // Lines arrive seldom while positions run ahead, so the gather queue fills
  // with gathers that wait for their lines, a line or two apart.
  task automatic test_slow_lines();
    set_traffic(85, 0, 100, 0, 0);
    for (int s = 0; s < SLICES; s++)
      if (s == 3)
        void'(random_bss(s, 500, 60, 0, 1'b0));
      else
        void'(random_for(s, 3, 2048, 32 - s, 12 + 2 * s, 0, 1'b0));
    drain(30000);
    $display("CHECK slow_lines: a line in about seven cycles with positions ahead, %0d values", values_checked);
  endtask

  // Fields that end on a word boundary read one word only. In each pair of
  // beats every 32-bit field reads its own bank, and the second beat's first
  // field shares a bank with the first beat's last, so a false read of the
  // next word would hold the second beat back past the latency bound. Other
  // slices take single fields at word and line boundaries, lines 127 and
  // 255 among them. The first four are also offered single BSS values,
  // each of which reaches the packer at the age at which its beat is due.
  // At slices 0 and 3 every such value meets a bank conflict and is left
  // out; due_arrival covers every slice.
  task automatic test_word_edge();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];
    int unsigned sizes[$];
    int          row;

    set_traffic(0, 0, 100, 0, 0);
    check_latency = 8'b0000_1111;
    for (int s = 0; s < SLICES; s++) begin
      if (s < 4) begin
        job    = make_job(FORMAT_FOR, 3, 1024);
        widths = {32};
        stage_for(job, widths);
        for (int pair = 0; pair < 3; pair++)
          for (int half = 0; half < 2; half++) begin
            beat = {};
            for (int k = 0; k < 8; k++)
              beat.push_back(16'(1 + 2 * s + 288 * pair + 142 * half + 18 * k));
            if (for_conflict(job, stage_lines, beat))
              fail("word edge beat has a bank conflict in the model");
            stage_beat(beat, half ? 0 : 30);
          end
        void'(submit(s, job, 1'b1));

        // single BSS values, which reach the packer already due
        job = make_job(FORMAT_BSS, 0, 700 + 300 * s);
        stage_bss(job);
        row = 0;
        for (int k = 0; k < 12; k++) begin
          row  += $urandom_range(40, 1);
          beat  = {};
          beat.push_back(16'(row));
          sizes = {1};
          if (!bss_conflict(job, beat, sizes))
            stage_beat(beat, 30);
        end
      end else begin
        job    = make_job(FORMAT_FOR, 3, 11 * 1024);
        widths = {12, 12, 12, 12, 12, 12, 12, 12, 12, 12, 31};
        stage_for(job, widths);
        foreach (WORD_EDGE_ROWS[k]) begin
          row  = WORD_EDGE_ROWS[k];
          beat = {};
          beat.push_back(16'(row));
          stage_beat(beat, 30);
        end
      end
      void'(submit(s, job, s < 4));
    end
    drain(20000);
    $display("CHECK word_edge: fields ending short of, on and past a word boundary, across lines 127 and 255, %0d values within %0d cycles",
             latency_samples, LATENCY_LIMIT);
  endtask

  // A BSS value reaches the packer at the age at which its beat is due, so
  // the beat must close in the cycle the value arrives. Each beat of one to
  // eight values goes alone, on every slice. N is 16 above a multiple of 64
  // and a beat holds consecutive rows, so that no two of its reads share a
  // bank at two lines.
  task automatic test_due_arrival();
    job_t        job;
    position_t   beat[$];
    int unsigned sizes[$];
    int          row;
    int          found;

    set_traffic(0, 0, 100, 0, 0);
    check_latency = '1;
    for (int s = 0; s < SLICES; s++) begin
      job = make_job(FORMAT_BSS, 0, 848 + 64 * s);
      stage_bss(job);
      row   = 0;
      found = 0;
      for (int k = 0; k < 24; k++) begin
        beat = {};
        row += $urandom_range(40, 1);
        for (int j = 0; j <= k % 8; j++)
          if (row + j < job.rows)
            beat.push_back(16'(row + j));
        row += k % 8;
        sizes = {beat.size()};
        if (beat.size() > 0 && !bss_conflict(job, beat, sizes)) begin
          stage_beat(beat, 30);
          found++;
        end
      end
      if (found < 8)
        fail($sformatf("slice %0d: %0d conflict-free BSS beats found, at least 8 expected", s, found));
      void'(submit(s, job, 1'b1));
    end
    drain(20000);
    $display("CHECK due_arrival: BSS beats of one to eight values, each alone, on every slice, %0d values within %0d cycles",
             latency_samples, LATENCY_LIMIT);
  endtask

  // BSS groups of six values, chosen with the model so that some window
  // holds both halves of value 4 or 5 at slots 0 and 6, with nothing else
  // to keep them apart. They must go to the lane in two cycles.
  task automatic test_lane_clash();
    job_t            job;
    position_t       beat[$];
    longint unsigned word_a[$];
    longint unsigned word_b[$];
    int              lane[$];
    int              found;
    int              first;
    int              start;
    int              span;
    int              row;

    set_traffic(0, 0, 100, 0, 0);
    for (int s = 0; s < SLICES; s++) begin
      job = make_job(FORMAT_BSS, 0, LANE_CLASH_ROWS[s]);
      stage_bss(job);
      found = 0;
      first = 0;
      for (int attempt = 0; attempt < 4000 && found < 6; attempt++) begin
        span  = $urandom_range(1) ? 64 : 128;
        start = first + $urandom_range(127);
        if (start + span > job.rows)
          break;
        beat = {};
        while (beat.size() < 6) begin
          row = start + $urandom_range(span - 1);
          if (!(row inside {beat}))
            beat.push_back(16'(row));
        end
        beat.sort();
        bss_parts(job, beat, word_a, word_b, lane);
        if (far_lane_pair(word_a, word_b, lane) >= 4) begin
          stage_beat(beat, 30);
          found++;
          first = beat[5] + 1;
        end
      end
      if (found == 0)
        fail($sformatf("slice %0d: no group found with a lane pair six slots apart", s));
      void'(submit(s, job, 1'b1));
    end
    drain(20000);
    $display("CHECK lane_clash: BSS groups with both halves of one value six slots apart in a window, %0d values", values_checked);
  endtask

  // Narrow fields in beats of one to eight positions, and a result stream
  // that is often not ready, fill the packer's rows to the brim, so values
  // spill into the next row from every lane.
  task automatic test_spill();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];
    int          size;

    for (int round = 0; round < 2; round++) begin
      if (round == 0)
        set_traffic(0, 0, 30, 0, 0);
      else
        set_traffic(0, 0, 50, 5, 8);
      for (int s = 0; s < SLICES; s++) begin
        job    = make_job(FORMAT_FOR, 3, 2048);
        widths = {1 + (s + round) % 4};
        stage_for(job, widths);
        size = 0;
        for (int row = 0; row < job.rows; row++) begin
          if (size == 0)
            size = $urandom_range(8, 1);
          beat.push_back(16'(row));
          if (beat.size() == size || row == job.rows - 1) begin
            stage_beat(beat, 0);
            beat = {};
            size = 0;
          end
        end
        void'(submit(s, job, 1'b1));
      end
      drain(30000);
    end
    $display("CHECK spill: beats of one to eight values behind a result stream ready 30%% and 50%% of cycles, %0d values", values_checked);
  endtask

  // A job's positions end in its fifth block and its last beat, with keep
  // zero, comes late, while lines still arrive every cycle. Then a job of
  // 60 blocks of one or two lines has positions in its first three blocks
  // only. The memory stream must stay ready throughout both.
  task automatic test_sparse_tail();
    job_t        job;
    position_t   none[$];
    int unsigned widths[$];

    set_traffic(0, 0, 100, 0, 0);
    for (int s = 0; s < SLICES; s++) begin
      mem_steady_stalls[s] = 0;
      job    = make_job(FORMAT_FOR, 3, 12 * 1024);
      widths = {12};
      stage_for(job, widths);
      stage_random_positions(0, 5 * 1024, 10);
      stage_pack(0);
      stage_beat(none, 35 + 8 * s);
      void'(submit(s, job, 1'b0));

      // blocks of one or two lines, positions in the first three
      job    = make_job(FORMAT_FOR, 0, 128 * 60);
      widths = {s % 2 ? 6 : 3};
      stage_for(job, widths);
      stage_random_positions(0, 3 * 128, 10);
      stage_pack(0);
      void'(submit(s, job, 1'b0));
    end
    drain(20000);
    for (int s = 0; s < SLICES; s++)
      if (mem_steady_stalls[s] != 0)
        fail($sformatf("slice %0d: mem_tready fell %0d times after the positions ended", s, mem_steady_stalls[s]));
    $display("CHECK sparse_tail: lines at one per cycle past a late empty last beat and past early positions, no stall");
  endtask

  // Every line of BLOCK 128 at width 3 is a header, and a line arrives every
  // eighth cycle. The selection waits until the slice holds 16 headers, then
  // positions in blocks 12 to 14 arrive one a beat, and the last beat, with
  // keep zero, follows them while the result stream is held. Once a position
  // has passed, only headers from its block on may still be used, so the
  // slice must take the lines up to block 27 before the results move again.
  // The number of beats differs by slice, so that on some slice the gather
  // queue fills just as the last beat arrives.
  task automatic test_held_results();
    job_t        job;
    position_t   beat[$];
    position_t   none[$];
    int unsigned widths[$];
    int          id[SLICES];
    bit          waiting;

    set_traffic(0, 0, 0, 0, 0);
    mem_period = 8;
    sel_hold   = '1;
    for (int s = 0; s < SLICES; s++) begin
      job    = make_job(FORMAT_FOR, 0, 128 * 40);
      widths = {3};
      stage_for(job, widths);
      for (int k = 0; k < 30 + s; k++) begin
        beat = {};
        beat.push_back(16'(1536 + 12 * k));
        stage_beat(beat, 0);
      end
      stage_beat(none, 0);
      id[s] = submit(s, job, 1'b0);
    end
    for (int k = 0; k < 4000; k++) begin
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++)
        waiting |= job_lines_in[id[s]] < HEADERS;
      if (!waiting)
        break;
      clocks(1);
    end
    sel_hold = '0;
    clocks(600);
    for (int s = 0; s < SLICES; s++)
      if (job_lines_in[id[s]] < 28)
        fail($sformatf("slice %0d: %0d lines taken with the results held, at least 28 expected", s, job_lines_in[id[s]]));
    mem_period = 0;
    set_traffic(0, 0, 100, 0, 0);
    drain(20000);
    $display("CHECK held_results: positions passed behind held results, lines up to block 27 taken, %0d values", values_checked);
  endtask

  // A core reset that falls in a core-side access ends it with pslverr and
  // read data 0. In test mode the reset synchronizers are bypassed, so the
  // core is ready two cycles sooner after the release.
  task automatic test_reset_access();
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          aborted;
    int          ready_func;
    int          ready_test;

    reset_checks = 1'b1;
    set_traffic(0, 0, 100, 0, 0);
    for (int s = 0; s < SLICES; s++)
      void'(random_for(s, 2, 4096, 9, 10, 0, 1'b0));
    clocks(100);

    fork
      apb_access(1'b0, ADDRESS_VALUES + 12'h20, '0, data, error, waits, aborted);
      begin
        @(posedge apb_pclk);
        core_reset_assert();
      end
    join
    if (!error || aborted || data !== 32'd0)
      fail($sformatf("core reset in a core-side read: pslverr %0d, prdata %h, aborted %0d", error, data, aborted));
    $display("core-side read cut by the core reset ended after %0d wait states", waits);
    repeat (4) @(posedge apb_pclk);
    core_reset_release(ready_func);
    wait_core_ready_apb();
    apb_expect(ADDRESS_VALUES + 12'h20, 32'd0, "after the cut read: VALUES of slice 2");

    test_mode = 1'b1;
    core_reset_assert();
    repeat (4) @(posedge apb_pclk);
    core_reset_release(ready_test);
    test_mode = 1'b0;
    $display("job_ready %0d cycles after the release, %0d in test mode", ready_func, ready_test);
    if (ready_test != ready_func - 2)
      fail($sformatf("test mode release: ready after %0d cycles, expected %0d", ready_test, ready_func - 2));
    wait_core_ready_apb();
    void'(random_bss(3, 300, 30, 0, 1'b0));
    drain(20000);
    check_counters("after the test mode reset");
    $display("CHECK reset_access: a core reset cuts a core-side read with pslverr, test mode bypasses the synchronizer");
  endtask

  // Writes to read-only registers, and a CLEAR with bit 0 at 0, change
  // nothing and end without error.
  task automatic test_register_writes();
    set_traffic(0, 0, 100, 0, 0);
    for (int s = 0; s < SLICES; s++)
      void'(random_for(s, 1, 1024, 5 + s, 20, 0, 1'b0));
    drain(20000);
    check_counters("before writes to read-only registers");
    apb_write(ADDRESS_ID, 32'hFFFF_FFFF);
    apb_write(ADDRESS_STATUS, 32'hFFFF_FFFF);
    for (int s = 0; s < SLICES; s++) begin
      apb_write(ADDRESS_VALUES + 12'h10 * s, 32'hFFFF_FFFF);
      apb_write(ADDRESS_JOBS + 12'h10 * s, 32'hFFFF_FFFF);
      apb_write(ADDRESS_CLEAR + 12'h10 * s, 32'hFFFF_FFFE);
    end
    apb_expect(ADDRESS_ID, ID_VALUE, "ID after a write");
    apb_expect(ADDRESS_STATUS, 32'h1, "STATUS after a write");
    check_counters("after writes to read-only registers");
    $display("CHECK register_writes: ID, STATUS, VALUES and JOBS written with ones, CLEAR with bit 0 at 0, nothing changed");
  endtask

  // Positions accepted before cause_end were delayed by a line not yet held,
  // by res_tready low or by a bank conflict, and those behind them may wait
  // with them. The bound holds again for every position accepted RECOVERY
  // cycles or more after the last delayed one reached its result beat.
  function automatic void check_recovery(input int slice, input longint cause_end, input string what);
    longint settled;
    longint from;
    longint result;
    longint worst_accept;
    int     delayed;
    int     count;
    int     late;
    int     worst;

    settled = 0;
    delayed = 0;
    for (int k = 0; k < logged_accept[slice].size(); k++) begin
      result = logged_accept[slice][k] + logged_latency[slice][k];
      if (logged_accept[slice][k] < cause_end) begin
        delayed++;
        if (result > settled)
          settled = result;
      end
    end

    from         = settled + RECOVERY;
    count        = 0;
    late         = 0;
    worst        = 0;
    worst_accept = 0;
    for (int k = 0; k < logged_accept[slice].size(); k++)
      if (logged_accept[slice][k] >= from) begin
        count++;
        if (logged_latency[slice][k] > LATENCY_LIMIT)
          late++;
        if (logged_latency[slice][k] > worst) begin
          worst        = logged_latency[slice][k];
          worst_accept = logged_accept[slice][k];
        end
      end

    $display("slice %0d, %s: %0d delayed values, the last at its result beat in cycle %0d, %0d values accepted from cycle %0d, worst latency %0d cycles",
             slice, what, delayed, settled, count, from, worst);
    if (delayed == 0)
      fail($sformatf("slice %0d, %s: no value was delayed", slice, what));
    if (count < 64)
      fail($sformatf("slice %0d, %s: only %0d values accepted after the recovery window", slice, what, count));
    if (late > 0)
      fail($sformatf("slice %0d, %s: %0d of %0d values accepted from cycle %0d took more than %0d cycles, the worst %0d cycles (accepted in cycle %0d)",
                     slice, what, late, count, from, LATENCY_LIMIT, worst, worst_accept));
  endfunction

  // BSS, N 2000, every row in aligned beats of eight, which the model finds
  // free of bank conflicts and byte pair clashes
  function automatic int recovery_bss(input int slice, input bit wait_lines);
    job_t        job;
    position_t   present[$];
    int unsigned sizes[$];

    job = make_job(FORMAT_BSS, 0, 2000);
    stage_bss(job);
    for (int row = 0; row < job.rows; row++)
      stage_positions.push_back(16'(row));
    present = stage_positions;
    for (int beat = 0; beat < job.rows / 8; beat++)
      sizes.push_back(8);
    if (bss_conflict(job, present, sizes))
      fail("the recovery beats have a bank conflict in the model");
    stage_pack(0);
    return submit(slice, job, wait_lines);
  endfunction

  // Slice 1 gets its lines 100 cycles after its job starts, while beats are
  // offered at full rate from the cycle after acceptance. Slice 2 has its
  // lines first and a 40-cycle stall of res_tready at its first beat. Slice 3
  // is a FOR job whose first beat reads one bank at eight lines.
  task automatic test_bss_recovery();
    job_t        job;
    position_t   beat[$];
    position_t   present[$];
    int unsigned widths[$];
    int          late_job;
    int          stalled_job;
    longint      stall_end;
    bit          started;

    set_traffic(0, 0, 100, 0, 0);
    latency_log = 8'b0000_1110;
    for (int s = 1; s < 4; s++) begin
      logged_accept[s]  = {};
      logged_latency[s] = {};
    end

    // lines late
    late_job = recovery_bss(1, 1'b0);
    job_after_accept[late_job] = 1'b1;
    job_line_open[late_job]    = NEVER;

    // lines first, result stream stalled
    stalled_job = recovery_bss(2, 1'b1);

    // FOR control
    job    = make_job(FORMAT_FOR, 3, 4096);
    widths = {12};
    stage_for(job, widths);
    for (int k = 0; k < 8; k++)
      beat.push_back(16'(43 * k));
    if (!for_conflict(job, stage_lines, beat))
      fail("the first FOR beat has no bank conflict in the model");
    stage_beat(beat, 0);
    for (int row = 304; row < 304 + 8 * 200; row++)
      stage_positions.push_back(16'(row));
    present = stage_positions;
    if (for_conflict(job, stage_lines, present))
      fail("the later FOR beats have a bank conflict in the model");
    stage_pack(0);
    void'(submit(3, job, 1'b1));

    // line release and stall
    started   = 1'b0;
    stall_end = 0;
    for (int k = 0; k < 4000 && !(started && stall_end > 0); k++) begin
      @(negedge clk);
      if (!started && job_accepted[late_job] && job_busy[1] === 1'b1) begin
        job_line_open[late_job] = cycle + 100;
        started = 1'b1;
      end
      if (stall_end == 0 && job_accepted[stalled_job] && sel_valid[2] === 1'b1) begin
        stall_left[2] = 41;
        stall_end     = cycle + 41;
      end
    end
    if (!started || stall_end == 0)
      fail("the recovery jobs did not start");

    drain(20000);
    check_recovery(1, job_lines_done[late_job] + RESIDENT_WAIT, "BSS, lines from 100 cycles after the start");
    check_recovery(2, stall_end, "BSS, lines first, res_tready low for 40 cycles");
    check_recovery(3, logged_accept[3].size() > 0 ? logged_accept[3][0] + 1 : 0,
                   "FOR, lines first, first beat on one bank at eight lines");
    $display("CHECK bss_recovery: latency within %0d cycles from %0d cycles after delayed values, BSS after late lines and a stall, FOR after a conflict",
             LATENCY_LIMIT, RECOVERY);
  endtask

  // Grant cycles of BSS groups alone in the queue, with every line held.
  // With banks at 0 only the lanes limit a grant.
  function automatic int group_grants(input job_t job, input position_t positions[$], input int unsigned sizes[$],
                                      input bit banks);
    position_t       group[$];
    longint unsigned word_a[$];
    longint unsigned word_b[$];
    int              lane[$];
    longint unsigned group_a[$];
    longint unsigned group_b[$];
    int              group_lane[$];
    int              start;
    int              first;
    int              size;
    int              grants;
    bit              blocked;

    // the parts of every group in queue order
    start = 0;
    foreach (sizes[g]) begin
      group = positions[start : start + sizes[g] - 1];
      bss_parts(job, group, group_a, group_b, group_lane);
      word_a = {word_a, group_a};
      word_b = {word_b, group_b};
      lane   = {lane, group_lane};
      start += sizes[g];
    end

    // longest grantable prefix, cycle by cycle
    first  = 0;
    grants = 0;
    while (first < word_a.size()) begin
      size    = 1;
      blocked = 1'b0;
      while (!blocked && size < LANES && first + size < word_a.size()) begin
        if (banks)
          blocked = slot_blocked(word_a, word_b, lane, first, first + size, 1'b1);
        else
          for (int j = first; j < first + size; j++)
            blocked |= lane[j] == lane[first + size];
        if (!blocked)
          size++;
      end
      first += size;
      grants++;
    end
    return grants;
  endfunction

  // Values flagged as delayed met a bank conflict and are excused, as is
  // every value accepted less than RECOVERY cycles after an older delayed
  // value reached its result beat. All others must meet the bound.
  function automatic void check_after_delays(input int slice, input bit delayed[$], input string what,
                                             inout int checked_total, inout int worst_total);
    longint settled;
    longint newest;
    longint group_accept;
    longint accept;
    longint result;
    longint worst_accept;
    int     delayed_count;
    int     excused;
    int     leading;
    int     count;
    int     late;
    int     worst;
    int     late_by[int];
    string  spread;

    if (logged_accept[slice].size() != delayed.size()) begin
      fail($sformatf("slice %0d, %s: %0d values logged, %0d staged", slice, what,
                     logged_accept[slice].size(), delayed.size()));
      return;
    end

    // walk the values in acceptance order
    settled       = 0;
    newest        = 0;
    group_accept  = -1;
    delayed_count = 0;
    excused       = 0;
    leading       = 0;
    count         = 0;
    late          = 0;
    worst         = 0;
    worst_accept  = 0;
    foreach (delayed[k]) begin
      accept = logged_accept[slice][k];
      result = accept + logged_latency[slice][k];
      if (accept != group_accept) begin
        settled      = newest;
        group_accept = accept;
      end
      if (delayed[k]) begin
        delayed_count++;
        if (result > newest)
          newest = result;
      end else if (settled > 0 && accept < settled + RECOVERY) begin
        excused++;
      end else begin
        count++;
        if (settled == 0)
          leading++;
        if (logged_latency[slice][k] > LATENCY_LIMIT) begin
          late++;
          late_by[logged_latency[slice][k]]++;
        end
        if (logged_latency[slice][k] > worst) begin
          worst        = logged_latency[slice][k];
          worst_accept = accept;
        end
      end
    end

    $display("slice %0d, %s: %0d delayed values, the last at its result beat in cycle %0d, %0d excused, %0d checked (%0d before any delay), worst latency %0d cycles",
             slice, what, delayed_count, newest, excused, count, leading, worst);
    checked_total += count;
    if (worst > worst_total)
      worst_total = worst;
    if (delayed_count == 0)
      fail($sformatf("slice %0d, %s: no value was delayed", slice, what));
    if (count - leading < 64)
      fail($sformatf("slice %0d, %s: only %0d values checked after a delay", slice, what, count - leading));
    if (late > 0) begin
      spread = "";
      foreach (late_by[latency])
        spread = {spread, $sformatf(" %0d at %0d cycles", late_by[latency], latency)};
      fail($sformatf("slice %0d, %s: %0d of %0d checked values took more than %0d cycles (%s), the worst %0d cycles (accepted in cycle %0d)",
                     slice, what, late, count, LATENCY_LIMIT, spread.substr(1, spread.len() - 1), worst, worst_accept));
    end
  endfunction

  // Random BSS beats of ascending rows with random keep. After a run of 28
  // to 44 beats the slots jump by about 64 rows once or twice, and the beat
  // is kept where the model finds a bank conflict that costs one or two
  // grant cycles, each in turn where it can. Other beats are kept only if
  // they cost no grant cycle to a bank, alone or behind the beat before.
  // The window test of bss_conflict is not used for these, because it also
  // flags first and second halves that the lanes keep apart.
  function automatic int short_delay_bss(input int slice, input int rows, output bit delayed[$],
                                         output int one_cycle, output int two_cycle);
    job_t        job;
    position_t   slots[8];
    position_t   present[$];
    position_t   previous[$];
    position_t   both[$];
    int unsigned sizes[$];
    int unsigned both_sizes[$];
    logic [7:0]  keep;
    int          row;
    int          run;
    int          want;
    int          extra;
    int          extra_before;
    int          first_jumped;
    int          jump;
    bit          found;

    job = make_job(FORMAT_BSS, 0, rows);
    stage_bss(job);
    delayed      = {};
    one_cycle    = 0;
    two_cycle    = 0;
    previous     = {};
    extra_before = 0;
    row          = $urandom_range(3);
    run          = $urandom_range(20, 10);
    want         = 1;
    while (row + 160 < rows) begin
      found = 1'b0;
      for (int attempt = 0; attempt < 400 && !found; attempt++) begin

        // slots and keep
        slots[0] = 16'(row + $urandom_range(2));
        for (int k = 1; k < 8; k++)
          slots[k] = slots[k - 1] + 16'($urandom_range(2, 1));
        if (run == 0)
          for (int j = 0; j < want; j++) begin
            first_jumped = $urandom_range(7, 1);
            jump         = $urandom_range(72, 56);
            for (int k = first_jumped; k < 8; k++)
              slots[k] += 16'(jump);
          end
        keep    = 8'($urandom_range(255, 1));
        present = {};
        for (int k = 0; k < 8; k++)
          if (keep[k])
            present.push_back(slots[k]);

        // grant cycles lost to banks, in the model
        sizes = {present.size()};
        extra = group_grants(job, present, sizes, 1'b1) - group_grants(job, present, sizes, 1'b0);
        if (run == 0) begin
          found = bss_conflict(job, present, sizes) && extra >= 1 && extra <= 2 &&
                  (extra == want || attempt >= 200);
        end else begin
          found = extra == 0;
          if (found && previous.size() > 0) begin
            both       = {previous, present};
            both_sizes = {previous.size(), present.size()};
            found      = group_grants(job, both, both_sizes, 1'b1) - group_grants(job, both, both_sizes, 1'b0) == extra_before;
          end
        end
      end
      if (!found) begin
        fail($sformatf("slice %0d: no %s beat found from row %0d", slice, run == 0 ? "conflicting" : "conflict-free", row));
        break;
      end

      stage_beat_slots(slots, keep, 0);
      foreach (present[k])
        delayed.push_back(run == 0);
      if (run == 0) begin
        if (extra == 1)
          one_cycle++;
        else
          two_cycle++;
        want = 3 - want;
        run  = $urandom_range(44, 28);
      end else begin
        run--;
      end
      previous     = present;
      extra_before = extra;
      row          = present[present.size() - 1] + 1;
    end
    return submit(slice, job, 1'b1);
  endfunction

  // Slice 1 takes a BSS job of N 2000 whose lines arrive one a cycle from
  // the cycle after acceptance. Beats of eight consecutive rows follow from
  // 20 cycles after the last line, back to back, but for beat 20, which
  // holds rows 160 and 224. Their stream 0 bytes lie in bank 4 at lines 2
  // and 3, so that beat takes one more grant cycle. Slices 2 to 7 take
  // random beats with short bank conflicts, their lines held first.
  task automatic test_bss_short_delay();
    job_t        job;
    position_t   present[$];
    position_t   pair[$];
    int unsigned sizes[$];
    int          short_job;
    longint      accepted_at;
    bit          delayed[SLICES][$];
    int          random_rows[SLICES - 2] = '{2000, 1960, 1880, 1944, 2032, 1896};
    int          one_cycle;
    int          two_cycle;
    int          one_total;
    int          two_total;
    int          checked;
    int          worst;
    int          last;

    set_traffic(0, 0, 100, 0, 0);
    latency_log = 8'b1111_1110;
    for (int s = 1; s < SLICES; s++) begin
      logged_accept[s]  = {};
      logged_latency[s] = {};
    end

    // slice 1: beats 0 to 19
    job = make_job(FORMAT_BSS, 0, 2000);
    stage_bss(job);
    for (int row = 0; row < 160; row++)
      stage_positions.push_back(16'(row));
    present = stage_positions;
    sizes   = {};
    for (int beat = 0; beat < 20; beat++)
      sizes.push_back(8);
    if (bss_conflict(job, present, sizes))
      fail("beats 0 to 19 have a bank conflict in the model");
    stage_pack(0);

    // beat 20
    pair  = {160, 224};
    sizes = {2};
    if (!bss_conflict(job, pair, sizes))
      fail("rows 160 and 224 meet no bank conflict in the model");
    if (group_grants(job, pair, sizes, 1'b1) != group_grants(job, pair, sizes, 1'b0) + 1)
      fail($sformatf("rows 160 and 224 take %0d grant cycles in the model, %0d without banks",
                     group_grants(job, pair, sizes, 1'b1), group_grants(job, pair, sizes, 1'b0)));
    stage_beat(pair, 0);

    // beats 21 to 91
    for (int row = 232; row < 800; row++)
      stage_positions.push_back(16'(row));
    present = stage_positions;
    sizes   = {};
    for (int beat = 21; beat < 92; beat++)
      sizes.push_back(8);
    if (bss_conflict(job, present, sizes))
      fail("beats 21 to 91 have a bank conflict in the model");
    stage_pack(0);

    short_job = submit(1, job, 1'b0);
    job_after_accept[short_job] = 1'b1;
    job_open[short_job]         = NEVER;
    delayed[1] = {};
    for (int k = 0; k < 160 + 2 + 568; k++)
      delayed[1].push_back(k == 160 || k == 161);

    // slices 2 to 7, the same beats at every run seed
    void'($urandom(DELAY_SEED));
    one_total = 0;
    two_total = 0;
    for (int s = 2; s < SLICES; s++) begin
      void'(short_delay_bss(s, random_rows[s - 2], delayed[s], one_cycle, two_cycle));
      $display("slice %0d: BSS rows %0d, %0d values, %0d beats with a one-cycle and %0d with a two-cycle bank conflict",
               s, random_rows[s - 2], delayed[s].size(), one_cycle, two_cycle);
      one_total += one_cycle;
      two_total += two_cycle;
    end
    if (one_total == 0 || two_total == 0)
      fail($sformatf("%0d one-cycle and %0d two-cycle conflicts staged, both kinds expected", one_total, two_total));

    // first beat of slice 1 accepted 20 cycles after its last line
    accepted_at = 0;
    for (int k = 0; k < 2000 && job_open[short_job] == NEVER; k++) begin
      @(negedge clk);
      if (accepted_at == 0 && job_accepted[short_job])
        accepted_at = cycle;
      if (job_lines_done[short_job] > 0)
        job_open[short_job] = job_lines_done[short_job] + 19;
    end
    if (job_open[short_job] == NEVER)
      fail("slice 1 did not take the lines of its job");
    drain(20000);

    // slice 1 figures
    if (logged_accept[1].size() == delayed[1].size()) begin
      last = logged_accept[1].size() - 1;
      $display("slice 1: job accepted in cycle %0d, last line in cycle %0d, beats accepted from cycle %0d to %0d",
               accepted_at, job_lines_done[short_job], logged_accept[1][0], logged_accept[1][last]);
      $display("slice 1: row 160 took %0d cycles and row 224 %0d, reaching its result beat in cycle %0d",
               logged_latency[1][160], logged_latency[1][161], logged_accept[1][161] + logged_latency[1][161]);
    end

    checked = 0;
    worst   = 0;
    check_after_delays(1, delayed[1], "BSS, rows 160 and 224 on bank 4 at lines 2 and 3", checked, worst);
    for (int s = 2; s < SLICES; s++)
      check_after_delays(s, delayed[s], "BSS, random beats with short conflicts", checked, worst);
    $display("CHECK bss_short_delay: %0d values checked before any bank conflict or from %0d cycles after one (one on slice 1, %0d of one and %0d of two cycles on slices 2 to 7), worst %0d cycles, limit %0d",
             checked, RECOVERY, one_total, two_total, worst, LATENCY_LIMIT);
  endtask

  function automatic string cycle_text(input longint at);
    return at > 0 ? $sformatf("cycle %0d", at) : "none";
  endfunction

  // A job has ended after all of its lines, with every value.
  function automatic void check_job_end(input int id);
    if (job_lines_in[id] != job_lines[id])
      fail($sformatf("job %0d took %0d of its %0d lines", id, job_lines_in[id], job_lines[id]));
    if (job_seen[id] != job_values[id])
      fail($sformatf("job %0d gave %0d of its %0d values", id, job_seen[id], job_values[id]));
    if (job_ended[id] <= 0)
      fail($sformatf("job %0d on slice %0d never ended", id, job_slice_of[id]));
    else if (job_ended[id] <= job_lines_done[id])
      fail($sformatf("job %0d: job_done in cycle %0d, its last line in cycle %0d", id, job_ended[id], job_lines_done[id]));
    else if (job_ended[id] <= job_tlast_at[id])
      fail($sformatf("job %0d: job_done in cycle %0d, its tlast beat taken in cycle %0d", id, job_ended[id], job_tlast_at[id]));
  endfunction

  // Chunks whose last block holds fewer than BLOCK / 128 rows. The second
  // job on slice 1 follows the first with its lines back to back, so lines
  // of a dropped last block would go to it.
  task automatic test_last_block();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];
    int          id[3];

    set_traffic(0, 0, 100, 0, 0);

    // BLOCK 1024, 1025 rows, two blocks of 33 lines
    job    = make_job(FORMAT_FOR, 3, 1025);
    widths = {16};
    stage_for(job, widths);
    beat = {0, 1024};
    stage_beat(beat, 0);
    id[0] = submit(0, job, 1'b0);

    // a chunk of the same shape, then a job of BLOCK 128
    stage_for(job, widths);
    beat = {0, 5};
    stage_beat(beat, 0);
    id[1] = submit(1, job, 1'b0);
    job    = make_job(FORMAT_FOR, 0, 500);
    widths = {12};
    stage_for(job, widths);
    stage_random_positions(0, job.rows, 10);
    stage_pack(0);
    id[2] = submit(1, job, 1'b0);

    if (job_lines[id[0]] != 66)
      fail($sformatf("the model gives %0d lines for 1025 rows of width 16, 66 expected", job_lines[id[0]]));
    drain(3000);
    foreach (id[k]) begin
      check_job_end(id[k]);
      $display("job %0d on slice %0d: %0d of %0d lines, %0d of %0d values, last line %s, job_done %s",
               id[k], job_slice_of[id[k]], job_lines_in[id[k]], job_lines[id[k]], job_seen[id[k]], job_values[id[k]],
               cycle_text(job_lines_done[id[k]]), cycle_text(job_ended[id[k]]));
    end
    $display("CHECK last_block: 1025 rows at BLOCK 1024 alone and followed by another job, every line and value, job_done after the last line");
  endtask

  // Every remainder of rows by BLOCK from 1 to BLOCK / 128 - 1, and a chunk
  // of 3 rows at BLOCK 512, each with positions in its last block. Each job
  // is followed on its slice by a job of BLOCK 128 whose lines come straight
  // after. The followers are issued last, so that a slice which never ends
  // its job holds back no job of the sweep itself.
  task automatic test_last_block_sweep();
    int          codes  [12] = '{1, 2, 2, 2, 2, 3, 3, 3, 3, 3, 3, 3};
    int          rows   [12] = '{769, 513, 1026, 3, 1539, 1025, 2050, 1027, 3076, 1029, 2054, 1031};
    int          widths [12] = '{3, 7, 1, 12, 5, 2, 9, 4, 3, 6, 1, 11};
    job_t        job;
    int unsigned width[$];
    int          last_start;
    int          id[12];
    int          follower[12];

    set_traffic(0, 0, 100, 0, 0);
    foreach (codes[k]) begin
      job        = make_job(FORMAT_FOR, codes[k], rows[k]);
      width      = {widths[k]};
      last_start = (rows[k] - 1) / block_rows(job) * block_rows(job);
      stage_for(job, width);
      stage_random_positions(0, last_start, 10);
      for (int row = last_start; row < rows[k]; row++)
        stage_positions.push_back(16'(row));
      stage_pack(0);
      id[k] = submit(k % SLICES, job, 1'b0);
    end
    foreach (codes[k])
      follower[k] = random_for(k % SLICES, 0, 300, 5, 20, 0, 1'b0);
    drain(5000);

    foreach (id[k]) begin
      $display("BLOCK %0d, rows %0d, remainder %0d: %0d of %0d lines, %0d of %0d values, job_done %s",
               block_rows(job_param[id[k]]), rows[k], rows[k] % block_rows(job_param[id[k]]),
               job_lines_in[id[k]], job_lines[id[k]], job_seen[id[k]], job_values[id[k]], cycle_text(job_ended[id[k]]));
      check_job_end(id[k]);
      check_job_end(follower[k]);
    end
    $display("CHECK last_block_sweep: BLOCK 256 remainder 1, BLOCK 512 remainders 1 to 3 and 3 rows, BLOCK 1024 remainders 1 to 7, each followed by a job");
  endtask

  // BSS job A runs on slice 0. Job B for slice 0 is accepted in the cycle of
  // A's job_done, and its first beat and line are offered from the next
  // cycle, in which job_busy[0] is 0. Neither may be taken before B starts.
  task automatic test_job_handover();
    int     first;
    int     second;
    longint done_at;
    int     idle;

    set_traffic(0, 0, 100, 0, 0);
    first = random_bss(0, 300, 30, 0, 1'b0);
    for (int k = 0; k < 100 && !job_accepted[first]; k++)
      clocks(1);
    job_hold = 1'b1;
    second = random_for(0, 0, 1000, 7, 20, 0, 1'b0);
    job_after_accept[second] = 1'b1;

    // job B alongside A's job_done
    done_at = 0;
    for (int k = 0; k < 5000; k++) begin
      @(negedge clk);
      if (job_done[0] === 1'b1) begin
        done_at = cycle;
        break;
      end
    end
    if (done_at == 0 || job_busy[0] !== 1'b1 || job_ready !== 1'b1) begin
      fail($sformatf("job A: job_done %b, job_busy %b, job_ready %b", job_done[0], job_busy[0], job_ready));
    end else begin
      job_valid  = 1'b1;
      job_slice  = 3'd0;
      job_format = job_param[second].format;
      job_block  = job_param[second].block;
      job_rows   = job_param[second].rows;
      job_hold   = 1'b0;
    end

    // nothing taken while slice 0 has no job
    @(negedge clk);
    if (job_busy[0] !== 1'b0 || sel_valid[0] !== 1'b1 || mem_tvalid[0] !== 1'b1)
      fail($sformatf("cycle after job_done: job_busy %b, sel_valid %b, mem_tvalid %b", job_busy[0], sel_valid[0], mem_tvalid[0]));
    idle = 0;
    while (job_busy[0] === 1'b0 && idle < 20) begin
      if (sel_valid[0] && sel_ready[0])
        fail($sformatf("slice 0 took a beat of job B in cycle %0d, with job_busy 0", cycle + 1));
      if (mem_tvalid[0] && mem_tready[0])
        fail($sformatf("slice 0 took a line of job B in cycle %0d, with job_busy 0", cycle + 1));
      idle++;
      @(negedge clk);
    end
    $display("job B accepted with job_done of job A in cycle %0d, slice 0 without a job for %0d cycles", done_at + 1, idle);
    drain(5000);
    check_job_end(first);
    check_job_end(second);
    $display("CHECK job_handover: job accepted in the cycle of job_done, its first beat and line held while job_busy is 0, both jobs complete");
  endtask

  // Every slice's job ends with its tlast beat held at res<i>. The jobs on
  // even slices select nothing, so their only result beat is the tlast beat
  // with keep zero; those on odd slices select three values. The result
  // streams are held (res_hold): a beat without tlast is let through with
  // tready high for one cycle, and the tlast beat is held until the slice has
  // taken every line of the job, so that it has ended the job, and then for
  // HELD_TLAST cycles more. The stage must hold job_done low and job_busy
  // high all that time, and may pass job_done on only after the beat has
  // been taken (check_job_end).
  localparam int HELD_TLAST = 64;

  task automatic test_held_tlast();
    job_t        job;
    position_t   beat[$];
    int unsigned widths[$];
    int          id[SLICES];
    bit          offered[SLICES];
    bit          let_go[SLICES];
    int          passed[SLICES];
    bit          waiting;

    set_traffic(0, 0, 100, 0, 0);
    res_hold = '1;
    for (int s = 0; s < SLICES; s++) begin
      job    = make_job(FORMAT_FOR, 0, 256);
      widths = {4};
      stage_for(job, widths);
      beat = {};
      if (s % 2 == 1)
        beat = {16'd3, 16'd130, 16'd255};
      stage_beat(beat, 0);
      id[s]      = submit(s, job, 1'b0);
      offered[s] = 1'b0;
      let_go[s]  = 1'b0;
      passed[s]  = 0;
    end

    // tready follows res_hold one cycle later, so a beat is let through by
    // clearing res_hold at one falling edge and setting it at the next.
    waiting = 1'b1;
    for (int k = 0; k < 2000 && waiting; k++) begin
      @(negedge clk);
      waiting = 1'b0;
      for (int s = 0; s < SLICES; s++) begin
        res_hold[s] = 1'b1;
        if (res_tvalid[s] === 1'b1 && res_tlast[s] === 1'b1) begin
          offered[s] = 1'b1;
        end else if (res_tvalid[s] === 1'b1 && !let_go[s]) begin
          res_hold[s] = 1'b0;
          passed[s]++;
        end
        let_go[s] = !res_hold[s];
        waiting |= !offered[s] || job_lines_in[id[s]] < job_lines[id[s]];
      end
    end
    for (int s = 0; s < SLICES; s++)
      if (!offered[s] || job_lines_in[id[s]] < job_lines[id[s]])
        fail($sformatf("slice %0d: tlast beat offered %0d, %0d of %0d lines taken, with the results held",
                       s, offered[s], job_lines_in[id[s]], job_lines[id[s]]));

    for (int k = 0; k < HELD_TLAST; k++) begin
      @(negedge clk);
      for (int s = 0; s < SLICES; s++)
        if (job_done[s] !== 1'b0 || job_busy[s] !== 1'b1 || res_tvalid[s] !== 1'b1 || res_tlast[s] !== 1'b1)
          fail($sformatf("slice %0d, %0d cycles into the hold: job_done %b, job_busy %b, res_tvalid %b, res_tlast %b",
                         s, k, job_done[s], job_busy[s], res_tvalid[s], res_tlast[s]));
    end

    res_hold = '0;
    drain(2000);
    for (int s = 0; s < SLICES; s++) begin
      check_job_end(id[s]);
      $display("slice %0d: %0d beats let through, tlast beat with %0d values in all taken in cycle %0d, job_done in cycle %0d",
               s, passed[s], job_values[id[s]], job_tlast_at[id[s]], job_ended[id[s]]);
    end
    $display("CHECK held_tlast: job_done held while the tlast beat waited %0d cycles at res<i>, passed on after it was taken",
             HELD_TLAST);
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":       test_workload();
      "line_rate":      test_line_rate();
      "latency":        test_latency();
      "bss":            test_bss();
      "header_stall":   test_header_stall();
      "grant_rule":     test_grant_rule();
      "window_edge":    test_window_edge();
      "core_reset":     test_core_reset();
      "apb_reset":      test_apb_reset();
      "backpressure":   test_backpressure();
      "errors":         test_errors();
      "registers":      test_registers();
      "job_chain":      test_job_chain();
      "slow_lines":     test_slow_lines();
      "word_edge":      test_word_edge();
      "due_arrival":    test_due_arrival();
      "lane_clash":     test_lane_clash();
      "spill":          test_spill();
      "sparse_tail":    test_sparse_tail();
      "reset_access":   test_reset_access();
      "held_results":   test_held_results();
      "register_writes":test_register_writes();
      "bss_recovery":   test_bss_recovery();
      "bss_short_delay": test_bss_short_delay();
      "last_block":     test_last_block();
      "last_block_sweep": test_last_block_sweep();
      "job_handover":   test_job_handover();
      "held_tlast":     test_held_tlast();
      default:          fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  initial begin
    int ready_after;

    // every bench variable starts known
    cycle           = 0;
    last_progress   = 0;
    error_count     = 0;
    in_reset        = 1'b0;
    reset_checks    = 1'b0;
    apb_checks      = 1'b0;
    check_latency   = '0;
    sel_hold        = '0;
    res_hold        = '0;
    latency_log     = '0;
    job_hold        = 1'b0;
    mem_period      = 0;
    job_total       = 0;
    latency_samples = 0;
    values_checked  = 0;
    lines_early     = 0;
    beats_early     = 0;
    set_traffic(0, 0, 100, 0, 0);
    for (int id = 0; id < MAX_JOBS; id++) begin
      job_param[id]        = '0;
      job_slice_of[id]     = -1;
      job_lines[id]        = 0;
      job_lines_in[id]     = 0;
      job_beats_in[id]     = 0;
      job_accepted[id]     = 1'b0;
      job_open[id]         = NEVER;
      job_values[id]       = 0;
      job_seen[id]         = 0;
      job_first[id]        = 0;
      job_last[id]         = 0;
      job_after_accept[id] = 1'b0;
      job_line_open[id]    = 0;
      job_lines_done[id]   = 0;
      job_ended[id]        = 0;
      job_tlast_at[id]     = 0;
    end
    flush_core();
    for (int s = 0; s < SLICES; s++) begin
      mem_steady_stalls[s] = 0;
      sel_idle[s]          = 0;
      sel_pushback[s]      = 0;
      stall_left[s]        = 0;
      res_low_run[s]       = 0;
      max_latency[s]       = 0;
      mem_tdata[s]         = '0;
      sel_data[s]          = '0;
      sel_keep[s]          = '0;
    end
    stage_clear();

    // ports
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = '0;
    mem_tvalid  = '0;
    mem_tlast   = '0;
    sel_valid   = '0;
    sel_last    = '0;
    res_tready  = '0;
    job_valid   = 1'b0;
    job_slice   = '0;
    job_format  = 1'b0;
    job_block   = '0;
    job_rows    = '0;
    apb_paddr   = '0;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'b0;
    apb_pwdata  = '0;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    if (!$value$plusargs("trace=%d", trace_slice))
      trace_slice = -1;
    $display("test %s, clk period %0.3f ns", test, period_ns);

    // both resets from power-up
    repeat (6) @(posedge apb_pclk);
    apb_checks = 1'b1;
    #(APB_PERIOD_NS / 4.0);
    apb_presetn = 1'b1;
    core_reset_release(ready_after);
    if (ready_after < 0)
      fail("job_ready never rose after the power-up reset");

    // A run may name several tests, separated by commas, which then follow
    // each other on the running design.
    begin
      string name;
      int    start;

      start = 0;
      for (int k = 0; k <= test.len(); k++)
        if (k == test.len() || test[k] == ",") begin
          name = test.substr(start, k - 1);
          start = k + 1;
          check_latency = '0;
          sel_hold      = '0;
          res_hold      = '0;
          latency_log   = '0;
          job_hold      = 1'b0;
          mem_period    = 0;
          run_test(name);
          drain(20000);
        end
    end

    // end of run
    drain(20000);
    for (int s = 0; s < SLICES; s++)
      if (done_count[s] != tlast_count[s])
        fail($sformatf("slice %0d: %0d job_done pulses for %0d jobs ended", s, done_count[s], tlast_count[s]));
    $display("checked %0d values in %0d jobs over %0d cycles", values_checked, job_total, cycle);
    if (lines_early + beats_early > 0)
      $display("%0d lines and %0d selection beats were taken ahead of their job", lines_early, beats_early);
    finish_run();
  end

endmodule
