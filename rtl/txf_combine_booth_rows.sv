// Booth partial-product rows of a signed multiplicand, placed for carry-save addition
//
// Each row holds its sign bit inverted, so the caller adds -2^(BITS+2j) for row j
// in a constant row. The negate bit of digit j rides in the free bit 2j of row j+1;
// the caller adds the last digit's negate bit itself.
module txf_combine_booth_rows #(
  parameter int BITS = 18,
  parameter int DIGITS = 6,
  parameter int WIDTH = 31
) (
  input  logic [BITS-1:0]              multiplicand,
  input  logic [DIGITS-1:0]            one,
  input  logic [DIGITS-1:0]            two,
  input  logic [DIGITS-1:0]            negate,
  output logic [DIGITS-1:0][WIDTH-1:0] rows
);

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic [BITS:0] selected;
    logic [BITS:0] term;

    assign selected = ({(BITS+1){one[digit]}} & {multiplicand[BITS-1], multiplicand})
                    | ({(BITS+1){two[digit]}} & {multiplicand, 1'b0});
    assign term = selected ^ {(BITS+1){negate[digit]}};

    if (digit == 0) begin : g_first
      assign rows[digit] = WIDTH'({~term[BITS], term[BITS-1:0]});
    end else begin : g_next
      assign rows[digit] = WIDTH'({~term[BITS], term[BITS-1:0], 1'b0, negate[digit-1]}) << (2*digit - 2);
    end
  end

endmodule
