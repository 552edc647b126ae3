// Issue stage: one pass a cycle from the pass words, to all four slices and the combine.
// The decision needs only registers: a request in the words stage, no fill beat claiming the cycle, and
// a credit when the pass is the first of a pixel. The command fields themselves are selected by the
// sub-pass registers, so the decision only enables their registers. A level's passes go (y0, x0),
// (y0, x1), (y1, x0), (y1, x1), and the words stage then takes the next level.
module txf_issue
  import txf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,

  // Pass words
  input  logic                                          words_valid,
  output logic                                          take,
  input  logic [TAPS*WEIGHT_BITS-1:0]                   x_weight,
  input  logic [TAPS-1:0]                               x_deferred,
  input  logic [TAPS*2-1:0]                             x_tap_bank,
  input  logic [2*BANKS*2-1:0]                          x_entry,
  input  logic [2*BANKS-1:0]                            x_read,
  input  logic                                          x_two,
  input  logic [2*SLICES*WEIGHT_BITS-1:0]               y_weight,
  input  logic [2*SLICES*2-1:0]                         y_entry,
  input  logic [2*SLICES-1:0]                           y_read,
  input  logic                                          y_two,
  input  logic [GRID*SLOT_BITS-1:0]                     words_slots,
  input  logic                                          words_format,
  input  logic                                          words_level,
  input  logic [BLEND_BITS-1:0]                         words_blend,

  // Fill claim, credits and mode
  input  logic                                          fill_claim,
  input  logic                                          credit_return,
  input  logic                                          gates_on,
  input  logic                                          ring_gates_on,
  output logic                                          partition_gates_on,

  // Slice commands
  output logic                                          cmd_valid,
  output logic [SLICES-1:0][BANKS-1:0]                  cmd_read,
  output logic [SLICES-1:0][BANKS*SLOT_BITS-1:0]        cmd_addr,
  output logic [TAPS*2-1:0]                             cmd_tap_bank,
  output logic [TAPS*WEIGHT_BITS-1:0]                   cmd_weight,
  output logic                                          cmd_format,
  output logic                                          cmd_carry,

  // Combine pass fields
  output logic [SLICES*WEIGHT_BITS-1:0]                 pass_weight,
  output logic                                          pass_level,
  output logic                                          pass_last,
  output logic [BLEND_BITS-1:0]                         pass_blend,

  // Ring events
  output logic                                          count_extra_pass,
  output logic                                          count_credit_wait
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  logic                   y_pass_q;
  logic                   x_pass_q;
  logic [CREDIT_BITS-1:0] credits_q;

  // Decision
  logic first;
  logic last_x;
  logic last_y;
  logic last;
  logic credit;
  logic issue;

  assign first = !words_level && !y_pass_q && !x_pass_q;
  assign last_x = x_pass_q || !x_two;
  assign last_y = y_pass_q || !y_two;
  assign last = last_x && last_y;
  assign credit = (credits_q != '0);
  assign issue = words_valid && !fill_claim && (credit || !first);
  assign take = issue && last;

  assign count_extra_pass = issue && (y_pass_q || x_pass_q);
  assign count_credit_wait = words_valid && first && !fill_claim && !credit;

  // Pass order and credits, each gated with its enable and the reset
  logic pass_clk;
  logic credit_clk;
  logic credit_change;

  assign credit_change = (issue && first) || credit_return;

  txf_clock_gate u_pass_gate (
    .clk       (clk),
    .enable    (issue || gates_on || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (pass_clk)
  );

  txf_clock_gate u_credit_gate (
    .clk       (clk),
    .enable    (credit_change || gates_on || !rst_n),
    .scan_en   (scan_en),
    .gated_clk (credit_clk)
  );

  always_ff @(posedge pass_clk) begin
    if (!rst_n) begin
      y_pass_q <= 1'b0;
      x_pass_q <= 1'b0;
    end else if (issue) begin
      x_pass_q <= !last_x;
      if (last_x) begin
        y_pass_q <= !last_y;
      end
    end
  end

  always_ff @(posedge credit_clk) begin
    if (!rst_n) begin
      credits_q <= CREDIT_BITS'(CREDITS);
    end else begin
      credits_q <= credits_q - CREDIT_BITS'(issue && first) + CREDIT_BITS'(credit_return);
    end
  end

  // Fields of the next pass
  logic [BANKS*2-1:0]            bank_entry;
  logic [BANKS-1:0]              bank_read;
  logic [SLICES*2-1:0]           slice_entry;
  logic [SLICES-1:0]             slice_read;
  logic [TAPS*WEIGHT_BITS-1:0]   weight_next;
  logic [3*SLOT_BITS-1:0]        row_slots [SLICES];
  logic [BANKS*SLOT_BITS-1:0]    addr_next [SLICES];
  logic [SLICES-1:0][BANKS-1:0]  read_next;

  assign bank_entry = x_entry[x_pass_q*BANKS*2 +: BANKS*2];
  assign bank_read = x_read[x_pass_q*BANKS +: BANKS];
  assign slice_entry = y_entry[y_pass_q*SLICES*2 +: SLICES*2];
  assign slice_read = y_read[y_pass_q*SLICES +: SLICES];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      weight_next[i*WEIGHT_BITS +: WEIGHT_BITS] = (x_deferred[i] == x_pass_q) ? x_weight[i*WEIGHT_BITS +: WEIGHT_BITS] : '0;
    end
  end

  // Slot of grid entry 3 e_y + e_x: the slice picks its row, then each bank its column
  always_comb begin
    for (int k = 0; k < SLICES; k++) begin
      case (slice_entry[2*k +: 2])
        2'd0: row_slots[k] = words_slots[0 +: 3*SLOT_BITS];
        2'd1: row_slots[k] = words_slots[3*SLOT_BITS +: 3*SLOT_BITS];
        default: row_slots[k] = words_slots[6*SLOT_BITS +: 3*SLOT_BITS];
      endcase
      for (int b = 0; b < BANKS; b++) begin
        case (bank_entry[2*b +: 2])
          2'd0: addr_next[k][b*SLOT_BITS +: SLOT_BITS] = row_slots[k][0 +: SLOT_BITS];
          2'd1: addr_next[k][b*SLOT_BITS +: SLOT_BITS] = row_slots[k][SLOT_BITS +: SLOT_BITS];
          default: addr_next[k][b*SLOT_BITS +: SLOT_BITS] = row_slots[k][2*SLOT_BITS +: SLOT_BITS];
        endcase
      end
      read_next[k] = bank_read & {BANKS{issue && slice_read[k]}};
    end
  end

  // Valid, read enables and the mode copy for the partitions
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_valid <= 1'b0;
      cmd_read <= '0;
      partition_gates_on <= 1'b0;
    end else begin
      cmd_valid <= issue;
      cmd_read <= read_next;
      partition_gates_on <= ring_gates_on;
    end
  end

  // Command and pass fields. These load on every edge while the gates are forced on, which is harmless
  // because the slices and the combine read them only with cmd_valid.
  logic command_clk;

  txf_clock_gate u_command_gate (
    .clk       (clk),
    .enable    (issue | gates_on),
    .scan_en   (scan_en),
    .gated_clk (command_clk)
  );

  always_ff @(posedge command_clk) begin
    for (int k = 0; k < SLICES; k++) begin
      cmd_addr[k] <= addr_next[k];
    end
    cmd_tap_bank <= x_tap_bank;
    cmd_weight <= weight_next;
    cmd_format <= words_format;
    cmd_carry <= x_pass_q;
    pass_weight <= y_weight[y_pass_q*SLICES*WEIGHT_BITS +: SLICES*WEIGHT_BITS];
    pass_level <= words_level;
    pass_last <= last;
    pass_blend <= words_blend;
  end

endmodule
