// Booth partial product of one 10-bit code and one digit
module txf_booth_partial
  import txf_pkg::*;
(
  input  logic [CODE_BITS-1:0] code,
  input  logic                 one,
  input  logic                 two,
  input  logic                 negative,
  output logic [CODE_BITS+1:0] product
);

  logic [CODE_BITS:0] magnitude;

  assign magnitude = ({1'b0, code} & {(CODE_BITS + 1){one}}) | ({code, 1'b0} & {(CODE_BITS + 1){two}});

  // Ones' complement with the sign bit inverted, so the tree needs no sign extension.
  // The +1 of a negative digit and the sign constants are added by the channel's tree.
  assign product = {~negative, magnitude ^ {(CODE_BITS + 1){negative}}};

endmodule
