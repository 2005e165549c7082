// ============================================================================
// ucn_tb.sv  Self-checking testbench of ucn_top
// ============================================================================

`timescale 1ns/1ps

module ucn_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         chain_rx_clk = 1'b0;
  logic         chain_tx_clk = 1'b0;
  logic         rst_core_n = 1'b0;
  logic         rst_adc_n = 1'b0;
  logic         rst_chain_rx_n = 1'b0;
  logic         rst_chain_tx_n = 1'b0;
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
  logic         axi_bready = 1'b0;
  logic [11:0]  axi_araddr = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [31:0]  axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;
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
  // Register map
  // ==========================================================================

  localparam logic [11:0] REG_ID            = 12'h000;
  localparam logic [11:0] REG_CTRL          = 12'h004;
  localparam logic [11:0] REG_STATUS        = 12'h008;
  localparam logic [11:0] REG_SLOT_CYCLES   = 12'h00C;
  localparam logic [11:0] REG_UPLINK_CYCLES = 12'h010;
  localparam logic [11:0] REG_MARKER_OFFSET = 12'h014;
  localparam logic [11:0] REG_SLOT_SAMPLES  = 12'h018;
  localparam logic [11:0] REG_TAP_ARM       = 12'h01C;
  localparam logic [11:0] REG_COUNTERS      = 12'h020;
  localparam logic [11:0] REG_TAP_STORE     = 12'h800;

  localparam logic [31:0] ID_VALUE  = 32'h55434E01;
  localparam logic [31:0] UNCHECKED = 32'hFFFFFFFF;
  localparam logic [31:0] NONZERO   = 32'hFFFFFFFE;

  localparam int COUNTERS   = 9;
  localparam int BINS       = 64;
  localparam int GRAM_FRAME = 512;

  // Slot flags
  localparam int SLOT_SKIP          = 1;
  localparam int SLOT_FAST_ADC      = 2;
  localparam int SLOT_UPSTREAM_ONLY = 4;
  localparam int SLOT_IDLE          = 8;

  // ==========================================================================
  // Run selection and case files
  // ==========================================================================

  string test_name = "workload";
  int    seed = 1;
  real   core_period = 1.000;
  real   adc_period = 8.138;
  real   link_period = 2.560;
  real   tx_period = 2.560;

  logic [31:0]  config_words [0:31];
  logic [23:0]  tap_words [0:2047];
  logic [199:0] sample_lines [0:1023];
  logic [63:0]  slot_words [0:63];
  logic [130:0] upstream_records [0:1023];
  logic [129:0] expect_records [0:1023];
  logic [96:0]  est_beats [0:4095];
  logic [68:0]  gram_up_words [0:8191];
  logic [68:0]  expect_gram_words [0:4095];
  logic [31:0]  counter_sets [0:63];

  int slot_cycles;
  int uplink_cycles;
  int marker_offset;
  int slot_samples;
  int slot_count;
  bit chain_head;
  int record_count;
  int gram_count;
  int tap_count;

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    config_words[0] = '0;
    $readmemh({folder, "config.hex"}, config_words);
    $readmemh({folder, "taps.hex"}, tap_words);
    $readmemh({folder, "samples.hex"}, sample_lines);
    $readmemh({folder, "slots.hex"}, slot_words);
    $readmemh({folder, "upstream.hex"}, upstream_records);
    $readmemh({folder, "expect_records.hex"}, expect_records);
    $readmemh({folder, "est.hex"}, est_beats);
    $readmemh({folder, "gram_up.hex"}, gram_up_words);
    $readmemh({folder, "expect_gram.hex"}, expect_gram_words);
    $readmemh({folder, "counters.hex"}, counter_sets);
    if (config_words[0] !== ID_VALUE || config_words[22] == 0) begin
      $display("ERROR: case files of %s not found", name);
      $display("BENCH FAIL");
      $finish;
    end
    slot_cycles   = int'(config_words[1]);
    uplink_cycles = int'(config_words[2]);
    marker_offset = int'(config_words[3]);
    slot_samples  = int'(config_words[4]);
    slot_count    = int'(config_words[5]);
    chain_head    = config_words[6][0];
    record_count  = int'(config_words[7]);
    gram_count    = int'(config_words[8]);
    tap_count     = int'(config_words[22]);
  endtask

  // ==========================================================================
  // Error reporting
  // ==========================================================================

  int errors = 0;

  task automatic fail(input string text);
    errors++;
    $display("ERROR at %0.1f ns: %s", $realtime, text);
    if (errors >= 20) begin
      $display("BENCH FAIL");
      $finish;
    end
  endtask

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real adc_half = 4.069;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($urandom(seed));

    // The lanes run sends on a transmit clock of the core period at a fixed
    // phase, so that every record takes the same time from its round start
    // to link_tx and the record spacing there is the round spacing.
    if (test_name == "lanes") tx_period = core_period;
  end

  initial begin
    #(0.11);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37 + 0.5 * real'(seed % 16));
    forever #(adc_half) adc_clk = ~adc_clk;
  end

  initial begin
    #(0.23 + 0.13 * real'(seed % 11));
    forever #(link_period / 2.0) chain_rx_clk = ~chain_rx_clk;
  end

  initial begin
    #(0.61 + 0.07 * real'(seed % 13));
    forever #(tx_period / 2.0) chain_tx_clk = ~chain_tx_clk;
  end

  longint core_cycles = 0;

  always @(posedge core_clk) begin
    core_cycles <= core_cycles + 1;
  end

  // ==========================================================================
  // Resets
  // ==========================================================================

  bit checks_on = 1'b0;

  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_adc_n = 1'b0;
    rst_chain_rx_n = 1'b0;
    rst_chain_tx_n = 1'b0;
    #(200.0 + real'($urandom_range(0, 20)));
    rst_adc_n = 1'b1;
    #(real'($urandom_range(1, 9)));
    rst_chain_tx_n = 1'b1;
    #(real'($urandom_range(1, 9)));
    rst_chain_rx_n = 1'b1;
    #(real'($urandom_range(1, 9)));
    rst_core_n = 1'b1;
    repeat (20) @(negedge core_clk);
    checks_on = 1'b1;
  endtask

  // ==========================================================================
  // AXI4-Lite master on cfg_clk
  // ==========================================================================

  // A cfg_clk rising edge is the core_clk edge that ends a cycle with
  // cfg_phase high. The master acts at the falling core_clk edge inside that
  // cycle, half a core period ahead of the cfg_clk edge.
  task automatic cfg_tick();
    do @(negedge core_clk); while (cfg_phase !== 1'b1);
  endtask

  bit  axi_busy = 1'b0;
  real axi_write_time = 0.0;

  task automatic axi_lock();
    while (axi_busy) cfg_tick();
    axi_busy = 1'b1;
  endtask

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data);
    bit aw_now;
    bit w_now;
    bit b_now;
    bit done;
    axi_lock();
    cfg_tick();
    axi_awaddr = addr;
    axi_awvalid = 1'b1;
    axi_wdata = data;
    axi_wstrb = 4'hF;
    axi_wvalid = 1'b1;
    axi_bready = 1'b1;
    done = 1'b0;
    while (!done) begin
      aw_now = axi_awvalid && axi_awready === 1'b1;
      w_now = axi_wvalid && axi_wready === 1'b1;
      b_now = !axi_awvalid && !axi_wvalid && axi_bvalid === 1'b1;
      if (b_now && axi_bresp !== 2'b00) fail($sformatf("write response %b at %h", axi_bresp, addr));
      if ((aw_now && !axi_wvalid) || (w_now && !axi_awvalid) || (aw_now && w_now)) begin
        axi_write_time = $realtime + core_period / 2.0;
      end
      done = b_now;
      cfg_tick();
      if (aw_now) axi_awvalid = 1'b0;
      if (w_now) axi_wvalid = 1'b0;
    end
    axi_bready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data);
    bit ar_now;
    bit r_now;
    bit done;
    axi_lock();
    cfg_tick();
    axi_araddr = addr;
    axi_arvalid = 1'b1;
    axi_rready = 1'b1;
    done = 1'b0;
    data = 'x;
    while (!done) begin
      ar_now = axi_arvalid && axi_arready === 1'b1;
      r_now = !axi_arvalid && axi_rvalid === 1'b1;
      if (r_now) begin
        data = axi_rdata;
        if (axi_rresp !== 2'b00) fail($sformatf("read response %b at %h", axi_rresp, addr));
      end
      done = r_now;
      cfg_tick();
      if (ar_now) axi_arvalid = 1'b0;
    end
    axi_rready = 1'b0;
    axi_busy = 1'b0;
  endtask

  task automatic axi_expect(input logic [11:0] addr, input logic [31:0] value, input logic [31:0] mask);
    logic [31:0] data;
    axi_read(addr, data);
    if ((data & mask) !== (value & mask)) begin
      fail($sformatf("register %h reads %h, expected %h under mask %h", addr, data, value, mask));
    end
  endtask

  task automatic wait_status(input logic [31:0] value, input logic [31:0] mask, input real limit_ns);
    logic [31:0] data;
    real start;
    start = $realtime;
    do begin
      axi_read(REG_STATUS, data);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS %h never reached %h under mask %h", data, value, mask));
        return;
      end
    end while ((data & mask) !== (value & mask));
  endtask

  // Counters are read once and then cleared by a write.
  task automatic check_counters(input logic [31:0] expected [0:COUNTERS-1]);
    logic [31:0] data;
    for (int k = 0; k < COUNTERS; k++) begin
      axi_read(REG_COUNTERS + 12'(4 * k), data);
      if (expected[k] == NONZERO) begin
        if (data == 0) fail($sformatf("counter %h is zero", REG_COUNTERS + 12'(4 * k)));
      end else if (expected[k] != UNCHECKED && data !== expected[k]) begin
        fail($sformatf("counter %h is %0d, expected %0d", REG_COUNTERS + 12'(4 * k), data, expected[k]));
      end
      axi_write(REG_COUNTERS + 12'(4 * k), 32'h0);
    end
  endtask

  task automatic check_case_counters();
    logic [31:0] expected [0:COUNTERS-1];
    for (int k = 0; k < COUNTERS; k++) expected[k] = config_words[13 + k];
    check_counters(expected);
  endtask

  task automatic check_point(input int index);
    logic [31:0] expected [0:COUNTERS-1];
    for (int k = 0; k < COUNTERS; k++) expected[k] = counter_sets[COUNTERS * index + k];
    check_counters(expected);
  endtask

  // ==========================================================================
  // Tap store
  // ==========================================================================

  task automatic write_taps(input int tap_set);
    for (int k = 0; k < tap_count; k++) begin
      axi_write(REG_TAP_STORE + 12'(4 * k), {8'h00, tap_words[tap_count * tap_set + k]});
    end
  endtask

  task automatic write_tap_changes(input int from_set, input int to_set, input int skip);
    for (int k = 0; k < tap_count; k++) begin
      if (k != skip && tap_words[tap_count * from_set + k] !== tap_words[tap_count * to_set + k]) begin
        axi_write(REG_TAP_STORE + 12'(4 * k), {8'h00, tap_words[tap_count * to_set + k]});
      end
    end
  endtask

  // ==========================================================================
  // Estimate stream
  // ==========================================================================

  longint beat_cycle [0:4095];
  int     beats_taken = 0;
  longint last_beat_cycle = -100;

  task automatic send_beats(input int first, input int count);
    int n;
    n = first;
    while (n < first + count) begin
      @(negedge core_clk);
      est_valid = 1'b1;
      est_data = est_beats[n][95:0];
      est_last = est_beats[n][96];
      if (est_ready === 1'b1) begin
        beat_cycle[n] = core_cycles;
        if (core_cycles - last_beat_cycle < 5) fail("estimate beats closer than 5 cycles");
        last_beat_cycle = core_cycles;
        beats_taken++;
        n++;
      end
    end
    @(negedge core_clk);
    est_valid = 1'b0;
    est_last = 1'b0;
    est_data = {3{$urandom()}};
  endtask

  // ==========================================================================
  // Upstream link driver
  // ==========================================================================

  logic [69:0] record_queue [$];
  logic [68:0] gram_queue [$];
  real         upstream_time [0:1023];
  int          upstream_sent = 0;
  bit          link_hold = 1'b0;

  always @(negedge chain_rx_clk) begin
    logic [69:0] word;
    if (!link_hold && record_queue.size() > 0) begin
      word = record_queue.pop_front();
      link_hold = word[69];
      if (word[66]) begin
        if (upstream_sent < 1024) upstream_time[upstream_sent] = $realtime + link_period / 2.0;
        upstream_sent++;
      end
      link_rx_ctl <= word[68:64];
      link_rx_data <= word[63:0];
    end else if (gram_queue.size() > 0) begin
      word = gram_queue.pop_front();
      link_rx_ctl <= word[68:64];
      link_rx_data <= word[63:0];
    end else begin
      link_rx_ctl <= 5'($urandom()) & 5'b11110;
      link_rx_data <= {$urandom(), $urandom()};
    end
  end

  // Flags: bit 129 cuts the record after its first word, bit 130 holds
  // the link after the first word until link_hold is cleared.
  task automatic push_record(input int index);
    logic [130:0] record;
    record = upstream_records[index];
    record_queue.push_back({record[130], 1'b0, record[128], 3'b101, record[63:0]});
    if (!record[129]) record_queue.push_back({6'b000001, record[127:64]});
  endtask

  task automatic push_frame(input int frame, input int first_word, input int count);
    for (int w = first_word; w < first_word + count; w++) begin
      gram_queue.push_back(gram_up_words[GRAM_FRAME * frame + w]);
    end
  endtask

  // The pin rises just before a receive clock edge, and the task returns
  // so that the next queued word is taken at the third edge after that.
  task automatic release_rx_reset();
    @(negedge chain_rx_clk);
    #(link_period / 2.0 - 0.3);
    rst_chain_rx_n = 1'b1;
    repeat (3) @(posedge chain_rx_clk);
  endtask

  task automatic wait_gram_queue_empty();
    while (gram_queue.size() > 0) @(negedge chain_rx_clk);
  endtask

  // ==========================================================================
  // Link transmit monitor
  // ==========================================================================

  int     record_pointer = 0;
  int     gram_pointer = 0;
  bit     have_word0 = 1'b0;
  logic [63:0] word0;
  bit     word0_frame;
  real    word0_time;
  real    record_time [0:1023];
  real    passthrough_max = 0.0;
  int     passthrough_records = 0;

  // The fault runs collect the records sent and judge them slot by slot
  bit           record_collect = 1'b0;
  logic [128:0] sent_records [$];
  int           records_judged = 0;

  function automatic bit loose_now();
    return record_pointer < record_count && expect_records[record_pointer][129];
  endfunction

  task automatic take_record(input logic [127:0] value, input bit frame_start);
    int found;
    if (record_collect) begin
      sent_records.push_back({frame_start, value});
      return;
    end
    if (record_pointer >= record_count) begin
      fail($sformatf("unexpected record %h", value));
      return;
    end
    found = -1;
    if (expect_records[record_pointer][127:0] === value && expect_records[record_pointer][128] == frame_start) begin
      found = record_pointer;
    end else if (expect_records[record_pointer][129]) begin
      for (int k = record_pointer; k < record_count; k++) begin
        if (expect_records[k][127:0] === value && expect_records[k][128] == frame_start) begin
          found = k;
          break;
        end
        if (!expect_records[k][129]) break;
      end
    end
    if (found < 0) begin
      fail($sformatf("record %0d is %h frame %0d, expected %h frame %0d", record_pointer, value, frame_start,
                     expect_records[record_pointer][127:0], expect_records[record_pointer][128]));
      record_pointer++;
      return;
    end
    record_time[found] = word0_time;
    if (found < passthrough_records && found < upstream_sent) begin
      if (word0_time - upstream_time[found] > passthrough_max) begin
        passthrough_max = word0_time - upstream_time[found];
      end
    end
    record_pointer = found + 1;
  endtask

  // A transmit reset loses the Gram words in flight. Inside an allowed gap
  // the monitor skips ahead to the word sent, once, and then checks the rest
  // of the frame word by word.
  bit gram_gap_allowed = 1'b0;
  int gram_gap_words = -1;

  task automatic skip_gram_gap(input logic [68:0] word);
    for (int k = gram_pointer + 1; k < gram_count && k < gram_pointer + GRAM_FRAME; k++) begin
      if (expect_gram_words[k] === word) begin
        gram_gap_words = k - gram_pointer;
        gram_pointer = k;
        gram_gap_allowed = 1'b0;
        return;
      end
    end
  endtask

  // A record in flight when the transmit reset asserts is completed, so
  // link_tx may carry three more words before it falls idle. After the pin
  // rises, the first word may leave in the first cycle after the release is
  // seen, three chain_tx_clk cycles later.
  int  tx_reset_cycles = 0;
  real tx_release_time = -1.0e9;

  always @(posedge rst_chain_tx_n) tx_release_time = $realtime;

  always @(negedge chain_tx_clk) begin
    real launch;
    launch = $realtime - tx_period / 2.0;
    tx_reset_cycles <= rst_chain_tx_n ? 0 : tx_reset_cycles + 1;
    if (checks_on && tx_reset_cycles >= 3 && link_tx_ctl !== 5'b0) fail($sformatf("link_tx ctl %b in transmit reset", link_tx_ctl));
    if (checks_on && launch > tx_release_time && launch < tx_release_time + 3.0 * tx_period - 0.01 &&
        link_tx_ctl !== 5'b0) begin
      fail($sformatf("link_tx ctl %b %0.2f ns after the transmit reset released", link_tx_ctl,
                     launch - tx_release_time));
    end
    if (checks_on) begin
      if (link_tx_ctl[0] !== 1'b1) begin
        if (link_tx_ctl[0] !== 1'b0 || link_tx_data !== 64'b0) begin
          fail($sformatf("idle link word ctl %b data %h", link_tx_ctl, link_tx_data));
        end
      end else if (link_tx_ctl[1] == 1'b0) begin
        if (link_tx_ctl[4]) fail("epoch bit on a partial-sum word");
        if (link_tx_ctl[2]) begin
          if (have_word0 && !loose_now()) fail("partial-sum record without its second word");
          have_word0 = 1'b1;
          word0 = link_tx_data;
          word0_frame = link_tx_ctl[3];
          word0_time = $realtime - tx_period / 2.0;
        end else if (!have_word0) begin
          if (!loose_now()) fail("partial-sum word without start of record");
        end else begin
          if (link_tx_ctl[3]) fail("start of frame on a second record word");
          have_word0 = 1'b0;
          take_record({link_tx_data, word0}, word0_frame);
        end
      end else begin
        if (gram_gap_allowed && gram_pointer < gram_count &&
            {link_tx_ctl, link_tx_data} !== expect_gram_words[gram_pointer]) begin
          skip_gram_gap({link_tx_ctl, link_tx_data});
        end
        if (gram_pointer >= gram_count) begin
          fail($sformatf("unexpected Gram word ctl %b data %h", link_tx_ctl, link_tx_data));
        end else if ({link_tx_ctl, link_tx_data} !== expect_gram_words[gram_pointer]) begin
          fail($sformatf("Gram word %0d is ctl %b data %h, expected ctl %b data %h", gram_pointer,
                         link_tx_ctl, link_tx_data, expect_gram_words[gram_pointer][68:64],
                         expect_gram_words[gram_pointer][63:0]));
        end
        gram_pointer++;
      end
    end
  end

  // ==========================================================================
  // Protocol checks
  // ==========================================================================

  // cfg_phase is judged from 40 core cycles after the core reset ends
  int   core_awake = 0;
  logic previous_phase;

  always @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      core_awake <= 0;
    end else if (core_awake < 40) begin
      core_awake <= core_awake + 1;
    end
  end

  always @(negedge core_clk) begin
    if (checks_on && rst_core_n && core_awake >= 40) begin
      if (cfg_phase === previous_phase) fail("cfg_phase does not alternate");
    end
    previous_phase <= cfg_phase;
  end

  // AXI outputs come from cfg_clk registers, so they may change only at a
  // cfg_clk edge. cfg_clk rises at the first core_clk edge after the core
  // reset release and at every second edge from there. cfg_phase is low
  // through the register unit's two cfg_clk cycles after the release and
  // marks every cfg_clk edge from the third on. Both are judged from the
  // first edge after each release, because the reset qualifier of the
  // handshake outputs moves only then.
  logic [40:0] axi_outputs;
  logic [40:0] axi_outputs_last;
  logic        phase_last;
  int          release_edges = 0;
  bit          cfg_edge = 1'b0;

  assign axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rresp,
                        axi_rdata};

  always @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      release_edges <= 0;
      cfg_edge <= 1'b0;
    end else begin
      if (release_edges < 5) release_edges <= release_edges + 1;
      cfg_edge <= !cfg_edge;
    end
  end

  always @(negedge core_clk) begin
    if (rst_core_n === 1'b1 && release_edges > 0) begin
      if (!cfg_edge && axi_outputs !== axi_outputs_last) begin
        fail($sformatf("AXI output changed at a core_clk edge that is not a cfg_clk edge (%h to %h)",
                       axi_outputs_last, axi_outputs));
      end
      if (release_edges < 5 && phase_last !== 1'b0) begin
        fail($sformatf("cfg_phase high before core_clk edge %0d after the core reset release", release_edges));
      end
      if (release_edges >= 5 && phase_last !== cfg_edge) begin
        fail($sformatf("cfg_phase %b before a core_clk edge %s a cfg_clk edge", phase_last,
                       cfg_edge ? "that is" : "that is not"));
      end
    end
    axi_outputs_last <= axi_outputs;
    phase_last <= cfg_phase;
  end

  // ==========================================================================
  // Radio: samples and upstream records of one slot
  // ==========================================================================

  bit  samples_busy = 1'b0;
  real sample_time [0:1023];
  real marker_at = 0.0;
  real marker_time = 0.0;
  int  upstream_delay = 150;

  always @(negedge adc_clk) begin
    if (!samples_busy) begin
      sample_valid <= 8'h00;
      sample_data <= {6{$urandom()}};
    end
  end

  task automatic drive_line(input int index);
    sample_valid = sample_lines[index][199:192];
    sample_data = sample_lines[index][191:0];
  endtask

  task automatic send_upstream(input int slot, input real start);
    int first;
    int count;
    first = int'(slot_words[slot][15:0]);
    count = int'(slot_words[slot][31:16]);
    if (start > $realtime) #(start - $realtime);
    for (int k = 0; k < count; k++) begin
      push_record(first + k);
      if (k % 2 == 1) #(2.0 * adc_period);
    end
  endtask

  // A slot whose window is already too near starts one slot period later
  task automatic align_marker();
    while (marker_at - real'(marker_offset) * core_period - 60.0 < $realtime) begin
      marker_at += real'(slot_cycles) * core_period;
    end
  endtask

  real adc_rise_time = 0.0;

  always @(posedge adc_clk) adc_rise_time = $realtime;

  // First adc_clk rising edge at or after the given time, while the sample
  // clock keeps its period
  function automatic real next_adc_rise(input real at);
    real edge_time;
    edge_time = adc_rise_time;
    while (edge_time < at - 0.001) edge_time += 2.0 * adc_half;
    return edge_time;
  endfunction

  // Reset pulse inside the next slot, counted from its marker
  int  slot_reset_kind = -1;
  real slot_reset_delay = 0.0;

  task automatic run_slot(input int slot);
    int flags;
    int burst;
    int first_line;
    int reset_kind;
    real reset_at;
    flags = int'(slot_words[slot][55:48]);
    burst = int'(slot_words[slot][63:56]);
    first_line = slot * slot_samples;
    align_marker();

    if ((flags & SLOT_IDLE) != 0) begin
      marker_at += real'(slot_cycles) * core_period;
      return;
    end

    if ((flags & SLOT_UPSTREAM_ONLY) != 0) begin
      marker_time = marker_at;
      fork
        send_upstream(slot, marker_time + real'(upstream_delay));
      join_none
      #(marker_time + real'(slot_samples) * adc_period - $realtime);
      marker_at += real'(slot_cycles) * core_period;
      return;
    end

    if ((flags & SLOT_SKIP) != 0) begin
      // Valid is already high when the window opens: the slot is skipped.
      while ($realtime < marker_at - real'(marker_offset) * core_period - 40.0) @(negedge adc_clk);
      samples_busy = 1'b1;
      for (int n = 0; $realtime < marker_at + 40.0; n++) begin
        drive_line(first_line + n % slot_samples);
        sample_valid = 8'hFF;
        @(negedge adc_clk);
      end
      samples_busy = 1'b0;
      marker_at += real'(slot_cycles) * core_period;
      return;
    end

    while ($realtime + adc_half < marker_at) @(negedge adc_clk);
    if ((flags & SLOT_FAST_ADC) != 0 || burst > 0) adc_half = 3.5;
    samples_busy = 1'b1;
    marker_time = $realtime + adc_half;
    fork
      send_upstream(slot, marker_time + real'(upstream_delay));
    join_none
    if (slot_reset_kind >= 0) begin
      reset_kind = slot_reset_kind;
      reset_at = marker_time + slot_reset_delay;
      fork
        begin
          #(reset_at - $realtime);
          pulse_resets(reset_kind);
        end
      join_none
      slot_reset_kind = -1;
    end
    for (int n = 0; n < slot_samples; n++) begin
      if (burst > 0 && n == burst) adc_half = adc_period / 2.0;
      drive_line(first_line + n);
      sample_time[first_line + n] = $realtime + adc_half;
      @(negedge adc_clk);
    end
    sample_valid = 8'h00;
    samples_busy = 1'b0;
    adc_half = adc_period / 2.0;
    marker_at = marker_time + real'(slot_cycles) * core_period;
  endtask

  // Waits until the window of the last slot has closed and its rounds ended.
  task automatic wait_downlink(input real extra);
    real target;
    target = marker_time + real'(uplink_cycles - marker_offset) * core_period + 60.0 + extra;
    if ($realtime < target) #(target - $realtime);
  endtask

  task automatic wait_records(input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (record_pointer < count) begin
      @(negedge chain_tx_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("only %0d of %0d records arrived", record_pointer, count));
        return;
      end
    end
  endtask

  task automatic wait_gram(input int count, input real limit_ns);
    real start;
    start = $realtime;
    while (gram_pointer < count) begin
      @(negedge chain_tx_clk);
      if ($realtime - start > limit_ns) begin
        fail($sformatf("only %0d of %0d Gram words arrived", gram_pointer, count));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Uplink start
  // ==========================================================================

  // Slot timing is written first and CTRL last. The first window after
  // UPLINK_EN is left without samples, so that the tap swap at its boundary
  // precedes the first slot.
  task automatic start_uplink(input int tap_set, input bit write_store, input logic [7:0] lanes);
    logic [31:0] ctrl;
    if (write_store) write_taps(tap_set);
    axi_write(REG_SLOT_CYCLES, slot_cycles);
    axi_write(REG_UPLINK_CYCLES, uplink_cycles);
    axi_write(REG_MARKER_OFFSET, marker_offset);
    axi_write(REG_SLOT_SAMPLES, slot_samples);
    ctrl = {16'h0, lanes, 6'h0, chain_head, 1'b0};
    axi_write(REG_CTRL, ctrl);
    axi_write(REG_TAP_ARM, 32'h1);
    wait_status({16'h0, lanes, 8'h10}, 32'h0000FF1F, 2000.0);
    axi_write(REG_CTRL, ctrl | 32'h1);
    marker_at = axi_write_time + real'(slot_cycles + 60) * core_period;
    marker_time = axi_write_time - real'(marker_offset) * core_period;
  endtask

  bit taps_written = 1'b0;

  // Arms a load and checks that it ends before the next slot boundary
  task automatic arm_taps();
    real boundary;
    boundary = marker_time + real'(slot_cycles - marker_offset) * core_period;
    axi_write(REG_TAP_ARM, 32'h1);
    wait_status(32'h10, 32'h10, 1000.0);
    if ($realtime > boundary - 10.0) fail("tap load ended after the slot boundary");
  endtask

  task automatic set_lanes(input logic [7:0] lanes);
    axi_write(REG_CTRL, {16'h0, lanes, 6'h0, chain_head, 1'b1});
    wait_status({16'h0, lanes, 8'h00}, 32'h0000FF00, 400.0);
  endtask

  // ==========================================================================
  // Closing
  // ==========================================================================

  task automatic finish_run(input real limit_ns);
    wait_records(record_count, limit_ns);
    while (record_pointer < record_count && expect_records[record_pointer][129]) record_pointer++;
    if (record_pointer != record_count) fail($sformatf("%0d of %0d records checked", record_pointer, record_count));
    wait_gram(gram_count, limit_ns);
    repeat (200) @(negedge core_clk);
    if (have_word0) fail("partial-sum record left without its second word");
    check_case_counters();
    if (errors == 0) begin
      $display("records %0d, Gram words %0d, beats %0d", record_pointer, gram_pointer, beats_taken);
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // ==========================================================================
  // Workload: sustained traffic and figures
  // ==========================================================================

  task automatic run_workload();
    real gram_mean;
    start_uplink(0, 1'b1, 8'hFF);
    taps_written = 1'b0;
    fork
      begin
        write_tap_changes(0, 1, -1);
        taps_written = 1'b1;
      end
    join_none

    // In slots 0 and 1 every upstream record finds its local record
    // waiting, so they give the pass-through time.
    passthrough_records = 2 * slot_samples;

    // Estimates and the upstream frame flow through all three slots
    align_marker();
    fork
      begin
        #(marker_at - $realtime);
        send_beats(0, 8 * BINS);
      end
      begin
        #(marker_at - $realtime + 200.0);
        push_frame(0, 0, GRAM_FRAME);
      end
    join_none
    run_slot(0);
    wait (taps_written);
    wait_downlink(0.0);
    arm_taps();
    run_slot(1);
    run_slot(2);
    wait_records(record_count, 4000.0);
    wait_gram(gram_count, 6000.0);
    gram_mean = real'(beat_cycle[8 * BINS - 1] - beat_cycle[0]) / real'(8 * BINS - 1);
    $display("FIGURE gram_cycles %0.2f", gram_mean);
    $display("FIGURE passthrough_ns %0.2f", passthrough_max);
    finish_run(2000.0);
  endtask

  // ==========================================================================
  // Chain: pairing, resync, receive reset, saturation
  // ==========================================================================

  task automatic run_chain();
    start_uplink(0, 1'b1, 8'hFF);
    for (int slot = 0; slot < 6; slot++) begin
      if (slot == 3) begin
        slot_reset_kind = 1;
        slot_reset_delay = 250.0;
      end
      run_slot(slot);
    end
    wait_downlink(200.0);
    check_point(0);

    // Local slot alone, upstream slot alone, cut upstream record
    for (int slot = 6; slot < 12; slot += 2) begin
      run_slot(slot);
      run_slot(slot + 1);
      wait_downlink(200.0);
      check_point(slot / 2 - 2);
    end

    // Transmit reset held through a slot of 48 upstream records, which the
    // receive buffer cannot hold while nothing leaves
    slot_reset_kind = 5;
    slot_reset_delay = 100.0;
    run_slot(12);
    run_slot(13);

    // Core reset while the link holds the second word of a record
    run_slot(14);
    wait (link_hold);
    repeat (4) @(negedge chain_rx_clk);
    rst_core_n = 1'b0;
    #(64.0);
    rst_core_n = 1'b1;
    repeat (8) @(negedge chain_rx_clk);
    link_hold = 1'b0;
    start_uplink(0, 1'b0, 8'hFF);
    run_slot(15);
    finish_run(3000.0);
  endtask

  // ==========================================================================
  // Lanes: enables, tap load to a disabled lane, head chip
  // ==========================================================================

  // Round starts are not visible at the ports. A head chip sends each local
  // record as it is formed, and with the transmit clock locked to core_clk
  // every record leaves link_tx a fixed time after its round starts, so the
  // spacing of records there is the spacing of round starts.
  //
  // A round that started as soon as its sample could be seen gives the
  // shortest time from sample edge to record. The FIFO crossing adds at most
  // one core cycle more, so a sample written at least that time plus one
  // cycle before the previous round is 8 cycles old was already waiting when
  // its round could start. Slot 3 sends a sample every 7 ns, so nearly every
  // round of that slot counts.
  task automatic measure_rounds();
    real latency;
    real ready_bound;
    real spacing;
    int  cycles;
    int  counted;
    int  longest;
    latency = 1.0e9;
    for (int n = 0; n < 3 * slot_samples; n++) begin
      if (n % slot_samples != 0 && record_time[n] - sample_time[n] < latency) begin
        latency = record_time[n] - sample_time[n];
      end
    end
    ready_bound = latency + core_period;
    counted = 0;
    longest = 0;
    for (int n = 1; n < 4 * slot_samples; n++) begin
      spacing = record_time[n] - record_time[n - 1];
      cycles = $rtoi(spacing / core_period + 0.5);
      if (n % slot_samples == 0) continue;
      if (spacing - real'(cycles) * core_period > 0.01 || real'(cycles) * core_period - spacing > 0.01) begin
        fail($sformatf("records %0d and %0d are %0.3f ns apart, not whole core cycles", n - 1, n, spacing));
      end
      if (sample_time[n] + ready_bound <= record_time[n - 1] + 8.0 * core_period) begin
        counted++;
        if (cycles > longest) longest = cycles;
      end
    end
    $display("rounds with the sample waiting: %0d, sample to record at least %0.3f ns", counted, latency);
    if (counted < slot_samples / 2) fail($sformatf("only %0d rounds found their sample waiting", counted));
    $display("FIGURE round_cycles %0d", longest);
  endtask

  task automatic run_lanes();
    logic [7:0] lanes [0:3];
    for (int slot = 0; slot < 4; slot++) lanes[slot] = slot_words[slot][47:40];
    start_uplink(0, 1'b1, lanes[0]);
    fork
      begin
        send_beats(0, 2 * BINS);
        send_beats(2 * BINS, 2 * BINS);
      end
    join_none
    taps_written = 1'b0;
    fork
      begin
        write_tap_changes(0, 1, -1);
        taps_written = 1'b1;
      end
    join_none
    run_slot(0);
    wait (taps_written);
    wait_downlink(0.0);
    set_lanes(lanes[1]);
    run_slot(1);
    wait_downlink(0.0);
    set_lanes(lanes[2]);
    arm_taps();
    run_slot(2);
    wait_downlink(0.0);
    set_lanes(lanes[3]);
    run_slot(3);
    wait_records(record_count, 2000.0);

    measure_rounds();
    finish_run(6000.0);
  endtask

  // ==========================================================================
  // Window: edge phases and the marker rule
  // ==========================================================================

  task automatic run_window();
    start_uplink(0, 1'b1, 8'hFF);
    for (int slot = 0; slot < slot_count; slot++) begin
      // SLOT_SAMPLES is taken when the window opens, so a new value written
      // between the window edge and the marker of the last slot leaves that
      // slot as it is.
      if (slot == slot_count - 1) begin
        align_marker();
        fork
          begin
            #(marker_at - 20.0 - $realtime);
            axi_write(REG_SLOT_SAMPLES, 2 * slot_samples);
          end
        join_none
      end
      run_slot(slot);
      // Moves the next window edge by 1 ns against the sample clock
      if (!slot_words[slot][48] && !slot_words[slot][51]) begin
        axi_write(REG_MARKER_OFFSET, marker_offset + slot % 9);
      end
    end
    finish_run(2000.0);
  endtask

  // ==========================================================================
  // Taps: loads and swaps
  // ==========================================================================

  task automatic run_taps();
    int          late_word;
    logic [31:0] data;
    start_uplink(0, 1'b1, 8'hFF);

    // Window and writer busy while the slot is written, both low after it
    fork
      begin
        wait (samples_busy);
        #(100.0);
        axi_expect(REG_STATUS, 32'h03, 32'h03);
      end
    join_none

    // Load armed while every lane is idle
    run_slot(0);
    write_tap_changes(0, 1, -1);
    wait_downlink(0.0);
    axi_expect(REG_STATUS, 32'h00, 32'h03);
    arm_taps();

    // Store write and read during a load wait for its end
    run_slot(1);
    write_tap_changes(1, 2, -1);
    late_word = 0;
    for (int k = 0; k < tap_count; k++) begin
      if (tap_words[2 * tap_count + k] !== tap_words[3 * tap_count + k]) late_word = k;
    end
    wait_downlink(0.0);
    axi_write(REG_TAP_ARM, 32'h1);
    axi_write(REG_TAP_STORE + 12'(4 * late_word), {8'h00, tap_words[3 * tap_count + late_word]});
    axi_read(REG_TAP_STORE + 12'(4 * late_word), data);
    if (data !== {8'h00, tap_words[3 * tap_count + late_word]}) fail("tap store read after a load");
    axi_read(REG_STATUS, data);
    if (data[4] !== 1'b1) fail("tap set not loaded after a store access waited");

    // Armed too late for the next boundary: that slot keeps its taps
    run_slot(2);
    write_tap_changes(2, 3, late_word);
    #(marker_time + real'(slot_cycles - marker_offset - 120) * core_period - $realtime);
    axi_write(REG_TAP_ARM, 32'h1);
    run_slot(3);
    run_slot(4);

    // Second arm during a load that runs past the boundary. The store
    // writes wait for the first load, and the second load takes them in
    // the next downlink.
    write_tap_changes(3, 4, -1);
    #(marker_time + real'(slot_cycles - marker_offset - 120) * core_period - $realtime);
    axi_write(REG_TAP_ARM, 32'h1);
    axi_write(REG_TAP_ARM, 32'h1);
    axi_expect(REG_STATUS, 32'h0C, 32'h0C);
    fork
      write_tap_changes(4, 5, -1);
    join_none
    run_slot(5);
    run_slot(6);
    finish_run(2000.0);
  endtask

  // ==========================================================================
  // Gram: epochs and discards
  // ==========================================================================

  task automatic run_gram();
    logic [31:0] expected [0:COUNTERS-1];
    logic [31:0] data;
    axi_write(REG_CTRL, 32'h0);

    // Upstream frame with est_valid low, outside any slot
    send_beats(0, BINS);
    push_frame(0, 0, GRAM_FRAME);
    wait_gram_queue_empty();
    #(200.0);
    send_beats(BINS, BINS);
    wait_gram(GRAM_FRAME, 4000.0);

    // Complete set left unsent, then a new set
    send_beats(2 * BINS, BINS);
    #(200.0);
    fork
      send_beats(3 * BINS, 2 * BINS);
      begin
        #(100.0);
        push_frame(1, 0, GRAM_FRAME);
      end
    join
    wait_gram(2 * GRAM_FRAME, 4000.0);

    // Second frame while one is held
    send_beats(5 * BINS, BINS);
    push_frame(2, 0, GRAM_FRAME);
    wait_gram_queue_empty();
    #(200.0);
    push_frame(3, 0, GRAM_FRAME);
    wait_gram_queue_empty();
    #(200.0);
    send_beats(6 * BINS, BINS);
    wait_gram(3 * GRAM_FRAME, 4000.0);
    check_point(0);

    // Core reset in mid-frame with a beat waiting for the first ready
    push_frame(4, 0, GRAM_FRAME);
    #(500.0);
    rst_core_n = 1'b0;
    repeat (2) @(negedge core_clk);
    fork
      send_beats(7 * BINS, 2 * BINS);
    join_none
    #(70.0);
    rst_core_n = 1'b1;
    wait_gram_queue_empty();
    #(200.0);
    push_frame(5, 0, GRAM_FRAME);
    wait_gram(4 * GRAM_FRAME, 6000.0);

    // Receive reset before any upstream word, then a frame in the first
    // cycle after the release
    send_beats(9 * BINS, BINS);
    rst_chain_rx_n = 1'b0;
    #(50.0);
    release_rx_reset();
    push_frame(6, 0, GRAM_FRAME);
    wait_gram_queue_empty();
    #(200.0);
    send_beats(10 * BINS, BINS);

    // Receive reset while the set is forwarded
    #(300.0);
    axi_expect(REG_STATUS, 32'h20, 32'h20);
    rst_chain_rx_n = 1'b0;
    #(50.0);
    release_rx_reset();
    wait_gram(5 * GRAM_FRAME, 4000.0);
    axi_expect(REG_STATUS, 32'hC0, 32'hE0);

    // Receive reset in mid-frame, then a frame before the next own beat
    send_beats(11 * BINS, BINS);
    push_frame(7, 0, GRAM_FRAME / 2);
    #(400.0);
    rst_chain_rx_n = 1'b0;
    gram_queue.delete();
    #(50.0);
    release_rx_reset();
    push_frame(8, 0, GRAM_FRAME);
    axi_expect(REG_STATUS, 32'h00, 32'h80);
    wait_gram_queue_empty();
    #(200.0);
    send_beats(12 * BINS, BINS);

    // Next set, transmit reset in mid-forward
    send_beats(13 * BINS, BINS);
    push_frame(9, 0, GRAM_FRAME);
    wait_gram_queue_empty();
    #(200.0);
    send_beats(14 * BINS, BINS);
    #(300.0);
    gram_gap_allowed = 1'b1;
    rst_chain_tx_n = 1'b0;
    #(50.0);
    rst_chain_tx_n = 1'b1;
    wait_gram(6 * GRAM_FRAME, 4000.0);
    if (gram_gap_words <= 0) fail("no Gram word lost at the transmit reset");
    check_point(1);

    // Head for one set, then an upstream frame during its forward
    axi_write(REG_CTRL, 32'h2);
    send_beats(15 * BINS, 2 * BINS);
    wait_gram(6 * GRAM_FRAME + 8, 2000.0);
    axi_write(REG_CTRL, 32'h0);
    axi_expect(REG_STATUS, 32'h20, 32'h20);
    push_frame(10, 0, GRAM_FRAME);
    wait_gram(7 * GRAM_FRAME, 4000.0);
    wait_gram_queue_empty();
    axi_read(REG_ID, data);
    if (data !== ID_VALUE) fail($sformatf("ID reads %h", data));
    finish_run(6000.0);
  endtask

  // ==========================================================================
  // Resets: each alone in mid-traffic
  // ==========================================================================

  // A write and a read offered together during core reset. Each must be
  // taken in the first cycle in which its ready shows, and both complete.
  task automatic first_accesses();
    bit aw_done;
    bit w_done;
    bit ar_done;
    bit b_done;
    bit r_done;
    axi_lock();
    cfg_tick();
    axi_awaddr = REG_SLOT_CYCLES;
    axi_wdata = 32'h0000_0ABC;
    axi_wstrb = 4'hF;
    axi_araddr = REG_ID;
    axi_awvalid = 1'b1;
    axi_wvalid = 1'b1;
    axi_arvalid = 1'b1;
    axi_bready = 1'b1;
    axi_rready = 1'b1;
    {aw_done, w_done, ar_done, b_done, r_done} = '0;
    while (!(b_done && r_done)) begin
      if (axi_bvalid === 1'b1 && aw_done && w_done) begin
        if (axi_bresp !== 2'b00) fail($sformatf("first write after core reset answers %b", axi_bresp));
        b_done = 1'b1;
      end
      if (axi_rvalid === 1'b1 && ar_done) begin
        if (axi_rdata !== ID_VALUE) fail($sformatf("first read after core reset gives %h", axi_rdata));
        r_done = 1'b1;
      end
      if (axi_awvalid && axi_awready === 1'b1) aw_done = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) w_done = 1'b1;
      if (axi_arvalid && axi_arready === 1'b1) ar_done = 1'b1;
      cfg_tick();
      if (aw_done) axi_awvalid = 1'b0;
      if (w_done) axi_wvalid = 1'b0;
      if (ar_done) axi_arvalid = 1'b0;
      if (b_done) axi_bready = 1'b0;
      if (r_done) axi_rready = 1'b0;
    end
    axi_busy = 1'b0;
  endtask

  task automatic run_resets();
    logic [31:0] data;
    real         adc_release;
    start_uplink(0, 1'b1, 8'hFF);

    // Slot 0 with Gram set 0
    fork
      send_beats(0, BINS);
      begin
        #(marker_at - $realtime + 300.0);
        push_frame(0, 0, GRAM_FRAME);
      end
    join_none
    run_slot(0);
    wait_records(slot_samples, 2000.0);

    // Sample reset with the lanes gated. The taps are kept, so the next
    // slot filters with the set loaded before the reset.
    wait_downlink(0.0);
    rst_adc_n = 1'b0;
    #(120.0);
    rst_adc_n = 1'b1;
    run_slot(1);

    // Transmit reset while the next upstream frame arrives
    wait_gram(GRAM_FRAME, 4000.0);
    send_beats(BINS, BINS / 2);
    push_frame(1, 0, GRAM_FRAME);
    wait_records(2 * slot_samples, 2000.0);
    #(200.0);
    rst_chain_tx_n = 1'b0;
    #(60.0);
    rst_chain_tx_n = 1'b1;
    send_beats(BINS + BINS / 2, BINS / 2);
    run_slot(2);
    wait_records(3 * slot_samples, 2000.0);
    wait_gram(2 * GRAM_FRAME, 4000.0);

    // Core reset with an estimate beat and AXI accesses waiting
    wait_downlink(0.0);
    rst_core_n = 1'b0;

    // Handshakes start two cycles into the reset, since a registered ready
    // may still show high at the first edge after the reset asserts.
    repeat (2) @(negedge core_clk);
    fork
      send_beats(2 * BINS, BINS);
      first_accesses();
    join_none
    #(80.0);
    rst_core_n = 1'b1;
    #(300.0);
    axi_expect(REG_SLOT_CYCLES, 32'h0000_0ABC, 32'hFFFFFFFF);
    push_frame(2, 0, GRAM_FRAME);
    start_uplink(0, 1'b0, 8'hFF);
    run_slot(3);
    wait_records(4 * slot_samples, 2000.0);
    wait_gram(3 * GRAM_FRAME, 6000.0);

    // Receive reset with the Gram engine idle, then a new set
    wait_downlink(0.0);
    rst_chain_rx_n = 1'b0;
    #(60.0);
    @(negedge chain_rx_clk);
    rst_chain_rx_n = 1'b1;
    send_beats(3 * BINS, BINS / 2);
    push_frame(3, 0, GRAM_FRAME);
    fork
      send_beats(3 * BINS + BINS / 2, BINS / 2);
    join_none

    // Sample reset of the minimum length with the lanes gated. The pin
    // rises 0.3 ns before an adc_clk edge, so the first cycle after the
    // release is seen is the cycle before the marker, inside the window and
    // with sample_valid low, and the marker rule takes the next sample.
    // The slot must be taken and counted (the slot writer's window_seen
    // keeps a window that opened during the reset as a rise).
    align_marker();
    adc_release = next_adc_rise(marker_at) - 4.0 * adc_period - 0.3;
    fork
      begin
        #(adc_release - 100.0 - $realtime);
        rst_adc_n = 1'b0;
        #(100.0);
        rst_adc_n = 1'b1;
      end
    join_none
    run_slot(4);
    if (marker_time - adc_release < 4.0 * adc_period + 0.29 || marker_time - adc_release > 4.0 * adc_period + 0.31) begin
      fail($sformatf("marker %0.2f ns after the sample reset released", marker_time - adc_release));
    end
    finish_run(6000.0);
  endtask

  // ==========================================================================
  // Minimum-length resets across a transfer
  // ==========================================================================

  // The upstream records of the slot keep coming through a core reset, and
  // the chip must drop what arrives after it.
  task automatic pulse_resets(input int kind);
    case (kind)
      0: begin
        rst_adc_n = 1'b0;
        #(100.0);
        rst_adc_n = 1'b1;
      end
      1: begin
        rst_chain_rx_n = 1'b0;
        #(50.0);
        rst_chain_rx_n = 1'b1;
      end
      2: begin
        rst_chain_tx_n = 1'b0;
        #(50.0);
        rst_chain_tx_n = 1'b1;
      end
      3: begin
        rst_core_n = 1'b0;
        #(64.0);
        rst_core_n = 1'b1;
      end
      4: begin
        rst_core_n = 1'b0;
        rst_adc_n = 1'b0;
        rst_chain_rx_n = 1'b0;
        rst_chain_tx_n = 1'b0;
        #(50.0);
        rst_chain_rx_n = 1'b1;
        rst_chain_tx_n = 1'b1;
        #(14.0);
        rst_core_n = 1'b1;
        #(36.0);
        rst_adc_n = 1'b1;
      end
      default: begin
        rst_chain_tx_n = 1'b0;
        #(600.0);
        rst_chain_tx_n = 1'b1;
      end
    endcase
  endtask

  task automatic run_reset_min();
    int  offset;
    real start;
    start_uplink(0, 1'b1, 8'hFF);

    // Pass 1 resets after the first upstream record of the slot, pass 2
    // between the first local and the first upstream record, pass 3 just
    // after the marker. Every pass runs the case's ten slots.
    for (int pass = 1; pass <= 3; pass++) begin
      offset = $urandom_range(0, 7);
      case (pass)
        1:       start = 31.0 * adc_period;
        2:       start = 12.0 * adc_period;
        default: start = 3.0 * adc_period;
      endcase

      for (int step = 0; step < 5; step++) begin
        // The reset starts a number of core cycles after a sample write, so
        // the passes step it through the sample FIFO's crossing.
        slot_reset_kind = step;
        slot_reset_delay = start + real'((offset + step) % 8) * core_period;
        run_slot(2 * step);
        #(600.0);
        if (step >= 3) start_uplink(0, 1'b0, 8'hFF);
        run_slot(2 * step + 1);
        wait_records(2 * step * slot_samples + 2 * slot_samples, 3000.0);
      end
      if (pass < 3) begin
        if (record_pointer != record_count) fail($sformatf("%0d of %0d records checked", record_pointer, record_count));
        record_pointer = 0;
      end
    end
    finish_run(3000.0);
  endtask

  // ==========================================================================
  // Sample FIFO: one lane alone, burst to seven entries
  // ==========================================================================

  // With lane 0 alone, its own FIFO starts every round, and slot 0 ends with
  // the write pointer at 4 modulo 8, so a read side that counts too many
  // entries pops past the last sample. The burst of slot 1 runs the sample
  // clock at 7 ns until the write side of each FIFO counts seven entries in
  // flight, one short of full, and then at the nominal period. No sample may
  // be lost or repeated.
  task automatic run_fifo();
    start_uplink(0, 1'b1, slot_words[0][47:40]);
    run_slot(0);
    wait_downlink(0.0);
    set_lanes(slot_words[1][47:40]);
    run_slot(1);
    finish_run(2000.0);
  endtask

  // ==========================================================================
  // Fault runs: stimulus and reference records
  // ==========================================================================

  // The resync and slot_length runs drive the sample lines and tap set 0 of
  // the taps case and form their expected records by the filter and
  // lane-sum arithmetic of the interface specification. The first line of
  // every slot is driven valid on every lane, so that it is the marker.
  // Every second pass through the case's lines is driven inverted, so that
  // a slot longer than the case repeats no record.
  int line_total = 1;

  function automatic logic [199:0] line_at(input int first_line, input int n);
    logic [199:0] line;
    line = sample_lines[(first_line + n) % line_total];
    if ((first_line + n) / line_total % 2 == 1) line[191:0] = ~line[191:0];
    if (n == 0) line[199:192] = 8'hFF;
    return line;
  endfunction

  function automatic int clamp16(input longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic logic [127:0] model_record(input int first_line, input int n);
    logic [127:0] record;
    int           taps;
    taps = tap_count / 32;
    record = '0;
    for (int layer = 0; layer < 4; layer++) begin
      int sum_i;
      int sum_q;
      sum_i = 0;
      sum_q = 0;
      for (int lane = 0; lane < 8; lane++) begin
        longint acc_re;
        longint acc_im;
        acc_re = 0;
        acc_im = 0;
        for (int t = 0; t < taps && t <= n; t++) begin
          logic [199:0] line;
          logic [23:0]  tap;
          longint       x_i;
          longint       x_q;
          longint       h_i;
          longint       h_q;
          line = line_at(first_line, n - t);
          tap = tap_words[(lane * 4 + layer) * taps + t];
          if (line[192 + lane]) begin
            x_i = longint'($signed(line[24 * lane + 12 +: 12]));
            x_q = longint'($signed(line[24 * lane +: 12]));
            h_i = longint'($signed(tap[23:12]));
            h_q = longint'($signed(tap[11:0]));
            acc_re += h_i * x_i - h_q * x_q;
            acc_im += h_i * x_q + h_q * x_i;
          end
        end
        sum_i += clamp16((acc_re + 1024) >>> 11);
        sum_q += clamp16((acc_im + 1024) >>> 11);
      end
      record[32 * layer + 16 +: 16] = 16'(clamp16(longint'(sum_i)));
      record[32 * layer +: 16] = 16'(clamp16(longint'(sum_q)));
    end
    return record;
  endfunction

  function automatic logic [127:0] add_records(input logic [127:0] local_value, input logic [127:0] upstream_value);
    logic [127:0] sum;
    for (int k = 0; k < 8; k++) begin
      sum[16 * k +: 16] = 16'(clamp16(longint'($signed(local_value[16 * k +: 16])) +
                                      longint'($signed(upstream_value[16 * k +: 16]))));
    end
    return sum;
  endfunction

  // The bench's own arithmetic must give the records of the case's first slot
  task automatic check_model();
    line_total = int'(config_words[5]) * int'(config_words[4]);
    for (int n = 0; n < int'(config_words[4]); n++) begin
      if (model_record(0, n) !== expect_records[n][127:0]) begin
        fail($sformatf("reference record %0d is %h, the taps case has %h", n, model_record(0, n),
                       expect_records[n][127:0]));
        return;
      end
    end
  endtask

  // ==========================================================================
  // Fault runs: named slots of records
  // ==========================================================================

  logic [127:0] local_values [0:4095];
  logic [127:0] upstream_values [0:4095];
  int           local_used = 0;
  int           upstream_used = 0;
  string        slot_names [$];
  bit           slot_upstream [$];
  int           slot_first [$];
  int           slot_size [$];

  task automatic forget_slots();
    slot_names.delete();
    slot_upstream.delete();
    slot_first.delete();
    slot_size.delete();
    local_used = 0;
    upstream_used = 0;
  endtask

  function automatic int new_local_slot(input string name, input int first_line, input int count);
    int first;
    first = local_used;
    for (int n = 0; n < count; n++) local_values[first + n] = model_record(first_line, n);
    local_used += count;
    slot_names.push_back(name);
    slot_upstream.push_back(1'b0);
    slot_first.push_back(first);
    slot_size.push_back(count);
    return first;
  endfunction

  function automatic logic [15:0] random_field();
    return 16'($urandom_range(0, 32000)) - 16'd16000;
  endfunction

  function automatic int new_upstream_slot(input string name, input int count);
    int first;
    first = upstream_used;
    for (int n = 0; n < count; n++) begin
      for (int k = 0; k < 8; k++) upstream_values[first + n][16 * k +: 16] = random_field();
    end
    upstream_used += count;
    slot_names.push_back(name);
    slot_upstream.push_back(1'b1);
    slot_first.push_back(first);
    slot_size.push_back(count);
    return first;
  endfunction

  // Name of entry index of the local or upstream values, as slot[n]
  function automatic string entry_name(input bit upstream, input int index);
    for (int s = 0; s < slot_names.size(); s++) begin
      if (slot_upstream[s] == upstream && index >= slot_first[s] && index < slot_first[s] + slot_size[s]) begin
        return $sformatf("%s[%0d]", slot_names[s], index - slot_first[s]);
      end
    end
    return "?";
  endfunction

  // Upstream entry of the same slot and sample as local entry index, or -1
  function automatic int partner(input int index);
    for (int s = 0; s < slot_names.size(); s++) begin
      if (!slot_upstream[s] && index >= slot_first[s] && index < slot_first[s] + slot_size[s]) begin
        for (int u = 0; u < slot_names.size(); u++) begin
          if (slot_upstream[u] && slot_names[u] == slot_names[s] && index - slot_first[s] < slot_size[u]) begin
            return slot_first[u] + index - slot_first[s];
          end
        end
      end
    end
    return -1;
  endfunction

  // Finds the local and upstream entries whose sum is the value (-1 where
  // none), preferring a pair of one sample
  task automatic find_pair(input logic [127:0] value, input bit head, output int local_index,
                           output int upstream_index);
    local_index = -1;
    upstream_index = -1;
    for (int l = 0; l < local_used; l++) begin
      if (head) begin
        if (local_values[l] === value) begin
          local_index = l;
          return;
        end
        continue;
      end
      for (int u = 0; u < upstream_used; u++) begin
        if (add_records(local_values[l], upstream_values[u]) === value) begin
          if (local_index < 0 || entry_name(1'b0, l) == entry_name(1'b1, u)) begin
            local_index = l;
            upstream_index = u;
          end
          if (entry_name(1'b0, l) == entry_name(1'b1, u)) return;
        end
      end
    end
  endtask

  function automatic string record_text(input logic [128:0] record, input int local_index,
                                        input int upstream_index, input bit head);
    string text;
    if (local_index < 0) text = $sformatf("value %h", record[127:0]);
    else if (head) text = $sformatf("local %s", entry_name(1'b0, local_index));
    else text = $sformatf("local %s + upstream %s", entry_name(1'b0, local_index), entry_name(1'b1, upstream_index));
    if (record[128]) text = {text, " with start of frame"};
    return text;
  endfunction

  // Compares the records sent since the last check with count records
  // formed from local_first and upstream_first (head: local alone), record 0
  // with start of frame, and reports the first difference in one line.
  task automatic check_sent(input string label, input int local_first, input int upstream_first, input int count);
    logic [128:0] expected;
    bit           head;
    int           wrong;
    int           local_index;
    int           upstream_index;
    string        frames;
    head = upstream_first < 0;
    wrong = -1;
    frames = "";
    for (int n = 0; n < sent_records.size(); n++) begin
      if (sent_records[n][128]) frames = {frames, $sformatf(" %0d", n)};
    end
    for (int n = 0; n < sent_records.size() || n < count; n++) begin
      if (n >= sent_records.size() || n >= count) begin
        wrong = n;
        break;
      end
      expected[128] = n == 0;
      expected[127:0] = head ? local_values[local_first + n] :
                               add_records(local_values[local_first + n], upstream_values[upstream_first + n]);
      if (sent_records[n] !== expected) begin
        wrong = n;
        break;
      end
    end
    if (wrong >= 0) begin
      string seen;
      string wanted;
      seen = "nothing";
      wanted = "nothing";
      if (wrong < sent_records.size()) begin
        find_pair(sent_records[wrong][127:0], head, local_index, upstream_index);
        seen = record_text(sent_records[wrong], local_index, upstream_index, head);
      end
      if (wrong < count) begin
        wanted = head ? $sformatf("local %s", entry_name(1'b0, local_first + wrong)) :
                        $sformatf("local %s + upstream %s", entry_name(1'b0, local_first + wrong),
                                  entry_name(1'b1, upstream_first + wrong));
        if (wrong == 0) wanted = {wanted, " with start of frame"};
      end
      fail($sformatf("%s: %0d records sent, expected %0d, start of frame on records%s; record %0d is %s, expected %s",
                     label, sent_records.size(), count, frames == "" ? " none" : frames, wrong, seen, wanted));

      // First record sent that is not the sum of one sample's local and
      // upstream records
      for (int n = 0; n < sent_records.size(); n++) begin
        bit paired;
        paired = 1'b0;
        for (int l = 0; l < local_used && !paired; l++) begin
          if (head) paired = local_values[l] === sent_records[n][127:0];
          else if (partner(l) >= 0) paired = add_records(local_values[l], upstream_values[partner(l)]) === sent_records[n][127:0];
        end
        if (!paired) begin
          if (n != wrong) begin
            find_pair(sent_records[n][127:0], head, local_index, upstream_index);
            fail($sformatf("%s: record %0d sent is %s", label, n,
                           record_text(sent_records[n], local_index, upstream_index, head)));
          end
          break;
        end
      end
    end
    records_judged += sent_records.size();
    sent_records.delete();
  endtask

  // Reads and clears every counter
  task automatic read_counters(output int values [0:COUNTERS-1]);
    logic [31:0] data;
    for (int k = 0; k < COUNTERS; k++) begin
      axi_read(REG_COUNTERS + 12'(4 * k), data);
      values[k] = int'(data);
      axi_write(REG_COUNTERS + 12'(4 * k), 32'h0);
    end
  endtask

  // Counter order: FRAME_ERRORS, MARKER_ERRORS, RX_DROPS, LOCAL_DROPS,
  // UPSTREAM_DROPS, GRAM_DROPS, GRAM_DISCARDS, RECORDS_SENT, FRAMES_SENT
  task automatic expect_counters(input string label, input int expected [0:COUNTERS-1]);
    string names [0:COUNTERS-1] = '{"FRAME_ERRORS", "MARKER_ERRORS", "RX_DROPS", "LOCAL_DROPS", "UPSTREAM_DROPS",
                                    "GRAM_DROPS", "GRAM_DISCARDS", "RECORDS_SENT", "FRAMES_SENT"};
    int    values [0:COUNTERS-1];
    string text;
    read_counters(values);
    text = "";
    for (int k = 0; k < COUNTERS; k++) begin
      if (expected[k] >= 0 && values[k] != expected[k]) begin
        text = {text, $sformatf(" %s %0d (expected %0d)", names[k], values[k], expected[k])};
      end
    end
    if (text != "") fail($sformatf("%s: counters%s", label, text));
  endtask

  // ==========================================================================
  // Fault runs: slot driver
  // ==========================================================================

  task automatic send_records(input int first, input int count, input real start);
    if (start > $realtime) #(start - $realtime);
    for (int k = 0; k < count; k++) begin
      record_queue.push_back({2'b00, k == 0, 3'b101, upstream_values[first + k][63:0]});
      record_queue.push_back({6'b000001, upstream_values[first + k][127:64]});
      if (k % 2 == 1) #(2.0 * adc_period);
    end
  endtask

  // One slot from the next marker: every lane valid for lead_ns ahead of it,
  // then count lines from first_line with the first forced lines valid on
  // every lane, and up_count upstream records from up_delay after it. The
  // pulse of slot_reset_kind, if set, starts slot_reset_delay after it.
  task automatic drive_slot(input int first_line, input int count, input int forced, input real lead_ns,
                            input int up_first, input int up_count, input real up_delay);
    int  reset_kind;
    real reset_at;
    samples_busy = 1'b1;
    align_marker();
    while ($realtime + adc_half < marker_at) begin
      sample_valid = $realtime + adc_half >= marker_at - lead_ns ? 8'hFF : 8'h00;
      sample_data = {6{$urandom()}};
      @(negedge adc_clk);
    end
    marker_time = $realtime + adc_half;
    if (up_count > 0) begin
      fork
        send_records(up_first, up_count, marker_time + up_delay);
      join_none
    end
    if (slot_reset_kind >= 0) begin
      reset_kind = slot_reset_kind;
      reset_at = marker_time + slot_reset_delay;
      fork
        begin
          #(reset_at - $realtime);
          pulse_resets(reset_kind);
        end
      join_none
      slot_reset_kind = -1;
    end
    for (int n = 0; n < count; n++) begin
      logic [199:0] line;
      line = line_at(first_line, n);
      sample_valid = n < forced ? 8'hFF : line[199:192];
      sample_data = line[191:0];
      @(negedge adc_clk);
    end
    sample_valid = 8'h00;
    samples_busy = 1'b0;
    marker_at = marker_time + real'(slot_cycles) * core_period;
  endtask

  task automatic end_run();
    repeat (200) @(negedge core_clk);
    if (have_word0) fail("partial-sum record left without its second word");
    if (sent_records.size() > 0) fail($sformatf("%0d records sent after the last check", sent_records.size()));
    $display("records judged %0d", records_judged);
    $display("BENCH %s", errors == 0 ? "PASS" : "FAIL");
    $finish;
  endtask

  // ==========================================================================
  // Resync: what a resynchronization flushes and counts
  // ==========================================================================

  // Slot A leaves its local records waiting without upstream partners. This
  // chip then loses slot B, whose upstream records arrive whole, in one of
  // three ways: a sample reset inside the window before the marker, a
  // sample reset across the marker with every lane valid, or the marker
  // rule. No record may combine A with B, and slot C must pair.
  task automatic resync_lost_slot(input int way);
    string label;
    int    a_local;
    int    b_upstream;
    int    c_local;
    int    c_upstream;
    int    counts [0:COUNTERS-1];
    case (way)
      0:       label = "sample reset inside the window before the marker";
      1:       label = "sample reset across the marker with every lane valid";
      default: label = "slot skipped by the marker rule";
    endcase
    forget_slots();
    a_local = new_local_slot("A", 64 * way, slot_samples);
    b_upstream = new_upstream_slot("B", slot_samples);
    c_local = new_local_slot("C", 64 * way + slot_samples, slot_samples);
    c_upstream = new_upstream_slot("C", slot_samples);

    drive_slot(64 * way, slot_samples, 0, 0.0, 0, 0, 0.0);

    align_marker();
    case (way)
      0: begin
        fork
          begin
            #(marker_at - real'(marker_offset) * core_period + 40.0 - $realtime);
            rst_adc_n = 1'b0;
            #(100.0);
            rst_adc_n = 1'b1;
          end
        join_none
        drive_slot(200, slot_samples, 0, 0.0, b_upstream, slot_samples, 300.0);
      end
      1: begin
        fork
          begin
            #(marker_at - 50.0 - $realtime);
            rst_adc_n = 1'b0;
            #(200.0);
            rst_adc_n = 1'b1;
          end
        join_none
        drive_slot(200, slot_samples, 20, 60.0, b_upstream, slot_samples, 300.0);
      end
      default: begin
        drive_slot(200, slot_samples, 0, real'(marker_offset) * core_period + 40.0, b_upstream, slot_samples, 300.0);
      end
    endcase

    drive_slot(64 * way + slot_samples, slot_samples, 0, 0.0, c_upstream, slot_samples, 300.0);
    #(marker_time + 1000.0 - $realtime);
    check_sent(label, c_local, c_upstream, slot_samples);
    counts = '{0, way == 2 ? 1 : 0, 0, slot_samples, slot_samples, -1, -1, slot_samples, -1};
    expect_counters(label, counts);
  endtask

  // Slot B is skipped by the marker rule as in way 2, but its burst starts
  // lead ns before the window opens and each upstream record follows its
  // sample by lag ns. B's first upstream records can then arrive before the
  // skip is seen, while A's local records still wait. About 2 us pass from
  // A's last sample to B's burst.
  task automatic resync_skipped_burst();
    int    leads [0:3] = '{183, 311, 150, 330};
    int    lags [0:3] = '{191, 127, 200, 120};
    string label;
    int    line;
    int    a_local;
    int    b_upstream;
    int    c_local;
    int    c_upstream;
    int    counts [0:COUNTERS-1];
    real   burst_at;
    real   first_sample;
    slot_samples = 55;
    axi_write(REG_SLOT_SAMPLES, slot_samples);
    for (int r = 0; r < 4; r++) begin
      label = $sformatf("slot skipped with its burst %0d ns before the window, upstream %0d ns behind", leads[r],
                        lags[r]);
      line = 2 * slot_samples * r;
      forget_slots();
      a_local = new_local_slot("A", line, slot_samples);
      b_upstream = new_upstream_slot("B", slot_samples);
      c_local = new_local_slot("C", line + slot_samples, slot_samples);
      c_upstream = new_upstream_slot("C", slot_samples);

      drive_slot(line, slot_samples, 0, 0.0, 0, 0, 0.0);

      // Burst of slot B
      samples_busy = 1'b1;
      align_marker();
      burst_at = marker_at - real'(marker_offset) * core_period - real'(leads[r]);
      while ($realtime + adc_half < burst_at) begin
        sample_valid = 8'h00;
        sample_data = {6{$urandom()}};
        @(negedge adc_clk);
      end
      first_sample = $realtime + adc_half;
      fork
        send_records(b_upstream, slot_samples, first_sample + real'(lags[r]));
      join_none
      for (int n = 0; n < slot_samples; n++) begin
        logic [199:0] burst_line;
        burst_line = line_at(200, n);
        sample_valid = 8'hFF;
        sample_data = burst_line[191:0];
        @(negedge adc_clk);
      end
      sample_valid = 8'h00;
      samples_busy = 1'b0;
      marker_at += real'(slot_cycles) * core_period;
      #(first_sample + real'(lags[r]) + 600.0 - $realtime);
      check_sent(label, a_local, b_upstream, 0);

      drive_slot(line + slot_samples, slot_samples, 0, 0.0, c_upstream, slot_samples, 300.0);
      #(marker_time + 1000.0 - $realtime);
      check_sent(label, c_local, c_upstream, slot_samples);
      counts = '{0, 1, 0, slot_samples, slot_samples, -1, -1, slot_samples, -1};
      expect_counters(label, counts);
    end
    slot_samples = 32;
    axi_write(REG_SLOT_SAMPLES, slot_samples);
  endtask

  // Slot P has its upstream records just inside the 1 us bound and must
  // pair whole, alone and then followed by a burst that the marker rule
  // skips. Slot Q has them 1.6 us behind, after the partner timeout, so
  // every record of Q is dropped on both sides. Slot R must pair again.
  task automatic resync_late_upstream();
    string label;
    int    line;
    int    p_local;
    int    p_upstream;
    int    b_upstream;
    int    q_local;
    int    q_upstream;
    int    r_local;
    int    r_upstream;
    int    counts [0:COUNTERS-1];
    real   first_sample;
    slot_samples = 55;
    axi_write(REG_SLOT_SAMPLES, slot_samples);

    // Partners inside the bound
    // Records leave in pairs every two sample periods, so with the first
    // pushed 945 ns after the marker every word of every record reaches
    // link_rx 943 to 952 ns after its own sample, 48 ns inside the bound.
    for (int burst = 0; burst < 2; burst++) begin
      label = burst == 0 ? "upstream 945 ns behind its samples" :
                           "upstream 945 ns behind its samples, then a burst skipped by the marker rule";
      line = burst * slot_samples;
      forget_slots();
      p_local = new_local_slot("P", line, slot_samples);
      p_upstream = new_upstream_slot("P", slot_samples);
      drive_slot(line, slot_samples, 0, 0.0, p_upstream, slot_samples, 945.0);

      if (burst == 0) begin
        #(marker_time + 1550.0 - $realtime);
      end else begin
        // Burst 200 ns ahead of the window
        b_upstream = new_upstream_slot("B", slot_samples);
        samples_busy = 1'b1;
        align_marker();
        while ($realtime + adc_half < marker_at - real'(marker_offset) * core_period - 200.0) begin
          sample_valid = 8'h00;
          sample_data = {6{$urandom()}};
          @(negedge adc_clk);
        end
        first_sample = $realtime + adc_half;
        fork
          send_records(b_upstream, slot_samples, first_sample + 150.0);
        join_none
        for (int n = 0; n < slot_samples; n++) begin
          logic [199:0] burst_line;
          burst_line = line_at(200, n);
          sample_valid = 8'hFF;
          sample_data = burst_line[191:0];
          @(negedge adc_clk);
        end
        sample_valid = 8'h00;
        samples_busy = 1'b0;
        marker_at += real'(slot_cycles) * core_period;
        #(first_sample + 750.0 - $realtime);
      end

      check_sent(label, p_local, p_upstream, slot_samples);
      counts = '{0, burst, 0, 0, burst * slot_samples, -1, -1, slot_samples, -1};
      expect_counters(label, counts);
    end

    // Partners beyond the bound
    // The last round of Q starts 19 to 60 ns after its sample, so the
    // timeout flushes Q by 1,523 ns after the marker, before the first
    // upstream record arrives at 1,601 ns.
    label = "upstream 1.6 us behind its samples";
    line = 2 * slot_samples;
    forget_slots();
    q_local = new_local_slot("Q", line, slot_samples);
    q_upstream = new_upstream_slot("Q", slot_samples);
    drive_slot(line, slot_samples, 0, 0.0, q_upstream, slot_samples, 1600.0);
    #(marker_time + 2200.0 - $realtime);
    check_sent(label, q_local, q_upstream, 0);
    counts = '{0, 0, 0, slot_samples, slot_samples, -1, -1, 0, -1};
    expect_counters(label, counts);

    // The next slot pairs again
    label = "slot after upstream records beyond the bound";
    line = 3 * slot_samples;
    forget_slots();
    r_local = new_local_slot("R", line, slot_samples);
    r_upstream = new_upstream_slot("R", slot_samples);
    drive_slot(line, slot_samples, 0, 0.0, r_upstream, slot_samples, 300.0);
    #(marker_time + 1000.0 - $realtime);
    check_sent(label, r_local, r_upstream, slot_samples);
    counts = '{0, 0, 0, 0, 0, -1, -1, slot_samples, -1};
    expect_counters(label, counts);

    slot_samples = 32;
    axi_write(REG_SLOT_SAMPLES, slot_samples);
  endtask

  // Upstream records about 270 samples behind: local record 257 finds the
  // alignment buffer full, and no record of that slot may be paired. The
  // slot is run at three lags, each followed by a slot without samples.
  task automatic resync_full_buffer();
    string label;
    int    x_local;
    int    x_upstream;
    int    y_local;
    int    y_upstream;
    int    counts [0:COUNTERS-1];
    slot_samples = 300;
    axi_write(REG_SLOT_SAMPLES, slot_samples);
    for (int lag = 2150; lag <= 2250; lag += 50) begin
      label = $sformatf("alignment buffer full in a slot of 300 samples, upstream %0d ns behind", lag);
      forget_slots();
      x_local = new_local_slot("X", 0, slot_samples);
      x_upstream = new_upstream_slot("X", slot_samples);
      drive_slot(0, slot_samples, 0, 0.0, x_upstream, slot_samples, real'(lag));
      #(marker_time + real'(lag) + real'(slot_samples) * adc_period + 300.0 - $realtime);
      check_sent(label, x_local, x_upstream, 0);
      counts = '{0, 0, 0, slot_samples, slot_samples, -1, -1, 0, -1};
      expect_counters(label, counts);
      marker_at += real'(slot_cycles) * core_period;
    end

    // The next slot pairs again
    label = "slot after a full alignment buffer";
    slot_samples = 32;
    axi_write(REG_SLOT_SAMPLES, slot_samples);
    forget_slots();
    y_local = new_local_slot("Y", 0, slot_samples);
    y_upstream = new_upstream_slot("Y", slot_samples);
    drive_slot(0, slot_samples, 0, 0.0, y_upstream, slot_samples, 300.0);
    #(marker_time + 1000.0 - $realtime);
    check_sent(label, y_local, y_upstream, slot_samples);
    counts = '{0, 0, 0, 0, 0, -1, -1, slot_samples, -1};
    expect_counters(label, counts);
  endtask

  // A sample or transmit reset of the minimum length while a slot's
  // records are paired. Every upstream record must be sent or counted in
  // UPSTREAM_DROPS, and every local record sent or counted in LOCAL_DROPS.
  task automatic resync_cut_records(input int kind, input int first_offset, input int step, input int resets);
    string kind_name;
    string upstream_missed;
    string local_missed;
    int    misses;
    int    line;
    int    local_first;
    int    upstream_first;
    int    counts [0:COUNTERS-1];
    int    sent;
    int    last;
    int    formed;
    kind_name = kind == 0 ? "sample reset" : "transmit reset";
    upstream_missed = "";
    local_missed = "";
    misses = 0;
    for (int r = 0; r < resets; r++) begin
      int offset;
      offset = first_offset + r * step;
      line = (r * slot_samples) % line_total;
      forget_slots();
      local_first = new_local_slot("R", line, slot_samples);
      upstream_first = new_upstream_slot("R", slot_samples);
      slot_reset_kind = kind;
      slot_reset_delay = real'(offset);
      drive_slot(line, slot_samples, 0, 0.0, upstream_first, slot_samples, 300.0);
      #(marker_time + 1000.0 - $realtime);
      read_counters(counts);

      // Records on link_tx: pairs of one sample in order, sample 0 alone
      // with start of frame, at most as many as RECORDS_SENT
      last = -1;
      foreach (sent_records[n]) begin
        int found;
        found = -1;
        for (int k = last + 1; k < slot_samples; k++) begin
          if (sent_records[n] === {k == 0, add_records(local_values[local_first + k], upstream_values[upstream_first + k])}) begin
            found = k;
            break;
          end
        end
        if (found < 0) begin
          fail($sformatf("%s %0d ns after the marker: record %h frame %0d on link_tx is no pair of one sample",
                         kind_name, offset, sent_records[n][127:0], sent_records[n][128]));
          break;
        end
        last = found;
      end
      sent = counts[7];
      if (sent_records.size() > sent || (kind == 0 && sent_records.size() != sent)) begin
        fail($sformatf("%s %0d ns after the marker: %0d records on link_tx, RECORDS_SENT %0d", kind_name, offset,
                       sent_records.size(), sent));
      end
      records_judged += sent_records.size();
      sent_records.delete();
      if (sent + counts[4] != slot_samples) begin
        upstream_missed = {upstream_missed, $sformatf(" %0d ns (%0d sent, %0d dropped)", offset, sent, counts[4])};
        misses++;
      end
      // A sample reset clears the samples whose records are not yet formed.
      // Every sample taken 100 ns before the reset has formed its record.
      formed = kind == 0 ? $rtoi((real'(offset) - 100.0) / adc_period) + 1 : slot_samples;
      if (formed > slot_samples) formed = slot_samples;
      if (sent + counts[3] > slot_samples || sent + counts[3] < formed) begin
        local_missed = {local_missed, $sformatf(" %0d ns (%0d sent, %0d dropped)", offset, sent, counts[3])};
      end
      if (counts[0] != 0 || counts[2] != 0) begin
        fail($sformatf("%s %0d ns after the marker: FRAME_ERRORS %0d, RX_DROPS %0d", kind_name, offset, counts[0],
                       counts[2]));
      end
    end
    if (upstream_missed != "") begin
      fail($sformatf("upstream records of %0d slots neither sent nor counted after a %s at%s, of %0d each", misses,
                     kind_name, upstream_missed, slot_samples));
    end
    if (local_missed != "") begin
      fail($sformatf("local records neither sent nor counted after a %s at%s, of %0d each", kind_name,
                     local_missed, slot_samples));
    end
  endtask

  task automatic run_resync();
    record_collect = 1'b1;
    chain_head = 1'b0;
    slot_cycles = 3000;
    uplink_cycles = 1200;
    marker_offset = 300;
    slot_samples = 32;
    check_model();
    start_uplink(0, 1'b1, 8'hFF);
    marker_at = axi_write_time + real'(slot_cycles + marker_offset - 4) * core_period;
    for (int way = 0; way < 3; way++) resync_lost_slot(way);
    resync_skipped_burst();
    resync_late_upstream();
    resync_full_buffer();

    slot_cycles = 1500;
    uplink_cycles = 600;
    marker_offset = 64;
    slot_samples = 40;
    start_uplink(0, 1'b0, 8'hFF);
    marker_at = axi_write_time + real'(slot_cycles + marker_offset - 4) * core_period;
    resync_cut_records(0, 300, 10, 36);
    resync_cut_records(2, 300, 30, 12);
    end_run();
  endtask

  // ==========================================================================
  // Slot length: SLOT_SAMPLES written during a slot
  // ==========================================================================

  // A new SLOT_SAMPLES acts from the next window, and record 0 of every
  // slot, and only it, carries start of frame. It is written inside the
  // window before the marker, and with the window closed while the writer
  // still writes.
  task automatic run_slot_length();
    int lengths [0:7] = '{30, 6, 6, 50, 50, 50, 20, 20};
    int line;
    int local_first;
    int total;
    int counts [0:COUNTERS-1];
    logic [31:0] status;
    record_collect = 1'b1;
    chain_head = 1'b1;
    slot_cycles = 3000;
    uplink_cycles = 1200;
    marker_offset = 420;
    slot_samples = 30;
    check_model();
    start_uplink(0, 1'b1, 8'hFF);
    marker_at = axi_write_time + real'(slot_cycles + marker_offset - 4) * core_period;
    line = 0;
    total = 0;
    for (int slot = 0; slot < 8; slot++) begin
      real window_at;
      // The sample reset realigns every slot count, so that the write with
      // the window closed is judged from a clean start.
      if (slot == 5) begin
        rst_adc_n = 1'b0;
        #(100.0);
        rst_adc_n = 1'b1;
        uplink_cycles = 500;
        axi_write(REG_UPLINK_CYCLES, uplink_cycles);
      end
      align_marker();
      window_at = marker_at - real'(marker_offset) * core_period;
      if (slot == 0 || slot == 2) begin
        fork
          begin
            #(window_at + 150.0 - $realtime);
            axi_write(REG_SLOT_SAMPLES, lengths[slot + 1]);
            if (axi_write_time < window_at + 60.0 || axi_write_time > window_at + 300.0) begin
              fail($sformatf("SLOT_SAMPLES written %0.1f ns after the window opened", axi_write_time - window_at));
            end
            axi_expect(REG_STATUS, 32'h01, 32'h01);
          end
        join_none
      end
      if (slot == 5) begin
        fork
          begin
            #(window_at + real'(uplink_cycles) * core_period + 100.0 - $realtime);
            axi_expect(REG_STATUS, 32'h02, 32'h03);
            axi_write(REG_SLOT_SAMPLES, lengths[slot + 1]);
          end
        join_none
      end
      forget_slots();
      local_first = new_local_slot($sformatf("S%0d", slot), line, lengths[slot]);
      drive_slot(line, lengths[slot], 0, 0.0, 0, 0, 0.0);
      #(300.0);
      check_sent($sformatf("slot %0d of %0d samples", slot, lengths[slot]), local_first, -1, lengths[slot]);
      line = (line + lengths[slot]) % line_total;
      total += lengths[slot];
    end
    counts = '{0, 0, 0, 0, -1, -1, -1, total, -1};
    expect_counters("slot length", counts);
    end_run();
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    real watchdog_ns;
    #(0.0);
    load_case(test_name == "resync" || test_name == "slot_length" ? "taps" : test_name);
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "resync":    watchdog_ns = 200000.0;
      "reset_min": watchdog_ns = 120000.0;
      default:     watchdog_ns = 60000.0;
    endcase
    fork
      begin
        #(watchdog_ns);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none
    reset_all();
    axi_expect(REG_ID, ID_VALUE, 32'hFFFFFFFF);
    case (test_name)
      "workload":  run_workload();
      "chain":     run_chain();
      "lanes":     run_lanes();
      "window":    run_window();
      "taps":      run_taps();
      "gram":      run_gram();
      "resets":    run_resets();
      "reset_min": run_reset_min();
      "fifo":      run_fifo();
      "resync":    run_resync();
      "slot_length": run_slot_length();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase
  end

endmodule
