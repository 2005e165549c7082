// ============================================================================
// ucn_top.v  A top whose lane has no netlist
// ============================================================================

module ucn_top (core_clk);
  input core_clk;

  ucn_lane u_lane0 (.core_clk(core_clk));
endmodule
