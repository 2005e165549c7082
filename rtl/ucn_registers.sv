// ============================================================================
// ucn_registers.sv  AXI4-Lite register unit and event counters
// ============================================================================

module ucn_registers (
  input  logic        core_clk,
  input  logic        core_rst,
  input  logic        cfg_clk,
  input  logic        cfg_rst,
  input  logic        cfg_phase,

  // AXI4-Lite slave, cfg_clk
  input  logic [11:0] axi_awaddr,
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  output logic [1:0]  axi_bresp,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  input  logic [11:0] axi_araddr,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,
  output logic        axi_rvalid,
  input  logic        axi_rready,

  // Configuration
  output logic        uplink_enable,
  output logic        chain_head,
  output logic [7:0]  lane_enable_request,
  output logic [23:0] slot_cycles,
  output logic [23:0] uplink_cycles,
  output logic [23:0] marker_offset,
  output logic [15:0] slot_samples,
  output logic        tap_arm,

  // Status, core_clk
  input  logic        window,
  input  logic        writer_busy,
  input  logic        tap_armed,
  input  logic        tap_loading,
  input  logic        tap_loaded,
  input  logic        gram_pending,
  input  logic        gram_epoch,
  input  logic        gram_epoch_known,
  input  logic [7:0]  lane_enable,

  // Counter events, one-cycle core_clk pulses
  input  logic        frame_error,
  input  logic        marker_error,
  input  logic        rx_drop,
  input  logic        local_drop,
  input  logic        upstream_drop,
  input  logic        gram_drop,
  input  logic        gram_discard,
  input  logic        record_sent,
  input  logic        frame_sent,

  // Tap store port, core_clk
  output logic        store_request,
  output logic        store_write,
  output logic [7:0]  store_address,
  output logic [31:0] store_write_data,
  input  logic        store_grant,
  input  logic [31:0] store_read_data
);

  localparam logic [31:0] ID_VALUE = 32'h55434E01;

  // Word index = byte address / 4
  localparam logic [9:0] WORD_ID            = 10'd0;
  localparam logic [9:0] WORD_CTRL          = 10'd1;
  localparam logic [9:0] WORD_STATUS        = 10'd2;
  localparam logic [9:0] WORD_SLOT_CYCLES   = 10'd3;
  localparam logic [9:0] WORD_UPLINK_CYCLES = 10'd4;
  localparam logic [9:0] WORD_MARKER_OFFSET = 10'd5;
  localparam logic [9:0] WORD_SLOT_SAMPLES  = 10'd6;
  localparam logic [9:0] WORD_TAP_ARM       = 10'd7;
  localparam int         COUNTER_BASE       = 8;
  localparam int         COUNTERS           = 9;

  // ==========================================================================
  // Core reset qualifier, core_clk
  // ==========================================================================

  // cfg_clk stops while rst_core_n is low, so the cfg_clk registers keep their
  // old values until the first cfg_clk edge after the release. That edge comes
  // no later than the core_rst release, which keeps the core_clk side safe, but
  // the handshake outputs must be masked. The qualifier rises only on a core
  // edge that is also a cfg_clk edge, once cfg_rst has released.
  logic qualifier;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      qualifier <= 1'b0;
    end else if (cfg_phase) begin
      qualifier <= ~cfg_rst;
    end
  end

  // ==========================================================================
  // AXI channels, cfg_clk
  // ==========================================================================

  logic        awready_q;
  logic        wready_q;
  logic        bvalid_q;
  logic        arready_q;
  logic        rvalid_q;

  assign axi_awready = awready_q & qualifier;
  assign axi_wready  = wready_q & qualifier;
  assign axi_bvalid  = bvalid_q & qualifier;
  assign axi_arready = arready_q & qualifier;
  assign axi_rvalid  = rvalid_q & qualifier;
  assign axi_bresp   = 2'b00;
  assign axi_rresp   = 2'b00;

  logic        aw_fire;
  logic        w_fire;
  logic        b_fire;
  logic        ar_fire;
  logic        r_fire;

  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire  = axi_wvalid & axi_wready;
  assign b_fire  = axi_bvalid & axi_bready;
  assign ar_fire = axi_arvalid & axi_arready;
  assign r_fire  = axi_rvalid & axi_rready;

  // Accepted beats
  logic        address_full;
  logic [9:0]  write_address;
  logic        data_full;
  logic [31:0] write_data;
  logic        read_full;
  logic [9:0]  read_address;

  always_ff @(posedge cfg_clk) begin
    if (aw_fire) begin
      write_address <= axi_awaddr[11:2];
    end
    if (w_fire) begin
      write_data <= axi_wdata;
    end
    if (ar_fire) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // ==========================================================================
  // Access sequencing, cfg_clk
  // ==========================================================================

  logic write_pending;
  logic write_to_store;
  logic read_to_store;
  logic register_write;
  logic register_read;
  logic write_in_flight;
  logic read_in_flight;
  logic write_waiting;
  logic read_waiting;
  logic write_older;
  logic start_write;
  logic start_read;
  logic store_start;
  logic store_done;
  logic write_done;
  logic read_done;

  assign write_pending  = address_full & data_full;
  assign write_to_store = (write_address[9:8] == 2'b10);
  assign read_to_store  = (read_address[9:8] == 2'b10);
  assign register_write = write_pending & ~write_to_store;
  assign register_read  = read_full & ~read_to_store;

  // Tap store accesses run one at a time in the order in which they were
  // accepted. A read accepted in the same cycle as the write goes first.
  assign write_waiting = write_pending & write_to_store & ~write_in_flight;
  assign read_waiting  = read_full & read_to_store & ~read_in_flight;
  assign start_read    = ~write_in_flight & ~read_in_flight & read_waiting & ~(write_waiting & write_older);
  assign start_write   = ~write_in_flight & ~read_in_flight & write_waiting & ~start_read;

  assign write_done = register_write | (write_in_flight & store_done);
  assign read_done  = register_read | (read_in_flight & store_done);

  logic address_full_next;
  logic data_full_next;
  logic bvalid_next;
  logic read_full_next;
  logic rvalid_next;

  assign address_full_next = (address_full | aw_fire) & ~write_done;
  assign data_full_next    = (data_full | w_fire) & ~write_done;
  assign bvalid_next       = write_done | (bvalid_q & ~b_fire);
  assign read_full_next    = (read_full | ar_fire) & ~read_done;
  assign rvalid_next       = read_done | (rvalid_q & ~r_fire);

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      address_full    <= 1'b0;
      data_full       <= 1'b0;
      read_full       <= 1'b0;
      awready_q       <= 1'b0;
      wready_q        <= 1'b0;
      bvalid_q        <= 1'b0;
      arready_q       <= 1'b0;
      rvalid_q        <= 1'b0;
      write_in_flight <= 1'b0;
      read_in_flight  <= 1'b0;
      write_older     <= 1'b0;
      store_start     <= 1'b0;
    end else begin
      address_full    <= address_full_next;
      data_full       <= data_full_next;
      read_full       <= read_full_next;
      awready_q       <= ~address_full_next & ~bvalid_next;
      wready_q        <= ~data_full_next & ~bvalid_next;
      bvalid_q        <= bvalid_next;
      arready_q       <= ~read_full_next & ~rvalid_next;
      rvalid_q        <= rvalid_next;
      write_in_flight <= (write_in_flight & ~store_done) | start_write;
      read_in_flight  <= (read_in_flight & ~store_done) | start_read;
      store_start     <= start_write | start_read;

      if (!write_waiting) begin
        write_older <= 1'b0;
      end else if (!read_waiting) begin
        write_older <= 1'b1;
      end
    end
  end

  assign store_write      = write_in_flight;
  assign store_address    = write_in_flight ? write_address[7:0] : read_address[7:0];
  assign store_write_data = {8'h00, write_data[23:0]};

  // ==========================================================================
  // Register file, cfg_clk
  // ==========================================================================

  logic                     ctrl_uplink;
  logic                     ctrl_head;
  logic [7:0]               ctrl_lanes;
  logic [1:0]               arm_recent;
  logic [COUNTERS-1:0]      clear_request;
  logic [15:0]              status_seen;
  logic [COUNTERS-1:0][15:0] count;
  logic [31:0]              store_result;

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      ctrl_uplink   <= 1'b0;
      ctrl_head     <= 1'b0;
      ctrl_lanes    <= '0;
      slot_cycles   <= '0;
      uplink_cycles <= '0;
      marker_offset <= '0;
      slot_samples  <= '0;
    end else if (register_write) begin
      case (write_address)
        WORD_CTRL: begin
          ctrl_uplink <= write_data[0];
          ctrl_head   <= write_data[1];
          ctrl_lanes  <= write_data[15:8];
        end
        WORD_SLOT_CYCLES:   slot_cycles   <= write_data[23:0];
        WORD_UPLINK_CYCLES: uplink_cycles <= write_data[23:0];
        WORD_MARKER_OFFSET: marker_offset <= write_data[23:0];
        WORD_SLOT_SAMPLES:  slot_samples  <= write_data[15:0];
        default: ;
      endcase
    end
  end

  // Requests to core_clk last exactly one cfg_clk cycle. arm_recent also
  // makes TAP_ARM read 1 until the armed flag has come back through STATUS.
  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      arm_recent    <= '0;
      clear_request <= '0;
    end else begin
      arm_recent[0] <= register_write & (write_address == WORD_TAP_ARM) & write_data[0];
      arm_recent[1] <= arm_recent[0];
      for (int i = 0; i < COUNTERS; i++) begin
        clear_request[i] <= register_write & (write_address == 10'(COUNTER_BASE + i));
      end
    end
  end

  assign uplink_enable       = ctrl_uplink;
  assign chain_head          = ctrl_head;
  assign lane_enable_request = ctrl_lanes;

  // ==========================================================================
  // Read data, cfg_clk
  // ==========================================================================

  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    case (read_address)
      WORD_ID:            read_value = ID_VALUE;
      WORD_CTRL:          read_value = {16'h0000, ctrl_lanes, 6'b000000, ctrl_head, ctrl_uplink};
      WORD_STATUS:        read_value = {16'h0000, status_seen};
      WORD_SLOT_CYCLES:   read_value = {8'h00, slot_cycles};
      WORD_UPLINK_CYCLES: read_value = {8'h00, uplink_cycles};
      WORD_MARKER_OFFSET: read_value = {8'h00, marker_offset};
      WORD_SLOT_SAMPLES:  read_value = {16'h0000, slot_samples};
      WORD_TAP_ARM:       read_value = {31'h00000000, status_seen[2] | (|arm_recent)};
      default: begin
        for (int i = 0; i < COUNTERS; i++) begin
          if (read_address == 10'(COUNTER_BASE + i)) begin
            read_value = {16'h0000, count[i]};
          end
        end
      end
    endcase
  end

  always_ff @(posedge cfg_clk) begin
    if (cfg_rst) begin
      axi_rdata <= '0;
    end else if (register_read) begin
      axi_rdata <= read_value;
    end else if (read_in_flight & store_done) begin
      axi_rdata <= {8'h00, store_result[23:0]};
    end
  end

  // ==========================================================================
  // Status and counters, core_clk
  // ==========================================================================

  // Every core_clk register that cfg_clk logic reads changes only on the
  // core edges between cfg_clk edges (cfg_phase low). The cfg_clk flops then
  // never sample a value on its changing edge, so RTL simulation, where the
  // derived clock fires after the core flops update, matches the silicon.
  logic                midpoint;
  logic [COUNTERS-1:0] event_pulse;
  logic [COUNTERS-1:0] event_held;

  assign midpoint = ~cfg_phase;

  assign event_pulse = {frame_sent, record_sent, gram_discard, gram_drop, upstream_drop,
                        local_drop, rx_drop, marker_error, frame_error};

  always_ff @(posedge core_clk) begin
    if (midpoint) begin
      status_seen <= {lane_enable, gram_epoch_known, gram_epoch, gram_pending, tap_loaded,
                      tap_loading, tap_armed, writer_busy, window};
    end
  end

  // Events seen on a cfg_clk edge are held for one cycle and added on the
  // next edge. A clear keeps the events of its own two core cycles, so an
  // event is counted either before or after a clear, never lost.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      event_held <= '0;
    end else begin
      event_held <= midpoint ? '0 : event_pulse;
    end
  end

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [16:0] sum;

    assign sum = (clear_request[counter] ? 17'd0 : {1'b0, count[counter]})
               + 17'(event_held[counter]) + 17'(event_pulse[counter]);

    always_ff @(posedge core_clk) begin
      if (core_rst) begin
        count[counter] <= '0;
      end else if (midpoint) begin
        count[counter] <= sum[16] ? 16'hFFFF : sum[15:0];
      end
    end
  end

  // TAP_ARM pulse
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      tap_arm <= 1'b0;
    end else begin
      tap_arm <= midpoint & arm_recent[0];
    end
  end

  // ==========================================================================
  // Tap store access, core_clk
  // ==========================================================================

  // The store is accessed in the first cycle with both request and grant
  // high, and read data is valid in the next one. The result goes back to
  // cfg_clk as a pulse that lasts exactly one cfg_clk cycle.
  logic store_reading;
  logic result_ready;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      store_request <= 1'b0;
      store_reading <= 1'b0;
      result_ready  <= 1'b0;
      store_done    <= 1'b0;
    end else begin
      if (store_request & store_grant) begin
        store_request <= 1'b0;
      end else if (midpoint & store_start) begin
        store_request <= 1'b1;
      end

      store_reading <= store_grant & store_request;

      if (store_reading) begin
        result_ready <= 1'b1;
      end else if (midpoint) begin
        result_ready <= 1'b0;
      end

      if (midpoint) begin
        store_done <= result_ready;
      end
    end
  end

  always_ff @(posedge core_clk) begin
    if (store_reading) begin
      store_result <= store_read_data;
    end
  end

endmodule
