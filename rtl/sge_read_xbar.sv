// ============================================================================
// sge_read_xbar.sv: bank output registers and bank-to-lane crossbar
// ============================================================================

module sge_read_xbar
  import sge_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  sge_grant_t [LANES-1:0]        grant,
  input  logic       [BANKS-1:0][63:0]  bank_data,
  output sge_grant_t [LANES-1:0]        lane_grant,
  output logic       [LANES-1:0][63:0]  lane_word_a,
  output logic       [LANES-1:0][63:0]  lane_word_b
);

  // ==========================================================================
  // Grant delay
  // ==========================================================================

  sge_grant_t [LANES-1:0] grant_read;
  sge_grant_t [LANES-1:0] grant_bank;

  always_ff @(posedge clk) begin
    grant_read <= grant;
    grant_bank <= grant_read;
    lane_grant <= grant_bank;
    if (!rst_n) begin
      for (int lane = 0; lane < LANES; lane++) begin
        grant_read[lane].valid   <= 1'b0;
        grant_read[lane].job_end <= 1'b0;
        grant_bank[lane].valid   <= 1'b0;
        grant_bank[lane].job_end <= 1'b0;
        lane_grant[lane].valid   <= 1'b0;
        lane_grant[lane].job_end <= 1'b0;
      end
    end
  end

  // ==========================================================================
  // One-hot word selects
  // ==========================================================================

  // Selects are decoded a cycle early so that only an AND-OR tree stands
  // between the bank output registers and the lane input registers.
  logic [LANES-1:0][BANKS-1:0] select_a;
  logic [LANES-1:0][BANKS-1:0] select_b;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        select_a[lane][bank] <= (grant_read[lane].bank_a == 3'(bank));
        select_b[lane][bank] <= (grant_read[lane].bank_b == 3'(bank));
      end
    end
  end

  // ==========================================================================
  // Bank output registers
  // ==========================================================================

  logic [BANKS-1:0][63:0] bank_word;

  always_ff @(posedge clk) begin
    bank_word <= bank_data;
  end

  // ==========================================================================
  // Crossbar to lane input registers
  // ==========================================================================

  logic [LANES-1:0][63:0] word_a_next;
  logic [LANES-1:0][63:0] word_b_next;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      word_a_next[lane] = '0;
      word_b_next[lane] = '0;
      for (int bank = 0; bank < BANKS; bank++) begin
        word_a_next[lane] = word_a_next[lane] | ({64{select_a[lane][bank]}} & bank_word[bank]);
        word_b_next[lane] = word_b_next[lane] | ({64{select_b[lane][bank]}} & bank_word[bank]);
      end
    end
  end

  always_ff @(posedge clk) begin
    lane_word_a <= word_a_next;
    lane_word_b <= word_b_next;
  end

endmodule
