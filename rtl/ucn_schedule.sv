// ============================================================================
// ucn_schedule.sv  Slot timer, rounds, tap swaps and gate requests
// ============================================================================

module ucn_schedule (
  input  logic                       clk,
  input  logic                       core_rst,
  input  logic                       adc_rst_core,
  input  logic                       rx_rst_core,
  input  logic                       tx_rst_core,
  input  logic                       uplink_enable,
  input  logic [ucn_pkg::LANES-1:0]  lane_enable_request,
  input  logic [23:0]                slot_cycles,
  input  logic [23:0]                uplink_cycles,
  input  logic [23:0]                marker_offset,
  input  logic [15:0]                slot_samples,
  output logic [15:0]                slot_length,
  input  logic                       tap_arm,
  input  logic                       writer_busy,
  input  logic                       writer_marker,
  input  logic                       writer_error,
  output logic                       window,
  output logic [ucn_pkg::LANES-1:0]  lane_enable,
  input  logic [ucn_pkg::LANES-1:0]  sample_ready,
  output logic [ucn_pkg::LANES-1:0]  round_start,
  output logic                       round_first,
  output logic                       tap_swap,
  output logic                       load_start,
  input  logic                       load_active,
  input  logic                       load_done,
  input  logic                       rx_not_empty,
  input  logic                       est_valid,
  input  logic                       chain_busy,
  input  logic                       gram_busy,
  input  logic                       gram_pending,
  output logic [ucn_pkg::GATES-1:0]  gate_request,
  output logic                       status_writer_busy,
  output logic                       status_tap_armed,
  output logic                       status_tap_loading,
  output logic                       status_tap_loaded,
  output logic                       marker_error,
  output logic                       partners_lost
);

  localparam int LANES = ucn_pkg::LANES;

  // Cycles counted from the last round_start. A round reads its taps for
  // TAP_USE_CYCLES, and its result has left the lanes and the lane-sum chain
  // after FLIGHT_CYCLES (lane latency 14, chain 4, with margin).
  localparam logic [5:0] ROUND_SPACING  = 6'd7;
  localparam logic [5:0] TAP_USE_CYCLES = 6'd16;
  localparam logic [5:0] FLIGHT_CYCLES  = 6'd40;

  // A window shorter than one adc_clk cycle reaches the writer about 30 core
  // cycles after it closed, so enables wait this long after window and busy.
  localparam logic [5:0] DRAIN_CYCLES = 6'd48;

  // An upstream record arrives within 1 us of its sample, and a round starts
  // at least 19 cycles after the sample, so a local record still waiting
  // this long after the last round has lost its partner.
  localparam logic [9:0] PARTNER_CYCLES = 10'd1023;

  // ==========================================================================
  // Writer reports
  // ==========================================================================

  logic busy_sync;
  logic busy_now;
  logic marker_sync;
  logic error_sync;
  logic marker_seen;
  logic error_seen;
  logic marker_now;
  logic error_now;
  logic writer_reset;

  ucn_sync #(.WIDTH(3)) u_writer_sync (
    .clk      (clk),
    .data_in  ({writer_busy, writer_marker, writer_error}),
    .data_out ({busy_sync, marker_sync, error_sync})
  );

  always_ff @(posedge clk) begin
    marker_seen <= marker_sync;
    error_seen  <= error_sync;
  end

  // The writer clears its toggles in reset, and those edges are not events
  // adc_rst_core also stands while the writer has not been reset since the
  // core reset; its reports are then unknown and are not taken.
  assign writer_reset = core_rst | adc_rst_core;
  assign marker_now   = (marker_sync ^ marker_seen) & ~writer_reset;
  assign error_now    = (error_sync ^ error_seen) & ~writer_reset;
  assign busy_now     = busy_sync & ~writer_reset;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      marker_error <= 1'b0;
    end else begin
      marker_error <= error_now;
    end
  end

  assign status_writer_busy = busy_now;

  // ==========================================================================
  // Slot timer and window
  // ==========================================================================

  logic [23:0] slot_time;
  logic [23:0] slot_time_next;
  logic [23:0] slot_last;
  logic        boundary;

  assign slot_last = slot_cycles - 24'd1;

  always_comb begin
    slot_time_next = slot_time + 24'd1;
    boundary       = 1'b0;
    if (!uplink_enable) begin
      slot_time_next = '0;
    end else if (marker_now) begin
      slot_time_next = marker_offset;
    end else if (slot_time >= slot_last) begin
      slot_time_next = '0;
      boundary       = 1'b1;
    end
  end

  logic window_seen;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_time   <= '0;
      window      <= 1'b0;
      window_seen <= 1'b0;
    end else begin
      slot_time   <= slot_time_next;
      window      <= uplink_enable && (slot_time_next < uplink_cycles);
      window_seen <= window;
    end
  end

  // ==========================================================================
  // Rounds
  // ==========================================================================

  logic [5:0]  since_round;
  logic        rounds_in_flight;
  logic        taps_in_use;
  logic        lanes_ready;
  logic        round_go;
  logic [15:0] round_count;
  logic        swap_pending;

  assign rounds_in_flight = (since_round < FLIGHT_CYCLES);
  assign taps_in_use      = (since_round < TAP_USE_CYCLES);
  assign lanes_ready      = (lane_enable != '0) && ((sample_ready | ~lane_enable) == '1);
  assign round_go         = lanes_ready && (since_round >= ROUND_SPACING) && !swap_pending && !tap_swap;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      since_round <= '1;
    end else if (round_go) begin
      since_round <= '0;
    end else if (since_round != '1) begin
      since_round <= since_round + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      round_start <= '0;
      round_first <= 1'b0;
    end else begin
      round_start <= round_go ? lane_enable : '0;
      round_first <= round_go && (round_count == '0);
    end
  end

  // Slot length of the writer and the rounds. It is taken in the cycle after
  // the window opens, with the writer idle and every round of the last slot
  // started, and held until then, so the writer takes the same value through
  // the window's synchronizer and the rounds wrap where its slots end.
  always_ff @(posedge clk) begin
    if (core_rst) begin
      slot_length <= '0;
    end else if (window && !window_seen && !busy_now && round_count == '0) begin
      slot_length <= slot_samples;
    end
  end

  // Rounds of a slot, modulo the slot length (0 stands for 65536)
  always_ff @(posedge clk) begin
    if (core_rst || adc_rst_core) begin
      round_count <= '0;
    end else if (round_go) begin
      if (round_count == slot_length - 16'd1) begin
        round_count <= '0;
      end else begin
        round_count <= round_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Partner timeout
  // ==========================================================================

  // A slot whose upstream records are lost, followed by a slot skipped by the
  // marker rule, has no local first record to flush its records, and the
  // skip is seen only when this chip's window opens, which can be after the
  // skipped slot's upstream records arrive. The flush is therefore timed
  // from the last round alone.
  logic [9:0] since_last_round;

  always_ff @(posedge clk) begin
    if (core_rst || round_go) begin
      since_last_round <= '0;
    end else if (since_last_round != PARTNER_CYCLES) begin
      since_last_round <= since_last_round + 10'd1;
    end
  end

  assign partners_lost = (since_last_round == PARTNER_CYCLES - 10'd1);

  // ==========================================================================
  // Lane enables
  // ==========================================================================

  logic [5:0] quiet;
  logic       drained;

  always_ff @(posedge clk) begin
    if (core_rst || window || busy_now) begin
      quiet <= '0;
    end else if (quiet != DRAIN_CYCLES) begin
      quiet <= quiet + 6'd1;
    end
  end

  assign drained = !window && (quiet == DRAIN_CYCLES) && ((sample_ready & lane_enable) == '0) && !rounds_in_flight;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      lane_enable <= '0;
    end else if (drained) begin
      lane_enable <= lane_enable_request;
    end
  end

  // ==========================================================================
  // Tap load and swap
  // ==========================================================================

  logic       tap_armed;
  logic       tap_rearm;
  logic       tap_loaded;
  logic       loading;
  logic [1:0] swap_wait;

  assign loading = load_start | load_active;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      tap_armed    <= 1'b0;
      tap_rearm    <= 1'b0;
      tap_loaded   <= 1'b0;
      load_start   <= 1'b0;
      swap_pending <= 1'b0;
      swap_wait    <= '0;
      tap_swap     <= 1'b0;
    end else begin
      load_start <= 1'b0;
      tap_swap   <= 1'b0;

      // Arm, or keep a second arm for after the running load
      if (load_done) begin
        tap_armed <= tap_rearm | tap_arm;
        tap_rearm <= 1'b0;
      end else if (tap_arm && loading) begin
        tap_rearm <= 1'b1;
      end else if (tap_arm) begin
        tap_armed <= 1'b1;
      end

      // Start a load with the window closed and no round in flight
      if (tap_armed && !loading && !window && !rounds_in_flight && !swap_pending && !tap_swap) begin
        load_start <= 1'b1;
        tap_loaded <= 1'b0;
      end else if (load_done) begin
        tap_loaded <= 1'b1;
      end

      // Swap at the slot boundary once the lane gates have opened
      if (boundary && tap_loaded && !swap_pending) begin
        swap_pending <= 1'b1;
        swap_wait    <= '0;
      end else if (swap_pending && swap_wait != 2'd3) begin
        swap_wait <= swap_wait + 2'd1;
      end else if (swap_pending && !taps_in_use) begin
        swap_pending <= 1'b0;
        tap_swap     <= 1'b1;
        tap_loaded   <= 1'b0;
      end
    end
  end

  assign status_tap_armed   = tap_armed;
  assign status_tap_loading = loading;
  assign status_tap_loaded  = tap_loaded;

  // ==========================================================================
  // Gate requests
  // ==========================================================================

  // A request opens its gate one cycle later, through the enable register in
  // the root cluster. Every gate is forced open while a reset reaching its
  // region is active.
  logic lane_reset;
  logic gram_reset;
  logic chain_reset;
  logic lane_activity;
  logic tap_activity;

  assign lane_reset    = core_rst | adc_rst_core;
  assign gram_reset    = core_rst | rx_rst_core;
  assign chain_reset   = core_rst | adc_rst_core | rx_rst_core | tx_rst_core;
  assign lane_activity = window | busy_now | (|(sample_ready & lane_enable)) | rounds_in_flight;
  assign tap_activity  = loading | swap_pending | tap_swap;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_gate
    assign gate_request[lane] = (lane_enable[lane] & lane_activity) | tap_activity | lane_reset;
  end

  assign gate_request[ucn_pkg::GATE_GRAM] = est_valid | rx_not_empty | gram_busy | gram_pending | gram_reset;

  assign gate_request[ucn_pkg::GATE_CHAIN] = window | busy_now | rounds_in_flight | chain_busy | rx_not_empty | gram_pending | chain_reset;

endmodule
