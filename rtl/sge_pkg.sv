// ============================================================================
// sge_pkg.sv: shared sizes and gather records
// ============================================================================

package sge_pkg;

  // sizes
  localparam int LANES      = 8;
  localparam int BANKS      = 8;
  localparam int LINES      = 128;
  localparam int HEADERS    = 16;
  localparam int LINE_BITS  = 512;
  localparam int WORD_BITS  = 64;
  localparam int POS_BITS   = 16;
  localparam int ADDR_BITS  = 7;
  localparam int STAMP_BITS = 6;
  localparam int SLICE_LATENCY = 12;

  // job formats
  localparam logic FORMAT_FOR = 1'b0;
  localparam logic FORMAT_BSS = 1'b1;

  // granted gather, one per lane, as registered by the scheduler
  typedef struct packed {
    logic        valid;
    logic        job_end;
    logic        bss;
    logic [2:0]  bank_a;
    logic [5:0]  offset_a;
    logic [2:0]  bank_b;
    logic [5:0]  offset_b;
    logic [5:0]  width;
    logic [31:0] base;
    logic        byte_a_en;
    logic [1:0]  byte_a_index;
    logic        byte_b_en;
    logic [1:0]  byte_b_index;
    logic        final_part;
    logic [5:0]  stamp;
  } sge_grant_t;

endpackage
