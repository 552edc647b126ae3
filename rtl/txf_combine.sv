// Combine partition: vertical filter, pass accumulation, level blend and output buffer
//
// The pass fields are delayed by SLICE_DEPTH cycles so that they meet the row sums of their
// pass. Each channel's vertical products are partly reduced and then added into a carry-save
// level accumulator. Level 1's accumulator starts from the inverted level 0 pair (plus two),
// so after its last pass it holds V1 - V0 for the blend, which is rounded, clamped and widened.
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

  // Level values are signed with 16 fraction bits, and the blend adds BLEND_BITS more
  localparam int VALUE_BITS = 30;
  localparam int LEVEL_BITS = VALUE_BITS + 1;
  localparam int MIX_BITS = VALUE_BITS + BLEND_BITS;
  localparam int ROUND_SHIFT = WEIGHT_FRACTION + BLEND_BITS;
  localparam int DIGITS = WEIGHT_BITS / 2;
  localparam int NEGATIVE_BITS = $clog2(SLICES + 1);
  localparam int PASS_BITS = SLICES * WEIGHT_BITS + 2 + BLEND_BITS;
  // The product tree is cut after four counter levels (25 rows to 6); the rest shares the next cycle with the accumulator
  localparam int TREE_ROWS = 6;
  localparam logic [RESULT_BITS-1:0] CODE_MAX = RESULT_BITS'({CODE_BITS{1'b1}}) << RSUM_FRACTION;

  // Reset and mode
  logic rst_q;
  logic rst_local;
  logic gates_on;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
    gates_on <= pass_gates_on;
  end

  assign rst_local = test_mode ? rst_n : rst_q;

  assign scan_out = '0;

  // Pass fields, delayed to meet their row sums
  logic [SLICE_DEPTH-1:0][PASS_BITS-1:0] pass_delay;
  logic [SLICES-1:0][WEIGHT_BITS-1:0] delayed_weight;
  logic delayed_level;
  logic delayed_last;
  logic [BLEND_BITS-1:0] delayed_blend;

  always_ff @(posedge clk) begin
    pass_delay <= {pass_delay[SLICE_DEPTH-2:0], pass_weight, pass_level, pass_last, pass_blend};
  end

  assign {delayed_weight, delayed_level, delayed_last, delayed_blend} = pass_delay[SLICE_DEPTH-1];

  // Booth digits of the weights
  logic [SLICES-1:0][DIGITS-1:0] weight_one;
  logic [SLICES-1:0][DIGITS-1:0] weight_two;
  logic [SLICES-1:0][DIGITS-1:0] weight_negate;
  logic [SLICES-1:0] weight_sign;
  logic [NEGATIVE_BITS-1:0] negative_weights;

  for (genvar slice = 0; slice < SLICES; slice++) begin : g_encode
    assign weight_sign[slice] = delayed_weight[slice][WEIGHT_BITS-1];

    txf_combine_booth_encode #(
      .BITS (WEIGHT_BITS)
    ) u_encode (
      .multiplier (delayed_weight[slice]),
      .one        (weight_one[slice]),
      .two        (weight_two[slice]),
      .negate     (weight_negate[slice])
    );
  end

  always_comb begin
    negative_weights = '0;
    for (int slice = 0; slice < SLICES; slice++) begin
      negative_weights += NEGATIVE_BITS'(weight_sign[slice]);
    end
  end

  // Valid pipeline
  logic pass_valid;
  logic row_valid;
  logic tree_valid;
  logic total_valid;
  logic blend_valid;
  logic mix_valid;
  logic clamp_valid;
  logic tree_close;
  logic total_close;

  assign pass_valid = &rsum_valid;

  always_ff @(posedge clk) begin
    if (!rst_local) begin
      row_valid <= 1'b0;
      tree_valid <= 1'b0;
      total_valid <= 1'b0;
      blend_valid <= 1'b0;
      mix_valid <= 1'b0;
      clamp_valid <= 1'b0;
    end else begin
      row_valid <= pass_valid;
      tree_valid <= row_valid;
      total_valid <= tree_close;
      blend_valid <= total_close;
      mix_valid <= blend_valid;
      clamp_valid <= mix_valid;
    end
  end

  // Row stage; a pass is the first of its level when the pass before it was a last one
  logic row_clk;
  logic port_first;
  logic [SLICES-1:0][CHANNELS-1:0][RSUM_BITS-1:0] row_sum;
  logic [SLICES-1:0][DIGITS-1:0] row_one;
  logic [SLICES-1:0][DIGITS-1:0] row_two;
  logic [SLICES-1:0][DIGITS-1:0] row_negate;
  logic [NEGATIVE_BITS-1:0] row_negatives;
  logic row_first;
  logic row_level;
  logic row_last;
  logic [BLEND_BITS-1:0] row_blend;

  txf_clock_gate u_row_gate (
    .clk       (clk),
    .enable    (pass_valid || !rst_local || gates_on),
    .scan_en   (scan_en),
    .gated_clk (row_clk)
  );

  always_ff @(posedge row_clk) begin
    if (!rst_local) begin
      port_first <= 1'b1;
    end else if (pass_valid) begin
      port_first <= delayed_last;
    end
  end

  always_ff @(posedge row_clk) begin
    row_sum <= rsum_data;
    row_one <= weight_one;
    row_two <= weight_two;
    row_negate <= weight_negate;
    row_negatives <= negative_weights;
    row_first <= port_first;
    row_level <= delayed_level;
    row_last <= delayed_last;
    row_blend <= delayed_blend;
  end

  // Tree stage control
  logic tree_clk;
  logic tree_first;
  logic tree_level;
  logic tree_last;
  logic [BLEND_BITS-1:0] tree_blend;

  txf_clock_gate u_tree_gate (
    .clk       (clk),
    .enable    (row_valid || gates_on),
    .scan_en   (scan_en),
    .gated_clk (tree_clk)
  );

  always_ff @(posedge tree_clk) begin
    tree_first <= row_first;
    tree_level <= row_level;
    tree_last <= row_last;
    tree_blend <= row_blend;
  end

  assign tree_close = tree_valid && tree_last;

  // Level accumulators
  logic level_clk;

  txf_clock_gate u_level_gate (
    .clk       (clk),
    .enable    (tree_valid || gates_on),
    .scan_en   (scan_en),
    .gated_clk (level_clk)
  );

  // Level totals
  logic total_clk;
  logic total_level;
  logic [BLEND_BITS-1:0] total_blend;

  txf_clock_gate u_total_gate (
    .clk       (clk),
    .enable    (tree_close || gates_on),
    .scan_en   (scan_en),
    .gated_clk (total_clk)
  );

  always_ff @(posedge total_clk) begin
    total_level <= tree_level;
    total_blend <= tree_blend;
  end

  assign total_close = total_valid && total_level;

  // Level 0 values, held for the blend
  logic value_clk;
  logic value_load;

  assign value_load = total_valid && !total_level;

  txf_clock_gate u_value_gate (
    .clk       (clk),
    .enable    (value_load || gates_on),
    .scan_en   (scan_en),
    .gated_clk (value_clk)
  );

  // Level differences and blend weight
  logic difference_clk;
  logic [BLEND_BITS-1:0] blend_weight;

  txf_clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (total_close || gates_on),
    .scan_en   (scan_en),
    .gated_clk (difference_clk)
  );

  always_ff @(posedge difference_clk) begin
    blend_weight <= total_blend;
  end

  // Blend and clamp stages
  logic mix_clk;
  logic clamp_clk;

  txf_clock_gate u_mix_gate (
    .clk       (clk),
    .enable    (blend_valid || gates_on),
    .scan_en   (scan_en),
    .gated_clk (mix_clk)
  );

  txf_clock_gate u_clamp_gate (
    .clk       (clk),
    .enable    (mix_valid || gates_on),
    .scan_en   (scan_en),
    .gated_clk (clamp_clk)
  );

  // Channels
  logic [CHANNELS-1:0][RESULT_BITS-1:0] pixel;

  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic [SLICES-1:0][RSUM_BITS-1:0] channel_sum;
    logic [TREE_ROWS-1:0][LEVEL_BITS-1:0] vertical_rows;
    logic [TREE_ROWS-1:0][LEVEL_BITS-1:0] tree_rows;
    logic [LEVEL_BITS-1:0] base_sum;
    logic [LEVEL_BITS-1:0] base_carry;
    logic [LEVEL_BITS-1:0] next_sum;
    logic [LEVEL_BITS-1:0] next_carry;
    logic [LEVEL_BITS-1:0] level_sum;
    logic [LEVEL_BITS-1:0] level_carry;
    logic [LEVEL_BITS-1:0] total;
    logic [VALUE_BITS-1:0] level0_value;
    logic [LEVEL_BITS-1:0] difference;
    logic [MIX_BITS-1:0] blend_sum;
    logic [MIX_BITS-1:0] blend_carry;
    logic [MIX_BITS-1:0] mix_sum;
    logic [MIX_BITS-1:0] mix_carry;
    logic [MIX_BITS-1:0] rounded;
    logic [RESULT_BITS-1:0] clamp_code;
    logic clamp_low;
    logic clamp_high;
    logic [RESULT_BITS-1:0] widened;

    // Vertical products
    for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
      assign channel_sum[slice] = row_sum[slice][channel];
    end

    // The first pass of level 1 adds the two that negating the level 0 pair needs
    txf_combine_vertical #(
      .WIDTH    (LEVEL_BITS),
      .OUT_ROWS (TREE_ROWS)
    ) u_vertical (
      .row_sum          (channel_sum),
      .one              (row_one),
      .two              (row_two),
      .negate           (row_negate),
      .negative_weights (row_negatives),
      .add_two          (row_first && row_level),
      .rows_out         (vertical_rows)
    );

    always_ff @(posedge tree_clk) begin
      tree_rows <= vertical_rows;
    end

    // Accumulate in carry-save form; the pair joins the tree one level late
    always_comb begin
      if (!tree_first) begin
        base_sum = level_sum;
        base_carry = level_carry;
      end else if (tree_level) begin
        base_sum = ~level_sum;
        base_carry = ~level_carry;
      end else begin
        base_sum = '0;
        base_carry = '0;
      end
    end

    txf_combine_compress #(
      .WIDTH    (LEVEL_BITS),
      .ROWS     (TREE_ROWS + 2),
      .OUT_ROWS (2)
    ) u_accumulate (
      .rows_in  ({base_carry, base_sum, tree_rows}),
      .rows_out ({next_carry, next_sum})
    );

    always_ff @(posedge level_clk) begin
      if (tree_valid) begin
        level_sum <= next_sum;
        level_carry <= next_carry;
      end
    end

    // Resolve the pair after each level's last pass
    txf_combine_adder #(
      .WIDTH (LEVEL_BITS)
    ) u_total (
      .a   (level_sum),
      .b   (level_carry),
      .sum (total)
    );

    always_ff @(posedge value_clk) begin
      if (value_load) begin
        level0_value <= total[VALUE_BITS-1:0];
      end
    end

    always_ff @(posedge difference_clk) begin
      difference <= total;
    end

    // Blend
    txf_combine_blend #(
      .VALUE_BITS  (VALUE_BITS),
      .ROUND_SHIFT (ROUND_SHIFT)
    ) u_blend (
      .difference (difference),
      .level0     (level0_value),
      .blend      (blend_weight),
      .sum        (blend_sum),
      .carry      (blend_carry)
    );

    always_ff @(posedge mix_clk) begin
      mix_sum <= blend_sum;
      mix_carry <= blend_carry;
    end

    // Round, and find the clamp to [0, 1023.0]; code 1023.0 itself widens to all ones as well
    txf_combine_adder #(
      .WIDTH (MIX_BITS)
    ) u_round (
      .a   (mix_sum),
      .b   (mix_carry),
      .sum (rounded)
    );

    always_ff @(posedge clamp_clk) begin
      clamp_code <= rounded[ROUND_SHIFT +: RESULT_BITS];
      clamp_low <= rounded[MIX_BITS-1];
      clamp_high <= rounded[MIX_BITS-2:ROUND_SHIFT] >= (MIX_BITS-1-ROUND_SHIFT)'(CODE_MAX);
    end

    // Widen the 10.6 code to 16 bits by replication
    assign widened = clamp_code + (clamp_code >> CODE_BITS);

    always_comb begin
      if (clamp_low) begin
        pixel[channel] = '0;
      end else if (clamp_high) begin
        pixel[channel] = '1;
      end else begin
        pixel[channel] = widened;
      end
    end
  end

  // Output buffer
  txf_combine_buffer u_buffer (
    .clk           (clk),
    .rst_n         (rst_local),
    .scan_en       (scan_en),
    .gates_on      (gates_on),
    .pixel_valid   (clamp_valid),
    .pixel         (pixel),
    .credit_return (credit_return),
    .res_valid     (res_valid),
    .res_ready     (res_ready),
    .res_data      (res_data)
  );

endmodule
