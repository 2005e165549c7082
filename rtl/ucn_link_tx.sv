// ============================================================================
// ucn_link_tx.sv  Link transmit elastic buffer, two rings
// ============================================================================

module ucn_link_tx (
  input  logic        chain_clk,
  input  logic        tx_write_rst,
  input  logic        ps_write,
  input  logic [63:0] ps_data,
  input  logic        ps_sor,
  input  logic        ps_sof,
  output logic        ps_full,
  input  logic        gram_write,
  input  logic [63:0] gram_data,
  input  logic        gram_sor,
  input  logic        gram_sof,
  input  logic        gram_epoch,
  output logic        gram_full,
  output logic        write_busy,
  input  logic        chain_tx_clk,
  input  logic        tx_read_rst,
  output logic [63:0] link_tx_data,
  output logic [4:0]  link_tx_ctl
);

  localparam int POINTER_BITS = 6;
  localparam int RECORD_BITS  = 5;

  // ==========================================================================
  // Write side, chain_clk
  // ==========================================================================

  logic [RECORD_BITS-1:0]  ps_write_binary;
  logic [RECORD_BITS-1:0]  ps_write_gray;
  logic [RECORD_BITS-1:0]  ps_read_gray;
  logic [RECORD_BITS-1:0]  ps_read_gray_core;
  logic [POINTER_BITS-1:0] gram_write_binary;
  logic [POINTER_BITS-1:0] gram_write_gray;
  logic [POINTER_BITS-1:0] gram_read_gray;
  logic [POINTER_BITS-1:0] gram_read_gray_core;
  logic                    ps_accept;
  logic                    ps_publish;
  logic                    gram_ring_full;
  logic                    gram_drain;
  logic                    stage_valid;
  logic [63:0]             stage_data;
  logic [2:0]              stage_tag;
  logic                    ps_first [0:15];
  logic [2:0]              gram_tag [0:31];

  ucn_sync #(
    .WIDTH (RECORD_BITS + POINTER_BITS)
  ) u_read_pointer_sync (
    .clk      (chain_clk),
    .data_in  ({ps_read_gray, gram_read_gray}),
    .data_out ({ps_read_gray_core, gram_read_gray_core})
  );

  // The partial-sum ring counts whole records. Word 0 is written at the
  // record's even entry but the pointer moves only with word 1, so a record
  // cut by a resync is never visible to the read side and its word 0 is
  // overwritten by the next record.
  assign ps_full = tx_write_rst | (ps_write_gray == {~ps_read_gray_core[4:3], ps_read_gray_core[2:0]});
  assign ps_accept = ps_write & ~ps_full;
  assign ps_publish = ps_accept & ~ps_sor;

  // A Gram word waits one cycle in the stage register, because partial-sum
  // words take the single write port first.
  assign gram_ring_full = (gram_write_gray == {~gram_read_gray_core[5:4], gram_read_gray_core[3:0]});
  assign gram_drain = stage_valid & ~ps_accept & ~gram_ring_full & ~tx_write_rst;
  assign gram_full = tx_write_rst | stage_valid;
  assign write_busy = stage_valid;

  always_ff @(posedge chain_clk) begin
    if (tx_write_rst) begin
      stage_valid <= 1'b0;
    end else if (gram_write && !stage_valid) begin
      stage_valid <= 1'b1;
    end else if (gram_drain) begin
      stage_valid <= 1'b0;
    end
    if (gram_write && !stage_valid) begin
      stage_data <= gram_data;
      stage_tag  <= {gram_epoch, gram_sof, gram_sor};
    end
  end

  ucn_gray_pointer #(
    .WIDTH (RECORD_BITS)
  ) u_ps_write_pointer (
    .clk       (chain_clk),
    .rst       (tx_write_rst),
    .increment (ps_publish),
    .binary    (ps_write_binary),
    .gray      (ps_write_gray),
    .gray_next ()
  );

  ucn_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_gram_write_pointer (
    .clk       (chain_clk),
    .rst       (tx_write_rst),
    .increment (gram_drain),
    .binary    (gram_write_binary),
    .gray      (gram_write_gray),
    .gray_next ()
  );

  // Framing tags, start of frame per record and {epoch, sof, sor} per word
  always_ff @(posedge chain_clk) begin
    if (ps_accept && ps_sor) begin
      ps_first[ps_write_binary[3:0]] <= ps_sof;
    end
    if (gram_drain) begin
      gram_tag[gram_write_binary[4:0]] <= stage_tag;
    end
  end

  // ==========================================================================
  // Read side, chain_tx_clk
  // ==========================================================================

  logic [RECORD_BITS-1:0]  ps_read_binary;
  logic [POINTER_BITS-1:0] gram_read_binary;
  logic [RECORD_BITS-1:0]  ps_write_gray_tx;
  logic [POINTER_BITS-1:0] gram_write_gray_tx;
  logic                    ps_second;
  logic                    reset_seen;
  logic                    ps_send;
  logic                    gram_send;
  logic                    send_valid;
  logic [4:0]              send_ctl;
  logic [5:0]              write_address;
  logic [5:0]              read_address;
  logic [63:0]             read_data;

  ucn_sync #(
    .WIDTH (RECORD_BITS + POINTER_BITS)
  ) u_write_pointer_sync (
    .clk      (chain_tx_clk),
    .data_in  ({ps_write_gray, gram_write_gray}),
    .data_out ({ps_write_gray_tx, gram_write_gray_tx})
  );

  // Partial sums go first. Word 1 follows word 0 in the next cycle even when
  // a reset has just risen, so the link never carries half a record. The
  // send pipeline behind the read is not reset for the same reason, and it
  // clears itself within two cycles of a reset.
  assign ps_send = ps_second | ((ps_write_gray_tx != ps_read_gray) & ~tx_read_rst);
  assign gram_send = (gram_write_gray_tx != gram_read_gray) & ~ps_send & ~tx_read_rst;

  always_ff @(posedge chain_tx_clk) begin
    reset_seen <= tx_read_rst;
    if (tx_read_rst && reset_seen) begin
      ps_second <= 1'b0;
    end else begin
      ps_second <= ps_send & ~ps_second;
    end
  end

  ucn_gray_pointer #(
    .WIDTH (RECORD_BITS)
  ) u_ps_read_pointer (
    .clk       (chain_tx_clk),
    .rst       (tx_read_rst & ~ps_second),
    .increment (ps_second),
    .binary    (ps_read_binary),
    .gray      (ps_read_gray),
    .gray_next ()
  );

  ucn_gray_pointer #(
    .WIDTH (POINTER_BITS)
  ) u_gram_read_pointer (
    .clk       (chain_tx_clk),
    .rst       (tx_read_rst),
    .increment (gram_send),
    .binary    (gram_read_binary),
    .gray      (gram_read_gray),
    .gray_next ()
  );

  // Entries 0 to 31 hold partial sums, 32 to 63 Gram words
  assign write_address = ps_accept ? {1'b0, ps_write_binary[3:0], ~ps_sor} : {1'b1, gram_write_binary[4:0]};
  assign read_address = ps_send ? {1'b0, ps_read_binary[3:0], ps_second} : {1'b1, gram_read_binary[4:0]};

  ucn_link_regfile u_tx_buf (
    .write_clk     (chain_clk),
    .write_enable  (ps_accept | gram_drain),
    .write_address (write_address),
    .write_data    (ps_accept ? ps_data : stage_data),
    .read_clk      (chain_tx_clk),
    .read_enable   (ps_send | gram_send),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Control {epoch, sof, sor, kind, valid} follows the read by one cycle
  always_ff @(posedge chain_tx_clk) begin
    send_valid <= ps_send | gram_send;
    if (ps_send) begin
      send_ctl <= {1'b0, ps_first[ps_read_binary[3:0]] & ~ps_second, ~ps_second, 2'b01};
    end else if (gram_send) begin
      send_ctl <= {gram_tag[gram_read_binary[4:0]], 2'b11};
    end else begin
      send_ctl <= '0;
    end
    link_tx_ctl <= send_ctl;
  end

  // Link output register, zero while idle
  always_ff @(posedge chain_tx_clk) begin
    if (send_valid) begin
      link_tx_data <= read_data;
    end else begin
      link_tx_data <= '0;
    end
  end

endmodule
