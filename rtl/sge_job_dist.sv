// ============================================================================
// sge_job_dist.sv: job register, slice counters and error flags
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
  output logic [7:0]      job_done,

  // slices
  output logic [7:0]      slice_job_valid,
  input  logic [7:0]      slice_job_ready,
  output logic            slice_job_format,
  output logic [1:0]      slice_job_block,
  output logic [15:0]     slice_job_rows,
  input  logic [7:0]      slice_job_done,
  input  logic [7:0][4:0] slice_stat_values,
  input  logic [7:0][3:0] slice_stat_errors,
  output logic [7:0]      throttle,

  // register access
  input  logic            command_valid,
  input  logic            command_write,
  input  logic [4:0]      command_address,
  input  logic [4:0]      command_wdata,
  output logic [31:0]     command_rdata
);

  import sge_pkg::*;

  localparam logic [15:0] BSS_ROWS_MAX    = 16'd2048;
  localparam logic [1:0]  REGISTER_VALUES = 2'd0;
  localparam logic [1:0]  REGISTER_JOBS   = 2'd1;
  localparam logic [1:0]  REGISTER_ERRORS = 2'd2;
  localparam logic [1:0]  REGISTER_CLEAR  = 2'd3;

  logic             job_full_q;
  logic             job_ready_q;
  logic [2:0]       job_slice_q;
  logic             job_format_q;
  logic [1:0]       job_block_q;
  logic [15:0]      job_rows_q;
  logic [7:0]       issue_q;
  logic [7:0]       busy_q;
  logic [7:0]       bss_q;
  logic [7:0]       done_q;
  logic [7:0][4:0]  stat_values_q;
  logic [7:0][3:0]  stat_errors_q;
  logic [7:0][31:0] values_q;
  logic [7:0][31:0] jobs_q;
  logic [7:0][4:0]  errors_q;

  logic             job_accept;
  logic             job_invalid;
  logic [7:0]       slice_select;
  logic             job_waiting;
  logic             job_start;
  logic             job_drop;
  logic             job_taken;
  logic             job_full_d;
  logic [2:0]       command_slice;
  logic [1:0]       command_register;
  logic [7:0]       clear;
  logic [7:0][4:0]  error_clear;
  logic [7:0][4:0]  error_set;

  // ==========================================================================
  // job register
  // ==========================================================================

  assign job_accept   = job_valid & job_ready_q;
  assign job_invalid  = (job_rows_q == 16'd0) | ((job_format_q == FORMAT_BSS) & (job_rows_q > BSS_ROWS_MAX));
  assign slice_select = 8'd1 << job_slice_q;

  // A job waits until its slice has ended the previous one, and stays in the
  // register until the slice takes it, so the broadcast fields hold still.
  assign job_waiting = job_full_q & ~(|issue_q);
  assign job_start   = job_waiting & ~job_invalid & ~(|(busy_q & slice_select));
  assign job_drop    = job_waiting & job_invalid;
  assign job_taken   = |(issue_q & slice_job_ready);
  assign job_full_d  = job_full_q ? ~(job_drop | job_taken) : job_accept;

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
  // slice handover and completion
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_q <= 8'h00;
      busy_q  <= 8'h00;
      done_q  <= 8'h00;
    end else begin
      issue_q <= (issue_q & ~slice_job_ready) | (slice_select & {8{job_start}});
      busy_q  <= (busy_q & ~done_q) | (slice_select & {8{job_start}});
      done_q  <= slice_job_done;
    end
  end

  always_ff @(posedge clk) begin
    if (job_start) begin
      bss_q <= (bss_q & ~slice_select) | (slice_select & {8{job_format_q}});
    end
  end

  assign slice_job_valid  = issue_q;
  assign slice_job_format = job_format_q;
  assign slice_job_block  = job_block_q;
  assign slice_job_rows   = job_rows_q;
  assign throttle         = busy_q & bss_q;

  assign job_ready = job_ready_q;
  assign job_busy  = busy_q;
  assign job_done  = done_q;

  // ==========================================================================
  // counters and error flags
  // ==========================================================================

  assign command_slice    = command_address[4:2];
  assign command_register = command_address[1:0];

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      clear[i]       = command_valid & command_write & (command_slice == 3'(i)) & (command_register == REGISTER_CLEAR) & command_wdata[0];
      error_clear[i] = {5{command_valid & command_write & (command_slice == 3'(i)) & (command_register == REGISTER_ERRORS)}} & command_wdata[4:0];
      error_set[i]   = {job_drop & slice_select[i], stat_errors_q[i]};
    end
  end

  // A clear restarts a counter from the count of its own cycle, so no value
  // is lost. A flag that is set and cleared in one cycle stays set.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_values_q <= '0;
      stat_errors_q <= '0;
      values_q      <= '0;
      jobs_q        <= '0;
      errors_q      <= '0;
    end else begin
      stat_values_q <= slice_stat_values;
      stat_errors_q <= slice_stat_errors;
      for (int i = 0; i < 8; i++) begin
        values_q[i] <= (clear[i] ? 32'd0 : values_q[i]) + 32'(stat_values_q[i]);
        jobs_q[i]   <= (clear[i] ? 32'd0 : jobs_q[i]) + 32'(done_q[i]);
        errors_q[i] <= (errors_q[i] & ~error_clear[i]) | error_set[i];
      end
    end
  end

  // read data
  always_comb begin
    case (command_register)
      REGISTER_VALUES: command_rdata = values_q[command_slice];
      REGISTER_JOBS:   command_rdata = jobs_q[command_slice];
      REGISTER_ERRORS: command_rdata = {27'd0, errors_q[command_slice]};
      default:         command_rdata = 32'd0;
    endcase
  end

endmodule
