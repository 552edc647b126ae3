// One level of a request, from the decode stage to the pass words.
// Both axes are wrapped in the decode cycle and mapped in the map cycle, which first forms the taps'
// coordinates from the wrap's candidates. The words registers hold what the issue stage selects from:
// the x weights with their sub-pass, the vertical weight of each slice in each y sub-pass, and the grid
// entry and read enable of every bank and slice. The decode and map registers hold only through their
// clock gates, because the control never leaves a level in them while the gates are forced on; the words
// registers can hold a level for many cycles and keep it through their own enable.
module txf_front_level
  import txf_pkg::*;
(
  input  logic                              clk,
  input  logic                              scan_en,
  input  logic                              gates_on,
  input  logic                              load_decode,
  input  logic                              load_map,
  input  logic                              load_words,
  input  logic                              hold_words,

  // Level from the request register
  input  logic [COORD_BITS-1:0]             base_x,
  input  logic [COORD_BITS-1:0]             base_y,
  input  logic [SIZE_BITS-1:0]              size_x,
  input  logic [SIZE_BITS-1:0]              size_y,
  input  logic [FRACTION_BITS-1:0]          fraction_x,
  input  logic [FRACTION_BITS-1:0]          fraction_y,
  input  logic [GRID*SLOT_BITS-1:0]         slots,
  input  logic [1:0]                        wrap_x,
  input  logic [1:0]                        wrap_y,
  input  logic                              kernel,
  input  logic                              format,
  input  logic                              level,
  input  logic [BLEND_BITS-1:0]             blend,

  // Pass words
  output logic [TAPS*WEIGHT_BITS-1:0]       x_weight,
  output logic [TAPS-1:0]                   x_deferred,
  output logic [TAPS*2-1:0]                 x_tap_bank,
  output logic [2*BANKS*2-1:0]              x_entry,
  output logic [2*BANKS-1:0]                x_read,
  output logic                              x_two,
  output logic [2*SLICES*WEIGHT_BITS-1:0]   y_weight,
  output logic [2*SLICES*2-1:0]             y_entry,
  output logic [2*SLICES-1:0]               y_read,
  output logic                              y_two,
  output logic [GRID*SLOT_BITS-1:0]         words_slots,
  output logic                              words_format,
  output logic                              words_level,
  output logic [BLEND_BITS-1:0]             words_blend
);

  // Tap wrap
  logic [5*(SIZE_BITS-2)-1:0] lines_x;
  logic [TAPS*5-1:0]          pick_x;
  logic [3*2-1:0]             lows_x;
  logic [TAPS*2-1:0]          fixed_lane_x;
  logic [5*(SIZE_BITS-2)-1:0] lines_y;
  logic [TAPS*5-1:0]          pick_y;
  logic [3*2-1:0]             lows_y;
  logic [TAPS*2-1:0]          fixed_lane_y;

  txf_tap_wrap u_wrap_x (
    .base       (base_x),
    .size       (size_x),
    .wrap       (wrap_x),
    .lines      (lines_x),
    .pick       (pick_x),
    .lows       (lows_x),
    .fixed_lane (fixed_lane_x)
  );

  txf_tap_wrap u_wrap_y (
    .base       (base_y),
    .size       (size_y),
    .wrap       (wrap_y),
    .lines      (lines_y),
    .pick       (pick_y),
    .lows       (lows_y),
    .fixed_lane (fixed_lane_y)
  );

  // Bank and slice maps
  logic [TAPS*2-1:0]      lane_x;
  logic [TAPS-1:0]        deferred_x;
  logic                   two_x;
  logic [2*TAPS*TAPS-1:0] taps_x;
  logic [2*TAPS-1:0]      read_x;
  logic [2*TAPS*2-1:0]    entry_x;
  logic [TAPS*2-1:0]      lane_y;
  logic [TAPS-1:0]        deferred_y;
  logic                   two_y;
  logic [2*TAPS*TAPS-1:0] taps_y;
  logic [2*TAPS-1:0]      read_y;
  logic [2*TAPS*2-1:0]    entry_y;

  txf_axis_map u_map_x (
    .clk          (clk),
    .scan_en      (scan_en),
    .gates_on     (gates_on),
    .load_decode  (load_decode),
    .load_map     (load_map),
    .lines        (lines_x),
    .pick         (pick_x),
    .lows         (lows_x),
    .fixed_lane   (fixed_lane_x),
    .tap_lane     (lane_x),
    .deferred     (deferred_x),
    .two_passes   (two_x),
    .lane_taps    (taps_x),
    .lane_read    (read_x),
    .lane_entry   (entry_x)
  );

  txf_axis_map u_map_y (
    .clk          (clk),
    .scan_en      (scan_en),
    .gates_on     (gates_on),
    .load_decode  (load_decode),
    .load_map     (load_map),
    .lines        (lines_y),
    .pick         (pick_y),
    .lows         (lows_y),
    .fixed_lane   (fixed_lane_y),
    .tap_lane     (lane_y),
    .deferred     (deferred_y),
    .two_passes   (two_y),
    .lane_taps    (taps_y),
    .lane_read    (read_y),
    .lane_entry   (entry_y)
  );

  // Weights
  logic [WEIGHT_BITS-1:0] weight_x [TAPS];
  logic [WEIGHT_BITS-1:0] weight_y [TAPS];

  txf_weights u_weights_x (
    .clk         (clk),
    .scan_en     (scan_en),
    .gates_on    (gates_on),
    .load_decode (load_decode),
    .load_map    (load_map),
    .fraction    (fraction_x),
    .kernel      (kernel),
    .weight0     (weight_x[0]),
    .weight2     (weight_x[2]),
    .weight3     (weight_x[3])
  );

  txf_weights u_weights_y (
    .clk         (clk),
    .scan_en     (scan_en),
    .gates_on    (gates_on),
    .load_decode (load_decode),
    .load_map    (load_map),
    .fraction    (fraction_y),
    .kernel      (kernel),
    .weight0     (weight_y[0]),
    .weight2     (weight_y[2]),
    .weight3     (weight_y[3])
  );

  txf_front_sum u_sum_x1 (
    .weight0 (weight_x[0]),
    .weight2 (weight_x[2]),
    .weight3 (weight_x[3]),
    .taps    (4'b0010),
    .sum     (weight_x[1])
  );

  txf_front_sum u_sum_y1 (
    .weight0 (weight_y[0]),
    .weight2 (weight_y[2]),
    .weight3 (weight_y[3]),
    .taps    (4'b0010),
    .sum     (weight_y[1])
  );

  // Vertical weight of each slice. In the first y sub-pass a slice can hold several taps of one row;
  // in the second it holds at most one, because deferred taps never share a bank.
  logic [WEIGHT_BITS-1:0] first_pass_weight [SLICES];
  logic [WEIGHT_BITS-1:0] second_pass_weight [SLICES];

  for (genvar k = 0; k < SLICES; k++) begin : g_slice_sum
    txf_front_sum u_sum (
      .weight0 (weight_y[0]),
      .weight2 (weight_y[2]),
      .weight3 (weight_y[3]),
      .taps    (taps_y[k*TAPS +: TAPS]),
      .sum     (first_pass_weight[k])
    );
  end

  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      second_pass_weight[k] = '0;
      for (int i = 0; i < TAPS; i++) begin
        if (taps_y[(SLICES+k)*TAPS+i]) begin
          second_pass_weight[k] = second_pass_weight[k] | weight_y[i];
        end
      end
    end
  end

  // Slots, format, level and blend through decode and map
  logic                      decode_clk;
  logic                      map_clk;
  logic [GRID*SLOT_BITS-1:0] slots_d;
  logic                      format_d;
  logic                      level_d;
  logic [BLEND_BITS-1:0]     blend_d;
  logic [GRID*SLOT_BITS-1:0] slots_m;
  logic                      format_m;
  logic                      level_m;
  logic [BLEND_BITS-1:0]     blend_m;

  txf_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (load_decode | gates_on),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  txf_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (load_map | gates_on),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge decode_clk) begin
    slots_d <= slots;
    format_d <= format;
    level_d <= level;
    blend_d <= blend;
  end

  always_ff @(posedge map_clk) begin
    slots_m <= slots_d;
    format_m <= format_d;
    level_m <= level_d;
    blend_m <= blend_d;
  end

  // Words registers
  logic words_clk;

  txf_clock_gate u_words_gate (
    .clk       (clk),
    .enable    (load_words | gates_on),
    .scan_en   (scan_en),
    .gated_clk (words_clk)
  );

  always_ff @(posedge words_clk) begin
    if (!hold_words) begin
      for (int i = 0; i < TAPS; i++) begin
        x_weight[i*WEIGHT_BITS +: WEIGHT_BITS] <= weight_x[i];
      end
      x_deferred <= deferred_x;
      x_tap_bank <= lane_x;
      x_entry <= entry_x;
      x_read <= read_x;
      x_two <= two_x;
      for (int k = 0; k < SLICES; k++) begin
        y_weight[k*WEIGHT_BITS +: WEIGHT_BITS] <= first_pass_weight[k];
        y_weight[(SLICES+k)*WEIGHT_BITS +: WEIGHT_BITS] <= second_pass_weight[k];
      end
      y_entry <= entry_y;
      y_read <= read_y;
      y_two <= two_y;
      words_slots <= slots_m;
      words_format <= format_m;
      words_level <= level_m;
      words_blend <= blend_m;
    end
  end

endmodule
