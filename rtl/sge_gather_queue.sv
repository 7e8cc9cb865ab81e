// ============================================================================
// sge_gather_queue.sv: mapped gather FIFO and scheduler window
// ============================================================================

module sge_gather_queue
  import sge_pkg::*;
#(
  parameter int DEPTH = 20
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,

  // lines written so far in the current job
  input  logic       [12:0]                     lines_done,

  // mapped gathers, compacted towards slot 0
  input  logic       [7:0]                      in_valid,
  input  sge_grant_t [7:0]                      in_gather,
  input  logic       [7:0][BANKS-1:0]           in_mask_a,
  input  logic       [7:0][BANKS-1:0]           in_mask_b,
  input  logic       [7:0][ADDR_BITS-1:0]       in_line_a,
  input  logic       [7:0][ADDR_BITS-1:0]       in_line_b,
  input  logic       [7:0][12:0]                in_last_line,
  input  logic       [7:0][$clog2(LANES)-1:0]   in_lane,
  output logic                                  in_ready,

  // window to the scheduler, straight from the entry flops
  output logic       [LANES-1:0]                window_valid,
  output logic       [LANES-1:0]                window_resident,
  output sge_grant_t [LANES-1:0]                window_gather,
  output logic       [LANES-1:0][BANKS-1:0]     window_mask_a,
  output logic       [LANES-1:0][BANKS-1:0]     window_mask_b,
  output logic       [LANES-1:0][ADDR_BITS-1:0] window_line_a,
  output logic       [LANES-1:0][ADDR_BITS-1:0] window_line_b,
  output logic       [LANES-1:0][$clog2(LANES)-1:0] window_lane,
  input  logic       [LANES:0]                  take,

  // lowest line the oldest entry reads, for the line window
  output logic                                  floor_valid,
  output logic       [12:0]                     floor_line
);

  localparam int COUNT_BITS = $clog2(DEPTH + 1);
  localparam int SPAN       = DEPTH + LANES;

  typedef struct packed {
    sge_grant_t                   gather;
    logic [BANKS-1:0]             mask_a;
    logic [BANKS-1:0]             mask_b;
    logic [ADDR_BITS-1:0]         line_a;
    logic [ADDR_BITS-1:0]         line_b;
    logic [12:0]                  last_line;
    logic [$clog2(LANES)-1:0]     lane;
    logic                         resident;
    logic                         valid;
  } entry_t;

  entry_t [DEPTH-1:0]    entry;
  logic   [COUNT_BITS-1:0] count;

  entry_t [DEPTH-1:0]    held;
  entry_t [7:0]          arriving;
  entry_t [7:0]          rotated;
  entry_t [SPAN-1:0]     extended;
  entry_t [DEPTH-1:0]    entry_next;

  logic   [3:0]          in_count;
  logic                  accept;
  logic   [COUNT_BITS:0] filled;
  logic   [12:0]         lines_seen;
  logic   [COUNT_BITS-1:0] taken;
  logic   [COUNT_BITS-1:0] count_next;

  // ==========================================================================
  // Residency
  // ==========================================================================

  // A line counts as resident two cycles after lines_done covers it, so a
  // gather never reads a bank in the cycle its line is written. The local
  // copy of the line count keeps ingest's counter off the window's inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lines_seen <= '0;
    end else begin
      lines_seen <= lines_done;
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      held[e]          = entry[e];
      held[e].resident = entry[e].resident | (entry[e].last_line < lines_seen);
    end
    for (int j = 0; j < 8; j++) begin
      arriving[j].gather    = in_gather[j];
      arriving[j].mask_a    = in_mask_a[j];
      arriving[j].mask_b    = in_mask_b[j];
      arriving[j].line_a    = in_line_a[j];
      arriving[j].line_b    = in_line_b[j];
      arriving[j].last_line = in_last_line[j];
      arriving[j].lane      = in_lane[j];
      arriving[j].resident  = in_gather[j].job_end | (in_last_line[j] < lines_seen);
      arriving[j].valid     = 1'b1;
    end
  end

  // ==========================================================================
  // Arrivals placed behind the stored entries
  // ==========================================================================

  always_comb begin
    in_count = '0;
    for (int j = 0; j < 8; j++) begin
      in_count = in_count + {3'b000, in_valid[j]};
    end
  end

  // The mapper is offered room for a whole beat from a flop, so the grant
  // count never reaches the mapper's enables in the same cycle.
  logic                  room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 1'b1;
    end else begin
      room <= count_next <= COUNT_BITS'(DEPTH - 8);
    end
  end

  assign accept   = (|in_valid) & room;
  assign in_ready = room;

  // Rotate the arrivals by the stored count in three steps, so that slot
  // count + j of the extended list holds arrival j.
  always_comb begin
    entry_t [7:0] step1;
    entry_t [7:0] step2;
    for (int c = 0; c < 8; c++) begin
      step1[c] = count[0] ? arriving[(c + 7) % 8] : arriving[c];
    end
    for (int c = 0; c < 8; c++) begin
      step2[c] = count[1] ? step1[(c + 6) % 8] : step1[c];
    end
    for (int c = 0; c < 8; c++) begin
      rotated[c] = count[2] ? step2[(c + 4) % 8] : step2[c];
    end
  end

  // Valid flags follow the filled length, so the window's valid bits come
  // straight from flops and no count compare sits in the grant loop.
  assign filled = (COUNT_BITS+1)'(count) + (accept ? (COUNT_BITS+1)'(in_count) : '0);

  always_comb begin
    for (int e = 0; e < SPAN; e++) begin
      if (e < DEPTH && COUNT_BITS'(e) < count) begin
        extended[e] = held[e];
      end else begin
        extended[e] = rotated[e % 8];
      end
      extended[e].valid = (COUNT_BITS+1)'(e) < filled;
    end
  end

  // ==========================================================================
  // Advance by the grant count
  // ==========================================================================

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      entry_next[e] = '0;
      for (int k = 0; k <= LANES; k++) begin
        if (take[k]) begin
          entry_next[e] = entry_next[e] | extended[e + k];
        end
      end
    end
  end

  always_comb begin
    taken = '0;
    for (int k = 0; k <= LANES; k++) begin
      if (take[k]) begin
        taken = taken | COUNT_BITS'(k);
      end
    end
  end

  assign count_next = count - taken + (accept ? COUNT_BITS'(in_count) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else begin
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    entry <= entry_next;
    if (!rst_n) begin
      for (int e = 0; e < DEPTH; e++) begin
        entry[e].valid <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // Window and floor
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      window_valid[i]    = entry[i].valid;
      window_resident[i] = entry[i].resident;
      window_gather[i]   = entry[i].gather;
      window_mask_a[i]   = entry[i].mask_a;
      window_mask_b[i]   = entry[i].mask_b;
      window_line_a[i]   = entry[i].line_a;
      window_line_b[i]   = entry[i].line_b;
      window_lane[i]     = entry[i].lane;
    end
  end

  // The first read of a FOR gather lies on its last line or the one before.
  always_comb begin
    floor_line = {entry[0].last_line[12:7], entry[0].line_a};
    if (entry[0].line_a > entry[0].last_line[6:0]) begin
      floor_line = floor_line - 13'd128;
    end
  end

  assign floor_valid = (count != '0) & ~entry[0].gather.job_end;

endmodule
