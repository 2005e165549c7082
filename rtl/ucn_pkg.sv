// ============================================================================
// ucn_pkg.sv  Sizing parameters shared by every level
// ============================================================================

package ucn_pkg;

  // Filter size
  localparam int TAPS = 6;
  localparam int HALF_TAPS = TAPS / 2;

  // Partition counts
  localparam int LANES = 8;
  localparam int LAYERS = 4;

  // Scan chains
  localparam int LANE_CHAINS = 8;
  localparam int TOP_CHAINS = 16;
  localparam int SCAN_CHAINS = LANES * LANE_CHAINS + TOP_CHAINS;

  // Tap store
  localparam int TAP_WORDS = LANES * LAYERS * TAPS;

  // Regional gates
  localparam int GATE_GRAM = 8;
  localparam int GATE_CHAIN = 9;
  localparam int GATES = 10;

endpackage
