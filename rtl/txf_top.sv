module txf_top
  import txf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          clk_ring,
  input  logic                          rst_ring_n,

  // Request, west
  input  logic                          req_valid,
  output logic                          req_ready,
  input  logic [COORD_BITS-1:0]         req_base_x0,
  input  logic [COORD_BITS-1:0]         req_base_y0,
  input  logic [SIZE_BITS-1:0]          req_size_x0,
  input  logic [SIZE_BITS-1:0]          req_size_y0,
  input  logic [FRACTION_BITS-1:0]      req_frac_x0,
  input  logic [FRACTION_BITS-1:0]      req_frac_y0,
  input  logic [GRID*SLOT_BITS-1:0]     req_slots0,
  input  logic [1:0]                    req_wrap_x0,
  input  logic [1:0]                    req_wrap_y0,
  input  logic                          req_kernel0,
  input  logic                          req_format0,
  input  logic [COORD_BITS-1:0]         req_base_x1,
  input  logic [COORD_BITS-1:0]         req_base_y1,
  input  logic [SIZE_BITS-1:0]          req_size_x1,
  input  logic [SIZE_BITS-1:0]          req_size_y1,
  input  logic [FRACTION_BITS-1:0]      req_frac_x1,
  input  logic [FRACTION_BITS-1:0]      req_frac_y1,
  input  logic [GRID*SLOT_BITS-1:0]     req_slots1,
  input  logic [1:0]                    req_wrap_x1,
  input  logic [1:0]                    req_wrap_y1,
  input  logic                          req_kernel1,
  input  logic                          req_format1,
  input  logic [BLEND_BITS-1:0]         req_blend,

  // L2 fills, north
  input  logic                          fill_valid,
  output logic                          fill_ready,
  input  logic [SLOT_BITS-1:0]          fill_slot,
  input  logic [1:0]                    fill_row,
  input  logic [BANKS*TEXEL_BITS-1:0]   fill_data,

  // Results, east
  output logic                          res_valid,
  input  logic                          res_ready,
  output logic [CHANNELS*RESULT_BITS-1:0] res_data,

  // Register ring, south
  input  logic                          ring_in,
  output logic                          ring_out,
  input  logic                          ring_shift,
  input  logic                          ring_capture,
  input  logic                          ring_update,

  // Test, south
  input  logic                          scan_en,
  input  logic                          test_mode,
  input  logic [SCAN_CHAINS-1:0]        scan_in,
  output logic [SCAN_CHAINS-1:0]        scan_out
);

endmodule
