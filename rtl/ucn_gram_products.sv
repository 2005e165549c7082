// ============================================================================
// ucn_gram_products.sv  Gram entries of one estimate beat
// ============================================================================

module ucn_gram_products (
  input  logic             clk,
  input  logic             rst,
  input  logic             start,
  input  logic [95:0]      beat_data,
  output logic             group_valid,
  output logic [1:0]       group_index,
  output logic [3:0][24:0] group_entries
);

  // ==========================================================================
  // Step sequence
  // ==========================================================================

  logic       step_active;
  logic [1:0] step;
  logic       issue_valid;
  logic [1:0] issue_step;

  // Step 0 is the idle choice, so the operand select comes from a register
  // and start drives only the valid flag.
  assign issue_valid = start || step_active;
  assign issue_step  = step_active ? step : 2'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_active <= 1'b0;
      step        <= 2'd0;
    end else begin
      step_active <= issue_valid && (issue_step != 2'd3);
      if (issue_valid) begin
        step <= issue_step + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Operand select
  // ==========================================================================

  logic [3:0][11:0] a;
  logic [3:0][11:0] b;

  for (genvar k = 0; k < 4; k++) begin : g_value
    assign a[k] = beat_data[24*k+23 -: 12];
    assign b[k] = beat_data[24*k+11 -: 12];
  end

  // Multipliers 2e and 2e+1 feed entry slot e. Odd slots of steps 1 to 3
  // take the difference, so their second product is b_i * a_j.
  logic [7:0][11:0] next_x;
  logic [7:0][11:0] next_y;

  always_comb begin
    case (issue_step)
      2'd0: begin
        next_x = {b[3], a[3], b[2], a[2], b[1], a[1], b[0], a[0]};
        next_y = {b[3], a[3], b[2], a[2], b[1], a[1], b[0], a[0]};
      end
      2'd1: begin
        next_x = {b[0], a[0], b[0], a[0], b[0], a[0], b[0], a[0]};
        next_y = {a[2], b[2], b[2], a[2], a[1], b[1], b[1], a[1]};
      end
      2'd2: begin
        next_x = {b[1], a[1], b[1], a[1], b[0], a[0], b[0], a[0]};
        next_y = {a[2], b[2], b[2], a[2], a[3], b[3], b[3], a[3]};
      end
      default: begin
        next_x = {b[2], a[2], b[2], a[2], b[1], a[1], b[1], a[1]};
        next_y = {a[3], b[3], b[3], a[3], a[3], b[3], b[3], a[3]};
      end
    endcase
  end

  // ==========================================================================
  // Multipliers
  // ==========================================================================

  // Operand registers load on every edge without an enable. Their inputs
  // hold while no beat is in progress, so they do not toggle.

  logic [7:0][11:0] x;
  logic [7:0][11:0] y;
  logic             operand_valid;
  logic [1:0]       operand_step;
  logic             product_valid;
  logic [1:0]       product_step;

  always_ff @(posedge clk) begin
    if (rst) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= issue_valid;
      product_valid <= operand_valid;
    end
  end

  always_ff @(posedge clk) begin
    x            <= next_x;
    y            <= next_y;
    operand_step <= issue_step;
    product_step <= operand_step;
  end

  for (genvar e = 0; e < 4; e++) begin : g_entry
    logic        subtract;
    logic [24:0] result;

    assign subtract = (operand_step != 2'd0) && (e % 2 == 1);

    ucn_gram_multiplier u_multiplier (
      .clk      (clk),
      .x0       (x[2*e]),
      .y0       (y[2*e]),
      .x1       (x[2*e+1]),
      .y1       (y[2*e+1]),
      .subtract (subtract),
      .result   (result)
    );

    assign group_entries[e] = result;
  end

  assign group_valid = product_valid;
  assign group_index = product_step;

endmodule
