// ============================================================================
// ucn_slot_writer.sv  Sample intake and slot marker, adc_clk
// ============================================================================

module ucn_slot_writer (
  input  logic                          adc_clk,
  input  logic                          rst,
  input  logic [ucn_pkg::LANES*24-1:0]  sample_data,
  input  logic [ucn_pkg::LANES-1:0]     sample_valid,
  input  logic                          window,
  input  logic [ucn_pkg::LANES-1:0]     lane_enable,
  input  logic [15:0]                   slot_samples,
  output logic [ucn_pkg::LANES-1:0]     sample_write,
  output logic [ucn_pkg::LANES*24-1:0]  lane_data,
  output logic                          marker,
  output logic                          marker_error,
  output logic                          busy
);

  localparam int LANES = ucn_pkg::LANES;

  // ==========================================================================
  // West edge registers
  // ==========================================================================

  logic [LANES*24-1:0] data_in;
  logic [LANES-1:0]    valid_in;

  always_ff @(posedge adc_clk) begin
    data_in <= sample_data;
  end

  always_ff @(posedge adc_clk) begin
    if (rst) begin
      valid_in <= '0;
    end else begin
      valid_in <= sample_valid;
    end
  end

  // ==========================================================================
  // Window and slot settings
  // ==========================================================================

  // A window that opens during an adc reset is joined at the release only if
  // no sample was valid in it during the reset. A window that was open when
  // the reset began, or that carried samples, is not joined halfway. The
  // core reset reaches the writer and holds the window closed, so both flags
  // are known after power-up.
  logic             window_sync;
  logic             window_seen;
  logic             window_valid;
  logic             window_rise;
  logic [LANES-1:0] slot_lanes;
  logic [15:0]      slot_length;

  ucn_sync #(.WIDTH(1)) u_window_sync (
    .clk      (adc_clk),
    .data_in  (window),
    .data_out (window_sync)
  );

  // Any sample valid inside the window, the reset too
  always_ff @(posedge adc_clk) begin
    if (!window_sync) begin
      window_valid <= 1'b0;
    end else if (|sample_valid) begin
      window_valid <= 1'b1;
    end
  end

  always_ff @(posedge adc_clk) begin
    if (rst) begin
      window_seen <= window_sync & (window_seen | window_valid | (|sample_valid));
    end else begin
      window_seen <= window_sync;
    end
  end

  assign window_rise = window_sync & ~window_seen;

  // Lane enables change only with the window closed, and the slot length
  // only when the window opens with this writer idle, so both are stable
  // here when the synchronized window rises.
  always_ff @(posedge adc_clk) begin
    if (window_rise) begin
      slot_lanes  <= lane_enable;
      slot_length <= slot_samples;
    end
  end

  // ==========================================================================
  // Marker state machine
  // ==========================================================================

  typedef enum logic [2:0] {
    IDLE,
    ARMED,
    WAIT_RISE,
    WRITE,
    DONE
  } writer_state_t;

  writer_state_t state;
  writer_state_t state_next;
  logic          all_valid;
  logic          write_now;
  logic          marker_now;
  logic          skip_now;
  logic [15:0]   remaining;

  // AND of sample_valid over the lanes of this slot
  assign all_valid = (slot_lanes != '0) && ((valid_in | ~slot_lanes) == '1);

  always_comb begin
    state_next = state;
    write_now  = 1'b0;
    marker_now = 1'b0;
    skip_now   = 1'b0;
    case (state)
      IDLE: begin
        if (window_rise) begin
          state_next = ARMED;
        end
      end
      ARMED: begin
        if (!window_sync) begin
          state_next = IDLE;
        end else if (all_valid) begin
          state_next = DONE;
          skip_now   = 1'b1;
        end else begin
          state_next = WAIT_RISE;
        end
      end
      WAIT_RISE: begin
        if (!window_sync) begin
          state_next = IDLE;
        end else if (all_valid) begin
          write_now  = 1'b1;
          marker_now = 1'b1;
          if (slot_length == 16'd1) begin
            state_next = DONE;
          end else begin
            state_next = WRITE;
          end
        end
      end
      WRITE: begin
        write_now = 1'b1;
        if (remaining == 16'd1) begin
          state_next = DONE;
        end
      end
      DONE: begin
        if (!window_sync) begin
          state_next = IDLE;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // Remaining writes after the marker; a slot length of 0 wraps to 65536
  always_ff @(posedge adc_clk) begin
    if (marker_now) begin
      remaining <= slot_length - 16'd1;
    end else if (write_now) begin
      remaining <= remaining - 16'd1;
    end
  end

  // ==========================================================================
  // State and reports to core_clk
  // ==========================================================================

  // marker and marker_error are toggles and busy is a level, each straight
  // from a flop, because the schedule samples them through synchronizers.
  always_ff @(posedge adc_clk) begin
    if (rst) begin
      state        <= IDLE;
      busy         <= 1'b0;
      marker       <= 1'b0;
      marker_error <= 1'b0;
    end else begin
      state        <= state_next;
      busy         <= (state_next != IDLE);
      marker       <= marker ^ marker_now;
      marker_error <= marker_error ^ skip_now;
    end
  end

  // ==========================================================================
  // Lane writes
  // ==========================================================================

  always_ff @(posedge adc_clk) begin
    if (rst) begin
      sample_write <= '0;
    end else begin
      sample_write <= write_now ? slot_lanes : '0;
    end
  end

  // A sample whose valid bit is low is written as zero
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    always_ff @(posedge adc_clk) begin
      lane_data[lane*24 +: 24] <= valid_in[lane] ? data_in[lane*24 +: 24] : 24'd0;
    end
  end

endmodule
