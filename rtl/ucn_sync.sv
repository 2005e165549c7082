// ============================================================================
// ucn_sync.sv  Two-flop data synchronizer
// ============================================================================

module ucn_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Every bit is sampled on its own, so only static, Gray-coded or level
  // signals may be passed through.
  logic [WIDTH-1:0] meta;

  always_ff @(posedge clk) begin
    meta     <= data_in;
    data_out <= meta;
  end

endmodule
