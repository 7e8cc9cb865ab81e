// ============================================================================
// sge_slice_ctrl.sv: job register, line window and error events
// ============================================================================

module sge_slice_ctrl
  import sge_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // job port
  input  logic                                  job_valid,
  output logic                                  job_ready,
  input  logic                                  job_format,
  input  logic       [1:0]                      job_block,
  input  logic       [15:0]                     job_rows,
  output logic                                  job_done,

  // job registers for the units
  output logic                                  job_start,
  output logic                                  format,
  output logic       [1:0]                      block_code,
  output logic       [15:0]                     rows,
  output logic       [12:0]                     stride_1,
  output logic       [12:0]                     stride_2,
  output logic       [12:0]                     stride_3,
  output logic       [9:0]                      blocks_total,
  output logic       [7:0]                      bss_lines,

  // end of job
  input  logic                                  ingest_done,
  input  logic                                  end_sent,

  // line window
  input  logic                                  queue_floor_valid,
  input  logic       [12:0]                     queue_floor_line,
  input  logic                                  mapper_floor_valid,
  input  logic       [12:0]                     mapper_floor_line,
  output logic                                  release_valid,
  output logic       [12:0]                     release_line,

  // errors and latency stamps
  input  logic                                  err_order,
  input  logic                                  err_range,
  input  logic                                  err_width,
  input  logic                                  err_tlast,
  output logic       [3:0]                      stat_errors,
  output logic       [STAMP_BITS-1:0]           now
);

  logic                         busy;
  logic                         loaded;
  logic                         end_seen;
  logic                         take_job;
  logic                         finish;

  assign take_job = job_valid & job_ready;
  assign finish   = busy & ~loaded & ~job_start & ingest_done & (end_seen | end_sent);

  // ==========================================================================
  // Job state
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy      <= 1'b0;
      job_ready <= 1'b0;
      loaded    <= 1'b0;
      job_start <= 1'b0;
      job_done  <= 1'b0;
      end_seen  <= 1'b0;
    end else begin
      loaded    <= take_job;
      job_start <= loaded;
      job_done  <= finish;
      if (take_job) begin
        busy      <= 1'b1;
        job_ready <= 1'b0;
      end else if (finish) begin
        busy      <= 1'b0;
        job_ready <= 1'b1;
      end else begin
        job_ready <= ~busy;
      end
      if (job_start) begin
        end_seen <= 1'b0;
      end else if (end_sent) begin
        end_seen <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Job registers
  // ==========================================================================

  // The job fields are registered first and the derived sizes a cycle
  // later, so that no arithmetic follows the job input ports.
  always_ff @(posedge clk) begin
    if (take_job) begin
      format       <= job_format;
      block_code   <= job_block;
      rows         <= job_rows;
    end
    if (loaded) begin
      stride_1     <= rows[12:0];
      stride_2     <= {rows[11:0], 1'b0};
      stride_3     <= rows[12:0] + {rows[11:0], 1'b0};
      blocks_total <= 10'((17'(rows) + ((17'd128 << block_code) - 17'd1)) >> (7 + block_code));
      bss_lines    <= 8'((17'(rows) + 17'd15) >> 4);
    end
  end

  // ==========================================================================
  // Line window
  // ==========================================================================

  // Positions ascend, so the oldest waiting gather or position holds the
  // lowest line that may still be read. A BSS job fits the window whole.
  // The release is registered and so frees lines a cycle late, which only
  // holds ingest back. A new job starts with nothing released.
  logic                         release_valid_now;
  logic [12:0]                  release_line_now;

  always_comb begin
    release_valid_now = 1'b0;
    release_line_now  = '0;
    if (format == FORMAT_FOR) begin
      if (queue_floor_valid) begin
        release_valid_now = 1'b1;
        release_line_now  = queue_floor_line;
      end else if (mapper_floor_valid) begin
        release_valid_now = 1'b1;
        release_line_now  = mapper_floor_line;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || job_start) begin
      release_valid <= 1'b1;
      release_line  <= '0;
    end else begin
      release_valid <= release_valid_now;
      release_line  <= release_line_now;
    end
  end

  // ==========================================================================
  // Errors and cycle count
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stat_errors <= '0;
      now         <= '0;
    end else begin
      stat_errors <= {err_tlast, err_width, err_range, err_order};
      now         <= now + STAMP_BITS'(1);
    end
  end

endmodule
