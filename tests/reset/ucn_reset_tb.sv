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
  localparam int CORE_MINIMUM_PS = 64000;
  localparam int ADC_MINIMUM_PS  = 100000;
  localparam int LINK_MINIMUM_PS = 50000;

  int core_ps = CORE_MINIMUM_PS;
  int adc_ps  = ADC_MINIMUM_PS;
  int rx_ps   = LINK_MINIMUM_PS;
  int tx_ps   = LINK_MINIMUM_PS;

  // With +alone=core, adc, rx or tx only that reset is pulsed. Otherwise the
  // four are asserted together at power-up.
  localparam int TOGETHER   = 0;
  localparam int CORE_ALONE = 1;
  localparam int ADC_ALONE  = 2;
  localparam int RX_ALONE   = 3;
  localparam int TX_ALONE   = 4;

  int alone = TOGETHER;

  // With +known_state the four resets come together at power-up and traffic
  // fills every domain before the reset named by +alone is pulsed on its own.
  // +force_unknown also forces the tested domain's state to X halfway through
  // that pulse (RTL only).
  bit known_state   = 1'b0;
  bit force_unknown = 1'b0;

  // A reset other than rst_core_n alone starts here, after the core reset
  // of the power-up has cleared the rest of the block
  int pulse_ps = 300000;

  // Ports of a reset asserted together at power-up are judged from this
  // time, once every clock has had two edges with its reset asserted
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

  localparam int ADC_PERIOD_PS  = 8138;
  localparam int LINK_PERIOD_PS = 2560;

  // From this time on every control output and lane output must be known
  // and every reset net released
  int judge_ps;

  localparam int POWER_JUDGE_PS = 1 + ADC_MINIMUM_PS + 3 * ADC_PERIOD_PS;

  initial begin
    void'($value$plusargs("core_ps=%d", core_ps));
    void'($value$plusargs("adc_ps=%d", adc_ps));
    void'($value$plusargs("rx_ps=%d", rx_ps));
    void'($value$plusargs("tx_ps=%d", tx_ps));
    if ($test$plusargs("alone=core")) alone = CORE_ALONE;
    if ($test$plusargs("alone=adc")) alone = ADC_ALONE;
    if ($test$plusargs("alone=rx")) alone = RX_ALONE;
    if ($test$plusargs("alone=tx")) alone = TX_ALONE;
    known_state = $test$plusargs("known_state");
    force_unknown = $test$plusargs("force_unknown");
    void'($value$plusargs("pulse_ps=%d", pulse_ps));
    void'($value$plusargs("run_ps=%d", run_ps));
    void'($value$plusargs("est_valid_ps=%d", est_valid_ps));
    void'($value$plusargs("seed=%d", seed));
    draw = seed;
    void'($urandom(draw));
    core_phase = $urandom % 1000;
    adc_phase  = $urandom % 8138;
    rx_phase   = $urandom % 2560;
    tx_phase   = $urandom % 2560;

    // The release is seen three cycles of the slowest clock that the reset
    // reaches after the pin rises (interface specification, section 8)
    case (alone)
      TOGETHER:   judge_ps = 1 + max_length() + 3 * ADC_PERIOD_PS;
      CORE_ALONE: judge_ps = 1 + core_ps + 3 * ADC_PERIOD_PS;
      ADC_ALONE:  judge_ps = pulse_ps + adc_ps + 3 * ADC_PERIOD_PS;
      RX_ALONE:   judge_ps = pulse_ps + rx_ps + 3 * LINK_PERIOD_PS;
      default:    judge_ps = pulse_ps + tx_ps + 3 * LINK_PERIOD_PS;
    endcase

    // The pulse time of a known-state run follows the traffic, so both
    // times are set when the pulse starts
    if (known_state) begin
      pulse_ps = run_ps;
      judge_ps = run_ps;
    end
    $display("SETUP seed %0d, alone %0d, resets core %0d adc %0d rx %0d tx %0d ps, phases %0d %0d %0d %0d ps",
             seed, alone, core_ps, adc_ps, rx_ps, tx_ps, core_phase, adc_phase, rx_phase, tx_phase);
    if (known_state) $display("SETUP known state");
  end

  function automatic int max_length();
    int longest;
    longest = core_ps;
    if (adc_ps > longest) longest = adc_ps;
    if (rx_ps > longest) longest = rx_ps;
    if (tx_ps > longest) longest = tx_ps;
    return longest;
  endfunction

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
  // Resets asserted together
  // ==========================================================================

  // Every reset falls from unknown 1 ps after power-up, because an
  // asynchronous reset in RTL acts only on its falling edge. A length of 0
  // leaves that reset released from the start.
  task automatic pulse_together();
    rst_core_n = (core_ps == 0);
    rst_adc_n = (adc_ps == 0);
    rst_chain_rx_n = (rx_ps == 0);
    rst_chain_tx_n = (tx_ps == 0);
    fork
      #(core_ps * 1ps) rst_core_n = 1'b1;
      #(adc_ps * 1ps) rst_adc_n = 1'b1;
      #(rx_ps * 1ps) rst_chain_rx_n = 1'b1;
      #(tx_ps * 1ps) rst_chain_tx_n = 1'b1;
    join
  endtask

  // ==========================================================================
  // Each reset alone
  // ==========================================================================

  // rst_core_n also reaches the adc, receive and transmit domains through
  // synchronizers of its own. For the power-up core reset that precedes a
  // reset alone, the copy in the tested domain is held released, so that
  // the domain keeps its unknown power-up state until its own reset comes.
  // Icarus cannot force a variable that a port drives, so the RTL run holds
  // the synchronizer's stages and a netlist run the net that they drive.
