// Shared sizes of Bismite-TDR
package tdr_pkg;

  // decode lanes, 16 or 8 (one quad every 16 / LANES cycles)
  localparam int LANES = 16;

  // request slots
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;

  // footprint blocks per quad, one staging bank each
  localparam int BANKS = 4;

  // texels per quad
  localparam int TEXELS = 16;

endpackage
