// Carry-save reduction of ROWS addends to OUT_ROWS, modulo 2^WIDTH
module txf_combine_compress #(
  parameter int WIDTH = 32,
  parameter int ROWS = 3,
  parameter int OUT_ROWS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]     rows_in,
  output logic [OUT_ROWS-1:0][WIDTH-1:0] rows_out
);

  // Rows left after each level of 3:2 counters
  function automatic int rows_at(int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int level;
    level = 0;
    while (rows_at(level) > OUT_ROWS) begin
      level++;
    end
    return level;
  endfunction

  // Offset of each level's rows in the pool
  function automatic int first_row(int level);
    int offset;
    offset = 0;
    for (int step = 0; step < level; step++) begin
      offset += rows_at(step);
    end
    return offset;
  endfunction

  localparam int LEVELS = level_count();
  localparam int POOL = first_row(LEVELS + 1);
  localparam int LAST = first_row(LEVELS);

  logic [POOL-1:0][WIDTH-1:0] pool;

  assign pool[ROWS-1:0] = rows_in;

  for (genvar level = 0; level < LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);
    localparam int GROUPS = COUNT / 3;
    localparam int SOURCE = first_row(level);
    localparam int TARGET = first_row(level + 1);

    for (genvar group = 0; group < GROUPS; group++) begin : g_group
      logic [WIDTH-1:0] a;
      logic [WIDTH-1:0] b;
      logic [WIDTH-1:0] c;
      logic [WIDTH-2:0] majority;

      assign a = pool[SOURCE + 3*group];
      assign b = pool[SOURCE + 3*group + 1];
      assign c = pool[SOURCE + 3*group + 2];
      assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

      assign pool[TARGET + 2*group] = a ^ b ^ c;
      assign pool[TARGET + 2*group + 1] = {majority, 1'b0};
    end

    for (genvar rest = 0; rest < COUNT % 3; rest++) begin : g_rest
      assign pool[TARGET + 2*GROUPS + rest] = pool[SOURCE + 3*GROUPS + rest];
    end
  end

  assign rows_out = pool[LAST +: OUT_ROWS];

endmodule
