// ============================================================================
// kit_cells.sv  Models of the kit cells that the RTL instantiates
// ============================================================================

module AO22x2_ASAP7_75t_R (
  output wire Y,
  input  wire A1,
  input  wire A2,
  input  wire B1,
  input  wire B2
);
  assign Y = (A1 & A2) | (B1 & B2);
endmodule

// Latch-based gate, transparent while the clock is low
module ICGx2_ASAP7_75t_R (
  output wire GCLK,
  input  wire CLK,
  input  wire ENA,
  input  wire SE
);
  logic enable;

  always_latch begin
    if (!CLK) enable = ENA | SE;
  end

  assign GCLK = CLK & enable;
endmodule
