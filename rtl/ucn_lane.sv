// ============================================================================
// ucn_lane.sv  Lane partition, sample FIFO and four-layer filter
// ============================================================================

module ucn_lane (
  input  logic                               core_clk,
  input  logic                               adc_clk,
  input  logic                               core_rst,
  input  logic                               adc_rst,
  input  logic                               tap_rst,
  input  logic                               test_mode,
  input  logic                               scan_en,
  input  logic [ucn_pkg::LANE_CHAINS-1:0]    scan_in,
  output logic [ucn_pkg::LANE_CHAINS-1:0]    scan_out,
  input  logic                               sample_write,
  input  logic [23:0]                        sample_data,
  output logic                               sample_ready,
  input  logic                               round_start,
  input  logic                               round_first,
  input  logic                               tap_write,
  input  logic [4:0]                         tap_addr,
  input  logic [23:0]                        tap_data,
  input  logic                               tap_swap,
  output logic [127:0]                       lane_sum,
  output logic                               lane_valid,
  output logic                               lane_first
);

  // Chains are stitched after synthesis
  assign scan_out = '0;

  // ==========================================================================
  // Edge registers
  // ==========================================================================

  // The resets and the tap bus reach every tap flop, so they are registered
  // at the lane's edge. The top's paths into the lane then end on one flop
  // each, and a reset or tap write takes effect one cycle later.
  logic        core_rst_edge;
  logic        tap_rst_edge;
  logic        tap_write_edge;
  logic [4:0]  tap_addr_edge;
  logic [23:0] tap_data_edge;
  logic        tap_swap_edge;
  logic        round_start_edge;
  logic        round_first_edge;

  always_ff @(posedge core_clk) begin
    core_rst_edge  <= core_rst;
    tap_rst_edge   <= tap_rst;
    tap_write_edge <= tap_write;
    tap_addr_edge  <= tap_addr;
    tap_data_edge  <= tap_data;
    tap_swap_edge  <= tap_swap;
  end

  // Round starts pop the FIFO and load the delay line, so they are
  // registered too. A round then starts one cycle after the schedule asks.
  always_ff @(posedge core_clk) begin
    if (core_rst_edge) begin
      round_start_edge <= 1'b0;
      round_first_edge <= 1'b0;
    end else begin
      round_start_edge <= round_start;
      round_first_edge <= round_first;
    end
  end

  logic [23:0]                      sample;
  logic [2:0]                       tap_select;
  logic [ucn_pkg::HALF_TAPS*24-1:0] selected_taps;

  ucn_sample_fifo u_fifo (
    .adc_clk    (adc_clk),
    .adc_rst    (adc_rst),
    .write      (sample_write),
    .write_data (sample_data),
    .core_clk   (core_clk),
    .core_rst   (core_rst_edge),
    .pop        (round_start_edge),
    .read_data  (sample),
    .ready      (sample_ready)
  );

  ucn_tap_bank u_taps (
    .clk           (core_clk),
    .rst           (tap_rst_edge),
    .tap_write     (tap_write_edge),
    .tap_addr      (tap_addr_edge),
    .tap_data      (tap_data_edge),
    .tap_swap      (tap_swap_edge),
    .select        (tap_select),
    .selected_taps (selected_taps)
  );

  ucn_filter u_filter (
    .clk           (core_clk),
    .rst           (core_rst_edge),
    .round_start   (round_start_edge),
    .round_first   (round_first_edge),
    .sample        (sample),
    .tap_select    (tap_select),
    .selected_taps (selected_taps),
    .lane_sum      (lane_sum),
    .lane_valid    (lane_valid),
    .lane_first    (lane_first)
  );

endmodule
