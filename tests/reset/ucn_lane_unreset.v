// ============================================================================
// ucn_lane_unreset.v  Lane netlist whose sample_ready flop lacks reset
// ============================================================================

module ucn_lane (core_clk, adc_clk, core_rst, adc_rst, tap_rst, test_mode, scan_en, scan_in, scan_out,
                 sample_write, sample_data, sample_ready, round_start, round_first, tap_write, tap_addr,
                 tap_data, tap_swap, lane_sum, lane_valid, lane_first);
  input core_clk;
  input adc_clk;
  input core_rst;
  input adc_rst;
  input tap_rst;
  input test_mode;
  input scan_en;
  input [7:0] scan_in;
  output [7:0] scan_out;
  input sample_write;
  input [23:0] sample_data;
  output sample_ready;
  input round_start;
  input round_first;
  input tap_write;
  input [4:0] tap_addr;
  input [23:0] tap_data;
  input tap_swap;
  output [127:0] lane_sum;
  output lane_valid;
  output lane_first;

  wire running;
  wire valid_next;
  wire first_next;
  wire valid_n;
  wire first_n;
  wire ready_n;
  wire ready_next;

  // Reset lane_valid and lane_first
  INVx1_ASAP7_75t_R u_running (.Y(running), .A(core_rst));
  AND2x2_ASAP7_75t_R u_valid_next (.Y(valid_next), .A(running), .B(round_start));
  AND3x1_ASAP7_75t_R u_first_next (.Y(first_next), .A(running), .B(round_start), .C(round_first));
  DFFHQNx1_ASAP7_75t_R \lane_valid_reg (.QN(valid_n), .D(valid_next), .CLK(core_clk));
  DFFHQNx1_ASAP7_75t_R \lane_first_reg (.QN(first_n), .D(first_next), .CLK(core_clk));
  INVx1_ASAP7_75t_R u_lane_valid (.Y(lane_valid), .A(valid_n));
  INVx1_ASAP7_75t_R u_lane_first (.Y(lane_first), .A(first_n));

  // sample_ready toggles from an unknown start, with no reset
  INVx1_ASAP7_75t_R u_ready_next (.Y(ready_next), .A(ready_n));
  DFFHQNx1_ASAP7_75t_R \sample_ready_reg (.QN(ready_n), .D(ready_next), .CLK(core_clk));
  INVx1_ASAP7_75t_R u_sample_ready (.Y(sample_ready), .A(ready_n));

  assign scan_out = 8'b0;
  assign lane_sum = 128'b0;
endmodule
