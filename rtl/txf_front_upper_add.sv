// Upper bits of a + b: the carry out of the lower bits selects between two upper sums
module txf_front_upper_add #(
  parameter int WIDTH = 27,
  parameter int LOWER = 15
) (
  input  logic [WIDTH-1:0]       a,
  input  logic [WIDTH-1:0]       b,
  output logic [WIDTH-LOWER-1:0] upper
);

  logic                   lower_carry;
  logic [WIDTH-LOWER-1:0] upper_plain;
  logic [WIDTH-LOWER-1:0] upper_carried;

  txf_front_adder #(.WIDTH(LOWER)) u_lower (
    .a         (a[LOWER-1:0]),
    .b         (b[LOWER-1:0]),
    .carry_in  (1'b0),
    .sum       (),
    .carry_out (lower_carry)
  );

  txf_front_adder #(.WIDTH(WIDTH-LOWER)) u_plain (
    .a         (a[WIDTH-1:LOWER]),
    .b         (b[WIDTH-1:LOWER]),
    .carry_in  (1'b0),
    .sum       (upper_plain),
    .carry_out ()
  );

  txf_front_adder #(.WIDTH(WIDTH-LOWER)) u_carried (
    .a         (a[WIDTH-1:LOWER]),
    .b         (b[WIDTH-1:LOWER]),
    .carry_in  (1'b1),
    .sum       (upper_carried),
    .carry_out ()
  );

  assign upper = lower_carry ? upper_carried : upper_plain;

endmodule
