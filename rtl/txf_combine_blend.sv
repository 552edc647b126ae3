// Level blend of one channel, 256 V0 + (V1 - V0) b + 2^17, in carry-save form
module txf_combine_blend
  import txf_pkg::*;
#(
  parameter int VALUE_BITS = 30,
  parameter int ROUND_SHIFT = 18,
  parameter int WIDTH = VALUE_BITS + BLEND_BITS
) (
  input  logic [VALUE_BITS:0]     difference,
  input  logic [VALUE_BITS-1:0]   level0,
  input  logic [BLEND_BITS-1:0]   blend,
  output logic [WIDTH-1:0]        sum,
  output logic [WIDTH-1:0]        carry
);

  // The blend weight is unsigned, so it takes one more Booth digit, never negative
  localparam int DIGITS = BLEND_BITS / 2 + 1;
  localparam int DIFFERENCE_BITS = VALUE_BITS + 1;

  // Sign corrections of the product rows and of the level 0 row, and the rounding half
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = WIDTH'(1) << (ROUND_SHIFT - 1);
    for (int digit = 0; digit < DIGITS; digit++) begin
      total -= WIDTH'(1) << (DIFFERENCE_BITS + 2*digit);
    end
    total -= WIDTH'(1) << (VALUE_BITS - 1 + BLEND_BITS);
    return total;
  endfunction

  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negate;
  logic [DIGITS+1:0][WIDTH-1:0] rows;

  txf_combine_booth_encode #(
    .BITS (2*DIGITS)
  ) u_encode (
    .multiplier ((2*DIGITS)'(blend)),
    .one        (one),
    .two        (two),
    .negate     (negate)
  );

  txf_combine_booth_rows #(
    .BITS   (DIFFERENCE_BITS),
    .DIGITS (DIGITS),
    .WIDTH  (WIDTH)
  ) u_rows (
    .multiplicand (difference),
    .one          (one),
    .two          (two),
    .negate       (negate),
    .rows         (rows[DIGITS-1:0])
  );

  assign rows[DIGITS] = WIDTH'({~level0[VALUE_BITS-1], level0[VALUE_BITS-2:0]}) << BLEND_BITS;
  assign rows[DIGITS+1] = correction();

  txf_combine_compress #(
    .WIDTH    (WIDTH),
    .ROWS     (DIGITS + 2),
    .OUT_ROWS (2)
  ) u_compress (
    .rows_in  (rows),
    .rows_out ({carry, sum})
  );

endmodule
