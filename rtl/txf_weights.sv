// Cubic weights w0, w2 and w3 of one axis, from the fraction s.
// Every numerator is a sum of T = (s^3 - s) / 3, s^2, s and a constant with small integer factors, and
// T has integer bit-product terms, so the B-spline's division by 3 is exact and needs no divider. The
// decode stage forms T in carry-save form with the kernel's multiples of it, s^2, and the s terms of
// each numerator. The map stage adds each numerator's six rows and keeps the bits from 2^15 up. The
// fourth weight, w1, is formed in the words stage.
module txf_weights
  import txf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          gates_on,
  input  logic                          load_decode,
  input  logic                          load_map,

  // Request register
  input  logic [FRACTION_BITS-1:0]      fraction,
  input  logic                          kernel,

  // Map registers
  output logic [WEIGHT_BITS-1:0]        weight0,
  output logic [WEIGHT_BITS-1:0]        weight2,
  output logic [WEIGHT_BITS-1:0]        weight3
);

  localparam int SUM_BITS = 27;
  localparam int CUBE_BITS = 23;
  localparam int SQUARE_BITS = 16;
  localparam int MAX_ROWS = 12;

  typedef logic [SUM_BITS-1:0] row_t;
  typedef row_t [MAX_ROWS-1:0] rows_t;

  // Rows to two by full adders, three rows at a time
  function automatic rows_t reduce(input rows_t rows, input int count);
    rows_t current;
    rows_t next;
    int    remaining;
    int    produced;
    current = rows;
    remaining = count;
    while (remaining > 2) begin
      next = '0;
      produced = 0;
      for (int r = 0; r + 2 < remaining; r += 3) begin
        next[produced] = current[r] ^ current[r+1] ^ current[r+2];
        next[produced+1] = ((current[r] & current[r+1]) | (current[r] & current[r+2]) | (current[r+1] & current[r+2])) << 1;
        produced += 2;
      end
      for (int r = remaining - remaining % 3; r < remaining; r++) begin
        next[produced] = current[r];
        produced += 1;
      end
      current = next;
      remaining = produced;
    end
    return current;
  endfunction

  // T = (s^3 - s) / 3 = sum of s_i (4^i - 1) / 3 2^i, s_i s_j 2^(2i+j) for i != j and
  // s_i s_j s_k 2^(i+j+k+1) for i < j < k; at most 12 terms share a column
  rows_t cube_rows;
  rows_t cube_pair;

  // Icarus cannot write one bit of a row picked by a variable, so each term is ORed into the next
  // free row of its column. Every row and column is written once after the clear.
  always_comb begin
    int height [CUBE_BITS];
    cube_rows = '0;
    for (int c = 0; c < CUBE_BITS; c++) begin
      height[c] = 0;
    end
    for (int i = 1; i < FRACTION_BITS; i++) begin
      for (int b = 0; b < i; b++) begin
        cube_rows[height[i+2*b]] |= row_t'(fraction[i]) << (i + 2 * b);
        height[i+2*b] += 1;
      end
    end
    for (int i = 0; i < FRACTION_BITS; i++) begin
      for (int j = 0; j < FRACTION_BITS; j++) begin
        if (i != j) begin
          cube_rows[height[2*i+j]] |= row_t'(fraction[i] && fraction[j]) << (2 * i + j);
          height[2*i+j] += 1;
        end
      end
    end
    for (int i = 0; i < FRACTION_BITS; i++) begin
      for (int j = i + 1; j < FRACTION_BITS; j++) begin
        for (int k = j + 1; k < FRACTION_BITS; k++) begin
          cube_rows[height[i+j+k+1]] |= row_t'(fraction[i] && fraction[j] && fraction[k]) << (i + j + k + 1);
          height[i+j+k+1] += 1;
        end
      end
    end
  end

  assign cube_pair = reduce(cube_rows, MAX_ROWS);

  // Square, by partial products of bit pairs
  rows_t square_rows;
  rows_t square_pair;
  row_t  square;

  always_comb begin
    square_rows = '0;
    for (int i = 0; i < FRACTION_BITS; i++) begin
      if (fraction[i]) begin
        square_rows[i] = ((row_t'(fraction) >> (i + 1)) << (2 * i + 2)) | (row_t'(1) << (2 * i));
      end
    end
  end

  assign square_pair = reduce(square_rows, FRACTION_BITS);

  txf_front_adder #(.WIDTH(SUM_BITS)) u_square_adder (
    .a         (square_pair[0]),
    .b         (square_pair[1]),
    .carry_in  (1'b0),
    .sum       (square),
    .carry_out ()
  );

  // Terms without T or s^2 for w0 and w2: the s terms and the constants, with the ones of the
  // negated rows. The B-spline's exact numerators also add floor(s / 3) to w3's and floor((256 - s) / 3)
  // to w0's. Both are at most 85, and a check over all 256 fractions shows that adding anything from
  // -440 to 377 to either numerator leaves every weight as it is, so we leave them out.
  logic catmull_rom;
  row_t s_wide;
  row_t linear0;
  row_t linear2;

  assign catmull_rom = (kernel == KERNEL_CATMULL_ROM);
  assign s_wide = row_t'(fraction);
  assign linear0 = catmull_rom ? ~((s_wide << 16) | s_wide) + row_t'(16389) : ~(s_wide << 16) + row_t'(5608709);
  assign linear2 = catmull_rom ? (s_wide << 16) - (s_wide << 1) - s_wide + row_t'(16388) : (s_wide << 16) - s_wide + row_t'(5608793);

  // Decode registers. Everything that depends on the kernel is chosen here, so that the map stage has
  // no select: extra is T for Catmull-Rom and 0 for the B-spline, fold is 4T or T, and the squares
  // carry the kernel's factor.
  logic                     decode_clk;
  logic [SQUARE_BITS:0]     square0_d;
  logic [SQUARE_BITS+1:0]   square2_d;
  logic [SQUARE_BITS-1:0]   square3_d;
  logic [FRACTION_BITS-1:0] fraction3_d;
  logic [CUBE_BITS-1:0]     cube_a_d;
  logic [CUBE_BITS-1:0]     cube_b_d;
  logic [CUBE_BITS-1:0]     extra_a_d;
  logic [CUBE_BITS-1:0]     extra_b_d;
  logic [CUBE_BITS+1:0]     fold_a_d;
  logic [CUBE_BITS+1:0]     fold_b_d;
  row_t                     linear0_d;
  row_t                     linear2_d;

  txf_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (load_decode | gates_on),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    square0_d <= catmull_rom ? {square[SQUARE_BITS-1:0], 1'b0} : {1'b0, square[SQUARE_BITS-1:0]};
    square2_d <= catmull_rom ? {square[SQUARE_BITS-1:0], 2'b00} : {2'b00, square[SQUARE_BITS-1:0]};
    square3_d <= catmull_rom ? square[SQUARE_BITS-1:0] : '0;
    fraction3_d <= catmull_rom ? fraction : '0;
    cube_a_d <= cube_pair[0][CUBE_BITS-1:0];
    cube_b_d <= cube_pair[1][CUBE_BITS-1:0];
    extra_a_d <= catmull_rom ? cube_pair[0][CUBE_BITS-1:0] : '0;
    extra_b_d <= catmull_rom ? cube_pair[1][CUBE_BITS-1:0] : '0;
    fold_a_d <= catmull_rom ? {cube_pair[0][CUBE_BITS-1:0], 2'b00} : {2'b00, cube_pair[0][CUBE_BITS-1:0]};
    fold_b_d <= catmull_rom ? {cube_pair[1][CUBE_BITS-1:0], 2'b00} : {2'b00, cube_pair[1][CUBE_BITS-1:0]};
    linear0_d <= linear0;
    linear2_d <= linear2;
  end

  // Numerator rows. Each ~x stands for -x - 1, and the linear terms hold the ones.
  row_t  sq0;
  row_t  sq2;
  row_t  sq3;
  row_t  cube_a;
  row_t  cube_b;
  row_t  extra_a;
  row_t  extra_b;
  row_t  fold_a;
  row_t  fold_b;
  rows_t rows0;
  rows_t rows2;
  rows_t rows3;

  assign sq0 = row_t'(square0_d);
  assign sq2 = row_t'(square2_d);
  assign sq3 = row_t'(square3_d);
  assign cube_a = row_t'(cube_a_d);
  assign cube_b = row_t'(cube_b_d);
  assign extra_a = row_t'(extra_a_d);
  assign extra_b = row_t'(extra_b_d);
  assign fold_a = row_t'(fold_a_d);
  assign fold_b = row_t'(fold_b_d);

  // w0: -3T + 512 s^2 - 65537 s + 2^14, or -T + 256 s^2 - 65536 s + 5608704
  always_comb begin
    rows0 = '0;
    rows0[0] = ~cube_a;
    rows0[1] = ~cube_b;
    rows0[2] = ~(extra_a << 1);
    rows0[3] = ~(extra_b << 1);
    rows0[4] = sq0 << 8;
    rows0[5] = linear0_d;
  end

  // w2: -9T + 1024 s^2 + 65533 s + 2^14, or -3T + 256 s^2 + 65535 s + 5608789
  always_comb begin
    rows2 = '0;
    rows2[0] = ~cube_a;
    rows2[1] = ~cube_b;
    rows2[2] = ~(fold_a << 1);
    rows2[3] = ~(fold_b << 1);
    rows2[4] = sq2 << 8;
    rows2[5] = linear2_d;
  end

  // w3: 3T - 256 s^2 + s + 2^14, or T + 2^14; {~s^2, s} stands for ~(256 s^2) + s - 255, and for the
  // B-spline, where both are zero, for -256
  always_comb begin
    rows3 = '0;
    rows3[0] = cube_a;
    rows3[1] = cube_b;
    rows3[2] = extra_a << 1;
    rows3[3] = extra_b << 1;
    rows3[4] = {~sq3[SUM_BITS-9:0], fraction3_d};
    rows3[5] = row_t'(16640);
  end

  rows_t                  pair0;
  rows_t                  pair2;
  rows_t                  pair3;
  logic [WEIGHT_BITS-1:0] upper0;
  logic [WEIGHT_BITS-1:0] upper2;
  logic [WEIGHT_BITS-1:0] upper3;

  assign pair0 = reduce(rows0, 6);
  assign pair2 = reduce(rows2, 6);
  assign pair3 = reduce(rows3, 6);

  txf_front_upper_add #(.WIDTH(SUM_BITS), .LOWER(SUM_BITS - WEIGHT_BITS)) u_upper0 (
    .a     (pair0[0]),
    .b     (pair0[1]),
    .upper (upper0)
  );

  txf_front_upper_add #(.WIDTH(SUM_BITS), .LOWER(SUM_BITS - WEIGHT_BITS)) u_upper2 (
    .a     (pair2[0]),
    .b     (pair2[1]),
    .upper (upper2)
  );

  txf_front_upper_add #(.WIDTH(SUM_BITS), .LOWER(SUM_BITS - WEIGHT_BITS)) u_upper3 (
    .a     (pair3[0]),
    .b     (pair3[1]),
    .upper (upper3)
  );

  // Map registers
  logic map_clk;

  txf_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (load_map | gates_on),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    weight0 <= upper0;
    weight2 <= upper2;
    weight3 <= upper3;
  end

endmodule
