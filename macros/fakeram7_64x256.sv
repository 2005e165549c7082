// ============================================================================
// fakeram7_64x256.sv  Behavioural model of the 64x256 kit SRAM
// ============================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [255:0] wd_in,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [255:0] memory [64];

  // A write replaces the word, and rd_out returns the old word on that cycle
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