`ifdef RESET_NETLIST
  task automatic isolate(input bit hold);
    case (alone)
      ADC_ALONE: if (hold) force dut.core_rst_adc = 1'b0; else release dut.core_rst_adc;
      RX_ALONE:  if (hold) force dut.core_rst_rx = 1'b0; else release dut.core_rst_rx;
      TX_ALONE:  if (hold) force dut.core_rst_tx = 1'b0; else release dut.core_rst_tx;
      default: ;
    endcase
  endtask
`else
  task automatic isolate(input bit hold);
    case (alone)
      ADC_ALONE: if (hold) force dut.u_core_rst_adc_sync.stage = 2'b00; else release dut.u_core_rst_adc_sync.stage;
      RX_ALONE:  if (hold) force dut.u_core_rst_rx_sync.stage = 2'b00; else release dut.u_core_rst_rx_sync.stage;
      TX_ALONE:  if (hold) force dut.u_core_rst_tx_sync.stage = 2'b00; else release dut.u_core_rst_tx_sync.stage;
      default: ;
    endcase
  endtask
`endif

  task automatic pulse_alone();
    int length;
    rst_core_n = 1'b1;
    rst_adc_n = 1'b1;
    rst_chain_rx_n = 1'b1;
    rst_chain_tx_n = 1'b1;
    if (alone == CORE_ALONE) begin
      rst_core_n = 1'b0;
      #(core_ps * 1ps);
      rst_core_n = 1'b1;
      return;
    end

    isolate(1'b1);
    rst_core_n = 1'b0;
    #(64000 * 1ps);
    rst_core_n = 1'b1;
    #((pulse_ps - 64000 - 20000) * 1ps);
    isolate(1'b0);
    #(20000 * 1ps - 1ps);

    // A length of 0 leaves the tested reset unasserted
    case (alone)
      ADC_ALONE: begin
        length = adc_ps;
        if (length > 0) begin
          rst_adc_n = 1'b0;
          #(length * 1ps);
          rst_adc_n = 1'b1;
        end
      end
      RX_ALONE: begin
        length = rx_ps;
        if (length > 0) begin
          rst_chain_rx_n = 1'b0;
          #(length * 1ps);
          rst_chain_rx_n = 1'b1;
        end
      end
      default: begin
        length = tx_ps;
        if (length > 0) begin
          rst_chain_tx_n = 1'b0;
          #(length * 1ps);
          rst_chain_tx_n = 1'b1;
        end
      end
    endcase
  endtask

  initial begin
    #1ps;
    if (known_state) pulse_known();
    else if (alone == TOGETHER) pulse_together();
    else pulse_alone();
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
    if (known_state) return port_in_reset_known(port);
    case (port)
      0, 3, 4, 5, 6, 7: return !rst_core_n;
      2:                return !rst_chain_tx_n || !rst_core_n;
      default:          return 1'b0;
    endcase
  endfunction

  function automatic int now_ps();
    return int'($realtime * 1000.0);
  endfunction

  // Ports are judged from settle_ps when the resets come together, and
  // from judge_ps when one comes alone, since the tested domain is unknown
  // until its reset. A known-state run starts with the four together.
  // Sampled every 1 ns, faster than any output clock.
  always @(negedge core_clk) begin
    if (now_ps() >= (alone == TOGETHER || known_state ? settle_ps : judge_ps)) begin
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

  // ==========================================================================
  // Lane outputs and reset nets
  // ==========================================================================

  // The lanes are kept as instances in every netlist, so their outputs are
  // watched as well. Their FIFO crossings hide behind disabled lanes at the
  // top ports.
  logic [7:0] lanes_ready;
  logic [7:0] lanes_valid;
  logic [7:0] lanes_first;

  assign lanes_ready = {dut.u_lane7.sample_ready, dut.u_lane6.sample_ready, dut.u_lane5.sample_ready,
                        dut.u_lane4.sample_ready, dut.u_lane3.sample_ready, dut.u_lane2.sample_ready,
                        dut.u_lane1.sample_ready, dut.u_lane0.sample_ready};
  assign lanes_valid = {dut.u_lane7.lane_valid, dut.u_lane6.lane_valid, dut.u_lane5.lane_valid,
                        dut.u_lane4.lane_valid, dut.u_lane3.lane_valid, dut.u_lane2.lane_valid,
                        dut.u_lane1.lane_valid, dut.u_lane0.lane_valid};
  assign lanes_first = {dut.u_lane7.lane_first, dut.u_lane6.lane_first, dut.u_lane5.lane_first,
                        dut.u_lane4.lane_first, dut.u_lane3.lane_first, dut.u_lane2.lane_first,
                        dut.u_lane1.lane_first, dut.u_lane0.lane_first};

  // Every synchronized reset and each side of the two-clock buffers, by the
  // net names that the netlists keep
  localparam int RESET_NETS = 17;

  logic [RESET_NETS-1:0] reset_nets;

  assign reset_nets = {dut.core_rst, dut.cfg_rst, dut.core_rst_adc, dut.core_rst_rx, dut.core_rst_tx,
                       dut.adc_rst, dut.adc_rst_core, dut.rx_rst, dut.rx_rst_core, dut.tx_rst,
                       dut.tx_rst_core, dut.lane_core_rst, dut.lane_adc_rst, dut.rx_write_rst,
                       dut.rx_read_rst, dut.tx_write_rst, dut.tx_read_rst};

  function automatic string reset_net_name(int bit_index);
    case (bit_index)
      16:      return "core_rst";
      15:      return "cfg_rst";
      14:      return "core_rst_adc";
      13:      return "core_rst_rx";
      12:      return "core_rst_tx";
      11:      return "adc_rst";
      10:      return "adc_rst_core";
      9:       return "rx_rst";
      8:       return "rx_rst_core";
      7:       return "tx_rst";
      6:       return "tx_rst_core";
      5:       return "lane_core_rst";
      4:       return "lane_adc_rst";
      3:       return "rx_write_rst";
      2:       return "rx_read_rst";
      1:       return "tx_write_rst";
      default: return "tx_read_rst";
    endcase
  endfunction

  // Status that the adc and receive domains send to core_clk, and the
  // chain path and Gram engine busy flags that open their gates
  logic [3:0] domain_nets;

  assign domain_nets = {dut.writer_busy, dut.rx_not_empty, dut.chain_busy, dut.gram_busy};

  int lane_errors = 0;
  int reset_errors = 0;
  int domain_errors = 0;

  // The nets that the tested reset must assert, bit for bit as reset_nets.
  // A pulse that a synchronizer misses never shows on its net.
  logic [RESET_NETS-1:0] expected_nets;
  logic [RESET_NETS-1:0] seen_nets = '0;

  initial begin
    expected_nets = '1;
    case (alone)
      ADC_ALONE:  expected_nets = '0 | (1 << 11) | (1 << 10) | (1 << 5) | (1 << 4);
      RX_ALONE:   expected_nets = '0 | (1 << 9) | (1 << 8) | (1 << 3) | (1 << 2);
      TX_ALONE:   expected_nets = '0 | (1 << 7) | (1 << 6) | (1 << 1) | (1 << 0);
      CORE_ALONE: expected_nets = '1 & ~((1 << 11) | (1 << 10) | (1 << 9) | (1 << 8) | (1 << 7) | (1 << 6));
      default:    ;
    endcase
  end

  task automatic watch_nets();
    int start_ps;
    start_ps = (alone == TOGETHER || alone == CORE_ALONE) && !known_state ? 2 : pulse_ps;
    if (now_ps() >= start_ps && now_ps() < judge_ps) begin
      for (int net = 0; net < RESET_NETS; net++) begin
        if (reset_nets[net] === 1'b1) seen_nets[net] = 1'b1;
      end
    end
  endtask

  always @(negedge core_clk) watch_nets();
  always @(negedge adc_clk) watch_nets();
  always @(negedge chain_rx_clk) watch_nets();
  always @(negedge chain_tx_clk) watch_nets();

  // A known-state run judges the lanes and domain nets from the power-up
  // release on, and the reset nets everywhere outside the tested pulse
  function automatic bit inside_judged();
    if (known_state) return now_ps() >= POWER_JUDGE_PS;
    return now_ps() >= judge_ps;
  endfunction

  function automatic bit nets_judged();
    if (known_state) return (now_ps() >= POWER_JUDGE_PS && now_ps() < pulse_ps) || now_ps() >= judge_ps;
    return now_ps() >= judge_ps;
  endfunction

  always @(negedge core_clk) begin
    if (inside_judged()) begin
      if (^{lanes_ready, lanes_valid, lanes_first} === 1'bx) begin
        if (lane_errors == 0) begin
          $display("ERROR %0d ps: lane outputs unknown, sample_ready %b lane_valid %b lane_first %b",
                   now_ps(), lanes_ready, lanes_valid, lanes_first);
        end
        lane_errors++;
      end
      if (^domain_nets === 1'bx) begin
        if (domain_errors == 0) begin
          $display("ERROR %0d ps: writer_busy %b rx_not_empty %b chain_busy %b gram_busy %b", now_ps(),
                   domain_nets[3], domain_nets[2], domain_nets[1], domain_nets[0]);
        end
        domain_errors++;
      end
    end
    if (nets_judged()) begin
      if (reset_nets !== '0) begin
        if (reset_errors == 0) begin
          for (int net = 0; net < RESET_NETS; net++) begin
            if (reset_nets[net] !== 1'b0) begin
              $display("ERROR %0d ps: reset net %s is %b after the release", now_ps(), reset_net_name(net),
                       reset_nets[net]);
            end
          end
        end
        reset_errors++;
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
  // Known-state reset alone
  // ==========================================================================

  // Slot of 64 adc_clk cycles, window long enough for 32 samples after a
  // marker at timer 128, and lanes enabled on a chain head
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_SLOT_CYCLES   = 12'h00C;
  localparam logic [11:0] REG_UPLINK_CYCLES = 12'h010;
  localparam logic [11:0] REG_MARKER_OFFSET = 12'h014;
  localparam logic [11:0] REG_SLOT_SAMPLES  = 12'h018;

  localparam logic [31:0] SLOT_CYCLES   = 32'd521;
  localparam logic [31:0] UPLINK_CYCLES = 32'd440;
  localparam logic [31:0] MARKER_OFFSET = 32'd128;
  localparam logic [31:0] SLOT_SAMPLES  = 32'd32;
  localparam logic [31:0] CTRL_LANES    = 32'h0000FF02;
  localparam logic [31:0] UPLINK_ENABLE = 32'h00000001;

  // sample_valid is low for 24 adc_clk cycles of each 64, so the writer sees
  // the window open with valid low and takes a marker when valid rises
  localparam int SAMPLE_PERIOD = 64;
  localparam int SAMPLE_LOW    = 24;

  localparam int ESTIMATE_SET = 64;
  localparam int AXI_TICKS    = 64;

  // Traffic starts once the power-up resets are seen released, and the
  // tested pulse comes 100 ns into the writes of the second slot
  localparam int PULSE_SLOT     = 2;
  localparam int PULSE_DELAY_PS = 100000;
  localparam int ACTIVE_PS      = 200000;
  localparam int CLOSING_PS     = 200000;

  // Traffic sources, each with the time it was last seen busy
  localparam int SOURCES      = 5;
  localparam int SOURCE_CORE  = 0;
  localparam int SOURCE_AXI   = 1;
  localparam int SOURCE_ADC   = 2;
  localparam int SOURCE_RX    = 3;
  localparam int SOURCE_TX    = 4;

  int last_active [SOURCES];
  bit active_after [SOURCES];
  bit idle_in_pulse [SOURCES];
  bit pulse_started = 1'b0;
  bit registers_checked = 1'b0;

  int core_resets = 0;
  int core_edges_low = 0;
  int tx_edges_low = 0;
  bit tx_idle_due = 1'b0;
  int sample_cycle = -1;
  int valid_rises = 0;
  bit link_on = 1'b0;
  int link_words = 0;
  int set_beats = 0;
  int axi_reads = 0;
  int tx_record_words = 0;
  int tx_gram_words = 0;

  initial begin
    for (int source = 0; source < SOURCES; source++) begin
      last_active[source] = -1;
      active_after[source] = 1'b0;
      idle_in_pulse[source] = 1'b0;
    end
  end

  function automatic string source_name(int source);
    case (source)
      SOURCE_CORE: return "estimate beats and Gram frames";
      SOURCE_AXI:  return "AXI reads";
      SOURCE_ADC:  return "sample writes";
      SOURCE_RX:   return "received link words";
      default:     return "sent link words";
    endcase
  endfunction

  // Traffic that the tested reset must stop and that must resume after it
  function automatic int tested_source();
    case (alone)
      CORE_ALONE: return SOURCE_CORE;
      ADC_ALONE:  return SOURCE_ADC;
      RX_ALONE:   return SOURCE_RX;
      default:    return SOURCE_TX;
    endcase
  endfunction

  task automatic mark_source(int source, logic busy);
    if (busy === 1'b1) begin
      last_active[source] = now_ps();
      if (pulse_started && now_ps() >= judge_ps) active_after[source] = 1'b1;
    end else if (busy === 1'b0 && pulse_started && now_ps() < judge_ps) begin
      idle_in_pulse[source] = 1'b1;
    end
  endtask

  // The handshakes come from flops with a synchronous reset, so a port is
  // in reset from the first edge of its clock after the pin falls. The
  // transmit pipeline may still send three words, the rest of a record.
  function automatic logic port_in_reset_known(int port);
    case (port)
      0, 3, 4, 5, 6, 7: return rst_core_n === 1'b0 && core_edges_low >= 1;
      2:                return tx_idle_due;
      default:          return 1'b0;
    endcase
  endfunction

  always @(posedge core_clk) begin
    core_edges_low <= rst_core_n === 1'b0 ? core_edges_low + 1 : 0;
  end

  always @(posedge chain_tx_clk) begin
    tx_edges_low <= rst_chain_tx_n === 1'b0 || rst_core_n === 1'b0 ? tx_edges_low + 1 : 0;
  end

  // Judged half a cycle after the third edge, once link_tx_ctl has settled
  always @(negedge chain_tx_clk) begin
    tx_idle_due <= (rst_chain_tx_n === 1'b0 || rst_core_n === 1'b0) && tx_edges_low >= 3;
  end

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  task automatic pulse_known();
    int length;
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_chain_rx_n = 1'b0;
    rst_chain_tx_n = 1'b0;
    fork
      #(CORE_MINIMUM_PS * 1ps) rst_core_n = 1'b1;
      #(ADC_MINIMUM_PS * 1ps) rst_adc_n = 1'b1;
      #(LINK_MINIMUM_PS * 1ps) rst_chain_rx_n = 1'b1;
      #(LINK_MINIMUM_PS * 1ps) rst_chain_tx_n = 1'b1;
    join
    if (alone == TOGETHER) begin
      $display("ERROR +known_state without +alone");
      errors++;
      return;
    end

    wait (valid_rises >= PULSE_SLOT);
    #(PULSE_DELAY_PS * 1ps);
    check_traffic();
    pulse_ps = now_ps();
    case (alone)
      CORE_ALONE: begin
        length = core_ps;
        judge_ps = pulse_ps + core_ps + 3 * ADC_PERIOD_PS;
      end
      ADC_ALONE: begin
        length = adc_ps;
        judge_ps = pulse_ps + adc_ps + 3 * ADC_PERIOD_PS;
      end
      RX_ALONE: begin
        length = rx_ps;
        judge_ps = pulse_ps + rx_ps + 3 * LINK_PERIOD_PS;
      end
      default: begin
        length = tx_ps;
        judge_ps = pulse_ps + tx_ps + 3 * LINK_PERIOD_PS;
      end
    endcase
    pulse_started = 1'b1;
    $display("PULSE %0d ps for %0d ps, judged from %0d ps", pulse_ps, length, judge_ps);
    if (force_unknown) begin
      fork
        begin
          #((length / 2) * 1ps);
          inject_unknown();
        end
      join_none
    end

    // A length of 0 leaves the tested reset unasserted
    if (length > 0) begin
      drive_tested(1'b0);
      #(length * 1ps);
      drive_tested(1'b1);
    end
  endtask

  task automatic drive_tested(input logic level);
    case (alone)
      CORE_ALONE: rst_core_n = level;
      ADC_ALONE:  rst_adc_n = level;
      RX_ALONE:   rst_chain_rx_n = level;
      default:    rst_chain_tx_n = level;
    endcase
  endtask

  // Every domain must have been busy just before the pulse
  task automatic check_traffic();
    $display("TRAFFIC %0d ps: slots %0d, link_rx words %0d, link_tx record words %0d, Gram words %0d, beats %0d, AXI reads %0d",
             now_ps(), valid_rises, link_words, tx_record_words, tx_gram_words, beats, axi_reads);
    for (int source = 0; source < SOURCES; source++) begin
      if (last_active[source] < 0 || now_ps() - last_active[source] > ACTIVE_PS) begin
        $display("ERROR %0d ps: no %s in the %0d ps before the pulse", now_ps(), source_name(source), ACTIVE_PS);
        errors++;
      end
    end
  endtask

  // Icarus keeps a forced value in a variable after the release, until the
  // next assignment. The reset, not the traffic, must clear it.
`ifdef RESET_NETLIST
  task automatic inject_unknown();
    $display("ERROR +force_unknown needs the RTL");
    errors++;
  endtask
