package txf_pkg;

  // Sizing
  localparam int CHANNELS = 4;
  localparam int LEVELS = 2;
  localparam int TAPS = 4;
  localparam int SLICES = 4;
  localparam int BANKS = 4;
  localparam int GRID = 9;

  // Number formats
  localparam int TEXEL_BITS = 32;
  localparam int CODE_BITS = 10;
  localparam int WEIGHT_BITS = 12;
  localparam int WEIGHT_FRACTION = 10;
  localparam int RSUM_BITS = 18;
  localparam int RSUM_FRACTION = 6;
  localparam int RESULT_BITS = 16;
  localparam int SLOT_BITS = 8;
  localparam int COORD_BITS = 16;
  localparam int SIZE_BITS = 14;
  localparam int FRACTION_BITS = 8;
  localparam int BLEND_BITS = 8;

  // Wrap modes and kernels
  localparam logic [1:0] WRAP_REPEAT = 2'd0;
  localparam logic [1:0] WRAP_MIRROR = 2'd1;
  localparam logic [1:0] WRAP_CLAMP = 2'd2;
  localparam logic KERNEL_CATMULL_ROM = 1'b0;
  localparam logic KERNEL_BSPLINE = 1'b1;
  localparam logic FORMAT_RGBA8 = 1'b0;
  localparam logic FORMAT_RGB10A2 = 1'b1;

  // Pipeline
  // Cycles from cmd_ at a slice's port to rsum_ at its port; the combine delays pass_ by the same amount.
  localparam int SLICE_DEPTH = 7;
  localparam int OUTPUT_ENTRIES = 12;
  localparam int CREDITS = OUTPUT_ENTRIES;

  // Register ring
  localparam int MODE_BITS = 3;
  localparam int COUNTER_BITS = 24;
  localparam int COUNTERS = 4;
  localparam int RING_BITS = MODE_BITS + COUNTERS * COUNTER_BITS;

  // Scan
  localparam int PARTITION_CHAINS = 4;
  localparam int TOP_CHAINS = 5;
  localparam int SCAN_CHAINS = SLICES * PARTITION_CHAINS + PARTITION_CHAINS + TOP_CHAINS;

endpackage
