// ============================================================================
// ucn_link_rx.sv  Link receive elastic buffer
// ============================================================================

module ucn_link_rx (
  input  logic        chain_rx_clk,
  input  logic        rx_write_rst,
  input  logic [63:0] link_rx_data,
  input  logic [4:0]  link_rx_ctl,
  input  logic        core_clk,
  input  logic        chain_clk,
  input  logic        rx_read_rst,
  output logic        rx_not_empty,
  output logic        rx_drop,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic        word_kind,
  output logic        word_sor,
  output logic        word_sof,
  output logic        word_epoch,
  output logic        word_gap,
  output logic        read_busy
);

  localparam int POINTER_BITS = 7;

  // ==========================================================================
  // Write side, chain_rx_clk
  // ==========================================================================

  logic [63:0]             input_data;
  logic [4:0]              input_ctl;
  logic [POINTER_BITS-1:0] write_binary;
  logic [POINTER_BITS-1:0] write_gray;
  logic [POINTER_BITS-1:0] retire_gray;
  logic [POINTER_BITS-1:0] retire_gray_rx;
  logic                    full;
  logic                    write_accept;
  logic                    write_drop;
  logic                    gap_pending;
  logic                    drop_toggle;
  logic [4:0]              tag [0:63];

  // Link input registers
  always_ff @(posedge chain_rx_clk) begin
    input_data <= link_rx_data;
    if (rx_write_rst) begin
      input_ctl <= '0;
    end else begin
      input_ctl <= link_rx_ctl;
    end
  end

  ucn_sync #(
    .WIDTH (POINTER_BITS)
  ) u_retire_pointer_sync (
    .clk      (chain_rx_clk),
    .data_in  (retire_gray),
    .data_out (retire_gray_rx)
  );

  assign full = (write_gray == {~retire_gray_rx[6:5], retire_gray_rx[4:0]});
  assign write_accept = input_ctl[0] & ~full & ~rx_write_rst;
  assign write_drop = input_ctl[0] & full & ~rx_write_rst;

  ucn_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer (
    .clk       (chain_rx_clk),
    .rst       (rx_write_rst),
    .increment (write_accept),
    .binary    (write_binary),
    .gray      (write_gray),
    .gray_next ()
  );

  // Gap flag goes with the first word written after a drop
  always_ff @(posedge chain_rx_clk) begin
    if (rx_write_rst) begin
      gap_pending <= 1'b0;
      drop_toggle <= 1'b0;
    end else begin
      if (write_drop) begin
        gap_pending <= 1'b1;
      end else if (write_accept) begin
        gap_pending <= 1'b0;
      end
      drop_toggle <= drop_toggle ^ write_drop;
    end
  end

  // Framing tags {gap, epoch, sof, sor, kind}
  always_ff @(posedge chain_rx_clk) begin
    if (write_accept) begin
      tag[write_binary[5:0]] <= {gap_pending, input_ctl[4:1]};
    end
  end

  // ==========================================================================
  // Wake monitor and drop count, ungated core_clk
  // ==========================================================================

  logic [POINTER_BITS-1:0] write_gray_core;
  logic [POINTER_BITS-1:0] write_level;
  logic [POINTER_BITS-1:0] retire_binary;
  logic [POINTER_BITS-1:0] write_level_next;
  logic                    drop_toggle_core;
  logic                    drop_toggle_seen;

  ucn_sync #(
    .WIDTH (POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (core_clk),
    .data_in  (write_gray),
    .data_out (write_gray_core)
  );

  ucn_sync #(
    .WIDTH (1)
  ) u_drop_sync (
    .clk      (core_clk),
    .data_in  (drop_toggle),
    .data_out (drop_toggle_core)
  );

  // Gray to binary
  always_comb begin
    write_level_next[POINTER_BITS-1] = write_gray_core[POINTER_BITS-1];
    for (int i = POINTER_BITS - 2; i >= 0; i--) begin
      write_level_next[i] = write_level_next[i+1] ^ write_gray_core[i];
    end
  end

  // The synchronizers run on the ungated clock, so the schedule sees new
  // words while the chain gate is closed.
  always_ff @(posedge core_clk) begin
    drop_toggle_seen <= drop_toggle_core;
    if (rx_read_rst) begin
      write_level  <= '0;
      rx_not_empty <= 1'b0;
      rx_drop      <= 1'b0;
    end else begin
      write_level  <= write_level_next;
      rx_not_empty <= (write_level != retire_binary);
      rx_drop      <= drop_toggle_core ^ drop_toggle_seen;
    end
  end

  // ==========================================================================
  // Read side, chain_clk
  // ==========================================================================

  logic [POINTER_BITS-1:0] read_binary;
  logic [1:0]              in_flight;
  logic                    read_issue;
  logic                    read_pending;
  logic [4:0]              read_tag;
  logic [63:0]             read_data;
  logic                    word_pop;
  logic                    spare_valid;
  logic [63:0]             spare_data;
  logic [4:0]              spare_tag;

  // Two words at most between the issue and the output
  assign in_flight = 2'(word_valid) + 2'(spare_valid) + 2'(read_pending);
  assign read_issue = (write_level != read_binary) & (in_flight < 2'd2) & ~rx_read_rst;

  ucn_link_regfile u_rx_buf (
    .write_clk     (chain_rx_clk),
    .write_enable  (write_accept),
    .write_address (write_binary[5:0]),
    .write_data    (input_data),
    .read_clk      (chain_clk),
    .read_enable   (read_issue),
    .read_address  (read_binary[5:0]),
    .read_data     (read_data)
  );

  always_ff @(posedge chain_clk) begin
    read_tag <= tag[read_binary[5:0]];
    if (rx_read_rst) begin
      read_binary  <= '0;
      read_pending <= 1'b0;
    end else begin
      read_binary  <= read_binary + POINTER_BITS'(read_issue);
      read_pending <= read_issue;
    end
  end

  // Output register and one spare entry
  assign word_pop = word_valid & word_ready;

  always_ff @(posedge chain_clk) begin
    if (rx_read_rst) begin
      word_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      if (!word_valid || word_pop) begin
        word_valid  <= spare_valid | read_pending;
        spare_valid <= spare_valid & read_pending;
      end else begin
        spare_valid <= spare_valid | read_pending;
      end
    end
  end

  always_ff @(posedge chain_clk) begin
    if ((!word_valid || word_pop) && (spare_valid || read_pending)) begin
      if (spare_valid) begin
        word_data                                             <= spare_data;
        {word_gap, word_epoch, word_sof, word_sor, word_kind} <= spare_tag;
      end else begin
        word_data                                             <= read_data;
        {word_gap, word_epoch, word_sof, word_sor, word_kind} <= read_tag;
      end
    end
    if (read_pending && (spare_valid || (word_valid && !word_pop))) begin
      spare_data <= read_data;
      spare_tag  <= read_tag;
    end
  end

  ucn_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_retire_pointer (
    .clk       (chain_clk),
    .rst       (rx_read_rst),
    .increment (word_pop),
    .binary    (retire_binary),
    .gray      (retire_gray),
    .gray_next ()
  );

  assign read_busy = word_valid | read_pending;

endmodule
