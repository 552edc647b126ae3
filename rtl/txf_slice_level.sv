// One carry-save level: every group of three rows becomes a sum row and a carry row
module txf_slice_level #(
  parameter int ROWS = 3,
  parameter int WIDTH = 22
) (
  input  logic [ROWS-1:0][WIDTH-1:0]            rows,
  output logic [ROWS-ROWS/3-1:0][WIDTH-1:0]     reduced
);

  localparam int GROUPS = ROWS / 3;

  // Full adders by bit column
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic [WIDTH-1:0] carry;

    for (genvar j = 0; j < WIDTH; j++) begin : g_column
      txf_full_adder u_adder (
        .a        (rows[3*g][j]),
        .b        (rows[3*g+1][j]),
        .carry_in (rows[3*g+2][j]),
        .sum      (reduced[2*g][j]),
        .carry    (carry[j])
      );
    end

    // The sum is kept modulo 2^WIDTH, so the top column's carry is dropped
    assign reduced[2*g+1] = {carry[WIDTH-2:0], 1'b0};
  end

  // Rows left over pass to the next level
  for (genvar r = 0; r < ROWS - 3 * GROUPS; r++) begin : g_pass
    assign reduced[2*GROUPS+r] = rows[3*GROUPS+r];
  end

endmodule
