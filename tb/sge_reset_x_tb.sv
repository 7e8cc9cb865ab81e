// ============================================================================
// sge_reset_x_tb.sv: four-state check of outputs after reset
// ============================================================================

`timescale 1ns/1ps

module sge_reset_x_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam int  SLICES            = 8;
  localparam real APB_PERIOD_NS     = 10.0;
  localparam real RESET_HOLD_NS     = 40.0;  // shortest reset, four cycles of the slower clock
  localparam int  CORE_FALL_CYCLES  = 2;     // core handshakes are 0 this long after rst_n falls
  localparam int  CORE_READY_CYCLES = 16;    // core accepts transfers this long after rst_n rises
  localparam int  APB_READY_CYCLES  = 3;     // APB synchronizer depth and one cycle
  localparam int  APB_SETTLE_CYCLES = 4;     // shortest APB reset, after which its outputs are checked
  localparam int  SLICE_SETTLE      = 2;     // slice clk edges in reset before its outputs are checked
  localparam int  WATCH_CYCLES      = 800;   // idle clk cycles watched after each release
  localparam int  APB_TIMEOUT       = 40;
  localparam int  REPORT_LIMIT      = 3;     // failures printed for each output

  localparam logic [11:0] ADDRESS_ID      = 12'h000;
  localparam logic [11:0] ADDRESS_SCRATCH = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS  = 12'h008;
  localparam logic [11:0] ADDRESS_VALUES  = 12'h100;
  localparam logic [11:0] ADDRESS_JOBS    = 12'h104;
  localparam logic [11:0] ADDRESS_ERRORS  = 12'h108;
  localparam logic [11:0] ADDRESS_CLEAR   = 12'h10C;
  localparam logic [11:0] ADDRESS_NONE    = 12'h800;

  // ==========================================================================
  // Output rules
  // ==========================================================================

  // Handshakes, job and status outputs and the slice's statistics must never
  // be X or Z. The payload of a result beat (tdata, tkeep and tlast) is read
  // only while tvalid is 1, as AXI4-Stream defines it, and the register
  // slices and the packer hold it in flops without reset. It may therefore
  // be X while tvalid is 0. With tvalid 1, tkeep and tlast must be known,
  // and so must every byte of tdata whose tkeep bit is 1. apb_prdata must be
  // known in each cycle that ends a read. apb_pslverr is checked on every
  // cycle, which is stricter than APB asks.
  //
  // scan_out is not checked, because the interface does not hold it in
  // functional use.

  typedef enum int {
    RULE_KNOWN,
    RULE_CORE_HANDSHAKE,
    RULE_APB_HANDSHAKE,
    RULE_PAYLOAD,
    RULE_BYTES,
    RULE_READ_DATA
  } rule_t;

  localparam int ID_MEM_TREADY          = 0;
  localparam int ID_SEL_READY           = ID_MEM_TREADY + SLICES;
  localparam int ID_RES_TVALID          = ID_SEL_READY + SLICES;
  localparam int ID_RES_TLAST           = ID_RES_TVALID + SLICES;
  localparam int ID_RES_TKEEP           = ID_RES_TLAST + SLICES;
  localparam int ID_RES_TDATA           = ID_RES_TKEEP + SLICES;
  localparam int ID_JOB_READY           = ID_RES_TDATA + SLICES;
  localparam int ID_JOB_BUSY            = ID_JOB_READY + 1;
  localparam int ID_JOB_DONE            = ID_JOB_BUSY + 1;
  localparam int ID_APB_PREADY          = ID_JOB_DONE + 1;
  localparam int ID_APB_PSLVERR         = ID_APB_PREADY + 1;
  localparam int ID_APB_PRDATA          = ID_APB_PSLVERR + 1;
  localparam int ID_SLICE_JOB_READY     = ID_APB_PRDATA + 1;
  localparam int ID_SLICE_JOB_DONE      = ID_SLICE_JOB_READY + 1;
  localparam int ID_SLICE_MEM_TREADY    = ID_SLICE_JOB_DONE + 1;
  localparam int ID_SLICE_SEL_READY     = ID_SLICE_MEM_TREADY + 1;
  localparam int ID_SLICE_RES_TVALID    = ID_SLICE_SEL_READY + 1;
  localparam int ID_SLICE_RES_TLAST     = ID_SLICE_RES_TVALID + 1;
  localparam int ID_SLICE_RES_TKEEP     = ID_SLICE_RES_TLAST + 1;
  localparam int ID_SLICE_RES_TDATA     = ID_SLICE_RES_TKEEP + 1;
  localparam int ID_SLICE_STAT_VALUES   = ID_SLICE_RES_TDATA + 1;
  localparam int ID_SLICE_STAT_ERRORS   = ID_SLICE_STAT_VALUES + 1;
  localparam int OUTPUTS                = ID_SLICE_STAT_ERRORS + 1;

  string   output_name   [OUTPUTS];
  rule_t   output_rule   [OUTPUTS];
  string   output_clock  [OUTPUTS];
  int      sampled       [OUTPUTS];
  int      checked       [OUTPUTS];
  int      unknown       [OUTPUTS];
  int      allowed       [OUTPUTS];
  longint  first_cycle   [OUTPUTS];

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
    #2.3;
    forever #(APB_PERIOD_NS / 2.0) apb_pclk = ~apb_pclk;
  end

  longint core_cycle;
  longint apb_cycle;

  initial begin
    core_cycle = 0;
    forever begin
      @(posedge clk);
      core_cycle++;
    end
  end

  initial begin
    apb_cycle = 0;
    forever begin
      @(posedge apb_pclk);
      apb_cycle++;
    end
  end

  // ==========================================================================
  // Top ports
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
    .clk          (clk),
    .rst_n        (rst_n),
    .apb_pclk     (apb_pclk),
    .apb_presetn  (apb_presetn),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out),

    .mem0_tdata   (mem_tdata[0]),
    .mem0_tvalid  (mem_tvalid[0]),
    .mem0_tlast   (mem_tlast[0]),
    .mem0_tready  (mem_tready[0]),
    .mem1_tdata   (mem_tdata[1]),
    .mem1_tvalid  (mem_tvalid[1]),
    .mem1_tlast   (mem_tlast[1]),
    .mem1_tready  (mem_tready[1]),
    .mem2_tdata   (mem_tdata[2]),
    .mem2_tvalid  (mem_tvalid[2]),
    .mem2_tlast   (mem_tlast[2]),
    .mem2_tready  (mem_tready[2]),
    .mem3_tdata   (mem_tdata[3]),
    .mem3_tvalid  (mem_tvalid[3]),
    .mem3_tlast   (mem_tlast[3]),
    .mem3_tready  (mem_tready[3]),
    .mem4_tdata   (mem_tdata[4]),
    .mem4_tvalid  (mem_tvalid[4]),
    .mem4_tlast   (mem_tlast[4]),
    .mem4_tready  (mem_tready[4]),
    .mem5_tdata   (mem_tdata[5]),
    .mem5_tvalid  (mem_tvalid[5]),
    .mem5_tlast   (mem_tlast[5]),
    .mem5_tready  (mem_tready[5]),
    .mem6_tdata   (mem_tdata[6]),
    .mem6_tvalid  (mem_tvalid[6]),
    .mem6_tlast   (mem_tlast[6]),
    .mem6_tready  (mem_tready[6]),
    .mem7_tdata   (mem_tdata[7]),
    .mem7_tvalid  (mem_tvalid[7]),
    .mem7_tlast   (mem_tlast[7]),
    .mem7_tready  (mem_tready[7]),

    .sel0_data    (sel_data[0]),
    .sel0_keep    (sel_keep[0]),
    .sel0_last    (sel_last[0]),
    .sel0_valid   (sel_valid[0]),
    .sel0_ready   (sel_ready[0]),
    .sel1_data    (sel_data[1]),
    .sel1_keep    (sel_keep[1]),
    .sel1_last    (sel_last[1]),
    .sel1_valid   (sel_valid[1]),
    .sel1_ready   (sel_ready[1]),
    .sel2_data    (sel_data[2]),
    .sel2_keep    (sel_keep[2]),
    .sel2_last    (sel_last[2]),
    .sel2_valid   (sel_valid[2]),
    .sel2_ready   (sel_ready[2]),
    .sel3_data    (sel_data[3]),
    .sel3_keep    (sel_keep[3]),
    .sel3_last    (sel_last[3]),
    .sel3_valid   (sel_valid[3]),
    .sel3_ready   (sel_ready[3]),
    .sel4_data    (sel_data[4]),
    .sel4_keep    (sel_keep[4]),
    .sel4_last    (sel_last[4]),
    .sel4_valid   (sel_valid[4]),
    .sel4_ready   (sel_ready[4]),
    .sel5_data    (sel_data[5]),
    .sel5_keep    (sel_keep[5]),
    .sel5_last    (sel_last[5]),
    .sel5_valid   (sel_valid[5]),
    .sel5_ready   (sel_ready[5]),
    .sel6_data    (sel_data[6]),
    .sel6_keep    (sel_keep[6]),
    .sel6_last    (sel_last[6]),
    .sel6_valid   (sel_valid[6]),
    .sel6_ready   (sel_ready[6]),
    .sel7_data    (sel_data[7]),
    .sel7_keep    (sel_keep[7]),
    .sel7_last    (sel_last[7]),
    .sel7_valid   (sel_valid[7]),
    .sel7_ready   (sel_ready[7]),

    .res0_tdata   (res_tdata[0]),
    .res0_tkeep   (res_tkeep[0]),
    .res0_tlast   (res_tlast[0]),
    .res0_tvalid  (res_tvalid[0]),
    .res0_tready  (res_tready[0]),
    .res1_tdata   (res_tdata[1]),
    .res1_tkeep   (res_tkeep[1]),
    .res1_tlast   (res_tlast[1]),
    .res1_tvalid  (res_tvalid[1]),
    .res1_tready  (res_tready[1]),
    .res2_tdata   (res_tdata[2]),
    .res2_tkeep   (res_tkeep[2]),
    .res2_tlast   (res_tlast[2]),
    .res2_tvalid  (res_tvalid[2]),
    .res2_tready  (res_tready[2]),
    .res3_tdata   (res_tdata[3]),
    .res3_tkeep   (res_tkeep[3]),
    .res3_tlast   (res_tlast[3]),
    .res3_tvalid  (res_tvalid[3]),
    .res3_tready  (res_tready[3]),
    .res4_tdata   (res_tdata[4]),
    .res4_tkeep   (res_tkeep[4]),
    .res4_tlast   (res_tlast[4]),
    .res4_tvalid  (res_tvalid[4]),
    .res4_tready  (res_tready[4]),
    .res5_tdata   (res_tdata[5]),
    .res5_tkeep   (res_tkeep[5]),
    .res5_tlast   (res_tlast[5]),
    .res5_tvalid  (res_tvalid[5]),
    .res5_tready  (res_tready[5]),
    .res6_tdata   (res_tdata[6]),
    .res6_tkeep   (res_tkeep[6]),
    .res6_tlast   (res_tlast[6]),
    .res6_tvalid  (res_tvalid[6]),
    .res6_tready  (res_tready[6]),
    .res7_tdata   (res_tdata[7]),
    .res7_tkeep   (res_tkeep[7]),
    .res7_tlast   (res_tlast[7]),
    .res7_tvalid  (res_tvalid[7]),
    .res7_tready  (res_tready[7]),

    .job_valid    (job_valid),
    .job_ready    (job_ready),
    .job_slice    (job_slice),
    .job_format   (job_format),
    .job_block    (job_block),
    .job_rows     (job_rows),
    .job_busy     (job_busy),
    .job_done     (job_done),

    .apb_paddr    (apb_paddr),
    .apb_psel     (apb_psel),
    .apb_penable  (apb_penable),
    .apb_pwrite   (apb_pwrite),
    .apb_pwdata   (apb_pwdata),
    .apb_prdata   (apb_prdata),
    .apb_pready   (apb_pready),
    .apb_pslverr  (apb_pslverr)
  );

  // ==========================================================================
  // Hardened slice alone
  // ==========================================================================

  logic         slice_rst_n;
  logic [11:0]  slice_scan_in;
  wire  [11:0]  slice_scan_out;
  logic         slice_job_valid;
  wire          slice_job_ready;
  logic         slice_job_format;
  logic [1:0]   slice_job_block;
  logic [15:0]  slice_job_rows;
  wire          slice_job_done;
  logic [511:0] slice_mem_tdata;
  logic         slice_mem_tvalid;
  logic         slice_mem_tlast;
  wire          slice_mem_tready;
  logic [127:0] slice_sel_data;
  logic [7:0]   slice_sel_keep;
  logic         slice_sel_last;
  logic         slice_sel_valid;
  wire          slice_sel_ready;
  wire  [511:0] slice_res_tdata;
  wire  [63:0]  slice_res_tkeep;
  wire          slice_res_tlast;
  wire          slice_res_tvalid;
  logic         slice_res_tready;
  wire  [4:0]   slice_stat_values;
  wire  [3:0]   slice_stat_errors;

  sge_slice slice (
    .clk         (clk),
    .rst_n       (slice_rst_n),
    .scan_en     (scan_en),
    .scan_in     (slice_scan_in),
    .scan_out    (slice_scan_out),
    .job_valid   (slice_job_valid),
    .job_ready   (slice_job_ready),
    .job_format  (slice_job_format),
    .job_block   (slice_job_block),
    .job_rows    (slice_job_rows),
    .job_done    (slice_job_done),
    .mem_tdata   (slice_mem_tdata),
    .mem_tvalid  (slice_mem_tvalid),
    .mem_tlast   (slice_mem_tlast),
    .mem_tready  (slice_mem_tready),
    .sel_data    (slice_sel_data),
    .sel_keep    (slice_sel_keep),
    .sel_last    (slice_sel_last),
    .sel_valid   (slice_sel_valid),
    .sel_ready   (slice_sel_ready),
    .res_tdata   (slice_res_tdata),
    .res_tkeep   (slice_res_tkeep),
    .res_tlast   (slice_res_tlast),
    .res_tvalid  (slice_res_tvalid),
    .res_tready  (slice_res_tready),
    .stat_values (slice_stat_values),
    .stat_errors (slice_stat_errors)
  );

  // The slice's reset arrives as the top's tree delivers it: asserted two
  // edges after rst_n falls and released on the fourth edge after it rises.
  // Its stages start unknown, as they do at power-on.
  logic [1:0] slice_sync_q;
  logic [1:0] slice_tree_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slice_sync_q <= 2'b00;
    end else begin
      slice_sync_q <= {slice_sync_q[0], 1'b1};
    end
  end

  always_ff @(posedge clk) begin
    slice_tree_q <= {slice_tree_q[0], slice_sync_q[1]};
  end

  assign slice_rst_n = slice_tree_q[1];

  // ==========================================================================
  // Idle inputs
  // ==========================================================================

  // Every valid and select is held low, and the payload behind it is left
  // unknown, as a real source may leave it. Test inputs sit at their
  // functional values and scan inputs are left unknown.
  task automatic drive_idle();
    scan_en     = 1'b0;
    test_mode   = 1'b0;
    scan_in     = 'x;
    for (int i = 0; i < SLICES; i++) begin
      mem_tdata[i] = 'x;
      sel_data[i]  = 'x;
      sel_keep[i]  = 'x;
    end
    mem_tvalid  = '0;
    mem_tlast   = 'x;
    sel_valid   = '0;
    sel_last    = 'x;
    res_tready  = '1;
    job_valid   = 1'b0;
    job_slice   = 'x;
    job_format  = 1'bx;
    job_block   = 'x;
    job_rows    = 'x;
    apb_psel    = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite  = 1'bx;
    apb_paddr   = 'x;
    apb_pwdata  = 'x;

    slice_scan_in    = 'x;
    slice_job_valid  = 1'b0;
    slice_job_format = 1'bx;
    slice_job_block  = 'x;
    slice_job_rows   = 'x;
    slice_mem_tdata  = 'x;
    slice_mem_tvalid = 1'b0;
    slice_mem_tlast  = 1'bx;
    slice_sel_data   = 'x;
    slice_sel_keep   = 'x;
    slice_sel_last   = 1'bx;
    slice_sel_valid  = 1'b0;
    slice_res_tready = 1'b1;
  endtask

  // ==========================================================================
  // Output table
  // ==========================================================================

  function automatic void define_output(int id, string name, rule_t rule, string clock);
    output_name[id]   = name;
    output_rule[id]   = rule;
    output_clock[id]  = clock;
    sampled[id]       = 0;
    checked[id]       = 0;
    unknown[id]       = 0;
    allowed[id]       = 0;
    first_cycle[id]   = -1;
  endfunction

  function automatic string rule_text(int id);
    case (output_rule[id])
      RULE_KNOWN:          return "never X";
      RULE_CORE_HANDSHAKE: return "never X, 0 while rst_n is low";
      RULE_APB_HANDSHAKE:  return "never X, 0 while apb_presetn is low";
      RULE_PAYLOAD:        return "known while its tvalid is 1";
      RULE_BYTES:          return "kept bytes known while its tvalid is 1";
      RULE_READ_DATA:      return "known when a read ends";
      default:             return "?";
    endcase
  endfunction

  initial begin
    for (int i = 0; i < SLICES; i++) begin
      define_output(ID_MEM_TREADY + i, $sformatf("mem%0d_tready", i), RULE_CORE_HANDSHAKE, "clk");
      define_output(ID_SEL_READY + i,  $sformatf("sel%0d_ready", i),  RULE_CORE_HANDSHAKE, "clk");
      define_output(ID_RES_TVALID + i, $sformatf("res%0d_tvalid", i), RULE_CORE_HANDSHAKE, "clk");
      define_output(ID_RES_TLAST + i,  $sformatf("res%0d_tlast", i),  RULE_PAYLOAD,        "clk");
      define_output(ID_RES_TKEEP + i,  $sformatf("res%0d_tkeep", i),  RULE_PAYLOAD,        "clk");
      define_output(ID_RES_TDATA + i,  $sformatf("res%0d_tdata", i),  RULE_BYTES,          "clk");
    end
    define_output(ID_JOB_READY,          "job_ready",         RULE_CORE_HANDSHAKE, "clk");
    define_output(ID_JOB_BUSY,           "job_busy",          RULE_CORE_HANDSHAKE, "clk");
    define_output(ID_JOB_DONE,           "job_done",          RULE_CORE_HANDSHAKE, "clk");
    define_output(ID_APB_PREADY,         "apb_pready",        RULE_APB_HANDSHAKE,  "apb_pclk");
    define_output(ID_APB_PSLVERR,        "apb_pslverr",       RULE_KNOWN,          "apb_pclk");
    define_output(ID_APB_PRDATA,         "apb_prdata",        RULE_READ_DATA,      "apb_pclk");
    define_output(ID_SLICE_JOB_READY,    "slice.job_ready",   RULE_KNOWN,          "clk");
    define_output(ID_SLICE_JOB_DONE,     "slice.job_done",    RULE_KNOWN,          "clk");
    define_output(ID_SLICE_MEM_TREADY,   "slice.mem_tready",  RULE_KNOWN,          "clk");
    define_output(ID_SLICE_SEL_READY,    "slice.sel_ready",   RULE_KNOWN,          "clk");
    define_output(ID_SLICE_RES_TVALID,   "slice.res_tvalid",  RULE_KNOWN,          "clk");
    define_output(ID_SLICE_RES_TLAST,    "slice.res_tlast",   RULE_PAYLOAD,        "clk");
    define_output(ID_SLICE_RES_TKEEP,    "slice.res_tkeep",   RULE_PAYLOAD,        "clk");
    define_output(ID_SLICE_RES_TDATA,    "slice.res_tdata",   RULE_BYTES,          "clk");
    define_output(ID_SLICE_STAT_VALUES,  "slice.stat_values", RULE_KNOWN,          "clk");
    define_output(ID_SLICE_STAT_ERRORS,  "slice.stat_errors", RULE_KNOWN,          "clk");
  end

  // ==========================================================================
  // Checks
  // ==========================================================================

  string phase;
  int    failures;

  initial begin
    phase    = "power-on reset";
    failures = 0;
  end

  function automatic void record(int id, bit bad, longint cycle, string value);
    sampled[id]++;
    checked[id]++;
    if (bad) begin
      unknown[id]++;
      failures++;
      if (first_cycle[id] < 0)
        first_cycle[id] = cycle;
      if (unknown[id] <= REPORT_LIMIT)
        $display("RESET-X FAIL output=%s %s cycle=%0d time=%0.3fns phase=\"%s\" value=%s",
                 output_name[id], output_clock[id], cycle, $realtime, phase, value);
    end
  endfunction

  function automatic void check_known(int id, logic [511:0] value, longint cycle);
    record(id, $isunknown(value), cycle, $sformatf("%0h", value));
  endfunction

  // 0 in reset, known otherwise
  function automatic void check_handshake(int id, logic [7:0] value, bit in_reset, longint cycle);
    record(id, in_reset ? (value !== '0) : $isunknown(value), cycle, $sformatf("%b", value));
  endfunction

  function automatic void check_payload(int id, logic valid, logic [511:0] value, longint cycle);
    if (valid === 1'b1) begin
      check_known(id, value, cycle);
    end else begin
      sampled[id]++;
      if ($isunknown(value))
        allowed[id]++;
    end
  endfunction

  function automatic void check_bytes(int id, logic valid, logic [63:0] keep, logic [511:0] data,
                                      longint cycle);
    bit bad;

    if (valid !== 1'b1) begin
      sampled[id]++;
      if ($isunknown(data))
        allowed[id]++;
      return;
    end
    bad = 1'b0;
    for (int k = 0; k < 64; k++)
      if (keep[k] === 1'b1 && $isunknown(data[8*k +: 8]))
        bad = 1'b1;
    record(id, bad, cycle, $sformatf("%0h", data));
  endfunction

  // ---------------------------------------------------------------------------
  // Reset state of each domain
  // ---------------------------------------------------------------------------

  int  core_reset_edges;
  int  apb_reset_edges;
  int  slice_reset_edges;
  bit  core_watch;
  bit  apb_watch;
  bit  slice_watch;

  initial begin
    core_reset_edges  = 0;
    apb_reset_edges   = 0;
    slice_reset_edges = 0;
    core_watch        = 1'b0;
    apb_watch         = 1'b0;
    slice_watch       = 1'b0;
  end

  always @(posedge clk) begin
    core_reset_edges <= (rst_n === 1'b0) ? core_reset_edges + 1 : 0;
    if (rst_n === 1'b0 && core_reset_edges + 1 >= CORE_FALL_CYCLES)
      core_watch <= 1'b1;
    if (slice_rst_n === 1'b0) begin
      slice_reset_edges <= slice_reset_edges + 1;
      if (slice_reset_edges + 1 >= SLICE_SETTLE)
        slice_watch <= 1'b1;
    end
  end

  always @(posedge apb_pclk) begin
    apb_reset_edges <= (apb_presetn === 1'b0) ? apb_reset_edges + 1 : 0;
    if (apb_presetn === 1'b0 && apb_reset_edges + 1 >= APB_SETTLE_CYCLES)
      apb_watch <= 1'b1;
  end

  // ---------------------------------------------------------------------------
  // Core outputs, sampled between clk edges
  // ---------------------------------------------------------------------------

  always @(negedge clk) begin
    bit core_in_reset;

    core_in_reset = (rst_n === 1'b0) && (core_reset_edges >= CORE_FALL_CYCLES);

    if (core_watch) begin
      for (int i = 0; i < SLICES; i++) begin
        check_handshake(ID_MEM_TREADY + i, 8'(mem_tready[i]), core_in_reset, core_cycle);
        check_handshake(ID_SEL_READY + i,  8'(sel_ready[i]),  core_in_reset, core_cycle);
        check_handshake(ID_RES_TVALID + i, 8'(res_tvalid[i]), core_in_reset, core_cycle);
        check_payload(ID_RES_TLAST + i, res_tvalid[i], 512'(res_tlast[i]), core_cycle);
        check_payload(ID_RES_TKEEP + i, res_tvalid[i], 512'(res_tkeep[i]), core_cycle);
        check_bytes(ID_RES_TDATA + i, res_tvalid[i], res_tkeep[i], res_tdata[i], core_cycle);
      end
      check_handshake(ID_JOB_READY, 8'(job_ready), core_in_reset, core_cycle);
      check_handshake(ID_JOB_BUSY,  job_busy,      core_in_reset, core_cycle);
      check_handshake(ID_JOB_DONE,  job_done,      core_in_reset, core_cycle);
    end

    if (slice_watch) begin
      check_known(ID_SLICE_JOB_READY,   512'(slice_job_ready),   core_cycle);
      check_known(ID_SLICE_JOB_DONE,    512'(slice_job_done),    core_cycle);
      check_known(ID_SLICE_MEM_TREADY,  512'(slice_mem_tready),  core_cycle);
      check_known(ID_SLICE_SEL_READY,   512'(slice_sel_ready),   core_cycle);
      check_known(ID_SLICE_RES_TVALID,  512'(slice_res_tvalid),  core_cycle);
      check_payload(ID_SLICE_RES_TLAST, slice_res_tvalid, 512'(slice_res_tlast), core_cycle);
      check_payload(ID_SLICE_RES_TKEEP, slice_res_tvalid, 512'(slice_res_tkeep), core_cycle);
      check_bytes(ID_SLICE_RES_TDATA, slice_res_tvalid, slice_res_tkeep, slice_res_tdata, core_cycle);
      check_known(ID_SLICE_STAT_VALUES, 512'(slice_stat_values), core_cycle);
      check_known(ID_SLICE_STAT_ERRORS, 512'(slice_stat_errors), core_cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // APB outputs, sampled between apb_pclk edges
  // ---------------------------------------------------------------------------

  always @(negedge apb_pclk) begin
    if (apb_watch) begin
      check_handshake(ID_APB_PREADY, 8'(apb_pready), apb_presetn === 1'b0, apb_cycle);
      check_known(ID_APB_PSLVERR, 512'(apb_pslverr), apb_cycle);
      if (apb_psel === 1'b1 && apb_penable === 1'b1 && apb_pready === 1'b1 && apb_pwrite === 1'b0) begin
        check_known(ID_APB_PRDATA, 512'(apb_prdata), apb_cycle);
      end else begin
        sampled[ID_APB_PRDATA]++;
        if ($isunknown(apb_prdata))
          allowed[ID_APB_PRDATA]++;
      end
    end
  end

  // ==========================================================================
  // APB reads
  // ==========================================================================

  int reads;

  initial reads = 0;

  // An access that meets an APB reset is dropped, as a real master would.
  task automatic apb_read(input logic [11:0] address);
    int waits;

    apb_psel    <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'b0;
    apb_paddr   <= address;
    @(posedge apb_pclk);
    apb_penable <= 1'b1;
    waits = 0;
    forever begin
      @(posedge apb_pclk);
      if (apb_presetn !== 1'b1) begin
        $display("RESET-X read %h dropped by the APB reset", address);
        break;
      end
      if (apb_pready === 1'b1) begin
        $display("RESET-X read %h -> %h pslverr %b after %0d waits (%s)",
                 address, apb_prdata, apb_pslverr, waits, phase);
        reads++;
        break;
      end
      waits++;
      if (waits > APB_TIMEOUT) begin
        $display("RESET-X FAIL read %h has no pready after %0d cycles (%s)", address, waits, phase);
        failures++;
        break;
      end
    end
    apb_psel    <= 1'b0;
    apb_penable <= 1'b0;
    apb_pwrite  <= 1'bx;
    apb_paddr   <= 'x;
  endtask

  task automatic apb_read_all();
    apb_read(ADDRESS_ID);
    apb_read(ADDRESS_STATUS);
    apb_read(ADDRESS_SCRATCH);
    apb_read(ADDRESS_VALUES);
    apb_read(ADDRESS_JOBS + 12'h030);
    apb_read(ADDRESS_ERRORS + 12'h070);
    apb_read(ADDRESS_CLEAR + 12'h050);
    apb_read(ADDRESS_NONE);
  endtask

  // ==========================================================================
  // Sequences
  // ==========================================================================

  // Watch the idle design for the core's readiness time and the window after
  // it, while the APB master reads every kind of register once the APB
  // synchronizer has released.
  task automatic watch(input string name);
    phase = name;
    $display("RESET-X phase \"%s\" from clk cycle %0d", phase, core_cycle);
    fork
      repeat (CORE_READY_CYCLES + WATCH_CYCLES) @(posedge clk);
      begin
        repeat (APB_READY_CYCLES) @(posedge apb_pclk);
        apb_read_all();
      end
    join
  endtask

  task automatic hold_reset(input string name);
    phase = name;
    $display("RESET-X phase \"%s\" from clk cycle %0d", phase, core_cycle);
    #(RESET_HOLD_NS);
  endtask

  task automatic power_on();
    rst_n       = 1'b0;
    apb_presetn = 1'b0;
    hold_reset("power-on reset, both asserted");
    rst_n       = 1'b1;
    apb_presetn = 1'b1;
    watch("after power-on reset");
  endtask

  task automatic core_alone();
    #0.123;
    rst_n = 1'b0;
    fork
      hold_reset("core reset alone");
      begin
        repeat (2) @(posedge apb_pclk);
        apb_read(ADDRESS_VALUES);
      end
    join
    rst_n = 1'b1;
    watch("after core reset alone");
  endtask

  task automatic apb_alone();
    #0.321;
    apb_presetn = 1'b0;
    hold_reset("APB reset alone");
    apb_presetn = 1'b1;
    watch("after APB reset alone");
  endtask

  // ==========================================================================
  // Report
  // ==========================================================================

  function automatic string pad(string text, int width);
    string padded;

    padded = text;
    while (padded.len() < width)
      padded = {padded, " "};
    return padded;
  endfunction

  // Columns: cycles sampled, cycles in which the rule asked for a known
  // value, cycles that broke it, cycles with an allowed X, first bad cycle.
  task automatic report();
    string first;

    $display("RESET-X outputs checked (X or Z is unknown)");
    $display("  %s %s %s  sampled required  unknown  allowed  first", pad("output", 18), pad("clock", 9),
             pad("rule", 40));
    for (int id = 0; id < OUTPUTS; id++) begin
      first = (first_cycle[id] < 0) ? "-" : $sformatf("%0d", first_cycle[id]);
      $display("  %s %s %s %8d %8d %8d %8d  %s", pad(output_name[id], 18), pad(output_clock[id], 9),
               pad(rule_text(id), 40), sampled[id], checked[id], unknown[id], allowed[id], first);
      if (sampled[id] == 0) begin
        $display("RESET-X FAIL output=%s was never sampled", output_name[id]);
        failures++;
      end
    end
    $display("RESET-X not checked: scan_out and slice.scan_out, which the interface does not hold in functional use");
    $display("RESET-X clk period %0.3f ns, %0d APB reads ended, %0d failures", period_ns, reads, failures);
  endtask

  initial begin
    string test;

    if (!$value$plusargs("test=%s", test))
      test = "power_on";
    $display("RESET-X test %s", test);
    drive_idle();
    power_on();

    case (test)
      "power_on":   ;
      "core_alone": core_alone();
      "apb_alone":  apb_alone();
      default: begin
        $display("RESET-X FAIL unknown test %s", test);
        failures++;
      end
    endcase

    report();
    if (failures != 0) begin
      $error("RESET-X %0d failures", failures);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  end

endmodule
