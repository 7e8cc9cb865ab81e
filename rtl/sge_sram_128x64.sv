// ============================================================================
// sge_sram_128x64.sv: one 128x64 1R1W bank macro
// ============================================================================

module sge_sram_128x64 (
  input  logic        clk,
  input  logic        write_en,
  input  logic [6:0]  write_addr,
  input  logic [63:0] write_data,
  input  logic        read_en,
  input  logic [6:0]  read_addr,
  output logic [63:0] read_data
);

  // Enables and mask are active high. Whole words are written, so the mask
  // is tied to ones.
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_addr),
    .waddr_in  (write_addr),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (write_en),
    .ren_in    (read_en),
    .wclk      (clk),
    .rclk      (clk)
  );

endmodule
