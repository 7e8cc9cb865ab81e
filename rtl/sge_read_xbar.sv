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

  // Only the fields that the lane uses are delayed. Bank numbers are needed
  // for one cycle, to decode the word selects, and a BSS byte offset is a
  // whole byte, so its low three bits are left behind.
  typedef struct packed {
    logic        valid;
    logic        job_end;
    logic        bss;
    logic [5:0]  offset_a;
    logic [2:0]  byte_offset_b;
    logic [5:0]  width;
    logic [31:0] base;
    logic        byte_a_en;
    logic [1:0]  byte_a_index;
    logic        byte_b_en;
    logic [1:0]  byte_b_index;
    logic        final_part;
    logic [5:0]  stamp;
  } lane_fields_t;

  lane_fields_t [LANES-1:0]        fields_read;
  lane_fields_t [LANES-1:0]        fields_bank;
  lane_fields_t [LANES-1:0]        fields_lane;
  logic [LANES-1:0][2:0]           bank_a_read;
  logic [LANES-1:0][2:0]           bank_b_read;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      fields_read[lane].bss           <= grant[lane].bss;
      fields_read[lane].offset_a      <= grant[lane].offset_a;
      fields_read[lane].byte_offset_b <= grant[lane].offset_b[5:3];
      fields_read[lane].width         <= grant[lane].width;
      fields_read[lane].base          <= grant[lane].base;
      fields_read[lane].byte_a_en     <= grant[lane].byte_a_en;
      fields_read[lane].byte_a_index  <= grant[lane].byte_a_index;
      fields_read[lane].byte_b_en     <= grant[lane].byte_b_en;
      fields_read[lane].byte_b_index  <= grant[lane].byte_b_index;
      fields_read[lane].final_part    <= grant[lane].final_part;
      fields_read[lane].stamp         <= grant[lane].stamp;
      bank_a_read[lane]               <= grant[lane].bank_a;
      bank_b_read[lane]               <= grant[lane].bank_b;
    end
    fields_bank <= fields_read;
    fields_lane <= fields_bank;

    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        fields_read[lane].valid   <= 1'b0;
        fields_read[lane].job_end <= 1'b0;
        fields_bank[lane].valid   <= 1'b0;
        fields_bank[lane].job_end <= 1'b0;
        fields_lane[lane].valid   <= 1'b0;
        fields_lane[lane].job_end <= 1'b0;
      end else begin
        fields_read[lane].valid   <= grant[lane].valid;
        fields_read[lane].job_end <= grant[lane].job_end;
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_grant[lane]              = '0;
      lane_grant[lane].valid        = fields_lane[lane].valid;
      lane_grant[lane].job_end      = fields_lane[lane].job_end;
      lane_grant[lane].bss          = fields_lane[lane].bss;
      lane_grant[lane].offset_a     = fields_lane[lane].offset_a;
      lane_grant[lane].offset_b     = {fields_lane[lane].byte_offset_b, 3'b000};
      lane_grant[lane].width        = fields_lane[lane].width;
      lane_grant[lane].base         = fields_lane[lane].base;
      lane_grant[lane].byte_a_en    = fields_lane[lane].byte_a_en;
      lane_grant[lane].byte_a_index = fields_lane[lane].byte_a_index;
      lane_grant[lane].byte_b_en    = fields_lane[lane].byte_b_en;
      lane_grant[lane].byte_b_index = fields_lane[lane].byte_b_index;
      lane_grant[lane].final_part   = fields_lane[lane].final_part;
      lane_grant[lane].stamp        = fields_lane[lane].stamp;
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
        select_a[lane][bank] <= (bank_a_read[lane] == 3'(bank));
        select_b[lane][bank] <= (bank_b_read[lane] == 3'(bank));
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
