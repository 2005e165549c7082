// ============================================================================
// ucn_reset_sync.sv  Reset synchronizer, asynchronous assert
// ============================================================================

module ucn_reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_out
);

  logic [1:0] stage;

  // Assert at once, release after two clk edges
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      stage <= 2'b11;
    end else begin
      stage <= {stage[0], 1'b0};
    end
  end

  assign rst_out = stage[1];

endmodule
