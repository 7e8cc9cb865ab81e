// ============================================================================
// sge_job_dist.sv: job register, handover and completion
// ============================================================================

module sge_job_dist (
  input  logic            clk,
  input  logic            rst_n,

  // job port
  input  logic            job_valid,
  output logic            job_ready,
  input  logic [2:0]      job_slice,
  input  logic            job_format,
  input  logic [1:0]      job_block,
  input  logic [15:0]     job_rows,
  output logic [7:0]      job_busy,
  output logic [7:0]      busy_next,
  output logic [7:0]      job_done,

  // slice stages
  output logic [7:0]      slice_start,
  output logic [7:0]      slice_drop,
  output logic            slice_format,
  output logic [1:0]      slice_block,
  output logic [15:0]     slice_rows,
  input  logic [7:0]      slice_done,
  output logic [7:0]      throttle
);

  import sge_pkg::*;

  localparam logic [15:0] BSS_ROWS_MAX = 16'd2048;

  logic             job_full_q;
  logic             job_ready_q;
  logic [2:0]       job_slice_q;
  logic             job_format_q;
  logic [1:0]       job_block_q;
  logic [15:0]      job_rows_q;
  logic [7:0]       start_q;
  logic [7:0]       drop_q;
  logic [7:0]       busy_q;
  logic [7:0]       bss_q;
  logic [7:0]       done_q;

  logic             job_accept;
  logic             job_invalid;
  logic [7:0]       slice_select;
  logic             job_waiting;
  logic             job_start;
  logic             job_drop;
  logic             job_full_d;
  logic [7:0]       busy_d;

  // ==========================================================================
  // job register
  // ==========================================================================

  assign job_accept   = job_valid & job_ready_q;
  assign job_invalid  = (job_rows_q == 16'd0) | ((job_format_q == FORMAT_BSS) & (job_rows_q > BSS_ROWS_MAX));
  assign slice_select = 8'd1 << job_slice_q;

  // A job waits until its slice has ended the previous one. The register
  // empties in the cycle after the start, in which the slice's stage copies
  // the fields, so the fields hold still until then.
  assign job_waiting = job_full_q & ~(|start_q);
  assign job_start   = job_waiting & ~job_invalid & ~(|(busy_q & slice_select));
  assign job_drop    = job_waiting & job_invalid;
  assign job_full_d  = job_full_q ? ~(job_drop | (|start_q)) : job_accept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      job_full_q  <= 1'b0;
      job_ready_q <= 1'b0;
    end else begin
      job_full_q  <= job_full_d;
      job_ready_q <= ~job_full_d;
    end
  end

  // The fields load whenever the register is empty, so job_valid drives only
  // two flops and keeps its short input budget.
  always_ff @(posedge clk) begin
    if (job_ready_q) begin
      job_slice_q  <= job_slice;
      job_format_q <= job_format;
      job_block_q  <= job_block;
      job_rows_q   <= job_rows;
    end
  end

  // ==========================================================================
  // handover and completion
  // ==========================================================================

  // The link ports load their ready flops from the next busy state, so a
  // link accepts nothing in a cycle in which its busy bit is low.
  assign busy_d = (busy_q & ~done_q) | (slice_select & {8{job_start}});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 8'h00;
      drop_q  <= 8'h00;
      busy_q  <= 8'h00;
      done_q  <= 8'h00;
    end else begin
      start_q <= slice_select & {8{job_start}};
      drop_q  <= slice_select & {8{job_drop}};
      busy_q  <= busy_d;
      done_q  <= slice_done;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      bss_q <= (bss_q & ~slice_select) | (slice_select & {8{job_format_q}});
    end
  end

  assign slice_start  = start_q;
  assign slice_drop   = drop_q;
  assign slice_format = job_format_q;
  assign slice_block  = job_block_q;
  assign slice_rows   = job_rows_q;
  assign throttle     = busy_q & bss_q;

  assign job_ready = job_ready_q;
  assign job_busy  = busy_q;
  assign busy_next = busy_d;
  assign job_done  = done_q;

endmodule
