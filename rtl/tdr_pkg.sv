// Shared sizes of Bismite-TDR
package tdr_pkg;

  // decode lanes, 16 or 8 (one quad every 16 / LANES cycles)
  localparam int LANES = 8;

  // request slots
  localparam int SLOTS = 128;
  localparam int SLOT_BITS = 7;

  // footprint blocks per quad, one staging bank each
  localparam int BANKS = 4;

  // texels per quad
  localparam int TEXELS = 16;

  // block and descriptor widths
  localparam int BLOCK_BITS = 128;
  localparam int DESCRIPTOR_BITS = 64;

  // Write queue depth of each staging bank, from the reference model's traffic analysis: the
  // smallest depth at which ret_ready refuses no beat of the sustained workload in 10,000 seeds.
  localparam int WRITE_QUEUE_DEPTH = 8;

endpackage
