// ============================================================================
// fakeram_256x128.sv  Behavioural model of the kit 256x128 SRAM
// ============================================================================

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [127:0] wd_in,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic         ce_in,
  input  logic         clk
);

  logic [127:0] memory [0:255];

  // A write replaces the word and reads nothing. The output is unknown after
  // any cycle that is not a read.
  always_ff @(posedge clk) begin
    if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end
    if (ce_in && !we_in) begin
      rd_out <= memory[addr_in];
    end else begin
      rd_out <= 'x;
    end
  end

endmodule
