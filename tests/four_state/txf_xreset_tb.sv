`timescale 1ns/1ps

// Four-state reset check of txf_top: no control output unknown after reset
module txf_xreset_tb;
  import txf_pkg::*;

  localparam int REQUEST_BITS = 316;
  localparam int LEVEL_BITS = 154;
  localparam int FILL_BITS = SLOT_BITS + 2 + BANKS * TEXEL_BITS;
  localparam int LINES = 4;
  localparam int IDLE_CYCLES = 300;
  localparam int BATCH = 24;
  localparam real RESET_NS = 20.0;
  localparam real WATCHDOG_NS = 30000.0;

  // Clocks, asynchronous to each other
  logic clk = 1'b0;
  logic clk_ring = 1'b0;

  always begin
    #0.471 clk = 1'b1;
    #0.472 clk = 1'b0;
  end

  initial begin
    #1.3;
    forever #2.5 clk_ring = ~clk_ring;
  end

  // Inputs. Outside a transfer every data input carries its idle value, all zeros or random.
  logic                    rst_n;
  logic                    rst_ring_n;
  logic                    req_valid;
  logic                    fill_valid;
  logic                    res_ready;
  logic                    ring_shift;
  logic                    ring_capture;
  logic                    ring_update;
  logic                    ring_driven;
  logic                    ring_bit;
  logic [REQUEST_BITS-1:0] request;
  logic [FILL_BITS-1:0]    fill_beat;

  logic                    random_idle;
  logic                    traffic;
  logic [REQUEST_BITS-1:0] idle_request;
  logic [FILL_BITS-1:0]    idle_fill;
  logic                    idle_ring_in;
  logic [SCAN_CHAINS-1:0]  idle_scan_in;
  logic                    idle_res_ready;

  logic [REQUEST_BITS-1:0] request_pins;
  logic [FILL_BITS-1:0]    fill_pins;

  assign request_pins = req_valid ? request : idle_request;
  assign fill_pins = fill_valid ? fill_beat : idle_fill;

  logic [COORD_BITS-1:0]     req_base_x0;
  logic [COORD_BITS-1:0]     req_base_y0;
  logic [SIZE_BITS-1:0]      req_size_x0;
  logic [SIZE_BITS-1:0]      req_size_y0;
  logic [FRACTION_BITS-1:0]  req_frac_x0;
  logic [FRACTION_BITS-1:0]  req_frac_y0;
  logic [GRID*SLOT_BITS-1:0] req_slots0;
  logic [1:0]                req_wrap_x0;
  logic [1:0]                req_wrap_y0;
  logic                      req_kernel0;
  logic                      req_format0;
  logic [COORD_BITS-1:0]     req_base_x1;
  logic [COORD_BITS-1:0]     req_base_y1;
  logic [SIZE_BITS-1:0]      req_size_x1;
  logic [SIZE_BITS-1:0]      req_size_y1;
  logic [FRACTION_BITS-1:0]  req_frac_x1;
  logic [FRACTION_BITS-1:0]  req_frac_y1;
  logic [GRID*SLOT_BITS-1:0] req_slots1;
  logic [1:0]                req_wrap_x1;
  logic [1:0]                req_wrap_y1;
  logic                      req_kernel1;
  logic                      req_format1;
  logic [BLEND_BITS-1:0]     req_blend;

  assign {req_base_x0, req_base_y0, req_size_x0, req_size_y0, req_frac_x0, req_frac_y0, req_slots0,
          req_wrap_x0, req_wrap_y0, req_kernel0, req_format0,
          req_base_x1, req_base_y1, req_size_x1, req_size_y1, req_frac_x1, req_frac_y1, req_slots1,
          req_wrap_x1, req_wrap_y1, req_kernel1, req_format1, req_blend} = request_pins;

  logic [SLOT_BITS-1:0]                fill_slot;
  logic [1:0]                          fill_row;
  logic [BANKS*TEXEL_BITS-1:0]         fill_data;

  assign {fill_slot, fill_row, fill_data} = fill_pins;

  // Outputs
  logic                                req_ready;
  logic                                fill_ready;
  logic                                res_valid;
  logic [CHANNELS*RESULT_BITS-1:0]     res_data;
  logic                                ring_out;
  logic [SCAN_CHAINS-1:0]              scan_out;

  txf_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .clk_ring     (clk_ring),
    .rst_ring_n   (rst_ring_n),
    .req_valid    (req_valid),
    .req_ready    (req_ready),
    .req_base_x0  (req_base_x0),
    .req_base_y0  (req_base_y0),
    .req_size_x0  (req_size_x0),
    .req_size_y0  (req_size_y0),
    .req_frac_x0  (req_frac_x0),
    .req_frac_y0  (req_frac_y0),
    .req_slots0   (req_slots0),
    .req_wrap_x0  (req_wrap_x0),
    .req_wrap_y0  (req_wrap_y0),
    .req_kernel0  (req_kernel0),
    .req_format0  (req_format0),
    .req_base_x1  (req_base_x1),
    .req_base_y1  (req_base_y1),
    .req_size_x1  (req_size_x1),
    .req_size_y1  (req_size_y1),
    .req_frac_x1  (req_frac_x1),
    .req_frac_y1  (req_frac_y1),
    .req_slots1   (req_slots1),
    .req_wrap_x1  (req_wrap_x1),
    .req_wrap_y1  (req_wrap_y1),
    .req_kernel1  (req_kernel1),
    .req_format1  (req_format1),
    .req_blend    (req_blend),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill_slot    (fill_slot),
    .fill_row     (fill_row),
    .fill_data    (fill_data),
    .res_valid    (res_valid),
    .res_ready    (res_ready),
    .res_data     (res_data),
    .ring_in      (ring_driven ? ring_bit : idle_ring_in),
    .ring_out     (ring_out),
    .ring_shift   (ring_shift),
    .ring_capture (ring_capture),
    .ring_update  (ring_update),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (idle_scan_in),
    .scan_out     (scan_out)
  );

  // Random source
  integer seed = 1;

  function automatic logic [31:0] random_word();
    return $random(seed);
  endfunction

  function automatic int pick(input int count);
    return int'({1'b0, random_word()} % count);
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = random_word();
    end
    return value;
  endfunction

  // Idle values, new at every edge in the random run
  always @(posedge clk) begin
    #0.1;
    if (random_idle) begin
      idle_request = REQUEST_BITS'(random_wide());
      idle_fill = FILL_BITS'(random_wide());
      idle_scan_in = SCAN_CHAINS'(random_word());
      idle_res_ready = random_word() % 2;
    end
    res_ready = traffic ? (pick(4) != 0) : idle_res_ready;
  end

  always @(posedge clk_ring) begin
    #0.1;
    if (random_idle) begin
      idle_ring_in = random_word() % 2;
    end
  end

  // Verdict and watchdog
  logic [63:0] expected [$];
  string phase = "power-up reset";
  logic checking = 1'b0;
  int unsigned edges = 0;
  int unsigned ring_edges = 0;

  task automatic fail(input string reason);
    $display("four-state: FAIL %s", reason);
    $fatal(1);
  endtask

  initial begin
    #(WATCHDOG_NS);
    fail($sformatf("watchdog at %0t in %s, %0d pixels outstanding", $realtime, phase, expected.size()));
  end

  // Control outputs at every core edge, sampled as the edge captures them
  always @(posedge clk) begin
    string unknown;
    if (checking) begin
      edges++;
      unknown = "";
      if ($isunknown(req_ready)) unknown = {unknown, " req_ready"};
      if ($isunknown(fill_ready)) unknown = {unknown, " fill_ready"};
      if ($isunknown(res_valid)) unknown = {unknown, " res_valid"};
      if ($isunknown(ring_out)) unknown = {unknown, " ring_out"};
      if ($isunknown(scan_out)) unknown = {unknown, " scan_out"};
      if ($isunknown(dut.u_slice0.rsum_valid)) unknown = {unknown, " u_slice0.rsum_valid"};
      if ($isunknown(dut.u_slice1.rsum_valid)) unknown = {unknown, " u_slice1.rsum_valid"};
      if ($isunknown(dut.u_slice2.rsum_valid)) unknown = {unknown, " u_slice2.rsum_valid"};
      if ($isunknown(dut.u_slice3.rsum_valid)) unknown = {unknown, " u_slice3.rsum_valid"};
      if ($isunknown(dut.u_combine.credit_return)) unknown = {unknown, " u_combine.credit_return"};
      if ($isunknown(dut.u_combine.res_valid)) unknown = {unknown, " u_combine.res_valid"};
      if (res_valid === 1'b1 && $isunknown(res_data)) unknown = {unknown, " res_data (res_valid high)"};
      if (unknown != "") begin
        fail($sformatf("unknown at clk edge %0d (%0t) in %s:%s", edges, $realtime, phase, unknown));
      end
    end
  end

  always @(posedge clk_ring) begin
    if (checking) begin
      ring_edges++;
      if ($isunknown(ring_out)) begin
        fail($sformatf("unknown at clk_ring edge %0d (%0t) in %s: ring_out", ring_edges, $realtime, phase));
      end
    end
  end

  // Pixels. A constant line filters to its own texel in every mode, so the expected pixel is the
  // blend of the two levels' texels.
  int unsigned returned = 0;

  always @(posedge clk) begin
    if (checking && res_valid === 1'b1 && res_ready === 1'b1) begin
      if (expected.size() == 0) begin
        fail($sformatf("pixel %h returned at %0t with none outstanding", res_data, $realtime));
      end
      if (res_data !== expected[0]) begin
        fail($sformatf("pixel %0d is %h, expected %h, at %0t in %s", returned, res_data, expected[0], $realtime, phase));
      end
      void'(expected.pop_front());
      returned++;
    end
  end

  // Filled lines, one texel word each
  logic [SLOT_BITS-1:0]  line_slot [LINES];
  logic [TEXEL_BITS-1:0] line_texel [LINES];

  function automatic logic [CODE_BITS-1:0] code(input logic [TEXEL_BITS-1:0] texel, input logic format, input int channel);
    if (format == FORMAT_RGBA8) begin
      return {texel[8*channel +: 8], texel[8*channel+6 +: 2]};
    end else if (channel < 3) begin
      return texel[10*channel +: 10];
    end
    return {5{texel[31:30]}};
  endfunction

  function automatic logic [63:0] blend_pixel(input int line0, input logic format0, input int line1, input logic format1, input int blend);
    logic [63:0] pixel;
    int          level0;
    int          level1;
    int          rounded;
    for (int c = 0; c < CHANNELS; c++) begin
      level0 = code(line_texel[line0], format0, c);
      level1 = code(line_texel[line1], format1, c);
      rounded = (level0 * (256 - blend) + level1 * blend + 2) / 4;
      pixel[16*c +: 16] = 16'(rounded + rounded / 1024);
    end
    return pixel;
  endfunction

  // Random level in range for its wrap mode, with every grid entry on one line
  function automatic int pick_size();
    case (pick(16))
      0: return 1;
      1: return 2;
      2: return 3;
      3: return 4;
      4: return 5;
      5: return 6;
      6: return 9;
      7: return 10;
      8: return 13;
      9: return 50;
      10: return 16384;
      default: return 1 + pick(64);
    endcase
  endfunction

  function automatic logic [COORD_BITS-1:0] pick_base(input logic [1:0] wrap, input int size);
    if (wrap == WRAP_REPEAT) begin
      return COORD_BITS'(pick(size));
    end else if (wrap == WRAP_MIRROR) begin
      return COORD_BITS'(pick(2 * size));
    end
    return COORD_BITS'(pick(size + 3) - 2);
  endfunction

  function automatic logic [LEVEL_BITS-1:0] make_level(input int line, input logic format);
    logic [1:0] wrap_x;
    logic [1:0] wrap_y;
    int         size_x;
    int         size_y;
    wrap_x = 2'(pick(4));
    wrap_y = 2'(pick(4));
    size_x = pick_size();
    size_y = pick_size();
    return {pick_base(wrap_x, size_x), pick_base(wrap_y, size_y), SIZE_BITS'(size_x - 1), SIZE_BITS'(size_y - 1),
            FRACTION_BITS'(pick(256)), FRACTION_BITS'(pick(256)), {GRID{line_slot[line]}},
            wrap_x, wrap_y, 1'(pick(2)), format};
  endfunction

  // Port drivers; each returns just after an edge
  task automatic send_fill(input int line, input int row);
    fill_beat = {line_slot[line], 2'(row), {BANKS{line_texel[line]}}};
    fill_valid = 1'b1;
    do @(posedge clk); while (fill_ready !== 1'b1);
    #0.1;
    fill_valid = 1'b0;
  endtask

  task automatic send_request();
    int          line0;
    int          line1;
    logic        format0;
    logic        format1;
    int          blend;
    logic [63:0] pixel;
    line0 = pick(LINES);
    line1 = pick(LINES);
    format0 = 1'(pick(2));
    format1 = 1'(pick(2));
    blend = pick(256);
    pixel = blend_pixel(line0, format0, line1, format1, blend);
    request = {make_level(line0, format0), make_level(line1, format1), BLEND_BITS'(blend)};
    req_valid = 1'b1;
    do @(posedge clk); while (req_ready !== 1'b1);
    expected.push_back(pixel);
    #0.1;
    req_valid = 1'b0;
  endtask

  task automatic send_requests(input int count);
    for (int n = 0; n < count; n++) begin
      send_request();
      repeat (pick(3)) @(posedge clk);
      #0.1;
    end
  endtask

  task automatic fill_lines();
    for (int line = 0; line < LINES; line++) begin
      line_texel[line] = random_word();
      for (int row = 0; row < 4; row++) begin
        send_fill(line, row);
      end
    end
  endtask

  task automatic drain();
    while (expected.size() != 0) begin
      @(posedge clk);
    end
    #0.1;
  endtask

  task automatic idle(input string name);
    phase = name;
    traffic = 1'b0;
    repeat (IDLE_CYCLES) @(posedge clk);
    #0.1;
  endtask

  // Ring master: one input for one clk_ring edge
  task automatic ring_input(input logic shift, input logic capture, input logic update, input logic value);
    @(posedge clk_ring);
    #0.2;
    ring_shift = shift;
    ring_capture = capture;
    ring_update = update;
    ring_bit = value;
    ring_driven = 1'b1;
    @(posedge clk_ring);
    #0.2;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_driven = 1'b0;
  endtask

  task automatic ring_write_mode(input logic [MODE_BITS-1:0] mode);
    for (int k = MODE_BITS - 1; k >= 0; k--) begin
      ring_input(1'b1, 1'b0, 1'b0, mode[k]);
    end
    ring_input(1'b0, 1'b0, 1'b1, 1'b0);
  endtask

  task automatic ring_read();
    ring_input(1'b0, 1'b1, 1'b0, 1'b0);
    repeat (4) @(posedge clk_ring);
    repeat (RING_BITS) ring_input(1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  // Sequence
  initial begin
    $timeformat(-9, 3, " ns", 0);
    random_idle = $test$plusargs("random");
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    line_slot[0] = 8'd3;
    line_slot[1] = 8'd77;
    line_slot[2] = 8'd150;
    line_slot[3] = 8'd255;

    idle_request = '0;
    idle_fill = '0;
    idle_ring_in = 1'b0;
    idle_scan_in = '0;
    idle_res_ready = 1'b0;
    traffic = 1'b0;
    req_valid = 1'b0;
    fill_valid = 1'b0;
    ring_shift = 1'b0;
    ring_capture = 1'b0;
    ring_update = 1'b0;
    ring_driven = 1'b0;
    ring_bit = 1'b0;
    request = '0;
    fill_beat = '0;
    if (random_idle) begin
      idle_request = REQUEST_BITS'(random_wide());
      idle_fill = FILL_BITS'(random_wide());
      idle_scan_in = SCAN_CHAINS'(random_word());
    end

    // Both resets together from the all-unknown start, at the minimum length
    rst_n = 1'b0;
    rst_ring_n = 1'b0;
    #(RESET_NS);
    rst_n = 1'b1;
    rst_ring_n = 1'b1;
    checking = 1'b1;
    idle("idle after the power-up reset");
    if ($test$plusargs("power_up_only")) begin
      $display("four-state: %0d clk and %0d clk_ring edges checked", edges, ring_edges);
      $display("four-state: PASS");
      $finish(0);
    end

    // Traffic, with the counters running
    phase = "traffic after the power-up reset";
    traffic = 1'b1;
    fill_lines();
    fork
      ring_write_mode(3'b010);
      send_requests(BATCH);
    join
    drain();

    // Core reset alone in traffic, a capture in flight on the ring
    phase = "traffic around a core reset alone";
    fork
      send_requests(BATCH);
      ring_read();
      begin
        repeat (40) @(posedge clk);
        #0.3;
        rst_n = 1'b0;
        expected.delete();
        #(RESET_NS);
        rst_n = 1'b1;
      end
    join
    drain();
    idle("idle after the core reset alone");

    // Ring reset alone in traffic, an update in flight
    phase = "traffic around a ring reset alone";
    traffic = 1'b1;
    fork
      send_requests(BATCH);
      begin
        ring_write_mode(3'b010);
        #1.0;
        rst_ring_n = 1'b0;
        #(RESET_NS);
        rst_ring_n = 1'b1;
      end
    join
    drain();
    idle("idle after the ring reset alone");

    // Gates forced on, then a counter read
    phase = "traffic with the gates forced on";
    traffic = 1'b1;
    repeat (4) @(posedge clk_ring);
    ring_write_mode(3'b011);
    repeat (4) @(posedge clk_ring);
    send_requests(BATCH);
    drain();
    ring_read();
    idle("idle at the end");

    $display("four-state: %0d clk and %0d clk_ring edges checked, %0d pixels returned", edges, ring_edges, returned);
    $display("four-state: PASS");
    $finish(0);
  end

endmodule
