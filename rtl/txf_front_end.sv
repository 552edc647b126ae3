// Level queue and the decode, map and words stages, one level at a time
module txf_front_end
  import txf_pkg::*;
(
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          scan_en,
  input  logic                                          ring_gates_on,
  output logic                                          gates_on,

  // Request port
  input  logic                                          req_valid,
  output logic                                          ready,
  input  logic [LEVELS-1:0][COORD_BITS-1:0]             base_x,
  input  logic [LEVELS-1:0][COORD_BITS-1:0]             base_y,
  input  logic [LEVELS-1:0][SIZE_BITS-1:0]              size_x,
  input  logic [LEVELS-1:0][SIZE_BITS-1:0]              size_y,
  input  logic [LEVELS-1:0][FRACTION_BITS-1:0]          fraction_x,
  input  logic [LEVELS-1:0][FRACTION_BITS-1:0]          fraction_y,
  input  logic [LEVELS-1:0][GRID*SLOT_BITS-1:0]         slots,
  input  logic [LEVELS-1:0][1:0]                        wrap_x,
  input  logic [LEVELS-1:0][1:0]                        wrap_y,
  input  logic [LEVELS-1:0]                             kernel,
  input  logic [LEVELS-1:0]                             format,
  input  logic [BLEND_BITS-1:0]                         blend,

  // Pass words
  output logic                                          words_valid,
  input  logic                                          take,
  output logic [TAPS*WEIGHT_BITS-1:0]                   x_weight,
  output logic [TAPS-1:0]                               x_deferred,
  output logic [TAPS*2-1:0]                             x_tap_bank,
  output logic [2*BANKS*2-1:0]                          x_entry,
  output logic [2*BANKS-1:0]                            x_read,
  output logic                                          x_two,
  output logic [2*SLICES*WEIGHT_BITS-1:0]               y_weight,
  output logic [2*SLICES*2-1:0]                         y_entry,
  output logic [2*SLICES-1:0]                           y_read,
  output logic                                          y_two,
  output logic [GRID*SLOT_BITS-1:0]                     words_slots,
  output logic                                          words_format,
  output logic                                          words_level,
  output logic [BLEND_BITS-1:0]                         words_blend
);

  // Stage control
  logic queue_load;
  logic head_from_next;
  logic head_from_port;
  logic second_from_third;
  logic second_from_level0;
  logic second_from_level1;
  logic third_from_level1;
  logic load_decode;
  logic load_map;
  logic load_words;
  logic hold_words;

  txf_front_control u_control (
    .clk                (clk),
    .rst_n              (rst_n),
    .ring_gates_on      (ring_gates_on),
    .gates_on           (gates_on),
    .req_valid          (req_valid),
    .ready              (ready),
    .queue_load         (queue_load),
    .head_from_next     (head_from_next),
    .head_from_port     (head_from_port),
    .second_from_third  (second_from_third),
    .second_from_level0 (second_from_level0),
    .second_from_level1 (second_from_level1),
    .third_from_level1  (third_from_level1),
    .load_decode        (load_decode),
    .load_map           (load_map),
    .load_words         (load_words),
    .hold_words         (hold_words),
    .words_valid        (words_valid),
    .take               (take)
  );

  // A level as it waits in the queue. The request inputs arrive late and far from the queue, so they go
  // in without logic.
  typedef struct packed {
    logic [COORD_BITS-1:0]     base_x;
    logic [COORD_BITS-1:0]     base_y;
    logic [SIZE_BITS-1:0]      size_x;
    logic [SIZE_BITS-1:0]      size_y;
    logic [FRACTION_BITS-1:0]  fraction_x;
    logic [FRACTION_BITS-1:0]  fraction_y;
    logic [GRID*SLOT_BITS-1:0] slots;
    logic [1:0]                wrap_x;
    logic [1:0]                wrap_y;
    logic                      kernel;
    logic                      format;
    logic                      level;
    logic [BLEND_BITS-1:0]     blend;
  } level_t;

  level_t port_level [LEVELS];

  always_comb begin
    level_t entry;
    for (int index = 0; index < LEVELS; index++) begin
      entry.base_x = base_x[index];
      entry.base_y = base_y[index];
      entry.size_x = size_x[index];
      entry.size_y = size_y[index];
      entry.fraction_x = fraction_x[index];
      entry.fraction_y = fraction_y[index];
      entry.slots = slots[index];
      entry.wrap_x = wrap_x[index];
      entry.wrap_y = wrap_y[index];
      entry.kernel = kernel[index];
      entry.format = format[index];
      entry.level = 1'(index);
      entry.blend = blend;
      port_level[index] = entry;
    end
  end

  // Level queue; this is the request register of the port
  logic   queue_clk;
  level_t head_q;
  level_t second_q;
  level_t third_q;

  txf_clock_gate u_queue_gate (
    .clk       (clk),
    .enable    (queue_load | gates_on),
    .scan_en   (scan_en),
    .gated_clk (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (head_from_port) begin
      head_q <= port_level[0];
    end else if (head_from_next) begin
      head_q <= second_q;
    end
    if (second_from_level1) begin
      second_q <= port_level[1];
    end else if (second_from_level0) begin
      second_q <= port_level[0];
    end else if (second_from_third) begin
      second_q <= third_q;
    end
    if (third_from_level1) begin
      third_q <= port_level[1];
    end
  end

  txf_front_level u_level (
    .clk          (clk),
    .scan_en      (scan_en),
    .gates_on     (gates_on),
    .load_decode  (load_decode),
    .load_map     (load_map),
    .load_words   (load_words),
    .hold_words   (hold_words),
    .base_x       (head_q.base_x),
    .base_y       (head_q.base_y),
    .size_x       (head_q.size_x),
    .size_y       (head_q.size_y),
    .fraction_x   (head_q.fraction_x),
    .fraction_y   (head_q.fraction_y),
    .slots        (head_q.slots),
    .wrap_x       (head_q.wrap_x),
    .wrap_y       (head_q.wrap_y),
    .kernel       (head_q.kernel),
    .format       (head_q.format),
    .level        (head_q.level),
    .blend        (head_q.blend),
    .x_weight     (x_weight),
    .x_deferred   (x_deferred),
    .x_tap_bank   (x_tap_bank),
    .x_entry      (x_entry),
    .x_read       (x_read),
    .x_two        (x_two),
    .y_weight     (y_weight),
    .y_entry      (y_entry),
    .y_read       (y_read),
    .y_two        (y_two),
    .words_slots  (words_slots),
    .words_format (words_format),
    .words_level  (words_level),
    .words_blend  (words_blend)
  );

endmodule
