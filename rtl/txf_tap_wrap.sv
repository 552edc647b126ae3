// Wrapped coordinates of the four taps of one axis.
// Taps are base to base + 3. For a mirrored base in [n, 2n) we count down from r = 2n - 1 - base instead,
// so every tap lies within three texels of [0, n) and each mode only fixes the texels past an edge. One
// carry chain decides base >= n - 1; every other edge test is an equality of base with n - 1 - k or
// 2n - 1 - k, done without carries, and the tap values come from short adders in parallel. Sizes 1 and
// 2, flagged by the caller ahead of time, take their coordinates from the tap's low bits.
module txf_tap_wrap
  import txf_pkg::*;
(
  input  logic [COORD_BITS-1:0]         base,
  input  logic [SIZE_BITS-1:0]          size,
  input  logic                          size_one,
  input  logic                          size_two,
  input  logic [1:0]                    wrap,
  output logic [TAPS*SIZE_BITS-1:0]     coord
);

  localparam int WIDE = COORD_BITS + 2;

  typedef logic [WIDE-1:0] wide_t;
  typedef logic [SIZE_BITS-1:0] coord_t;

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

  // Tap values: base + i, and r - i = 2n - 1 - base - i
  coord_t up [TAPS];
  coord_t down [TAPS];
  coord_t last_less_one;
  coord_t last_less_two;

  assign last_less_one = size - coord_t'(1);
  assign last_less_two = size - coord_t'(2);

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      up[i] = base[SIZE_BITS-1:0] + coord_t'(i);
    end
  end

  txf_front_adder #(.WIDTH(SIZE_BITS)) u_down0 (
    .a         ({size[SIZE_BITS-2:0], 1'b1}),
    .b         (~base[SIZE_BITS-1:0]),
    .carry_in  (1'b1),
    .sum       (down[0]),
    .carry_out ()
  );

  txf_front_adder #(.WIDTH(SIZE_BITS)) u_down1 (
    .a         ({size[SIZE_BITS-2:0], 1'b1}),
    .b         (~base[SIZE_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (down[1]),
    .carry_out ()
  );

  txf_front_adder #(.WIDTH(SIZE_BITS)) u_down2 (
    .a         ({size[SIZE_BITS-2:0], 1'b0}),
    .b         (~base[SIZE_BITS-1:0]),
    .carry_in  (1'b0),
    .sum       (down[2]),
    .carry_out ()
  );

  // 2n - 4 - base, by one carry-save step with the constant -2
  coord_t down3_sum;
  coord_t down3_carry;

  assign down3_sum = {size[SIZE_BITS-2:0], 1'b1} ^ ~base[SIZE_BITS-1:0] ^ coord_t'(-2);
  assign down3_carry = (({size[SIZE_BITS-2:0], 1'b1} & ~base[SIZE_BITS-1:0]) | (({size[SIZE_BITS-2:0], 1'b1} | ~base[SIZE_BITS-1:0]) & coord_t'(-2))) << 1;

  txf_front_adder #(.WIDTH(SIZE_BITS)) u_down3 (
    .a         (down3_sum),
    .b         (down3_carry),
    .carry_in  (1'b0),
    .sum       (down[3]),
    .carry_out ()
  );

  // Selection
  logic [1:0] past_up [TAPS];
  logic [1:0] past_down [TAPS];
  coord_t     back [TAPS];
  coord_t     wrapped [TAPS];
  logic [1:0] low [TAPS];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      // Texels past the edge: 0 for n or -1, up to 2 for n + 2 or -3
      past_up[i] = base[1:0] + 2'(i) - size[1:0] - 2'd1;
      past_down[i] = base[1:0] + 2'(i) - {size[0], 1'b0} - 2'd2;
      case (past_up[i])
        2'd0: back[i] = size;
        2'd1: back[i] = last_less_one;
        default: back[i] = last_less_two;
      endcase

      case (wrap)
        WRAP_REPEAT: begin
          if (below_up[i]) begin
            wrapped[i] = size;
          end else if (above[i]) begin
            wrapped[i] = coord_t'(past_up[i]);
          end else begin
            wrapped[i] = up[i];
          end
        end
        WRAP_MIRROR: begin
          if (reflect && below_down[i]) begin
            wrapped[i] = coord_t'(past_down[i]);
          end else if (reflect) begin
            wrapped[i] = down[i];
          end else if (above[i]) begin
            wrapped[i] = back[i];
          end else begin
            wrapped[i] = up[i];
          end
        end
        default: begin
          if (below_up[i]) begin
            wrapped[i] = '0;
          end else if (above[i]) begin
            wrapped[i] = size;
          end else begin
            wrapped[i] = up[i];
          end
        end
      endcase

      // Sizes 1 and 2: repeat has period 2 and mirrored repeat period 4
      low[i] = base[1:0] + 2'(i);
      if (size_one) begin
        coord[i*SIZE_BITS +: SIZE_BITS] = '0;
      end else if (size_two && wrap == WRAP_REPEAT) begin
        coord[i*SIZE_BITS +: SIZE_BITS] = coord_t'(low[i][0]);
      end else if (size_two && wrap == WRAP_MIRROR) begin
        coord[i*SIZE_BITS +: SIZE_BITS] = coord_t'({low[i][0] ^ low[i][1]});
      end else begin
        coord[i*SIZE_BITS +: SIZE_BITS] = wrapped[i];
      end
    end
  end

endmodule
