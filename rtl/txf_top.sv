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

  // Reset synchronisers
  logic rst_core_n;
  logic rst_ring_sync_n;

  txf_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_rst_n (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_core_n)
  );

  txf_reset_sync u_ring_reset (
    .clk        (clk_ring),
    .rst_n      (rst_ring_n),
    .test_rst_n (rst_ring_n),
    .test_mode  (test_mode),
    .rst_sync_n (rst_ring_sync_n)
  );

  // Front end
  logic                                 gates_on;
  logic                                 ring_gates_on;
  logic                                 request_ready;
  logic                                 words_valid;
  logic                                 take;
  logic [TAPS*WEIGHT_BITS-1:0]          x_weight;
  logic [TAPS-1:0]                      x_deferred;
  logic [TAPS*2-1:0]                    x_tap_bank;
  logic [2*BANKS*2-1:0]                 x_entry;
  logic [2*BANKS-1:0]                   x_read;
  logic                                 x_two;
  logic [2*SLICES*WEIGHT_BITS-1:0]      y_weight;
  logic [2*SLICES*2-1:0]                y_entry;
  logic [2*SLICES-1:0]                  y_read;
  logic                                 y_two;
  logic [GRID*SLOT_BITS-1:0]            words_slots;
  logic                                 words_format;
  logic                                 words_level;
  logic [BLEND_BITS-1:0]                words_blend;

  txf_front_end u_front (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .ring_gates_on (ring_gates_on),
    .gates_on      (gates_on),
    .req_valid     (req_valid),
    .ready         (request_ready),
    .base_x        ({req_base_x1, req_base_x0}),
    .base_y        ({req_base_y1, req_base_y0}),
    .size_x        ({req_size_x1, req_size_x0}),
    .size_y        ({req_size_y1, req_size_y0}),
    .fraction_x    ({req_frac_x1, req_frac_x0}),
    .fraction_y    ({req_frac_y1, req_frac_y0}),
    .slots         ({req_slots1, req_slots0}),
    .wrap_x        ({req_wrap_x1, req_wrap_x0}),
    .wrap_y        ({req_wrap_y1, req_wrap_y0}),
    .kernel        ({req_kernel1, req_kernel0}),
    .format        ({req_format1, req_format0}),
    .blend         (req_blend),
    .words_valid   (words_valid),
    .take          (take),
    .x_weight      (x_weight),
    .x_deferred    (x_deferred),
    .x_tap_bank    (x_tap_bank),
    .x_entry       (x_entry),
    .x_read        (x_read),
    .x_two         (x_two),
    .y_weight      (y_weight),
    .y_entry       (y_entry),
    .y_read        (y_read),
    .y_two         (y_two),
    .words_slots   (words_slots),
    .words_format  (words_format),
    .words_level   (words_level),
    .words_blend   (words_blend)
  );

  // Fill intake
  logic                          fill_port_ready;
  logic                          fill_claim;
  logic [SLICES-1:0]             slice_fill_valid;
  logic [SLOT_BITS-1:0]          slice_fill_slot;
  logic [BANKS*TEXEL_BITS-1:0]   slice_fill_data;

  txf_fill_intake u_fill (
    .clk         (clk),
    .rst_n       (rst_core_n),
    .scan_en     (scan_en),
    .gates_on    (gates_on),
    .fill_valid  (fill_valid),
    .ready       (fill_port_ready),
    .fill_slot   (fill_slot),
    .fill_row    (fill_row),
    .fill_data   (fill_data),
    .claim       (fill_claim),
    .slice_valid (slice_fill_valid),
    .slice_slot  (slice_fill_slot),
    .slice_data  (slice_fill_data)
  );

  // Issue
  logic                                   credit_return;
  logic                                   partition_gates_on;
  logic                                   count_extra_pass;
  logic                                   count_credit_wait;
  logic                                   cmd_valid;
  logic [SLICES-1:0][BANKS-1:0]           cmd_read;
  logic [SLICES-1:0][BANKS*SLOT_BITS-1:0] cmd_addr;
  logic [TAPS*2-1:0]                      cmd_tap_bank;
  logic [TAPS*WEIGHT_BITS-1:0]            cmd_weight;
  logic                                   cmd_format;
  logic                                   cmd_carry;
  logic [SLICES*WEIGHT_BITS-1:0]          pass_weight;
  logic                                   pass_level;
  logic                                   pass_last;
  logic [BLEND_BITS-1:0]                  pass_blend;

  txf_issue u_issue (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .scan_en            (scan_en),
    .words_valid        (words_valid),
    .take               (take),
    .x_weight           (x_weight),
    .x_deferred         (x_deferred),
    .x_tap_bank         (x_tap_bank),
    .x_entry            (x_entry),
    .x_read             (x_read),
    .x_two              (x_two),
    .y_weight           (y_weight),
    .y_entry            (y_entry),
    .y_read             (y_read),
    .y_two              (y_two),
    .words_slots        (words_slots),
    .words_format       (words_format),
    .words_level        (words_level),
    .words_blend        (words_blend),
    .fill_claim         (fill_claim),
    .credit_return      (credit_return),
    .gates_on           (gates_on),
    .ring_gates_on      (ring_gates_on),
    .partition_gates_on (partition_gates_on),
    .cmd_valid          (cmd_valid),
    .cmd_read           (cmd_read),
    .cmd_addr           (cmd_addr),
    .cmd_tap_bank       (cmd_tap_bank),
    .cmd_weight         (cmd_weight),
    .cmd_format         (cmd_format),
    .cmd_carry          (cmd_carry),
    .pass_weight        (pass_weight),
    .pass_level         (pass_level),
    .pass_last          (pass_last),
    .pass_blend         (pass_blend),
    .count_extra_pass   (count_extra_pass),
    .count_credit_wait  (count_credit_wait)
  );

  // Row slices
  logic [SLICES-1:0]                    rsum_valid;
  logic [SLICES*CHANNELS*RSUM_BITS-1:0] rsum_data;

  txf_slice u_slice0 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[0 +: PARTITION_CHAINS]),
    .scan_out     (scan_out[0 +: PARTITION_CHAINS]),
    .cmd_valid    (cmd_valid),
    .cmd_read     (cmd_read[0]),
    .cmd_addr     (cmd_addr[0]),
    .cmd_tap_bank (cmd_tap_bank),
    .cmd_weight   (cmd_weight),
    .cmd_format   (cmd_format),
    .cmd_carry    (cmd_carry),
    .cmd_gates_on (partition_gates_on),
    .fill_valid   (slice_fill_valid[0]),
    .fill_slot    (slice_fill_slot),
    .fill_data    (slice_fill_data),
    .rsum_valid   (rsum_valid[0]),
    .rsum_data    (rsum_data[0 +: CHANNELS*RSUM_BITS])
  );

  txf_slice u_slice1 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cmd_valid    (cmd_valid),
    .cmd_read     (cmd_read[1]),
    .cmd_addr     (cmd_addr[1]),
    .cmd_tap_bank (cmd_tap_bank),
    .cmd_weight   (cmd_weight),
    .cmd_format   (cmd_format),
    .cmd_carry    (cmd_carry),
    .cmd_gates_on (partition_gates_on),
    .fill_valid   (slice_fill_valid[1]),
    .fill_slot    (slice_fill_slot),
    .fill_data    (slice_fill_data),
    .rsum_valid   (rsum_valid[1]),
    .rsum_data    (rsum_data[CHANNELS*RSUM_BITS +: CHANNELS*RSUM_BITS])
  );

  txf_slice u_slice2 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[2*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cmd_valid    (cmd_valid),
    .cmd_read     (cmd_read[2]),
    .cmd_addr     (cmd_addr[2]),
    .cmd_tap_bank (cmd_tap_bank),
    .cmd_weight   (cmd_weight),
    .cmd_format   (cmd_format),
    .cmd_carry    (cmd_carry),
    .cmd_gates_on (partition_gates_on),
    .fill_valid   (slice_fill_valid[2]),
    .fill_slot    (slice_fill_slot),
    .fill_data    (slice_fill_data),
    .rsum_valid   (rsum_valid[2]),
    .rsum_data    (rsum_data[2*CHANNELS*RSUM_BITS +: CHANNELS*RSUM_BITS])
  );

  txf_slice u_slice3 (
    .clk          (clk),
    .rst_n        (rst_core_n),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out     (scan_out[3*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .cmd_valid    (cmd_valid),
    .cmd_read     (cmd_read[3]),
    .cmd_addr     (cmd_addr[3]),
    .cmd_tap_bank (cmd_tap_bank),
    .cmd_weight   (cmd_weight),
    .cmd_format   (cmd_format),
    .cmd_carry    (cmd_carry),
    .cmd_gates_on (partition_gates_on),
    .fill_valid   (slice_fill_valid[3]),
    .fill_slot    (slice_fill_slot),
    .fill_data    (slice_fill_data),
    .rsum_valid   (rsum_valid[3]),
    .rsum_data    (rsum_data[3*CHANNELS*RSUM_BITS +: CHANNELS*RSUM_BITS])
  );

  // Combine
  logic combine_res_valid;

  txf_combine u_combine (
    .clk           (clk),
    .rst_n         (rst_core_n),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in[SLICES*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .scan_out      (scan_out[SLICES*PARTITION_CHAINS +: PARTITION_CHAINS]),
    .rsum_valid    (rsum_valid),
    .rsum_data     (rsum_data),
    .pass_weight   (pass_weight),
    .pass_level    (pass_level),
    .pass_last     (pass_last),
    .pass_blend    (pass_blend),
    .pass_gates_on (partition_gates_on),
    .credit_return (credit_return),
    .res_valid     (combine_res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

  // Port handshakes, shut by the reset as soon as it asserts
  assign req_ready = request_ready & rst_core_n;
  assign fill_ready = fill_port_ready & rst_core_n;
  assign res_valid = combine_res_valid & rst_core_n;

  // Register ring
  txf_ring u_ring (
    .clk                (clk),
    .rst_n              (rst_core_n),
    .clk_ring           (clk_ring),
    .rst_ring_n         (rst_ring_sync_n),
    .test_mode          (test_mode),
    .scan_en            (scan_en),
    .ring_in            (ring_in),
    .ring_out           (ring_out),
    .ring_shift         (ring_shift),
    .ring_capture       (ring_capture),
    .ring_update        (ring_update),
    .count_fill_claim   (fill_claim),
    .count_extra_pass   (count_extra_pass),
    .count_credit_wait  (count_credit_wait),
    .count_result_stall (res_valid & !res_ready),
    .gates_on           (ring_gates_on)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[SCAN_CHAINS-1 -: TOP_CHAINS] = '0;

endmodule
