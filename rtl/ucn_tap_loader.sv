// ============================================================================
// ucn_tap_loader.sv  Tap store to lane shadow banks
// ============================================================================

module ucn_tap_loader (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       load_start,
  output logic                       load_active,
  output logic                       load_done,
  input  logic                       reg_enable,
  input  logic                       reg_write,
  input  logic [7:0]                 reg_address,
  input  logic [31:0]                reg_write_data,
  output logic                       reg_grant,
  output logic                       ram_enable,
  output logic                       ram_write,
  output logic [7:0]                 ram_address,
  output logic [31:0]                ram_write_data,
  input  logic [31:0]                ram_read_data,
  output logic [ucn_pkg::LANES-1:0]  tap_write,
  output logic [4:0]                 tap_addr,
  output logic [23:0]                tap_data
);

  localparam int TAPS      = ucn_pkg::TAPS;
  localparam int LAYERS    = ucn_pkg::LAYERS;
  localparam int LANES     = ucn_pkg::LANES;
  localparam int TAP_WORDS = ucn_pkg::TAP_WORDS;

  // ==========================================================================
  // Load control
  // ==========================================================================

  // A load waits for a cycle in which the register unit is not using the
  // port, so a register access is never cut off once it has been granted.
  logic       pending;
  logic       reading;
  logic       read_last;
  logic [7:0] read_index;
  logic [2:0] read_lane;
  logic [1:0] read_layer;
  logic [2:0] read_tap;

  assign read_last = (read_index == 8'(TAP_WORDS - 1));

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= 1'b0;
      reading <= 1'b0;
    end else begin
      if (load_start) begin
        pending <= 1'b1;
      end else if (pending && !reg_enable) begin
        pending <= 1'b0;
      end

      if (pending && !reg_enable) begin
        reading <= 1'b1;
      end else if (reading && read_last) begin
        reading <= 1'b0;
      end
    end
  end

  // Word index = (lane*LAYERS + layer)*TAPS + tap
  always_ff @(posedge clk) begin
    if (!reading) begin
      read_index <= '0;
      read_lane  <= '0;
      read_layer <= '0;
      read_tap   <= '0;
    end else begin
      read_index <= read_index + 8'd1;
      if (read_tap == 3'(TAPS - 1)) begin
        read_tap <= '0;
        if (read_layer == 2'(LAYERS - 1)) begin
          read_layer <= '0;
          read_lane  <= read_lane + 3'd1;
        end else begin
          read_layer <= read_layer + 2'd1;
        end
      end else begin
        read_tap <= read_tap + 3'd1;
      end
    end
  end

  // ==========================================================================
  // Tap store port
  // ==========================================================================

  assign reg_grant      = ~reading;
  assign ram_enable     = reading | reg_enable;
  assign ram_write      = ~reading & reg_write;
  assign ram_address    = reading ? read_index : reg_address;
  assign ram_write_data = reg_write_data;

  // ==========================================================================
  // Tap bus
  // ==========================================================================

  // Read data returns one cycle after the address
  logic       returning;
  logic       return_last;
  logic [2:0] return_lane;
  logic [4:0] return_addr;

  always_ff @(posedge clk) begin
    if (rst) begin
      returning   <= 1'b0;
      return_last <= 1'b0;
    end else begin
      returning   <= reading;
      return_last <= reading & read_last;
    end
  end

  always_ff @(posedge clk) begin
    return_lane <= read_lane;
    return_addr <= {read_layer, read_tap};
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tap_write <= '0;
      load_done <= 1'b0;
    end else begin
      tap_write <= returning ? (LANES'(1) << return_lane) : '0;
      load_done <= return_last;
    end
  end

  always_ff @(posedge clk) begin
    tap_addr <= return_addr;
    tap_data <= ram_read_data[23:0];
  end

  // Active from the start request through the last tap write
  always_ff @(posedge clk) begin
    if (rst) begin
      load_active <= 1'b0;
    end else if (load_start) begin
      load_active <= 1'b1;
    end else if (load_done) begin
      load_active <= 1'b0;
    end
  end

endmodule
