// ============================================================================
// ucn_gray_pointer.sv  FIFO pointer, binary and Gray registers
// ============================================================================

module ucn_gray_pointer #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             increment,
  output logic [WIDTH-1:0] binary,
  output logic [WIDTH-1:0] gray,
  output logic [WIDTH-1:0] gray_next
);

  logic [WIDTH-1:0] binary_next;

  assign binary_next = binary + WIDTH'(increment);
  assign gray_next = binary_next ^ (binary_next >> 1);

  // Gray value comes straight from flops so it can cross domains
  always_ff @(posedge clk) begin
    if (rst) begin
      binary <= '0;
      gray   <= '0;
    end else begin
      binary <= binary_next;
      gray   <= gray_next;
    end
  end

endmodule
