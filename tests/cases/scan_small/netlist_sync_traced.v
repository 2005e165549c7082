// ============================================================================
// netlist_sync_traced.v  Chain 1 ends on a core_clk to adc_clk first stage
// ============================================================================

module scan_small (core_clk, adc_clk, rst_n, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input adc_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire gated_clk;
  wire enable;
  wire count_0;
  wire count_1;
  wire count_2;
  wire count_3;
  wire count_1_n;
  wire next_0;
  wire next_1;
  wire next_2;
  wire next_3;
  wire sample_0;
  wire sample_1;
  wire sample_2;
  wire count_3_buffered;
  wire capture_0;

  // Chain 0, core_clk behind a regional gate
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gated_clk), .ENA(enable), .SE(test_mode), .CLK(core_clk));
  AND2x2_ASAP7_75t_R u_enable (.Y(enable), .A(rst_n), .B(data_in[0]));
  XOR2xp5_ASAP7_75t_R u_next_0 (.Y(next_0), .A(count_3), .B(data_in[0]));
  BUFx2_ASAP7_75t_R u_next_1 (.Y(next_1), .A(count_0));
  BUFx2_ASAP7_75t_R u_next_2 (.Y(next_2), .A(count_1));
  BUFx2_ASAP7_75t_R u_next_3 (.Y(next_3), .A(count_2));
  SDFHx1_ASAP7_75t_R \u_core/count[0] (.QN(count_0), .D(next_0), .SE(scan_en), .SI(scan_in[0]), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_core/count[1] (.QN(count_1), .D(next_1), .SE(scan_en), .SI(count_0), .CLK(gated_clk));
  INVx1_ASAP7_75t_R u_scan_inv (.Y(count_1_n), .A(count_1));
  SDFHx1_ASAP7_75t_R \u_core/count[2] (.QN(count_2), .D(next_2), .SE(scan_en), .SI(count_1_n), .CLK(gated_clk));
  SDFHx1_ASAP7_75t_R \u_core/count[3] (.QN(count_3), .D(next_3), .SE(scan_en), .SI(count_2), .CLK(gated_clk));
  BUFx2_ASAP7_75t_R u_scan_out_0 (.Y(scan_out[0]), .A(count_3));

  // Chain 1, adc_clk
  SDFHx1_ASAP7_75t_R \u_adc/sample[0] (.QN(sample_0), .D(data_in[1]), .SE(scan_en), .SI(scan_in[1]), .CLK(adc_clk));
  SDFHx1_ASAP7_75t_R \u_adc/sample[1] (.QN(sample_1), .D(sample_0), .SE(scan_en), .SI(sample_0), .CLK(adc_clk));
  SDFHx1_ASAP7_75t_R \u_adc/sample[2] (.QN(sample_2), .D(sample_1), .SE(scan_en), .SI(sample_1), .CLK(adc_clk));
  BUFx2_ASAP7_75t_R u_capture_buffer (.Y(count_3_buffered), .A(count_3));
  SDFHx1_ASAP7_75t_R \u_adc/capture[0] (.QN(capture_0), .D(count_3_buffered), .SE(scan_en), .SI(sample_2), .CLK(adc_clk));
  assign scan_out[1] = capture_0;
  assign data_out = sample_2;
endmodule
