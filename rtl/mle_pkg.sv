package mle_pkg;

  // sizing
  localparam int ENGINES = 2;
  localparam int PIXELS = 49;
  localparam int PASS_CYCLES = 4 * ((PIXELS + ENGINES - 1) / ENGINES);
  localparam int TILES = 4;
  localparam int SLOTS = 3;
  localparam int PASSES = 11;

  // banks
  localparam int BANK_WINDOWS = 18;
  localparam int WINDOW_WORDS = 14;
  localparam int INITIAL_CREDITS = TILES * BANK_WINDOWS;
  localparam int CREDIT_DELAY = 32;

  // buses
  localparam int WB_WIDTH = 128;
  localparam int RB_WIDTH = 64;
  localparam int FLIT_WIDTH = 44;
  localparam int SCAN_CHAINS = 16;

  // sums: gradient x, y, N, b, s, then the Fisher upper triangle row by row
  localparam int SUMS = 20;
  localparam int SUM_WIDTH = 48;

  // settings: sigma0, limit x y lnN b s, lo x y N b s, hi x y N b s
  localparam int SETTINGS = 16;
  localparam logic [SETTINGS*32-1:0] SETTINGS_DEFAULT = {
    32'h40400000, 32'h45800000, 32'h49800000, 32'h40f00000, 32'h40f00000,
    32'h3f000000, 32'h00000000, 32'h3f800000, 32'hbf000000, 32'hbf000000,
    32'h3f000000, 32'h42800000, 32'h3f000000, 32'h3f800000, 32'h3f800000,
    32'h3fa66666
  };

  // fit flags
  localparam int FLAG_SINGULAR = 0;
  localparam int FLAG_SATURATED = 1;
  localparam int FLAG_NON_FINITE = 2;
  localparam int FLAG_CLAMPED = 3;

endpackage
