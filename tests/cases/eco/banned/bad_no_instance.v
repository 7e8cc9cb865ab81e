// ============================================================================
// bad_no_instance.v: netlist without a cell, which cannot be judged
// ============================================================================
module banned_empty (a, y);
  input a;
  output y;
  assign y = a;
endmodule
