// ============================================================================
// top_crossed.v  Top with the scan outputs of u_block1 crossed
// ============================================================================

module scan_top (core_clk, adc_clk, rst_n, test_mode, scan_en, data_in, data_out, scan_in, scan_out);
  input core_clk;
  input adc_clk;
  input rst_n;
  input test_mode;
  input scan_en;
  input [1:0] data_in;
  output data_out;
  input [4:0] scan_in;
  output [4:0] scan_out;

  wire gated_clk_0;
  wire gated_clk_1;
  wire divided;
  wire divided_n;
  wire test_mode_n;
  wire cfg_clk;
  wire scan_in_1_n;
  wire [1:0] block_0_out;
  wire [1:0] block_1_out;
  wire block_0_data;
  wire block_1_data;
  wire value_0;
  wire value_1;

  // Regional gates and the divided clock
  ICGx1_ASAP7_75t_R u_gate_0 (.GCLK(gated_clk_0), .ENA(rst_n), .SE(test_mode), .CLK(core_clk));
  ICGx1_ASAP7_75t_R u_gate_1 (.GCLK(gated_clk_1), .ENA(rst_n), .SE(test_mode), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R u_divider (.QN(divided_n), .D(divided_n), .CLK(core_clk));
  INVx1_ASAP7_75t_R u_divided (.Y(divided), .A(divided_n));
  INVx1_ASAP7_75t_R u_test_mode_n (.Y(test_mode_n), .A(test_mode));
  AO22x2_ASAP7_75t_R u_cfg_mux (.Y(cfg_clk), .A1(core_clk), .A2(test_mode), .B1(divided), .B2(test_mode_n));

  // Block copies. Copy 0 takes chain 1 inverted at both ends.
  INVx1_ASAP7_75t_R u_scan_in_1 (.Y(scan_in_1_n), .A(scan_in[1]));
  scan_block u_block0 (.core_clk(gated_clk_0), .adc_clk(adc_clk), .scan_en(scan_en), .data_in(data_in[0]),
                       .data_out(block_0_data), .scan_in({scan_in_1_n, scan_in[0]}), .scan_out(block_0_out));
  BUFx2_ASAP7_75t_R u_scan_out_0 (.Y(scan_out[0]), .A(block_0_out[0]));
  INVx1_ASAP7_75t_R u_scan_out_1 (.Y(scan_out[1]), .A(block_0_out[1]));

  scan_block u_block1 (.core_clk(gated_clk_1), .adc_clk(adc_clk), .scan_en(scan_en), .data_in(data_in[1]),
                       .data_out(block_1_data), .scan_in(scan_in[3:2]), .scan_out({block_1_out[1], block_1_out[0]}));
  BUFx2_ASAP7_75t_R u_scan_out_2 (.Y(scan_out[2]), .A(block_1_out[1]));
  BUFx2_ASAP7_75t_R u_scan_out_3 (.Y(scan_out[3]), .A(block_1_out[0]));

  // Own chain on the divided clock
  SDFHx1_ASAP7_75t_R \u_regs/value[0] (.QN(value_0), .D(block_0_data), .SE(scan_en), .SI(scan_in[4]), .CLK(cfg_clk));
  SDFHx1_ASAP7_75t_R \u_regs/value[1] (.QN(value_1), .D(block_1_data), .SE(scan_en), .SI(value_0), .CLK(cfg_clk));
  assign scan_out[4] = value_1;
  assign data_out = value_1;
endmodule
