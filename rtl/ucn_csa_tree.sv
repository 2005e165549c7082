// ============================================================================
// ucn_csa_tree.sv  Carry-save adder tree, modulo 2^WIDTH
// ============================================================================

module ucn_csa_tree #(
  parameter int ROWS_IN  = 13,
  parameter int ROWS_OUT = 4,
  parameter int WIDTH    = 28
) (
  input  logic [ROWS_IN*WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT*WIDTH-1:0] rows_out
);

  // Rows left after a number of 3:2 levels
  function automatic int rows_after(input int levels);
    int rows;
    rows = ROWS_IN;
    for (int level = 0; level < levels; level++) begin
      rows = rows - rows / 3;
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS_OUT) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  logic [LEVELS:0][ROWS_IN-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = rows_in;

  // Each level adds rows in groups of three and passes the rest through.
  // The carry out of the top bit is dropped, so every sum is modulo 2^WIDTH.
  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int ROWS = rows_after(level);
    localparam int GROUPS = ROWS / 3;
    localparam int NEXT = ROWS - GROUPS;

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;

      assign a = level_rows[level][3*group];
      assign b = level_rows[level][3*group+1];
      assign c = level_rows[level][3*group+2];
      assign level_rows[level+1][2*group] = a ^ b ^ c;
      assign level_rows[level+1][2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar row = 3 * GROUPS; row < ROWS; row++) begin : g_pass
      assign level_rows[level+1][row - GROUPS] = level_rows[level][row];
    end

    for (genvar row = NEXT; row < ROWS_IN; row++) begin : g_empty
      assign level_rows[level+1][row] = '0;
    end
  end

  for (genvar row = 0; row < ROWS_OUT; row++) begin : g_out
    assign rows_out[row*WIDTH +: WIDTH] = level_rows[LEVELS][row];
  end

endmodule
