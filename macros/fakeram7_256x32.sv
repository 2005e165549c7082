// ============================================================================
// fakeram7_256x32.sv  Behavioural model of the 256x32 kit SRAM
// ============================================================================

module fakeram7_256x32 (
  output logic [31:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [31:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  logic [31:0] memory [0:255];

  // Read before write, and a write replaces the whole word. The output
  // holds while ce_in is low, which the kit model does not promise, so
  // users take rd_out only in the cycle after an enabled access.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
