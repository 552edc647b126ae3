// Fill beats: the port register, then the slot register that takes the issue cycle.
// A beat accepted at one edge claims the issue stage for the next cycle and leaves at the next edge on
// the fill_ ports of its slice, in the cycle in which no pass goes out on the cmd_ ports.
module txf_fill_intake
  import txf_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          gates_on,

  // Fill port
  input  logic                          fill_valid,
  output logic                          ready,
  input  logic [SLOT_BITS-1:0]          fill_slot,
  input  logic [1:0]                    fill_row,
  input  logic [BANKS*TEXEL_BITS-1:0]   fill_data,

  // Issue cycle claim
  output logic                          claim,

  // To the slices
  output logic [SLICES-1:0]             slice_valid,
  output logic [SLOT_BITS-1:0]          slice_slot,
  output logic [BANKS*TEXEL_BITS-1:0]   slice_data
);

  logic                        accept;
  logic                        ready_q;
  logic                        beat_valid_q;
  logic                        beat_clk;
  logic [SLOT_BITS-1:0]        beat_slot_q;
  logic [1:0]                  beat_row_q;
  logic [BANKS*TEXEL_BITS-1:0] beat_data_q;

  assign ready = ready_q;
  assign accept = fill_valid & ready_q & rst_n;
  assign claim = beat_valid_q;

  // Valids and ready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      beat_valid_q <= 1'b0;
      slice_valid <= '0;
    end else begin
      ready_q <= 1'b1;
      beat_valid_q <= accept;
      for (int k = 0; k < SLICES; k++) begin
        slice_valid[k] <= beat_valid_q & (beat_row_q == 2'(k));
      end
    end
  end

  // Port register. Like the slot register below, it may load on every edge while the gates are forced
  // on, since each is read only in the cycle after a beat arrives.
  txf_clock_gate u_beat_gate (
    .clk       (clk),
    .enable    (accept | gates_on),
    .scan_en   (scan_en),
    .gated_clk (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_slot_q <= fill_slot;
    beat_row_q <= fill_row;
    beat_data_q <= fill_data;
  end

  // Slot register, towards the slices
  logic slot_clk;

  txf_clock_gate u_slot_gate (
    .clk       (clk),
    .enable    (beat_valid_q | gates_on),
    .scan_en   (scan_en),
    .gated_clk (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    slice_slot <= beat_slot_q;
    slice_data <= beat_data_q;
  end

endmodule
