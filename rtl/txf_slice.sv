// Row slice: the four banks of one texel row and the horizontal pass of four channels.
// A pass command reads at most one word from each bank, every tap takes the word of its
// bank, and each channel adds its four weighted codes, with the residual of the previous
// pass when the command carries it. A fill beat writes the banks in the cycle in which a
// read would drive them, and row sums leave SLICE_DEPTH cycles after their command.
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

  // Local reset, registered once
  logic rst_q;
  logic rst_local;

  always_ff @(posedge clk) begin
    rst_q <= rst_n;
  end

  // Scan controls the reset from the pin
  assign rst_local = test_mode ? rst_n : rst_q;

  // Chains are stitched by the flow
  assign scan_out = '0;

  // Control
  logic gates_on_q;
  logic fill_valid_q;
  logic [SLICE_DEPTH:1] valid_q;

  always_ff @(posedge clk) begin
    if (!rst_local) begin
      gates_on_q <= 1'b0;
      fill_valid_q <= 1'b0;
      valid_q <= '0;
    end else begin
      gates_on_q <= cmd_gates_on;
      fill_valid_q <= fill_valid;
      valid_q <= {valid_q[SLICE_DEPTH-1:1], cmd_valid};
    end
  end

  assign rsum_valid = valid_q[SLICE_DEPTH];

  // Clock gates
  logic clk_command;
  logic clk_fill;
  logic clk_stage2;
  logic clk_stage3;
  logic clk_stage4;
  logic clk_stage5;
  logic clk_stage6;
  logic clk_stage7;

  txf_clock_gate u_gate_command (.clk(clk), .enable(cmd_valid | gates_on_q), .scan_en(scan_en), .gated_clk(clk_command));
  txf_clock_gate u_gate_fill (.clk(clk), .enable(fill_valid | gates_on_q), .scan_en(scan_en), .gated_clk(clk_fill));
  txf_clock_gate u_gate_stage2 (.clk(clk), .enable(valid_q[1] | gates_on_q), .scan_en(scan_en), .gated_clk(clk_stage2));
  txf_clock_gate u_gate_stage3 (.clk(clk), .enable(valid_q[2] | gates_on_q), .scan_en(scan_en), .gated_clk(clk_stage3));
  txf_clock_gate u_gate_stage4 (.clk(clk), .enable(valid_q[3] | gates_on_q), .scan_en(scan_en), .gated_clk(clk_stage4));
  txf_clock_gate u_gate_stage5 (.clk(clk), .enable(valid_q[4] | gates_on_q), .scan_en(scan_en), .gated_clk(clk_stage5));
  txf_clock_gate u_gate_stage6 (.clk(clk), .enable(valid_q[5] | gates_on_q), .scan_en(scan_en), .gated_clk(clk_stage6));
  txf_clock_gate u_gate_stage7 (.clk(clk), .enable(valid_q[6] | gates_on_q), .scan_en(scan_en), .gated_clk(clk_stage7));

  // Stage 1: command and fill registers
  logic [BANKS-1:0] s1_read;
  logic [BANKS-1:0][SLOT_BITS-1:0] s1_address;
  logic [TAPS-1:0][1:0] s1_tap_bank;
  logic [TAPS-1:0][WEIGHT_BITS-1:0] s1_weight;
  logic s1_format;
  logic s1_carry;
  logic [SLOT_BITS-1:0] s1_fill_slot;
  logic [BANKS-1:0][TEXEL_BITS-1:0] s1_fill_data;

  always_ff @(posedge clk_command) begin
    s1_read <= cmd_read;
    s1_address <= cmd_addr;
    s1_tap_bank <= cmd_tap_bank;
    s1_weight <= cmd_weight;
    s1_format <= cmd_format;
    s1_carry <= cmd_carry;
  end

  always_ff @(posedge clk_fill) begin
    s1_fill_slot <= fill_slot;
    s1_fill_data <= fill_data;
  end

  // Stage 2: bank pins
  logic [BANKS-1:0] bank_enable;
  logic [BANKS-1:0][SLOT_BITS-1:0] bank_address;
  logic [BANKS-1:0][TEXEL_BITS-1:0] bank_data;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank_pins
    assign bank_enable[b] = fill_valid_q | (valid_q[1] & s1_read[b]);
    assign bank_address[b] = fill_valid_q ? s1_fill_slot : s1_address[b];
  end

  txf_sram u_bank0 (.clk(clk), .enable(bank_enable[0]), .write(fill_valid_q), .address(bank_address[0]), .write_data(s1_fill_data[0]), .read_data(bank_data[0]));
  txf_sram u_bank1 (.clk(clk), .enable(bank_enable[1]), .write(fill_valid_q), .address(bank_address[1]), .write_data(s1_fill_data[1]), .read_data(bank_data[1]));
  txf_sram u_bank2 (.clk(clk), .enable(bank_enable[2]), .write(fill_valid_q), .address(bank_address[2]), .write_data(s1_fill_data[2]), .read_data(bank_data[2]));
  txf_sram u_bank3 (.clk(clk), .enable(bank_enable[3]), .write(fill_valid_q), .address(bank_address[3]), .write_data(s1_fill_data[3]), .read_data(bank_data[3]));

  // Stage 2: command pipeline
  logic [TAPS-1:0][1:0] s2_tap_bank;
  logic [TAPS-1:0][WEIGHT_BITS-1:0] s2_weight;
  logic s2_format;
  logic s2_carry;

  always_ff @(posedge clk_stage2) begin
    s2_tap_bank <= s1_tap_bank;
    s2_weight <= s1_weight;
    s2_format <= s1_format;
    s2_carry <= s1_carry;
  end

  // Stage 3: weight recoding, once per tap for all channels
  logic [TAPS-1:0][WEIGHT_BITS/2-1:0] one;
  logic [TAPS-1:0][WEIGHT_BITS/2-1:0] two;
  logic [TAPS-1:0][WEIGHT_BITS/2-1:0] negative;
  logic [$clog2(TAPS+1)-1:0] negative_weights;

  for (genvar t = 0; t < TAPS; t++) begin : g_recode
    txf_booth_recode u_recode (
      .weight   (s2_weight[t]),
      .one      (one[t]),
      .two      (two[t]),
      .negative (negative[t])
    );
  end

  // Negative weights, counted for the top digits' +1
  logic [TAPS:0][$clog2(TAPS+1)-1:0] negative_running;

  assign negative_running[0] = '0;

  for (genvar t = 0; t < TAPS; t++) begin : g_count
    assign negative_running[t+1] = negative_running[t] + $clog2(TAPS+1)'(s2_weight[t][WEIGHT_BITS-1]);
  end

  assign negative_weights = negative_running[TAPS];

  // Stage 3: bank read, tap align and unpack
  logic [TAPS-1:0][TEXEL_BITS-1:0] texel;
  logic [TAPS-1:0][3:0][CODE_BITS-1:0] code;

  for (genvar t = 0; t < TAPS; t++) begin : g_tap
    assign texel[t] = bank_data[s2_tap_bank[t]];

    txf_unpack u_unpack (
      .texel  (texel[t]),
      .format (s2_format),
      .code   (code[t])
    );
  end

  logic [TAPS-1:0][3:0][CODE_BITS-1:0] s3_code;
  logic [TAPS-1:0][WEIGHT_BITS/2-1:0] s3_one;
  logic [TAPS-1:0][WEIGHT_BITS/2-1:0] s3_two;
  logic [TAPS-1:0][WEIGHT_BITS/2-1:0] s3_negative;
  logic [$clog2(TAPS+1)-1:0] s3_negative_weights;
  logic s3_carry;

  always_ff @(posedge clk_stage3) begin
    s3_code <= code;
    s3_one <= one;
    s3_two <= two;
    s3_negative <= negative;
    s3_negative_weights <= negative_weights;
    s3_carry <= s2_carry;
  end

  // Carry bit along stages 4 and 5
  logic s4_carry;
  logic s5_carry;

  always_ff @(posedge clk_stage4) begin
    s4_carry <= s3_carry;
  end

  always_ff @(posedge clk_stage5) begin
    s5_carry <= s4_carry;
  end

  // Stages 4 to 7: one multiply-add per channel
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic [TAPS-1:0][CODE_BITS-1:0] channel_code;

    for (genvar t = 0; t < TAPS; t++) begin : g_tap
      assign channel_code[t] = s3_code[t][c];
    end

    txf_slice_channel u_channel (
      .clk_stage4       (clk_stage4),
      .clk_stage5       (clk_stage5),
      .clk_stage6       (clk_stage6),
      .clk_stage7       (clk_stage7),
      .code             (channel_code),
      .one              (s3_one),
      .two              (s3_two),
      .negative         (s3_negative),
      .negative_weights (s3_negative_weights),
      .carry            (s5_carry),
      .sum_valid        (valid_q[SLICE_DEPTH-1]),
      .rsum             (rsum_data[c*RSUM_BITS +: RSUM_BITS])
    );
  end

endmodule
