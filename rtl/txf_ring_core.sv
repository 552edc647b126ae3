// Core-domain half of the register ring: the mode field and the four
// saturating stall counters. A request toggle from the ring, once through the
// synchroniser, either copies the counters into the snapshot register or
// applies the requested mode, and the acknowledge toggle follows in the same
// edge.
module txf_ring_core
  import txf_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             ring_reset_n,
  input  logic                             scan_en,

  // To and from the ring domain
  input  logic                             request,
  input  logic                             request_capture,
  input  logic [MODE_BITS-1:0]             mode_request,
  output logic                             acknowledge,
  output logic [COUNTERS*COUNTER_BITS-1:0] snapshot,

  input  logic [COUNTERS-1:0]              count,
  output logic                             gates_on
);

  localparam int GATES_ON = 0;
  localparam int COUNT_ENABLE = 1;
  localparam int COUNT_CLEAR = 2;

  // Handshake cleared by either reset
  logic clear_n;

  assign clear_n = rst_n & ring_reset_n;

  // Request
  logic request_sync;
  logic pending;
  logic apply;
  logic take_snapshot;

  txf_sync u_request_sync (
    .clk   (clk),
    .rst_n (clear_n),
    .d     (request),
    .q     (request_sync)
  );

  // acknowledge has no reset because it follows request_sync, which a reset
  // clears, and every reset lasts more than two edges.
  always_ff @(posedge clk) begin
    acknowledge <= request_sync;
  end

  assign pending = clear_n & (request_sync != acknowledge);
  assign apply = pending & !request_capture;
  assign take_snapshot = pending & request_capture;

  // Mode field
  logic                 mode_enable;
  logic                 mode_clk;
  logic [MODE_BITS-1:0] mode;

  // Apply and reset open this gate whatever gates_on holds, so clearing
  // gates_on can never lock the mode field.
  assign mode_enable = !rst_n | apply | mode[GATES_ON];

  txf_clock_gate u_mode_gate (
    .clk       (clk),
    .enable    (mode_enable),
    .scan_en   (scan_en),
    .gated_clk (mode_clk)
  );

  always_ff @(posedge mode_clk) begin
    if (!rst_n) begin
      mode <= '0;
    end else if (apply) begin
      mode <= mode_request;
    end
  end

  assign gates_on = mode[GATES_ON];

  // Stall counters
  logic                             counter_enable;
  logic                             counter_clk;
  logic [COUNTERS*COUNTER_BITS-1:0] counters;

  assign counter_enable = !rst_n | (|mode);

  txf_clock_gate u_counter_gate (
    .clk       (clk),
    .enable    (counter_enable),
    .scan_en   (scan_en),
    .gated_clk (counter_clk)
  );

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic [COUNTER_BITS-1:0] value;

    always_ff @(posedge counter_clk) begin
      if (!rst_n || mode[COUNT_CLEAR]) begin
        value <= '0;
      end else if (mode[COUNT_ENABLE] && count[i] && !(&value)) begin
        value <= value + 1'b1;
      end
    end

    assign counters[i*COUNTER_BITS +: COUNTER_BITS] = value;
  end

  // Snapshot
  logic snapshot_enable;
  logic snapshot_clk;

  assign snapshot_enable = take_snapshot | gates_on;

  txf_clock_gate u_snapshot_gate (
    .clk       (clk),
    .enable    (snapshot_enable),
    .scan_en   (scan_en),
    .gated_clk (snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    if (take_snapshot) begin
      snapshot <= counters;
    end
  end

endmodule
