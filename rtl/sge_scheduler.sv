// ============================================================================
// sge_scheduler.sv: bank conflict grant of the gather window
// ============================================================================

module sge_scheduler
  import sge_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // window, oldest entry in slot 0
  input  logic       [LANES-1:0]               window_valid,
  input  logic       [LANES-1:0]               window_resident,
  input  sge_grant_t [LANES-1:0]               window_gather,
  input  logic       [LANES-1:0][BANKS-1:0]    window_mask_a,
  input  logic       [LANES-1:0][BANKS-1:0]    window_mask_b,
  input  logic       [LANES-1:0][ADDR_BITS-1:0] window_line_a,
  input  logic       [LANES-1:0][ADDR_BITS-1:0] window_line_b,
  input  logic       [LANES-1:0][$clog2(LANES)-1:0] window_lane,
  input  logic                                 grant_hold,

  // grant count, one-hot, back to the window in the same cycle
  output logic       [LANES:0]                 take,

  // registered grant and bank reads
  output sge_grant_t [LANES-1:0]               grant,
  output logic       [BANKS-1:0]               bank_read_en,
  output logic       [BANKS-1:0][ADDR_BITS-1:0] bank_read_addr
);

  localparam int LANE_BITS = $clog2(LANES);

  logic [LANES-1:0]                 bss_part;
  logic [LANES-1:0][LANE_BITS-1:0]  target;
  logic [LANES-1:0]                 clash;
  logic [LANES-1:0]                 eligible;
  logic [LANES-1:0]                 granted;

  sge_grant_t [LANES-1:0]           grant_next;
  logic       [BANKS-1:0]           read_en_next;
  logic       [BANKS-1:0][ADDR_BITS-1:0] read_addr_next;

  // ==========================================================================
  // Lane of each window slot
  // ==========================================================================

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      bss_part[i] = window_gather[i].bss & ~window_gather[i].job_end;
      if (bss_part[i]) begin
        target[i] = window_lane[i];
      end else begin
        target[i] = LANE_BITS'(i);
      end
    end
  end

  // ==========================================================================
  // Pairwise conflicts against every older slot
  // ==========================================================================

  // Reads of one bank at one line are shared, so only a line mismatch in a
  // common bank is a conflict. A BSS part also needs its value's lane free.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      clash[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        clash[i] = clash[i] | ((|(window_mask_a[j] & window_mask_a[i])) & (window_line_a[j] != window_line_a[i]));
        clash[i] = clash[i] | ((|(window_mask_a[j] & window_mask_b[i])) & (window_line_a[j] != window_line_b[i]));
        clash[i] = clash[i] | ((|(window_mask_b[j] & window_mask_a[i])) & (window_line_b[j] != window_line_a[i]));
        clash[i] = clash[i] | ((|(window_mask_b[j] & window_mask_b[i])) & (window_line_b[j] != window_line_b[i]));
        clash[i] = clash[i] | (bss_part[j] & bss_part[i] & (window_lane[j] == window_lane[i]));
      end
    end
  end

  // A job-end marker behind BSS parts waits for slot 0, so that its lane is
  // above every value lane of its grant cycle.
  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      eligible[i] = window_valid[i] & window_resident[i] & ~clash[i];
      if (i != 0 && window_gather[i].job_end && window_gather[i].bss) begin
        eligible[i] = 1'b0;
      end
    end
  end

  // ==========================================================================
  // Longest eligible prefix
  // ==========================================================================

  always_comb begin
    logic open;
    open = ~grant_hold;
    for (int i = 0; i < LANES; i++) begin
      open       = open & eligible[i];
      granted[i] = open;
    end
  end

  always_comb begin
    take[0] = ~granted[0];
    for (int i = 1; i < LANES; i++) begin
      take[i] = granted[i-1] & ~granted[i];
    end
    take[LANES] = granted[LANES-1];
  end

  // ==========================================================================
  // Lane grants and bank reads
  // ==========================================================================

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      grant_next[l] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (granted[i] && target[i] == LANE_BITS'(l)) begin
          grant_next[l] = grant_next[l] | window_gather[i];
        end
      end
    end
  end

  // Granted reads of one bank all carry the same line, so OR-ing them
  // yields that line.
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      read_en_next[b]   = 1'b0;
      read_addr_next[b] = '0;
      for (int i = 0; i < LANES; i++) begin
        if (granted[i] && window_mask_a[i][b]) begin
          read_en_next[b]   = 1'b1;
          read_addr_next[b] = read_addr_next[b] | window_line_a[i];
        end
        if (granted[i] && window_mask_b[i][b]) begin
          read_en_next[b]   = 1'b1;
          read_addr_next[b] = read_addr_next[b] | window_line_b[i];
        end
      end
    end
  end

  // ==========================================================================
  // Grant registers
  // ==========================================================================

  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n) begin
        grant[l].valid <= 1'b0;
      end else begin
        grant[l].valid <= grant_next[l].valid;
      end
      grant[l].job_end      <= grant_next[l].job_end;
      grant[l].bss          <= grant_next[l].bss;
      grant[l].bank_a       <= grant_next[l].bank_a;
      grant[l].offset_a     <= grant_next[l].offset_a;
      grant[l].bank_b       <= grant_next[l].bank_b;
      grant[l].offset_b     <= grant_next[l].offset_b;
      grant[l].width        <= grant_next[l].width;
      grant[l].base         <= grant_next[l].base;
      grant[l].byte_a_en    <= grant_next[l].byte_a_en;
      grant[l].byte_a_index <= grant_next[l].byte_a_index;
      grant[l].byte_b_en    <= grant_next[l].byte_b_en;
      grant[l].byte_b_index <= grant_next[l].byte_b_index;
      grant[l].final_part   <= grant_next[l].final_part;
      grant[l].stamp        <= grant_next[l].stamp;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_read_en <= '0;
    end else begin
      bank_read_en <= read_en_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (read_en_next[b]) begin
        bank_read_addr[b] <= read_addr_next[b];
      end
    end
  end

endmodule