`else
  task automatic inject_unknown();
    case (alone)
      CORE_ALONE: begin
        force dut.u_schedule.slot_time = 'x;
        #1ps;
        release dut.u_schedule.slot_time;
      end
      ADC_ALONE: begin
        force dut.u_slot_writer.valid_in = 'x;
        force dut.u_slot_writer.sample_write = 'x;
        force dut.u_slot_writer.marker = 'x;
        #1ps;
        release dut.u_slot_writer.valid_in;
        release dut.u_slot_writer.sample_write;
        release dut.u_slot_writer.marker;
      end
      RX_ALONE: begin
        force dut.u_chain_path.u_link_rx.u_write_pointer.binary = 'x;
        force dut.u_chain_path.u_link_rx.u_write_pointer.gray = 'x;
        #1ps;
        release dut.u_chain_path.u_link_rx.u_write_pointer.binary;
        release dut.u_chain_path.u_link_rx.u_write_pointer.gray;
      end
      default: begin
        force dut.u_chain_path.u_link_tx.u_gram_read_pointer.binary = 'x;
        force dut.u_chain_path.u_link_tx.u_gram_read_pointer.gray = 'x;
        #1ps;
        release dut.u_chain_path.u_link_tx.u_gram_read_pointer.binary;
        release dut.u_chain_path.u_link_tx.u_gram_read_pointer.gray;
      end
    endcase
    $display("FORCE %0d ps: state of the tested domain set to X", now_ps());
  endtask
`endif

  // --------------------------------------------------------------------------
  // AXI master on cfg_clk
  // --------------------------------------------------------------------------

  // The master acts at the falling core_clk edge of a cycle with cfg_phase
  // high, half a core period ahead of the cfg_clk edge. A core reset drops
  // its valids at once and ends the transfer in progress.
  always @(negedge rst_core_n) begin
    if (known_state) begin
      core_resets++;
      set_beats = 0;
      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_arvalid = 1'b0;
    end
  end

  task automatic cfg_tick();
    do @(negedge core_clk); while (cfg_phase !== 1'b1);
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, output bit done);
    int resets;
    bit address_now;
    bit data_now;
    resets = core_resets;
    done = 1'b0;
    cfg_tick();
    if (core_resets != resets) return;
    axi_awaddr = address;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    for (int tick = 0; tick < AXI_TICKS && !done && core_resets == resets; tick++) begin
      address_now = axi_awvalid && axi_awready === 1'b1;
      data_now = axi_wvalid && axi_wready === 1'b1;
      if (!axi_awvalid && !axi_wvalid && axi_bvalid === 1'b1) begin
        if (axi_bresp !== 2'b00) begin
          $display("ERROR %0d ps: write response %b at %h", now_ps(), axi_bresp, address);
          errors++;
        end
        done = 1'b1;
      end
      cfg_tick();
      if (address_now) axi_awvalid = 1'b0;
      if (data_now) axi_wvalid = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    if (!done && core_resets == resets) begin
      $display("ERROR %0d ps: write of %h not answered", now_ps(), address);
      errors++;
    end
  endtask

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output bit done);
    int resets;
    bit address_now;
    resets = core_resets;
    data = 'x;
    done = 1'b0;
    cfg_tick();
    if (core_resets != resets) return;
    axi_araddr = address;
    axi_arvalid = 1'b1;
    for (int tick = 0; tick < AXI_TICKS && !done && core_resets == resets; tick++) begin
      address_now = axi_arvalid && axi_arready === 1'b1;
      if (!axi_arvalid && axi_rvalid === 1'b1) begin
        if (axi_rresp !== 2'b00) begin
          $display("ERROR %0d ps: read response %b at %h", now_ps(), axi_rresp, address);
          errors++;
        end
        data = axi_rdata;
        done = 1'b1;
        axi_reads++;
        mark_source(SOURCE_AXI, 1'b1);
      end
      cfg_tick();
      if (address_now) axi_arvalid = 1'b0;
    end
    axi_arvalid = 1'b0;
    if (!done && core_resets == resets) begin
      $display("ERROR %0d ps: read of %h not answered", now_ps(), address);
      errors++;
    end
  endtask

  task automatic configure(input logic [11:0] address, input logic [31:0] data);
    bit done;
    axi_write(address, data, done);
    if (!done) begin
      $display("ERROR %0d ps: write of %h to %h not done", now_ps(), data, address);
      errors++;
    end
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] value);
    logic [31:0] data;
    bit done;
    axi_read(address, data, done);
    if (!done || data !== value) begin
      $display("ERROR %0d ps: register %h reads %h, %h expected", now_ps(), address, data, value);
      errors++;
    end
  endtask

  // Slot timing first and UPLINK_EN last, once the lane enables apply.
  // The data stay fixed, because only the control state matters here and
  // toggling data would slow a netlist run several times.
  task automatic run_traffic();
    logic [31:0] data;
    bit done;
    int start_ps;
    #(POWER_JUDGE_PS * 1ps);
    sample_data = {8{24'h5A3C96}};
    link_rx_data = {2{32'h3C965A0F}};
    est_data = {4{24'h0F5A3C}};
    link_on = 1'b1;
    configure(REG_SLOT_CYCLES, SLOT_CYCLES);
    configure(REG_UPLINK_CYCLES, UPLINK_CYCLES);
    configure(REG_MARKER_OFFSET, MARKER_OFFSET);
    configure(REG_SLOT_SAMPLES, SLOT_SAMPLES);
    configure(REG_CTRL, CTRL_LANES);

    start_ps = now_ps();
    do begin
      axi_read(REG_STATUS, data, done);
      if (now_ps() - start_ps > 2000000) begin
        $display("ERROR %0d ps: lane enables %h never applied", now_ps(), data[15:8]);
        errors++;
        break;
      end
    end while (data[15:8] !== CTRL_LANES[15:8]);

    sample_cycle = 0;
    configure(REG_CTRL, CTRL_LANES | UPLINK_ENABLE);

    while (now_ps() < run_ps - CLOSING_PS) begin
      axi_read(REG_STATUS, data, done);
      if (!done) wait (rst_core_n === 1'b1);
    end

    // A core reset returns the registers to 0, the other resets keep them
    if (alone == CORE_ALONE) begin
      expect_register(REG_CTRL, 32'h0);
      expect_register(REG_SLOT_CYCLES, 32'h0);
    end else begin
      expect_register(REG_CTRL, CTRL_LANES | UPLINK_ENABLE);
      expect_register(REG_SLOT_CYCLES, SLOT_CYCLES);
    end
    registers_checked = 1'b1;
  endtask

  initial begin
    #1ps;
    if (known_state && alone != TOGETHER) run_traffic();
  end

  // --------------------------------------------------------------------------
  // Samples, link words and estimate sets
  // --------------------------------------------------------------------------

  always @(negedge adc_clk) begin
    if (known_state && sample_cycle >= 0) begin
      sample_valid = sample_cycle % SAMPLE_PERIOD >= SAMPLE_LOW ? 8'hFF : 8'h00;
      if (sample_cycle % SAMPLE_PERIOD == SAMPLE_LOW) valid_rises++;
      sample_cycle++;
    end
  end

  // Partial-sum records back to back, a start of frame every 32 records. A
  // head chip drops them after the receive buffer.
  always @(negedge chain_rx_clk) begin
    if (known_state && link_on) begin
      if (link_words % 2 == 0) link_rx_ctl = {1'b0, link_words % 64 == 0, 1'b1, 1'b0, 1'b1};
      else link_rx_ctl = 5'b00001;
      link_words++;
    end
  end

  // est_last closes a set every 64 beats, so the head forwards Gram frames
  always @(posedge core_clk) begin
    if (known_state && rst_core_n === 1'b1 && est_valid === 1'b1 && est_ready === 1'b1) begin
      set_beats = (set_beats + 1) % ESTIMATE_SET;
      mark_source(SOURCE_CORE, 1'b1);
    end
  end

  always @(negedge core_clk) begin
    if (known_state) est_last = set_beats == ESTIMATE_SET - 1;
  end

  // --------------------------------------------------------------------------
  // Traffic monitor
  // --------------------------------------------------------------------------

  always @(negedge core_clk) begin
    if (known_state && now_ps() >= POWER_JUDGE_PS) begin
      mark_source(SOURCE_CORE, dut.gram_busy);
      mark_source(SOURCE_ADC, dut.writer_busy);
      mark_source(SOURCE_RX, dut.rx_not_empty);
    end
  end

  always @(negedge chain_tx_clk) begin
    if (known_state && now_ps() >= POWER_JUDGE_PS) begin
      mark_source(SOURCE_TX, link_tx_ctl[0]);
      if (link_tx_ctl[0] === 1'b1 && link_tx_ctl[1] === 1'b0) tx_record_words++;
      if (link_tx_ctl[0] === 1'b1 && link_tx_ctl[1] === 1'b1) tx_gram_words++;
    end
  end

  // The tested reset must stop its traffic and the traffic must resume
  task automatic check_known_end();
    int source;
    source = tested_source();
    if (!pulse_started) begin
      $display("ERROR tested reset never pulsed, %0d slots", valid_rises);
      errors++;
      return;
    end
    if (!idle_in_pulse[source]) begin
      $display("ERROR %s never stopped during the pulse", source_name(source));
      errors++;
    end
    if (!active_after[source]) begin
      $display("ERROR no %s after %0d ps", source_name(source), judge_ps);
      errors++;
    end
    if (alone == CORE_ALONE && !active_after[SOURCE_AXI]) begin
      $display("ERROR no %s after %0d ps", source_name(SOURCE_AXI), judge_ps);
      errors++;
    end
    if (!registers_checked) begin
      $display("ERROR registers not read back before the end of the run");
      errors++;
    end
    $display("TRAFFIC end: slots %0d, link_rx words %0d, link_tx record words %0d, Gram words %0d, beats %0d, AXI reads %0d",
             valid_rises, link_words, tx_record_words, tx_gram_words, beats, axi_reads);
  endtask

  // ==========================================================================
  // End
  // ==========================================================================

  initial begin
    #(run_ps * 1ps);
    if (beats == 0) begin
      $display("ERROR est_ready never high with est_valid high after core reset");
      errors++;
    end
    if (judge_ps + 100000 > run_ps) begin
      $display("ERROR run of %0d ps ends before the outputs are judged from %0d ps", run_ps, judge_ps);
      errors++;
    end
    for (int net = 0; net < RESET_NETS; net++) begin
      if (expected_nets[net] && !seen_nets[net]) begin
        $display("ERROR reset net %s never asserted", reset_net_name(net));
        errors++;
      end
    end
    if (known_state) check_known_end();
    errors += lane_errors + reset_errors + domain_errors;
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
