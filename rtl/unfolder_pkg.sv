package unfolder_pkg;

  // Build: the released 32-window chip, or the 64-window derivative
`ifdef UNFOLDER_W64
  parameter int SLOTS = 64;
  parameter int BUFFER_WORDS = 512;
  parameter logic [15:0] CHIP_ID = 16'h5A64;
`else
  parameter int SLOTS = 32;
  parameter int BUFFER_WORDS = 256;
  parameter logic [15:0] CHIP_ID = 16'h5A31;
`endif

  // Solver sizing
  parameter int LANES = 8;
  parameter int GROUPS = 16 / LANES;

  // Window and solver shape
  parameter int WINDOW_SAMPLES = 64;
  parameter int TAPS = 16;
  parameter int PHASES = 2;
  parameter int RING_POSITIONS = 80;
  parameter int SWEEPS = 4;

  // Slot and buffer widths
  // The window count and the buffer pointers carry one bit more than an
  // address, so that a full queue or buffer differs from an empty one.
  parameter int SLOT_BITS = $clog2(SLOTS);
  parameter int SLOT_COUNT_BITS = SLOT_BITS + 1;
  parameter int WAVE_ADDRESS_BITS = $clog2(SLOTS * WINDOW_SAMPLES / 4);
  parameter int BUFFER_ADDRESS_BITS = $clog2(BUFFER_WORDS);
  parameter int BUFFER_POINTER_BITS = BUFFER_ADDRESS_BITS + 1;

  // Coefficient memory: 32 coefficient words, then a descriptor per slot at
  // SLOTS + slot. The kit's 64-bit macros come in 64 and 256 words only.
  parameter int COEFFICIENT_WORDS = 2 * SLOTS <= 64 ? 64 : 256;
  parameter int COEFFICIENT_ADDRESS_BITS = $clog2(COEFFICIENT_WORDS);

  // Number formats
  parameter int SAMPLE_BITS = 16;
  parameter int RESIDUAL_BITS = 18;
  parameter int TAP_BITS = 16;
  parameter int RECIPROCAL_BITS = 16;
  parameter int COEFFICIENT_BITS = 16;

endpackage
