// Queenfish-HRE package

package hre_pkg;

  // Lane count: the issue logic needs it to divide six
  localparam int LANES = 2;
  localparam int SLOTS = 6;
  localparam int CYCLES_PER_SITE = SLOTS / LANES;
  localparam int IDS = 16;
  localparam int LINKS = 8;
  localparam int SCAN_CHAINS = 32;

  // Memory geometry
  localparam int RAM_WORDS = 128;
  localparam int RAM_ADDRESS_BITS = 7;

  // Link word kinds
  localparam logic [1:0] KIND_HALO = 2'd0;
  localparam logic [1:0] KIND_PARTIAL = 2'd1;
  localparam logic [1:0] KIND_BROADCAST = 2'd2;
  localparam logic [1:0] KIND_VOID = 2'd3;

  // Canonical quiet NaN
  localparam logic [63:0] FP64_QNAN = 64'h7FF8_0000_0000_0000;

endpackage
