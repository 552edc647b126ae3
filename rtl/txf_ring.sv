module txf_ring
  import txf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic test_mode,

  // Ring port
  input  logic ring_in,
  output logic ring_out,
  input  logic ring_shift,
  input  logic ring_capture,
  input  logic ring_update,

  // Stall events, core domain, one per cycle
  input  logic count_fill_claim,
  input  logic count_extra_pass,
  input  logic count_credit_wait,
  input  logic count_result_stall,

  // Mode field, core domain
  output logic gates_on
);

endmodule
