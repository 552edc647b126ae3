// Wrapped coordinates of the four taps of one axis, as candidates and a choice among them for each tap.
// Taps are base to base + 3. For a mirrored base in [n, 2n) we count down from r = 2n - 1 - base instead,
// so every tap lies within three texels of [0, n) and each mode only fixes the texels past an edge. One
// carry chain decides base >= n - 1; every other edge test is an equality of base with n - 1 - k or
// 2n - 1 - k, done without carries. Sizes 1 and 2 take their coordinates from the tap's low bits.
// A tap is base + i, r - i or n - 1, or else a small value within line zero. Its line is one of five
// shared candidates (base >> 2 or one more, r >> 2 or one less, size >> 2), chosen by a one-hot pick.
// The caller registers all of this and forms the coordinates after the decode register, which keeps the
// wide selects out of this cycle.
module txf_tap_wrap
  import txf_pkg::*;
(
  input  logic [COORD_BITS-1:0]         base,
  input  logic [SIZE_BITS-1:0]          size,
  input  logic [1:0]                    wrap,

  // Five line candidates, the low bits of base, r and size, a pick per tap, and the lanes of taps
  // with none picked
  output logic [5*(SIZE_BITS-2)-1:0]    lines,
  output logic [3*2-1:0]                lows,
  output logic [TAPS*5-1:0]             pick,
  output logic [TAPS*2-1:0]             fixed_lane
);

  localparam int WIDE = COORD_BITS + 2;
  localparam int LINE_BITS = SIZE_BITS - 2;

  typedef logic [WIDE-1:0] wide_t;
  typedef logic [SIZE_BITS-1:0] coord_t;
  typedef logic [LINE_BITS-1:0] line_t;

  // Line candidates, in their order in lines and pick
  localparam int CANDIDATES = 5;
  localparam int UP = 0;
  localparam int UP_NEXT = 1;
  localparam int DOWN = 2;
  localparam int DOWN_LESS = 3;
  localparam int EDGE = 4;

  // True when a + b equals k, modulo 2^WIDE, without a carry chain
  function automatic logic sums_to(input wide_t a, input wide_t b, input wide_t k);
    return (a ^ b ^ k) == (((a & b) | ((a | b) & ~k)) << 1);
  endfunction

  wide_t base_wide;
  wide_t not_size;
  wide_t not_twice;
  wide_t beyond;

  assign base_wide = wide_t'($signed(base));
  assign not_size = ~wide_t'(size);
  assign not_twice = ~wide_t'({size, 1'b1});

  // base - (n - 1), for its sign only
  txf_front_adder #(.WIDTH(WIDE)) u_beyond (
    .a         (base_wide),
    .b         (not_size),
    .carry_in  (1'b1),
    .sum       (beyond),
    .carry_out ()
  );

  // Edge tests
  logic at_last [3];
  logic at_top [3];
  logic not_below_last;
  logic base_negative;
  logic reflect;
  logic above [TAPS];
  logic below_up [TAPS];
  logic below_down [TAPS];

  // at_last[k]: base = n - 1 - k; at_top[k]: base = 2n - 1 - k
  always_comb begin
    for (int k = 0; k < 3; k++) begin
      at_last[k] = sums_to(base_wide, not_size, wide_t'(-k - 1));
      at_top[k] = sums_to(base_wide, not_twice, wide_t'(-k - 1));
    end
  end

  assign not_below_last = !beyond[WIDE-1];
  assign base_negative = base[COORD_BITS-1];
  assign reflect = (wrap == WRAP_MIRROR) && not_below_last && !at_last[0];

  // above: base + i > n - 1; below_up: base + i < 0; below_down: r - i < 0
  assign above[0] = not_below_last && !at_last[0];
  assign above[1] = not_below_last;
  assign above[2] = not_below_last || at_last[1];
  assign above[3] = not_below_last || at_last[1] || at_last[2];
  assign below_up[0] = base_negative;
  assign below_up[1] = base_negative && !(&base);
  assign below_up[2] = base_negative && !(&base[COORD_BITS-1:1]);
  assign below_up[3] = base_negative && !((&base[COORD_BITS-1:2]) && (|base[1:0]));
  assign below_down[0] = 1'b0;
  assign below_down[1] = at_top[0];
  assign below_down[2] = at_top[0] || at_top[1];
  assign below_down[3] = at_top[0] || at_top[1] || at_top[2];

  // Line candidates: base + i and r - i differ from base and r by at most one line
  coord_t twice_last;
  coord_t down_first;
  line_t  up_next;
  line_t  down_less;

  assign twice_last = {size[SIZE_BITS-2:0], 1'b1};

  txf_front_adder #(.WIDTH(LINE_BITS)) u_up_next (
    .a         (base[SIZE_BITS-1:2]),
    .b         ('0),
    .carry_in  (1'b1),
    .sum       (up_next),
    .carry_out ()
  );

  // r = 2n - 1 - base
  txf_front_adder #(.WIDTH(SIZE_BITS)) u_down_first (
    .a         (twice_last),
    .b         (~base[SIZE_BITS-1:0]),
    .carry_in  (1'b1),
    .sum       (down_first),
    .carry_out ()
  );

  // r - 4 = (2n - 1) + ~base - 3, by one carry-save step with the constant -3
  coord_t down_less_sum;
  coord_t down_less_carry;
  coord_t down_less_full;

  assign down_less_sum = twice_last ^ ~base[SIZE_BITS-1:0] ^ coord_t'(-3);
  assign down_less_carry = ((twice_last & ~base[SIZE_BITS-1:0]) | ((twice_last | ~base[SIZE_BITS-1:0]) & coord_t'(-3))) << 1;

  txf_front_adder #(.WIDTH(SIZE_BITS)) u_down_less (
    .a         (down_less_sum),
    .b         (down_less_carry),
    .carry_in  (1'b0),
    .sum       (down_less_full),
    .carry_out ()
  );

  assign down_less = down_less_full[SIZE_BITS-1:2];
  assign lines[UP*LINE_BITS +: LINE_BITS] = base[SIZE_BITS-1:2];
  assign lines[UP_NEXT*LINE_BITS +: LINE_BITS] = up_next;
  assign lines[DOWN*LINE_BITS +: LINE_BITS] = down_first[SIZE_BITS-1:2];
  assign lines[DOWN_LESS*LINE_BITS +: LINE_BITS] = down_less;
  assign lines[EDGE*LINE_BITS +: LINE_BITS] = size[SIZE_BITS-1:2];
  assign lows = {size[1:0], down_first[1:0], base[1:0]};

  // Kind of each tap
  logic size_one;
  logic size_two;
  logic size_small;

  assign size_one = size == '0;
  assign size_two = size == SIZE_BITS'(1);
  assign size_small = size_one || (size_two && (wrap == WRAP_REPEAT || wrap == WRAP_MIRROR));

  logic [2:0] up_low [TAPS];
  logic [2:0] down_low [TAPS];
  logic [1:0] past_up [TAPS];
  logic [1:0] past_down [TAPS];
  logic       take_up [TAPS];
  logic       take_down [TAPS];
  logic       take_edge [TAPS];
  logic [1:0] fixed [TAPS];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      // Low bits with the carry or borrow into the line
      up_low[i] = {1'b0, base[1:0]} + 3'(i);
      down_low[i] = {1'b0, down_first[1:0]} - 3'(i);

      // Texels past the edge: 0 for n or -1, up to 2 for n + 2 or -3
      past_up[i] = base[1:0] + 2'(i) - size[1:0] - 2'd1;
      past_down[i] = base[1:0] + 2'(i) - {size[0], 1'b0} - 2'd2;

      // Past the top under mirrored repeat without reflection, r - i is the texel mirrored back
      take_up[i] = !size_small && !above[i] && (wrap == WRAP_MIRROR ? !reflect : !below_up[i]);
      take_down[i] = !size_small && wrap == WRAP_MIRROR && ((reflect && !below_down[i]) || (!reflect && above[i]));
      take_edge[i] = !size_small && ((wrap == WRAP_REPEAT && below_up[i]) || (wrap[1] && !below_up[i] && above[i]));

      // Lanes of the taps with none picked
      if (size_one) begin
        fixed[i] = 2'd0;
      end else if (size_two && wrap == WRAP_REPEAT) begin
        fixed[i] = {1'b0, up_low[i][0]};
      end else if (size_two && wrap == WRAP_MIRROR) begin
        fixed[i] = {1'b0, up_low[i][0] ^ up_low[i][1]};
      end else if (wrap == WRAP_REPEAT) begin
        fixed[i] = past_up[i];
      end else if (wrap == WRAP_MIRROR) begin
        fixed[i] = past_down[i];
      end else begin
        fixed[i] = 2'd0;
      end

      pick[i*CANDIDATES+UP] = take_up[i] && !up_low[i][2];
      pick[i*CANDIDATES+UP_NEXT] = take_up[i] && up_low[i][2];
      pick[i*CANDIDATES+DOWN] = take_down[i] && !down_low[i][2];
      pick[i*CANDIDATES+DOWN_LESS] = take_down[i] && down_low[i][2];
      pick[i*CANDIDATES+EDGE] = take_edge[i];
      fixed_lane[i*2 +: 2] = fixed[i];
    end
  end

endmodule
