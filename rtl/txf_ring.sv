module txf_ring
  import txf_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic clk_ring,
  input  logic rst_ring_n,
  input  logic test_mode,
  input  logic scan_en,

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

  // Both halves of the handshake are cleared while either reset is asserted,
  // so a toggle left at 1 after an odd number of transfers is cleared on both
  // sides before either side is released and never reads as a request.
  logic core_reset_ring_n;
  logic ring_reset_core_n;

  txf_reset_sync u_core_reset_sync (
    .clk        (clk_ring),
    .rst_n      (rst_n),
    .test_rst_n (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_reset_ring_n)
  );

  txf_reset_sync u_ring_reset_sync (
    .clk        (clk),
    .rst_n      (rst_ring_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_reset_core_n)
  );

  // Crossing signals
  logic                             request;
  logic                             request_capture;
  logic [MODE_BITS-1:0]             mode_request;
  logic                             acknowledge;
  logic [COUNTERS*COUNTER_BITS-1:0] snapshot;

  txf_ring_segment u_segment (
    .clk_ring        (clk_ring),
    .rst_ring_n      (rst_ring_n),
    .core_reset_n    (core_reset_ring_n),
    .scan_en         (scan_en),
    .ring_in         (ring_in),
    .ring_out        (ring_out),
    .ring_shift      (ring_shift),
    .ring_capture    (ring_capture),
    .ring_update     (ring_update),
    .request         (request),
    .request_capture (request_capture),
    .mode_request    (mode_request),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .gates_on        (gates_on)
  );

  txf_ring_core u_core (
    .clk             (clk),
    .rst_n           (rst_n),
    .ring_reset_n    (ring_reset_core_n),
    .scan_en         (scan_en),
    .request         (request),
    .request_capture (request_capture),
    .mode_request    (mode_request),
    .acknowledge     (acknowledge),
    .snapshot        (snapshot),
    .count           ({count_result_stall, count_credit_wait, count_extra_pass, count_fill_claim}),
    .gates_on        (gates_on)
  );

endmodule
