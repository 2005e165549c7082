// ============================================================================
// ucn_lane_reset_tb.sv  Four-state reset check of ucn_lane
// ============================================================================

`timescale 1ns/1ps

module ucn_lane_reset_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         core_rst;
  logic         adc_rst;
  logic         tap_rst;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [7:0]   scan_in = '0;
  logic [7:0]   scan_out;
  logic         sample_write = 1'b0;
  logic [23:0]  sample_data = '0;
  logic         sample_ready;
  logic         round_start = 1'b0;
  logic         round_first = 1'b0;
  logic         tap_write = 1'b0;
  logic [4:0]   tap_addr = '0;
  logic [23:0]  tap_data = '0;
  logic         tap_swap = 1'b0;
  logic [127:0] lane_sum;
  logic         lane_valid;
  logic         lane_first;

  ucn_lane dut (
    .core_clk     (core_clk),
    .adc_clk      (adc_clk),
    .core_rst     (core_rst),
    .adc_rst      (adc_rst),
    .tap_rst      (tap_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out),
    .sample_write (sample_write),
    .sample_data  (sample_data),
    .sample_ready (sample_ready),
    .round_start  (round_start),
    .round_first  (round_first),
    .tap_write    (tap_write),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum),
    .lane_valid   (lane_valid),
    .lane_first   (lane_first)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Reset lengths in cycles of each side's clock. The shortest that a lane
  // sees comes from a 64 ns rst_core_n alone: 64 core cycles, and 9 adc
  // cycles counting the two synchronizer edges after the release.
  int core_cycles = 64;
  int adc_cycles  = 9;
  int run_ps      = 1000000;
  int seed        = 1;
  int draw;
  int adc_phase;

  initial begin
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("adc_cycles=%d", adc_cycles));
    void'($value$plusargs("run_ps=%d", run_ps));
    void'($value$plusargs("seed=%d", seed));
    draw = seed;
    void'($urandom(draw));
    adc_phase = $urandom % 8138;
    $display("SETUP seed %0d, resets core %0d adc %0d cycles, adc phase %0d ps",
             seed, core_cycles, adc_cycles, adc_phase);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #1ps;
    forever #500ps core_clk = ~core_clk;
  end

  initial begin
    #1ps;
    #(adc_phase * 1ps);
    forever #4069ps adc_clk = ~adc_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // The top's synchronizers assert at once and release just after an edge
  // of each side's own clock
  initial begin
    #1ps;
    core_rst = (core_cycles > 0);
    tap_rst = (core_cycles > 0);
    repeat (core_cycles) @(posedge core_clk);
    #50ps;
    core_rst = 1'b0;
    tap_rst = 1'b0;
  end

  initial begin
    #1ps;
    adc_rst = (adc_cycles > 0);
    repeat (adc_cycles) @(posedge adc_clk);
    #50ps;
    adc_rst = 1'b0;
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Control outputs only. lane_sum is read only with lane_valid, and
  // scan_out only in shift mode.
  localparam int PORTS = 3;

  int samples = 0;
  int errors = 0;
  int first_unknown [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      first_unknown[port] = -1;
    end
  end

  function automatic string port_name(int port);
    case (port)
      0:       return "sample_ready";
      1:       return "lane_valid";
      default: return "lane_first";
    endcase
  endfunction

  function automatic logic port_value(int port);
    case (port)
      0:       return sample_ready;
      1:       return lane_valid;
      default: return lane_first;
    endcase
  endfunction

  function automatic int now_ps();
    return int'($realtime * 1000.0);
  endfunction

  // Judged from the third core edge of the reset, since every output is a
  // register with a synchronous reset, then sampled every 1 ns
  int core_edges = 0;

  always @(posedge core_clk) begin
    core_edges++;
  end

  always @(negedge core_clk) begin
    if (core_edges >= 3) begin
      samples++;
      for (int port = 0; port < PORTS; port++) begin
        logic value;
        value = port_value(port);
        if (value !== 1'b0 && value !== 1'b1) begin
          if (first_unknown[port] < 0) begin
            first_unknown[port] = now_ps();
            $display("ERROR %0d ps: %s is %b", now_ps(), port_name(port), value);
          end
          errors++;
        end else if (core_rst === 1'b1 && value !== 1'b0) begin
          $display("ERROR %0d ps: %s is %b while in reset", now_ps(), port_name(port), value);
          errors++;
        end
      end
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    #(run_ps * 1ps);
    $display("RESULT ports %0d samples %0d errors %0d", PORTS, samples, errors);
    for (int port = 0; port < PORTS; port++) begin
      if (first_unknown[port] >= 0) begin
        $display("UNKNOWN %s from %0d ps", port_name(port), first_unknown[port]);
      end
    end
    if (errors == 0 && samples > 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

endmodule
