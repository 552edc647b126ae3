// Kogge-Stone adder, sum modulo 2^WIDTH
module txf_combine_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  output logic [WIDTH-1:0] sum
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [LEVELS:0][WIDTH-1:0] carry_generate;
  logic [LEVELS-1:0][WIDTH-1:0] carry_propagate;

  assign carry_generate[0] = a & b;
  assign carry_propagate[0] = a ^ b;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int SPAN = 2 ** level;

    assign carry_generate[level+1][SPAN-1:0] = carry_generate[level][SPAN-1:0];

    for (genvar position = SPAN; position < WIDTH; position++) begin : g_bit
      assign carry_generate[level+1][position] = carry_generate[level][position]
                                               | (carry_propagate[level][position] & carry_generate[level][position-SPAN]);
    end

    // The last level needs no propagate
    if (level < LEVELS - 1) begin : g_propagate
      assign carry_propagate[level+1][SPAN-1:0] = carry_propagate[level][SPAN-1:0];

      for (genvar position = SPAN; position < WIDTH; position++) begin : g_bit
        assign carry_propagate[level+1][position] = carry_propagate[level][position]
                                                  & carry_propagate[level][position-SPAN];
      end
    end
  end

  assign sum = carry_propagate[0] ^ {carry_generate[LEVELS][WIDTH-2:0], 1'b0};

endmodule
