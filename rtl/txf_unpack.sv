// Texel word to four 10-bit codes
module txf_unpack
  import txf_pkg::*;
(
  input  logic [TEXEL_BITS-1:0]     texel,
  input  logic                      format,
  output logic [3:0][CODE_BITS-1:0] code
);

  logic wide;

  assign wide = format == FORMAT_RGB10A2;

  // Colour
  for (genvar c = 0; c < 3; c++) begin : g_colour
    assign code[c] = wide ? texel[10*c +: 10] : {texel[8*c +: 8], texel[8*c+6 +: 2]};
  end

  // Alpha
  assign code[3] = wide ? {5{texel[31:30]}} : {texel[31:24], texel[31:30]};

endmodule
