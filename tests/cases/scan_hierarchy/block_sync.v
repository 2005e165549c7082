// ============================================================================
// block_sync.v  Block whose chain 1 ends on a first stage
// ============================================================================

module scan_block (core_clk, adc_clk, scan_en, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input adc_clk;
  input scan_en;
  input data_in;
  output data_out;
  input [1:0] scan_in;
  output [1:0] scan_out;

  wire count_0;
  wire count_1;
  wire count_2;
  wire sample_0;
  wire sample_1;
  wire meta_0;
  wire synced_0;

  // Chain 0, core_clk
  SDFHx1_ASAP7_75t_R \u_core/count[0] (.QN(count_0), .D(count_2), .SE(scan_en), .SI(scan_in[0]), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R \u_core/count[1] (.QN(count_1), .D(count_0), .SE(scan_en), .SI(count_0), .CLK(core_clk));
  SDFHx1_ASAP7_75t_R \u_core/count[2] (.QN(count_2), .D(count_1), .SE(scan_en), .SI(count_1), .CLK(core_clk));
  BUFx2_ASAP7_75t_R u_scan_out_0 (.Y(scan_out[0]), .A(count_2));

  // Chain 1, adc_clk
  SDFHx1_ASAP7_75t_R \u_adc/sample[0] (.QN(sample_0), .D(data_in), .SE(scan_en), .SI(scan_in[1]), .CLK(adc_clk));
  SDFHx1_ASAP7_75t_R \u_adc/sample[1] (.QN(sample_1), .D(synced_0), .SE(scan_en), .SI(sample_0), .CLK(adc_clk));
  SDFHx1_ASAP7_75t_R \u_sync/meta[0] (.QN(meta_0), .D(count_2), .SE(scan_en), .SI(sample_1), .CLK(adc_clk));
  BUFx2_ASAP7_75t_R u_scan_out_1 (.Y(scan_out[1]), .A(meta_0));

  // Second stage
  DFFHQNx1_ASAP7_75t_R \u_sync/data_out[0] (.QN(synced_0), .D(meta_0), .CLK(adc_clk));
  assign data_out = sample_1;
endmodule
