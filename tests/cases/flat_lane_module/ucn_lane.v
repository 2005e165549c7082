// ============================================================================
// ucn_lane.v  A lane netlist under another module name
// ============================================================================

module ucn_lane_spare (core_clk);
  input core_clk;
endmodule
