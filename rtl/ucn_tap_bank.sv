// ============================================================================
// ucn_tap_bank.sv  Active and shadow filter taps
// ============================================================================

module ucn_tap_bank (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 tap_write,
  input  logic [4:0]                           tap_addr,
  input  logic [23:0]                          tap_data,
  input  logic                                 tap_swap,
  input  logic [2:0]                           select,
  output logic [ucn_pkg::HALF_TAPS*24-1:0]     selected_taps
);

  localparam int TAPS = ucn_pkg::TAPS;
  localparam int HALF_TAPS = ucn_pkg::HALF_TAPS;
  localparam int LAYERS = ucn_pkg::LAYERS;

  logic [23:0] shadow [0:LAYERS-1][0:TAPS-1];
  logic [23:0] active [0:LAYERS-1][0:TAPS-1];

  // Shadow writes and swap
  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        if (rst) begin
          shadow[layer][tap] <= '0;
          active[layer][tap] <= '0;
        end else begin
          if (tap_write && tap_addr == 5'(layer * 8 + tap)) begin
            shadow[layer][tap] <= tap_data;
          end
          if (tap_swap) begin
            active[layer][tap] <= shadow[layer][tap];
          end
        end
      end
    end
  end

  // Operand register, select = {layer, half}
  always_ff @(posedge clk) begin
    for (int m = 0; m < HALF_TAPS; m++) begin
      selected_taps[m*24 +: 24] <= active[select[2:1]][int'(select[0]) * HALF_TAPS + m];
    end
  end

endmodule
