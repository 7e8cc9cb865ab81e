// ============================================================================
// sge_apb_regs.sv: APB slave and APB-side registers
// ============================================================================

module sge_apb_regs (
  input  logic        clk,
  input  logic        rst_n,

  // APB
  input  logic [11:0] apb_paddr,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,

  // core-side access
  output logic        core_start,
  output logic        core_write,
  output logic [4:0]  core_address,
  output logic [4:0]  core_wdata,
  input  logic        core_done,
  input  logic        core_error,
  input  logic [31:0] core_rdata,
  input  logic        core_ready,
  input  logic [7:0]  core_busy
);

  // ==========================================================================
  // register map
  // ==========================================================================

  localparam logic [9:0]  WORD_ID      = 10'h000;
  localparam logic [9:0]  WORD_SCRATCH = 10'h001;
  localparam logic [9:0]  WORD_STATUS  = 10'h002;
  localparam logic [4:0]  CORE_WINDOW  = 5'b00010;
  localparam logic [31:0] ID_VALUE     = 32'h5347_4501;

  logic        start;
  logic        finish;
  logic        started_q;
  logic        select_id;
  logic        select_scratch;
  logic        select_status;
  logic        select_core;
  logic        unmapped;
  logic        scratch_write;
  logic [31:0] status;
  logic [31:0] local_rdata;
  logic        pready_d;
  logic        pslverr_d;
  logic [31:0] prdata_d;
  logic        pready_q;
  logic        pslverr_q;
  logic [31:0] prdata_q;
  logic [31:0] scratch_q;

  // address decode
  assign select_id      = apb_paddr[11:2] == WORD_ID;
  assign select_scratch = apb_paddr[11:2] == WORD_SCRATCH;
  assign select_status  = apb_paddr[11:2] == WORD_STATUS;
  assign select_core    = apb_paddr[11:7] == CORE_WINDOW;
  assign unmapped       = ~(select_id | select_scratch | select_status | select_core);

  // APB-side read data
  assign status = {16'h0000, core_busy, 7'b000_0000, core_ready};

  always_comb begin
    local_rdata = 32'h0000_0000;
    if (select_id) begin
      local_rdata = ID_VALUE;
    end
    if (select_scratch) begin
      local_rdata = scratch_q;
    end
    if (select_status) begin
      local_rdata = status;
    end
  end

  // ==========================================================================
  // response
  // ==========================================================================

  // An access starts in its setup cycle. One whose setup fell in the last
  // cycles of the APB reset starts in its access phase instead, so it is
  // answered late and never missed.
  assign start  = apb_psel & ~started_q;
  assign finish = apb_psel & apb_penable & pready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started_q <= 1'b0;
    end else begin
      started_q <= (started_q | start) & ~finish;
    end
  end

  // APB-side and unmapped addresses answer in the first access cycle. A
  // core-side address starts the crossing, unless the core is in reset, in
  // which case it fails at once with read data 0.
  assign core_start   = start & select_core & core_ready;
  assign core_write   = apb_pwrite;
  assign core_address = apb_paddr[6:2];
  assign core_wdata   = apb_pwdata[4:0];

  assign pready_d  = (start & ~core_start) | core_done;
  assign pslverr_d = start ? (unmapped | (select_core & ~core_ready)) : core_error;
  assign prdata_d  = start ? local_rdata : (core_error ? 32'h0000_0000 : core_rdata);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pready_q  <= 1'b0;
      pslverr_q <= 1'b0;
    end else begin
      pready_q  <= pready_d;
      pslverr_q <= pslverr_d;
    end
  end

  always_ff @(posedge clk) begin
    if (pready_d) begin
      prdata_q <= prdata_d;
    end
  end

  // scratch register, written in the access phase
  assign scratch_write = finish & apb_pwrite & select_scratch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch_q <= 32'h0000_0000;
    end else if (scratch_write) begin
      scratch_q <= apb_pwdata;
    end
  end

  // The reset gate makes pready fall as soon as the APB reset is asserted.
  assign apb_pready  = pready_q & rst_n;
  assign apb_pslverr = pslverr_q;
  assign apb_prdata  = prdata_q;

endmodule
