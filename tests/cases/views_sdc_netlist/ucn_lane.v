// ============================================================================
// ucn_lane.v  Lane with one register on each of its clocks
// ============================================================================

module ucn_lane (core_clk, adc_clk, sample_data, scan_in, scan_out);
  input core_clk;
  input adc_clk;
  input sample_data;
  input scan_in;
  output scan_out;

  wire sample;

  DFFHQNx1_ASAP7_75t_R \u_fifo/word[0]$_DFF_P_  (.CLK(adc_clk), .D(sample_data), .QN(sample));
  DFFHQNx1_ASAP7_75t_R \u_fir/tap[0]$_DFF_P_  (.CLK(core_clk), .D(sample), .QN(scan_out));
endmodule
