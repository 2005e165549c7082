// ============================================================================
// ucn_gram_multiplier.sv  Two-stage sum or difference of two products
// ============================================================================

module ucn_gram_multiplier (
  input  logic        clk,
  input  logic [11:0] x0,
  input  logic [11:0] y0,
  input  logic [11:0] x1,
  input  logic [11:0] y1,
  input  logic        subtract,
  output logic [24:0] result
);

  localparam int WIDTH  = 25;
  localparam int DIGITS = 6;
  localparam int ROWS   = 2 * DIGITS + 1;

  // ==========================================================================
  // Radix-4 Booth rows
  // ==========================================================================

  // Digit {y[2k+1], y[2k], y[2k-1]} is negative when its sign bit differs
  // from the product sign request and the digit is not zero.
  function automatic logic digit_negative(input logic [2:0] bits, input logic negate);
    digit_negative = (bits != 3'b000) && (bits != 3'b111) && (bits[2] ^ negate);
  endfunction

  // Row of one digit, inverted when negative. The +1 of that negation goes
  // into the next row, whose low bits are free.
  function automatic logic [WIDTH-1:0] digit_row(input logic [11:0] x,
                                                 input logic [2:0]  bits,
                                                 input logic        negate,
                                                 input int          digit);
    logic [WIDTH-1:0] magnitude;
    magnitude = '0;
    if (bits[1] ^ bits[0]) begin
      magnitude = WIDTH'($signed(x));
    end else if ((bits == 3'b011) || (bits == 3'b100)) begin
      magnitude = WIDTH'($signed(x)) << 1;
    end
    if (digit_negative(bits, negate)) begin
      magnitude = ~magnitude;
    end
    digit_row = magnitude << (2 * digit);
  endfunction

  function automatic logic [ROWS-1:0][WIDTH-1:0] booth_rows(input logic [11:0] first_x,
                                                            input logic [11:0] first_y,
                                                            input logic [11:0] second_x,
                                                            input logic [11:0] second_y,
                                                            input logic        negate);
    logic [12:0]      first_bits;
    logic [12:0]      second_bits;
    logic             first_last;
    logic             second_last;
    logic [WIDTH-1:0] row;
    first_bits  = {first_y, 1'b0};
    second_bits = {second_y, 1'b0};
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = digit_row(first_x, first_bits[2*digit +: 3], 1'b0, digit);
      if (digit > 0) begin
        row[2*digit-2] = digit_negative(first_bits[2*digit-2 +: 3], 1'b0);
      end
      booth_rows[digit] = row;
      row = digit_row(second_x, second_bits[2*digit +: 3], negate, digit);
      if (digit > 0) begin
        row[2*digit-2] = digit_negative(second_bits[2*digit-2 +: 3], negate);
      end
      booth_rows[DIGITS+digit] = row;
    end
    first_last  = digit_negative(first_bits[2*DIGITS-2 +: 3], 1'b0);
    second_last = digit_negative(second_bits[2*DIGITS-2 +: 3], negate);
    row = '0;
    row[2*DIGITS-2] = first_last ^ second_last;
    row[2*DIGITS-1] = first_last & second_last;
    booth_rows[2*DIGITS] = row;
  endfunction

  // ==========================================================================
  // Carry-save reduction, 13 rows to 2
  // ==========================================================================

  // Full adders on three rows. The carry out of bit 24 is dropped, which is
  // exact because the true result fits 25 bits.
  function automatic logic [1:0][WIDTH-1:0] add3(input logic [WIDTH-1:0] a,
                                                 input logic [WIDTH-1:0] b,
                                                 input logic [WIDTH-1:0] c);
    add3[0] = a ^ b ^ c;
    add3[1] = ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [ROWS-1:0][WIDTH-1:0] rows;
  logic [8:0][WIDTH-1:0]      level1;
  logic [5:0][WIDTH-1:0]      level2;
  logic [3:0][WIDTH-1:0]      level3;
  logic [2:0][WIDTH-1:0]      level4;
  logic [1:0][WIDTH-1:0]      level5;

  assign rows = booth_rows(x0, y0, x1, y1, subtract);

  for (genvar group = 0; group < 4; group++) begin : g_level1
    assign {level1[2*group+1], level1[2*group]} = add3(rows[3*group], rows[3*group+1], rows[3*group+2]);
  end
  assign level1[8] = rows[12];

  for (genvar group = 0; group < 3; group++) begin : g_level2
    assign {level2[2*group+1], level2[2*group]} = add3(level1[3*group], level1[3*group+1], level1[3*group+2]);
  end

  for (genvar group = 0; group < 2; group++) begin : g_level3
    assign {level3[2*group+1], level3[2*group]} = add3(level2[3*group], level2[3*group+1], level2[3*group+2]);
  end

  assign {level4[1], level4[0]} = add3(level3[0], level3[1], level3[2]);
  assign level4[2]              = level3[3];

  assign level5 = add3(level4[0], level4[1], level4[2]);

  // ==========================================================================
  // Stage registers and final adder
  // ==========================================================================

  logic [1:0][WIDTH-1:0] sum_rows;

  always_ff @(posedge clk) begin
    sum_rows <= level5;
  end

  assign result = sum_rows[0] + sum_rows[1];

endmodule
