// ============================================================================
// ucn_root_cluster.sv  Trunk root, divider and regional clock gates
// ============================================================================

module ucn_root_cluster (
  input  logic                       core_clk,
  input  logic                       rst_core_n,
  input  logic                       core_rst,
  input  logic                       test_mode,
  input  logic [ucn_pkg::GATES-1:0]  gate_request,
  output logic                       cfg_clk,
  output logic                       cfg_phase,
  output logic [ucn_pkg::LANES-1:0]  lane_clk,
  output logic                       gram_clk,
  output logic                       chain_clk
);

  localparam int GATES = ucn_pkg::GATES;
  localparam int LANES = ucn_pkg::LANES;

  // ==========================================================================
  // Divider
  // ==========================================================================

  // The only flop outside the reset synchronizers with an asynchronous reset,
  // so cfg_clk runs while the register unit is still held in reset. It is
  // reset low, so asserting rst_core_n can only end a cfg_clk high phase and
  // never makes a short rising pulse. The first rising edge comes on the
  // first core_clk edge after the release.
  logic divide;

  always_ff @(posedge core_clk or negedge rst_core_n) begin
    if (!rst_core_n) begin
      divide <= 1'b0;
    end else begin
      divide <= ~divide;
    end
  end

  ucn_clock_mux u_cfg_mux (
    .clk0    (divide),
    .clk1    (core_clk),
    .select  (test_mode),
    .clk_out (cfg_clk)
  );

  // Divider phase
  // A copy of the divider: high in the core cycle before each cfg_clk rising
  // edge. It stays low until core_rst releases, so the first cfg_clk edge,
  // which falls inside the cfg_clk reset, is not marked.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_phase <= 1'b0;
    end else begin
      cfg_phase <= divide | test_mode;
    end
  end

  // ==========================================================================
  // Regional gates
  // ==========================================================================

  // Each enable register sits beside its gate on the balanced tree and drives
  // ENA directly. The schedule forces the requests high during resets, so
  // these registers need no reset of their own.
  logic [GATES-1:0] gate_enable;
  logic [GATES-1:0] gated_clk;

  always_ff @(posedge core_clk) begin
    gate_enable <= gate_request;
  end

  for (genvar gate = 0; gate < GATES; gate++) begin : g_gate
    ucn_clock_gate u_gate (
      .clk         (core_clk),
      .enable      (gate_enable[gate]),
      .test_enable (test_mode),
      .gated_clk   (gated_clk[gate])
    );
  end

  assign lane_clk  = gated_clk[LANES-1:0];
  assign gram_clk  = gated_clk[ucn_pkg::GATE_GRAM];
  assign chain_clk = gated_clk[ucn_pkg::GATE_CHAIN];

endmodule
