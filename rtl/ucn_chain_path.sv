// ============================================================================
// ucn_chain_path.sv  Chain path, record pairing and link buffers
// ============================================================================

module ucn_chain_path (
  input  logic         core_clk,
  input  logic         chain_clk,
  input  logic         chain_rx_clk,
  input  logic         chain_tx_clk,
  input  logic         core_rst,
  input  logic         rx_write_rst,
  input  logic         rx_read_rst,
  input  logic         tx_write_rst,
  input  logic         tx_read_rst,
  input  logic         chain_head,
  input  logic         adc_discard,
  input  logic         rx_discard,
  input  logic         partners_lost,
  input  logic [63:0]  link_rx_data,
  input  logic [4:0]   link_rx_ctl,
  output logic [63:0]  link_tx_data,
  output logic [4:0]   link_tx_ctl,
  input  logic         local_valid,
  input  logic         local_first,
  input  logic [127:0] local_sum,
  output logic         gram_word_valid,
  input  logic         gram_word_ready,
  output logic [63:0]  gram_word_data,
  output logic         gram_word_sor,
  output logic         gram_word_sof,
  output logic         gram_word_epoch,
  output logic         gram_word_gap,
  input  logic         gram_tx_valid,
  output logic         gram_tx_ready,
  input  logic [63:0]  gram_tx_data,
  input  logic         gram_tx_sor,
  input  logic         gram_tx_sof,
  input  logic         gram_tx_epoch,
  output logic         rx_not_empty,
  output logic         busy,
  output logic         frame_error,
  output logic         rx_drop,
  output logic         local_drop,
  output logic         upstream_drop,
  output logic         record_sent
);

  // Per-field 17-bit sums of two words of four 16-bit fields
  function automatic logic [67:0] add_fields(input logic [63:0] left, input logic [63:0] right);
    for (int f = 0; f < 4; f++) begin
      add_fields[17*f +: 17] = {left[16*f+15], left[16*f +: 16]} + {right[16*f+15], right[16*f +: 16]};
    end
  endfunction

  // Saturation of each 17-bit field to 16 bits
  function automatic logic [63:0] saturate(input logic [67:0] sums);
    logic [16:0] field;
    for (int f = 0; f < 4; f++) begin
      field = sums[17*f +: 17];
      if (field[16] != field[15]) begin
        saturate[16*f +: 16] = field[16] ? 16'h8000 : 16'h7fff;
      end else begin
        saturate[16*f +: 16] = field[15:0];
      end
    end
  endfunction

  // ==========================================================================
  // Receive buffer
  // ==========================================================================

  logic        rx_valid;
  logic        rx_ready;
  logic [63:0] rx_data;
  logic        rx_kind;
  logic        rx_sor;
  logic        rx_sof;
  logic        rx_epoch;
  logic        rx_gap;
  logic        rx_read_busy;

  ucn_link_rx u_link_rx (
    .chain_rx_clk (chain_rx_clk),
    .rx_write_rst (rx_write_rst),
    .link_rx_data (link_rx_data),
    .link_rx_ctl  (link_rx_ctl),
    .core_clk     (core_clk),
    .chain_clk    (chain_clk),
    .rx_read_rst  (rx_read_rst),
    .rx_not_empty (rx_not_empty),
    .rx_drop      (rx_drop),
    .word_valid   (rx_valid),
    .word_ready   (rx_ready),
    .word_data    (rx_data),
    .word_kind    (rx_kind),
    .word_sor     (rx_sor),
    .word_sof     (rx_sof),
    .word_epoch   (rx_epoch),
    .word_gap     (rx_gap),
    .read_busy    (rx_read_busy)
  );

  // ==========================================================================
  // Alignment buffer
  // ==========================================================================

  logic         local_overflow;
  logic         head_valid;
  logic         head_first;
  logic [63:0]  head_word;
  logic         head_shift;
  logic         head_pop;
  logic         align_empty;
  logic         flush;
  logic [9:0]   flush_count;
  logic         align_busy;
  logic         drop_all;

  ucn_chain_align u_align (
    .clk            (chain_clk),
    .rst            (core_rst),
    .local_valid    (local_valid),
    .local_first    (local_first),
    .local_sum      (local_sum),
    .local_overflow (local_overflow),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_word      (head_word),
    .head_shift     (head_shift),
    .head_pop       (head_pop),
    .drop_all       (drop_all),
    .align_empty    (align_empty),
    .flush          (flush),
    .flush_count    (flush_count),
    .align_busy     (align_busy)
  );

  // ==========================================================================
  // Discard requests from core_clk
  // ==========================================================================

  logic discard_hold;
  logic discard_taken;
  logic lost_hold;
  logic lost_taken;
  logic lost_request;

  // Each request is held on the ungated clock until the chain clock has
  // sampled it, so a pulse that comes while the chain gate is closed is kept.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      discard_hold <= 1'b0;
    end else if (adc_discard || rx_discard) begin
      discard_hold <= 1'b1;
    end else if (discard_taken) begin
      discard_hold <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      lost_hold <= 1'b0;
    end else if (partners_lost) begin
      lost_hold <= 1'b1;
    end else if (lost_taken) begin
      lost_hold <= 1'b0;
    end
  end

  always_ff @(posedge chain_clk) begin
    if (core_rst) begin
      discard_taken <= 1'b0;
      lost_taken    <= 1'b0;
    end else begin
      discard_taken <= discard_hold;
      lost_taken    <= lost_hold;
    end
  end

  assign lost_request = lost_hold & ~lost_taken;

  // ==========================================================================
  // Dispatch by kind
  // ==========================================================================

  logic ps_word;
  logic ps_consume;
  logic gap_seen;
  logic gap_event;
  logic gram_gap_pending;

  assign ps_word = rx_valid & ~rx_kind;
  assign rx_ready = rx_kind ? gram_word_ready : ps_consume;

  assign gram_word_valid = rx_valid & rx_kind;
  assign gram_word_data = rx_data;
  assign gram_word_sor = rx_sor;
  assign gram_word_sof = rx_sof;
  assign gram_word_epoch = rx_epoch;
  assign gram_word_gap = rx_gap | gram_gap_pending;

  // A gap marks words lost at a full receive buffer. It resynchronizes the
  // pairing once and is passed to the Gram engine with its next word.
  assign gap_event = rx_valid & rx_gap & ~gap_seen;

  always_ff @(posedge chain_clk) begin
    if (core_rst) begin
      gap_seen         <= 1'b0;
      gram_gap_pending <= 1'b0;
    end else begin
      if (rx_valid && rx_ready) begin
        gap_seen <= 1'b0;
      end else if (gap_event) begin
        gap_seen <= 1'b1;
      end
      if (gram_word_valid && gram_word_ready) begin
        gram_gap_pending <= 1'b0;
      end else if (ps_word && rx_gap && ps_consume) begin
        gram_gap_pending <= 1'b1;
      end
    end
  end

  // ==========================================================================
  // Record pairing
  // ==========================================================================

  logic        local_discard;
  logic        upstream_discard;
  logic        in_record;
  logic        resync_request;
  logic        resync;
  logic        out_valid;
  logic [67:0] out_sum;
  logic [63:0] out_data;
  logic        out_sor;
  logic        out_sof;
  logic        out_free;
  logic        ps_full;
  logic        emit;
  logic        emit_sof;
  logic        local_keep;
  logic        upstream_keep;
  logic        head_drop;
  logic        abandon;
  logic        flush_cut;
  logic        orphan;
  logic        frame_mismatch;
  logic        malformed;
  logic        upstream_dropped;
  logic        upstream_cut;
  logic        local_break;
  logic [63:0] upstream_half;

  assign resync_request = (discard_hold & ~discard_taken) | tx_write_rst | local_overflow | gap_event;
  assign out_free = ~out_valid | ~ps_full;

  always_comb begin
    ps_consume       = 1'b0;
    emit             = 1'b0;
    emit_sof         = 1'b0;
    local_keep       = 1'b0;
    upstream_keep    = 1'b0;
    head_drop        = 1'b0;
    frame_mismatch   = 1'b0;
    malformed        = 1'b0;
    upstream_dropped = 1'b0;
    orphan           = 1'b0;

    // Local side resync, never on a head that is being flushed
    if (local_discard && head_valid && !flush) begin
      if (head_first) begin
        local_keep = 1'b1;
      end else begin
        head_drop = 1'b1;
      end
    end

    if (chain_head) begin
      // Head chip, records leave alone and received sums are dropped
      if (ps_word) begin
        ps_consume       = 1'b1;
        upstream_dropped = rx_sor;
      end
      if (head_valid && !local_discard && out_free && !resync_request && (in_record || !flush)) begin
        emit     = 1'b1;
        emit_sof = head_first & ~in_record;
      end
    end else if (ps_word && !resync_request) begin
      if (upstream_discard) begin
        if (rx_sor && rx_sof) begin
          upstream_keep = 1'b1;
        end else begin
          ps_consume       = 1'b1;
          upstream_dropped = rx_sor;
        end
      end else if (in_record) begin
        if (rx_sor) begin
          malformed = 1'b1;
        end else if (out_free) begin
          emit       = 1'b1;
          ps_consume = 1'b1;
        end
      end else if (!rx_sor) begin
        malformed  = 1'b1;
        ps_consume = 1'b1;
      end else if (align_empty) begin
        // Local records always lead, so this one has lost its partner
        orphan           = 1'b1;
        ps_consume       = 1'b1;
        upstream_dropped = 1'b1;
      end else if (head_valid && !local_discard && !flush) begin
        if (rx_sof != head_first) begin
          frame_mismatch = 1'b1;
        end else if (out_free) begin
          emit       = 1'b1;
          emit_sof   = rx_sof;
          ps_consume = 1'b1;
        end
      end
    end
  end

  // A record cut off by a resync or a stale flush is dropped on both sides.
  // Its first word stays unpublished in the transmit ring, and the upstream
  // half still to come is discarded without a count, so the upstream record
  // is counted at the cut.
  assign resync = resync_request | frame_mismatch | malformed;
  assign abandon = resync & in_record;
  assign flush_cut = flush & in_record & ~emit & ~resync;
  assign upstream_cut = ~chain_head & (abandon | flush_cut);
  assign head_pop = head_drop | abandon | (emit & in_record);
  assign head_shift = emit & ~in_record;

  // A sample or receive reset and a refused local record break the pairing
  // of every record held, so the alignment buffer is emptied in the next
  // cycle and no first record stored before can pair afterwards. The
  // schedule's partner timeout empties it as well. A fault in the upstream
  // stream keeps the held records, because the next local first record or
  // the timeout flushes any whose partner was lost before the next upstream
  // first record arrives.
  always_ff @(posedge chain_clk) begin
    if (core_rst) begin
      local_break <= 1'b0;
    end else begin
      local_break <= (discard_hold & ~discard_taken) | local_overflow;
    end
  end

  assign drop_all = local_break | lost_request;

  // Core reset leaves both sides discarding to the next first record,
  // because the rest of a record cut by the reset can still arrive.
  always_ff @(posedge chain_clk) begin
    if (core_rst) begin
      local_discard    <= 1'b1;
      upstream_discard <= 1'b1;
      in_record        <= 1'b0;
    end else if (resync) begin
      local_discard    <= 1'b1;
      upstream_discard <= 1'b1;
      in_record        <= 1'b0;
    end else begin
      if (local_keep) begin
        local_discard <= 1'b0;
      end
      if (upstream_keep) begin
        upstream_discard <= 1'b0;
      end
      if (orphan || flush_cut) begin
        upstream_discard <= 1'b1;
      end
      if (flush_cut) begin
        in_record <= 1'b0;
      end else if (emit) begin
        in_record <= ~in_record;
      end
    end
  end

  // ==========================================================================
  // Saturating add and output register
  // ==========================================================================

  // The register holds the raw field sums and saturation follows it on the
  // way into the transmit register file, which keeps the add inside one
  // cycle behind the dispatch.

  assign upstream_half = chain_head ? 64'd0 : rx_data;

  always_ff @(posedge chain_clk) begin
    if (core_rst || tx_write_rst) begin
      out_valid <= 1'b0;
    end else if (emit) begin
      out_valid <= 1'b1;
    end else if (!ps_full) begin
      out_valid <= 1'b0;
    end
    if (emit) begin
      out_sum  <= add_fields(head_word, upstream_half);
      out_sor  <= ~in_record;
      out_sof  <= emit_sof;
    end
  end

  assign out_data = saturate(out_sum);

  // ==========================================================================
  // Transmit buffer
  // ==========================================================================

  logic gram_full;
  logic tx_write_busy;

  ucn_link_tx u_link_tx (
    .chain_clk    (chain_clk),
    .tx_write_rst (tx_write_rst),
    .ps_write     (out_valid),
    .ps_data      (out_data),
    .ps_sor       (out_sor),
    .ps_sof       (out_sof),
    .ps_full      (ps_full),
    .gram_write   (gram_tx_valid),
    .gram_data    (gram_tx_data),
    .gram_sor     (gram_tx_sor),
    .gram_sof     (gram_tx_sof),
    .gram_epoch   (gram_tx_epoch),
    .gram_full    (gram_full),
    .write_busy   (tx_write_busy),
    .chain_tx_clk (chain_tx_clk),
    .tx_read_rst  (tx_read_rst),
    .link_tx_data (link_tx_data),
    .link_tx_ctl  (link_tx_ctl)
  );

  assign gram_tx_ready = ~gram_full;

  // ==========================================================================
  // Counter pulses and busy
  // ==========================================================================

  logic [9:0] flush_dropped;
  logic [1:0] single_dropped;
  logic [9:0] local_drop_backlog;

  // A flush drops many records in one cycle, and an overflow can meet a head
  // drop, so the drops collect in a backlog that leaves as one pulse a cycle.
  always_ff @(posedge chain_clk) begin
    if (core_rst) begin
      frame_error        <= 1'b0;
      flush_dropped      <= '0;
      single_dropped     <= '0;
      local_drop_backlog <= '0;
      local_drop         <= 1'b0;
      upstream_drop      <= 1'b0;
      record_sent        <= 1'b0;
    end else begin
      frame_error        <= frame_mismatch;
      flush_dropped      <= flush ? flush_count : 10'd0;
      single_dropped     <= {1'b0, head_drop | abandon | (flush & head_valid & ~head_pop)} + {1'b0, local_overflow};
      local_drop_backlog <= local_drop_backlog + flush_dropped + 10'(single_dropped) - 10'(local_drop_backlog != '0);
      local_drop         <= (local_drop_backlog != '0);
      upstream_drop      <= upstream_dropped | upstream_cut;
      record_sent        <= emit & in_record;
    end
  end

  // Waiting for upstream words is not busy, because they wake the gate
  // through the receive monitor.
  assign busy = rx_read_busy | out_valid | tx_write_busy | (align_busy & (chain_head | local_discard))
              | (discard_hold & ~discard_taken) | lost_request | local_break
              | frame_error | local_drop | (flush_dropped != '0) | (single_dropped != '0)
              | (local_drop_backlog != '0) | upstream_drop | record_sent;

endmodule
