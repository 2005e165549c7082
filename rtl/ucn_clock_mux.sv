// ============================================================================
// ucn_clock_mux.sv  Static clock select, kit cell
// ============================================================================

module ucn_clock_mux (
  input  logic clk0,
  input  logic clk1,
  input  logic select,
  output logic clk_out
);

  // The kit has no mux cell, so an AO22 is used with an inverted select.
  // The select must be static while either clock runs because the cell
  // does not suppress glitches.
  logic select_n;

  assign select_n = ~select;

  AO22x2_ASAP7_75t_R u_mux (
    .A1 (clk1),
    .A2 (select),
    .B1 (clk0),
    .B2 (select_n),
    .Y  (clk_out)
  );

endmodule
