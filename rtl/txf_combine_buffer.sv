// Output buffer of OUTPUT_ENTRIES pixels: a head register on the result port and a queue behind it
//
// A pixel goes straight into the head when the head is free and the queue is empty, and
// otherwise joins the queue. The head reloads from the queue, so res_valid and res_data come
// from flops. Registers that hold state keep a hold mux, so forcing the gates on changes nothing.
module txf_combine_buffer
  import txf_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            scan_en,
  input  logic                            gates_on,

  input  logic                            pixel_valid,
  input  logic [CHANNELS*RESULT_BITS-1:0] pixel,

  output logic                            credit_return,
  output logic                            res_valid,
  input  logic                            res_ready,
  output logic [CHANNELS*RESULT_BITS-1:0] res_data
);

  localparam int QUEUE_ENTRIES = OUTPUT_ENTRIES - 1;
  localparam int POINTER_BITS = $clog2(QUEUE_ENTRIES);
  localparam int COUNT_BITS = $clog2(QUEUE_ENTRIES + 1);
  localparam logic [POINTER_BITS-1:0] LAST_ENTRY = POINTER_BITS'(QUEUE_ENTRIES - 1);

  logic [QUEUE_ENTRIES-1:0][CHANNELS*RESULT_BITS-1:0] queue;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [COUNT_BITS-1:0] queue_count;

  logic head_free;
  logic queue_empty;
  logic queue_push;
  logic queue_pop;
  logic head_load;

  logic head_clk;
  logic pointer_clk;

  assign head_free = !res_valid || res_ready;
  assign queue_empty = queue_count == '0;
  assign queue_pop = head_free && !queue_empty;
  assign queue_push = pixel_valid && !(head_free && queue_empty);
  assign head_load = head_free && (pixel_valid || !queue_empty);

  // Handshake and credit
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      res_valid <= !head_free || pixel_valid || !queue_empty;
      credit_return <= res_valid && res_ready;
    end
  end

  // Head
  txf_clock_gate u_head_gate (
    .clk       (clk),
    .enable    (head_load || gates_on),
    .scan_en   (scan_en),
    .gated_clk (head_clk)
  );

  always_ff @(posedge head_clk) begin
    if (head_load) begin
      res_data <= queue_empty ? pixel : queue[read_pointer];
    end
  end

  // Queue entries. Every pixel is written at the write pointer, whether or not it stays, so
  // that res_ready does not reach the entry gates; credits keep that entry free.
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    logic write;
    logic entry_clk;
    logic [CHANNELS*RESULT_BITS-1:0] stored;

    assign write = pixel_valid && write_pointer == POINTER_BITS'(entry);

    txf_clock_gate u_gate (
      .clk       (clk),
      .enable    (write || gates_on),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (write) begin
        stored <= pixel;
      end
    end

    assign queue[entry] = stored;
  end

  // Pointers; the gate opens in reset so that they always see it
  txf_clock_gate u_pointer_gate (
    .clk       (clk),
    .enable    (queue_push || queue_pop || !rst_n || gates_on),
    .scan_en   (scan_en),
    .gated_clk (pointer_clk)
  );

  always_ff @(posedge pointer_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      write_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_pop) begin
        read_pointer <= read_pointer == LAST_ENTRY ? '0 : read_pointer + 1'b1;
      end
      if (queue_push) begin
        write_pointer <= write_pointer == LAST_ENTRY ? '0 : write_pointer + 1'b1;
      end
      if (queue_push && !queue_pop) begin
        queue_count <= queue_count + 1'b1;
      end else if (queue_pop && !queue_push) begin
        queue_count <= queue_count - 1'b1;
      end
    end
  end

endmodule
