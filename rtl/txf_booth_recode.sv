// Radix-4 Booth digits of one signed weight
module txf_booth_recode
  import txf_pkg::*;
(
  input  logic [WEIGHT_BITS-1:0]   weight,
  output logic [WEIGHT_BITS/2-1:0] one,
  output logic [WEIGHT_BITS/2-1:0] two,
  output logic [WEIGHT_BITS/2-1:0] negative
);

  logic [WEIGHT_BITS:0] padded;

  assign padded = {weight, 1'b0};

  // Digit k = -2 y[2k+1] + y[2k] + y[2k-1]
  for (genvar k = 0; k < WEIGHT_BITS / 2; k++) begin : g_digit
    logic [2:0] window;

    assign window = padded[2*k +: 3];
    assign one[k] = window[1] ^ window[0];
    assign two[k] = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign negative[k] = window[2];
  end

endmodule
