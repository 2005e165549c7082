// ============================================================================
// ucn_lane_tb.sv  Self-checking testbench of ucn_lane alone
// ============================================================================

`timescale 1ns/1ps

module ucn_lane_tb;

  // ==========================================================================
  // Ports
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         adc_clk = 1'b0;
  logic         core_rst = 1'b1;
  logic         adc_rst = 1'b1;
  logic         tap_rst = 1'b1;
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

  localparam int TAPS   = 6;
  localparam int LAYERS = 4;
  localparam int WORDS  = LAYERS * TAPS;

  // Round spacing and flight as the schedule keeps them
  localparam int ROUND_SPACING = 8;
  localparam int FLIGHT_CYCLES = 40;

  // Minimum reset lengths seen at the lane. A core reset of 64 ns reaches the
  // sample side through its synchronizer, so that side sees 9 adc_clk edges.
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_ADC    = 9;
  localparam int ADC_RESET_CYCLES  = 100;
  localparam int ADC_RESET_ADC     = 13;

  // One sample of -2048 reads every tap out exactly, negated
  localparam logic [23:0] IMPULSE_REAL = {12'h800, 12'h000};
  localparam logic [23:0] IMPULSE_IMAG = {12'h000, 12'h800};

  // Tap bus operations, {swap, write, address, data}
  localparam logic [30:0] SWAP = {1'b1, 1'b0, 5'd0, 24'd0};

  string test_name = "taps";
  int    seed = 1;
  real   core_period = 1.000;
  real   adc_half = 4.069;

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
  end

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

  initial begin
    #(0.11);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(0.37 + 0.5 * real'(seed % 16));
    forever #(adc_half) adc_clk = ~adc_clk;
  end

  // ==========================================================================
  // Filter arithmetic
  // ==========================================================================

  // Taps and delay line as the bench expects them, word layer * TAPS + tap
  logic [23:0] shadow_taps [0:WORDS-1];
  logic [23:0] active_taps [0:WORDS-1];
  logic [23:0] delay_line [0:TAPS-1];

  function automatic longint part(input logic [11:0] value);
    return longint'($signed(value));
  endfunction

  function automatic logic [15:0] scale(input longint sum);
    longint value;
    value = (sum + 1024) >>> 11;
    if (value > 32767) value = 32767;
    if (value < -32768) value = -32768;
    return 16'(value);
  endfunction

  function automatic logic [127:0] filter_record();
    logic [127:0] record;
    longint       sum_i;
    longint       sum_q;
    longint       h_i;
    longint       h_q;
    longint       x_i;
    longint       x_q;
    for (int layer = 0; layer < LAYERS; layer++) begin
      sum_i = 0;
      sum_q = 0;
      for (int t = 0; t < TAPS; t++) begin
        h_i = part(active_taps[layer * TAPS + t][23:12]);
        h_q = part(active_taps[layer * TAPS + t][11:0]);
        x_i = part(delay_line[t][23:12]);
        x_q = part(delay_line[t][11:0]);
        sum_i += h_i * x_i - h_q * x_q;
        sum_q += h_i * x_q + h_q * x_i;
      end
      record[32 * layer + 16 +: 16] = scale(sum_i);
      record[32 * layer +: 16]      = scale(sum_q);
    end
    return record;
  endfunction

  function automatic logic [4:0] tap_address(input int word);
    return {2'(word / TAPS), 3'(word % TAPS)};
  endfunction

  // ==========================================================================
  // Case files of the model run
  // ==========================================================================

  logic [31:0]  case_slots [0:7];
  logic [23:0]  case_taps [0:2*WORDS-1];
  logic [23:0]  case_samples [0:255];
  logic [128:0] case_records [0:255];
  bit           use_case_records = 1'b0;
  int           case_record = 0;

  // ==========================================================================
  // Queues
  // ==========================================================================

  logic [24:0]  slot_queue [$];     // {first, sample} still to be written
  logic [24:0]  fifo_queue [$];     // written and not yet taken by a round
  logic [128:0] expect_queue [$];   // {first, record} of rounds in flight
  logic [30:0]  tap_queue [$];
  logic [30:0]  release_ops [$];    // tap operations in the first cycle after a reset
  logic [24:0]  release_slot [$];   // samples from the first adc_clk cycle after a reset

  bit core_reset_request = 1'b1;
  bit tap_reset_request = 1'b1;
  bit adc_reset_request = 1'b1;

  // ==========================================================================
  // Core side: output check, schedule and tap bus
  // ==========================================================================

  bit checks_on = 1'b0;
  int reset_cycles = 0;
  int since_round = 63;
  int rounds = 0;
  int records = 0;
  int discarded = 0;

  task automatic check_outputs();
    logic [128:0] expected;
    if (core_rst && reset_cycles >= 2) begin
      if (lane_valid !== 1'b0) fail($sformatf("lane_valid is %b in reset", lane_valid));
      if (sample_ready !== 1'b0) fail($sformatf("sample_ready is %b in reset", sample_ready));
      discarded += expect_queue.size();
      expect_queue.delete();
    end else if (lane_valid === 1'b1) begin
      if (expect_queue.size() == 0) begin
        fail("lane_valid with no round in flight");
      end else begin
        expected = expect_queue.pop_front();
        records++;
        if (lane_sum !== expected[127:0] || lane_first !== expected[128]) begin
          fail($sformatf("record %0d is %h first %b, expected %h first %b",
                         records, lane_sum, lane_first, expected[127:0], expected[128]));
        end
      end
    end else if (lane_valid !== 1'b0) begin
      fail($sformatf("lane_valid is %b", lane_valid));
    end
  endtask

  task automatic start_round();
    logic [24:0] item;
    if (fifo_queue.size() == 0) begin
      fail("sample_ready with no sample written");
      return;
    end
    item = fifo_queue.pop_front();
    round_start = 1'b1;
    round_first = item[24];
    for (int t = TAPS - 1; t > 0; t--) begin
      delay_line[t] = item[24] ? '0 : delay_line[t-1];
    end
    delay_line[0] = item[23:0];
    if (use_case_records) begin
      expect_queue.push_back(case_records[case_record]);
      case_record++;
    end else begin
      expect_queue.push_back({item[24], filter_record()});
    end
    rounds++;
    since_round = 0;
  endtask

  // Inputs change at the falling edge. The lane registers its resets, tap
  // bus and round starts, so each takes effect one cycle after this.
  always @(negedge core_clk) begin
    logic [30:0] operation;

    if (checks_on) check_outputs();

    round_start = 1'b0;
    round_first = 1'b0;
    tap_write   = 1'b0;
    tap_swap    = 1'b0;
    core_rst    = core_reset_request;
    tap_rst     = tap_reset_request;
    if (since_round < 63) since_round++;

    if (tap_queue.size() > 0) begin
      operation = tap_queue.pop_front();
      tap_swap  = operation[30];
      tap_write = operation[29];
      tap_addr  = operation[28:24];
      tap_data  = operation[23:0];
      if (operation[29] && operation[26:24] < 3'(TAPS)) begin
        shadow_taps[int'(operation[28:27]) * TAPS + int'(operation[26:24])] = operation[23:0];
      end
      if (operation[30]) active_taps = shadow_taps;
    end else if (checks_on && !core_reset_request && sample_ready === 1'b1 && since_round >= ROUND_SPACING - 1) begin
      start_round();
    end

    // A tap reset wins over a swap in the same cycle
    if (tap_reset_request) begin
      shadow_taps = '{default: '0};
      active_taps = '{default: '0};
    end

    if (core_reset_request) begin
      reset_cycles++;
      since_round = 63;
      if (reset_cycles >= 2) checks_on = 1'b1;
    end else begin
      reset_cycles = 0;
    end
  end

  // ==========================================================================
  // Sample side
  // ==========================================================================

  always @(negedge adc_clk) begin
    logic [24:0] item;
    sample_write = 1'b0;
    adc_rst = adc_reset_request;
    if (adc_reset_request) begin
      fifo_queue.delete();
    end else if (slot_queue.size() > 0) begin
      item = slot_queue.pop_front();
      sample_write = 1'b1;
      sample_data  = item[23:0];
      fifo_queue.push_back(item);
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  function automatic logic [23:0] random_word();
    logic [23:0] word;
    do word = 24'($urandom); while (word[23:12] == '0 || word[11:0] == '0);
    return word;
  endfunction

  task automatic random_set(output logic [23:0] set [0:WORDS-1]);
    for (int word = 0; word < WORDS; word++) set[word] = random_word();
  endtask

  task automatic wait_idle();
    int waited;
    waited = 0;
    while (slot_queue.size() > 0 || fifo_queue.size() > 0 || expect_queue.size() > 0 ||
           tap_queue.size() > 0 || since_round < FLIGHT_CYCLES) begin
      @(posedge core_clk);
      waited++;
      if (waited > 4000) begin
        fail($sformatf("lane not idle: %0d samples unwritten, %0d not taken, %0d records due",
                       slot_queue.size(), fifo_queue.size(), expect_queue.size()));
        slot_queue.delete();
        fifo_queue.delete();
        expect_queue.delete();
      end
    end
  endtask

  task automatic write_tap(input int word, input logic [23:0] value);
    tap_queue.push_back({1'b0, 1'b1, tap_address(word), value});
  endtask

  // Addresses in order, or shuffled
  task automatic load_taps(input logic [23:0] set [0:WORDS-1], input bit shuffled);
    int order [0:WORDS-1];
    int pick;
    int held;
    for (int word = 0; word < WORDS; word++) order[word] = word;
    if (shuffled) begin
      for (int word = WORDS - 1; word > 0; word--) begin
        pick = $urandom_range(0, word);
        held = order[word];
        order[word] = order[pick];
        order[pick] = held;
      end
    end
    wait_idle();
    @(posedge core_clk);
    for (int k = 0; k < WORDS; k++) write_tap(order[k], set[order[k]]);
    while (tap_queue.size() > 0) @(posedge core_clk);
  endtask

  task automatic swap_taps();
    wait_idle();
    @(posedge core_clk);
    tap_queue.push_back(SWAP);
    while (tap_queue.size() > 0) @(posedge core_clk);
  endtask

  // A slot held for a reset starts in the first adc_clk cycle after it
  task automatic send_slot(input logic [23:0] samples [$], input bit at_release);
    for (int n = 0; n < samples.size(); n++) begin
      if (at_release) begin
        release_slot.push_back({n == 0, samples[n]});
      end else begin
        slot_queue.push_back({n == 0, samples[n]});
      end
    end
  endtask

  task automatic impulse_slot(input logic [23:0] impulse, input int tail, input bit at_release = 1'b0);
    logic [23:0] samples [$];
    samples.push_back(impulse);
    repeat (TAPS - 1) samples.push_back('0);
    repeat (tail) samples.push_back(24'($urandom));
    send_slot(samples, at_release);
  endtask

  task automatic random_slot(input int count);
    logic [23:0] samples [$];
    repeat (count) samples.push_back(24'($urandom));
    send_slot(samples, 1'b0);
  endtask

  // The core side releases first, as the top's synchronizers give it
  task automatic hold_and_release(input bit core_reset);
    int core_cycles;
    int adc_cycles;
    core_cycles = (core_reset ? CORE_RESET_CYCLES : ADC_RESET_CYCLES) + $urandom_range(0, 7);
    adc_cycles  = core_reset ? CORE_RESET_ADC : ADC_RESET_ADC;
    fork
      repeat (core_cycles) @(posedge core_clk);
      repeat (adc_cycles) @(posedge adc_clk);
    join
    @(posedge core_clk);
    core_reset_request = 1'b0;
    tap_reset_request  = 1'b0;
    while (release_ops.size() > 0) tap_queue.push_back(release_ops.pop_front());
    repeat ($urandom_range(1, 3)) @(posedge adc_clk);
    adc_reset_request = 1'b0;
    while (release_slot.size() > 0) slot_queue.push_back(release_slot.pop_front());
  endtask

  // A core reset also resets the taps. A sample reset alone holds the core
  // side too but leaves the taps.
  task automatic reset_lane(input bit core_reset, input bit swap_at_start);
    @(posedge core_clk);
    slot_queue.delete();
    if (swap_at_start) tap_queue.push_back(SWAP);
    core_reset_request = 1'b1;
    tap_reset_request  = core_reset;
    @(posedge adc_clk);
    adc_reset_request = 1'b1;
    hold_and_release(core_reset);
  endtask

  // ==========================================================================
  // Taps: every tap read out, writes after address 29, shadow writes
  // ==========================================================================

  task automatic run_taps();
    logic [23:0] first_set [0:WORDS-1];
    logic [23:0] second_set [0:WORDS-1];
    random_set(first_set);
    random_set(second_set);

    // The loader ends each lane at address 29, so these rewrites come after
    // it and must leave layer 3 tap 5 alone.
    load_taps(first_set, 1'b0);
    for (int layer = 0; layer < LAYERS; layer++) begin
      int word;
      word = layer * TAPS + (layer + seed) % (TAPS - 1);
      do first_set[word] = random_word(); while (first_set[word] == first_set[WORDS-1]);
      write_tap(word, first_set[word]);
    end
    swap_taps();
    impulse_slot(IMPULSE_REAL, 12);

    // Shadow writes alone change no output
    load_taps(second_set, 1'b1);
    impulse_slot(IMPULSE_IMAG, 4);

    swap_taps();
    impulse_slot(IMPULSE_IMAG, 12);
    random_slot(20);
  endtask

  // ==========================================================================
  // Resets: each alone in mid-traffic, swaps at a reset, first cycle after
  // ==========================================================================

  task automatic run_resets();
    logic [23:0] first_set [0:WORDS-1];
    logic [23:0] second_set [0:WORDS-1];
    logic [23:0] third_set [0:WORDS-1];
    random_set(first_set);
    random_set(second_set);
    random_set(third_set);

    load_taps(first_set, 1'b0);
    swap_taps();
    impulse_slot(IMPULSE_REAL, 6);
    load_taps(second_set, 1'b1);

    // Sample reset alone keeps both banks
    random_slot(30);
    repeat ($urandom_range(60, 180)) @(posedge core_clk);
    impulse_slot(IMPULSE_REAL, 6, 1'b1);
    reset_lane(1'b0, 1'b0);
    swap_taps();
    impulse_slot(IMPULSE_IMAG, 6);

    // Core reset clears both banks
    load_taps(third_set, 1'b1);
    random_slot(30);
    repeat ($urandom_range(60, 180)) @(posedge core_clk);
    reset_lane(1'b1, 1'b0);
    impulse_slot(IMPULSE_REAL, 6);
    swap_taps();
    impulse_slot(IMPULSE_IMAG, 6);

    // Swap in the first cycle of a core reset, then a tap write in the first
    // cycle after it
    load_taps(first_set, 1'b0);
    wait_idle();
    release_ops.push_back({1'b0, 1'b1, tap_address(WORDS - 1), second_set[WORDS-1]});
    reset_lane(1'b1, 1'b1);
    impulse_slot(IMPULSE_REAL, 6);
    swap_taps();
    impulse_slot(IMPULSE_REAL, 6);

    // Swap one cycle ahead of a core reset
    load_taps(third_set, 1'b1);
    wait_idle();
    @(posedge core_clk);
    tap_queue.push_back(SWAP);
    reset_lane(1'b1, 1'b0);
    impulse_slot(IMPULSE_IMAG, 6);
    load_taps(second_set, 1'b0);
    swap_taps();
    impulse_slot(IMPULSE_IMAG, 6);
  endtask

  // ==========================================================================
  // Model: random taps and samples against the reference model
  // ==========================================================================

  task automatic run_model();
    logic [23:0] set [0:WORDS-1];
    logic [23:0] samples [$];
    int          loaded;
    int          next_sample;
    case_slots = '{default: '0};
    $readmemh("tests/cases/lane/slots.hex", case_slots);
    $readmemh("tests/cases/lane/taps.hex", case_taps);
    $readmemh("tests/cases/lane/samples.hex", case_samples);
    $readmemh("tests/cases/lane/expect.hex", case_records);
    if (case_slots[0] == '0) begin
      fail("case files of the lane not found");
      return;
    end
    use_case_records = 1'b1;
    loaded = -1;
    next_sample = 0;
    for (int slot = 0; slot < 8 && case_slots[slot] != '0; slot++) begin
      if (int'(case_slots[slot][23:16]) != loaded) begin
        loaded = int'(case_slots[slot][23:16]);
        for (int word = 0; word < WORDS; word++) set[word] = case_taps[loaded * WORDS + word];
        load_taps(set, 1'b0);
        swap_taps();
      end
      wait_idle();
      samples.delete();
      repeat (int'(case_slots[slot][15:0])) begin
        samples.push_back(case_samples[next_sample]);
        next_sample++;
      end
      send_slot(samples, 1'b0);
    end
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin
    void'($urandom(seed));
    $display("test %s seed %0d core period %0.3f ns", test_name, seed, core_period);
    fork
      begin
        #(100000.0);
        fail("watchdog expired");
        $display("BENCH FAIL");
        $finish;
      end
    join_none

    hold_and_release(1'b1);
    case (test_name)
      "taps":   run_taps();
      "resets": run_resets();
      "model":  run_model();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        $display("BENCH FAIL");
        $finish;
      end
    endcase

    wait_idle();
    repeat (100) @(posedge core_clk);
    if (rounds == 0 || records + discarded != rounds) begin
      fail($sformatf("%0d rounds, %0d records, %0d discarded", rounds, records, discarded));
    end
    $display("rounds %0d, records %0d, discarded %0d", rounds, records, discarded);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
