// ============================================================================
// ucn_reset_tb.sv  Four-state reset check of ucn_top
// ============================================================================

`timescale 1ns/1ps

module ucn_reset_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         chain_rx_clk = 1'b0;
  logic         chain_tx_clk = 1'b0;
  logic         rst_core_n;
  logic         rst_adc_n;
  logic         rst_chain_rx_n;
  logic         rst_chain_tx_n;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [79:0]  scan_in = '0;
  logic [79:0]  scan_out;
  logic         cfg_phase;
  logic [191:0] sample_data = '0;
  logic [7:0]   sample_valid = '0;
  logic [63:0]  link_rx_data = '0;
  logic [4:0]   link_rx_ctl = '0;
  logic [63:0]  link_tx_data;
  logic [4:0]   link_tx_ctl;
  logic [11:0]  axi_awaddr = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [31:0]  axi_wdata = '0;
  logic [3:0]   axi_wstrb = '0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b1;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b1;
  logic [95:0]  est_data = '0;
  logic         est_valid = 1'b0;
  logic         est_last = 1'b0;
  logic         est_ready;

  ucn_top dut (
    .core_clk       (core_clk),
    .adc_clk        (adc_clk),
    .chain_rx_clk   (chain_rx_clk),
    .chain_tx_clk   (chain_tx_clk),
    .rst_core_n     (rst_core_n),
    .rst_adc_n      (rst_adc_n),
    .rst_chain_rx_n (rst_chain_rx_n),
    .rst_chain_tx_n (rst_chain_tx_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .cfg_phase      (cfg_phase),
    .sample_data    (sample_data),
    .sample_valid   (sample_valid),
    .link_rx_data   (link_rx_data),
    .link_rx_ctl    (link_rx_ctl),
    .link_tx_data   (link_tx_data),
    .link_tx_ctl    (link_tx_ctl),
    .axi_awaddr     (axi_awaddr),
    .axi_awvalid    (axi_awvalid),
    .axi_awready    (axi_awready),
    .axi_wdata      (axi_wdata),
    .axi_wstrb      (axi_wstrb),
    .axi_wvalid     (axi_wvalid),
    .axi_wready     (axi_wready),
    .axi_bresp      (axi_bresp),
    .axi_bvalid     (axi_bvalid),
    .axi_bready     (axi_bready),
    .axi_araddr     (axi_araddr),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_rdata      (axi_rdata),
    .axi_rresp      (axi_rresp),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .est_data       (est_data),
    .est_valid      (est_valid),
    .est_last       (est_last),
    .est_ready      (est_ready)
  );

  // ==========================================================================
  // Settings
  // ==========================================================================

  // Reset lengths in ps, the minimum of each by default
  int core_ps = 64000;
  int adc_ps  = 100000;
  int rx_ps   = 50000;
  int tx_ps   = 50000;

  // Outputs are judged from this time on, once every clock has had two edges
  // with its reset asserted
  int settle_ps = 20000;
  int run_ps    = 2000000;
  int seed      = 1;
  int draw;

  // est_valid rises at this time, by default before the resets so that the
  // Gram engine is offered a beat in its first cycle out of reset. A
  // negative value leaves it low.
  int est_valid_ps = 1;

  // Clock phases in ps, drawn from the seed
  int core_phase;
  int adc_phase;
  int rx_phase;
  int tx_phase;

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("adc_ps=%d", adc_ps));
    void'($value$plusargs("rx_ps=%d", rx_ps));
    void'($value$plusargs("tx_ps=%d", tx_ps));
    void'($value$plusargs("run_ps=%d", run_ps));
    void'($value$plusargs("est_valid_ps=%d", est_valid_ps));
    void'($value$plusargs("seed=%d", seed));
    draw = seed;
    void'($urandom(draw));
    core_phase = $urandom % 1000;
    adc_phase  = $urandom % 8138;
    rx_phase   = $urandom % 2560;
    tx_phase   = $urandom % 2560;
    $display("SETUP seed %0d, resets core %0d adc %0d rx %0d tx %0d ps, phases %0d %0d %0d %0d ps",
             seed, core_ps, adc_ps, rx_ps, tx_ps, core_phase, adc_phase, rx_phase, tx_phase);
  end

  // ==========================================================================
  // Clocks
  // ==========================================================================

  initial begin
    #1ps;
    #(core_phase * 1ps);
    forever #500ps core_clk = ~core_clk;
  end

  initial begin
    #1ps;
    #(adc_phase * 1ps);
    forever #4069ps adc_clk = ~adc_clk;
  end

  initial begin
    #1ps;
    #(rx_phase * 1ps);
    forever #1280ps chain_rx_clk = ~chain_rx_clk;
  end

  initial begin
    #1ps;
    #(tx_phase * 1ps);
    forever #1280ps chain_tx_clk = ~chain_tx_clk;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  // Every reset falls from unknown 1 ps after power-up, because an
  // asynchronous reset in RTL acts only on its falling edge. A length of 0
  // leaves that reset released from the start.
  initial begin
    #1ps;
    rst_core_n = (core_ps == 0);
    rst_adc_n = (adc_ps == 0);
    rst_chain_rx_n = (rx_ps == 0);
    rst_chain_tx_n = (tx_ps == 0);
  end

  initial begin
    #1ps;
    #(core_ps * 1ps);
    rst_core_n = 1'b1;
  end

  initial begin
    #1ps;
    #(adc_ps * 1ps);
    rst_adc_n = 1'b1;
  end

  initial begin
    #1ps;
    #(rx_ps * 1ps);
    rst_chain_rx_n = 1'b1;
  end

  initial begin
    #1ps;
    #(tx_ps * 1ps);
    rst_chain_tx_n = 1'b1;
  end

  // Zero beats, never the last of a set
  initial begin
    #1ps;
    if (est_valid_ps >= 0) begin
      #(est_valid_ps * 1ps);
      est_valid = 1'b1;
    end
  end

  // ==========================================================================
  // Output check
  // ==========================================================================

  // Control outputs only. link_tx_data and axi_rdata are read only with
  // link_tx_ctl[0] and axi_rvalid, and scan_out is read only in shift mode.
  localparam int PORTS = 10;

  int samples = 0;
  int errors = 0;
  int beats = 0;
  int first_unknown [PORTS];

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      first_unknown[port] = -1;
    end
  end

  function automatic string port_name(int port);
    case (port)
      0:       return "est_ready";
      1:       return "cfg_phase";
      2:       return "link_tx_ctl";
      3:       return "axi_awready";
      4:       return "axi_wready";
      5:       return "axi_bvalid";
      6:       return "axi_arready";
      7:       return "axi_rvalid";
      8:       return "axi_bresp";
      default: return "axi_rresp";
    endcase
  endfunction

  function automatic logic [4:0] port_value(int port);
    case (port)
      0:       return {4'b0, est_ready};
      1:       return {4'b0, cfg_phase};
      2:       return link_tx_ctl;
      3:       return {4'b0, axi_awready};
      4:       return {4'b0, axi_wready};
      5:       return {4'b0, axi_bvalid};
      6:       return {4'b0, axi_arready};
      7:       return {4'b0, axi_rvalid};
      8:       return {3'b0, axi_bresp};
      default: return {3'b0, axi_rresp};
    endcase
  endfunction

  // Handshakes that would take or offer a transfer must stay low until the
  // reset behind them is released
  function automatic logic port_in_reset(int port);
    case (port)
      0, 3, 4, 5, 6, 7: return !rst_core_n;
      2:                return !rst_chain_tx_n || !rst_core_n;
      default:          return 1'b0;
    endcase
  endfunction

  function automatic int now_ps();
    return int'($realtime * 1000.0);
  endfunction

  // Sampled every 1 ns, faster than any output clock
  always @(negedge core_clk) begin
    if (now_ps() >= settle_ps) begin
      samples++;
      for (int port = 0; port < PORTS; port++) begin
        logic [4:0] value;
        value = port_value(port);
        if (^value === 1'bx) begin
          if (first_unknown[port] < 0) begin
            first_unknown[port] = now_ps();
            $display("ERROR %0d ps: %s is %b", now_ps(), port_name(port), value);
          end
          errors++;
        end else if (port_in_reset(port) && port != 1 && value[0] !== 1'b0) begin
          $display("ERROR %0d ps: %s is %b while in reset", now_ps(), port_name(port), value);
          errors++;
        end
      end
    end
  end

  // A held-low est_ready would pass the checks above, so beats must be taken
  // once core reset is over
  always @(posedge core_clk) begin
    if (rst_core_n === 1'b1 && est_valid === 1'b1 && est_ready === 1'b1) begin
      beats++;
    end
  end

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    #(run_ps * 1ps);
    if (beats == 0) begin
      $display("ERROR est_ready never high with est_valid high after core reset");
      errors++;
    end
    $display("RESULT ports %0d samples %0d beats %0d errors %0d", PORTS, samples, beats, errors);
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
