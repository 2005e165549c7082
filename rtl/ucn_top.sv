// ============================================================================
// ucn_top.sv  Uplink combiner node, block top level
// ============================================================================

module ucn_top (
  input  logic                             core_clk,
  input  logic                             adc_clk,
  input  logic                             chain_rx_clk,
  input  logic                             chain_tx_clk,
  input  logic                             rst_core_n,
  input  logic                             rst_adc_n,
  input  logic                             rst_chain_rx_n,
  input  logic                             rst_chain_tx_n,
  input  logic                             test_mode,
  input  logic                             scan_en,
  input  logic [ucn_pkg::SCAN_CHAINS-1:0]  scan_in,
  output logic [ucn_pkg::SCAN_CHAINS-1:0]  scan_out,
  output logic                             cfg_phase,

  // West edge, adc_clk
  input  logic [191:0]                     sample_data,
  input  logic [7:0]                       sample_valid,

  // East edge, chain_rx_clk and chain_tx_clk
  input  logic [63:0]                      link_rx_data,
  input  logic [4:0]                       link_rx_ctl,
  output logic [63:0]                      link_tx_data,
  output logic [4:0]                       link_tx_ctl,

  // North edge, cfg_clk
  input  logic [11:0]                      axi_awaddr,
  input  logic                             axi_awvalid,
  output logic                             axi_awready,
  input  logic [31:0]                      axi_wdata,
  input  logic [3:0]                       axi_wstrb,
  input  logic                             axi_wvalid,
  output logic                             axi_wready,
  output logic [1:0]                       axi_bresp,
  output logic                             axi_bvalid,
  input  logic                             axi_bready,
  input  logic [11:0]                      axi_araddr,
  input  logic                             axi_arvalid,
  output logic                             axi_arready,
  output logic [31:0]                      axi_rdata,
  output logic [1:0]                       axi_rresp,
  output logic                             axi_rvalid,
  input  logic                             axi_rready,

  // North edge, core_clk
  input  logic [95:0]                      est_data,
  input  logic                             est_valid,
  input  logic                             est_last,
  output logic                             est_ready
);

  localparam int LANES       = ucn_pkg::LANES;
  localparam int LANE_CHAINS = ucn_pkg::LANE_CHAINS;

  // ==========================================================================
  // Reset synchronizers
  // ==========================================================================

  logic core_rst;
  logic cfg_rst;
  logic core_rst_adc;
  logic core_rst_rx;
  logic core_rst_tx;
  logic adc_rst;
  logic adc_rst_core;
  logic rx_rst;
  logic rx_rst_core;
  logic tx_rst;
  logic tx_rst_core;
  logic cfg_clk;

  ucn_reset_sync u_core_rst_sync     (.clk (core_clk),     .rst_n_in (rst_core_n),     .rst_out (core_rst));
  ucn_reset_sync u_cfg_rst_sync      (.clk (cfg_clk),      .rst_n_in (rst_core_n),     .rst_out (cfg_rst));
  ucn_reset_sync u_core_rst_adc_sync (.clk (adc_clk),      .rst_n_in (rst_core_n),     .rst_out (core_rst_adc));
  ucn_reset_sync u_core_rst_rx_sync  (.clk (chain_rx_clk), .rst_n_in (rst_core_n),     .rst_out (core_rst_rx));
  ucn_reset_sync u_core_rst_tx_sync  (.clk (chain_tx_clk), .rst_n_in (rst_core_n),     .rst_out (core_rst_tx));
  ucn_reset_sync u_adc_rst_sync      (.clk (adc_clk),      .rst_n_in (rst_adc_n),      .rst_out (adc_rst));
  ucn_reset_sync u_adc_rst_core_sync (.clk (core_clk),     .rst_n_in (rst_adc_n),      .rst_out (adc_rst_core));
  ucn_reset_sync u_rx_rst_sync       (.clk (chain_rx_clk), .rst_n_in (rst_chain_rx_n), .rst_out (rx_rst));
  ucn_reset_sync u_rx_rst_core_sync  (.clk (core_clk),     .rst_n_in (rst_chain_rx_n), .rst_out (rx_rst_core));
  ucn_reset_sync u_tx_rst_sync       (.clk (chain_tx_clk), .rst_n_in (rst_chain_tx_n), .rst_out (tx_rst));
  ucn_reset_sync u_tx_rst_core_sync  (.clk (core_clk),     .rst_n_in (rst_chain_tx_n), .rst_out (tx_rst_core));

  // Each side of a two-clock buffer is held while either side is in reset
  logic lane_core_rst;
  logic lane_adc_rst;
  logic rx_write_rst;
  logic rx_read_rst;
  logic tx_write_rst;
  logic tx_read_rst;

  // The core_clk readers of the adc and receive domains stay in reset until
  // the write side's reset has been seen in core_clk once since the core
  // reset. Otherwise a write side that keeps unknown pointers and status
  // from before any reset reaches core_clk logic that its own reset does
  // not clear.
  logic [3:0] write_rst_core;
  logic       adc_write_rst_core;
  logic       rx_write_rst_core;
  logic [3:0] adc_write_rst_history;
  logic [3:0] rx_write_rst_history;
  logic       adc_write_rst_held;
  logic       rx_write_rst_held;
  logic       adc_reset_seen;
  logic       rx_reset_seen;
  logic       adc_hold_core;
  logic       rx_hold_core;

  ucn_sync #(.WIDTH(4)) u_write_rst_sync (
    .clk      (core_clk),
    .data_in  ({adc_rst, core_rst_adc, rx_rst, core_rst_rx}),
    .data_out (write_rst_core)
  );

  assign adc_write_rst_core = write_rst_core[3] | write_rst_core[2];
  assign rx_write_rst_core  = write_rst_core[1] | write_rst_core[0];

  // Held four more cycles, so that a core reset whose release reaches
  // core_clk up to 5 ns after the write side's still sees it and does not
  // clear the flag again
  always_ff @(posedge core_clk) begin
    adc_write_rst_history <= {adc_write_rst_history[2:0], adc_write_rst_core};
    rx_write_rst_history  <= {rx_write_rst_history[2:0], rx_write_rst_core};
  end

  assign adc_write_rst_held = adc_write_rst_core | (|adc_write_rst_history);
  assign rx_write_rst_held  = rx_write_rst_core | (|rx_write_rst_history);

  always_ff @(posedge core_clk) begin
    if (adc_write_rst_held) begin
      adc_reset_seen <= 1'b1;
    end else if (core_rst) begin
      adc_reset_seen <= 1'b0;
    end
    if (rx_write_rst_held) begin
      rx_reset_seen <= 1'b1;
    end else if (core_rst) begin
      rx_reset_seen <= 1'b0;
    end
  end

  assign adc_hold_core = adc_rst_core | ~adc_reset_seen;
  assign rx_hold_core  = rx_rst_core | ~rx_reset_seen;

  assign lane_core_rst = core_rst | adc_hold_core;
  assign lane_adc_rst  = adc_rst | core_rst_adc;
  assign rx_write_rst  = rx_rst | core_rst_rx;
  assign rx_read_rst   = core_rst | rx_hold_core;
  assign tx_write_rst  = core_rst | tx_rst_core;
  assign tx_read_rst   = tx_rst | core_rst_tx;

  // ==========================================================================
  // Trunk root
  // ==========================================================================

  logic [ucn_pkg::GATES-1:0] gate_request;
  logic [LANES-1:0]          lane_clk;
  logic                      gram_clk;
  logic                      chain_clk;

  ucn_root_cluster u_root_cluster (
    .core_clk     (core_clk),
    .rst_core_n   (rst_core_n),
    .core_rst     (core_rst),
    .test_mode    (test_mode),
    .gate_request (gate_request),
    .cfg_clk      (cfg_clk),
    .cfg_phase    (cfg_phase),
    .lane_clk     (lane_clk),
    .gram_clk     (gram_clk),
    .chain_clk    (chain_clk)
  );

  // ==========================================================================
  // Registers
  // ==========================================================================

  logic        uplink_enable;
  logic        chain_head;
  logic [7:0]  lane_enable_request;
  logic [23:0] slot_cycles;
  logic [23:0] uplink_cycles;
  logic [23:0] marker_offset;
  logic [15:0] slot_samples;
  logic        tap_arm;
  logic        window;
  logic        writer_busy_status;
  logic        tap_armed;
  logic        tap_loading;
  logic        tap_loaded;
  logic        gram_pending;
  logic        gram_epoch;
  logic        gram_epoch_known;
  logic [7:0]  lane_enable;
  logic        frame_error;
  logic        marker_error;
  logic        rx_drop;
  logic        local_drop;
  logic        upstream_drop;
  logic        gram_drop;
  logic        gram_discard;
  logic        record_sent;
  logic        frame_sent;
  logic        store_request;
  logic        store_write;
  logic [7:0]  store_address;
  logic [31:0] store_write_data;
  logic        store_grant;
  logic [31:0] store_read_data;

  // axi_wstrb is not used because every write is a whole word
  ucn_registers u_registers (
    .core_clk            (core_clk),
    .core_rst            (core_rst),
    .cfg_clk             (cfg_clk),
    .cfg_rst             (cfg_rst),
    .cfg_phase           (cfg_phase),
    .axi_awaddr          (axi_awaddr),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_wdata           (axi_wdata),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_bresp           (axi_bresp),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_araddr          (axi_araddr),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .uplink_enable       (uplink_enable),
    .chain_head          (chain_head),
    .lane_enable_request (lane_enable_request),
    .slot_cycles         (slot_cycles),
    .uplink_cycles       (uplink_cycles),
    .marker_offset       (marker_offset),
    .slot_samples        (slot_samples),
    .tap_arm             (tap_arm),
    .window              (window),
    .writer_busy         (writer_busy_status),
    .tap_armed           (tap_armed),
    .tap_loading         (tap_loading),
    .tap_loaded          (tap_loaded),
    .gram_pending        (gram_pending),
    .gram_epoch          (gram_epoch),
    .gram_epoch_known    (gram_epoch_known),
    .lane_enable         (lane_enable),
    .frame_error         (frame_error),
    .marker_error        (marker_error),
    .rx_drop             (rx_drop),
    .local_drop          (local_drop),
    .upstream_drop       (upstream_drop),
    .gram_drop           (gram_drop),
    .gram_discard        (gram_discard),
    .record_sent         (record_sent),
    .frame_sent          (frame_sent),
    .store_request       (store_request),
    .store_write         (store_write),
    .store_address       (store_address),
    .store_write_data    (store_write_data),
    .store_grant         (store_grant),
    .store_read_data     (store_read_data)
  );

  // ==========================================================================
  // Slot schedule
  // ==========================================================================

  logic [15:0]      slot_length;
  logic             partners_lost;
  logic             writer_busy;
  logic             writer_marker;
  logic             writer_error;
  logic [LANES-1:0] sample_ready;
  logic [LANES-1:0] round_start;
  logic             round_first;
  logic             tap_swap;
  logic             load_start;
  logic             load_active;
  logic             load_done;
  logic             rx_not_empty;
  logic             est_valid_seen;
  logic             chain_busy;
  logic             gram_busy;

  // Ungated copy of est_valid that wakes the Gram gate
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      est_valid_seen <= 1'b0;
    end else begin
      est_valid_seen <= est_valid;
    end
  end

  ucn_schedule u_schedule (
    .clk                 (core_clk),
    .core_rst            (core_rst),
    .adc_rst_core        (adc_hold_core),
    .rx_rst_core         (rx_hold_core),
    .tx_rst_core         (tx_rst_core),
    .uplink_enable       (uplink_enable),
    .lane_enable_request (lane_enable_request),
    .slot_cycles         (slot_cycles),
    .uplink_cycles       (uplink_cycles),
    .marker_offset       (marker_offset),
    .slot_samples        (slot_samples),
    .slot_length         (slot_length),
    .tap_arm             (tap_arm),
    .writer_busy         (writer_busy),
    .writer_marker       (writer_marker),
    .writer_error        (writer_error),
    .window              (window),
    .lane_enable         (lane_enable),
    .sample_ready        (sample_ready),
    .round_start         (round_start),
    .round_first         (round_first),
    .tap_swap            (tap_swap),
    .load_start          (load_start),
    .load_active         (load_active),
    .load_done           (load_done),
    .rx_not_empty        (rx_not_empty),
    .est_valid           (est_valid_seen),
    .chain_busy          (chain_busy),
    .gram_busy           (gram_busy),
    .gram_pending        (gram_pending),
    .gate_request        (gate_request),
    .status_writer_busy  (writer_busy_status),
    .status_tap_armed    (tap_armed),
    .status_tap_loading  (tap_loading),
    .status_tap_loaded   (tap_loaded),
    .marker_error        (marker_error),
    .partners_lost       (partners_lost)
  );

  // ==========================================================================
  // Sample writer, adc_clk
  // ==========================================================================

  logic [LANES-1:0]    sample_write;
  logic [LANES*24-1:0] lane_samples;

  ucn_slot_writer u_slot_writer (
    .adc_clk      (adc_clk),
    .rst          (lane_adc_rst),
    .sample_data  (sample_data),
    .sample_valid (sample_valid),
    .window       (window),
    .lane_enable  (lane_enable),
    .slot_samples (slot_length),
    .sample_write (sample_write),
    .lane_data    (lane_samples),
    .marker       (writer_marker),
    .marker_error (writer_error),
    .busy         (writer_busy)
  );

  // ==========================================================================
  // Tap store and loader
  // ==========================================================================

  logic             tap_enable;
  logic             tap_ram_write;
  logic [7:0]       tap_address;
  logic [31:0]      tap_write_data;
  logic [LANES-1:0] tap_write;
  logic [4:0]       tap_addr;
  logic [23:0]      tap_data;

  ucn_tap_loader u_tap_loader (
    .clk            (core_clk),
    .rst            (core_rst),
    .load_start     (load_start),
    .load_active    (load_active),
    .load_done      (load_done),
    .reg_enable     (store_request),
    .reg_write      (store_write),
    .reg_address    (store_address),
    .reg_write_data (store_write_data),
    .reg_grant      (store_grant),
    .ram_enable     (tap_enable),
    .ram_write      (tap_ram_write),
    .ram_address    (tap_address),
    .ram_write_data (tap_write_data),
    .ram_read_data  (store_read_data),
    .tap_write      (tap_write),
    .tap_addr       (tap_addr),
    .tap_data       (tap_data)
  );

  ucn_tap_ram u_tap_ram (
    .clk        (core_clk),
    .enable     (tap_enable),
    .write      (tap_ram_write),
    .address    (tap_address),
    .write_data (tap_write_data),
    .read_data  (store_read_data)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================

  logic [LANES*128-1:0] lane_sum;
  logic [LANES-1:0]     lane_valid;
  logic [LANES-1:0]     lane_first;

  ucn_lane u_lane0 (
    .core_clk     (lane_clk[0]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[0*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[0*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[0]),
    .sample_data  (lane_samples[23:0]),
    .sample_ready (sample_ready[0]),
    .round_start  (round_start[0]),
    .round_first  (round_first),
    .tap_write    (tap_write[0]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[127:0]),
    .lane_valid   (lane_valid[0]),
    .lane_first   (lane_first[0])
  );

  ucn_lane u_lane1 (
    .core_clk     (lane_clk[1]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[1*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[1*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[1]),
    .sample_data  (lane_samples[47:24]),
    .sample_ready (sample_ready[1]),
    .round_start  (round_start[1]),
    .round_first  (round_first),
    .tap_write    (tap_write[1]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[255:128]),
    .lane_valid   (lane_valid[1]),
    .lane_first   (lane_first[1])
  );

  ucn_lane u_lane2 (
    .core_clk     (lane_clk[2]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[2*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[2*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[2]),
    .sample_data  (lane_samples[71:48]),
    .sample_ready (sample_ready[2]),
    .round_start  (round_start[2]),
    .round_first  (round_first),
    .tap_write    (tap_write[2]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[383:256]),
    .lane_valid   (lane_valid[2]),
    .lane_first   (lane_first[2])
  );

  ucn_lane u_lane3 (
    .core_clk     (lane_clk[3]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[3*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[3]),
    .sample_data  (lane_samples[95:72]),
    .sample_ready (sample_ready[3]),
    .round_start  (round_start[3]),
    .round_first  (round_first),
    .tap_write    (tap_write[3]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[511:384]),
    .lane_valid   (lane_valid[3]),
    .lane_first   (lane_first[3])
  );

  ucn_lane u_lane4 (
    .core_clk     (lane_clk[4]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[4*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[4*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[4]),
    .sample_data  (lane_samples[119:96]),
    .sample_ready (sample_ready[4]),
    .round_start  (round_start[4]),
    .round_first  (round_first),
    .tap_write    (tap_write[4]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[639:512]),
    .lane_valid   (lane_valid[4]),
    .lane_first   (lane_first[4])
  );

  ucn_lane u_lane5 (
    .core_clk     (lane_clk[5]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[5*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[5*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[5]),
    .sample_data  (lane_samples[143:120]),
    .sample_ready (sample_ready[5]),
    .round_start  (round_start[5]),
    .round_first  (round_first),
    .tap_write    (tap_write[5]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[767:640]),
    .lane_valid   (lane_valid[5]),
    .lane_first   (lane_first[5])
  );

  ucn_lane u_lane6 (
    .core_clk     (lane_clk[6]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[6*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[6*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[6]),
    .sample_data  (lane_samples[167:144]),
    .sample_ready (sample_ready[6]),
    .round_start  (round_start[6]),
    .round_first  (round_first),
    .tap_write    (tap_write[6]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[895:768]),
    .lane_valid   (lane_valid[6]),
    .lane_first   (lane_first[6])
  );

  ucn_lane u_lane7 (
    .core_clk     (lane_clk[7]),
    .adc_clk      (adc_clk),
    .core_rst     (lane_core_rst),
    .tap_rst      (core_rst),
    .adc_rst      (lane_adc_rst),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[7*LANE_CHAINS +: LANE_CHAINS]),
    .scan_out     (scan_out[7*LANE_CHAINS +: LANE_CHAINS]),
    .sample_write (sample_write[7]),
    .sample_data  (lane_samples[191:168]),
    .sample_ready (sample_ready[7]),
    .round_start  (round_start[7]),
    .round_first  (round_first),
    .tap_write    (tap_write[7]),
    .tap_addr     (tap_addr),
    .tap_data     (tap_data),
    .tap_swap     (tap_swap),
    .lane_sum     (lane_sum[1023:896]),
    .lane_valid   (lane_valid[7]),
    .lane_first   (lane_first[7])
  );

  // The top's own chains are stitched after synthesis
  assign scan_out[ucn_pkg::SCAN_CHAINS-1:LANES*LANE_CHAINS] = '0;

  // ==========================================================================
  // Lane-sum chain
  // ==========================================================================

  logic [127:0] local_sum;
  logic         local_valid;
  logic         local_first;

  ucn_lane_sum u_lane_sum (
    .clk         (chain_clk),
    .rst         (lane_core_rst),
    .lane_enable (lane_enable),
    .lane_sum    (lane_sum),
    .lane_valid  (lane_valid),
    .lane_first  (lane_first),
    .local_sum   (local_sum),
    .local_valid (local_valid),
    .local_first (local_first)
  );

  // ==========================================================================
  // Chain path and link buffers
  // ==========================================================================

  logic        gram_word_valid;
  logic        gram_word_ready;
  logic [63:0] gram_word_data;
  logic        gram_word_sor;
  logic        gram_word_sof;
  logic        gram_word_epoch;
  logic        gram_word_gap;
  logic        gram_tx_valid;
  logic        gram_tx_ready;
  logic [63:0] gram_tx_data;
  logic        gram_tx_sor;
  logic        gram_tx_sof;
  logic        gram_tx_epoch;

  ucn_chain_path u_chain_path (
    .core_clk        (core_clk),
    .chain_clk       (chain_clk),
    .chain_rx_clk    (chain_rx_clk),
    .chain_tx_clk    (chain_tx_clk),
    .core_rst        (core_rst),
    .rx_write_rst    (rx_write_rst),
    .rx_read_rst     (rx_read_rst),
    .tx_write_rst    (tx_write_rst),
    .tx_read_rst     (tx_read_rst),
    .chain_head      (chain_head),
    .adc_discard     (adc_hold_core),
    .rx_discard      (rx_hold_core),
    .partners_lost   (partners_lost),
    .link_rx_data    (link_rx_data),
    .link_rx_ctl     (link_rx_ctl),
    .link_tx_data    (link_tx_data),
    .link_tx_ctl     (link_tx_ctl),
    .local_valid     (local_valid),
    .local_first     (local_first),
    .local_sum       (local_sum),
    .gram_word_valid (gram_word_valid),
    .gram_word_ready (gram_word_ready),
    .gram_word_data  (gram_word_data),
    .gram_word_sor   (gram_word_sor),
    .gram_word_sof   (gram_word_sof),
    .gram_word_epoch (gram_word_epoch),
    .gram_word_gap   (gram_word_gap),
    .gram_tx_valid   (gram_tx_valid),
    .gram_tx_ready   (gram_tx_ready),
    .gram_tx_data    (gram_tx_data),
    .gram_tx_sor     (gram_tx_sor),
    .gram_tx_sof     (gram_tx_sof),
    .gram_tx_epoch   (gram_tx_epoch),
    .rx_not_empty    (rx_not_empty),
    .busy            (chain_busy),
    .frame_error     (frame_error),
    .rx_drop         (rx_drop),
    .local_drop      (local_drop),
    .upstream_drop   (upstream_drop),
    .record_sent     (record_sent)
  );

  // ==========================================================================
  // Gram engine
  // ==========================================================================

  ucn_gram_engine u_gram_engine (
    .clk             (gram_clk),
    .rst             (core_rst),
    .chain_head      (chain_head),
    .upstream_reset  (rx_hold_core),
    .est_data        (est_data),
    .est_valid       (est_valid),
    .est_last        (est_last),
    .est_ready       (est_ready),
    .gram_word_valid (gram_word_valid),
    .gram_word_ready (gram_word_ready),
    .gram_word_data  (gram_word_data),
    .gram_word_sor   (gram_word_sor),
    .gram_word_sof   (gram_word_sof),
    .gram_word_epoch (gram_word_epoch),
    .gram_tx_valid   (gram_tx_valid),
    .gram_tx_ready   (gram_tx_ready),
    .gram_tx_data    (gram_tx_data),
    .gram_tx_sor     (gram_tx_sor),
    .gram_tx_sof     (gram_tx_sof),
    .gram_tx_epoch   (gram_tx_epoch),
    .busy            (gram_busy),
    .frame_pending   (gram_pending),
    .epoch           (gram_epoch),
    .epoch_known     (gram_epoch_known),
    .word_dropped    (gram_drop),
    .set_discarded   (gram_discard),
    .frame_sent      (frame_sent)
  );

endmodule
