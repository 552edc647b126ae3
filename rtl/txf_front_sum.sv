// Sum of the weights of a set of taps, with w1 = 1024 - w0 - w2 - w3.
// When w1 is in the set we add 1024 less the weights left out, otherwise the weights in it, so both
// cases are three rows and a constant.
module txf_front_sum
  import txf_pkg::*;
(
  input  logic [WEIGHT_BITS-1:0]  weight0,
  input  logic [WEIGHT_BITS-1:0]  weight2,
  input  logic [WEIGHT_BITS-1:0]  weight3,
  input  logic [TAPS-1:0]         taps,
  output logic [WEIGHT_BITS-1:0]  sum
);

  typedef logic [WEIGHT_BITS-1:0] weight_t;

  logic    subtract;
  logic    use0;
  logic    use2;
  logic    use3;
  weight_t row0;
  weight_t row2;
  weight_t row3;
  weight_t constant;

  assign subtract = taps[1];
  assign use0 = taps[0] ^ subtract;
  assign use2 = taps[2] ^ subtract;
  assign use3 = taps[3] ^ subtract;

  assign row0 = use0 ? weight0 ^ {WEIGHT_BITS{subtract}} : '0;
  assign row2 = use2 ? weight2 ^ {WEIGHT_BITS{subtract}} : '0;
  assign row3 = use3 ? weight3 ^ {WEIGHT_BITS{subtract}} : '0;

  // 1.0 and the ones of the negated rows
  assign constant = subtract ? weight_t'(1024) + weight_t'(use0) + weight_t'(use2) + weight_t'(use3) : '0;

  // Carry-save, then one carry-propagate add
  weight_t first_sum;
  weight_t first_carry;
  weight_t second_sum;
  weight_t second_carry;

  assign first_sum = row0 ^ row2 ^ row3;
  assign first_carry = ((row0 & row2) | (row0 & row3) | (row2 & row3)) << 1;
  assign second_sum = first_sum ^ first_carry ^ constant;
  assign second_carry = ((first_sum & first_carry) | (first_sum & constant) | (first_carry & constant)) << 1;

  txf_front_adder #(.WIDTH(WEIGHT_BITS)) u_adder (
    .a         (second_sum),
    .b         (second_carry),
    .carry_in  (1'b0),
    .sum       (sum),
    .carry_out ()
  );

endmodule
