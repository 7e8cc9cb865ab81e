// ============================================================================
// sge_lane.sv: field extraction, base add and FP32 reassembly
// ============================================================================

module sge_lane
  import sge_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  sge_grant_t  grant,
  input  logic [63:0] word_a,
  input  logic [63:0] word_b,
  output logic        value_valid,
  output logic [31:0] value,
  output logic        job_end,
  output logic [5:0]  stamp
);

  // ==========================================================================
  // Stage 1: shift and mask
  // ==========================================================================

  logic [127:0] window;
  logic [31:0]  shifted;
  logic [7:0]   byte_b;
  logic         full_width;
  logic [31:0]  width_mask;

  assign window         = {word_b, word_a};
  assign shifted        = 32'(window >> grant.offset_a);

  // BSS bytes always start on a byte boundary, so byte b is picked by its
  // byte index alone.
  assign byte_b         = 8'(word_b >> {grant.offset_b[5:3], 3'b000});

  // Widths of 0 and above 32 are taken as 32, as are the bytes of a BSS part.
  assign full_width = grant.bss || (grant.width == 6'd0) || (grant.width >= 6'd32);
  assign width_mask = full_width ? 32'hffff_ffff : ~(32'hffff_ffff << grant.width[4:0]);

  logic        part_valid;
  logic        part_job_end;
  logic        part_bss;
  logic        part_final;
  logic [31:0] part_field;
  logic [31:0] part_base;
  logic [7:0]  part_byte_b;
  logic        part_byte_a_en;
  logic [1:0]  part_byte_a_index;
  logic        part_byte_b_en;
  logic [1:0]  part_byte_b_index;
  logic [5:0]  part_stamp;

  always_ff @(posedge clk) begin
    part_field        <= shifted & width_mask;
    part_base         <= grant.base;
    part_byte_b       <= byte_b;
    part_bss          <= grant.bss;
    part_final        <= grant.final_part;
    part_byte_a_en    <= grant.byte_a_en;
    part_byte_a_index <= grant.byte_a_index;
    part_byte_b_en    <= grant.byte_b_en;
    part_byte_b_index <= grant.byte_b_index;
    part_stamp        <= grant.stamp;
    if (!rst_n) begin
      part_valid   <= 1'b0;
      part_job_end <= 1'b0;
    end else begin
      part_valid   <= grant.valid;
      part_job_end <= grant.valid && grant.job_end;
    end
  end

  // ==========================================================================
  // Stage 2: base add and byte assembly
  // ==========================================================================

  logic        part_value;
  logic [31:0] assembly;
  logic [31:0] assembled;

  assign part_value = part_valid && !part_job_end;

  // Each byte is decoded from its own index rather than written through a
  // variable part select, which synthesis turns into a shift by a negative
  // amount that Verilator misreads in the written netlist. Byte b wins a tie.
  always_comb begin
    for (int index = 0; index < 4; index++) begin
      if (part_byte_b_en && (part_byte_b_index == 2'(index))) begin
        assembled[8*index +: 8] = part_byte_b;
      end else if (part_byte_a_en && (part_byte_a_index == 2'(index))) begin
        assembled[8*index +: 8] = part_field[7:0];
      end else begin
        assembled[8*index +: 8] = assembly[8*index +: 8];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (part_value && part_bss) begin
      if (part_final) begin
        assembly <= '0;
      end else begin
        assembly <= assembled;
      end
    end
  end

  // The base add is split at bit 16, with both upper sums ready before the
  // lower carry, to keep the add inside the cycle once the lane is placed.
  logic [16:0] sum_low;
  logic [15:0] sum_high;
  logic [15:0] sum_high_carry;

  assign sum_low        = {1'b0, part_base[15:0]} + {1'b0, part_field[15:0]};
  assign sum_high       = part_base[31:16] + part_field[31:16];
  assign sum_high_carry = part_base[31:16] + part_field[31:16] + 16'd1;

  always_ff @(posedge clk) begin
    if (part_bss) begin
      value <= assembled;
    end else if (sum_low[16]) begin
      value <= {sum_high_carry, sum_low[15:0]};
    end else begin
      value <= {sum_high, sum_low[15:0]};
    end
    stamp <= part_stamp;
    if (!rst_n) begin
      value_valid <= 1'b0;
      job_end     <= 1'b0;
    end else begin
      value_valid <= part_value && (!part_bss || part_final);
      job_end     <= part_job_end;
    end
  end

endmodule
