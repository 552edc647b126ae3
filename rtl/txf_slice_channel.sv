// One channel of the row slice, from stage 4 to the row-sum register. The four taps' codes
// and Booth digits give 24 partial products, which meet the Booth correction row in one
// carry-save tree over stages 4 to 6. The residual row joins the tree's last level in
// stage 7, ahead of the carry-propagate add, because the previous pass may leave the adder
// only one cycle earlier. All sums are kept modulo 2^22 in units of 2^-10 code.
module txf_slice_channel
  import txf_pkg::*;
(
  input  logic                                   clk_stage4,
  input  logic                                   clk_stage5,
  input  logic                                   clk_stage6,
  input  logic                                   clk_stage7,

  // Stage 4 inputs
  input  logic [TAPS-1:0][CODE_BITS-1:0]         code,
  input  logic [TAPS-1:0][WEIGHT_BITS/2-1:0]     one,
  input  logic [TAPS-1:0][WEIGHT_BITS/2-1:0]     two,
  input  logic [TAPS-1:0][WEIGHT_BITS/2-1:0]     negative,
  input  logic [$clog2(TAPS+1)-1:0]              negative_weights,

  // Carry of the pass in stage 6, and a pass in stage 7
  input  logic                                   carry,
  input  logic                                   sum_valid,

  output logic [RSUM_BITS-1:0]                   rsum
);

  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int RESIDUAL_BITS = WEIGHT_FRACTION - RSUM_FRACTION;
  localparam int SUM_BITS = RSUM_BITS + RESIDUAL_BITS;
  localparam int PRODUCTS = TAPS * DIGITS;
  localparam int ROWS = PRODUCTS + 2;

  // Booth correction row. Digit k of each tap leaves a sign constant of -2^(11+2k), and
  // the 24 constants sum to -4 x 2^11 x 1365, which is 22'h156000 modulo 2^22.
  localparam logic [SUM_BITS-1:0] BOOTH_CORRECTION = 22'h156000;

  function automatic int reduced_rows(int rows);
    return rows - rows / 3;
  endfunction

  localparam int LEVEL1_ROWS = reduced_rows(ROWS);
  localparam int LEVEL2_ROWS = reduced_rows(LEVEL1_ROWS);
  localparam int LEVEL3_ROWS = reduced_rows(LEVEL2_ROWS);
  localparam int LEVEL4_ROWS = reduced_rows(LEVEL3_ROWS);
  localparam int LEVEL5_ROWS = reduced_rows(LEVEL4_ROWS);
  localparam int LEVEL6_ROWS = reduced_rows(LEVEL5_ROWS);
  localparam int LEVEL7_ROWS = reduced_rows(LEVEL6_ROWS);

  // Partial products, ordered by digit so that neighbouring rows overlap
  logic [ROWS-1:0][SUM_BITS-1:0] partial;

  for (genvar k = 0; k < DIGITS; k++) begin : g_digit
    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      logic [CODE_BITS+1:0] product;

      txf_booth_partial u_partial (
        .code     (code[t]),
        .one      (one[t][k]),
        .two      (two[t][k]),
        .negative (negative[t][k]),
        .product  (product)
      );

      // The +1 of the digit below sits in the free columns under this product
      if (k == 0) begin : g_first
        assign partial[t] = SUM_BITS'(product);
      end else begin : g_upper
        assign partial[k*TAPS+t] = (SUM_BITS'(product) << (2 * k)) | (SUM_BITS'(negative[t][k-1]) << (2 * k - 2));
      end
    end
  end

  // The top digits' +1s share column 10, so they enter as their count
  assign partial[PRODUCTS] = SUM_BITS'(negative_weights) << (2 * DIGITS - 2);
  assign partial[PRODUCTS+1] = BOOTH_CORRECTION;

  // Stage 4: levels 1 to 3
  logic [LEVEL1_ROWS-1:0][SUM_BITS-1:0] level1;
  logic [LEVEL2_ROWS-1:0][SUM_BITS-1:0] level2;
  logic [LEVEL3_ROWS-1:0][SUM_BITS-1:0] level3;
  logic [LEVEL3_ROWS-1:0][SUM_BITS-1:0] level3_q;

  txf_slice_level #(.ROWS(ROWS), .WIDTH(SUM_BITS)) u_level1 (.rows(partial), .reduced(level1));
  txf_slice_level #(.ROWS(LEVEL1_ROWS), .WIDTH(SUM_BITS)) u_level2 (.rows(level1), .reduced(level2));
  txf_slice_level #(.ROWS(LEVEL2_ROWS), .WIDTH(SUM_BITS)) u_level3 (.rows(level2), .reduced(level3));

  always_ff @(posedge clk_stage4) begin
    level3_q <= level3;
  end

  // Stage 5: levels 4 and 5
  logic [LEVEL4_ROWS-1:0][SUM_BITS-1:0] level4;
  logic [LEVEL5_ROWS-1:0][SUM_BITS-1:0] level5;
  logic [LEVEL5_ROWS-1:0][SUM_BITS-1:0] level5_q;

  txf_slice_level #(.ROWS(LEVEL3_ROWS), .WIDTH(SUM_BITS)) u_level4 (.rows(level3_q), .reduced(level4));
  txf_slice_level #(.ROWS(LEVEL4_ROWS), .WIDTH(SUM_BITS)) u_level5 (.rows(level4), .reduced(level5));

  always_ff @(posedge clk_stage5) begin
    level5_q <= level5;
  end

  // Stage 6: levels 6 and 7, down to a sum row and a carry row
  logic [LEVEL6_ROWS-1:0][SUM_BITS-1:0] level6;
  logic [LEVEL7_ROWS-1:0][SUM_BITS-1:0] level7;

  txf_slice_level #(.ROWS(LEVEL5_ROWS), .WIDTH(SUM_BITS)) u_level6 (.rows(level5_q), .reduced(level6));
  txf_slice_level #(.ROWS(LEVEL6_ROWS), .WIDTH(SUM_BITS)) u_level7 (.rows(level6), .reduced(level7));

  // Last level. The residual row has only the low columns, so their full adders wait for
  // it in stage 7, and the half adders of the upper columns are done here in stage 6.
  logic [SUM_BITS-1:RESIDUAL_BITS] upper_sum;
  logic [SUM_BITS-1:RESIDUAL_BITS] upper_carry;
  logic [1:0][RESIDUAL_BITS-1:0] lower_q;
  logic [SUM_BITS-1:RESIDUAL_BITS] upper_sum_q;
  logic [SUM_BITS-1:RESIDUAL_BITS] upper_carry_q;

  for (genvar j = RESIDUAL_BITS; j < SUM_BITS; j++) begin : g_upper
    txf_half_adder u_adder (
      .a     (level7[0][j]),
      .b     (level7[1][j]),
      .sum   (upper_sum[j]),
      .carry (upper_carry[j])
    );
  end

  always_ff @(posedge clk_stage6) begin
    lower_q[0] <= level7[0][RESIDUAL_BITS-1:0];
    lower_q[1] <= level7[1][RESIDUAL_BITS-1:0];
    upper_sum_q <= upper_sum;
    upper_carry_q <= upper_carry;
  end

  // Residual row for the next add. A pass in stage 7 now is the one just before this one,
  // so its residual is taken from the adder, as the register does not hold it yet.
  logic [SUM_BITS-1:0] total;
  logic [RESIDUAL_BITS-1:0] residual_q;
  logic [RESIDUAL_BITS-1:0] residual_in_q;

  always_ff @(posedge clk_stage6) begin
    if (!carry) begin
      residual_in_q <= '0;
    end else if (sum_valid) begin
      residual_in_q <= total[RESIDUAL_BITS-1:0];
    end else begin
      residual_in_q <= residual_q;
    end
  end

  // Stage 7: full adders of the residual columns
  logic [RESIDUAL_BITS-1:0] lower_sum;
  logic [RESIDUAL_BITS:1] lower_carry;

  for (genvar j = 0; j < RESIDUAL_BITS; j++) begin : g_lower
    txf_full_adder u_adder (
      .a        (lower_q[0][j]),
      .b        (lower_q[1][j]),
      .carry_in (residual_in_q[j]),
      .sum      (lower_sum[j]),
      .carry    (lower_carry[j+1])
    );
  end

  // Carry-propagate add
  assign total = {upper_sum_q, lower_sum} + {upper_carry_q[SUM_BITS-2:RESIDUAL_BITS], lower_carry, 1'b0};

  // Row sum and residual
  always_ff @(posedge clk_stage7) begin
    rsum <= total[SUM_BITS-1:RESIDUAL_BITS];
  end

  // The residual must hold through fills and idle cycles even with the gates forced on
  always_ff @(posedge clk_stage7) begin
    if (sum_valid) begin
      residual_q <= total[RESIDUAL_BITS-1:0];
    end
  end

endmodule
