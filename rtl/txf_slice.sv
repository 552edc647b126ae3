module txf_slice
  import txf_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 scan_en,
  input  logic                                 test_mode,
  input  logic [PARTITION_CHAINS-1:0]          scan_in,
  output logic [PARTITION_CHAINS-1:0]          scan_out,

  // Pass command
  input  logic                                 cmd_valid,
  input  logic [BANKS-1:0]                     cmd_read,
  input  logic [BANKS*SLOT_BITS-1:0]           cmd_addr,
  input  logic [TAPS*2-1:0]                    cmd_tap_bank,
  input  logic [TAPS*WEIGHT_BITS-1:0]          cmd_weight,
  input  logic                                 cmd_format,
  input  logic                                 cmd_carry,
  input  logic                                 cmd_gates_on,

  // Fill beat
  input  logic                                 fill_valid,
  input  logic [SLOT_BITS-1:0]                 fill_slot,
  input  logic [BANKS*TEXEL_BITS-1:0]          fill_data,

  // Row sums
  output logic                                 rsum_valid,
  output logic [CHANNELS*RSUM_BITS-1:0]        rsum_data
);

endmodule
