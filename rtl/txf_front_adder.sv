// Kogge-Stone adder for the front end's carry-propagate adds
module txf_front_adder #(
  parameter int WIDTH = 16
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic             carry_out
);

  localparam int LEVELS = $clog2(WIDTH);

  logic [WIDTH-1:0] generate_bits [LEVELS+1];
  logic [WIDTH-1:0] propagate_bits [LEVELS+1];
  logic [WIDTH-1:0] half_sum;

  assign half_sum = a ^ b;

  // Prefix levels, span doubling
  always_comb begin
    generate_bits[0] = (a & b) | {{(WIDTH-1){1'b0}}, half_sum[0] & carry_in};
    propagate_bits[0] = half_sum;
    for (int level = 1; level <= LEVELS; level++) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (i >= (1 << (level - 1))) begin
          generate_bits[level][i] = generate_bits[level-1][i] | (propagate_bits[level-1][i] & generate_bits[level-1][i-(1<<(level-1))]);
          propagate_bits[level][i] = propagate_bits[level-1][i] & propagate_bits[level-1][i-(1<<(level-1))];
        end else begin
          generate_bits[level][i] = generate_bits[level-1][i];
          propagate_bits[level][i] = propagate_bits[level-1][i];
        end
      end
    end
  end

  assign sum = half_sum ^ {generate_bits[LEVELS][WIDTH-2:0], carry_in};
  assign carry_out = generate_bits[LEVELS][WIDTH-1];

endmodule
