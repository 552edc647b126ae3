// Vertical products of one channel: four row sums times their Booth-coded weights, partly reduced
module txf_combine_vertical
  import txf_pkg::*;
#(
  parameter int WIDTH = 31,
  parameter int OUT_ROWS = 2
) (
  input  logic [SLICES-1:0][RSUM_BITS-1:0]       row_sum,
  input  logic [SLICES-1:0][WEIGHT_BITS/2-1:0]   one,
  input  logic [SLICES-1:0][WEIGHT_BITS/2-1:0]   two,
  input  logic [SLICES-1:0][WEIGHT_BITS/2-1:0]   negate,
  input  logic [$clog2(SLICES+1)-1:0]            negative_weights,
  input  logic                                   add_two,
  output logic [OUT_ROWS-1:0][WIDTH-1:0]         rows_out
);

  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int TOP_DIGIT = 2 * (DIGITS - 1);

  // Sign corrections of every row, all slices
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int digit = 0; digit < DIGITS; digit++) begin
      total -= WIDTH'(SLICES) << (RSUM_BITS + 2*digit);
    end
    return total;
  endfunction

  logic [SLICES-1:0][DIGITS-1:0][WIDTH-1:0] products;
  logic [WIDTH-1:0] constant_row;
  logic [DIGITS*SLICES:0][WIDTH-1:0] rows;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    txf_combine_booth_rows #(
      .BITS   (RSUM_BITS),
      .DIGITS (DIGITS),
      .WIDTH  (WIDTH)
    ) u_rows (
      .multiplicand (row_sum[slice]),
      .one          (one[slice]),
      .two          (two[slice]),
      .negate       (negate[slice]),
      .rows         (products[slice])
    );
  end

  // The top digits' negate bits add up to the count of negative weights, taken at issue
  assign constant_row = correction() | (WIDTH'(negative_weights) << TOP_DIGIT) | (WIDTH'(add_two) << 1);

  // Rows of equal weight side by side
  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign rows[digit*SLICES + slice] = products[slice][digit];
    end
  end
  assign rows[DIGITS*SLICES] = constant_row;

  txf_combine_compress #(
    .WIDTH    (WIDTH),
    .ROWS     (DIGITS*SLICES + 1),
    .OUT_ROWS (OUT_ROWS)
  ) u_compress (
    .rows_in  (rows),
    .rows_out (rows_out)
  );

endmodule
