// ============================================================================
// ucn_gram_engine.sv  Gram accumulation, epoch control and forwarding
// ============================================================================

module ucn_gram_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        chain_head,
  input  logic        upstream_reset,

  // Estimate stream
  input  logic [95:0] est_data,
  input  logic        est_valid,
  input  logic        est_last,
  output logic        est_ready,

  // Upstream Gram words
  input  logic        gram_word_valid,
  output logic        gram_word_ready,
  input  logic [63:0] gram_word_data,
  input  logic        gram_word_sor,
  input  logic        gram_word_sof,
  input  logic        gram_word_epoch,

  // Forwarded Gram words
  output logic        gram_tx_valid,
  input  logic        gram_tx_ready,
  output logic [63:0] gram_tx_data,
  output logic        gram_tx_sor,
  output logic        gram_tx_sof,
  output logic        gram_tx_epoch,

  // Schedule and status
  output logic        busy,
  output logic        frame_pending,
  output logic        epoch,
  output logic        epoch_known,
  output logic        word_dropped,
  output logic        set_discarded,
  output logic        frame_sent
);

  localparam logic [1:0] KIND_LOCAL    = 2'd0;
  localparam logic [1:0] KIND_UPSTREAM = 2'd1;
  localparam logic [1:0] KIND_FORWARD  = 2'd2;

  // A local beat starts in phase 0, reads its row in phase 3 and writes it in
  // phase 1 of the next beat. An upstream bin reads in phase 4 and writes in
  // phase 2, so the two sources never meet on the memory ports, and the
  // addend register is loaded by the products in phases 2, 3, 4 and 0 and by
  // the upstream operand in phase 1 only.
  localparam logic [2:0] PHASE_START         = 3'd0;
  localparam logic [2:0] PHASE_READY         = 3'd3;
  localparam logic [2:0] PHASE_LOCAL_READ    = 3'd3;
  localparam logic [2:0] PHASE_UPSTREAM_READ = 3'd4;

  // ==========================================================================
  // Beat phase
  // ==========================================================================

  logic [2:0] phase;
  logic [2:0] next_phase;

  assign next_phase = (phase == 3'd4) ? 3'd0 : phase + 3'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= 3'd0;
    end else begin
      phase <= next_phase;
    end
  end

  // ==========================================================================
  // Estimate intake
  // ==========================================================================

  logic [95:0] est_data_q;
  logic        est_last_q;
  logic        est_valid_q;
  logic        est_ready_q;
  logic        beat_taken;
  logic        beat_held;
  logic        beat_start;
  logic        beat_kept;
  logic        sending;
  logic        frame_sent_now;

  always_ff @(posedge clk) begin
    if (est_ready) begin
      est_data_q <= est_data;
      est_last_q <= est_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      est_valid_q <= 1'b0;
      est_ready_q <= 1'b0;
    end else begin
      est_valid_q <= est_valid;
      est_ready_q <= est_ready;
    end
  end

  assign beat_taken = est_valid_q && est_ready_q;

  // A beat taken in the cycle that completes the set waits in est_data_q
  // until the frame has been sent, and then starts the next set.
  assign beat_start = (beat_taken || beat_held) && (phase == PHASE_START) && !sending;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_held <= 1'b0;
      est_ready <= 1'b0;
    end else begin
      beat_held <= (beat_taken || beat_held) && !beat_start;
      est_ready <= (phase == PHASE_READY) && est_valid_q && !sending && !beat_held;
    end
  end

  // ==========================================================================
  // Local set
  // ==========================================================================

  logic       local_open;
  logic       local_done;
  logic       local_skip;
  logic [5:0] bin_count;
  logic       local_token;
  logic [5:0] local_bin;
  logic       discard;
  logic       discard_new_set;
  logic       discard_upstream;

  assign beat_kept       = beat_start && !local_skip;
  assign discard_new_set = beat_start && local_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_open <= 1'b0;
      local_done <= 1'b0;
      local_skip <= 1'b0;
      bin_count  <= 6'd0;
    end else begin
      if (beat_start) begin
        bin_count <= est_last_q ? 6'd0 : bin_count + 6'd1;
        if (local_skip) begin
          local_skip <= !est_last_q;
        end else begin
          local_open <= !est_last_q;
          local_done <= est_last_q;
        end
      end

      // Beats left of a discarded set are counted but not added
      if (discard_upstream) begin
        local_skip <= local_skip || local_open;
        local_open <= 1'b0;
        local_done <= 1'b0;
      end

      if (frame_sent_now) begin
        local_done <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      local_token <= 1'b0;
    end else if (beat_kept) begin
      local_token <= 1'b1;
    end else if (discard_upstream || (phase == PHASE_LOCAL_READ)) begin
      local_token <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_kept) begin
      local_bin <= bin_count;
    end
  end

  logic            group_valid;
  logic [1:0]      group_index;
  logic [3:0][24:0] group_entries;

  ucn_gram_products u_products (
    .clk           (clk),
    .rst           (rst),
    .start         (beat_kept),
    .beat_data     (est_data_q),
    .group_valid   (group_valid),
    .group_index   (group_index),
    .group_entries (group_entries)
  );

  // ==========================================================================
  // Upstream collector
  // ==========================================================================

  logic             known_q;
  logic             upstream_in_frame;
  logic             upstream_taken;
  logic             upstream_done;
  logic [2:0]       upstream_word;
  logic [5:0]       upstream_bin;
  logic             upstream_full;
  logic             upstream_issued;
  logic [5:0]       upstream_op_bin;
  logic [7:0][63:0] upstream_buffer;
  logic             rx_lost_seen;
  logic             rx_lost;
  logic             word_accept;
  logic             word_open;
  logic             word_in_place;
  logic             own_started;
  logic             frame_opens;
  logic             word_keep;
  logic             word_take;
  logic             word_drop;
  logic             discard_misplaced;
  logic             discard_lost;
  logic             upstream_issue;
  logic             upstream_consumed;
  logic             upstream_full_next;

  // Receive reset, handled once per assertion and never in phase 0
  assign rx_lost = upstream_reset && !rx_lost_seen && (phase != PHASE_START);

  always_ff @(posedge clk) begin
    if (rst) begin
      rx_lost_seen <= 1'b0;
    end else begin
      rx_lost_seen <= upstream_reset && (rx_lost_seen || rx_lost);
    end
  end

  assign word_accept   = gram_word_valid && gram_word_ready;
  assign word_open     = word_accept && !chain_head && !sending && !upstream_reset;
  assign word_in_place = !gram_word_sof
                      && (gram_word_sor == (upstream_word == 3'd0))
                      && (gram_word_epoch == epoch);
  // A frame is taken only into an own set that has begun, and its epoch is
  // adopted whatever it was. A frame that finds the own set not begun, or an
  // upstream frame already held, is dropped whole, because its own partner
  // set was lost to a discard or reset here.
  assign own_started   = local_open || local_done || beat_held;
  assign frame_opens   = gram_word_sof && gram_word_sor && own_started && !upstream_taken;

  assign word_take         = word_open && frame_opens;
  assign word_keep         = word_take || (word_open && upstream_in_frame && word_in_place);
  assign word_drop         = word_accept && !word_keep;
  assign discard_misplaced = word_open && upstream_in_frame && !word_in_place;

  // A receive reset loses words only of a frame partly taken. A complete
  // frame, or none, stays with the rows and the epoch.
  assign discard_lost      = rx_lost && upstream_in_frame;
  assign discard_upstream  = discard_misplaced || discard_lost;
  assign discard           = discard_new_set || discard_upstream;

  always_ff @(posedge clk) begin
    if (rst) begin
      upstream_in_frame <= 1'b0;
      upstream_taken    <= 1'b0;
      upstream_done     <= 1'b0;
      upstream_word     <= 3'd0;
      upstream_bin      <= 6'd0;
    end else begin
      if (discard || frame_sent_now) begin
        upstream_in_frame <= 1'b0;
        upstream_taken    <= 1'b0;
        upstream_done     <= 1'b0;
        upstream_word     <= 3'd0;
        upstream_bin      <= 6'd0;
      end

      if (word_take) begin
        upstream_in_frame <= 1'b1;
        upstream_taken    <= 1'b1;
      end

      if (word_keep) begin
        upstream_word <= upstream_word + 3'd1;
        if (upstream_word == 3'd7) begin
          upstream_bin <= upstream_bin + 6'd1;
          if (upstream_bin == 6'd63) begin
            upstream_in_frame <= 1'b0;
            upstream_done     <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (word_keep) begin
      upstream_buffer[upstream_word] <= gram_word_data;
    end
  end

  always_ff @(posedge clk) begin
    if (word_keep && (upstream_word == 3'd7)) begin
      upstream_op_bin <= upstream_bin;
    end
  end

  // The buffer stays locked from its eighth word until the add has read it
  assign upstream_full_next = !discard
                           && ((upstream_full && !upstream_consumed)
                               || (word_keep && (upstream_word == 3'd7)));

  always_ff @(posedge clk) begin
    if (rst) begin
      upstream_full   <= 1'b0;
      upstream_issued <= 1'b0;
    end else begin
      upstream_full   <= upstream_full_next;
      upstream_issued <= upstream_full_next && (upstream_issued || upstream_issue);
    end
  end

  // Words are taken in phases 1 to 4 only, so no upstream event meets a
  // beat start.
  always_ff @(posedge clk) begin
    if (rst) begin
      gram_word_ready <= 1'b0;
    end else begin
      gram_word_ready <= !upstream_full_next && !upstream_reset && (next_phase != PHASE_START);
    end
  end

  // ==========================================================================
  // Epoch
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch   <= 1'b0;
      known_q <= 1'b0;
    end else begin
      if (frame_sent_now || discard_new_set) begin
        epoch <= !epoch;
      end
      if (word_take) begin
        epoch   <= gram_word_epoch;
        known_q <= 1'b1;
      end
      if (discard_upstream) begin
        known_q <= 1'b0;
      end
    end
  end

  assign epoch_known = known_q || chain_head;

  // ==========================================================================
  // Read-modify-write pipeline
  // ==========================================================================

  logic             forward_active;
  logic             forward_need_read;
  logic [5:0]       forward_bin;
  logic             local_read;
  logic             forward_read;
  logic             read_request;
  logic [1:0]       read_kind;
  logic [5:0]       read_bin;
  logic             write_request;
  logic [2:0]       stage_valid;
  logic [2:0][1:0]  stage_kind;
  logic [2:0][5:0]  stage_bin;
  logic [63:0]      row_empty;
  logic             read_zero;
  logic             bin_in_flight;
  logic             upstream_load;
  logic [15:0][31:0] addend;
  logic [511:0]     row_data;
  logic [15:0][31:0] row_sum;

  assign bin_in_flight = (stage_valid[0] && (stage_bin[0] == upstream_op_bin))
                      || (stage_valid[1] && (stage_bin[1] == upstream_op_bin))
                      || (stage_valid[2] && (stage_bin[2] == upstream_op_bin));

  assign local_read        = local_token && (phase == PHASE_LOCAL_READ);
  assign upstream_issue    = upstream_full && !upstream_issued
                          && (phase == PHASE_UPSTREAM_READ) && !bin_in_flight;
  assign forward_read      = forward_active && forward_need_read;
  assign read_request      = local_read || upstream_issue || forward_read;
  assign upstream_load     = stage_valid[1] && (stage_kind[1] == KIND_UPSTREAM);
  assign upstream_consumed = upstream_load;
  assign write_request     = stage_valid[2] && (stage_kind[2] != KIND_FORWARD);
  assign read_zero         = row_empty[read_bin];

  always_comb begin
    if (local_read) begin
      read_kind = KIND_LOCAL;
      read_bin  = local_bin;
    end else if (upstream_issue) begin
      read_kind = KIND_UPSTREAM;
      read_bin  = upstream_op_bin;
    end else begin
      read_kind = KIND_FORWARD;
      read_bin  = forward_bin;
    end
  end

  // Operations in flight
  always_ff @(posedge clk) begin
    if (rst || discard) begin
      stage_valid <= 3'b000;
    end else begin
      stage_valid <= {stage_valid[1:0], read_request};
    end
  end

  always_ff @(posedge clk) begin
    stage_kind <= {stage_kind[1:0], read_kind};
    stage_bin  <= {stage_bin[1:0], read_bin};
  end

  // Row empty flags
  // A set row reads as zero whatever the memory holds, so a discard clears
  // every row in one cycle and wins over a write issued on the same edge.
  always_ff @(posedge clk) begin
    if (rst) begin
      row_empty <= '1;
    end else begin
      if (write_request) begin
        row_empty[stage_bin[2]] <= 1'b0;
      end
      if (forward_read) begin
        row_empty[forward_bin] <= 1'b1;
      end
      if (discard) begin
        row_empty <= '1;
      end
    end
  end

  // Addend register
  // Selected a cycle ahead of the adders, so the source select and its
  // fanout stay off the add path.
  for (genvar k = 0; k < 16; k++) begin : g_addend
    always_ff @(posedge clk) begin
      if (upstream_load) begin
        addend[k] <= upstream_buffer[k/2][32*(k%2)+31 -: 32];
      end else if (group_valid && (group_index == 2'(k/4))) begin
        addend[k] <= {{7{group_entries[k%4][24]}}, group_entries[k%4]};
      end
    end
  end

  // Entry adders
  for (genvar k = 0; k < 16; k++) begin : g_adder
    assign row_sum[k] = row_data[32*k+31 -: 32] + addend[k];
  end

  // ==========================================================================
  // Gram memories
  // ==========================================================================

  logic       ram_request;
  logic [5:0] ram_address;

  assign ram_request = read_request || write_request;
  assign ram_address = write_request ? stage_bin[2] : read_bin;

  ucn_gram_ram u_gram_ram0 (
    .clk        (clk),
    .rst        (rst),
    .request    (ram_request),
    .write      (write_request),
    .address    (ram_address),
    .read_zero  (read_zero),
    .write_data (row_sum[7:0]),
    .read_data  (row_data[255:0])
  );

  ucn_gram_ram u_gram_ram1 (
    .clk        (clk),
    .rst        (rst),
    .request    (ram_request),
    .write      (write_request),
    .address    (ram_address),
    .read_zero  (read_zero),
    .write_data (row_sum[15:8]),
    .read_data  (row_data[511:256])
  );

  // ==========================================================================
  // Forwarding
  // ==========================================================================

  logic       set_complete;
  logic       pipeline_idle;
  logic       forward_begin;
  logic       row_valid;
  logic [2:0] forward_word;
  logic       tx_load;
  logic       tx_last;

  assign set_complete  = local_done && (chain_head || upstream_done);
  assign sending       = set_complete || forward_active;
  assign pipeline_idle = !local_token && (stage_valid == 3'b000) && !upstream_full;
  assign forward_begin = set_complete && !forward_active && pipeline_idle;
  assign tx_load       = row_valid && (!gram_tx_valid || gram_tx_ready);
  assign frame_sent_now = gram_tx_valid && gram_tx_ready && tx_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_active    <= 1'b0;
      forward_need_read <= 1'b0;
      forward_bin       <= 6'd0;
      forward_word      <= 3'd0;
      row_valid         <= 1'b0;
    end else begin
      if (forward_begin) begin
        forward_active    <= 1'b1;
        forward_need_read <= 1'b1;
        forward_bin       <= 6'd0;
      end

      if (forward_read) begin
        forward_need_read <= 1'b0;
      end

      if (stage_valid[2] && (stage_kind[2] == KIND_FORWARD)) begin
        row_valid    <= 1'b1;
        forward_word <= 3'd0;
      end

      if (tx_load) begin
        forward_word <= forward_word + 3'd1;
        if (forward_word == 3'd7) begin
          row_valid <= 1'b0;
          if (forward_bin != 6'd63) begin
            forward_bin       <= forward_bin + 6'd1;
            forward_need_read <= 1'b1;
          end
        end
      end

      if (frame_sent_now) begin
        forward_active <= 1'b0;
      end
    end
  end

  // Transmit register
  always_ff @(posedge clk) begin
    if (rst) begin
      gram_tx_valid <= 1'b0;
    end else if (tx_load) begin
      gram_tx_valid <= 1'b1;
    end else if (gram_tx_ready) begin
      gram_tx_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_load) begin
      gram_tx_data  <= row_data[64*forward_word +: 64];
      gram_tx_sor   <= (forward_word == 3'd0);
      gram_tx_sof   <= (forward_word == 3'd0) && (forward_bin == 6'd0);
      gram_tx_epoch <= epoch;
      tx_last       <= (forward_word == 3'd7) && (forward_bin == 6'd63);
    end
  end

  // ==========================================================================
  // Counters and status
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst) begin
      word_dropped  <= 1'b0;
      set_discarded <= 1'b0;
      frame_sent    <= 1'b0;
    end else begin
      word_dropped  <= word_drop;
      set_discarded <= discard && (local_open || local_done || upstream_taken);
      frame_sent    <= frame_sent_now;
    end
  end

  assign frame_pending = local_done;

  assign busy = est_ready || beat_taken || beat_held || local_token
             || (stage_valid != 3'b000) || upstream_full
             || forward_active || gram_tx_valid
             || word_dropped || set_discarded || frame_sent;

endmodule
