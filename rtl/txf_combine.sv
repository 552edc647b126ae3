module txf_combine
  import txf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [PARTITION_CHAINS-1:0]          scan_in,
  output logic [PARTITION_CHAINS-1:0]          scan_out,

  // Row sums from the four slices
  input  logic [SLICES-1:0]                    rsum_valid,
  input  logic [SLICES*CHANNELS*RSUM_BITS-1:0] rsum_data,

  // Pass fields, at issue time
  input  logic [SLICES*WEIGHT_BITS-1:0]        pass_weight,
  input  logic                                 pass_level,
  input  logic                                 pass_last,
  input  logic [BLEND_BITS-1:0]                pass_blend,
  input  logic                                 pass_gates_on,

  output logic                                 credit_return,

  // Result port
  output logic                                 res_valid,
  input  logic                                 res_ready,
  output logic [CHANNELS*RESULT_BITS-1:0]      res_data
);

endmodule
