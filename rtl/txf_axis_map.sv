// Lines, grid entries, deferred taps and lane selection of one axis.
// A lane is a bank for x and a slice for y. The decode registers hold the wrap's candidates and a one-hot
// pick for each tap, and the map stage first forms the four coordinates from them. It then
// compares the lines, gives each tap its grid entry (the k-th distinct line in tap order) and defers a
// tap that meets an earlier tap's lane on another line, and it sorts the taps into the lanes of each
// sub-pass. Taps that share a lane in one sub-pass share a line, so in the words cycle their entries can
// simply be ORed.
module txf_axis_map
  import txf_pkg::*;
(
  input  logic                          clk,
  input  logic                          scan_en,
  input  logic                          gates_on,
  input  logic                          load_decode,
  input  logic                          load_map,

  // Wrapped taps, decode cycle: five line candidates, the low bits of base, r and size, a pick per
  // tap, and the lanes of taps with none picked
  input  logic [5*(SIZE_BITS-2)-1:0]    lines,
  input  logic [3*2-1:0]                lows,
  input  logic [TAPS*5-1:0]             pick,
  input  logic [TAPS*2-1:0]             fixed_lane,

  // From the map registers, for the words stage
  output logic [TAPS*2-1:0]             tap_lane,
  output logic [TAPS-1:0]               deferred,
  output logic                          two_passes,
  output logic [2*TAPS*TAPS-1:0]        lane_taps,
  output logic [2*TAPS-1:0]             lane_read,
  output logic [2*TAPS*2-1:0]           lane_entry
);

  localparam int LINE_BITS = SIZE_BITS - 2;
  localparam int CANDIDATES = 5;

  // Decode registers
  logic                            decode_clk;
  logic [CANDIDATES*LINE_BITS-1:0] lines_d;
  logic [TAPS*CANDIDATES-1:0]      pick_d;
  logic [3*2-1:0]                  lows_d;
  logic [TAPS*2-1:0]               fixed_d;

  txf_clock_gate u_decode_gate (
    .clk       (clk),
    .enable    (load_decode | gates_on),
    .scan_en   (scan_en),
    .gated_clk (decode_clk)
  );

  always_ff @(posedge decode_clk) begin
    lines_d <= lines;
    pick_d <= pick;
    lows_d <= lows;
    fixed_d <= fixed_lane;
  end

  // Line and lane comparisons
  logic [LINE_BITS-1:0] line [TAPS];
  logic [1:0]           lane [TAPS];
  logic                 same_line [TAPS][TAPS];
  logic                 same_lane [TAPS][TAPS];

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      line[i] = '0;
      for (int c = 0; c < CANDIDATES; c++) begin
        line[i] = line[i] | ({LINE_BITS{pick_d[i*CANDIDATES+c]}} & lines_d[c*LINE_BITS +: LINE_BITS]);
      end

      // Candidates in order: base + i, the same with a carry, r - i, the same with a borrow, n - 1
      lane[i] = ({2{pick_d[i*CANDIDATES] || pick_d[i*CANDIDATES+1]}} & (lows_d[1:0] + 2'(i))) |
                ({2{pick_d[i*CANDIDATES+2] || pick_d[i*CANDIDATES+3]}} & (lows_d[3:2] - 2'(i))) |
                ({2{pick_d[i*CANDIDATES+4]}} & lows_d[5:4]) |
                ({2{!(|pick_d[i*CANDIDATES +: CANDIDATES])}} & fixed_d[i*2 +: 2]);
    end
    for (int i = 0; i < TAPS; i++) begin
      for (int j = 0; j < TAPS; j++) begin
        same_line[i][j] = (line[i] == line[j]);
        same_lane[i][j] = (lane[i] == lane[j]);
      end
    end
  end

  // Grid entries, held at 2 past a third distinct line
  logic [1:0] entry [TAPS];
  logic [1:0] lines_before_two;
  logic [1:0] lines_before_three;

  always_comb begin
    entry[0] = 2'd0;
    entry[1] = same_line[1][0] ? 2'd0 : 2'd1;
    lines_before_two = same_line[1][0] ? 2'd1 : 2'd2;
    if (same_line[2][0]) begin
      entry[2] = 2'd0;
    end else if (same_line[2][1]) begin
      entry[2] = entry[1];
    end else begin
      entry[2] = lines_before_two;
    end
    lines_before_three = (same_line[2][0] || same_line[2][1]) ? lines_before_two : 2'd2;
    if (same_line[3][0]) begin
      entry[3] = 2'd0;
    end else if (same_line[3][1]) begin
      entry[3] = entry[1];
    end else if (same_line[3][2]) begin
      entry[3] = entry[2];
    end else begin
      entry[3] = lines_before_three;
    end
  end

  // Deferred taps
  logic [TAPS-1:0] conflict;

  always_comb begin
    for (int i = 0; i < TAPS; i++) begin
      conflict[i] = 1'b0;
      for (int j = 0; j < i; j++) begin
        conflict[i] = conflict[i] | (same_lane[i][j] & !same_line[i][j]);
      end
    end
  end

  // Taps of each lane and sub-pass
  logic [2*TAPS*TAPS-1:0] taps;

  always_comb begin
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < TAPS; k++) begin
        for (int i = 0; i < TAPS; i++) begin
          taps[(pass*TAPS+k)*TAPS+i] = (lane[i] == 2'(k)) && (conflict[i] == 1'(pass));
        end
      end
    end
  end

  // Map registers
  logic                   map_clk;
  logic [TAPS*2-1:0]      lane_m;
  logic [TAPS*2-1:0]      entry_m;
  logic [TAPS-1:0]        deferred_m;
  logic [2*TAPS*TAPS-1:0] taps_m;

  txf_clock_gate u_map_gate (
    .clk       (clk),
    .enable    (load_map | gates_on),
    .scan_en   (scan_en),
    .gated_clk (map_clk)
  );

  always_ff @(posedge map_clk) begin
    for (int i = 0; i < TAPS; i++) begin
      lane_m[2*i +: 2] <= lane[i];
      entry_m[2*i +: 2] <= entry[i];
    end
    deferred_m <= conflict;
    taps_m <= taps;
  end

  assign tap_lane = lane_m;
  assign deferred = deferred_m;
  assign two_passes = |deferred_m;
  assign lane_taps = taps_m;

  // Entry and read of each lane
  always_comb begin
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 0; k < TAPS; k++) begin
        lane_entry[(pass*TAPS+k)*2 +: 2] = 2'd0;
        for (int i = 0; i < TAPS; i++) begin
          if (taps_m[(pass*TAPS+k)*TAPS+i]) begin
            lane_entry[(pass*TAPS+k)*2 +: 2] = lane_entry[(pass*TAPS+k)*2 +: 2] | entry_m[2*i +: 2];
          end
        end
        lane_read[pass*TAPS+k] = |taps_m[(pass*TAPS+k)*TAPS +: TAPS];
      end
    end
  end

endmodule
