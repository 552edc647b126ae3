// Radix-4 Booth digits of a signed multiplier
module txf_combine_booth_encode #(
  parameter int BITS = 12
) (
  input  logic [BITS-1:0]   multiplier,
  output logic [BITS/2-1:0] one,
  output logic [BITS/2-1:0] two,
  output logic [BITS/2-1:0] negate
);

  localparam int DIGITS = BITS / 2;

  logic [BITS:0] padded;

  assign padded = {multiplier, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : g_digit
    logic low;
    logic middle;
    logic high;

    assign low = padded[2*digit];
    assign middle = padded[2*digit+1];
    assign high = padded[2*digit+2];

    assign one[digit] = middle ^ low;
    assign two[digit] = (high & ~middle & ~low) | (~high & middle & low);
    assign negate[digit] = high;
  end

endmodule
