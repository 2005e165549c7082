// ============================================================================
// ucn_lane_sum.sv  Lane-sum chain along the spine
// ============================================================================

module ucn_lane_sum (
  input  logic                           clk,
  input  logic                           rst,
  input  logic [ucn_pkg::LANES-1:0]      lane_enable,
  input  logic [ucn_pkg::LANES*128-1:0]  lane_sum,
  input  logic [ucn_pkg::LANES-1:0]      lane_valid,
  input  logic [ucn_pkg::LANES-1:0]      lane_first,
  output logic [127:0]                   local_sum,
  output logic                           local_valid,
  output logic                           local_first
);

  localparam int COLUMNS = ucn_pkg::LANES / 2;
  localparam int FIELDS  = 8;
  localparam int PAIR    = 17;
  localparam int WIDE    = 19;

  // ==========================================================================
  // Valid and first flags
  // ==========================================================================

  // Lanes run in lockstep, so any enabled lane speaks for all of them
  logic               capture;
  logic [COLUMNS-1:0] stage_valid;
  logic [COLUMNS-1:0] stage_first;

  assign capture = |(lane_valid & lane_enable);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
      stage_first <= '0;
    end else begin
      stage_valid <= {stage_valid[COLUMNS-2:0], capture};
      stage_first <= {stage_first[COLUMNS-2:0], |(lane_first & lane_enable & lane_valid)};
    end
  end

  assign local_valid = stage_valid[COLUMNS-1];
  assign local_first = stage_first[COLUMNS-1];

  // ==========================================================================
  // Column pairs
  // ==========================================================================

  // A lane updates each layer of lane_sum as that layer finishes, so the next
  // round overwrites layer 0 two cycles after lane_valid. Every column
  // therefore registers its south plus north pair in the lane_valid cycle,
  // and the chain below adds the held pairs.
  logic [COLUMNS-1:0][FIELDS*PAIR-1:0] pair;

  for (genvar column = 0; column < COLUMNS; column++) begin : g_pair
    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      logic [15:0]     south;
      logic [15:0]     north;
      logic [PAIR-1:0] pair_sum;

      assign south    = lane_enable[column] ? lane_sum[column*128 + field*16 +: 16] : 16'd0;
      assign north    = lane_enable[column+COLUMNS] ? lane_sum[(column+COLUMNS)*128 + field*16 +: 16] : 16'd0;
      assign pair_sum = {south[15], south} + {north[15], north};

      always_ff @(posedge clk) begin
        if (capture) begin
          pair[column][field*PAIR +: PAIR] <= pair_sum;
        end
      end
    end
  end

  // ==========================================================================
  // Chain, west to east
  // ==========================================================================

  // Column 0's pair is the first partial sum. Fields stay 19 bits wide until
  // the last stage, which saturates once.
  logic [COLUMNS-2:1][FIELDS*WIDE-1:0] partial;

  for (genvar field = 0; field < FIELDS; field++) begin : g_chain
    logic [WIDE-1:0] first_west;
    logic [WIDE-1:0] column_pair [1:COLUMNS-1];
    logic [WIDE-1:0] east_sum;

    assign first_west = {{(WIDE-PAIR){pair[0][field*PAIR+PAIR-1]}}, pair[0][field*PAIR +: PAIR]};

    for (genvar column = 1; column < COLUMNS; column++) begin : g_extend
      assign column_pair[column] = {{(WIDE-PAIR){pair[column][field*PAIR+PAIR-1]}}, pair[column][field*PAIR +: PAIR]};
    end

    always_ff @(posedge clk) begin
      partial[1][field*WIDE +: WIDE] <= first_west + column_pair[1];
    end

    for (genvar column = 2; column < COLUMNS-1; column++) begin : g_stage
      always_ff @(posedge clk) begin
        partial[column][field*WIDE +: WIDE] <= partial[column-1][field*WIDE +: WIDE] + column_pair[column];
      end
    end

    assign east_sum = partial[COLUMNS-2][field*WIDE +: WIDE] + column_pair[COLUMNS-1];

    always_ff @(posedge clk) begin
      if (east_sum[WIDE-1:15] == '0 || east_sum[WIDE-1:15] == '1) begin
        local_sum[field*16 +: 16] <= east_sum[15:0];
      end else if (east_sum[WIDE-1]) begin
        local_sum[field*16 +: 16] <= 16'h8000;
      end else begin
        local_sum[field*16 +: 16] <= 16'h7FFF;
      end
    end
  end

endmodule
