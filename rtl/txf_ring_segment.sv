// Ring-domain half of the register ring. The segment shifts, or takes a
// capture or an update and hands it to the core by toggling request. The
// side stays busy until the acknowledge toggle has come back through its
// synchroniser, and a capture's snapshot is loaded at that last busy edge.
module txf_ring_segment
  import txf_pkg::*;
(
  input  logic                             clk_ring,
  input  logic                             rst_ring_n,
  input  logic                             core_reset_n,
  input  logic                             scan_en,

  // Ring port
  input  logic                             ring_in,
  output logic                             ring_out,
  input  logic                             ring_shift,
  input  logic                             ring_capture,
  input  logic                             ring_update,

  // To and from the core domain
  output logic                             request,
  output logic                             request_capture,
  output logic [MODE_BITS-1:0]             mode_request,
  input  logic                             acknowledge,
  input  logic [COUNTERS*COUNTER_BITS-1:0] snapshot,
  input  logic                             gates_on
);

  // Handshake cleared by either reset
  logic clear_n;

  assign clear_n = rst_ring_n & core_reset_n;

  // Acknowledge and gate override from the core
  logic acknowledge_sync;
  logic acknowledge_seen;
  logic gates_on_sync;

  txf_sync u_acknowledge_sync (
    .clk   (clk_ring),
    .rst_n (clear_n),
    .d     (acknowledge),
    .q     (acknowledge_sync)
  );

  txf_sync u_gates_on_sync (
    .clk   (clk_ring),
    .rst_n (rst_ring_n),
    .d     (gates_on),
    .q     (gates_on_sync)
  );

  // Like the core's acknowledge, this follows the synchroniser and is cleared
  // through it.
  always_ff @(posedge clk_ring) begin
    acknowledge_seen <= acknowledge_sync;
  end

  // Operation select
  logic accept;
  logic take;
  logic shift;
  logic load;

  assign accept = clear_n & (request == acknowledge_seen);
  assign take = accept & (ring_capture | ring_update);
  assign shift = accept & ring_shift & !ring_capture & !ring_update;

  // The core wrote the snapshot in the edge that toggled acknowledge, at
  // least two ring edges ago, so it is stable here.
  assign load = clear_n & request_capture & (acknowledge_sync != acknowledge_seen);

  // Shift segment
  logic                 segment_enable;
  logic                 segment_clk;
  logic [RING_BITS-1:0] segment;

  assign segment_enable = !rst_ring_n | load | shift | gates_on_sync;

  txf_clock_gate u_segment_gate (
    .clk       (clk_ring),
    .enable    (segment_enable),
    .scan_en   (scan_en),
    .gated_clk (segment_clk)
  );

  always_ff @(posedge segment_clk) begin
    if (!rst_ring_n) begin
      segment <= '0;
    end else if (load) begin
      segment[RING_BITS-1:MODE_BITS] <= snapshot;
    end else if (shift) begin
      segment <= {segment[RING_BITS-2:0], ring_in};
    end
  end

  assign ring_out = segment[RING_BITS-1];

  // Request
  logic control_enable;
  logic control_clk;

  assign control_enable = take | !clear_n | gates_on_sync;

  txf_clock_gate u_control_gate (
    .clk       (clk_ring),
    .enable    (control_enable),
    .scan_en   (scan_en),
    .gated_clk (control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (!clear_n) begin
      request <= 1'b0;
    end else if (take) begin
      request <= !request;
    end
  end

  always_ff @(posedge control_clk) begin
    if (take) begin
      request_capture <= ring_capture;
      mode_request <= segment[MODE_BITS-1:0];
    end
  end

endmodule
