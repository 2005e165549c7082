// ============================================================================
// ucn_complex_mult.sv  Complex multiplier, carry-save output rows
// ============================================================================

module ucn_complex_mult #(
  parameter int WIDTH    = 28,
  parameter int ROWS_OUT = 4
) (
  input  logic                        clk,
  input  logic [11:0]                 tap_i,
  input  logic [11:0]                 tap_q,
  input  logic [11:0]                 sample_i,
  input  logic [11:0]                 sample_q,
  output logic [ROWS_OUT*WIDTH-1:0]   real_rows,
  output logic [ROWS_OUT*WIDTH-1:0]   imag_rows
);

  localparam int DIGITS = 6;
  localparam int ROWS = 2 * DIGITS + 1;

  // ==========================================================================
  // Radix-4 Booth partial products
  // ==========================================================================

  // Digit of the sample, {x[2k+1], x[2k], x[2k-1]}, optionally negated
  function automatic logic digit_negative(input logic [2:0] bits, input logic negate);
    logic nonzero;
    nonzero = (bits != 3'b000) && (bits != 3'b111);
    digit_negative = nonzero & (bits[2] ^ negate);
  endfunction

  // digit * tap << 2k, inverted for a negative digit. The +1 that completes
  // the negation is added as a separate bit.
  function automatic logic [WIDTH-1:0] partial_product(input logic [11:0] tap,
                                                       input logic [2:0]  bits,
                                                       input logic        negate,
                                                       input int          digit);
    logic [WIDTH-1:0] magnitude;
    logic             one;
    logic             two;
    one = bits[1] ^ bits[0];
    two = (bits == 3'b011) || (bits == 3'b100);
    magnitude = '0;
    if (one) begin
      magnitude = WIDTH'($signed(tap));
    end else if (two) begin
      magnitude = WIDTH'($signed(tap)) << 1;
    end
    if (digit_negative(bits, negate)) begin
      magnitude = ~magnitude;
    end
    partial_product = magnitude << (2 * digit);
  endfunction

  // Rows of tap_a * sample_a +/- tap_b * sample_b. The correction bit of
  // digit k goes into the free bit 2k of row k+1 to save a row.
  function automatic logic [ROWS*WIDTH-1:0] product_rows(input logic [11:0] tap_a,
                                                         input logic [11:0] sample_a,
                                                         input logic [11:0] tap_b,
                                                         input logic [11:0] sample_b,
                                                         input logic        subtract);
    logic [12:0]      bits_a;
    logic [12:0]      bits_b;
    logic [WIDTH-1:0] row;
    logic             last_a;
    logic             last_b;
    bits_a = {sample_a, 1'b0};
    bits_b = {sample_b, 1'b0};
    product_rows = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      row = partial_product(tap_a, bits_a[2*digit +: 3], 1'b0, digit);
      if (digit > 0) begin
        row[2*digit-2] = digit_negative(bits_a[2*digit-2 +: 3], 1'b0);
      end
      product_rows[digit*WIDTH +: WIDTH] = row;
      row = partial_product(tap_b, bits_b[2*digit +: 3], subtract, digit);
      if (digit > 0) begin
        row[2*digit-2] = digit_negative(bits_b[2*digit-2 +: 3], subtract);
      end
      product_rows[(DIGITS+digit)*WIDTH +: WIDTH] = row;
    end
    last_a = digit_negative(bits_a[2*DIGITS-2 +: 3], 1'b0);
    last_b = digit_negative(bits_b[2*DIGITS-2 +: 3], subtract);
    row = '0;
    row[2*DIGITS-2] = last_a ^ last_b;
    row[2*DIGITS-1] = last_a & last_b;
    product_rows[2*DIGITS*WIDTH +: WIDTH] = row;
  endfunction

  logic [ROWS*WIDTH-1:0]     real_products;
  logic [ROWS*WIDTH-1:0]     imag_products;
  logic [ROWS_OUT*WIDTH-1:0] real_reduced;
  logic [ROWS_OUT*WIDTH-1:0] imag_reduced;

  assign real_products = product_rows(tap_i, sample_i, tap_q, sample_q, 1'b1);
  assign imag_products = product_rows(tap_i, sample_q, tap_q, sample_i, 1'b0);

  // ==========================================================================
  // Reduction to four rows
  // ==========================================================================

  ucn_csa_tree #(
    .ROWS_IN  (ROWS),
    .ROWS_OUT (ROWS_OUT),
    .WIDTH    (WIDTH)
  ) u_real_tree (
    .rows_in  (real_products),
    .rows_out (real_reduced)
  );

  ucn_csa_tree #(
    .ROWS_IN  (ROWS),
    .ROWS_OUT (ROWS_OUT),
    .WIDTH    (WIDTH)
  ) u_imag_tree (
    .rows_in  (imag_products),
    .rows_out (imag_reduced)
  );

  always_ff @(posedge clk) begin
    real_rows <= real_reduced;
    imag_rows <= imag_reduced;
  end

endmodule
