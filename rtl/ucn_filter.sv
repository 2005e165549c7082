// ============================================================================
// ucn_filter.sv  Four-layer complex FIR, one round per 8 cycles
// ============================================================================

module ucn_filter (
  input  logic                             clk,
  input  logic                             rst,
  input  logic                             round_start,
  input  logic                             round_first,
  input  logic [23:0]                      sample,
  output logic [2:0]                       tap_select,
  input  logic [ucn_pkg::HALF_TAPS*24-1:0] selected_taps,
  output logic [127:0]                     lane_sum,
  output logic                             lane_valid,
  output logic                             lane_first
);

  localparam int TAPS = ucn_pkg::TAPS;
  localparam int HALF_TAPS = ucn_pkg::HALF_TAPS;
  localparam int LAYERS = ucn_pkg::LAYERS;

  // Pipeline stages after the round counter
  localparam int PAIR = 3;
  localparam int ACCUMULATE = 4;
  localparam int STAGES = 5;

  // ==========================================================================
  // Round counter
  // ==========================================================================

  // Cycle c of a round serves layer c/2 and tap half c%2
  logic       active;
  logic [2:0] phase;
  logic       round_is_first;

  always_ff @(posedge clk) begin
    if (rst) begin
      active         <= 1'b0;
      phase          <= '0;
      round_is_first <= 1'b0;
    end else if (round_start) begin
      active         <= 1'b1;
      phase          <= '0;
      round_is_first <= round_first;
    end else if (active) begin
      active <= (phase != 3'd7);
      phase  <= phase + 3'd1;
    end
  end

  assign tap_select = phase;

  // ==========================================================================
  // Stage control
  // ==========================================================================

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_first;
  logic [2:0]        stage_phase [0:STAGES-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], active};
      stage_first <= {stage_first[STAGES-2:0], round_is_first};
    end
  end

  always_ff @(posedge clk) begin
    stage_phase[0] <= phase;
    for (int stage = 1; stage < STAGES; stage++) begin
      stage_phase[stage] <= stage_phase[stage-1];
    end
  end

  // ==========================================================================
  // Delay line
  // ==========================================================================

  // Entry t holds x[n-t]. A first round clears the older samples.
  logic [23:0] history [0:TAPS-1];

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int tap = 0; tap < TAPS; tap++) begin
        history[tap] <= '0;
      end
    end else if (round_start) begin
      history[0] <= sample;
      for (int tap = 1; tap < TAPS; tap++) begin
        history[tap] <= round_first ? '0 : history[tap-1];
      end
    end
  end

  // Sample operands, tap operands are registered in the tap bank
  logic [23:0] sample_operand [0:HALF_TAPS-1];

  always_ff @(posedge clk) begin
    for (int m = 0; m < HALF_TAPS; m++) begin
      sample_operand[m] <= history[int'(phase[0]) * HALF_TAPS + m];
    end
  end

  // ==========================================================================
  // Complex multipliers
  // ==========================================================================

  // Sums stay in carry-save form until the accumulator. Rows are 28 bits
  // wide and summed modulo 2^28, which holds any full-precision layer sum.
  localparam int WIDTH = 28;
  localparam int MULT_ROWS = 4;
  localparam int TREE_ROWS = 4;

  logic [HALF_TAPS*MULT_ROWS*WIDTH-1:0] product_real;
  logic [HALF_TAPS*MULT_ROWS*WIDTH-1:0] product_imag;

  for (genvar m = 0; m < HALF_TAPS; m++) begin : g_mult
    ucn_complex_mult #(
      .WIDTH    (WIDTH),
      .ROWS_OUT (MULT_ROWS)
    ) u_mult (
      .clk       (clk),
      .tap_i     (selected_taps[m*24+12 +: 12]),
      .tap_q     (selected_taps[m*24 +: 12]),
      .sample_i  (sample_operand[m][23:12]),
      .sample_q  (sample_operand[m][11:0]),
      .real_rows (product_real[m*MULT_ROWS*WIDTH +: MULT_ROWS*WIDTH]),
      .imag_rows (product_imag[m*MULT_ROWS*WIDTH +: MULT_ROWS*WIDTH])
    );
  end

  // ==========================================================================
  // Adder tree, two registered levels
  // ==========================================================================

  logic [TREE_ROWS*WIDTH-1:0] tree_real_next;
  logic [TREE_ROWS*WIDTH-1:0] tree_imag_next;
  logic [TREE_ROWS*WIDTH-1:0] tree_real;
  logic [TREE_ROWS*WIDTH-1:0] tree_imag;

  ucn_csa_tree #(
    .ROWS_IN  (HALF_TAPS * MULT_ROWS),
    .ROWS_OUT (TREE_ROWS),
    .WIDTH    (WIDTH)
  ) u_tree_real (
    .rows_in  (product_real),
    .rows_out (tree_real_next)
  );

  ucn_csa_tree #(
    .ROWS_IN  (HALF_TAPS * MULT_ROWS),
    .ROWS_OUT (TREE_ROWS),
    .WIDTH    (WIDTH)
  ) u_tree_imag (
    .rows_in  (product_imag),
    .rows_out (tree_imag_next)
  );

  always_ff @(posedge clk) begin
    tree_real <= tree_real_next;
    tree_imag <= tree_imag_next;
  end

  logic [2*WIDTH-1:0] pair_real_next;
  logic [2*WIDTH-1:0] pair_imag_next;
  logic [2*WIDTH-1:0] pair_real;
  logic [2*WIDTH-1:0] pair_imag;

  ucn_csa_tree #(
    .ROWS_IN  (TREE_ROWS),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_pair_real (
    .rows_in  (tree_real),
    .rows_out (pair_real_next)
  );

  ucn_csa_tree #(
    .ROWS_IN  (TREE_ROWS),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_pair_imag (
    .rows_in  (tree_imag),
    .rows_out (pair_imag_next)
  );

  always_ff @(posedge clk) begin
    pair_real <= pair_real_next;
    pair_imag <= pair_imag_next;
  end

  // ==========================================================================
  // Layer accumulator
  // ==========================================================================

  // The first half starts from the rounding constant, so no separate
  // rounding add is needed. The feedback path is one mux, one 3:2 level and
  // one carry-propagate adder.
  localparam logic [WIDTH-1:0] ROUNDING = WIDTH'(1024);

  logic [WIDTH-1:0] accumulator_i;
  logic [WIDTH-1:0] accumulator_q;
  logic [WIDTH-1:0] start_i;
  logic [WIDTH-1:0] start_q;

  assign start_i = stage_phase[PAIR][0] ? accumulator_i : ROUNDING;
  assign start_q = stage_phase[PAIR][0] ? accumulator_q : ROUNDING;

  always_ff @(posedge clk) begin
    accumulator_i <= start_i + pair_real[0 +: WIDTH] + pair_real[WIDTH +: WIDTH];
    accumulator_q <= start_q + pair_imag[0 +: WIDTH] + pair_imag[WIDTH +: WIDTH];
  end

  // ==========================================================================
  // Rounding, saturation and output
  // ==========================================================================

  function automatic logic [15:0] saturate(input logic [27:0] value);
    if (value[27] != value[26]) begin
      saturate = value[27] ? 16'h8000 : 16'h7FFF;
    end else begin
      saturate = value[26:11];
    end
  endfunction

  logic       layer_done;
  logic [1:0] layer_index;

  assign layer_done = stage_valid[ACCUMULATE] & stage_phase[ACCUMULATE][0];
  assign layer_index = stage_phase[ACCUMULATE][2:1];

  always_ff @(posedge clk) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (layer_done && layer_index == 2'(layer)) begin
        lane_sum[layer*32+16 +: 16] <= saturate(accumulator_i);
        lane_sum[layer*32 +: 16]    <= saturate(accumulator_q);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lane_valid <= 1'b0;
      lane_first <= 1'b0;
    end else begin
      lane_valid <= layer_done & (layer_index == 2'd3);
      lane_first <= layer_done & (layer_index == 2'd3) & stage_first[ACCUMULATE];
    end
  end

endmodule
